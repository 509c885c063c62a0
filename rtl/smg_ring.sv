module smg_ring #(
  parameter int NODE_ID = 5
) (
  input  logic        cfg_clk,
  input  logic        reset,
  input  logic [7:0]  cfg_din,
  input  logic        cfg_din_valid,
  output logic [7:0]  cfg_dout,
  output logic        cfg_dout_valid,
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [7:0]  write_data,
  input  logic        write_acknowledge,
  input  logic        core_reset,
  input  logic [15:0] row_error,
  input  logic        realigned,
  input  logic        bad_event,
  input  logic        late_list
);

  localparam logic [5:0] NODE = 6'(NODE_ID);

  logic [1:0]   position;
  logic         read_here;
  logic         write_here;
  logic         header_read;
  logic         header_write;
  logic [7:0]   read_value;
  logic         write_strobe;
  logic [7:0]   held_address;

  logic [7:0]   queue_address [4];
  logic [7:0]   queue_data [4];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   queue_count;
  logic         status_write;
  logic         push;
  logic         drop;
  logic         launch;
  logic         overrun;
  logic         queue_busy;
  logic         launched;
  logic         raise;

  logic         acknowledge_synced;
  logic         core_reset_synced;
  logic [15:0]  row_error_synced;
  logic         realigned_synced;
  logic         bad_event_synced;
  logic         late_list_synced;

  // status from the core
  smg_sync_bit u_acknowledge_sync (
    .clk(cfg_clk),
    .d  (write_acknowledge),
    .q  (acknowledge_synced)
  );

  smg_sync_bit u_core_reset_sync (
    .clk(cfg_clk),
    .d  (core_reset),
    .q  (core_reset_synced)
  );

  for (genvar i = 0; i < 16; i++) begin : row_error_sync
    smg_sync_bit u_sync (
      .clk(cfg_clk),
      .d  (row_error[i]),
      .q  (row_error_synced[i])
    );
  end

  smg_sync_bit u_realigned_sync (
    .clk(cfg_clk),
    .d  (realigned),
    .q  (realigned_synced)
  );

  smg_sync_bit u_bad_event_sync (
    .clk(cfg_clk),
    .d  (bad_event),
    .q  (bad_event_synced)
  );

  smg_sync_bit u_late_list_sync (
    .clk(cfg_clk),
    .d  (late_list),
    .q  (late_list_synced)
  );

  // register reads, addressed by the byte in the output stage
  always_comb begin
    case (cfg_dout)
      8'h80: read_value = {5'd0, queue_busy, core_reset_synced, overrun};
      8'h81: read_value = {2'd0, NODE};
      8'h82: read_value = row_error_synced[7:0];
      8'h83: read_value = row_error_synced[15:8];
      8'h84: read_value = {5'd0, late_list_synced, bad_event_synced, realigned_synced};
      default: read_value = 8'd0;
    endcase
  end

  // packet framing and the one register stage
  assign header_read = cfg_din_valid && position == 2'd0 && cfg_din[7:6] == 2'b10 && cfg_din[5:0] == NODE;
  assign header_write = cfg_din_valid && position == 2'd0 && cfg_din[7:6] == 2'b01 && cfg_din[5:0] == NODE;

  always_ff @(posedge cfg_clk) begin
    held_address <= cfg_dout;
    if (header_read) begin
      cfg_dout <= {2'b11, cfg_din[5:0]};
    end else if (cfg_din_valid && position == 2'd2 && read_here) begin
      cfg_dout <= read_value;
    end else begin
      cfg_dout <= cfg_din;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      cfg_dout_valid <= 1'b0;
      position <= 2'd0;
      read_here <= 1'b0;
      write_here <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      cfg_dout_valid <= cfg_din_valid;
      write_strobe <= cfg_din_valid && position == 2'd2 && write_here;
      if (!cfg_din_valid || position == 2'd2) begin
        position <= 2'd0;
      end else begin
        position <= position + 2'd1;
      end
      if (position == 2'd0) begin
        read_here <= header_read;
        write_here <= header_write;
      end
    end
  end

  // write queue
  // A write to ring_status acts here at once, so overrun can be cleared while the queue is full.
  assign status_write = write_strobe && held_address == 8'h80;
  assign push = write_strobe && !status_write && queue_count != 3'd4 && !core_reset_synced;
  assign drop = write_strobe && !status_write && !push;
  assign launch = !reset && queue_count != 3'd0 && !core_reset_synced && !launched && !write_request && !acknowledge_synced;
  assign queue_busy = queue_count != 3'd0 || launched || write_request || acknowledge_synced;

  always_ff @(posedge cfg_clk) begin
    if (push) begin
      queue_address[write_pointer] <= held_address;
      queue_data[write_pointer] <= cfg_dout;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      overrun <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (launch) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(launch);
      overrun <= drop || (overrun && !(status_write && cfg_dout[0]));
    end
  end

  // four-phase exchange, data settled a cycle before the request rises
  always_ff @(posedge cfg_clk) begin
    if (launch) begin
      write_address <= queue_address[read_pointer];
      write_data <= queue_data[read_pointer];
    end
  end

  // A launched write waits while the core is seen in reset or its acknowledge
  // is high, so that its request never rises into the acknowledge hold.
  assign raise = launched && !core_reset_synced && !acknowledge_synced;

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      launched <= 1'b0;
    end else begin
      launched <= launch || (launched && !raise);
    end
  end

  // The request falls only once the acknowledge is seen, through a ring reset
  // too, because the core may already hold it in its synchronizer and would
  // then acknowledge it against the next write. It has no reset of its own,
  // since the core holds the acknowledge high through a core reset, which
  // clears it at power-up.
  always_ff @(posedge cfg_clk) begin
    write_request <= (raise && !reset) || (write_request && !acknowledge_synced);
  end

endmodule
