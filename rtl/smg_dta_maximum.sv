module smg_dta_maximum #(
  parameter int PAIRS = 32,
  parameter int WIDTH = 14
) (
  input  logic [PAIRS-1:0][WIDTH-1:0] first,
  input  logic [PAIRS-1:0][WIDTH-1:0] second,
  output logic [PAIRS-1:0][WIDTH-2:0] maximum,
  output logic [PAIRS-1:0]            correction
);

  // a negative value is taken as its one's complement with the sign bit
  // appended below it, so that comparing whole words picks the larger true
  // magnitude and the chosen sign bit is the one still to be added
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic [WIDTH-1:0] first_magnitude;
    logic [WIDTH-1:0] second_magnitude;
    logic [WIDTH-1:0] chosen;

    assign first_magnitude = {first[pair][WIDTH-2:0] ^ {(WIDTH-1){first[pair][WIDTH-1]}}, first[pair][WIDTH-1]};
    assign second_magnitude = {second[pair][WIDTH-2:0] ^ {(WIDTH-1){second[pair][WIDTH-1]}}, second[pair][WIDTH-1]};
    assign chosen = (first_magnitude >= second_magnitude) ? first_magnitude : second_magnitude;
    assign maximum[pair] = chosen[WIDTH-1:1];
    assign correction[pair] = chosen[0];
  end

endmodule
