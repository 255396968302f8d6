`timescale 1ns/1ps

// Four-state check of the control outputs after reset
module seg_xcheck_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real LINK_HALF_NS = 2.0;
  localparam real RESET_NS = 32.0;
  localparam real RUN_NS = 4500.0;

  logic clk;
  logic rst_n;
  logic link_clk;
  logic link_rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic ev_valid;
  logic ev_ready;
  logic [127:0] ev_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  seg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bit checking;
  int unknowns;
  int records;
  int beats;

  initial begin
    clk = 1'b0;
    forever #(CORE_HALF_NS) clk = ~clk;
  end

  initial begin
    link_clk = 1'b0;
    #1.37;
    forever #(LINK_HALF_NS) link_clk = ~link_clk;
  end

  // Checks at both edges of both clocks
  task automatic check_outputs(input string where);
    if (!checking)
      return;
    if ($isunknown(in_ready) || $isunknown(ev_valid)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("ERROR at %0.3f ns (%s): in_ready %b ev_valid %b", $realtime, where, in_ready, ev_valid);
    end else if (ev_valid && $isunknown(ev_data)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("ERROR at %0.3f ns (%s): ev_data %h with ev_valid high", $realtime, where, ev_data);
    end
  endtask

  always @(posedge clk) check_outputs("clk rising");
  always @(negedge clk) check_outputs("clk falling");
  always @(posedge link_clk) check_outputs("link_clk rising");
  always @(negedge link_clk) check_outputs("link_clk falling");

  always @(posedge clk)
    if (checking && ev_valid === 1'b1 && ev_ready === 1'b1)
      records++;

  // Link sender
  task automatic send(input logic [63:0] beat);
    @(negedge link_clk);
    in_valid = 1'b1;
    in_data = beat;
    @(posedge link_clk);
    while (in_ready !== 1'b1)
      @(posedge link_clk);
    beats++;
    @(negedge link_clk);
    in_valid = 1'b0;
  endtask

  task automatic send_burst(input logic [11:0] well, input logic [11:0] level);
    logic [11:0] sample [4];
    send({1'b1, 3'd0, 48'd0, well});
    for (int beat = 0; beat < 16; beat++) begin
      for (int i = 0; i < 4; i++)
        sample[i] = level + ((beat * 4 + i) % 7) * 3 + ((beat >= 8) ? 12'd300 : 12'd0);
      send({16'd0, sample[3], sample[2], sample[1], sample[0]});
    end
  endtask

  initial begin
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    ev_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    unknowns = 0;
    records = 0;
    beats = 0;

    // Both resets for the specification's minimum length
    if (!$test$plusargs("no_reset")) begin
      #2.9;
      rst_n = 1'b0;
      link_rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      link_rst_n = 1'b1;
    end else begin
      #(2.9 + RESET_NS);
    end
    checking = 1'b1;

    // A little traffic behind the clearing sweep
    fork
      begin
        send({1'b1, 3'd2, 36'd0, 8'h00, 16'd0});
        send_burst(12'd5, 12'd2000);
        send({1'b1, 3'd1, 36'd0, 8'h01, 16'd20});
        send_burst(12'd6, 12'd1500);
        send_burst(12'd5, 12'd2100);
        send({1'b1, 3'd2, 36'd0, 8'h05, 16'd0});
      end
      #(RUN_NS);
    join_any
    disable fork;
    if ($realtime < RUN_NS)
      #(RUN_NS - $realtime);

    $display("%0d beats taken, %0d records received", beats, records);
    if (unknowns == 0 && records >= 3) begin
      $display("XCHECK PASS");
    end else begin
      if (records < 3)
        $display("ERROR: only %0d records received", records);
      $display("XCHECK FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule

// The kit ships a behavioural model of the RVT gate only, and the function of
// the LVT cell is the same.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
