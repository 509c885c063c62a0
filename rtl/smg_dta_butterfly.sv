module smg_dta_butterfly #(
  parameter int LANES = 64,
  parameter int WIDTH = 9,
  parameter int SPAN  = 1
) (
  input  logic [LANES-1:0][WIDTH-1:0] values,
  output logic [LANES-1:0][WIDTH:0]   results
);

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    if ((lane & SPAN) == 0) begin : gen_pair
      logic [WIDTH:0] first;
      logic [WIDTH:0] second;

      assign first = {values[lane][WIDTH-1], values[lane]};
      assign second = {values[lane+SPAN][WIDTH-1], values[lane+SPAN]};
      assign results[lane] = first + second;
      assign results[lane+SPAN] = first - second;
    end
  end

endmodule
