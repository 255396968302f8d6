// Square in two pipeline stages, from the halves of the operand
module seg_square #(
  parameter int WIDTH = 12,
  parameter bit SIGNED = 1'b0,
  parameter int SQUARE_BITS = 2 * WIDTH
) (
  input  logic                   clk,
  input  logic [WIDTH-1:0]       operand,
  output logic [SQUARE_BITS-1:0] square
);

  localparam int LOW_BITS = WIDTH / 2;
  localparam int HIGH_BITS = WIDTH - LOW_BITS;
  localparam int HIGH_SQUARE_BITS = SQUARE_BITS - 2 * LOW_BITS;

  logic [LOW_BITS-1:0] low;
  logic [2*LOW_BITS-1:0] low_square;

  assign low = operand[LOW_BITS-1:0];

  // The square fits SQUARE_BITS, so the sum is formed modulo 2**SQUARE_BITS, and the high
  // and low squares do not overlap, so they are joined without an adder
  if (SIGNED) begin : signed_square
    logic signed [HIGH_BITS-1:0] high;
    logic signed [LOW_BITS:0] low_signed;
    logic [HIGH_SQUARE_BITS-1:0] high_square;
    logic signed [HIGH_BITS+LOW_BITS-1:0] middle;

    assign high = operand[WIDTH-1:LOW_BITS];
    assign low_signed = $signed({1'b0, low});

    // Partial products
    always_ff @(posedge clk) begin
      high_square <= HIGH_SQUARE_BITS'(high * high);
      middle <= (HIGH_BITS+LOW_BITS)'(high * low_signed);
      low_square <= low * low;
    end

    always_ff @(posedge clk) begin
      square <= {high_square, low_square} + (SQUARE_BITS'(middle) << (LOW_BITS + 1));
    end
  end else begin : unsigned_square
    logic [HIGH_BITS-1:0] high;
    logic [HIGH_SQUARE_BITS-1:0] high_square;
    logic [HIGH_BITS+LOW_BITS-1:0] middle;

    assign high = operand[WIDTH-1:LOW_BITS];

    // Partial products
    always_ff @(posedge clk) begin
      high_square <= HIGH_SQUARE_BITS'(high * high);
      middle <= high * low;
      low_square <= low * low;
    end

    always_ff @(posedge clk) begin
      square <= {high_square, low_square} + (SQUARE_BITS'(middle) << (LOW_BITS + 1));
    end
  end

endmodule
