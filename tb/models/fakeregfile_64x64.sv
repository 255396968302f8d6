// Simulation model of the kit's fakeregfile_64x64, written from its LEF and Liberty pins
//
// A write stores the bits whose wmask_in bit is 1. As in the kit's single-port
// models, rdata_out goes unknown after a read clock edge without ren_in, and an
// unknown write enable or address corrupts the whole array.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // Write port
  always @(posedge wclk) begin
    if ((^wen_in === 1'bx) || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
