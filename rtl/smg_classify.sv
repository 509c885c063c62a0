module smg_classify
  import smg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        result_valid,
  input  logic        result_exact,
  input  logic        result_low,
  input  block_tag_t  result_tag,

  input  logic        lookup_valid,
  input  logic        lookup_bit,
  input  logic        damage_valid,
  input  logic        damage_bit,

  output logic        block_valid,
  output block_t      block,
  output logic [59:0] block_sao
);

  logic [2:0]  lookup_delay;
  logic        reference_valid;
  logic        damaged;
  logic        all_exact;
  logic        all_low;
  logic        exact;
  logic        low;
  logic        usable;
  logic        candidate;
  logic        first_sub_block;
  logic        last_sub_block;
  logic        first_of_ctu_row;
  logic [59:0] ctu_flag;

  // The validity store answers three cycles after the lookup and the damage
  // list a few cycles after the query. Both are held here until sub-block 11
  // of their block, which comes at least eight cycles later.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_delay <= 3'd0;
    end else begin
      lookup_delay <= {lookup_delay[1:0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_delay[2]) begin
      reference_valid <= lookup_bit;
    end
    if (damage_valid) begin
      damaged <= damage_bit;
    end
  end

  // twelve sub-block results
  assign first_sub_block = result_tag.sub_block == 4'd0;
  assign last_sub_block = result_tag.sub_block == 4'd11;
  assign exact = (first_sub_block || all_exact) && result_exact;
  assign low = (first_sub_block || all_low) && result_low;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      all_exact <= exact;
      all_low <= low;
    end
  end

  // pre-decision
  assign usable = reference_valid && result_tag.slot_valid;
  assign candidate = !damaged && exact && usable;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= result_valid && last_sub_block;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && last_sub_block) begin
      block.flush <= result_tag.flush;
      block.upper <= result_tag.upper;
      block.frame_end <= result_tag.frame_end;
      block.row_end <= result_tag.row_end;
      block.last_column <= result_tag.last_column;
      block.column <= result_tag.column;
      block.row <= result_tag.row;
      block.frame <= result_tag.frame;
      block.session <= result_tag.session;
      if (candidate) begin
        block.code <= CODE_SKIP;
      end else if (usable && low) begin
        block.code <= CODE_ZERO;
      end else begin
        block.code <= CODE_NORMAL;
      end
    end
  end

  // SAO-off flags of the CTU row
  assign first_of_ctu_row = result_tag.row[1:0] == 2'd0 && result_tag.column == 8'd0;

  always_comb begin
    for (int c = 0; c < 60; c++) begin
      ctu_flag[c] = candidate && result_tag.column[7:2] == 6'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && last_sub_block) begin
      block_sao <= first_of_ctu_row ? ctu_flag : block_sao | ctu_flag;
    end
  end

endmodule
