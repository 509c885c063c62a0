module smg_dta #(
  parameter int LANES    = 64,
  parameter int TAG_BITS = 48
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [511:0]        in_source,
  input  logic [511:0]        in_reference,
  input  logic [15:0]         in_threshold,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic                out_exact,
  output logic                out_low,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int PASSES = 64 / LANES;

  logic                   accept;
  logic                   accepted;
  logic                   last_3;
  logic                   valid_1;
  logic                   valid_2;
  logic                   valid_3;
  logic                   valid_4;
  logic                   valid_5;
  logic                   valid_6;
  logic                   valid_7;
  logic                   valid_8;
  logic                   clock_1;
  logic                   clock_2;
  logic                   clock_3;
  logic                   clock_4;
  logic                   clock_5;
  logic                   clock_6;
  logic                   clock_8;
  logic                   clock_9;

  logic [63:0][8:0]       difference;
  logic [31:0][8:0]       lower_1;
  logic [31:0][8:0]       upper_1;
  logic [LANES-1:0][8:0]  row_input;
  logic [LANES-1:0][9:0]  row_first;
  logic [LANES-1:0][10:0] row_second;
  logic [LANES-1:0][10:0] transform_2;
  logic [LANES-1:0][11:0] row_third;
  logic [LANES-1:0][12:0] column_first;
  logic [LANES-1:0][12:0] transform_3;
  logic [LANES-1:0][13:0] column_second;
  logic [31:0][13:0]      lower_4;
  logic [31:0][13:0]      upper_4;
  logic [31:0][12:0]      maximum;
  logic [31:0]            correction;
  logic [32:0][16:0]      level_0;
  logic [21:0][16:0]      level_1;
  logic [21:0][16:0]      partial_5;
  logic [14:0][16:0]      level_2;
  logic [9:0][16:0]       level_3;
  logic [6:0][16:0]       level_4;
  logic [6:0][16:0]       partial_6;
  logic [4:0][16:0]       level_5;
  logic [3:0][16:0]       level_6;
  logic [2:0][16:0]       level_7;
  logic [2:0][16:0]       partial_7;
  logic [1:0][16:0]       level_8;
  logic [1:0][16:0]       partial_8;
  logic [16:0]            total;
  logic [31:11]           correction_5;
  logic [31:26]           correction_6;
  logic [31:30]           correction_7;
  logic                   correction_8;

  logic                   exact_1;
  logic                   exact_2;
  logic                   exact_3;
  logic                   exact_4;
  logic                   exact_5;
  logic                   exact_6;
  logic                   exact_7;
  logic                   exact_8;
  logic [15:1]            threshold_1;
  logic [15:1]            threshold_2;
  logic [15:1]            threshold_3;
  logic [15:1]            threshold_4;
  logic [TAG_BITS-1:0]    tag_1;
  logic [TAG_BITS-1:0]    tag_2;
  logic [TAG_BITS-1:0]    tag_3;
  logic [TAG_BITS-1:0]    tag_4;
  logic [TAG_BITS-1:0]    tag_5;
  logic [TAG_BITS-1:0]    tag_6;
  logic [TAG_BITS-1:0]    tag_7;
  logic [TAG_BITS-1:0]    tag_8;

  // acceptance and valid chain
  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_8 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      accepted <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= last_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_8 <= valid_7;
      out_valid <= valid_8;
    end
  end

  // differences and exact match
  for (genvar lane = 0; lane < 64; lane++) begin : gen_difference
    assign difference[lane] = {1'b0, in_source[8*lane +: 8]} - {1'b0, in_reference[8*lane +: 8]};
  end

  smg_clock_gate u_gate_1 (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (clock_1)
  );

  always_ff @(posedge clock_1) begin
    upper_1 <= difference[63:32];
    exact_1 <= in_source == in_reference;
    threshold_1 <= in_threshold[15:1];
    tag_1 <= in_tag;
  end

  if (PASSES == 2) begin : gen_two_passes
    logic second_1;
    logic second_2;
    logic second_3;
    logic clock_1_lower;

    always_ff @(posedge clk) begin
      if (reset) begin
        second_1 <= 1'b0;
        second_2 <= 1'b0;
        second_3 <= 1'b0;
      end else begin
        second_1 <= accepted;
        second_2 <= second_1;
        second_3 <= second_2;
      end
    end

    assign in_ready = ~accepted;
    assign valid_1 = accepted | second_1;
    assign last_3 = second_3;

    smg_clock_gate u_gate_1_lower (
      .clk        (clk),
      .enable     (accept | accepted),
      .test_enable(scan_en),
      .gated_clk  (clock_1_lower)
    );

    // rows 4 to 7 move down for the second pass, so that the row levels
    // read one half without a select in front of them
    always_ff @(posedge clock_1_lower) begin
      lower_1 <= accepted ? upper_1 : difference[31:0];
    end

    assign row_input = lower_1;
  end else begin : gen_one_pass
    assign in_ready = 1'b1;
    assign valid_1 = accepted;
    assign last_3 = valid_3;

    always_ff @(posedge clock_1) begin
      lower_1 <= difference[31:0];
    end

    assign row_input = {upper_1, lower_1};
  end

  // row levels 1 and 2
  smg_dta_butterfly #(.LANES(LANES), .WIDTH(9), .SPAN(1)) u_row_first (
    .values (row_input),
    .results(row_first)
  );

  smg_dta_butterfly #(.LANES(LANES), .WIDTH(10), .SPAN(2)) u_row_second (
    .values (row_first),
    .results(row_second)
  );

  smg_clock_gate u_gate_2 (
    .clk        (clk),
    .enable     (valid_1),
    .test_enable(scan_en),
    .gated_clk  (clock_2)
  );

  always_ff @(posedge clock_2) begin
    transform_2 <= row_second;
    exact_2 <= exact_1;
    threshold_2 <= threshold_1;
    tag_2 <= tag_1;
  end

  // row level 3 and column level 1
  smg_dta_butterfly #(.LANES(LANES), .WIDTH(11), .SPAN(4)) u_row_third (
    .values (transform_2),
    .results(row_third)
  );

  smg_dta_butterfly #(.LANES(LANES), .WIDTH(12), .SPAN(8)) u_column_first (
    .values (row_third),
    .results(column_first)
  );

  smg_clock_gate u_gate_3 (
    .clk        (clk),
    .enable     (valid_2),
    .test_enable(scan_en),
    .gated_clk  (clock_3)
  );

  always_ff @(posedge clock_3) begin
    transform_3 <= column_first;
    exact_3 <= exact_2;
    threshold_3 <= threshold_2;
    tag_3 <= tag_2;
  end

  // column level 2
  smg_dta_butterfly #(.LANES(LANES), .WIDTH(13), .SPAN(16)) u_column_second (
    .values (transform_3),
    .results(column_second)
  );

  smg_clock_gate u_gate_4 (
    .clk        (clk),
    .enable     (last_3),
    .test_enable(scan_en),
    .gated_clk  (clock_4)
  );

  always_ff @(posedge clock_4) begin
    upper_4 <= column_second[LANES-1:LANES-32];
    exact_4 <= exact_3;
    threshold_4 <= threshold_3;
    tag_4 <= tag_3;
  end

  if (PASSES == 2) begin : gen_lower_pass
    logic clock_4_lower;

    smg_clock_gate u_gate_4_lower (
      .clk        (clk),
      .enable     (valid_3 & ~last_3),
      .test_enable(scan_en),
      .gated_clk  (clock_4_lower)
    );

    always_ff @(posedge clock_4_lower) begin
      lower_4 <= column_second;
    end
  end else begin : gen_lower_lanes
    always_ff @(posedge clock_4) begin
      lower_4 <= column_second[31:0];
    end
  end

  // column level 3 and absolute values become the larger magnitude of each
  // pair, since |a + b| + |a - b| = 2 max(|a|, |b|)
  smg_dta_maximum #(.PAIRS(32), .WIDTH(14)) u_maximum (
    .first     (lower_4),
    .second    (upper_4),
    .maximum   (maximum),
    .correction(correction)
  );

  // the Hadamard sum is twice the sum of maxima, so the inverted threshold
  // without its bit 0 joins the sum, and the 17-bit total is negative
  // exactly when the sub-block is low
  for (genvar pair = 0; pair < 32; pair++) begin : gen_term
    assign level_0[pair] = {4'b0000, maximum[pair]};
  end
  assign level_0[32] = {2'b00, ~threshold_4};

  // sum level 1
  // the 32 correction bits fill the free carry-in of every compressor of the
  // tree and of the final adder, so they cost no extra level
  smg_dta_compress #(.TERMS(33)) u_level_1 (
    .terms   (level_0),
    .carry_in(correction[10:0]),
    .results (level_1)
  );

  smg_clock_gate u_gate_5 (
    .clk        (clk),
    .enable     (valid_4),
    .test_enable(scan_en),
    .gated_clk  (clock_5)
  );

  always_ff @(posedge clock_5) begin
    partial_5 <= level_1;
    correction_5 <= correction[31:11];
    exact_5 <= exact_4;
    tag_5 <= tag_4;
  end

  // sum levels 2 to 4
  smg_dta_compress #(.TERMS(22)) u_level_2 (
    .terms   (partial_5),
    .carry_in(correction_5[17:11]),
    .results (level_2)
  );

  smg_dta_compress #(.TERMS(15)) u_level_3 (
    .terms   (level_2),
    .carry_in(correction_5[22:18]),
    .results (level_3)
  );

  smg_dta_compress #(.TERMS(10)) u_level_4 (
    .terms   (level_3),
    .carry_in(correction_5[25:23]),
    .results (level_4)
  );

  smg_clock_gate u_gate_6 (
    .clk        (clk),
    .enable     (valid_5),
    .test_enable(scan_en),
    .gated_clk  (clock_6)
  );

  always_ff @(posedge clock_6) begin
    partial_6 <= level_4;
    correction_6 <= correction_5[31:26];
    exact_6 <= exact_5;
    tag_6 <= tag_5;
  end

  // sum levels 5 to 7
  smg_dta_compress #(.TERMS(7)) u_level_5 (
    .terms   (partial_6),
    .carry_in(correction_6[27:26]),
    .results (level_5)
  );

  smg_dta_compress #(.TERMS(5)) u_level_6 (
    .terms   (level_5),
    .carry_in(correction_6[28]),
    .results (level_6)
  );

  smg_dta_compress #(.TERMS(4)) u_level_7 (
    .terms   (level_6),
    .carry_in(correction_6[29]),
    .results (level_7)
  );

  // at 32 lanes sum levels 5 to 8 share one stage to win back the cycle of the
  // second half. A pair can wait two cycles in the join after a core reset,
  // and the latency bound has no room for both.
  if (PASSES == 2) begin : gen_merged_sum
    assign valid_7 = valid_6;
    assign partial_7 = level_7;
    assign correction_7 = correction_6[31:30];
    assign exact_7 = exact_6;
    assign tag_7 = tag_6;
  end else begin : gen_sum_stage_7
    logic clock_7;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_7 <= 1'b0;
      end else begin
        valid_7 <= valid_6;
      end
    end

    smg_clock_gate u_gate_7 (
      .clk        (clk),
      .enable     (valid_6),
      .test_enable(scan_en),
      .gated_clk  (clock_7)
    );

    always_ff @(posedge clock_7) begin
      partial_7 <= level_7;
      correction_7 <= correction_6[31:30];
      exact_7 <= exact_6;
      tag_7 <= tag_6;
    end
  end

  // sum level 8
  smg_dta_compress #(.TERMS(3)) u_level_8 (
    .terms   (partial_7),
    .carry_in(correction_7[30]),
    .results (level_8)
  );

  smg_clock_gate u_gate_8 (
    .clk        (clk),
    .enable     (valid_7),
    .test_enable(scan_en),
    .gated_clk  (clock_8)
  );

  always_ff @(posedge clock_8) begin
    partial_8 <= level_8;
    correction_8 <= correction_7[31];
    exact_8 <= exact_7;
    tag_8 <= tag_7;
  end

  // threshold compare
  // the two upper bits of the inverted threshold join here, since in the tree
  // they would stay constant in the registers of every stage
  assign total = partial_8[0] + partial_8[1] + {16'd0, correction_8} + 17'h18000;

  smg_clock_gate u_gate_9 (
    .clk        (clk),
    .enable     (valid_8),
    .test_enable(scan_en),
    .gated_clk  (clock_9)
  );

  always_ff @(posedge clock_9) begin
    out_exact <= exact_8;
    out_low <= total[16];
    out_tag <= tag_8;
  end

endmodule
