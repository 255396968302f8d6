// Shared sizes and context layout
package seg_pkg;

  // Sizing
  localparam int LONG_WINDOW = 5;
  localparam int SHORT_WINDOW = 3;
  localparam int CARRIED = 2 * LONG_WINDOW - 1;
  localparam int SAMPLE_BITS = 12;
  localparam int WELL_BITS = 12;
  localparam int BURST_SAMPLES = 64;
  localparam int BURST_BEATS = 16;

  // Context words
  localparam int CONTEXT_BITS = 273;
  localparam int WORD_BITS = 39;
  localparam int WORDS = 7;

  // Context fields
  localparam int CTX_SAMPLES_LSB = 0;
  localparam int CTX_BASELINE_LSB = 132;
  localparam int CTX_STEP_LSB = 144;
  localparam int CTX_SHORT_LSB = 146;
  localparam int CTX_LONG_LSB = 160;
  localparam int CTX_EVENT_LSB = 177;
  localparam int CTX_RESCALE_LSB = 244;

  localparam int DETECTOR_BITS = 14;
  localparam int LONG_DETECTOR_BITS = 17;
  localparam int EVENT_BITS = 67;
  localparam int RESCALE_BITS = 29;

  // Baseline step codes
  localparam logic [1:0] STEP_ZERO = 2'b00;
  localparam logic [1:0] STEP_UP = 2'b01;
  localparam logic [1:0] STEP_DOWN = 2'b11;
  localparam logic [1:0] STEP_FRESH = 2'b10;

  // Packet types
  localparam logic [2:0] PACKET_BURST = 3'd0;
  localparam logic [2:0] PACKET_WRITE = 3'd1;
  localparam logic [2:0] PACKET_READ = 3'd2;

  // Record kinds
  localparam logic [1:0] RECORD_EVENT = 2'b00;
  localparam logic [1:0] RECORD_CONFIG = 2'b01;

  // Output credits
  localparam int FIFO_DEPTH = 256;
  localparam int BURST_CREDITS = 33;

  // Configuration reset values
  localparam logic [8:0] SHORT_THRESH_RESET = 9'd22;
  localparam logic [8:0] LONG_THRESH_RESET = 9'd144;
  localparam logic [8:0] PEAK_HEIGHT_RESET = 9'd3;
  localparam logic [10:0] SCALE_INIT_RESET = 11'd64;

endpackage
