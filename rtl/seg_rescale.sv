// Rescale loop and normalized level, and the assembly of the event record.
// The loop is a fixed two-cycle recurrence: the first cycle compares the event's mean with the
// shift and scale, and the second steps them, so the next event, at least three points behind,
// sees the updated pair. The level (mean - 16*shift) / scale is divided after the loop, from the
// pair that the event used, and waits for the deviation before the record leaves.
module seg_rescale #(
  parameter int ALIGN_DELAY = 5
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                mean_valid,
  input  logic                                mean_first,
  input  logic signed [16:0]                  mean,
  input  logic                                burst_same,
  input  logic [seg_pkg::RESCALE_BITS-1:0]    shadow_rescale,
  input  logic [1:0]                          shadow_step,
  input  logic [10:0]                         cfg_scale_init,
  input  logic                                stats_valid,
  input  logic                                stats_split,
  input  logic [seg_pkg::WELL_BITS-1:0]       stats_well,
  input  logic [9:0]                          stats_length,
  input  logic [15:0]                         stats_deviation,
  output logic                                ctx_taken,
  output logic [seg_pkg::RESCALE_BITS-1:0]    wb_rescale,
  output logic                                rec_valid,
  output logic [111:0]                        rec_data
);

  import seg_pkg::*;

  localparam int DIFFERENCE_BITS = 18;
  localparam int LEVEL_QUOTIENT_BITS = 16;
  localparam logic signed [11:0] SHIFT_MAX = 12'sd2047;
  localparam logic signed [11:0] SHIFT_MIN = -12'sd2048;
  localparam logic [10:0] SCALE_MAX = 11'd2047;
  localparam logic [10:0] SCALE_MIN = 11'd1;

  // Loop state, in the context's field order
  logic g2;
  logic g1;
  logic [1:0] e2;
  logic [1:0] e1;
  logic [10:0] scale;
  logic signed [11:0] shift;

  // Loop cycle 1: state for this event, and its mean against the shift and scale
  logic swap;
  logic fresh;
  logic [RESCALE_BITS-1:0] start;
  logic signed [11:0] shift_now;
  logic [10:0] scale_now;
  logic signed [DIFFERENCE_BITS-1:0] difference_now;
  logic signed [DIFFERENCE_BITS-1:0] above_now;
  logic signed [DIFFERENCE_BITS-1:0] below_now;

  assign swap = mean_first & ~burst_same;
  assign fresh = shadow_step == STEP_FRESH;
  assign start = fresh ? {1'b0, 1'b0, 2'd0, 2'd0, cfg_scale_init, 12'sd0} : shadow_rescale;
  assign shift_now = swap ? $signed(start[11:0]) : shift;
  assign scale_now = swap ? start[22:12] : scale;
  assign difference_now = DIFFERENCE_BITS'(mean) - (DIFFERENCE_BITS'(shift_now) <<< 4);
  assign above_now = difference_now - $signed({5'b0, scale_now, 2'b00});
  assign below_now = difference_now + $signed({5'b0, scale_now, 2'b00});

  logic event_valid;
  logic signed [DIFFERENCE_BITS-1:0] difference;
  logic signed [DIFFERENCE_BITS-1:0] above;
  logic signed [DIFFERENCE_BITS-1:0] below;
  logic signed [16:0] event_mean;
  logic signed [11:0] event_shift;
  logic [10:0] event_scale;

  always_ff @(posedge clk) begin
    event_valid <= mean_valid;
    difference <= difference_now;
    above <= above_now;
    below <= below_now;
    event_mean <= mean;
    event_shift <= shift_now;
    event_scale <= scale_now;
    ctx_taken <= mean_first;
    if (rst) begin
      event_valid <= 1'b0;
      ctx_taken <= 1'b0;
    end
  end

  // Loop cycle 2: sign steps of shift and scale, with steps that double while the sign holds
  logic difference_zero;
  logic difference_up;
  logic magnitude_equal;
  logic magnitude_up;
  logic [1:0] e1_next;
  logic [1:0] e2_next;
  logic signed [12:0] shift_raised;
  logic signed [12:0] shift_lowered;
  logic [11:0] scale_raised;
  logic [11:0] scale_lowered;

  assign difference_zero = difference == '0;
  assign difference_up = ~difference[DIFFERENCE_BITS-1] & ~difference_zero;
  assign magnitude_up = difference_up ? (~above[DIFFERENCE_BITS-1] & (above != '0)) : below[DIFFERENCE_BITS-1];
  assign magnitude_equal = difference[DIFFERENCE_BITS-1] ? (below == '0) : (above == '0);
  assign e1_next = (difference_up == g1) ? (e1 == 2'd3 ? 2'd3 : e1 + 1'b1) : 2'd0;
  assign e2_next = (magnitude_up == g2) ? (e2 == 2'd3 ? 2'd3 : e2 + 1'b1) : 2'd0;
  assign shift_raised = 13'(shift) + 13'(4'd1 << e1_next);
  assign shift_lowered = 13'(shift) - 13'(4'd1 << e1_next);
  assign scale_raised = 12'(scale) + 12'(4'd1 << e2_next);
  assign scale_lowered = 12'(scale) - 12'(4'd1 << e2_next);

  always_ff @(posedge clk) begin
    if (swap) begin
      {g2, g1, e2, e1, scale, shift} <= start;
      wb_rescale <= {g2, g1, e2, e1, scale, shift};
    end else if (event_valid) begin
      if (!difference_zero) begin
        e1 <= e1_next;
        g1 <= difference_up;
        if (difference_up) begin
          shift <= (shift_raised > 13'(SHIFT_MAX)) ? SHIFT_MAX : 12'(shift_raised);
        end else begin
          shift <= (shift_lowered < 13'(SHIFT_MIN)) ? SHIFT_MIN : 12'(shift_lowered);
        end
      end
      if (!magnitude_equal) begin
        e2 <= e2_next;
        g2 <= magnitude_up;
        if (magnitude_up) begin
          scale <= (scale_raised > 12'(SCALE_MAX)) ? SCALE_MAX : 11'(scale_raised);
        end else begin
          scale <= ($signed(scale_lowered) < $signed(12'(SCALE_MIN))) ? SCALE_MIN : 11'(scale_lowered);
        end
      end
    end
  end

  // Level: sat(trunc(64*d / scale)), from the magnitude of d
  logic [DIFFERENCE_BITS-2:0] level_magnitude;
  logic level_negative;
  logic signed [16:0] level_mean;
  logic signed [11:0] level_shift;
  logic [10:0] level_scale;

  always_ff @(posedge clk) begin
    level_magnitude <= difference[DIFFERENCE_BITS-1] ? (DIFFERENCE_BITS-1)'(-difference) : (DIFFERENCE_BITS-1)'(difference);
    level_negative <= difference[DIFFERENCE_BITS-1];
    level_mean <= event_mean;
    level_shift <= event_shift;
    level_scale <= event_scale;
  end

  logic [LEVEL_QUOTIENT_BITS-1:0] level_quotient;

  seg_divider #(
    .NUMERATOR_BITS(DIFFERENCE_BITS + 5),
    .DIVISOR_BITS(11),
    .QUOTIENT_BITS(LEVEL_QUOTIENT_BITS),
    .SATURATE(1'b1)
  ) u_level (
    .clk(clk),
    .numerator({level_magnitude, 6'b000000}),
    .divisor(level_scale),
    .quotient(level_quotient)
  );

  logic quotient_negative;
  logic signed [16:0] quotient_mean;
  logic signed [11:0] quotient_shift;
  logic [10:0] quotient_scale;

  seg_delay #(
    .WIDTH(1 + 17 + 12 + 11),
    .DEPTH(LEVEL_QUOTIENT_BITS)
  ) u_level_fields (
    .clk(clk),
    .rst(1'b0),
    .in({level_negative, level_mean, level_shift, level_scale}),
    .out({quotient_negative, quotient_mean, quotient_shift, quotient_scale})
  );

  // Limits of s8.8: a quotient of 2**15 or more gives 32767, or -32768 below zero
  logic signed [15:0] level;
  logic level_limit;
  logic signed [15:0] level_low;

  assign level_limit = level_quotient[15];
  assign level_low = $signed({1'b0, level_quotient[14:0]});
  assign level = quotient_negative ? (level_limit ? -16'sd32768 : -level_low) : (level_limit ? 16'sd32767 : level_low);

  logic signed [16:0] record_mean;
  logic signed [11:0] record_shift;
  logic [10:0] record_scale;

  seg_delay #(
    .WIDTH(16 + 17 + 12 + 11),
    .DEPTH(ALIGN_DELAY)
  ) u_align (
    .clk(clk),
    .rst(1'b0),
    .in({level, quotient_mean, quotient_shift, quotient_scale}),
    .out({rec_data[53:38], record_mean, record_shift, record_scale})
  );

  // Record bits 127:16: kind, split, well, length, mean, deviation, level, shift, scale
  assign rec_valid = stats_valid;
  assign rec_data[111:110] = RECORD_EVENT;
  assign rec_data[109] = stats_split;
  assign rec_data[108:97] = stats_well;
  assign rec_data[96:87] = stats_length;
  assign rec_data[86:70] = record_mean;
  assign rec_data[69:54] = stats_deviation;
  assign rec_data[37:26] = record_shift;
  assign rec_data[25:15] = record_scale;
  assign rec_data[14:0] = '0;

endmodule
