// Event builder, with the mean and the standard deviation of each closed event.
// The corrected samples come in ahead of their points, and a history of the last CARRIED
// samples gives the sums of every tail that a boundary can cut off, ready when the boundary
// arrives. A boundary that lies inside the event closes it less its tail, and the tail starts
// the next event; an event that reaches the length limit is closed as split. Closed events then
// go through the mean divider, which feeds the rescale loop, and through the root of the
// variance term and its divider.
module seg_event #(
  parameter int STREAM_DELAY = 28
) (
  input  logic                                                   clk,
  input  logic                                                   rst,
  input  logic                                                   point_valid,
  input  logic                                                   point_first,
  input  logic                                                   point_last,
  input  logic signed [seg_pkg::SAMPLE_BITS:0]                   value,
  input  logic                                                   boundary,
  input  logic [2:0]                                             boundary_dist,
  input  logic [seg_pkg::CARRIED*(seg_pkg::SAMPLE_BITS+1)-1:0]   carried_value,
  input  logic [seg_pkg::CARRIED*2*seg_pkg::SAMPLE_BITS-1:0]     carried_square,
  input  logic                                                   burst_same,
  input  logic [seg_pkg::WELL_BITS-1:0]                          burst_well,
  input  logic [seg_pkg::EVENT_BITS-1:0]                         shadow_event,
  input  logic [1:0]                                             shadow_step,
  output logic                                                   burst_done,
  output logic [5:0]                                             burst_records,
  output logic                                                   mean_valid,
  output logic                                                   mean_first,
  output logic signed [16:0]                                     mean,
  output logic                                                   stats_valid,
  output logic                                                   stats_split,
  output logic [seg_pkg::WELL_BITS-1:0]                          stats_well,
  output logic [9:0]                                             stats_length,
  output logic [15:0]                                            stats_deviation,
  output logic [seg_pkg::EVENT_BITS-1:0]                         wb_event
);

  import seg_pkg::*;

  localparam int VALUE_BITS = SAMPLE_BITS + 1;
  localparam int SQUARE_BITS = 2 * SAMPLE_BITS;
  localparam int SAMPLE_MAX = (1 << SAMPLE_BITS) - 1;
  localparam int SHORTEST = LONG_WINDOW + 1;
  localparam int FIRST_DIST = SHORTEST - (LONG_WINDOW - 1);
  localparam int HEAD_SPLIT = (SHORTEST + 1) / 2;
  localparam int TAIL_SUM_BITS = $clog2(CARRIED * SAMPLE_MAX + 1) + 1;
  localparam int TAIL_SQUARE_BITS = $clog2(CARRIED * SAMPLE_MAX * SAMPLE_MAX + 1);
  localparam int LENGTH_BITS = 10;
  localparam int TOTAL_BITS = 23;
  localparam int SQUARES_BITS = 34;
  localparam int MAGNITUDE_BITS = TOTAL_BITS - 1;
  localparam int SPREAD_BITS = 44;
  localparam int ROOT_BITS = SPREAD_BITS / 2;
  localparam int QUOTIENT_BITS = 16;
  localparam logic [LENGTH_BITS-1:0] LIMIT = '1;

  // Stream of corrected samples, timed to reach the history two cycles before its boundary
  logic signed [VALUE_BITS-1:0] stream_value;
  logic stream_first;
  logic stream_last;
  logic stream_valid;

  seg_delay #(
    .WIDTH(VALUE_BITS + 2),
    .DEPTH(STREAM_DELAY)
  ) u_stream_delay (
    .clk(clk),
    .rst(1'b0),
    .in({value, point_first, point_last}),
    .out({stream_value, stream_first, stream_last})
  );

  seg_delay #(
    .WIDTH(1),
    .DEPTH(STREAM_DELAY),
    .RESET(1'b1)
  ) u_stream_valid (
    .clk(clk),
    .rst(rst),
    .in(point_valid),
    .out(stream_valid)
  );

  // Square of the sample
  logic [SAMPLE_BITS-1:0] falling;
  logic [SAMPLE_BITS-1:0] magnitude;
  logic [SQUARE_BITS-1:0] square;

  assign falling = SAMPLE_BITS'(-stream_value);

  always_ff @(posedge clk) begin
    magnitude <= stream_value[SAMPLE_BITS] ? falling : SAMPLE_BITS'(stream_value);
  end

  seg_square #(
    .WIDTH(SAMPLE_BITS)
  ) u_square (
    .clk(clk),
    .operand(magnitude),
    .square(square)
  );

  logic signed [VALUE_BITS-1:0] value_ahead;
  logic first_ahead;
  logic last_ahead;
  logic valid_ahead;
  logic signed [VALUE_BITS-1:0] history_in;
  logic [SQUARE_BITS-1:0] square_in;
  logic history_first;
  logic history_last;
  logic history_valid;

  seg_delay #(
    .WIDTH(VALUE_BITS + 2),
    .DEPTH(3)
  ) u_history_delay (
    .clk(clk),
    .rst(1'b0),
    .in({stream_value, stream_first, stream_last}),
    .out({value_ahead, first_ahead, last_ahead})
  );

  seg_delay #(
    .WIDTH(1),
    .DEPTH(3),
    .RESET(1'b1)
  ) u_history_valid (
    .clk(clk),
    .rst(rst),
    .in(stream_valid),
    .out(valid_ahead)
  );

  always_ff @(posedge clk) begin
    history_in <= value_ahead;
    square_in <= square;
    history_first <= first_ahead;
    history_last <= last_ahead;
    history_valid <= valid_ahead;
    if (rst) begin
      history_valid <= 1'b0;
    end
  end

  // History, newest first; the carried samples replace it in the cycle before a new well, which
  // keeps the load multiplexer out of the tail sums
  logic history_load;
  logic signed [VALUE_BITS-1:0] history_value [1:CARRIED];
  logic [SQUARE_BITS-1:0] history_square [1:CARRIED];

  assign history_load = valid_ahead & first_ahead & ~burst_same;

  always_ff @(posedge clk) begin
    if (history_load) begin
      for (int m = 1; m <= CARRIED; m++) begin
        history_value[m] <= carried_value[(CARRIED-m)*VALUE_BITS +: VALUE_BITS];
        history_square[m] <= carried_square[(CARRIED-m)*SQUARE_BITS +: SQUARE_BITS];
      end
    end else if (history_valid) begin
      history_value[1] <= history_in;
      history_square[1] <= square_in;
      for (int m = 2; m <= CARRIED; m++) begin
        history_value[m] <= history_value[m-1];
        history_square[m] <= history_square[m-1];
      end
    end
  end

  // Tail sums, stage 1: the shortest tail in two parts, and the samples beyond it
  localparam int BEYOND = CARRIED - SHORTEST;

  logic signed [TAIL_SUM_BITS-1:0] head_low_value;
  logic signed [TAIL_SUM_BITS-1:0] head_high_value;
  logic [TAIL_SQUARE_BITS-1:0] head_low_square;
  logic [TAIL_SQUARE_BITS-1:0] head_high_square;
  logic signed [TAIL_SUM_BITS-1:0] beyond_value [1:BEYOND];
  logic [TAIL_SQUARE_BITS-1:0] beyond_square [1:BEYOND];

  logic signed [TAIL_SUM_BITS-1:0] head_low_value_sum;
  logic signed [TAIL_SUM_BITS-1:0] head_high_value_sum;
  logic [TAIL_SQUARE_BITS-1:0] head_low_square_sum;
  logic [TAIL_SQUARE_BITS-1:0] head_high_square_sum;
  logic signed [TAIL_SUM_BITS-1:0] beyond_value_sum [1:BEYOND];
  logic [TAIL_SQUARE_BITS-1:0] beyond_square_sum [1:BEYOND];
  logic [HEAD_SPLIT*TAIL_SUM_BITS-1:0] head_low_values;
  logic [HEAD_SPLIT*TAIL_SQUARE_BITS-1:0] head_low_squares;
  logic [(SHORTEST-HEAD_SPLIT)*TAIL_SUM_BITS-1:0] head_high_values;
  logic [(SHORTEST-HEAD_SPLIT)*TAIL_SQUARE_BITS-1:0] head_high_squares;

  for (genvar m = 1; m <= HEAD_SPLIT; m++) begin : low_part
    assign head_low_values[(m-1)*TAIL_SUM_BITS +: TAIL_SUM_BITS] = TAIL_SUM_BITS'(history_value[m]);
    assign head_low_squares[(m-1)*TAIL_SQUARE_BITS +: TAIL_SQUARE_BITS] = TAIL_SQUARE_BITS'(history_square[m]);
  end

  for (genvar m = HEAD_SPLIT + 1; m <= SHORTEST; m++) begin : high_part
    assign head_high_values[(m-HEAD_SPLIT-1)*TAIL_SUM_BITS +: TAIL_SUM_BITS] = TAIL_SUM_BITS'(history_value[m]);
    assign head_high_squares[(m-HEAD_SPLIT-1)*TAIL_SQUARE_BITS +: TAIL_SQUARE_BITS] = TAIL_SQUARE_BITS'(history_square[m]);
  end

  seg_sum #(.WIDTH(TAIL_SUM_BITS), .OPERANDS(HEAD_SPLIT)) u_head_low_value (
    .operands(head_low_values),
    .sum(head_low_value_sum)
  );

  seg_sum #(.WIDTH(TAIL_SQUARE_BITS), .OPERANDS(HEAD_SPLIT)) u_head_low_square (
    .operands(head_low_squares),
    .sum(head_low_square_sum)
  );

  seg_sum #(.WIDTH(TAIL_SUM_BITS), .OPERANDS(SHORTEST - HEAD_SPLIT)) u_head_high_value (
    .operands(head_high_values),
    .sum(head_high_value_sum)
  );

  seg_sum #(.WIDTH(TAIL_SQUARE_BITS), .OPERANDS(SHORTEST - HEAD_SPLIT)) u_head_high_square (
    .operands(head_high_squares),
    .sum(head_high_square_sum)
  );

  // Each sum beyond the shortest tail stands alone, so none is built on another
  assign beyond_value_sum[1] = TAIL_SUM_BITS'(history_value[SHORTEST + 1]);
  assign beyond_square_sum[1] = TAIL_SQUARE_BITS'(history_square[SHORTEST + 1]);

  for (genvar j = 2; j <= BEYOND; j++) begin : beyond
    logic [j*TAIL_SUM_BITS-1:0] values;
    logic [j*TAIL_SQUARE_BITS-1:0] squares;

    for (genvar m = 1; m <= j; m++) begin : part
      assign values[(m-1)*TAIL_SUM_BITS +: TAIL_SUM_BITS] = TAIL_SUM_BITS'(history_value[SHORTEST + m]);
      assign squares[(m-1)*TAIL_SQUARE_BITS +: TAIL_SQUARE_BITS] = TAIL_SQUARE_BITS'(history_square[SHORTEST + m]);
    end

    seg_sum #(.WIDTH(TAIL_SUM_BITS), .OPERANDS(j)) u_value (
      .operands(values),
      .sum(beyond_value_sum[j])
    );

    seg_sum #(.WIDTH(TAIL_SQUARE_BITS), .OPERANDS(j)) u_square (
      .operands(squares),
      .sum(beyond_square_sum[j])
    );
  end

  always_ff @(posedge clk) begin
    head_low_value <= head_low_value_sum;
    head_high_value <= head_high_value_sum;
    head_low_square <= head_low_square_sum;
    head_high_square <= head_high_square_sum;
    for (int j = 1; j <= BEYOND; j++) begin
      beyond_value[j] <= beyond_value_sum[j];
      beyond_square[j] <= beyond_square_sum[j];
    end
  end

  // Tail sums, stage 2: one tail for each distance a boundary can have
  logic signed [TAIL_SUM_BITS-1:0] tail_value [FIRST_DIST:LONG_WINDOW];
  logic [TAIL_SQUARE_BITS-1:0] tail_square [FIRST_DIST:LONG_WINDOW];

  always_ff @(posedge clk) begin
    tail_value[FIRST_DIST] <= head_low_value + head_high_value;
    tail_square[FIRST_DIST] <= head_low_square + head_high_square;
  end

  for (genvar d = FIRST_DIST + 1; d <= LONG_WINDOW; d++) begin : tail
    logic signed [TAIL_SUM_BITS-1:0] value_sum;
    logic [TAIL_SQUARE_BITS-1:0] square_sum;

    seg_sum #(.WIDTH(TAIL_SUM_BITS), .OPERANDS(3)) u_value (
      .operands({head_low_value, head_high_value, beyond_value[d - FIRST_DIST]}),
      .sum(value_sum)
    );

    seg_sum #(.WIDTH(TAIL_SQUARE_BITS), .OPERANDS(3)) u_square (
      .operands({head_low_square, head_high_square, beyond_square[d - FIRST_DIST]}),
      .sum(square_sum)
    );

    always_ff @(posedge clk) begin
      tail_value[d] <= value_sum;
      tail_square[d] <= square_sum;
    end
  end

  // The point's own sample, beside its tails
  logic signed [VALUE_BITS-1:0] point_value_ahead;
  logic [SQUARE_BITS-1:0] point_square_ahead;
  logic event_first_ahead;
  logic event_last_ahead;
  logic event_valid_ahead;
  logic signed [VALUE_BITS-1:0] point_value;
  logic [SQUARE_BITS-1:0] point_square;
  logic event_first;
  logic event_last;
  logic event_valid;

  always_ff @(posedge clk) begin
    point_value_ahead <= history_in;
    point_square_ahead <= square_in;
    event_first_ahead <= history_first;
    event_last_ahead <= history_last;
    event_valid_ahead <= history_valid;
    point_value <= point_value_ahead;
    point_square <= point_square_ahead;
    event_first <= event_first_ahead;
    event_last <= event_last_ahead;
    event_valid <= event_valid_ahead;
    if (rst) begin
      event_valid_ahead <= 1'b0;
      event_valid <= 1'b0;
    end
  end

  // Event in progress; a new well's event is loaded in the cycle before its first point, which
  // keeps the load multiplexer out of this recurrence
  logic [LENGTH_BITS-1:0] length;
  logic signed [TOTAL_BITS-1:0] total;
  logic [SQUARES_BITS-1:0] squares;
  logic [WELL_BITS-1:0] well;
  logic event_load;
  logic fresh;

  assign event_load = event_valid_ahead & event_first_ahead & ~burst_same;
  assign fresh = shadow_step == STEP_FRESH;

  // Boundary and its tail
  logic [3:0] tail_length;
  logic signed [TOTAL_BITS-1:0] tail_total;
  logic [SQUARES_BITS-1:0] tail_squares;
  logic close;
  logic split;

  assign tail_length = 4'(boundary_dist) + 4'(LONG_WINDOW - 1);
  assign tail_total = TOTAL_BITS'(tail_value[boundary_dist]);
  assign tail_squares = SQUARES_BITS'(tail_square[boundary_dist]);
  assign close = event_valid & boundary & (LENGTH_BITS'(tail_length) < length);
  assign split = event_valid & ~close & (length == LIMIT - 1'b1);

  // Sample into the event, or into the tail that starts the next one
  logic [LENGTH_BITS-1:0] length_next;
  logic signed [TOTAL_BITS-1:0] total_next;
  logic [SQUARES_BITS-1:0] squares_next;
  logic signed [TOTAL_BITS-1:0] total_grown;
  logic [SQUARES_BITS-1:0] squares_grown;

  assign total_grown = total + TOTAL_BITS'(point_value);
  assign squares_grown = squares + SQUARES_BITS'(point_square);
  assign length_next = close ? LENGTH_BITS'(tail_length) + 1'b1 : length + 1'b1;
  assign total_next = close ? tail_total + TOTAL_BITS'(point_value) : total_grown;
  assign squares_next = close ? tail_squares + SQUARES_BITS'(point_square) : squares_grown;

  always_ff @(posedge clk) begin
    if (event_load) begin
      {squares, total, length} <= fresh ? '0 : shadow_event;
      well <= burst_well;
      wb_event <= {squares, total, length};
    end else if (event_valid) begin
      length <= split ? '0 : length_next;
      total <= split ? '0 : total_next;
      squares <= split ? '0 : squares_next;
    end
  end

  // Closed event
  logic record_valid;
  logic record_first;
  logic record_split;
  logic [LENGTH_BITS-1:0] record_length;
  logic signed [TOTAL_BITS-1:0] record_total;
  logic [SQUARES_BITS-1:0] record_squares;
  logic [WELL_BITS-1:0] record_well;

  always_ff @(posedge clk) begin
    record_valid <= close | split;
    record_first <= event_valid & event_first;
    record_split <= split;
    record_length <= close ? length - LENGTH_BITS'(tail_length) : LIMIT;
    record_total <= close ? total - tail_total : total_grown;
    record_squares <= close ? squares - tail_squares : squares_grown;
    record_well <= well;
    if (rst) begin
      record_valid <= 1'b0;
      record_first <= 1'b0;
    end
  end

  // Records of the burst, at most 22 boundaries and one split, so five bits suffice
  logic [4:0] count;
  logic [4:0] count_now;
  logic [4:0] records;

  assign count_now = (event_first ? 5'd0 : count) + 5'(close | split);

  always_ff @(posedge clk) begin
    if (event_valid) begin
      count <= count_now;
    end
    burst_done <= event_valid & event_last;
    records <= count_now;
    if (rst) begin
      burst_done <= 1'b0;
    end
  end

  assign burst_records = {1'b0, records};

  // Magnitude of the sum, shared by the mean and the variance term
  logic [MAGNITUDE_BITS-1:0] total_magnitude;
  logic total_negative;
  logic closed_valid;
  logic closed_first;
  logic closed_split;
  logic [LENGTH_BITS-1:0] closed_length;
  logic [SQUARES_BITS-1:0] closed_squares;
  logic [WELL_BITS-1:0] closed_well;
  logic [MAGNITUDE_BITS-1:0] total_falling;

  assign total_falling = MAGNITUDE_BITS'(-record_total);

  always_ff @(posedge clk) begin
    total_magnitude <= record_total[TOTAL_BITS-1] ? total_falling : MAGNITUDE_BITS'(record_total);
    total_negative <= record_total[TOTAL_BITS-1];
    closed_valid <= record_valid;
    closed_first <= record_first;
    closed_split <= record_split;
    closed_length <= record_length;
    closed_squares <= record_squares;
    closed_well <= record_well;
    if (rst) begin
      closed_valid <= 1'b0;
      closed_first <= 1'b0;
    end
  end

  // Mean: trunc(16*S / n)
  logic [QUOTIENT_BITS-1:0] mean_quotient;
  logic quotient_valid;
  logic quotient_first;
  logic quotient_negative;

  seg_divider #(
    .NUMERATOR_BITS(MAGNITUDE_BITS + 4),
    .DIVISOR_BITS(LENGTH_BITS),
    .QUOTIENT_BITS(QUOTIENT_BITS),
    .SATURATE(1'b0)
  ) u_mean (
    .clk(clk),
    .numerator({total_magnitude, 4'b0000}),
    .divisor(closed_length),
    .quotient(mean_quotient)
  );

  seg_delay #(
    .WIDTH(1),
    .DEPTH(QUOTIENT_BITS)
  ) u_mean_sign (
    .clk(clk),
    .rst(1'b0),
    .in(total_negative),
    .out(quotient_negative)
  );

  seg_delay #(
    .WIDTH(2),
    .DEPTH(QUOTIENT_BITS),
    .RESET(1'b1)
  ) u_mean_valid (
    .clk(clk),
    .rst(rst),
    .in({closed_valid, closed_first}),
    .out({quotient_valid, quotient_first})
  );

  always_ff @(posedge clk) begin
    mean <= quotient_negative ? -$signed({1'b0, mean_quotient}) : $signed({1'b0, mean_quotient});
    mean_valid <= quotient_valid;
    mean_first <= quotient_first;
    if (rst) begin
      mean_valid <= 1'b0;
      mean_first <= 1'b0;
    end
  end

  // Variance term n*Q - S*S: S*S in two stages, n*Q from four partial products
  localparam int PIECES = 4;
  localparam int PIECE_BITS = (SQUARES_BITS + PIECES - 1) / PIECES;

  logic [2*MAGNITUDE_BITS-1:0] total_square;

  seg_square #(
    .WIDTH(MAGNITUDE_BITS)
  ) u_total_square (
    .clk(clk),
    .operand(total_magnitude),
    .square(total_square)
  );

  logic [LENGTH_BITS+PIECE_BITS-1:0] partial [PIECES];
  logic [SPREAD_BITS-1:0] weighted;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PIECES; k++) begin
      partial[k] <= closed_length * PIECE_BITS'(closed_squares >> (k * PIECE_BITS));
    end
  end

  always_comb begin
    weighted = '0;
    for (int k = 0; k < PIECES; k++) begin
      weighted = weighted + (SPREAD_BITS'(partial[k]) << (k * PIECE_BITS));
    end
  end

  logic [SPREAD_BITS-1:0] weighted_held;
  logic [SPREAD_BITS-1:0] spread;

  always_ff @(posedge clk) begin
    weighted_held <= weighted;
    spread <= weighted_held - SPREAD_BITS'(total_square);
  end

  // Deviation: floor(16*isqrt(D) / n)
  logic [ROOT_BITS-1:0] root;

  seg_sqrt #(
    .RADICAND_BITS(SPREAD_BITS)
  ) u_root (
    .clk(clk),
    .radicand(spread),
    .root(root)
  );

  logic [LENGTH_BITS+WELL_BITS:0] closed_fields;
  logic [LENGTH_BITS+WELL_BITS:0] root_fields;
  logic root_valid;

  assign closed_fields = {closed_split, closed_well, closed_length};

  seg_delay #(
    .WIDTH(LENGTH_BITS + WELL_BITS + 1),
    .DEPTH(ROOT_BITS + 3)
  ) u_root_fields (
    .clk(clk),
    .rst(1'b0),
    .in(closed_fields),
    .out(root_fields)
  );

  seg_delay #(
    .WIDTH(1),
    .DEPTH(ROOT_BITS + 3),
    .RESET(1'b1)
  ) u_root_valid (
    .clk(clk),
    .rst(rst),
    .in(closed_valid),
    .out(root_valid)
  );

  seg_divider #(
    .NUMERATOR_BITS(ROOT_BITS + 4),
    .DIVISOR_BITS(LENGTH_BITS),
    .QUOTIENT_BITS(QUOTIENT_BITS),
    .SATURATE(1'b0)
  ) u_deviation (
    .clk(clk),
    .numerator({root, 4'b0000}),
    .divisor(root_fields[LENGTH_BITS-1:0]),
    .quotient(stats_deviation)
  );

  seg_delay #(
    .WIDTH(LENGTH_BITS + WELL_BITS + 1),
    .DEPTH(QUOTIENT_BITS)
  ) u_deviation_fields (
    .clk(clk),
    .rst(1'b0),
    .in(root_fields),
    .out({stats_split, stats_well, stats_length})
  );

  seg_delay #(
    .WIDTH(1),
    .DEPTH(QUOTIENT_BITS),
    .RESET(1'b1)
  ) u_deviation_valid (
    .clk(clk),
    .rst(rst),
    .in(root_valid),
    .out(stats_valid)
  );

endmodule
