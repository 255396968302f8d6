// Detector pipeline: drift, windows, t-tests, pickers, events and rescale
module seg_pipeline (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         smp_valid,
  input  logic [11:0]  smp_data,
  input  logic         smp_first,
  input  logic         smp_last,
  input  logic         smp_same,
  input  logic [11:0]  smp_well,
  input  logic [272:0] shadow_ctx,
  output logic         ctx_taken,
  output logic [272:0] wb_ctx,
  input  logic [8:0]   cfg_short_thresh,
  input  logic [8:0]   cfg_long_thresh,
  input  logic [8:0]   cfg_peak_height,
  input  logic [10:0]  cfg_scale_init,
  output logic         rec_valid,
  output logic [111:0] rec_data,
  output logic         burst_done,
  output logic [5:0]   burst_records,
  output logic         idle
);

  import seg_pkg::*;

  // Sizes
  localparam int VALUE_BITS = SAMPLE_BITS + 1;
  localparam int SQUARE_BITS = 2 * SAMPLE_BITS;
  localparam int SAMPLE_MAX = (1 << SAMPLE_BITS) - 1;
  localparam int SHORT_SUM_BITS = $clog2(SHORT_WINDOW * SAMPLE_MAX + 1) + 1;
  localparam int SHORT_SQUARE_SUM_BITS = $clog2(SHORT_WINDOW * SAMPLE_MAX * SAMPLE_MAX + 1);
  localparam int LONG_SUM_BITS = $clog2(LONG_WINDOW * SAMPLE_MAX + 1) + 1;
  localparam int LONG_SQUARE_SUM_BITS = $clog2(LONG_WINDOW * SAMPLE_MAX * SAMPLE_MAX + 1);
  localparam int LONG_VARIANCE_BITS = $clog2(2 * LONG_WINDOW * LONG_WINDOW * SAMPLE_MAX * SAMPLE_MAX + 1);

  // Cycles after the sample's cycle at the input
  localparam int VALUE_CYCLE = 1;
  localparam int WINDOW_CYCLE = VALUE_CYCLE + 5;
  localparam int TTEST_LATENCY = 3 + (LONG_VARIANCE_BITS + LONG_VARIANCE_BITS % 2) / 2 + 9;
  localparam int STATISTIC_CYCLE = WINDOW_CYCLE + TTEST_LATENCY;
  localparam int BOUNDARY_CYCLE = STATISTIC_CYCLE + 1;
  localparam int STREAM_DELAY = BOUNDARY_CYCLE - 6 - VALUE_CYCLE;
  localparam int CLOSED_CYCLE = BOUNDARY_CYCLE + 2;
  localparam int MEAN_LATENCY = 16 + 1;
  localparam int LEVEL_LATENCY = 2 + 16;
  localparam int DEVIATION_LATENCY = 3 + 22 + 16;
  localparam int RECORD_CYCLE = CLOSED_CYCLE + DEVIATION_LATENCY;

  // Clock gate
  logic gated_clk;

  seg_activity #(
    .DEPTH(RECORD_CYCLE)
  ) u_activity (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .gated_clk(gated_clk),
    .idle(idle)
  );

  // Context fields
  logic [1:0] shadow_step;

  assign shadow_step = shadow_ctx[CTX_STEP_LSB +: 2];

  // The sample field is laid out for eleven samples, so slots beyond CARRIED are written as zero
  localparam int SAMPLE_FIELD_BITS = CTX_BASELINE_LSB - CTX_SAMPLES_LSB;
  localparam int CARRIED_BITS = CARRIED * SAMPLE_BITS;

  if (CARRIED_BITS < SAMPLE_FIELD_BITS) begin : unused_samples
    assign wb_ctx[CTX_SAMPLES_LSB + CARRIED_BITS +: SAMPLE_FIELD_BITS - CARRIED_BITS] = '0;
  end

  // Drift
  logic point_valid;
  logic point_first;
  logic point_last;
  logic signed [VALUE_BITS-1:0] value;
  logic [SAMPLE_BITS-1:0] magnitude;
  logic burst_same;
  logic [WELL_BITS-1:0] burst_well;

  seg_drift u_drift (
    .clk(gated_clk),
    .rst(rst),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_first(smp_first),
    .smp_last(smp_last),
    .smp_same(smp_same),
    .smp_well(smp_well),
    .shadow_baseline(shadow_ctx[CTX_BASELINE_LSB +: SAMPLE_BITS]),
    .shadow_step(shadow_step),
    .point_valid(point_valid),
    .point_first(point_first),
    .point_last(point_last),
    .value(value),
    .magnitude(magnitude),
    .burst_same(burst_same),
    .burst_well(burst_well),
    .wb_samples(wb_ctx[CTX_SAMPLES_LSB +: CARRIED*SAMPLE_BITS]),
    .wb_baseline(wb_ctx[CTX_BASELINE_LSB +: SAMPLE_BITS]),
    .wb_step(wb_ctx[CTX_STEP_LSB +: 2])
  );

  // Windows
  logic [CARRIED*VALUE_BITS-1:0] carried_value;
  logic [CARRIED*SQUARE_BITS-1:0] carried_square;
  logic window_valid;
  logic window_first;
  logic signed [SHORT_SUM_BITS-1:0] short_left_sum;
  logic signed [SHORT_SUM_BITS-1:0] short_right_sum;
  logic [SHORT_SQUARE_SUM_BITS-1:0] short_left_square;
  logic [SHORT_SQUARE_SUM_BITS-1:0] short_right_square;
  logic signed [LONG_SUM_BITS-1:0] long_left_sum;
  logic signed [LONG_SUM_BITS-1:0] long_right_sum;
  logic [LONG_SQUARE_SUM_BITS-1:0] long_left_square;
  logic [LONG_SQUARE_SUM_BITS-1:0] long_right_square;

  seg_window #(
    .SHORT_SUM_BITS(SHORT_SUM_BITS),
    .SHORT_SQUARE_SUM_BITS(SHORT_SQUARE_SUM_BITS),
    .LONG_SUM_BITS(LONG_SUM_BITS),
    .LONG_SQUARE_SUM_BITS(LONG_SQUARE_SUM_BITS)
  ) u_window (
    .clk(gated_clk),
    .rst(rst),
    .point_valid(point_valid),
    .point_first(point_first),
    .value(value),
    .magnitude(magnitude),
    .burst_same(burst_same),
    .shadow_samples(shadow_ctx[CTX_SAMPLES_LSB +: CARRIED*SAMPLE_BITS]),
    .shadow_baseline(shadow_ctx[CTX_BASELINE_LSB +: SAMPLE_BITS]),
    .shadow_step(shadow_step),
    .carried_value(carried_value),
    .carried_square(carried_square),
    .window_valid(window_valid),
    .window_first(window_first),
    .short_left_sum(short_left_sum),
    .short_right_sum(short_right_sum),
    .short_left_square(short_left_square),
    .short_right_square(short_right_square),
    .long_left_sum(long_left_sum),
    .long_right_sum(long_right_sum),
    .long_left_square(long_left_square),
    .long_right_square(long_right_square)
  );

  // t-statistics
  logic [8:0] short_statistic;
  logic [8:0] long_statistic;

  seg_ttest #(
    .WINDOW(SHORT_WINDOW),
    .LATENCY(TTEST_LATENCY),
    .SUM_BITS(SHORT_SUM_BITS),
    .SQUARE_SUM_BITS(SHORT_SQUARE_SUM_BITS)
  ) u_short_ttest (
    .clk(gated_clk),
    .left_sum(short_left_sum),
    .right_sum(short_right_sum),
    .left_square(short_left_square),
    .right_square(short_right_square),
    .statistic(short_statistic)
  );

  seg_ttest #(
    .WINDOW(LONG_WINDOW),
    .LATENCY(TTEST_LATENCY),
    .SUM_BITS(LONG_SUM_BITS),
    .SQUARE_SUM_BITS(LONG_SQUARE_SUM_BITS)
  ) u_long_ttest (
    .clk(gated_clk),
    .left_sum(long_left_sum),
    .right_sum(long_right_sum),
    .left_square(long_left_square),
    .right_square(long_right_square),
    .statistic(long_statistic)
  );

  // Point tokens one cycle ahead of their statistics
  logic statistic_next_valid;
  logic statistic_next_first;

  seg_delay #(
    .WIDTH(1),
    .DEPTH(TTEST_LATENCY - 1)
  ) u_statistic_first (
    .clk(gated_clk),
    .rst(1'b0),
    .in(window_first),
    .out(statistic_next_first)
  );

  seg_delay #(
    .WIDTH(1),
    .DEPTH(TTEST_LATENCY - 1),
    .RESET(1'b1)
  ) u_statistic_valid (
    .clk(gated_clk),
    .rst(rst),
    .in(window_valid),
    .out(statistic_next_valid)
  );

  // Peak pickers
  logic boundary;
  logic [2:0] boundary_dist;

  seg_peak u_peak (
    .clk(gated_clk),
    .rst(rst),
    .next_valid(statistic_next_valid),
    .next_first(statistic_next_first),
    .short_statistic(short_statistic),
    .long_statistic(long_statistic),
    .burst_same(burst_same),
    .shadow_short(shadow_ctx[CTX_SHORT_LSB +: DETECTOR_BITS]),
    .shadow_long(shadow_ctx[CTX_LONG_LSB +: LONG_DETECTOR_BITS]),
    .shadow_step(shadow_step),
    .cfg_short_thresh(cfg_short_thresh),
    .cfg_long_thresh(cfg_long_thresh),
    .cfg_peak_height(cfg_peak_height),
    .boundary(boundary),
    .boundary_dist(boundary_dist),
    .wb_short(wb_ctx[CTX_SHORT_LSB +: DETECTOR_BITS]),
    .wb_long(wb_ctx[CTX_LONG_LSB +: LONG_DETECTOR_BITS])
  );

  // Events
  logic mean_valid;
  logic mean_first;
  logic signed [16:0] mean;
  logic stats_valid;
  logic stats_split;
  logic [WELL_BITS-1:0] stats_well;
  logic [9:0] stats_length;
  logic [15:0] stats_deviation;

  seg_event #(
    .STREAM_DELAY(STREAM_DELAY)
  ) u_event (
    .clk(gated_clk),
    .rst(rst),
    .point_valid(point_valid),
    .point_first(point_first),
    .point_last(point_last),
    .value(value),
    .boundary(boundary),
    .boundary_dist(boundary_dist),
    .carried_value(carried_value),
    .carried_square(carried_square),
    .burst_same(burst_same),
    .burst_well(burst_well),
    .shadow_event(shadow_ctx[CTX_EVENT_LSB +: EVENT_BITS]),
    .shadow_step(shadow_step),
    .burst_done(burst_done),
    .burst_records(burst_records),
    .mean_valid(mean_valid),
    .mean_first(mean_first),
    .mean(mean),
    .stats_valid(stats_valid),
    .stats_split(stats_split),
    .stats_well(stats_well),
    .stats_length(stats_length),
    .stats_deviation(stats_deviation),
    .wb_event(wb_ctx[CTX_EVENT_LSB +: EVENT_BITS])
  );

  // Rescale and records
  seg_rescale #(
    .ALIGN_DELAY(DEVIATION_LATENCY - MEAN_LATENCY - LEVEL_LATENCY)
  ) u_rescale (
    .clk(gated_clk),
    .rst(rst),
    .mean_valid(mean_valid),
    .mean_first(mean_first),
    .mean(mean),
    .burst_same(burst_same),
    .shadow_rescale(shadow_ctx[CTX_RESCALE_LSB +: RESCALE_BITS]),
    .shadow_step(shadow_step),
    .cfg_scale_init(cfg_scale_init),
    .stats_valid(stats_valid),
    .stats_split(stats_split),
    .stats_well(stats_well),
    .stats_length(stats_length),
    .stats_deviation(stats_deviation),
    .ctx_taken(ctx_taken),
    .wb_rescale(wb_ctx[CTX_RESCALE_LSB +: RESCALE_BITS]),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

endmodule
