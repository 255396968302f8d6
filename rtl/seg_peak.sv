// Peak pickers of the short and the long detector.
// Each point runs the short detector and then the long one in the same cycle, because the short
// detector resets and masks the long one on the point where its peak passes the threshold. A
// detector arms on a rise of more than the peak height, follows the peak, and emits a boundary
// at the peak once the statistic has fallen again or the peak is LONG_WINDOW points old. At
// most one boundary leaves per point, given as the distance of its peak from the point. The
// state of a new well is loaded in the cycle before its first point, from the point tokens one
// cycle ahead, which keeps the load multiplexer out of this recurrence.
module seg_peak (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    next_valid,
  input  logic                                    next_first,
  input  logic [8:0]                              short_statistic,
  input  logic [8:0]                              long_statistic,
  input  logic                                    burst_same,
  input  logic [seg_pkg::DETECTOR_BITS-1:0]       shadow_short,
  input  logic [seg_pkg::LONG_DETECTOR_BITS-1:0]  shadow_long,
  input  logic [1:0]                              shadow_step,
  input  logic [8:0]                              cfg_short_thresh,
  input  logic [8:0]                              cfg_long_thresh,
  input  logic [8:0]                              cfg_peak_height,
  output logic                                    boundary,
  output logic [2:0]                              boundary_dist,
  output logic [seg_pkg::DETECTOR_BITS-1:0]       wb_short,
  output logic [seg_pkg::LONG_DETECTOR_BITS-1:0]  wb_long
);

  import seg_pkg::*;

  localparam logic [8:0] NO_PEAK = 9'd511;
  localparam logic [2:0] SHORT_HALF = 3'(SHORT_WINDOW / 2);
  localparam logic [2:0] LONG_HALF = 3'(LONG_WINDOW / 2);
  localparam logic [2:0] OLDEST = 3'(LONG_WINDOW);

  // Live state, in the context's field order
  logic short_armed;
  logic short_valid;
  logic [2:0] short_dist;
  logic [8:0] short_value;
  logic long_armed;
  logic long_valid;
  logic [2:0] long_dist;
  logic [8:0] long_value;
  logic [2:0] long_mask;

  // Point tokens, and the state of a new well
  logic point_valid;
  logic load;
  logic fresh;
  logic [DETECTOR_BITS-1:0] short_start;
  logic [LONG_DETECTOR_BITS-1:0] long_start;

  always_ff @(posedge clk) begin
    point_valid <= next_valid;
    if (rst) begin
      point_valid <= 1'b0;
    end
  end

  assign load = next_valid & next_first & ~burst_same;
  assign fresh = shadow_step == STEP_FRESH;
  assign short_start = fresh ? {1'b0, 1'b0, 3'd0, NO_PEAK} : shadow_short;
  assign long_start = fresh ? {3'd0, 1'b0, 1'b0, 3'd0, NO_PEAK} : shadow_long;

  logic s_armed;
  logic s_valid;
  logic [2:0] s_dist;
  logic [8:0] s_value;
  logic l_armed;
  logic l_valid;
  logic [2:0] l_dist;
  logic [8:0] l_value;
  logic [2:0] l_mask;

  assign {s_armed, s_valid, s_dist, s_value} = {short_armed, short_valid, short_dist, short_value};
  assign {l_mask, l_armed, l_valid, l_dist, l_value} = {long_mask, long_armed, long_valid, long_dist, long_value};

  // Short detector
  logic s_falls;
  logic s_rises;
  logic s_climbs;
  logic [8:0] s_peak;
  logic [2:0] s_age;
  logic s_above;
  logic s_confirmed;
  logic s_ends;
  logic s_oldest;
  logic s_emit;
  logic s_next_armed;
  logic s_next_valid;
  logic [2:0] s_next_dist;
  logic [8:0] s_next_value;

  // The conditions are formed from the state and the statistic in parallel; a climb moves the
  // peak to the statistic and its age to 0
  assign s_falls = short_statistic < s_value;
  assign s_rises = short_statistic - s_value > cfg_peak_height;
  assign s_climbs = short_statistic > s_value;
  assign s_peak = s_climbs ? short_statistic : s_value;
  assign s_age = s_climbs ? 3'd0 : s_dist + 1'b1;
  assign s_above = s_climbs ? (short_statistic > cfg_short_thresh) : (s_value > cfg_short_thresh);
  assign s_confirmed = s_valid | (~s_climbs & (s_value - short_statistic > cfg_peak_height) & (s_value > cfg_short_thresh));
  assign s_ends = s_confirmed & ~s_climbs & (s_dist >= SHORT_HALF);
  assign s_oldest = ~s_climbs & (s_dist == OLDEST - 1'b1);
  assign s_emit = s_armed & (s_ends | (s_oldest & s_above));

  always_comb begin
    s_next_armed = s_armed;
    s_next_valid = s_valid;
    s_next_dist = s_dist;
    s_next_value = s_value;
    if (!s_armed) begin
      if (s_falls) begin
        s_next_value = short_statistic;
      end else if (s_rises) begin
        s_next_value = short_statistic;
        s_next_armed = 1'b1;
        s_next_dist = 3'd0;
      end
    end else if (s_ends || s_oldest) begin
      s_next_armed = 1'b0;
      s_next_value = short_statistic;
      s_next_valid = 1'b0;
      s_next_dist = s_age;
    end else begin
      s_next_value = s_peak;
      s_next_dist = s_age;
      s_next_valid = s_confirmed;
    end
  end

  // A short peak above its threshold resets the long detector and masks it up to the point
  // where that peak leaves the long window; this point already counts as skipped
  logic l_reset;

  assign l_reset = s_armed & s_above;

  // Long detector
  logic l_falls;
  logic l_rises;
  logic l_climbs;
  logic [8:0] l_peak;
  logic [2:0] l_age;
  logic l_above;
  logic l_confirmed;
  logic l_ends;
  logic l_oldest;
  logic l_emit;
  logic l_skip;
  logic l_next_armed;
  logic l_next_valid;
  logic [2:0] l_next_dist;
  logic [8:0] l_next_value;
  logic [2:0] l_next_mask;

  assign l_falls = long_statistic < l_value;
  assign l_rises = long_statistic - l_value > cfg_peak_height;
  assign l_climbs = long_statistic > l_value;
  assign l_peak = l_climbs ? long_statistic : l_value;
  assign l_age = l_climbs ? 3'd0 : l_dist + 1'b1;
  assign l_above = l_climbs ? (long_statistic > cfg_long_thresh) : (l_value > cfg_long_thresh);
  assign l_confirmed = l_valid | (~l_climbs & (l_value - long_statistic > cfg_peak_height) & (l_value > cfg_long_thresh));
  assign l_ends = l_confirmed & ~l_climbs & (l_dist >= LONG_HALF);
  assign l_oldest = ~l_climbs & (l_dist == OLDEST - 1'b1);
  assign l_skip = l_mask != 3'd0;
  assign l_emit = ~l_reset & ~l_skip & l_armed & (l_ends | (l_oldest & l_above));

  always_comb begin
    l_next_armed = l_armed;
    l_next_valid = l_valid;
    l_next_dist = l_dist;
    l_next_value = l_value;
    l_next_mask = l_mask;
    if (l_reset) begin
      l_next_armed = 1'b0;
      l_next_value = NO_PEAK;
      l_next_valid = 1'b0;
      l_next_dist = l_armed ? l_dist + 1'b1 : l_dist;
      l_next_mask = OLDEST - s_age;
    end else if (l_skip) begin
      l_next_mask = l_mask - 1'b1;
    end else if (!l_armed) begin
      if (l_falls) begin
        l_next_value = long_statistic;
      end else if (l_rises) begin
        l_next_value = long_statistic;
        l_next_armed = 1'b1;
        l_next_dist = 3'd0;
      end
    end else if (l_ends || l_oldest) begin
      l_next_armed = 1'b0;
      l_next_value = long_statistic;
      l_next_valid = 1'b0;
      l_next_dist = l_age;
    end else begin
      l_next_value = l_peak;
      l_next_dist = l_age;
      l_next_valid = l_confirmed;
    end
  end

  // State, boundary and the previous well's part of the context
  always_ff @(posedge clk) begin
    if (load) begin
      {short_armed, short_valid, short_dist, short_value} <= short_start;
      {long_mask, long_armed, long_valid, long_dist, long_value} <= long_start;
      wb_short <= {short_armed, short_valid, short_dist, short_value};
      wb_long <= {long_mask, long_armed, long_valid, long_dist, long_value};
    end else if (point_valid) begin
      {short_armed, short_valid, short_dist, short_value} <= {s_next_armed, s_next_valid, s_next_dist, s_next_value};
      {long_mask, long_armed, long_valid, long_dist, long_value} <= {l_next_mask, l_next_armed, l_next_valid, l_next_dist, l_next_value};
    end
    boundary <= point_valid & (s_emit | l_emit);
    boundary_dist <= s_emit ? s_age : l_age;
    if (rst) begin
      boundary <= 1'b0;
    end
  end

endmodule
