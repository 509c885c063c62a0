module smg_packer
  import smg_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         item_valid,
  input  logic [1:0]   item_kind,
  input  logic [5:0]   item_position,
  input  logic [63:0]  item_data,
  input  logic         item_emit,
  input  logic         item_last,
  input  logic [3:0]   item_session,
  input  logic [3:0]   item_frame,
  input  logic [7:0]   item_row,
  output logic         item_ready,

  output logic         map_valid,
  input  logic         map_ready,
  output logic [127:0] map_data,
  output logic [3:0]   map_session,
  output logic [3:0]   map_frame,
  output logic [7:0]   map_row,
  output logic         map_kind,
  output logic         map_last
);

  localparam int DEPTH = 4;

  logic [127:0] assembly;
  logic [127:0] assembly_next;
  logic         assembly_load;
  logic         assembly_clock;
  map_beat_t    beat;
  logic         push;

  map_beat_t    queue [DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         pop;

  logic         output_valid;
  logic         output_load;
  map_beat_t    output_beat;

  // beat assembly
  always_comb begin
    assembly_next = assembly;
    if (item_kind == ITEM_WORD) begin
      for (int i = 0; i < 2; i++) begin
        if (item_position[5] == 1'(i)) begin
          assembly_next[64*i +: 64] = item_data;
        end
      end
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (item_position == 6'(i)) begin
          assembly_next[2*i +: 2] = item_data[1:0];
        end
      end
    end
  end

  assign assembly_load = item_valid && item_kind != ITEM_SAO;

  smg_clock_gate u_assembly_gate (
    .clk        (clk),
    .enable     (assembly_load || reset),
    .test_enable(scan_en),
    .gated_clk  (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    if (reset || item_emit) begin
      assembly <= 128'd0;
    end else begin
      assembly <= assembly_next;
    end
  end

  assign push = item_valid && item_emit;

  always_comb begin
    beat.last = item_last;
    beat.kind = item_kind == ITEM_SAO;
    beat.row = item_row;
    beat.frame = item_frame;
    beat.session = item_session;
    beat.data = item_kind == ITEM_SAO ? {68'd0, item_data[59:0]} : assembly_next;
  end

  // output queue, written only when the neighborhood stage has seen room for the beat
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic      entry_clock;
    map_beat_t stored;

    smg_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && queue_write == 2'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= beat;
    end

    assign queue[e] = stored;
  end

  // map_ready loads the output register directly, so that a taken beat is replaced in the next cycle
  assign output_load = !output_valid || map_ready;
  assign pop = output_load && queue_count != 3'd0;
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      item_ready <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      item_ready <= queue_count_next <= 3'(DEPTH - 2);
      if (output_load) begin
        output_valid <= queue_count != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat <= queue[queue_read];
    end
  end

  assign map_valid = output_valid & ~reset;
  assign map_data = output_beat.data;
  assign map_session = output_beat.session;
  assign map_frame = output_beat.frame;
  assign map_row = output_beat.row;
  assign map_kind = output_beat.kind;
  assign map_last = output_beat.last;

endmodule
