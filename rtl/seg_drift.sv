// Baseline correction of the sample stream.
// Every sample of a burst is corrected with the baseline that the burst started with, which a
// well with no history takes from its own first sample. The balance of samples above and below
// the baseline moves it by one code toward the burst's median once the burst's last sample is
// in. The last raw samples, the baseline and the step of the previous well are held for the
// write-back from the first sample of the next well on.
module seg_drift (
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic                                                 smp_valid,
  input  logic [seg_pkg::SAMPLE_BITS-1:0]                      smp_data,
  input  logic                                                 smp_first,
  input  logic                                                 smp_last,
  input  logic                                                 smp_same,
  input  logic [seg_pkg::WELL_BITS-1:0]                        smp_well,
  input  logic [seg_pkg::SAMPLE_BITS-1:0]                      shadow_baseline,
  input  logic [1:0]                                           shadow_step,
  output logic                                                 point_valid,
  output logic                                                 point_first,
  output logic                                                 point_last,
  output logic signed [seg_pkg::SAMPLE_BITS:0]                 value,
  output logic [seg_pkg::SAMPLE_BITS-1:0]                      magnitude,
  output logic                                                 burst_same,
  output logic [seg_pkg::WELL_BITS-1:0]                        burst_well,
  output logic [seg_pkg::CARRIED*seg_pkg::SAMPLE_BITS-1:0]     wb_samples,
  output logic [seg_pkg::SAMPLE_BITS-1:0]                      wb_baseline,
  output logic [1:0]                                           wb_step
);

  import seg_pkg::*;

  localparam logic [SAMPLE_BITS-1:0] SAMPLE_MAX = '1;

  logic swap;
  logic fresh;
  logic [SAMPLE_BITS-1:0] start_baseline;
  logic [SAMPLE_BITS-1:0] baseline;
  logic [SAMPLE_BITS-1:0] used_baseline;
  logic [1:0] step;

  assign swap = smp_valid & smp_first & ~smp_same;
  assign fresh = shadow_step == STEP_FRESH;
  assign start_baseline = fresh ? smp_data : shadow_baseline;
  assign used_baseline = swap ? start_baseline : baseline;

  // Correction
  logic [SAMPLE_BITS:0] rising;
  logic [SAMPLE_BITS-1:0] falling;

  assign rising = {1'b0, smp_data} - {1'b0, used_baseline};
  assign falling = used_baseline - smp_data;

  always_ff @(posedge clk) begin
    point_valid <= smp_valid;
    point_first <= smp_first;
    point_last <= smp_last;
    value <= $signed(rising);
    magnitude <= rising[SAMPLE_BITS] ? falling : rising[SAMPLE_BITS-1:0];
    if (rst) begin
      point_valid <= 1'b0;
    end
  end

  // Burst flags, stable until the next burst starts
  always_ff @(posedge clk) begin
    if (smp_valid && smp_first) begin
      burst_same <= smp_same;
      burst_well <= smp_well;
    end
  end

  // Balance of samples above and below the baseline
  logic signed [7:0] balance;
  logic above;
  logic below;
  logic closing;

  assign above = ~value[SAMPLE_BITS] & (value != '0);
  assign below = value[SAMPLE_BITS];

  always_ff @(posedge clk) begin
    if (point_valid) begin
      balance <= (point_first ? 8'sd0 : balance) + 8'(above) - 8'(below);
    end
    closing <= point_valid & point_last;
    if (rst) begin
      closing <= 1'b0;
    end
  end

  // Baseline step at the end of the burst
  logic rise;
  logic fall;

  assign rise = (balance > 8'sd0) && (baseline != SAMPLE_MAX);
  assign fall = (balance < 8'sd0) && (baseline != '0);

  always_ff @(posedge clk) begin
    if (swap) begin
      baseline <= start_baseline;
    end else if (closing) begin
      if (rise) begin
        baseline <= baseline + 1'b1;
        step <= STEP_UP;
      end else if (fall) begin
        baseline <= baseline - 1'b1;
        step <= STEP_DOWN;
      end else begin
        step <= STEP_ZERO;
      end
    end
  end

  // Raw samples, newest at the top
  logic [CARRIED*SAMPLE_BITS-1:0] samples;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      samples <= {smp_data, samples[CARRIED*SAMPLE_BITS-1:SAMPLE_BITS]};
    end
  end

  // Previous well for the write-back
  always_ff @(posedge clk) begin
    if (swap) begin
      wb_samples <= samples;
      wb_baseline <= baseline;
      wb_step <= step;
    end
  end

endmodule
