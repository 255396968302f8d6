// Scan shift through every chain of the final netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 4000;
  localparam real PERIOD = 10.0;

  int cycles = 2600;
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  seg_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .link_clk(link_clk),
    .link_rst_n(1'b0),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(64'd0),
    .ev_valid(),
    .ev_ready(1'b0),
    .ev_data(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period, the link clock a quarter period later
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) link_clk = ~link_clk;
  end

  // Random bits go in after each falling edge of clk, and the outputs are read just before the next one
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES) begin
      cycles = MAX_CYCLES;
    end
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 8);
      seen[cycle] = scan_out;
      scan_in = CHAINS'($urandom);
      sent[cycle] = scan_in;
    end
    check_chains();
    $finish;
  end

  // A chain of n inverting flops shows the bit sent in cycle t at its output in cycle t + n, inverted when n is odd.
  // The length is the first n at which a window of random bits matches.
  task automatic check_chains();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = 0;
      for (int n = 1; n < cycles - WINDOW && length == 0; n++) begin
        bit match = 1'b1;
        for (int t = 0; t < WINDOW && match; t++) begin
          logic [CHAINS-1:0] output_bits;
          logic [CHAINS-1:0] input_bits;
          output_bits = seen[t + n];
          input_bits = sent[t];
          match = output_bits[chain] === (input_bits[chain] ^ n[0]);
        end
        if (match) begin
          length = n;
        end
      end
      if (length == 0) begin
        $display("chain %0d: no flush within %0d cycles", chain, cycles - WINDOW);
        failures++;
      end else begin
        $display("chain %0d: %0d flops", chain, length);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
  endtask

endmodule
