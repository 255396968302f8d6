// Window sums and sums of squares for both detectors.
// We keep the last CARRIED corrected samples and their squares. Before the first sample of a
// new well this history is replaced by the context's carried samples, corrected with the
// baseline they were first corrected with and squared from the shadow register while the first
// sample travels here. The sums take two stages, and a window that reaches back before the
// first sample of a well with no history gives zero sums, so its t-statistic is 0.
module seg_window #(
  parameter int SHORT_SUM_BITS = 15,
  parameter int SHORT_SQUARE_SUM_BITS = 26,
  parameter int LONG_SUM_BITS = 16,
  parameter int LONG_SQUARE_SUM_BITS = 27
) (
  input  logic                                                   clk,
  input  logic                                                   rst,
  input  logic                                                   point_valid,
  input  logic                                                   point_first,
  input  logic signed [seg_pkg::SAMPLE_BITS:0]                   value,
  input  logic [seg_pkg::SAMPLE_BITS-1:0]                        magnitude,
  input  logic                                                   burst_same,
  input  logic [seg_pkg::CARRIED*seg_pkg::SAMPLE_BITS-1:0]       shadow_samples,
  input  logic [seg_pkg::SAMPLE_BITS-1:0]                        shadow_baseline,
  input  logic [1:0]                                             shadow_step,
  output logic [seg_pkg::CARRIED*(seg_pkg::SAMPLE_BITS+1)-1:0]   carried_value,
  output logic [seg_pkg::CARRIED*2*seg_pkg::SAMPLE_BITS-1:0]     carried_square,
  output logic                                                   window_valid,
  output logic                                                   window_first,
  output logic signed [SHORT_SUM_BITS-1:0]                       short_left_sum,
  output logic signed [SHORT_SUM_BITS-1:0]                       short_right_sum,
  output logic [SHORT_SQUARE_SUM_BITS-1:0]                       short_left_square,
  output logic [SHORT_SQUARE_SUM_BITS-1:0]                       short_right_square,
  output logic signed [LONG_SUM_BITS-1:0]                        long_left_sum,
  output logic signed [LONG_SUM_BITS-1:0]                        long_right_sum,
  output logic [LONG_SQUARE_SUM_BITS-1:0]                        long_left_square,
  output logic [LONG_SQUARE_SUM_BITS-1:0]                        long_right_square
);

  import seg_pkg::*;

  localparam int VALUE_BITS = SAMPLE_BITS + 1;
  localparam int SQUARE_BITS = 2 * SAMPLE_BITS;
  localparam int SPAN = 2 * LONG_WINDOW;

  // Carried samples, x - (b - step), refreshed every cycle from the shadow register
  logic signed [1:0] step_value;

  assign step_value = $signed(shadow_step);

  for (genvar j = 0; j < CARRIED; j++) begin : carried
    logic [SAMPLE_BITS-1:0] raw;
    logic signed [VALUE_BITS:0] rising;
    logic [SAMPLE_BITS-1:0] falling;
    logic signed [VALUE_BITS-1:0] corrected;
    logic [SAMPLE_BITS-1:0] corrected_magnitude;

    assign raw = shadow_samples[j*SAMPLE_BITS +: SAMPLE_BITS];
    assign rising = $signed({2'b00, raw}) - $signed({2'b00, shadow_baseline}) + (VALUE_BITS+1)'(step_value);
    assign falling = shadow_baseline - raw - SAMPLE_BITS'(step_value);

    always_ff @(posedge clk) begin
      corrected <= VALUE_BITS'(rising);
      corrected_magnitude <= rising[VALUE_BITS] ? falling : SAMPLE_BITS'(rising);
    end

    seg_square #(
      .WIDTH(SAMPLE_BITS)
    ) u_square (
      .clk(clk),
      .operand(corrected_magnitude),
      .square(carried_square[j*SQUARE_BITS +: SQUARE_BITS])
    );

    assign carried_value[j*VALUE_BITS +: VALUE_BITS] = corrected;
  end

  // Square of the current sample
  logic [SQUARE_BITS-1:0] square;

  seg_square #(
    .WIDTH(SAMPLE_BITS)
  ) u_square (
    .clk(clk),
    .operand(magnitude),
    .square(square)
  );

  // The stream waits a cycle, so that the history of a new well can be loaded before its first
  // sample arrives; this keeps the load multiplexer out of the sums
  logic signed [VALUE_BITS-1:0] value_ahead;
  logic first_ahead;
  logic valid_ahead;
  logic signed [VALUE_BITS-1:0] value_now;
  logic [SQUARE_BITS-1:0] square_now;
  logic first_now;
  logic valid_now;

  seg_delay #(
    .WIDTH(VALUE_BITS + 1),
    .DEPTH(2)
  ) u_value_delay (
    .clk(clk),
    .rst(1'b0),
    .in({value, point_first}),
    .out({value_ahead, first_ahead})
  );

  seg_delay #(
    .WIDTH(1),
    .DEPTH(2),
    .RESET(1'b1)
  ) u_valid_delay (
    .clk(clk),
    .rst(rst),
    .in(point_valid),
    .out(valid_ahead)
  );

  always_ff @(posedge clk) begin
    value_now <= value_ahead;
    square_now <= square;
    first_now <= first_ahead;
    valid_now <= valid_ahead;
    if (rst) begin
      valid_now <= 1'b0;
    end
  end

  // History, newest first; the carried samples replace it in the cycle before a new well
  logic load;
  logic fresh;
  logic signed [VALUE_BITS-1:0] history_value [1:CARRIED];
  logic [SQUARE_BITS-1:0] history_square [1:CARRIED];
  logic signed [VALUE_BITS-1:0] span_value [SPAN];
  logic [SQUARE_BITS-1:0] span_square [SPAN];

  assign load = valid_ahead & first_ahead & ~burst_same;
  assign fresh = shadow_step == STEP_FRESH;

  assign span_value[0] = value_now;
  assign span_square[0] = square_now;

  for (genvar m = 1; m <= CARRIED; m++) begin : span
    assign span_value[m] = history_value[m];
    assign span_square[m] = history_square[m];
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int m = 1; m <= CARRIED; m++) begin
        history_value[m] <= carried_value[(CARRIED-m)*VALUE_BITS +: VALUE_BITS];
        history_square[m] <= carried_square[(CARRIED-m)*SQUARE_BITS +: SQUARE_BITS];
      end
    end else if (valid_now) begin
      for (int m = 1; m <= CARRIED; m++) begin
        history_value[m] <= span_value[m-1];
        history_square[m] <= span_square[m-1];
      end
    end
  end

  // Samples since the first sample of a well with no history, up to CARRIED
  logic [3:0] filled;
  logic short_complete;
  logic long_complete;

  assign short_complete = filled >= 4'(LONG_WINDOW + SHORT_WINDOW - 1);
  assign long_complete = filled == 4'(CARRIED);

  always_ff @(posedge clk) begin
    if (load) begin
      filled <= fresh ? 4'd0 : 4'(CARRIED);
    end else if (valid_now && !long_complete) begin
      filled <= filled + 1'b1;
    end
  end

  // Stage 1: the two short windows and the outer parts of the long windows
  logic signed [LONG_SUM_BITS-1:0] right_outer_sum;
  logic signed [LONG_SUM_BITS-1:0] left_outer_sum;
  logic signed [SHORT_SUM_BITS-1:0] right_inner_sum;
  logic signed [SHORT_SUM_BITS-1:0] left_inner_sum;
  logic [LONG_SQUARE_SUM_BITS-1:0] right_outer_square;
  logic [LONG_SQUARE_SUM_BITS-1:0] left_outer_square;
  logic [SHORT_SQUARE_SUM_BITS-1:0] right_inner_square;
  logic [SHORT_SQUARE_SUM_BITS-1:0] left_inner_square;

  always_comb begin
    right_outer_sum = '0;
    left_outer_sum = '0;
    right_outer_square = '0;
    left_outer_square = '0;
    for (int m = 0; m < LONG_WINDOW - SHORT_WINDOW; m++) begin
      right_outer_sum = right_outer_sum + LONG_SUM_BITS'(span_value[m]);
      right_outer_square = right_outer_square + LONG_SQUARE_SUM_BITS'(span_square[m]);
      left_outer_sum = left_outer_sum + LONG_SUM_BITS'(span_value[LONG_WINDOW + SHORT_WINDOW + m]);
      left_outer_square = left_outer_square + LONG_SQUARE_SUM_BITS'(span_square[LONG_WINDOW + SHORT_WINDOW + m]);
    end
    right_inner_sum = '0;
    left_inner_sum = '0;
    right_inner_square = '0;
    left_inner_square = '0;
    for (int m = 0; m < SHORT_WINDOW; m++) begin
      right_inner_sum = right_inner_sum + SHORT_SUM_BITS'(span_value[LONG_WINDOW - SHORT_WINDOW + m]);
      right_inner_square = right_inner_square + SHORT_SQUARE_SUM_BITS'(span_square[LONG_WINDOW - SHORT_WINDOW + m]);
      left_inner_sum = left_inner_sum + SHORT_SUM_BITS'(span_value[LONG_WINDOW + m]);
      left_inner_square = left_inner_square + SHORT_SQUARE_SUM_BITS'(span_square[LONG_WINDOW + m]);
    end
  end

  logic signed [LONG_SUM_BITS-1:0] right_outer_sum_held;
  logic signed [LONG_SUM_BITS-1:0] left_outer_sum_held;
  logic [LONG_SQUARE_SUM_BITS-1:0] right_outer_square_held;
  logic [LONG_SQUARE_SUM_BITS-1:0] left_outer_square_held;
  logic signed [SHORT_SUM_BITS-1:0] right_inner_sum_held;
  logic signed [SHORT_SUM_BITS-1:0] left_inner_sum_held;
  logic [SHORT_SQUARE_SUM_BITS-1:0] right_inner_square_held;
  logic [SHORT_SQUARE_SUM_BITS-1:0] left_inner_square_held;
  logic short_complete_held;
  logic long_complete_held;
  logic valid_held;
  logic first_held;

  always_ff @(posedge clk) begin
    right_outer_sum_held <= right_outer_sum;
    left_outer_sum_held <= left_outer_sum;
    right_outer_square_held <= right_outer_square;
    left_outer_square_held <= left_outer_square;
    right_inner_sum_held <= right_inner_sum;
    left_inner_sum_held <= left_inner_sum;
    right_inner_square_held <= right_inner_square;
    left_inner_square_held <= left_inner_square;
    short_complete_held <= short_complete;
    long_complete_held <= long_complete;
    valid_held <= valid_now;
    first_held <= first_now;
    if (rst) begin
      valid_held <= 1'b0;
    end
  end

  // Stage 2: long windows, and zero sums for windows with missing samples
  always_ff @(posedge clk) begin
    short_left_sum <= short_complete_held ? left_inner_sum_held : '0;
    short_right_sum <= short_complete_held ? right_inner_sum_held : '0;
    short_left_square <= short_complete_held ? left_inner_square_held : '0;
    short_right_square <= short_complete_held ? right_inner_square_held : '0;
    long_left_sum <= long_complete_held ? left_outer_sum_held + LONG_SUM_BITS'(left_inner_sum_held) : '0;
    long_right_sum <= long_complete_held ? right_outer_sum_held + LONG_SUM_BITS'(right_inner_sum_held) : '0;
    long_left_square <= long_complete_held ? left_outer_square_held + LONG_SQUARE_SUM_BITS'(left_inner_square_held) : '0;
    long_right_square <= long_complete_held ? right_outer_square_held + LONG_SQUARE_SUM_BITS'(right_inner_square_held) : '0;
    window_valid <= valid_held;
    window_first <= first_held;
    if (rst) begin
      window_valid <= 1'b0;
    end
  end

endmodule
