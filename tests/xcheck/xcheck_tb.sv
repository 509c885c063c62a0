`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHAINS = 24;
  localparam real PERIOD = 0.909;
  localparam int BEATS = 48;

  logic               clk;
  logic               rst_n;
  logic               src_valid;
  wire                src_ready;
  logic [511:0]       src_data;
  logic [3:0]         src_session;
  logic [3:0]         src_frame;
  logic [5:0]         src_ctu_row;
  logic [1:0]         src_slot;
  logic [1:0]         src_dest_slot;
  logic               src_first;
  logic               ref_valid;
  wire                ref_ready;
  logic [511:0]       ref_data;
  logic               ref_first;
  logic               evt_valid;
  wire                evt_ready;
  logic [63:0]        evt_data;
  wire                map_valid;
  logic               map_ready;
  wire  [127:0]       map_data;
  wire  [3:0]         map_session;
  wire  [3:0]         map_frame;
  wire  [7:0]         map_row;
  wire                map_kind;
  wire                map_last;
  logic               cfg_clk;
  logic               cfg_rst_n;
  logic [7:0]         cfg_din;
  logic               cfg_din_valid;
  wire  [7:0]         cfg_dout;
  wire                cfg_dout_valid;
  wire  [CHAINS-1:0]  scan_out;

  smg dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .src_session    (src_session),
    .src_frame      (src_frame),
    .src_ctu_row    (src_ctu_row),
    .src_slot       (src_slot),
    .src_dest_slot  (src_dest_slot),
    .src_first      (src_first),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready),
    .ref_data       (ref_data),
    .ref_first      (ref_first),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .map_valid      (map_valid),
    .map_ready      (map_ready),
    .map_data       (map_data),
    .map_session    (map_session),
    .map_frame      (map_frame),
    .map_row        (map_row),
    .map_kind       (map_kind),
    .map_last       (map_last),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_din        (cfg_din),
    .cfg_din_valid  (cfg_din_valid),
    .cfg_dout       (cfg_dout),
    .cfg_dout_valid (cfg_dout_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  logic skip_reset;
  int   edges;
  int   ring_edges;
  int   errors;
  int   checked;
  int   map_beats;
  int   ring_bytes;
  logic core_checking;
  logic ring_checking;

  // any X or Z bit makes the reduction X
  function automatic logic unknown(logic [3:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2.0) clk = 1'b1;
      #(PERIOD / 2.0) clk = 1'b0;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #1.7;
    forever begin
      #5.0 cfg_clk = 1'b1;
      #5.0 cfg_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edges++;
  end

  always @(posedge cfg_clk) begin
    ring_edges++;
  end

  // control outputs, sampled half a cycle after each edge
  always @(negedge clk) begin
    if (core_checking) begin
      checked++;
      if (unknown({src_ready, ref_ready, evt_ready, map_valid})) begin
        fail($sformatf("src_ready %b ref_ready %b evt_ready %b map_valid %b", src_ready, ref_ready,
                       evt_ready, map_valid));
      end else if (map_valid && unknown({2'b00, map_last, map_kind})) begin
        fail($sformatf("map_valid is high with map_last %b map_kind %b", map_last, map_kind));
      end
      if (map_valid === 1'b1 && map_ready) begin
        map_beats++;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (ring_checking) begin
      if (unknown({3'b000, cfg_dout_valid})) begin
        fail($sformatf("cfg_dout_valid %b", cfg_dout_valid));
      end
      if (cfg_dout_valid === 1'b1) begin
        ring_bytes++;
      end
    end
  end

  // ring bytes, driven at the falling edge of cfg_clk
  task automatic ring_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data);
    @(negedge cfg_clk);
    cfg_din_valid = 1'b1;
    cfg_din = header;
    @(negedge cfg_clk);
    cfg_din = address;
    @(negedge cfg_clk);
    cfg_din = data;
    @(negedge cfg_clk);
    cfg_din_valid = 1'b0;
    cfg_din = 8'h00;
    repeat (12) @(negedge cfg_clk);
  endtask

  task automatic send_event(logic [63:0] data);
    @(negedge clk);
    evt_valid = 1'b1;
    evt_data = data;
    do begin
      @(negedge clk);
    end while (evt_ready !== 1'b1);
    @(negedge clk);
    evt_valid = 1'b0;
  endtask

  // one frame of session 0, four blocks wide and one tall, so that its map leaves at once
  task automatic send_frame();
    fork
      begin
        for (int i = 0; i < BEATS; i++) begin
          @(negedge clk);
          src_valid = 1'b1;
          src_data = {16{32'(32'h9E37_79B9 * (i + 1))}};
          src_first = i == 0;
          while (src_ready !== 1'b1) begin
            @(negedge clk);
          end
        end
        @(negedge clk);
        src_valid = 1'b0;
      end
      begin
        for (int i = 0; i < BEATS; i++) begin
          @(negedge clk);
          ref_valid = 1'b1;
          ref_data = {16{32'(32'h9E37_79B9 * (i + 1))}};
          ref_first = i == 0;
          while (ref_ready !== 1'b1) begin
            @(negedge clk);
          end
        end
        @(negedge clk);
        ref_valid = 1'b0;
      end
    join
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    skip_reset = $test$plusargs("skip_reset");
    edges = 0;
    ring_edges = 0;
    errors = 0;
    checked = 0;
    map_beats = 0;
    ring_bytes = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    rst_n = skip_reset;
    cfg_rst_n = skip_reset;
    src_valid = 1'b0;
    src_data = '0;
    src_session = 4'd0;
    src_frame = 4'd0;
    src_ctu_row = 6'd0;
    src_slot = 2'd0;
    src_dest_slot = 2'd1;
    src_first = 1'b0;
    ref_valid = 1'b0;
    ref_data = '0;
    ref_first = 1'b0;
    evt_valid = 1'b0;
    evt_data = '0;
    map_ready = 1'b1;
    cfg_din = 8'h00;
    cfg_din_valid = 1'b0;
    if (skip_reset) begin
      $display("xcheck: rst_n and cfg_rst_n are held high from the start");
    end

    // both resets are asserted from time 0 and take effect two edges after the synchronizer
    fork
      begin
        wait (edges == 3);
        core_checking = 1'b1;
        wait (edges == 8);
        #0.3 rst_n = 1'b1;
      end
      begin
        wait (ring_edges == 3);
        ring_checking = 1'b1;
        #2.0 cfg_rst_n = 1'b1;
      end
    join

    // the validity clear takes 256 cycles
    fork : wait_ready
      begin
        wait (src_ready === 1'b1 && ref_ready === 1'b1 && evt_ready === 1'b1);
        disable wait_ready;
      end
      begin
        repeat (400) @(posedge clk);
        fail("the ready outputs did not rise within 400 cycles of the reset release");
        disable wait_ready;
      end
    join

    ring_packet(8'h45, 8'h00, 8'd4);
    ring_packet(8'h45, 8'h01, 8'd1);
    ring_packet(8'h85, 8'h81, 8'h00);
    send_event({4'd2, 4'd0, 4'd0, 52'd0});
    send_frame();
    send_event({4'd4, 4'd0, 4'd0, 4'b0010, 26'd0, 11'd0, 11'd0});
    send_event({4'd3, 4'd0, 4'd0, 4'b0001, 26'd0, 11'd0, 11'd0});
    repeat (200) @(negedge clk);

    if (checked == 0 || map_beats == 0 || ring_bytes == 0) begin
      fail($sformatf("the stimulus did not reach every output (%0d cycles checked, %0d map beats, %0d ring bytes)",
                     checked, map_beats, ring_bytes));
    end
    $display("xcheck: %0d cycles checked, %0d map beats, %0d ring bytes, %0d errors", checked, map_beats,
             ring_bytes, errors);
    $display("xcheck %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
    $display("xcheck FAIL");
    $finish;
  end

endmodule
