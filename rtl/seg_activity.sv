// Clock gate of the pipeline, open from a sample until its last result can have left
module seg_activity #(
  parameter int DEPTH = 78
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic smp_valid,
  output logic gated_clk,
  output logic idle
);

  logic [$clog2(DEPTH+1)-1:0] remaining;
  logic busy;

  assign busy = remaining != '0;
  assign idle = ~busy;

  seg_clock_gate u_gate (
    .clk(clk),
    .enable(smp_valid | busy | rst),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Cycles until the results of the last sample have left
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (smp_valid) begin
      remaining <= ($clog2(DEPTH+1))'(DEPTH);
    end else if (busy) begin
      remaining <= remaining - 1'b1;
    end
  end

endmodule
