// Configuration registers and configuration packet responses
module seg_config
  import seg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Packet from the scheduler, with burst starts for BURST_COUNT
  input  logic         request,
  input  logic         request_write,
  input  logic [7:0]   request_address,
  input  logic [10:0]  request_data,
  input  logic         burst_start,

  // Settings for the pipeline
  output logic [8:0]   short_thresh,
  output logic [8:0]   long_thresh,
  output logic [8:0]   peak_height,
  output logic [10:0]  scale_init,

  // Response record, bits 127:16
  output logic         response_valid,
  output logic [111:0] response_data,
  output logic         done
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SHORT_THRESH = 8'h01;
  localparam logic [7:0] ADDRESS_LONG_THRESH = 8'h02;
  localparam logic [7:0] ADDRESS_PEAK_HEIGHT = 8'h03;
  localparam logic [7:0] ADDRESS_SCALE_INIT = 8'h04;
  localparam logic [7:0] ADDRESS_BURST_COUNT = 8'h05;
  localparam logic [15:0] IDENTITY = 16'h5E00 + 16'(LONG_WINDOW);

  // Request register
  logic        operation_valid;
  logic        operation_write;
  logic [7:0]  operation_address;
  logic [10:0] operation_data;
  logic        reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      operation_valid <= 1'b0;
      reading <= 1'b0;
    end else begin
      operation_valid <= request;
      reading <= operation_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      operation_write <= request_write;
      operation_address <= request_address;
      operation_data <= request_data;
    end
  end

  // Writable registers, clocked only on a write and held open in reset
  logic register_write;
  logic register_clk;

  assign register_write = operation_valid & operation_write;

  seg_clock_gate u_register_gate (
    .clk(clk),
    .enable(register_write | rst),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      short_thresh <= SHORT_THRESH_RESET;
      long_thresh <= LONG_THRESH_RESET;
      peak_height <= PEAK_HEIGHT_RESET;
      scale_init <= SCALE_INIT_RESET;
    end else begin
      if (operation_address == ADDRESS_SHORT_THRESH) begin
        short_thresh <= operation_data[8:0];
      end
      if (operation_address == ADDRESS_LONG_THRESH) begin
        long_thresh <= operation_data[8:0];
      end
      if (operation_address == ADDRESS_PEAK_HEIGHT) begin
        peak_height <= operation_data[8:0];
      end
      if (operation_address == ADDRESS_SCALE_INIT) begin
        scale_init <= operation_data[10:0];
      end
    end
  end

  // Bursts started since the core reset
  logic        started;
  logic [15:0] burst_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      burst_count <= 16'd0;
    end else begin
      started <= burst_start;
      burst_count <= burst_count + {15'd0, started};
    end
  end

  // Response, read one cycle after the write so that it shows the new value
  logic [15:0] value;

  always_comb begin
    case (operation_address)
      ADDRESS_ID: value = IDENTITY;
      ADDRESS_SHORT_THRESH: value = {7'd0, short_thresh};
      ADDRESS_LONG_THRESH: value = {7'd0, long_thresh};
      ADDRESS_PEAK_HEIGHT: value = {7'd0, peak_height};
      ADDRESS_SCALE_INIT: value = {5'd0, scale_init};
      ADDRESS_BURST_COUNT: value = burst_count;
      default: value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      response_data <= '0;
    end else begin
      response_valid <= reading;
      if (reading) begin
        response_data <= {RECORD_CONFIG, operation_write ? PACKET_WRITE[1:0] : PACKET_READ[1:0], 4'd0, operation_address, value, 80'd0};
      end
    end
  end

  assign done = response_valid;

endmodule
