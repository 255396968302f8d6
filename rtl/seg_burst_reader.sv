// Core-side reader of the burst buffer and burst scheduler
//
// The reader follows the committed packet count from the link domain and reads
// each packet's header ahead in a free read slot. A data burst starts when its
// context is in the shadow register, 33 output credits are free, the clearing
// sweep is over and 68 cycles have passed since the previous start; its 16
// sample beats are then read one every four cycles and unpacked into 64
// consecutive samples. Configuration packets wait until the pipeline is empty.
module seg_burst_reader
  import seg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Pointers shared with the link domain
  input  logic [7:0]  commit_gray,
  output logic [7:0]  free_gray,

  // Burst buffer read port, one enable per bank
  output logic [1:0]  buffer_read,
  output logic [5:0]  buffer_address,
  input  logic [63:0] buffer_data0,
  input  logic [63:0] buffer_data1,

  // Context store
  output logic        next_valid,
  output logic [11:0] next_well,
  input  logic        next_ready,
  input  logic        next_same,
  input  logic        sweep_done,
  output logic        burst_start,

  // Sample stream
  output logic        smp_valid,
  output logic [11:0] smp_data,
  output logic        smp_first,
  output logic        smp_last,
  output logic        smp_same,
  output logic [11:0] smp_well,
  input  logic        burst_done,
  input  logic [5:0]  burst_records,
  input  logic        idle,

  // Configuration packets
  output logic        config_request,
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [10:0] config_data,
  input  logic        config_done,

  // Record credits returned by the egress
  input  logic        credit_return
);

  localparam int CADENCE = 68;
  localparam int BEAT_PERIOD = 4;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Committed packet count
  logic [7:0] commit_sync;
  logic [7:0] committed;

  seg_sync #(
    .WIDTH(8)
  ) u_commit_sync (
    .clk(clk),
    .d(commit_gray),
    .q(commit_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 8'd0;
    end else begin
      committed <= gray_to_binary(commit_sync);
    end
  end

  commit_gray_step: assert property (
    @(posedge clk) disable iff (rst) $countones(commit_sync ^ $past(commit_sync)) <= 1
  );

  commit_count_step: assert property (
    @(posedge clk) disable iff (rst) 8'(committed - $past(committed)) <= 8'd1
  );

  // Pipeline status and credit returns, registered at the boundary
  logic       done_q;
  logic [5:0] records_q;
  logic       idle_q;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q <= 1'b0;
      records_q <= 6'd0;
      idle_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      done_q <= burst_done;
      records_q <= burst_records;
      idle_q <= idle;
      credit_q <= credit_return;
    end
  end

  // Header slot
  logic        slot_valid;
  logic [2:0]  slot_type;
  logic [7:0]  slot_address;
  logic [11:0] slot_well;
  logic [7:0]  slot_base;
  logic        slot_burst;
  logic        slot_config;
  logic        slot_reserved;
  logic        header_pending;
  logic [7:0]  header_pointer;
  logic [7:0]  packets_seen;
  logic        want_header;

  assign slot_burst = slot_valid & (slot_type == PACKET_BURST);
  assign slot_config = slot_valid & ((slot_type == PACKET_WRITE) | (slot_type == PACKET_READ));
  assign slot_reserved = slot_valid & ~slot_burst & ~slot_config;
  assign want_header = ~slot_valid & ~header_pending & (committed != packets_seen);

  assign next_valid = slot_burst;
  assign next_well = slot_well;

  // Sample beat engine
  logic       engine_active;
  logic [1:0] engine_phase;
  logic [3:0] engine_beat;
  logic [7:0] burst_base;
  logic       engine_issue;
  logic       engine_read;
  logic [7:0] engine_address;

  assign engine_issue = engine_active & (engine_phase == 2'd0);
  assign engine_read = burst_start | engine_issue;
  assign engine_address = burst_start ? slot_base + 8'd1 : burst_base + 8'd1 + {4'd0, engine_beat};

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_active <= 1'b0;
      engine_phase <= 2'd0;
      engine_beat <= 4'd0;
    end else if (burst_start) begin
      engine_active <= 1'b1;
      engine_phase <= 2'(BEAT_PERIOD - 1);
      engine_beat <= 4'd1;
    end else if (engine_issue) begin
      engine_active <= (engine_beat != 4'(BURST_BEATS - 1));
      engine_phase <= 2'(BEAT_PERIOD - 1);
      engine_beat <= engine_beat + 4'd1;
    end else if (engine_active) begin
      engine_phase <= engine_phase - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_base <= slot_base;
    end
  end

  // Read requests. Sample beats own every fourth slot and headers take the rest.
  logic       header_read;
  logic       request_valid;
  logic       request_header;
  logic [6:0] request_address;

  assign header_read = want_header & ~engine_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_header <= 1'b0;
    end else begin
      request_valid <= engine_read | header_read;
      request_header <= header_read;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      request_address <= engine_address[6:0];
    end else if (header_read) begin
      request_address <= header_pointer[6:0];
    end
  end

  assign buffer_read[0] = request_valid & ~request_address[6];
  assign buffer_read[1] = request_valid & request_address[6];
  assign buffer_address = request_address[5:0];

  // Read data returns three cycles after the request
  logic [2:0] return_valid;
  logic [2:0] return_header;
  logic [2:0] return_bank;
  logic [63:0] return_data;
  logic        header_return;
  logic        beat_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_header <= {return_header[1:0], request_header};
    return_bank <= {return_bank[1:0], request_address[6]};
  end

  assign return_data = return_bank[2] ? buffer_data1 : buffer_data0;
  assign header_return = return_valid[2] & return_header[2];
  assign beat_return = return_valid[2] & ~return_header[2];

  // Bits 59:48 are zero in every beat and not used
  logic unused_return_bits;

  assign unused_return_bits = ^return_data[59:48];

  header_flag: assert property (
    @(posedge clk) disable iff (rst) ~header_return | return_data[63]
  );

  // Header capture
  always_ff @(posedge clk) begin
    if (rst) begin
      header_pending <= 1'b0;
      header_pointer <= 8'd0;
      packets_seen <= 8'd0;
    end else if (header_read) begin
      header_pending <= 1'b1;
    end else if (header_return) begin
      header_pending <= 1'b0;
      header_pointer <= header_pointer + ((return_data[62:60] == PACKET_BURST) ? 8'(BURST_BEATS + 1) : 8'd1);
      packets_seen <= packets_seen + 8'd1;
    end
  end

  // Dispatch. A reserved packet is dropped once the beats ahead of it are
  // read, so that the read pointer only ever moves past consumed beats.
  logic [8:0] credits;
  logic [2:0] outstanding;
  logic [6:0] cadence;
  logic       config_busy;
  logic       config_go;
  logic       drop;

  assign burst_start = slot_burst & next_ready & sweep_done & (credits >= 9'(BURST_CREDITS)) & (cadence == 7'd0);
  assign config_go = slot_config & ~config_busy & idle_q & (outstanding == 3'd0) & (credits != 9'd0);
  assign drop = slot_reserved & ~engine_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else if (header_return) begin
      slot_valid <= 1'b1;
    end else if (burst_start | config_done | drop) begin
      slot_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_return) begin
      slot_type <= return_data[62:60];
      slot_address <= return_data[23:16];
      slot_well <= return_data[11:0];
      slot_base <= header_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      config_busy <= 1'b0;
    end else if (config_go) begin
      config_busy <= 1'b1;
    end else if (config_done) begin
      config_busy <= 1'b0;
    end
  end

  assign config_request = config_go;
  assign config_write = (slot_type == PACKET_WRITE);
  assign config_address = slot_address;
  assign config_data = slot_well[10:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cadence <= 7'd0;
    end else if (burst_start) begin
      cadence <= 7'(CADENCE - 1);
    end else if (cadence != 7'd0) begin
      cadence <= cadence - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, burst_start} - {2'd0, done_q};
    end
  end

  // Output credits. A burst takes 33 and a configuration packet one, the
  // unused part of a burst's share comes back at burst_done, and each record
  // gives its own back when it leaves the event port.
  logic [8:0] credits_taken;
  logic [8:0] credits_given;

  assign credits_taken = burst_start ? 9'(BURST_CREDITS) : {8'd0, config_go};
  assign credits_given = (done_q ? 9'(BURST_CREDITS) - {3'd0, records_q} : 9'd0) + {8'd0, credit_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 9'(FIFO_DEPTH);
    end else begin
      credits <= credits - credits_taken + credits_given;
    end
  end

  // Released beats. The pointer to the link domain steps by one beat per
  // cycle towards the end of the consumed beats, so its Gray code changes in
  // one bit at a time.
  logic [7:0] release_target;
  logic [7:0] free_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_target <= 8'd0;
    end else if (engine_read) begin
      release_target <= engine_address + 8'd1;
    end else if (config_done | drop) begin
      release_target <= slot_base + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pointer <= 8'd0;
      free_gray <= 8'd0;
    end else begin
      free_pointer <= free_pointer + {7'd0, free_pointer != release_target};
      free_gray <= free_pointer ^ (free_pointer >> 1);
    end
  end

  // Sample unpack, first sample of a beat in bits 11:0
  logic [47:0] lanes;
  logic        lane_valid;
  logic [1:0]  lane;
  logic [5:0]  sample_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane <= 2'd0;
    end else if (beat_return) begin
      lane_valid <= 1'b1;
      lane <= 2'd0;
    end else if (lane_valid) begin
      lane_valid <= (lane != 2'd3);
      lane <= lane + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_return) begin
      lanes <= return_data[47:0];
    end else if (lane_valid) begin
      lanes <= lanes >> SAMPLE_BITS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index <= 6'd0;
    end else if (lane_valid) begin
      sample_index <= sample_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      smp_same <= 1'b0;
      smp_well <= 12'd0;
    end else if (burst_start) begin
      smp_same <= next_same;
      smp_well <= slot_well;
    end
  end

  assign smp_valid = lane_valid;
  assign smp_data = lanes[11:0];
  assign smp_first = lane_valid & (sample_index == 6'd0);
  assign smp_last = lane_valid & (sample_index == 6'(BURST_SAMPLES - 1));

endmodule
