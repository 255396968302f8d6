// Burst buffer register file, written on the link clock and read on the core clock
module seg_ram_64x64_2c (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  // Write port registers
  logic        write_enable_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Read port registers
  logic       read_enable_q;
  logic [5:0] read_address_q;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
    end
  end

  always_ff @(posedge read_clk) begin
    read_address_q <= read_address;
  end

  // Macro, every beat written whole
  logic [63:0] macro_data;

  fakeregfile_64x64 u_macro (
    .wclk(write_clk),
    .wen_in(write_enable_q),
    .waddr_in(write_address_q),
    .wdata_in(write_data_q),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable_q),
    .raddr_in(read_address_q),
    .rdata_out(macro_data)
  );

  // Read register, loaded only in the cycle after a read
  logic read_pending;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable_q;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
