// Restoring integer square root with one root bit per pipeline stage.
// Stage j brings down the next two radicand bits into the remainder and subtracts the trial
// value 4*root+1 where it fits, which sets root bit j from the top. The remainder widens and
// the unused radicand bits narrow from stage to stage, so every stage has its own widths.
module seg_sqrt #(
  parameter int RADICAND_BITS = 32
) (
  input  logic                       clk,
  input  logic [RADICAND_BITS-1:0]   radicand,
  output logic [RADICAND_BITS/2-1:0] root
);

  localparam int ROOT_BITS = RADICAND_BITS / 2;

  for (genvar j = 0; j < ROOT_BITS; j++) begin : stage
    localparam int REST_BITS = RADICAND_BITS - 2 * j - 2;

    logic [1:0] pair;
    logic [j+2:0] accumulated;
    logic [j+1:0] trial;
    logic fits;
    logic [j:0] root_bits;

    // Remainder with the next two radicand bits, and the trial value
    if (j == 0) begin : first
      assign pair = radicand[RADICAND_BITS-1:RADICAND_BITS-2];
      assign accumulated = {1'b0, pair};
      assign trial = 2'b01;

      always_ff @(posedge clk) begin
        root_bits <= fits;
      end
    end else begin : next
      assign pair = stage[j-1].carry.rest[REST_BITS+1:REST_BITS];
      assign accumulated = {stage[j-1].carry.remainder, pair};
      assign trial = {stage[j-1].root_bits, 2'b01};

      always_ff @(posedge clk) begin
        root_bits <= {stage[j-1].root_bits, fits};
      end
    end

    // The last stage keeps only the root
    // A set top bit of the accumulated value always fits, and otherwise the low bits decide.
    // The remainder after a fit is below 4*root+2, so the low bits of the difference hold it.
    if (j < ROOT_BITS - 1) begin : carry
      logic borrow;
      logic [j+1:0] difference;
      logic [j+1:0] remainder;
      logic [REST_BITS-1:0] rest;

      assign {borrow, difference} = {1'b0, accumulated[j+1:0]} - {1'b0, trial};
      assign fits = accumulated[j+2] | ~borrow;

      always_ff @(posedge clk) begin
        remainder <= fits ? difference : accumulated[j+1:0];
      end

      if (j == 0) begin : from_radicand
        always_ff @(posedge clk) begin
          rest <= radicand[REST_BITS-1:0];
        end
      end else begin : from_stage
        always_ff @(posedge clk) begin
          rest <= stage[j-1].carry.rest[REST_BITS-1:0];
        end
      end
    end else begin : last
      assign fits = accumulated[j+2] | (accumulated[j+1:0] >= trial);
    end
  end

  assign root = stage[ROOT_BITS-1].root_bits;

endmodule
