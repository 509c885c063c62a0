module smg_dta_compress #(
  parameter int TERMS = 33,
  parameter int WIDTH = 17,
  localparam int GROUPS = TERMS / 3,
  localparam int RESULTS = 2 * GROUPS + TERMS % 3
) (
  input  logic [TERMS-1:0][WIDTH-1:0]   terms,
  input  logic [GROUPS-1:0]             carry_in,
  output logic [RESULTS-1:0][WIDTH-1:0] results
);

  // carry-in bits take the free low bit of each carry word
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-2:0] majority;

    assign first = terms[3*group];
    assign second = terms[3*group+1];
    assign third = terms[3*group+2];
    assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]);
    assign results[2*group] = first ^ second ^ third;
    assign results[2*group+1] = {majority, carry_in[group]};
  end

  for (genvar rest = 0; rest < TERMS % 3; rest++) begin : gen_rest
    assign results[2*GROUPS+rest] = terms[3*GROUPS+rest];
  end

endmodule
