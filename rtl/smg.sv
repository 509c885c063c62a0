module smg
  import smg_pkg::*;
#(
  parameter int LANES       = 32,
  parameter int SCAN_CHAINS = 24,
  parameter int NODE_ID     = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [511:0]           src_data,
  input  logic [3:0]             src_session,
  input  logic [3:0]             src_frame,
  input  logic [5:0]             src_ctu_row,
  input  logic [1:0]             src_slot,
  input  logic [1:0]             src_dest_slot,
  input  logic                   src_first,

  input  logic                   ref_valid,
  output logic                   ref_ready,
  input  logic [511:0]           ref_data,
  input  logic                   ref_first,

  input  logic                   evt_valid,
  output logic                   evt_ready,
  input  logic [63:0]            evt_data,

  output logic                   map_valid,
  input  logic                   map_ready,
  output logic [127:0]           map_data,
  output logic [3:0]             map_session,
  output logic [3:0]             map_frame,
  output logic [7:0]             map_row,
  output logic                   map_kind,
  output logic                   map_last,

  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic [7:0]             cfg_din,
  input  logic                   cfg_din_valid,
  output logic [7:0]             cfg_dout,
  output logic                   cfg_dout_valid,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Commits and rectangles wait as long as the join can trail the first beats
  // of a frame, two cycles at 64 lanes and five at 32.
  localparam int EVENT_DELAY = LANES == 64 ? 1 : 4;

  logic         core_reset_sync;
  logic         reset;
  logic         ring_reset;
  logic         ring_reset_core;

  logic         store_ready;
  logic         credit;

  logic         beat_valid;
  logic         beat_ready;
  logic [511:0] beat_source;
  logic [511:0] beat_reference;
  logic [15:0]  beat_threshold;
  block_tag_t   beat_tag;
  logic         result_valid;
  logic         result_exact;
  logic         result_low;
  block_tag_t   result_tag;

  logic [127:0] width_blocks;
  logic [127:0] height_blocks;
  logic [255:0] threshold;
  logic [15:0]  no_skip;

  logic         frame_valid;
  logic [3:0]   frame_session;
  logic [3:0]   frame_number;
  logic [1:0]   frame_dest_slot;
  logic         frame_new_geometry;
  logic         frame_no_skip;
  logic         row_valid;
  logic [3:0]   row_session;

  logic         query_valid;
  logic [3:0]   query_session;
  logic [1:0]   query_slot;
  logic [10:0]  query_ctu;
  logic [7:0]   query_row;
  logic [7:0]   query_column;
  logic         lookup_bit;
  logic         damage_valid;
  logic         damage_bit;

  logic [5:0]   flush_ctu_row;
  logic [3:0]   flush_frame;
  logic [7:0]   flush_last_column;

  logic         block_valid;
  block_t       block;
  logic [59:0]  block_sao;

  logic         item_valid;
  logic [1:0]   item_kind;
  logic [5:0]   item_position;
  logic [63:0]  item_data;
  logic         item_emit;
  logic         item_last;
  logic [3:0]   item_session;
  logic [3:0]   item_frame;
  logic [7:0]   item_row;
  logic         item_ready;

  logic         list_valid;
  logic         list_ready;
  logic         list_commit;
  logic [3:0]   list_session;
  logic [3:0]   list_frame;
  logic [31:0]  list_rect;
  logic         rect_written;
  logic         rect_dropped;

  logic         update_valid;
  logic         update_ready;
  logic [3:0]   update_session;
  logic [1:0]   update_slot;
  logic [4:0]   update_word;
  logic [5:0]   update_first;
  logic [5:0]   update_last;
  logic         update_set;
  logic         event_active;
  logic         clear_busy;
  logic         update_busy;

  logic         write_request;
  logic [7:0]   write_address;
  logic [7:0]   write_data;
  logic         write_acknowledge;
  logic [15:0]  row_error_set;
  logic         realigned_set;
  logic         bad_event_set;
  logic         late_list_set;
  logic [15:0]  row_error;
  logic         realigned;
  logic         bad_event;
  logic         late_list;

  // resets
  smg_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .sync_reset(core_reset_sync)
  );

  smg_reset_retime u_core_retime (
    .clk      (clk),
    .reset_in (core_reset_sync),
    .reset_out(reset)
  );

  smg_reset_sync u_ring_reset (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .sync_reset(ring_reset)
  );

  // the ring reset on clk, for the pixel streams' alignment count
  smg_reset_sync u_ring_reset_core (
    .clk       (clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .sync_reset(ring_reset_core)
  );

  // pixel streams
  smg_stream_in #(
    .LANES(LANES)
  ) u_stream_in (
    .clk               (clk),
    .reset             (reset),
    .ring_reset        (ring_reset_core),
    .scan_en           (scan_en),
    .src_valid         (src_valid),
    .src_ready         (src_ready),
    .src_data          (src_data),
    .src_session       (src_session),
    .src_frame         (src_frame),
    .src_ctu_row       (src_ctu_row),
    .src_slot          (src_slot),
    .src_dest_slot     (src_dest_slot),
    .src_first         (src_first),
    .ref_valid         (ref_valid),
    .ref_ready         (ref_ready),
    .ref_data          (ref_data),
    .ref_first         (ref_first),
    .store_ready       (store_ready),
    .credit            (credit),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_source       (beat_source),
    .beat_reference    (beat_reference),
    .beat_threshold    (beat_threshold),
    .beat_tag          (beat_tag),
    .width_blocks      (width_blocks),
    .height_blocks     (height_blocks),
    .threshold         (threshold),
    .no_skip           (no_skip),
    .frame_valid       (frame_valid),
    .frame_session     (frame_session),
    .frame_number      (frame_number),
    .frame_dest_slot   (frame_dest_slot),
    .frame_new_geometry(frame_new_geometry),
    .frame_no_skip     (frame_no_skip),
    .row_valid         (row_valid),
    .row_session       (row_session),
    .query_valid       (query_valid),
    .query_session     (query_session),
    .query_slot        (query_slot),
    .query_ctu         (query_ctu),
    .query_row         (query_row),
    .query_column      (query_column),
    .flush_ctu_row     (flush_ctu_row),
    .flush_frame       (flush_frame),
    .flush_last_column (flush_last_column),
    .row_error_set     (row_error_set),
    .realigned_set     (realigned_set)
  );

  // difference-and-transform array
  smg_dta #(
    .LANES   (LANES),
    .TAG_BITS(TAG_BITS)
  ) u_dta (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (beat_valid),
    .in_ready    (beat_ready),
    .in_source   (beat_source),
    .in_reference(beat_reference),
    .in_threshold(beat_threshold),
    .in_tag      (beat_tag),
    .out_valid   (result_valid),
    .out_exact   (result_exact),
    .out_low     (result_low),
    .out_tag     (result_tag)
  );

  // classification
  smg_classify u_classify (
    .clk         (clk),
    .reset       (reset),
    .result_valid(result_valid),
    .result_exact(result_exact),
    .result_low  (result_low),
    .result_tag  (result_tag),
    .lookup_valid(query_valid),
    .lookup_bit  (lookup_bit),
    .damage_valid(damage_valid),
    .damage_bit  (damage_bit),
    .block_valid (block_valid),
    .block       (block),
    .block_sao   (block_sao)
  );

  smg_damage #(
    .EVENT_DELAY(EVENT_DELAY)
  ) u_damage (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .list_valid   (list_valid),
    .list_ready   (list_ready),
    .list_commit  (list_commit),
    .list_session (list_session),
    .list_frame   (list_frame),
    .list_rect    (list_rect),
    .frame_valid  (frame_valid),
    .frame_session(frame_session),
    .frame_number (frame_number),
    .frame_no_skip(frame_no_skip),
    .row_valid    (row_valid),
    .row_session  (row_session),
    .query_valid  (query_valid),
    .query_row    (query_row),
    .query_column (query_column),
    .damage_valid (damage_valid),
    .damage_bit   (damage_bit),
    .rect_written (rect_written),
    .rect_dropped (rect_dropped),
    .late_list_set(late_list_set)
  );

  smg_validity u_validity (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .ready             (store_ready),
    .lookup_valid      (query_valid),
    .lookup_session    (query_session),
    .lookup_slot       (query_slot),
    .lookup_ctu        (query_ctu),
    .lookup_bit        (lookup_bit),
    .frame_valid       (frame_valid),
    .frame_session     (frame_session),
    .frame_dest_slot   (frame_dest_slot),
    .frame_new_geometry(frame_new_geometry),
    .update_valid      (update_valid),
    .update_ready      (update_ready),
    .update_session    (update_session),
    .update_slot       (update_slot),
    .update_word       (update_word),
    .update_first      (update_first),
    .update_last       (update_last),
    .update_set        (update_set),
    .event_active      (event_active),
    .clear_busy        (clear_busy),
    .update_busy       (update_busy)
  );

  // neighborhood stage and map
  smg_neighbor u_neighbor (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .block_valid      (block_valid),
    .block            (block),
    .block_sao        (block_sao),
    .flush_ctu_row    (flush_ctu_row),
    .flush_frame      (flush_frame),
    .flush_last_column(flush_last_column),
    .credit           (credit),
    .item_valid       (item_valid),
    .item_kind        (item_kind),
    .item_position    (item_position),
    .item_data        (item_data),
    .item_emit        (item_emit),
    .item_last        (item_last),
    .item_session     (item_session),
    .item_frame       (item_frame),
    .item_row         (item_row),
    .item_ready       (item_ready)
  );

  smg_packer u_packer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .item_valid   (item_valid),
    .item_kind    (item_kind),
    .item_position(item_position),
    .item_data    (item_data),
    .item_emit    (item_emit),
    .item_last    (item_last),
    .item_session (item_session),
    .item_frame   (item_frame),
    .item_row     (item_row),
    .item_ready   (item_ready),
    .map_valid    (map_valid),
    .map_ready    (map_ready),
    .map_data     (map_data),
    .map_session  (map_session),
    .map_frame    (map_frame),
    .map_row      (map_row),
    .map_kind     (map_kind),
    .map_last     (map_last)
  );

  // events
  smg_events u_events (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .evt_valid         (evt_valid),
    .evt_ready         (evt_ready),
    .evt_data          (evt_data),
    .list_valid        (list_valid),
    .list_commit       (list_commit),
    .list_session      (list_session),
    .list_frame        (list_frame),
    .list_rect         (list_rect),
    .list_ready        (list_ready),
    .rect_written      (rect_written),
    .rect_dropped      (rect_dropped),
    .frame_valid       (frame_valid),
    .frame_session     (frame_session),
    .frame_number      (frame_number),
    .frame_new_geometry(frame_new_geometry),
    .store_ready       (store_ready),
    .clear_busy        (clear_busy),
    .update_busy       (update_busy),
    .update_valid      (update_valid),
    .update_ready      (update_ready),
    .update_session    (update_session),
    .update_slot       (update_slot),
    .update_word       (update_word),
    .update_first      (update_first),
    .update_last       (update_last),
    .update_set        (update_set),
    .event_active      (event_active),
    .bad_event_set     (bad_event_set)
  );

  // configuration
  smg_config u_config (
    .clk              (clk),
    .reset            (reset),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_acknowledge(write_acknowledge),
    .width_blocks     (width_blocks),
    .height_blocks    (height_blocks),
    .threshold        (threshold),
    .no_skip          (no_skip),
    .row_error_set    (row_error_set),
    .realigned_set    (realigned_set),
    .bad_event_set    (bad_event_set),
    .late_list_set    (late_list_set),
    .row_error        (row_error),
    .realigned        (realigned),
    .bad_event        (bad_event),
    .late_list        (late_list)
  );

  smg_ring #(
    .NODE_ID(NODE_ID)
  ) u_ring (
    .cfg_clk          (cfg_clk),
    .reset            (ring_reset),
    .cfg_din          (cfg_din),
    .cfg_din_valid    (cfg_din_valid),
    .cfg_dout         (cfg_dout),
    .cfg_dout_valid   (cfg_dout_valid),
    .write_request    (write_request),
    .write_address    (write_address),
    .write_data       (write_data),
    .write_acknowledge(write_acknowledge),
    .core_reset       (reset),
    .row_error        (row_error),
    .realigned        (realigned),
    .bad_event        (bad_event),
    .late_list        (late_list)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
