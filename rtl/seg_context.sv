// Context store: 14 SRAMs in two banks, clearing sweep, prefetch and write-back
//
// Well w lives in bank w[0] at address w[11:1], seven 39-bit words wide, and a
// sweep clears every context after a core reset. We read the next burst's
// context as soon as its header is known and hold it at the SRAM outputs until
// the cycle after ctx_taken, when it moves into the shadow register and the
// previous well's write-back leaves. A next burst for that same well takes the
// write-back data straight into the shadow instead.
module seg_context
  import seg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   bank_rst,
  input  logic         scan_en,

  // Scheduler
  input  logic         next_valid,
  input  logic [11:0]  next_well,
  output logic         next_ready,
  output logic         next_same,
  output logic         sweep_done,
  input  logic         burst_start,

  // Pipeline
  output logic [272:0] shadow_ctx,
  input  logic         ctx_taken,
  input  logic [272:0] wb_ctx
);

  localparam int ADDRESS_BITS = 11;
  localparam int BANK_BITS = WORDS * WORD_BITS;
  localparam logic [CONTEXT_BITS-1:0] CLEARED = CONTEXT_BITS'(STEP_FRESH) << CTX_STEP_LSB;

  // Clearing sweep of both banks
  logic                    sweep_active;
  logic [ADDRESS_BITS-1:0] sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_active <= (sweep_address != '1);
      sweep_address <= sweep_address + 1'b1;
    end
  end

  assign sweep_done = ~sweep_active;

  // Wells of the running burst and of the one before it
  logic        current_valid;
  logic [11:0] current_well;
  logic        writeback_due;
  logic [11:0] writeback_well;
  logic        taken_wait;
  logic        taken;
  logic        writeback;
  logic        forward;

  assign next_same = current_valid & (next_well == current_well);
  assign writeback = taken & writeback_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= ctx_taken & taken_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      current_well <= 12'd0;
      writeback_due <= 1'b0;
      writeback_well <= 12'd0;
      taken_wait <= 1'b0;
    end else if (burst_start) begin
      current_valid <= 1'b1;
      current_well <= next_well;
      writeback_due <= current_valid & ~next_same;
      writeback_well <= current_well;
      taken_wait <= 1'b1;
    end else if (taken) begin
      writeback_due <= 1'b0;
      taken_wait <= 1'b0;
    end
  end

  // Prefetch of the next context. A read waits while the write-back of the
  // same well is still due, and that case is served by forwarding.
  logic       claimed;
  logic       read_issue;
  logic       read_bank;
  logic [3:0] read_pipe;
  logic       fetched;
  logic       shadow_valid;
  logic       load_from_ram;
  logic       shadow_load;
  logic       writeback_hit;

  assign writeback_hit = writeback_due & (next_well == writeback_well);
  assign read_issue = next_valid & ~claimed & ~next_same & ~writeback_hit & sweep_done
                      & ~(writeback & (writeback_well[0] == next_well[0]));
  assign forward = writeback & next_valid & ~claimed & (next_well == writeback_well);
  assign load_from_ram = (fetched | read_pipe[3]) & ~shadow_valid & (~taken_wait | taken);
  assign shadow_load = load_from_ram | forward;
  assign next_ready = next_valid & ~taken_wait & (next_same | shadow_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= 1'b0;
      read_pipe <= 4'd0;
      fetched <= 1'b0;
      shadow_valid <= 1'b0;
    end else if (burst_start) begin
      claimed <= 1'b0;
      read_pipe <= 4'd0;
      fetched <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      claimed <= claimed | read_issue | forward;
      read_pipe <= {read_pipe[2:0], read_issue};
      fetched <= fetched | read_pipe[3];
      shadow_valid <= shadow_valid | shadow_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank <= next_well[0];
    end
  end

  // Bank requests. Each bank has its own register set, which drives only the
  // seven macros of that bank, and each wrapper registers it again beside its
  // macro. The sweep comes first, then the write-back, then the prefetch read.
  logic [1:0]              bank_enable;
  logic [1:0]              bank_write;
  logic [ADDRESS_BITS-1:0] bank_address [2];
  logic [BANK_BITS-1:0]    bank_data [2];
  logic [BANK_BITS-1:0]    bank_read [2];

  for (genvar bank = 0; bank < 2; bank++) begin : request

    logic bank_sweep;
    logic bank_writeback;
    logic bank_fetch;

    assign bank_sweep = sweep_active;
    assign bank_writeback = writeback & (writeback_well[0] == 1'(bank));
    assign bank_fetch = read_issue & (next_well[0] == 1'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= bank_sweep | bank_writeback | bank_fetch;
        bank_write[bank] <= bank_sweep | bank_writeback;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_sweep) begin
        bank_address[bank] <= sweep_address;
      end else if (bank_writeback) begin
        bank_address[bank] <= writeback_well[11:1];
      end else if (bank_fetch) begin
        bank_address[bank] <= next_well[11:1];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_sweep) begin
        bank_data[bank] <= CLEARED;
      end else if (bank_writeback) begin
        bank_data[bank] <= wb_ctx;
      end
    end

  end

  // Macros
  seg_ram_2048x39 u_bank0_word0 (
    .clk(clk),
    .rst(bank_rst[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0][0*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[0][0*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank0_word1 (
    .clk(clk),
    .rst(bank_rst[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0][1*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[0][1*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank0_word2 (
    .clk(clk),
    .rst(bank_rst[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0][2*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[0][2*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank0_word3 (
    .clk(clk),
    .rst(bank_rst[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0][3*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[0][3*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank0_word4 (
    .clk(clk),
    .rst(bank_rst[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0][4*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[0][4*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank0_word5 (
    .clk(clk),
    .rst(bank_rst[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0][5*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[0][5*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank0_word6 (
    .clk(clk),
    .rst(bank_rst[0]),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_data[0][6*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[0][6*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank1_word0 (
    .clk(clk),
    .rst(bank_rst[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1][0*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[1][0*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank1_word1 (
    .clk(clk),
    .rst(bank_rst[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1][1*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[1][1*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank1_word2 (
    .clk(clk),
    .rst(bank_rst[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1][2*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[1][2*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank1_word3 (
    .clk(clk),
    .rst(bank_rst[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1][3*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[1][3*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank1_word4 (
    .clk(clk),
    .rst(bank_rst[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1][4*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[1][4*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank1_word5 (
    .clk(clk),
    .rst(bank_rst[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1][5*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[1][5*WORD_BITS +: WORD_BITS])
  );

  seg_ram_2048x39 u_bank1_word6 (
    .clk(clk),
    .rst(bank_rst[1]),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_data[1][6*WORD_BITS +: WORD_BITS]),
    .read_data(bank_read[1][6*WORD_BITS +: WORD_BITS])
  );

  // Shadow register, clocked only when it loads and held open in reset
  logic                    shadow_clk;
  logic [CONTEXT_BITS-1:0] shadow_source;

  assign shadow_source = forward ? wb_ctx : bank_read[read_bank];

  seg_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_load | rst),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      shadow_ctx <= '0;
    end else begin
      shadow_ctx <= shadow_source;
    end
  end

  shadow_hold: assert property (
    @(posedge clk) disable iff (rst) ~shadow_load | ~taken_wait | taken
  );

endmodule
