// Event record output: sequence numbers, SRAM FIFO and the ev_ port
//
// Every record gets its 16-bit sequence number and waits in a two-entry staging
// buffer for the single port of the FIFO SRAM. Reads take the port while the
// prefetch buffer has room, unless the staging buffer is full, and since at
// most one record arrives per cycle the staging buffer never overflows. The
// port registers load under ev_ready in the same cycle, and a skid register
// behind them gives the prefetch side a registered ready.
module seg_egress
  import seg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Records from the pipeline and configuration responses
  input  logic         rec_valid,
  input  logic [111:0] rec_data,
  input  logic         response_valid,
  input  logic [111:0] response_data,

  // Event port
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [127:0] ev_data,

  // One credit for every record that leaves
  output logic         credit_return
);

  localparam int RECORD_BITS = 128;
  localparam int STAGING_DEPTH = 2;
  localparam int PREFETCH_DEPTH = 4;
  localparam int READ_LATENCY = 3;

  // Input register and sequence number
  logic         incoming_valid;
  logic [111:0] incoming_data;
  logic [15:0]  sequence_number;

  always_ff @(posedge clk) begin
    if (rst) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= rec_valid | response_valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming_data <= response_valid ? response_data : rec_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_number <= 16'd0;
    end else if (incoming_valid) begin
      sequence_number <= sequence_number + 16'd1;
    end
  end

  // Write staging buffer, one clock gate per entry
  logic [RECORD_BITS-1:0] staging [STAGING_DEPTH];
  logic                   staging_write_slot;
  logic                   staging_read_slot;
  logic [1:0]             staging_count;
  logic                   ram_write;

  for (genvar entry = 0; entry < STAGING_DEPTH; entry++) begin : staging_entry

    logic                   entry_clk;
    logic [RECORD_BITS-1:0] entry_record;

    seg_clock_gate u_gate (
      .clk(clk),
      .enable((incoming_valid & (staging_write_slot == 1'(entry))) | rst),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_record <= '0;
      end else begin
        entry_record <= {incoming_data, sequence_number};
      end
    end

    assign staging[entry] = entry_record;

  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging_write_slot <= 1'b0;
      staging_read_slot <= 1'b0;
      staging_count <= 2'd0;
    end else begin
      staging_write_slot <= staging_write_slot ^ incoming_valid;
      staging_read_slot <= staging_read_slot ^ ram_write;
      staging_count <= staging_count + {1'b0, incoming_valid} - {1'b0, ram_write};
    end
  end

  // FIFO SRAM port
  logic [7:0]             fifo_write_pointer;
  logic [7:0]             fifo_read_pointer;
  logic [8:0]             fifo_count;
  logic                   ram_read;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [2:0]             prefetch_count;
  logic [2:0]             reads_in_flight;
  logic                   read_wanted;
  logic [RECORD_BITS-1:0] ram_data;

  assign reads_in_flight = {2'd0, read_pipe[0]} + {2'd0, read_pipe[1]} + {2'd0, read_pipe[2]};
  assign read_wanted = (fifo_count != 9'd0) & ((prefetch_count + reads_in_flight) < 3'(PREFETCH_DEPTH));
  assign ram_write = (staging_count == 2'(STAGING_DEPTH)) | ((staging_count != 2'd0) & ~read_wanted);
  assign ram_read = read_wanted & ~ram_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_pointer <= 8'd0;
      fifo_read_pointer <= 8'd0;
      fifo_count <= 9'd0;
      read_pipe <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + {7'd0, ram_write};
      fifo_read_pointer <= fifo_read_pointer + {7'd0, ram_read};
      fifo_count <= fifo_count + {8'd0, ram_write} - {8'd0, ram_read};
      read_pipe <= {read_pipe[READ_LATENCY-2:0], ram_read};
    end
  end

  seg_ram_256x128 u_fifo (
    .clk(clk),
    .rst(rst),
    .enable(ram_write | ram_read),
    .write(ram_write),
    .address(ram_write ? fifo_write_pointer : fifo_read_pointer),
    .write_data(staging[staging_read_slot]),
    .read_data(ram_data)
  );

  fifo_bound: assert property (
    @(posedge clk) disable iff (rst) fifo_count <= 9'(FIFO_DEPTH)
  );

  staging_bound: assert property (
    @(posedge clk) disable iff (rst) staging_count <= 2'(STAGING_DEPTH)
  );

  single_source: assert property (
    @(posedge clk) disable iff (rst) ~(rec_valid & response_valid)
  );

  // Read prefetch buffer
  logic [RECORD_BITS-1:0] prefetch [PREFETCH_DEPTH];
  logic [1:0]             prefetch_write_slot;
  logic [1:0]             prefetch_read_slot;
  logic                   prefetch_push;
  logic                   prefetch_pop;
  logic                   skid_ready;

  assign prefetch_push = read_pipe[READ_LATENCY-1];
  assign prefetch_pop = (prefetch_count != 3'd0) & skid_ready;

  always_ff @(posedge clk) begin
    if (prefetch_push) begin
      prefetch[prefetch_write_slot] <= ram_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_write_slot <= 2'd0;
      prefetch_read_slot <= 2'd0;
      prefetch_count <= 3'd0;
    end else begin
      prefetch_write_slot <= prefetch_write_slot + {1'b0, prefetch_push};
      prefetch_read_slot <= prefetch_read_slot + {1'b0, prefetch_pop};
      prefetch_count <= prefetch_count + {2'd0, prefetch_push} - {2'd0, prefetch_pop};
    end
  end

  // Skid register. It loads whenever it is empty, so its enable does not
  // depend on ev_ready, and it only counts as full when the port stalls.
  logic                   skid_valid;
  logic [RECORD_BITS-1:0] skid_data;
  logic [RECORD_BITS-1:0] head_data;
  logic                   port_load;

  assign skid_ready = ~skid_valid;
  assign head_data = prefetch[prefetch_read_slot];
  assign port_load = ~ev_valid | ev_ready;

  always_ff @(posedge clk) begin
    if (skid_ready) begin
      skid_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= 1'b0;
    end else if (prefetch_pop) begin
      skid_valid <= 1'b1;
    end
  end

  // Port registers, loaded under ev_ready in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      ev_data <= '0;
    end else if (port_load) begin
      ev_valid <= skid_valid | prefetch_pop;
      ev_data <= skid_valid ? skid_data : head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= ev_valid & ev_ready;
    end
  end

endmodule
