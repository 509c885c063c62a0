module smg_reset_retime (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  logic delayed;

  always_ff @(posedge clk) begin
    delayed <= reset_in;
    reset_out <= delayed;
  end

endmodule
