// Restoring divider with one quotient bit per pipeline stage.
// Each stage shifts the next numerator bit into the partial remainder and subtracts the
// divisor where it fits, so the quotient bits collect at the bottom of the working word.
// With SATURATE set the first stage also checks for a quotient beyond QUOTIENT_BITS, which
// then gives all ones, as does a nonzero numerator over a zero divisor, and a zero numerator
// always gives 0. Without it the caller guarantees a nonzero divisor and a quotient that fits.
module seg_divider #(
  parameter int NUMERATOR_BITS = 21,
  parameter int DIVISOR_BITS = 16,
  parameter int QUOTIENT_BITS = 9,
  parameter bit SATURATE = 1'b1
) (
  input  logic                      clk,
  input  logic [NUMERATOR_BITS-1:0] numerator,
  input  logic [DIVISOR_BITS-1:0]   divisor,
  output logic [QUOTIENT_BITS-1:0]  quotient
);

  localparam int HEAD_BITS = NUMERATOR_BITS - QUOTIENT_BITS;
  localparam int WORK_BITS = DIVISOR_BITS + QUOTIENT_BITS;
  localparam int COMPARE_BITS = (HEAD_BITS > DIVISOR_BITS ? HEAD_BITS : DIVISOR_BITS) + 1;
  localparam int LAST = QUOTIENT_BITS - 1;

  // Starting word: the numerator above the quotient bits is the first partial remainder
  logic [HEAD_BITS-1:0] head;
  logic [WORK_BITS-1:0] start;

  assign head = numerator[NUMERATOR_BITS-1:QUOTIENT_BITS];
  assign start = {DIVISOR_BITS'(head), numerator[QUOTIENT_BITS-1:0]};

  for (genvar j = 0; j < QUOTIENT_BITS; j++) begin : stage
    logic [WORK_BITS-1:0] work_in;
    logic [DIVISOR_BITS-1:0] divisor_in;

    if (j == 0) begin : first
      assign work_in = start;
      assign divisor_in = divisor;
    end else begin : next
      assign work_in = stage[j-1].carry.work;
      assign divisor_in = stage[j-1].carry.divisor_held;
    end

    // A set top bit of the trial value always fits, and otherwise the low bits decide.
    // The remainder after a fit is below the divisor, so the low bits of the difference hold it.
    logic [DIVISOR_BITS:0] trial;
    logic fits;

    assign trial = work_in[WORK_BITS-1:QUOTIENT_BITS-1];

    if (j < LAST) begin : carry
      logic borrow;
      logic [DIVISOR_BITS-1:0] difference;
      logic [DIVISOR_BITS-1:0] remainder;
      logic [WORK_BITS-1:0] work;
      logic [DIVISOR_BITS-1:0] divisor_held;

      assign {borrow, difference} = {1'b0, trial[DIVISOR_BITS-1:0]} - {1'b0, divisor_in};
      assign fits = trial[DIVISOR_BITS] | ~borrow;
      assign remainder = fits ? difference : trial[DIVISOR_BITS-1:0];

      always_ff @(posedge clk) begin
        work <= {remainder, work_in[QUOTIENT_BITS-2:0], fits};
        divisor_held <= divisor_in;
      end
    end else begin : last
      logic [QUOTIENT_BITS-1:0] result;

      assign fits = trial[DIVISOR_BITS] | (trial[DIVISOR_BITS-1:0] >= divisor_in);

      if (QUOTIENT_BITS > 1) begin : wide
        assign result = {work_in[QUOTIENT_BITS-2:0], fits};
      end else begin : narrow
        assign result = fits;
      end
    end
  end

  // Saturation and zero flags follow the stages
  if (SATURATE) begin : limits
    logic [COMPARE_BITS-1:0] head_difference;
    logic overflow [QUOTIENT_BITS];
    logic zero [QUOTIENT_BITS];

    assign head_difference = COMPARE_BITS'(head) - COMPARE_BITS'(divisor);
    assign overflow[0] = ~head_difference[COMPARE_BITS-1];
    assign zero[0] = numerator == '0;

    for (genvar j = 1; j < QUOTIENT_BITS; j++) begin : follow
      always_ff @(posedge clk) begin
        overflow[j] <= overflow[j-1];
        zero[j] <= zero[j-1];
      end
    end

    always_ff @(posedge clk) begin
      quotient <= zero[LAST] ? '0 : (overflow[LAST] ? '1 : stage[LAST].last.result);
    end
  end else begin : exact
    always_ff @(posedge clk) begin
      quotient <= stage[LAST].last.result;
    end
  end

endmodule
