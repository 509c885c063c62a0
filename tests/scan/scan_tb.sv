`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 600;
  localparam int MARGIN = 40;
  localparam int WINDOW = MAX_LENGTH + MARGIN;
  localparam int PAIRS = 2 * WINDOW + CHAINS;

  logic               clk;
  logic               cfg_clk;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  wire                src_ready;
  wire                ref_ready;
  wire                evt_ready;
  wire                map_valid;
  wire  [127:0]       map_data;
  wire  [3:0]         map_session;
  wire  [3:0]         map_frame;
  wire  [7:0]         map_row;
  wire                map_kind;
  wire                map_last;
  wire  [7:0]         cfg_dout;
  wire                cfg_dout_valid;

  // test_mode takes both resets from the pins, which stay released
  smg dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .src_valid      (1'b0),
    .src_ready      (src_ready),
    .src_data       (512'd0),
    .src_session    (4'd0),
    .src_frame      (4'd0),
    .src_ctu_row    (6'd0),
    .src_slot       (2'd0),
    .src_dest_slot  (2'd0),
    .src_first      (1'b0),
    .ref_valid      (1'b0),
    .ref_ready      (ref_ready),
    .ref_data       (512'd0),
    .ref_first      (1'b0),
    .evt_valid      (1'b0),
    .evt_ready      (evt_ready),
    .evt_data       (64'd0),
    .map_valid      (map_valid),
    .map_ready      (1'b0),
    .map_data       (map_data),
    .map_session    (map_session),
    .map_frame      (map_frame),
    .map_row        (map_row),
    .map_kind       (map_kind),
    .map_last       (map_last),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (1'b1),
    .cfg_din        (8'd0),
    .cfg_din_valid  (1'b0),
    .cfg_dout       (cfg_dout),
    .cfg_dout_valid (cfg_dout_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // expected chains, from the chain report
  bit listed           [CHAINS];
  bit on_ring          [CHAINS];
  int expected_length  [CHAINS];
  bit expected_invert  [CHAINS];

  // results
  int found_length     [CHAINS];
  int found_invert     [CHAINS];
  int pattern_errors   [CHAINS];
  int moved            [CHAINS];

  logic [CHAINS-1:0] base;
  logic [CHAINS-1:0] held;
  logic [CHAINS-1:0] seen;

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // zeros, then a walking one entering chain i at cycle WINDOW + i, then 0011 a quarter turn later
  // on each next chain
  function automatic bit stimulus(int chain, int cycle);
    if (cycle < WINDOW) begin
      return 1'b0;
    end else if (cycle < PAIRS) begin
      return cycle == WINDOW + chain;
    end else begin
      return ((cycle + chain) >> 1) % 2 == 1;
    end
  endfunction

  // scan_in is driven and scan_out sampled while the clock is low, so that a sample shows the bit
  // that entered exactly the chain's length of edges before
  task automatic shift(bit ring, logic [CHAINS-1:0] value, output logic [CHAINS-1:0] sample);
    sample = scan_out;
    scan_in = value;
    #5;
    if (ring) cfg_clk = 1'b1;
    else clk = 1'b1;
    #5;
    cfg_clk = 1'b0;
    clk = 1'b0;
  endtask

  task automatic run_domain(bit ring);
    logic [CHAINS-1:0] value;
    logic [CHAINS-1:0] sample;

    for (int chain = 0; chain < CHAINS; chain++) begin
      held[chain] = scan_out[chain];
    end
    seen = '0;

    for (int cycle = 0; cycle < PAIRS + WINDOW; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = stimulus(chain, cycle);
      end
      shift(ring, value, sample);
      if (cycle == WINDOW) begin
        base = sample;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain] != ring) begin
          continue;
        end

        // length and polarity as found, from the walking one
        if (cycle == WINDOW) begin
          found_invert[chain] = sample[chain] === 1'b1 ? 1 : sample[chain] === 1'b0 ? 0 : -1;
        end else if (cycle > WINDOW && cycle < PAIRS && !seen[chain] && sample[chain] !== base[chain]) begin
          seen[chain] = 1'b1;
          found_length[chain] = cycle - WINDOW - chain;
        end

        // every bit out against the bit in exactly the reported length before
        if (listed[chain] && cycle >= expected_length[chain]
            && sample[chain] !== (stimulus(chain, cycle - expected_length[chain]) ^ expected_invert[chain])) begin
          pattern_errors[chain]++;
        end
      end
    end
  endtask

  // chains of the other clock hold their output at every edge of this one
  always @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] && scan_out[chain] !== held[chain]) begin
        moved[chain]++;
      end
    end
  end

  always @(posedge cfg_clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!on_ring[chain] && scan_out[chain] !== held[chain]) begin
        moved[chain]++;
      end
    end
  end

  initial begin
    string path;
    int file;
    int chain;
    int ring;
    int length;
    int invert;
    int failures;

    clk = 1'b0;
    cfg_clk = 1'b0;
    scan_in = '0;
    for (int i = 0; i < CHAINS; i++) begin
      listed[i] = 1'b0;
      on_ring[i] = 1'b0;
      expected_length[i] = -1;
      expected_invert[i] = 1'b0;
      found_length[i] = -1;
      found_invert[i] = -1;
      pattern_errors[i] = 0;
      moved[i] = 0;
    end
    held = '0;

    // one line a chain: index, ring clock (1) or core clock (0), length, inverting
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no +chains= file given");
      $display("shift FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open %s", path);
      $display("shift FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d\n", chain, ring, length, invert) == 4) begin
      if (chain >= 0 && chain < CHAINS) begin
        listed[chain] = 1'b1;
        on_ring[chain] = ring != 0;
        expected_length[chain] = length;
        expected_invert[chain] = invert != 0;
      end
    end
    $fclose(file);

    // the ring clock's chains shift first, with clk held low, then the core clock's
    run_domain(1'b1);
    run_domain(1'b0);

    failures = 0;
    $display("chain  clock    length  found  inverting  found  pattern errors  moved");
    for (int i = 0; i < CHAINS; i++) begin
      automatic bit good = listed[i] && found_length[i] == expected_length[i]
                           && found_invert[i] == int'(expected_invert[i]) && pattern_errors[i] == 0
                           && moved[i] == 0;
      automatic string verdict = good ? "ok" : "FAIL";
      $display("%s%s%s%s%s%s%s%s%s", pad($sformatf("%0d", i), 7), pad(on_ring[i] ? "cfg_clk" : "clk", 9),
               pad(listed[i] ? $sformatf("%0d", expected_length[i]) : "-", 8),
               pad(found_length[i] < 0 ? "none" : $sformatf("%0d", found_length[i]), 7),
               pad(listed[i] ? (expected_invert[i] ? "yes" : "no") : "-", 11),
               pad(found_invert[i] < 0 ? "x" : found_invert[i] == 1 ? "yes" : "no", 7),
               pad($sformatf("%0d", pattern_errors[i]), 16), pad($sformatf("%0d", moved[i]), 7),
               verdict);
      if (!good) begin
        failures++;
      end
    end
    $display("shift: %0d of %0d chains failed", failures, CHAINS);
    $display("shift %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("scan: watchdog");
    $display("shift FAIL");
    $finish;
  end

endmodule
