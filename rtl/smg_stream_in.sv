module smg_stream_in
  import smg_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         ring_reset,
  input  logic         scan_en,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [511:0] src_data,
  input  logic [3:0]   src_session,
  input  logic [3:0]   src_frame,
  input  logic [5:0]   src_ctu_row,
  input  logic [1:0]   src_slot,
  input  logic [1:0]   src_dest_slot,
  input  logic         src_first,
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [511:0] ref_data,
  input  logic         ref_first,

  input  logic         store_ready,
  input  logic         credit,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_source,
  output logic [511:0] beat_reference,
  output logic [15:0]  beat_threshold,
  output block_tag_t   beat_tag,

  input  logic [127:0] width_blocks,
  input  logic [127:0] height_blocks,
  input  logic [255:0] threshold,
  input  logic [15:0]  no_skip,

  output logic         frame_valid,
  output logic [3:0]   frame_session,
  output logic [3:0]   frame_number,
  output logic [1:0]   frame_dest_slot,
  output logic         frame_new_geometry,
  output logic         frame_no_skip,
  output logic         row_valid,
  output logic [3:0]   row_session,

  output logic         query_valid,
  output logic [3:0]   query_session,
  output logic [1:0]   query_slot,
  output logic [10:0]  query_ctu,
  output logic [7:0]   query_row,
  output logic [7:0]   query_column,

  output logic [5:0]   flush_ctu_row,
  output logic [3:0]   flush_frame,
  output logic [7:0]   flush_last_column,

  output logic [15:0]  row_error_set,
  output logic         realigned_set
);

  localparam logic [1:0] ALIGN_HUNT = 2'd0;
  localparam logic [1:0] ALIGN_MARK = 2'd1;
  localparam logic [1:0] ALIGN_DROP = 2'd2;

  // stream 0 is the source, stream 1 the reference; the sideband is
  // {session, frame, ctu_row, slot, dest_slot, first}
  logic         valid_pin [2];
  logic         taken_pin [2];
  logic [511:0] data_pin [2];
  logic [18:0]  side_pin [2];
  logic         ready_register [2];
  logic         ready_port [2];

  logic [1:0]   count [2];
  logic [1:0]   count_next [2];
  logic [511:0] data_first [2];
  logic [18:0]  side_first [2];
  logic         beat_pin [2];
  logic         head_valid [2];
  logic [511:0] head_data [2];
  logic [18:0]  head_side [2];
  logic         pop [2];
  logic         load_first [2];
  logic         load_second [2];
  logic         ready_next [2];

  logic [1:0]   align_state [2];
  logic [2:0]   lost [2];
  logic signed [17:0] lead;
  logic signed [19:0] lead_sum;
  logic signed [19:0] lead_base;
  logic         running;
  logic         further;
  logic         both_marked;
  logic         source_ahead;
  logic         reference_ahead;
  logic         joined;

  logic [3:0]   head_session;
  logic [3:0]   head_frame;
  logic [5:0]   head_ctu_row;
  logic [1:0]   head_slot;
  logic [1:0]   head_dest_slot;
  logic [15:0]  threshold_start;

  logic         at_row_start;
  logic [3:0]   sub_block;
  logic [7:0]   column;
  logic [1:0]   block_row;
  logic         last_column;
  logic         last_block_row;

  logic         start_valid;
  logic [3:0]   start_session;
  logic [5:0]   start_ctu_row;
  logic [3:0]   start_frame;
  logic [1:0]   start_slot;
  logic [1:0]   start_dest_slot;
  logic [7:0]   start_width;
  logic [7:0]   start_height;
  logic         start_no_skip;

  logic         session_started [16];
  logic [3:0]   session_frame [16];
  logic [5:0]   session_expected [16];
  logic [7:0]   session_width [16];
  logic [7:0]   session_height [16];
  logic [15:0]  session_threshold [16];

  logic         started;
  logic [3:0]   current_frame;
  logic [5:0]   expected;
  logic [7:0]   current_width;
  logic [7:0]   current_height;
  logic         frame_start;
  logic         row_error;

  logic         context_valid;
  logic         context_frame_start;
  logic [3:0]   context_session;
  logic [3:0]   context_frame;
  logic [5:0]   context_ctu_row;
  logic [1:0]   context_slot;
  logic         context_slot_valid;
  logic [1:0]   context_upper;
  logic         context_flush;
  logic [7:0]   context_width;
  logic [7:0]   context_height;
  logic [15:0]  context_threshold;
  logic [7:0]   height_minus_one;
  logic         last_ctu_row;
  logic [7:0]   context_last_column;
  logic [1:0]   context_last_block_row;
  logic         context_last_ctu_row;
  logic [5:0]   context_ctu_columns;
  logic [8:0]   product_low;
  logic [8:0]   product_high;
  logic [10:0]  ctu_base;

  // pin registers
  assign src_ready = ready_register[0] & ~reset;
  assign ref_ready = ready_register[1] & ~reset;
  assign ready_port[0] = src_ready;
  assign ready_port[1] = ref_ready;

  always_ff @(posedge clk) begin
    valid_pin[0] <= src_valid;
    taken_pin[0] <= src_ready;
    data_pin[0] <= src_data;
    side_pin[0] <= {src_session, src_frame, src_ctu_row, src_slot, src_dest_slot, src_first};
    valid_pin[1] <= ref_valid;
    taken_pin[1] <= ref_ready;
    data_pin[1] <= ref_data;
    side_pin[1] <= {18'd0, ref_first};
  end

  // skid buffers, the oldest beat always in the first entry
  for (genvar s = 0; s < 2; s++) begin : stream
    logic         clock_first;
    logic         clock_second;
    logic [511:0] first_data;
    logic [18:0]  first_side;
    logic [511:0] second_data;
    logic [18:0]  second_side;

    assign beat_pin[s] = valid_pin[s] & taken_pin[s];
    assign head_valid[s] = count[s] != 2'd0 || beat_pin[s];
    assign head_data[s] = count[s] == 2'd0 ? data_pin[s] : data_first[s];
    assign head_side[s] = count[s] == 2'd0 ? side_pin[s] : side_first[s];

    assign load_first[s] = (count[s] == 2'd0 && beat_pin[s] && !pop[s]) || (count[s] == 2'd1 && pop[s] && beat_pin[s]) || (count[s] == 2'd2 && pop[s]);
    assign load_second[s] = (count[s] == 2'd1 && !pop[s] && beat_pin[s]) || (count[s] == 2'd2 && pop[s] && beat_pin[s]);
    assign count_next[s] = count[s] + 2'(beat_pin[s]) - 2'(pop[s]);

    smg_clock_gate u_gate_first (
      .clk        (clk),
      .enable     (load_first[s]),
      .test_enable(scan_en),
      .gated_clk  (clock_first)
    );

    smg_clock_gate u_gate_second (
      .clk        (clk),
      .enable     (load_second[s]),
      .test_enable(scan_en),
      .gated_clk  (clock_second)
    );

    always_ff @(posedge clock_first) begin
      first_data <= count[s] == 2'd2 ? second_data : data_pin[s];
      first_side <= count[s] == 2'd2 ? second_side : side_pin[s];
    end

    always_ff @(posedge clock_second) begin
      second_data <= data_pin[s];
      second_side <= side_pin[s];
    end

    assign data_first[s] = first_data;
    assign side_first[s] = first_side;

    // The ready register acts one cycle late, so it stays high only while
    // both the beat in the pin register and one more beat would still fit.
    // At 32 lanes it also alternates, so that a stream never offers beats
    // faster than the array takes pairs and a wait in the join never grows.
    assign ready_next[s] = store_ready && credit && 3'(count_next[s]) + 3'(ready_port[s]) <= 3'd1 && (LANES == 64 || !ready_port[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[s] <= 2'd0;
        ready_register[s] <= 1'b0;
      end else begin
        count[s] <= count_next[s];
        ready_register[s] <= ready_next[s];
      end
    end

    // realignment after reset
    always_comb begin
      if (running) begin
        pop[s] = joined;
      end else begin
        pop[s] = head_valid[s] && ((align_state[s] == ALIGN_HUNT && !head_side[s][0]) || align_state[s] == ALIGN_DROP);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        align_state[s] <= ALIGN_HUNT;
      end else if (!running) begin
        case (align_state[s])
          ALIGN_HUNT: begin
            if (head_valid[s] && head_side[s][0]) begin
              align_state[s] <= ALIGN_MARK;
            end
          end
          ALIGN_MARK: begin
            if (both_marked && (s == 0 ? reference_ahead : source_ahead)) begin
              align_state[s] <= ALIGN_DROP;
            end
          end
          default: begin
            if (head_valid[s]) begin
              align_state[s] <= ALIGN_HUNT;
            end
          end
        endcase
      end
    end
  end

  // Source beats less reference beats discarded since the streams were
  // last joined. A core reset before they join again keeps the count and
  // adds the beats that it throws away from the pin and skid registers, so
  // that the streams still join in step. A reset of both domains at once,
  // as at power-up, starts the count again.
  assign lost[0] = 3'(count[0]) + 3'(beat_pin[0]);
  assign lost[1] = 3'(count[1]) + 3'(beat_pin[1]);
  assign lead_base = running || ring_reset ? 20'sd0 : 20'(lead);

  always_comb begin
    if (reset) begin
      lead_sum = lead_base + 20'(signed'({1'b0, lost[0]})) - 20'(signed'({1'b0, lost[1]}));
    end else begin
      lead_sum = 20'(lead) + 20'(signed'({1'b0, pop[0]})) - 20'(signed'({1'b0, pop[1]}));
    end
  end

  always_ff @(posedge clk) begin
    if (running && !reset) begin
      lead <= 18'sd0;
    end else if (lead_sum > 20'sd131071) begin
      lead <= 18'sd131071;
    end else if (lead_sum < -20'sd131071) begin
      lead <= -18'sd131071;
    end else begin
      lead <= 18'(lead_sum);
    end
  end

  assign both_marked = align_state[0] == ALIGN_MARK && align_state[1] == ALIGN_MARK;
  assign source_ahead = lead > 18'sd8;
  assign reference_ahead = lead < -18'sd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      realigned_set <= 1'b0;
    end else begin
      realigned_set <= 1'b0;
      if (!running && both_marked && !source_ahead && !reference_ahead) begin
        running <= 1'b1;
        realigned_set <= further;
      end
    end
  end

  // a stream has discarded a further CTU row since the streams were last joined
  always_ff @(posedge clk) begin
    if (reset) begin
      further <= further && !running && !ring_reset;
    end else if (running) begin
      further <= 1'b0;
    end else if (both_marked && (source_ahead || reference_ahead)) begin
      further <= 1'b1;
    end
  end

  // joined
  assign beat_valid = running && head_valid[0] && head_valid[1];
  assign joined = beat_valid && beat_ready;
  assign beat_source = head_data[0];
  assign beat_reference = head_data[1];

  assign head_session = head_side[0][18:15];
  assign head_frame = head_side[0][14:11];
  assign head_ctu_row = head_side[0][10:5];
  assign head_slot = head_side[0][4:3];
  assign head_dest_slot = head_side[0][2:1];

  // A frame takes the written threshold at its start, while the beats of a
  // row of a running frame take the session's active copy.
  assign threshold_start = head_ctu_row == 6'd0 ? threshold[16 * head_session +: 16] : session_threshold[head_session];
  assign beat_threshold = at_row_start ? threshold_start : context_threshold;

  // block position
  assign last_column = column == context_last_column;
  assign last_block_row = block_row == context_last_block_row;

  always_comb begin
    beat_tag.sub_block = at_row_start ? 4'd0 : sub_block;
    beat_tag.session = context_session;
    beat_tag.frame = context_frame;
    beat_tag.row = {context_ctu_row, block_row};
    beat_tag.column = column;
    beat_tag.slot_valid = context_slot_valid;
    beat_tag.last_column = last_column;
    beat_tag.row_end = last_column && last_block_row;
    beat_tag.frame_end = last_column && last_block_row && context_last_ctu_row;
    beat_tag.upper = block_row == 2'd0 ? context_upper : UPPER_PRESENT;
    beat_tag.flush = context_flush && block_row == 2'd0 && column == 8'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      at_row_start <= 1'b1;
      sub_block <= 4'd0;
      column <= 8'd0;
      block_row <= 2'd0;
    end else if (joined && at_row_start) begin
      at_row_start <= 1'b0;
      sub_block <= 4'd1;
      column <= 8'd0;
      block_row <= 2'd0;
    end else if (joined && sub_block == 4'd11) begin
      sub_block <= 4'd0;
      if (!last_column) begin
        column <= column + 8'd1;
      end else if (!last_block_row) begin
        column <= 8'd0;
        block_row <= block_row + 2'd1;
      end else begin
        column <= 8'd0;
        at_row_start <= 1'b1;
      end
    end else if (joined) begin
      sub_block <= sub_block + 4'd1;
    end
  end

  // row start, first cycle: sideband and written registers of the session
  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= joined && at_row_start;
    end
  end

  always_ff @(posedge clk) begin
    if (joined && at_row_start) begin
      start_session <= head_session;
      start_ctu_row <= head_ctu_row;
      start_frame <= head_frame;
      start_slot <= head_slot;
      start_dest_slot <= head_dest_slot;
      start_width <= width_blocks[8 * head_session +: 8];
      start_height <= height_blocks[8 * head_session +: 8];
      start_no_skip <= no_skip[head_session];
      context_threshold <= threshold_start;
    end
  end

  // row start, second cycle: order check against the session
  assign started = session_started[start_session];
  assign current_frame = session_frame[start_session];
  assign expected = session_expected[start_session];
  assign current_width = session_width[start_session];
  assign current_height = session_height[start_session];
  assign frame_start = start_ctu_row == 6'd0;
  assign row_error = start_ctu_row != expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid <= 1'b0;
      frame_valid <= 1'b0;
      row_valid <= 1'b0;
      row_error_set <= 16'd0;
    end else begin
      context_valid <= start_valid;
      frame_valid <= start_valid && frame_start;
      row_valid <= start_valid;
      row_error_set <= start_valid && row_error ? 16'd1 << start_session : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      context_frame_start <= frame_start;
      context_session <= start_session;
      context_ctu_row <= start_ctu_row;
      context_slot <= start_slot;
      context_slot_valid <= start_slot != start_dest_slot;
      context_frame <= frame_start ? start_frame : current_frame;
      context_width <= frame_start ? start_width : current_width;
      context_height <= frame_start ? start_height : current_height;
      context_flush <= row_error && expected != 6'd0;
      if (frame_start) begin
        context_upper <= UPPER_OUTSIDE;
      end else if (row_error) begin
        context_upper <= UPPER_MISSING;
      end else begin
        context_upper <= UPPER_PRESENT;
      end
      frame_session <= start_session;
      frame_number <= start_frame;
      frame_dest_slot <= start_dest_slot;
      frame_new_geometry <= !started || start_width != current_width || start_height != current_height;
      frame_no_skip <= start_no_skip;
      row_session <= start_session;
    end
  end

  // the session's previous CTU row, whose last block row is pending
  always_ff @(posedge clk) begin
    if (start_valid && row_error && expected != 6'd0) begin
      flush_ctu_row <= expected - 6'd1;
      flush_frame <= current_frame;
      flush_last_column <= current_width - 8'd1;
    end
  end

  // row start, third cycle: row shape and the session's new state
  assign height_minus_one = context_height - 8'd1;
  assign last_ctu_row = context_ctu_row == height_minus_one[7:2];

  always_ff @(posedge clk) begin
    if (context_valid) begin
      context_last_column <= context_width - 8'd1;
      context_last_block_row <= last_ctu_row ? height_minus_one[1:0] : 2'd3;
      context_last_ctu_row <= last_ctu_row;
      context_ctu_columns <= 6'((context_width + 8'd3) >> 2);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : session
    logic        state_clock;
    logic        started_state;
    logic [3:0]  frame_state;
    logic [5:0]  expected_state;
    logic [7:0]  width_state;
    logic [7:0]  height_state;
    logic [15:0] threshold_state;

    smg_clock_gate u_gate (
      .clk        (clk),
      .enable     ((context_valid && context_session == 4'(i)) || reset),
      .test_enable(scan_en),
      .gated_clk  (state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (reset) begin
        started_state <= 1'b0;
        frame_state <= 4'd0;
        expected_state <= 6'd0;
        width_state <= 8'd240;
        height_state <= 8'd135;
        threshold_state <= 16'd0;
      end else begin
        frame_state <= context_frame;
        expected_state <= last_ctu_row ? 6'd0 : context_ctu_row + 6'd1;
        if (context_frame_start) begin
          started_state <= 1'b1;
          width_state <= context_width;
          height_state <= context_height;
          threshold_state <= context_threshold;
        end
      end
    end

    assign session_started[i] = started_state;
    assign session_frame[i] = frame_state;
    assign session_expected[i] = expected_state;
    assign session_width[i] = width_state;
    assign session_height[i] = height_state;
    assign session_threshold[i] = threshold_state;
  end

  // CTU index of the row's first CTU, in two steps
  always_ff @(posedge clk) begin
    product_low <= context_ctu_row[2:0] * context_ctu_columns;
    product_high <= context_ctu_row[5:3] * context_ctu_columns;
    ctu_base <= 11'(product_low) + 11'({product_high, 3'b000});
  end

  // validity and damage lookups, issued on sub-block 8 of each block
  always_ff @(posedge clk) begin
    if (reset) begin
      query_valid <= 1'b0;
    end else begin
      query_valid <= joined && !at_row_start && sub_block == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (joined && sub_block == 4'd8) begin
      query_session <= context_session;
      query_slot <= context_slot;
      query_ctu <= ctu_base + 11'(column[7:2]);
      query_row <= {context_ctu_row, block_row};
      query_column <= column;
    end
  end

endmodule
