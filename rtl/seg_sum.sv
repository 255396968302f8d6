// Sum of a few operands through a chain of carry-save adders and one carry-propagate adder.
// Sums that share operands are written through this module so that synthesis cannot share a
// partial sum between them, which would put two carry-propagate adders in series.
module seg_sum #(
  parameter int WIDTH = 28,
  parameter int OPERANDS = 3
) (
  input  logic [OPERANDS*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]          sum
);

  logic [WIDTH-1:0] partial [1:OPERANDS-1];
  logic [WIDTH-1:0] carry [1:OPERANDS-1];

  assign partial[1] = operands[WIDTH-1:0];
  assign carry[1] = operands[2*WIDTH-1:WIDTH];

  for (genvar i = 2; i < OPERANDS; i++) begin : reduce
    logic [WIDTH-1:0] next;

    assign next = operands[i*WIDTH +: WIDTH];
    assign partial[i] = partial[i-1] ^ carry[i-1] ^ next;
    assign carry[i] = ((partial[i-1] & carry[i-1]) | (partial[i-1] & next) | (carry[i-1] & next)) << 1;
  end

  assign sum = partial[OPERANDS-1] + carry[OPERANDS-1];

endmodule
