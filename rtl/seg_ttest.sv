// t-statistic of two adjacent windows of WINDOW samples.
// From the window sums and sums of squares we form N = |SR - SL| and
// V = WINDOW*(QL + QR) - SL*SL - SR*SR, take r = isqrt(V) and divide N*M by 16*r, where M is
// round(256*sqrt(WINDOW)). The divider's zero rule gives 0 for flat windows and 511 for a
// clean step, and its saturation gives the limit of 511. The output is padded to LATENCY.
module seg_ttest #(
  parameter int WINDOW = 3,
  parameter int LATENCY = 28,
  parameter int SUM_BITS = $clog2(WINDOW * ((1 << seg_pkg::SAMPLE_BITS) - 1) + 1) + 1,
  parameter int SQUARE_SUM_BITS = $clog2(WINDOW * ((1 << seg_pkg::SAMPLE_BITS) - 1) ** 2 + 1)
) (
  input  logic                              clk,
  input  logic signed [SUM_BITS-1:0]        left_sum,
  input  logic signed [SUM_BITS-1:0]        right_sum,
  input  logic        [SQUARE_SUM_BITS-1:0] left_square,
  input  logic        [SQUARE_SUM_BITS-1:0] right_square,
  output logic        [8:0]                 statistic
);

  localparam int SAMPLE_MAX = (1 << seg_pkg::SAMPLE_BITS) - 1;
  localparam int DIFFERENCE_BITS = SUM_BITS;
  localparam int GAIN = root_gain(WINDOW);
  localparam int PRODUCT_BITS = $clog2(2 * WINDOW * SAMPLE_MAX * GAIN + 1);
  localparam int NUMERATOR_BITS = PRODUCT_BITS - 4;
  localparam int BOTH_BITS = SQUARE_SUM_BITS + 1;
  localparam int WEIGHTED_BITS = $clog2(2 * WINDOW * WINDOW * SAMPLE_MAX ** 2 + 1);
  localparam int SQUARE_BITS = 2 * (SUM_BITS - 1);
  localparam int RADICAND_BITS = WEIGHTED_BITS + (WEIGHTED_BITS % 2);
  localparam int ROOT_BITS = RADICAND_BITS / 2;
  localparam int OWN_LATENCY = 3 + ROOT_BITS + 9;

  // round(256 * sqrt(window))
  function automatic int root_gain(int window);
    int scaled;
    int root;
    scaled = 65536 * window;
    root = 0;
    while ((root + 1) * (root + 1) <= scaled) begin
      root++;
    end
    if (root * root + root < scaled) begin
      root++;
    end
    return root;
  endfunction

  // Stage 1: difference magnitude, sum of squares, first half of the squares
  logic signed [SUM_BITS:0] rising;
  logic signed [SUM_BITS:0] falling;
  logic [DIFFERENCE_BITS-1:0] difference;
  logic [BOTH_BITS-1:0] both_squares;

  assign rising = right_sum - left_sum;
  assign falling = left_sum - right_sum;

  always_ff @(posedge clk) begin
    difference <= DIFFERENCE_BITS'(rising[SUM_BITS] ? falling : rising);
    both_squares <= BOTH_BITS'(left_square) + BOTH_BITS'(right_square);
  end

  logic [SQUARE_BITS-1:0] left_sum_square;
  logic [SQUARE_BITS-1:0] right_sum_square;

  seg_square #(
    .WIDTH(SUM_BITS),
    .SIGNED(1'b1),
    .SQUARE_BITS(SQUARE_BITS)
  ) u_left_square (
    .clk(clk),
    .operand(left_sum),
    .square(left_sum_square)
  );

  seg_square #(
    .WIDTH(SUM_BITS),
    .SIGNED(1'b1),
    .SQUARE_BITS(SQUARE_BITS)
  ) u_right_square (
    .clk(clk),
    .operand(right_sum),
    .square(right_sum_square)
  );

  // Stage 2: weighted sum of squares, and the difference times the two halves of the gain
  localparam int GAIN_SPLIT = 5;
  localparam int GAIN_HIGH = GAIN >> GAIN_SPLIT;
  localparam int GAIN_LOW = GAIN % (1 << GAIN_SPLIT);

  logic [WEIGHTED_BITS-1:0] weighted;
  logic [PRODUCT_BITS-GAIN_SPLIT-1:0] product_high;
  logic [DIFFERENCE_BITS+GAIN_SPLIT-1:0] product_low;

  always_ff @(posedge clk) begin
    weighted <= WEIGHTED_BITS'(both_squares) * WEIGHTED_BITS'(WINDOW);
    product_high <= (PRODUCT_BITS-GAIN_SPLIT)'(difference * GAIN_HIGH);
    product_low <= (DIFFERENCE_BITS+GAIN_SPLIT)'(difference * GAIN_LOW);
  end

  // Stage 3: variance term and the scaled difference
  logic [WEIGHTED_BITS-1:0] variance;
  logic [NUMERATOR_BITS-1:0] numerator;

  always_ff @(posedge clk) begin
    variance <= weighted - WEIGHTED_BITS'(left_sum_square) - WEIGHTED_BITS'(right_sum_square);
    numerator <= NUMERATOR_BITS'(((PRODUCT_BITS'(product_high) << GAIN_SPLIT) + PRODUCT_BITS'(product_low)) >> 4);
  end

  // Root of the variance term, with the numerator alongside
  logic [ROOT_BITS-1:0] root;
  logic [NUMERATOR_BITS-1:0] numerator_at_root;

  seg_sqrt #(
    .RADICAND_BITS(RADICAND_BITS)
  ) u_sqrt (
    .clk(clk),
    .radicand(RADICAND_BITS'(variance)),
    .root(root)
  );

  seg_delay #(
    .WIDTH(NUMERATOR_BITS),
    .DEPTH(ROOT_BITS)
  ) u_numerator_delay (
    .clk(clk),
    .rst(1'b0),
    .in(numerator),
    .out(numerator_at_root)
  );

  // floor(N*M / (16*r)) = floor(floor(N*M / 16) / r), limited to 511
  logic [8:0] quotient;

  seg_divider #(
    .NUMERATOR_BITS(NUMERATOR_BITS),
    .DIVISOR_BITS(ROOT_BITS),
    .QUOTIENT_BITS(9),
    .SATURATE(1'b1)
  ) u_divider (
    .clk(clk),
    .numerator(numerator_at_root),
    .divisor(root),
    .quotient(quotient)
  );

  // Equal latency for both window lengths
  if (LATENCY > OWN_LATENCY) begin : pad
    seg_delay #(
      .WIDTH(9),
      .DEPTH(LATENCY - OWN_LATENCY)
    ) u_pad (
      .clk(clk),
      .rst(1'b0),
      .in(quotient),
      .out(statistic)
    );
  end else begin : direct
    assign statistic = quotient;
  end

endmodule
