// Context SRAM with input and read data registers beside the macro
module seg_ram_2048x39 (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // Input registers
  logic        enable_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [38:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // Macro
  logic [38:0] macro_data;

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(macro_data)
  );

  // The macro output is only valid in the cycle after a read, and it changes
  // on writes too, so the read register loads after reads alone and holds.
  logic read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
