// Fixed delay line, optionally cleared by reset
module seg_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= in;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
    if (RESET && rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        line[i] <= '0;
      end
    end
  end

  assign out = line[DEPTH-1];

endmodule
