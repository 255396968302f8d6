// Budgerigar-SEG top level
module seg_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,

  // Ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,

  // Event link
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [127:0] ev_data,

  // Test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after synthesis
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 8'd0;

  // Reset synchronisers
  logic core_reset_sync;
  logic link_reset_sync;
  logic core_reset_link_sync;

  seg_sync u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_reset_sync)
  );

  seg_sync u_link_reset_sync (
    .clk(link_clk),
    .d(link_rst_n),
    .q(link_reset_sync)
  );

  seg_sync u_core_reset_link_sync (
    .clk(link_clk),
    .d(rst_n),
    .q(core_reset_link_sync)
  );

  // Core reset tree: root, four branches, eight leaves
  logic [7:0] core_rst;
  logic       reader_rst;
  logic       buffer_rst;
  logic       pipeline_rst;
  logic       context_rst;
  logic [1:0] context_bank_rst;
  logic       config_rst;
  logic       egress_rst;

  seg_reset_tree #(
    .INPUTS(1),
    .DEPTH(3),
    .BRANCHES(4),
    .LEAVES(8)
  ) u_core_reset_tree (
    .clk(clk),
    .reset_n(core_reset_sync),
    .reset(core_rst)
  );

  assign reader_rst = core_rst[0];
  assign buffer_rst = core_rst[1];
  assign context_bank_rst[0] = core_rst[2];
  assign pipeline_rst = core_rst[3];
  assign context_rst = core_rst[4];
  assign config_rst = core_rst[5];
  assign context_bank_rst[1] = core_rst[6];
  assign egress_rst = core_rst[7];

  // Link resets. The parser takes either reset and the buffer pointers only
  // the core reset, so a link reset alone keeps the committed packets.
  logic parser_rst;
  logic pointer_rst;

  seg_reset_tree #(
    .INPUTS(2),
    .DEPTH(1),
    .LEAVES(1)
  ) u_parser_reset_tree (
    .clk(link_clk),
    .reset_n({link_reset_sync, core_reset_link_sync}),
    .reset(parser_rst)
  );

  seg_reset_tree #(
    .INPUTS(1),
    .DEPTH(1),
    .LEAVES(1)
  ) u_pointer_reset_tree (
    .clk(link_clk),
    .reset_n(core_reset_link_sync),
    .reset(pointer_rst)
  );

  // Ingress and burst buffer
  logic [1:0]  buffer_write;
  logic [5:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic [1:0]  buffer_read;
  logic [5:0]  buffer_read_address;
  logic [63:0] buffer_read_data0;
  logic [63:0] buffer_read_data1;
  logic [7:0]  commit_gray;
  logic [7:0]  free_gray;

  seg_ingress u_ingress (
    .link_clk(link_clk),
    .parser_rst(parser_rst),
    .pointer_rst(pointer_rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .buffer_write(buffer_write),
    .buffer_address(buffer_write_address),
    .buffer_data(buffer_write_data),
    .commit_gray(commit_gray),
    .free_gray(free_gray)
  );

  seg_ram_64x64_2c u_buffer_bank0 (
    .write_clk(link_clk),
    .write_rst(pointer_rst),
    .write_enable(buffer_write[0]),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(clk),
    .read_rst(buffer_rst),
    .read_enable(buffer_read[0]),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data0)
  );

  seg_ram_64x64_2c u_buffer_bank1 (
    .write_clk(link_clk),
    .write_rst(pointer_rst),
    .write_enable(buffer_write[1]),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_clk(clk),
    .read_rst(buffer_rst),
    .read_enable(buffer_read[1]),
    .read_address(buffer_read_address),
    .read_data(buffer_read_data1)
  );

  // Burst reader and scheduler
  logic         next_valid;
  logic [11:0]  next_well;
  logic         next_ready;
  logic         next_same;
  logic         sweep_done;
  logic         burst_start;
  logic         smp_valid;
  logic [11:0]  smp_data;
  logic         smp_first;
  logic         smp_last;
  logic         smp_same;
  logic [11:0]  smp_well;
  logic         burst_done;
  logic [5:0]   burst_records;
  logic         idle;
  logic         config_request;
  logic         config_write;
  logic [7:0]   config_address;
  logic [10:0]  config_data;
  logic         config_done;
  logic         credit_return;

  seg_burst_reader u_burst_reader (
    .clk(clk),
    .rst(reader_rst),
    .commit_gray(commit_gray),
    .free_gray(free_gray),
    .buffer_read(buffer_read),
    .buffer_address(buffer_read_address),
    .buffer_data0(buffer_read_data0),
    .buffer_data1(buffer_read_data1),
    .next_valid(next_valid),
    .next_well(next_well),
    .next_ready(next_ready),
    .next_same(next_same),
    .sweep_done(sweep_done),
    .burst_start(burst_start),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_same(smp_same),
    .smp_well(smp_well),
    .burst_done(burst_done),
    .burst_records(burst_records),
    .idle(idle),
    .config_request(config_request),
    .config_write(config_write),
    .config_address(config_address),
    .config_data(config_data),
    .config_done(config_done),
    .credit_return(credit_return)
  );

  // Context store
  logic [272:0] shadow_ctx;
  logic         ctx_taken;
  logic [272:0] wb_ctx;

  seg_context u_context (
    .clk(clk),
    .rst(context_rst),
    .bank_rst(context_bank_rst),
    .scan_en(scan_en),
    .next_valid(next_valid),
    .next_well(next_well),
    .next_ready(next_ready),
    .next_same(next_same),
    .sweep_done(sweep_done),
    .burst_start(burst_start),
    .shadow_ctx(shadow_ctx),
    .ctx_taken(ctx_taken),
    .wb_ctx(wb_ctx)
  );

  // Configuration
  logic [8:0]   cfg_short_thresh;
  logic [8:0]   cfg_long_thresh;
  logic [8:0]   cfg_peak_height;
  logic [10:0]  cfg_scale_init;
  logic         response_valid;
  logic [111:0] response_data;

  seg_config u_config (
    .clk(clk),
    .rst(config_rst),
    .scan_en(scan_en),
    .request(config_request),
    .request_write(config_write),
    .request_address(config_address),
    .request_data(config_data),
    .burst_start(burst_start),
    .short_thresh(cfg_short_thresh),
    .long_thresh(cfg_long_thresh),
    .peak_height(cfg_peak_height),
    .scale_init(cfg_scale_init),
    .response_valid(response_valid),
    .response_data(response_data),
    .done(config_done)
  );

  // Detection pipeline
  logic         rec_valid;
  logic [111:0] rec_data;

  seg_pipeline u_pipeline (
    .clk(clk),
    .rst(pipeline_rst),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_same(smp_same),
    .smp_well(smp_well),
    .shadow_ctx(shadow_ctx),
    .ctx_taken(ctx_taken),
    .wb_ctx(wb_ctx),
    .cfg_short_thresh(cfg_short_thresh),
    .cfg_long_thresh(cfg_long_thresh),
    .cfg_peak_height(cfg_peak_height),
    .cfg_scale_init(cfg_scale_init),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .burst_done(burst_done),
    .burst_records(burst_records),
    .idle(idle)
  );

  // Egress
  seg_egress u_egress (
    .clk(clk),
    .rst(egress_rst),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .response_valid(response_valid),
    .response_data(response_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .credit_return(credit_return)
  );

endmodule
