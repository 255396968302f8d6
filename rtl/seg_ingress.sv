// Link-side packet parser and burst buffer write port
//
// Beats are registered at the port and parsed one cycle later. A header always
// starts a new packet at the committed write pointer, which drops any
// incomplete burst, and the packet is committed with its last beat. A commit is
// published to the core in Gray code only after two more cycles without a parser
// reset, and the core returns its read pointer in Gray code, one step per beat.
module seg_ingress
  import seg_pkg::*;
(
  input  logic        link_clk,
  input  logic        parser_rst,
  input  logic        pointer_rst,

  // Ingress port
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  // Burst buffer write port, one enable per bank
  output logic [1:0]  buffer_write,
  output logic [5:0]  buffer_address,
  output logic [63:0] buffer_data,

  // Pointers shared with the core
  output logic [7:0]  commit_gray,
  input  logic [7:0]  free_gray
);

  localparam int BUFFER_BEATS = 128;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Port registers
  logic        take;
  logic        in_ready_q;
  logic        beat_valid;
  logic [63:0] beat;

  assign in_ready = in_ready_q & ~parser_rst;
  assign take = in_valid & in_ready;

  always_ff @(posedge link_clk) begin
    if (parser_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  always_ff @(posedge link_clk) begin
    beat <= in_data;
  end

  // Parse
  logic       beat_live;
  logic       header;
  logic       sample_wanted;
  logic       one_beat_packet;
  logic       write;
  logic       commit;
  logic [7:0] write_pointer;
  logic [7:0] commit_pointer;
  logic [7:0] write_address;
  logic [4:0] beats_left;

  assign beat_live = beat_valid & ~parser_rst;
  assign header = beat_live & beat[63];
  assign sample_wanted = beat_live & ~beat[63] & (beats_left != 5'd0);
  assign one_beat_packet = header & (beat[62:60] != PACKET_BURST);
  assign write = header | sample_wanted;
  assign commit = one_beat_packet | (sample_wanted & (beats_left == 5'd1));
  assign write_address = header ? commit_pointer : write_pointer;

  always_ff @(posedge link_clk) begin
    if (parser_rst) begin
      beats_left <= 5'd0;
    end else if (header) begin
      beats_left <= one_beat_packet ? 5'd0 : 5'(BURST_BEATS);
    end else if (sample_wanted) begin
      beats_left <= beats_left - 5'd1;
    end
  end

  // parser_rst rises at the third link edge after a reset pin falls, so the
  // parser may still commit packets whose last beat came after the fall. A
  // link reset alone therefore moves both pointers back to the commit pointer
  // of two edges earlier. That drops the packet in progress and the packets
  // committed since the fall, and keeps every packet that ended before it.
  logic [7:0] commit_pointer_last;
  logic [7:0] commit_pointer_kept;

  always_ff @(posedge link_clk) begin
    if (pointer_rst) begin
      write_pointer <= 8'd0;
    end else if (parser_rst) begin
      write_pointer <= commit_pointer_kept;
    end else if (write) begin
      write_pointer <= write_address + 8'd1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (pointer_rst) begin
      commit_pointer <= 8'd0;
    end else if (parser_rst) begin
      commit_pointer <= commit_pointer_kept;
    end else if (commit) begin
      commit_pointer <= write_address + 8'd1;
    end
  end

  always_ff @(posedge link_clk) begin
    if (pointer_rst) begin
      commit_pointer_last <= 8'd0;
      commit_pointer_kept <= 8'd0;
    end else if (parser_rst) begin
      commit_pointer_last <= commit_pointer_kept;
    end else begin
      commit_pointer_last <= commit_pointer;
      commit_pointer_kept <= commit_pointer_last;
    end
  end

  assign buffer_write[0] = write & ~write_address[6];
  assign buffer_write[1] = write & write_address[6];
  assign buffer_address = write_address[5:0];
  assign buffer_data = beat;

  // Published packet count. A commit waits two cycles, and a parser reset in
  // either of them cancels it together with the pointers above. By the time
  // the count moves, the last beat has been in the macro for a cycle.
  logic [1:0] commit_waiting;
  logic       commit_kept;
  logic [7:0] packet_count;

  assign commit_kept = commit_waiting[1] & ~parser_rst;

  always_ff @(posedge link_clk) begin
    if (pointer_rst | parser_rst) begin
      commit_waiting <= 2'b00;
    end else begin
      commit_waiting <= {commit_waiting[0], commit};
    end
  end

  always_ff @(posedge link_clk) begin
    if (pointer_rst) begin
      packet_count <= 8'd0;
      commit_gray <= 8'd0;
    end else begin
      packet_count <= packet_count + {7'd0, commit_kept};
      commit_gray <= packet_count ^ (packet_count >> 1);
    end
  end

  // Read pointer from the core
  logic [7:0] free_sync;
  logic [7:0] free_pointer;

  seg_sync #(
    .WIDTH(8)
  ) u_free_sync (
    .clk(link_clk),
    .d(free_gray),
    .q(free_sync)
  );

  always_ff @(posedge link_clk) begin
    if (pointer_rst) begin
      free_pointer <= 8'd0;
    end else begin
      free_pointer <= gray_to_binary(free_sync);
    end
  end

  // After a core reset the port stays closed until both pointers agree
  logic pointers_agree;

  always_ff @(posedge link_clk) begin
    if (pointer_rst) begin
      pointers_agree <= 1'b0;
    end else if (free_pointer == write_pointer) begin
      pointers_agree <= 1'b1;
    end
  end

  // Space check. The beat in the port register, a beat that may be taken now
  // and one that the next cycle may take must all fit behind the write pointer.
  logic [8:0] occupied;
  logic [8:0] claimed;

  assign occupied = {1'b0, write_pointer - free_pointer};
  assign claimed = occupied + {8'd0, beat_valid} + {8'd0, in_ready_q} + 9'd1;

  always_ff @(posedge link_clk) begin
    if (parser_rst) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= pointers_agree & (claimed <= 9'(BUFFER_BEATS));
    end
  end

endmodule
