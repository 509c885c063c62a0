module smg_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic sync_reset
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // test_mode takes the reset from the pin, because these two flops are left out of scan
  assign sync_reset = test_mode ? ~arst_n : stages[1];

endmodule
