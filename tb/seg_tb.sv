`timescale 1ns/1ps

// Budgerigar-SEG top-level testbench
module seg_tb;

  // The reset pins are synchronised, so in_ready may fall up to 16 ns and
  // ev_valid up to 8 ns after a pin falls. From then on both must stay low
  // until the pin rises.
  localparam real IN_READY_FALL_NS = 16.0;
  localparam real EV_VALID_FALL_NS = 8.0;

  localparam longint LINK_PERIOD_PS = 4000;
  localparam longint DRIVE_DELAY_PS = 1000;
  localparam longint EDGE_CLEARANCE_PS = 20;
  localparam int START_RESET_CYCLES = 8;
  localparam int HOLD_BLOCKED_CYCLES = 2000;
  localparam int QUIET_CYCLES = 4000;
  localparam int END_QUIET_CYCLES = 3000;
  localparam real STALL_NS = 30000.0;
  localparam int STEADY_BURSTS = 32;
  localparam int MAX_PRINTED = 20;
  localparam int MAX_FAULTS = 200;

  localparam int BUFFER_BEATS = 128;
  localparam int FIFO_ENTRIES = 256;
  localparam int BURST_CREDITS = 33;
  localparam int BURST_BEATS = 16;

  // A burst held only by the output credits reads its first beats in the
  // third core cycle after the record that completes its credits is taken.
  // in_ready must then rise by the sixth link edge after that cycle ends.
  localparam int START_AFTER_CREDIT_CYCLES = 3;
  localparam int IN_READY_RISE_EDGES = 6;

  // Run options
  string case_name;
  string ready_mode;
  int seed;
  int idle_percent;
  real period_ns;

  // Ports
  logic clk;
  logic rst_n;
  logic link_clk;
  logic link_rst_n;
  logic in_valid;
  logic in_ready;
  logic [63:0] in_data;
  logic ev_valid;
  logic ev_ready;
  logic [127:0] ev_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  seg_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Stimulus and expected records
  byte stimulus_kind[$];
  logic [63:0] stimulus_value[$];
  int stimulus_wait_target[$];
  logic [127:0] expected[$];
  int segment_base[$];
  int segment_length[$];
  int packet_records[$];
  int packet_base[$];
  int packet_count[$];
  string tokens[$];
  int stimulus_beats;
  int stimulus_resets;
  int stimulus_waits;
  int interruptions;

  // Random streams
  localparam int STREAM_IDLE = 0;
  localparam int STREAM_RESET = 1;
  localparam int STREAM_READY = 2;
  localparam int STREAM_HOLD = 3;
  logic [31:0] random_state [4];

  // Clock timing
  longint core_period_ps;
  longint core_high_ps;
  longint core_phase_ps;
  longint link_phase_ps;
  longint last_link_edge_ps;

  // Shared state
  bit finished;
  int faults;
  longint core_cycle;
  int segment;
  int received_in_segment;
  int received_total;
  int beats_taken;
  int bursts_taken;
  int resets_applied;
  longint burst_start_cycle[$];
  longint last_record_cycle;
  real last_progress_ns;
  real link_fall_ns;
  real core_fall_ns;
  bit monitor_active;
  bit stall_pending;
  logic [127:0] stalled_data;
  bit driver_waiting;
  bit driver_done;
  bit hold_released;
  longint hold_until_cycle;
  int hold_count;
  int blocked_cycles;
  bit throughput_valid;
  int credit_record;
  int credit_segment;
  int rise_checks;

  // Packets committed since the core reset, as the framing rules give them
  byte held_kind[$];
  int held_length[$];
  int partial_beats;

  // Reporting
  task automatic fault(input string message, input bit always_print = 1'b0);
    if (finished)
      return;
    faults++;
    if (faults <= MAX_PRINTED || always_print)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (faults == MAX_PRINTED + 1)
      $display("further errors are counted but not printed");
    if (faults >= MAX_FAULTS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    if (hold_count > 0 && rise_checks == 0)
      fault("in_ready timing was judged at none of the stalls");
    finished = 1'b1;
    if (throughput_valid && faults == 0)
      report_throughput();
    $display("summary: case %s, %0d beats taken, %0d records received, %0d resets, %0d ev_ready holds, %0d faults",
             case_name, beats_taken, received_total, resets_applied, hold_count, faults);
    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d faults in case %s", faults, case_name);
    end
    $finish;
  endtask

  function automatic string describe(input logic [127:0] record);
    if (record[127:126] == 2'b00)
      return $sformatf("event well %0d length %0d seq %0d", record[124:113], record[112:103], record[15:0]);
    if (record[127:126] == 2'b01)
      return $sformatf("config op %0d addr %02h data %04h seq %0d", record[125:124], record[119:112],
                       record[111:96], record[15:0]);
    return $sformatf("kind %0d seq %0d", record[127:126], record[15:0]);
  endfunction

  // Random numbers
  function automatic int unsigned draw(input int stream, input int unsigned range);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state % range;
  endfunction

  function automatic logic [63:0] garbage_beat();
    return {draw(STREAM_IDLE, 32'hffffffff), draw(STREAM_IDLE, 32'hffffffff)};
  endfunction

  // Case files
  function automatic void split_line(input string line);
    string word;
    tokens.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (word.len() > 0)
          tokens.push_back(word);
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0)
      tokens.push_back(word);
  endfunction

  function automatic bit parse_hex(input string text, input int digits, output logic [127:0] value);
    int nibble;
    value = '0;
    if (text.len() != digits)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] >= "0" && text[i] <= "9")
        nibble = text[i] - "0";
      else if (text[i] >= "a" && text[i] <= "f")
        nibble = text[i] - "a" + 10;
      else if (text[i] >= "A" && text[i] <= "F")
        nibble = text[i] - "A" + 10;
      else
        return 0;
      value = {value[123:0], nibble[3:0]};
    end
    return 1;
  endfunction

  function automatic bit parse_count(input string text, output int value);
    value = 0;
    if (text.len() == 0 || text.len() > 7)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return 0;
      value = value * 10 + (text[i] - "0");
    end
    return 1;
  endfunction

  task automatic read_stimulus(input string path);
    int file;
    int line_number;
    int count;
    string line;
    logic [127:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fault($sformatf("cannot open %s", path));
      finish_run();
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0 || tokens[0][0] == "#")
        continue;
      if (tokens[0] == "B" && tokens.size() == 2 && parse_hex(tokens[1], 16, value)) begin
        stimulus_kind.push_back("B");
        stimulus_value.push_back(value[63:0]);
        stimulus_beats++;
        if (value[63] && value[62:60] != 3'd0)
          interruptions++;
      end else if (tokens[0] == "W" && tokens.size() == 1) begin
        stimulus_kind.push_back("W");
        stimulus_value.push_back('0);
        stimulus_waits++;
      end else if ((tokens[0] == "G" || tokens[0] == "L" || tokens[0] == "C" || tokens[0] == "A" ||
                    tokens[0] == "F") &&
                   tokens.size() == 2 && parse_count(tokens[1], count)) begin
        stimulus_kind.push_back(tokens[0][0]);
        stimulus_value.push_back(64'(count));
        if (tokens[0] == "G")
          interruptions++;
        else
          stimulus_resets++;
      end else begin
        fault($sformatf("%s line %0d not understood: %s", path, line_number, line));
        finish_run();
      end
    end
    $fclose(file);
  endtask

  task automatic read_expected(input string path);
    int file;
    int line_number;
    int packet_mark;
    string line;
    logic [127:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fault($sformatf("cannot open %s", path));
      finish_run();
    end
    line_number = 0;
    segment_base.push_back(0);
    packet_base.push_back(0);
    packet_mark = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      split_line(line);
      if (tokens.size() == 0 || tokens[0][0] == "#")
        continue;
      if (tokens[0] == "E" && tokens.size() == 2 && parse_hex(tokens[1], 32, value)) begin
        expected.push_back(value);
      end else if (tokens[0] == "P" && tokens.size() == 1) begin
        packet_records.push_back(expected.size() - packet_mark);
        packet_mark = expected.size();
      end else if (tokens[0] == "R" && tokens.size() == 1 && expected.size() == packet_mark) begin
        segment_length.push_back(expected.size() - segment_base[$]);
        segment_base.push_back(expected.size());
        packet_count.push_back(packet_records.size() - packet_base[$]);
        packet_base.push_back(packet_records.size());
      end else begin
        fault($sformatf("%s line %0d not understood: %s", path, line_number, line));
        finish_run();
      end
    end
    if (expected.size() != packet_mark) begin
      fault($sformatf("%s ends with records of no packet", path));
      finish_run();
    end
    segment_length.push_back(expected.size() - segment_base[$]);
    packet_count.push_back(packet_records.size() - packet_base[$]);
    $fclose(file);
  endtask

  // A wait with no beat after it before the next core reset drains the whole
  // segment. Any other wait lasts until the event stream has been quiet.
  task automatic plan_waits();
    int core_resets;
    int item;
    core_resets = 0;
    for (int i = 0; i < stimulus_kind.size(); i++) begin
      if (stimulus_kind[i] == "C" || stimulus_kind[i] == "A")
        core_resets++;
      stimulus_wait_target.push_back(-1);
      if (stimulus_kind[i] == "W") begin
        item = i + 1;
        while (item < stimulus_kind.size() && stimulus_kind[item] != "B" && stimulus_kind[item] != "C" &&
               stimulus_kind[item] != "A")
          item++;
        if (item == stimulus_kind.size() || stimulus_kind[item] != "B")
          stimulus_wait_target[i] = segment_length[core_resets];
      end
    end
    if (core_resets != segment_length.size() - 1) begin
      fault($sformatf("%0d core resets in the stimulus but %0d boundaries in the expected records",
                      core_resets, segment_length.size() - 1));
      finish_run();
    end
  endtask

  // Clocks
  task automatic run_core_clock();
    #(core_phase_ps / 1000.0);
    forever begin
      clk = 1'b1;
      #(core_high_ps / 1000.0);
      clk = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  endtask

  task automatic run_link_clock();
    #(link_phase_ps / 1000.0);
    forever begin
      link_clk = 1'b1;
      last_link_edge_ps = longint'($realtime * 1000.0);
      #(LINK_PERIOD_PS / 2000.0);
      link_clk = 1'b0;
      #(LINK_PERIOD_PS / 2000.0);
    end
  endtask

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic bit near_edges(input longint time_ps);
    longint core_offset;
    longint link_offset;
    core_offset = (time_ps - core_phase_ps) % core_period_ps;
    link_offset = (time_ps - link_phase_ps) % (LINK_PERIOD_PS / 2);
    return core_offset < EDGE_CLEARANCE_PS || core_offset > core_period_ps - EDGE_CLEARANCE_PS ||
           link_offset < EDGE_CLEARANCE_PS || link_offset > LINK_PERIOD_PS / 2 - EDGE_CLEARANCE_PS;
  endfunction

  task automatic wait_until_ps(input longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now)
      #((time_ps - now) / 1000.0);
  endtask

  // Resets
  // A reset starts up to three link cycles after the last beat, at a random
  // phase of both clocks, so that over a run it meets every cycle of the
  // pointer crossings. Neither edge of a reset lands on a clock edge.
  function automatic longint reset_start_ps(input longint after_ps, input int cycles);
    longint start;
    for (int attempt = 0; attempt < 100; attempt++) begin
      start = last_link_edge_ps + LINK_PERIOD_PS * draw(STREAM_RESET, 4) + 50 + draw(STREAM_RESET, 3900);
      while (start <= after_ps)
        start += LINK_PERIOD_PS;
      if (!near_edges(start) && !near_edges(start + LINK_PERIOD_PS * cycles))
        return start;
    end
    return start;
  endfunction

  task automatic core_reset_falls();
    $display("core reset %0d at %0.3f ns: %0d of %0d records of the segment received", segment,
             $realtime, received_in_segment, segment_length[segment]);
    check_packet_count();
    held_kind.delete();
    held_length.delete();
    partial_beats = 0;
    segment++;
    received_in_segment = 0;
    monitor_active = 1'b0;
    stall_pending = 1'b0;
    ev_ready = 1'b0;
    core_fall_ns = $realtime;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_rises();
    rst_n = 1'b1;
    ev_ready = 1'b1;
    monitor_active = 1'b1;
    hold_released = 1'b0;
  endtask

  task automatic apply_reset(input byte kind, input int cycles, input int next_item, input bit at_edge);
    longint start;
    longint edge_ps;
    string label;
    edge_ps = now_ps();
    start = reset_start_ps(edge_ps, cycles);
    if (at_edge && start > edge_ps + DRIVE_DELAY_PS) begin
      #(DRIVE_DELAY_PS / 1000.0);
      in_valid = 1'b0;
    end
    wait_until_ps(start);
    in_valid = 1'b0;
    in_data = garbage_beat();
    label = kind == "L" ? "link" : kind == "C" ? "core" : "link and core";
    $display("%s reset of %0d link cycles at %0.3f ns, %0d ps after a link edge and %0d ps after a core edge",
             label, cycles, $realtime,
             (start - link_phase_ps) % LINK_PERIOD_PS, (start - core_phase_ps) % core_period_ps);
    if (kind == "L" || kind == "A") begin
      link_fall_ns = $realtime;
      link_rst_n = 1'b0;
      partial_beats = 0;
    end
    if (kind == "C" || kind == "A")
      core_reset_falls();
    resets_applied++;
    last_progress_ns = $realtime;
    wait_until_ps(start + LINK_PERIOD_PS * cycles);

    // The next beat is offered from the first link cycle after the reset.
    if (next_item < stimulus_kind.size() && stimulus_kind[next_item] == "B") begin
      in_valid = 1'b1;
      in_data = stimulus_value[next_item];
    end
    if (kind == "L" || kind == "A")
      link_rst_n = 1'b1;
    if (kind == "C" || kind == "A")
      core_reset_rises();
    last_progress_ns = $realtime;
  endtask

  // Link reset while the sender streams. The pin falls at a random phase of
  // the link cycle that ends at the edge where the next beat can be taken, and
  // in_valid stays high until the reset ends. Every beat taken from then on is
  // taken after the fall, so its packet is lost. Like a host that follows the
  // interface, the driver then sends the packet in progress at the fall again,
  // and the beats after this item, so each packet must be carried out once.
  task automatic stream_into_reset(input int item, input int cycles, output bit at_edge);
    longint start;
    int next;
    int first;
    int taken_after;
    for (int attempt = 0; attempt < 100; attempt++) begin
      start = last_link_edge_ps + 50 + draw(STREAM_RESET, 3900);
      if (!near_edges(start) && !near_edges(start + LINK_PERIOD_PS * cycles))
        break;
    end
    if (start <= now_ps())
      fault("link reset while streaming planned in the past");
    if (item == 0 || item + 1 >= stimulus_kind.size() || stimulus_kind[item - 1] != "B" ||
        stimulus_kind[item + 1] != "B") begin
      fault("link reset while streaming must stand between two beats");
      finish_run();
    end
    first = item;
    if (!stimulus_value[item + 1][63]) begin
      first = item - 1;
      while (first > 0 && stimulus_kind[first] == "B" && !stimulus_value[first][63])
        first--;
      if (stimulus_kind[first] != "B" || !stimulus_value[first][63]) begin
        fault("link reset while streaming inside a packet with no header");
        finish_run();
      end
    end

    fork
      begin
        wait_until_ps(start);
        $display("link reset of %0d link cycles while streaming at %0.3f ns, %0d ps after a link edge",
                 cycles, $realtime, (start - link_phase_ps) % LINK_PERIOD_PS);
        link_fall_ns = $realtime;
        link_rst_n = 1'b0;
        partial_beats = 0;
        wait_until_ps(start + LINK_PERIOD_PS * cycles);
        link_rst_n = 1'b1;
      end
    join_none

    // Stream until in_ready falls after the fall
    next = item + 1;
    taken_after = 0;
    in_valid = 1'b1;
    forever begin
      #(DRIVE_DELAY_PS / 1000.0);
      in_data = stimulus_value[next];
      @(posedge link_clk);
      if (in_ready && link_rst_n) begin
        fault("link reset while streaming did not fall before the next edge");
        break;
      end
      if (!in_ready)
        break;
      taken_after++;
      next++;
      if (next >= stimulus_kind.size() || stimulus_kind[next] != "B") begin
        fault("stream ran out of beats before in_ready fell");
        break;
      end
    end
    $display("%0d beats taken after the link reset fell", taken_after);
    resets_applied++;
    last_progress_ns = $realtime;
    wait (link_rst_n);

    // The packet in progress at the fall, sent again
    at_edge = 1'b0;
    in_valid = 1'b1;
    in_data = stimulus_value[first == item ? item + 1 : first];
    for (int again = first; again < item; again++) begin
      if (at_edge)
        #(DRIVE_DELAY_PS / 1000.0);
      offer_beat(stimulus_value[again], 1'b0);
      at_edge = 1'b1;
    end
    last_progress_ns = $realtime;
  endtask

  // Packets by the framing rules. A reserved header is a one-beat packet
  // that the block drops without a response, so the expected records do not
  // mark it.
  task automatic frame_beat(input logic [63:0] beat);
    if (beat[63]) begin
      partial_beats = 0;
      if (beat[62:60] == 3'd0) begin
        partial_beats = 1;
      end else begin
        held_kind.push_back(beat[62:60] <= 3'd2 ? "C" : "X");
        held_length.push_back(1);
      end
    end else if (partial_beats > 0) begin
      partial_beats++;
      if (partial_beats == BURST_BEATS + 1) begin
        held_kind.push_back("B");
        held_length.push_back(BURST_BEATS + 1);
        partial_beats = 0;
      end
    end
  endtask

  function automatic int marked_packets();
    int count;
    count = 0;
    foreach (held_kind[i])
      count += held_kind[i] != "X";
    return count;
  endfunction

  task automatic check_packet_count();
    if (marked_packets() != packet_count[segment])
      fault($sformatf("segment %0d: %0d packets committed, but the expected records give %0d", segment,
                      marked_packets(), packet_count[segment]));
  endtask

  // Burst buffer at a stall. By then every packet that the output credits
  // allow has been carried out, and the next one waits for credits with its
  // header read but still held. It, the packets behind it and the burst still
  // arriving must fill the buffer, because in_ready falls only once the buffer
  // is full.
  task automatic check_full_buffer();
    int credits;
    int packet;
    int marked;
    int held;
    credits = FIFO_ENTRIES + received_in_segment;
    packet = 0;
    marked = 0;
    while (packet < held_kind.size()) begin
      if (held_kind[packet] == "B" && credits < BURST_CREDITS)
        break;
      if (held_kind[packet] == "C" && credits < 1)
        break;
      if (held_kind[packet] != "X") begin
        if (marked >= packet_count[segment]) begin
          fault($sformatf("segment %0d: more packets taken than the expected records give", segment));
          return;
        end
        credits -= packet_records[packet_base[segment] + marked];
        marked++;
      end
      packet++;
    end
    held = partial_beats;
    for (int i = packet; i < held_kind.size(); i++)
      held += held_length[i];
    if (held != BUFFER_BEATS)
      fault($sformatf("in_ready low with %0d beats in the burst buffer behind %0d packets carried out, expected %0d",
                      held, packet, BUFFER_BEATS));
    else
      $display("burst buffer full with %0d beats behind %0d packets carried out, %0d credits left", held, packet,
               credits);
    if (packet < held_kind.size() && held_kind[packet] == "B") begin
      credit_record = received_in_segment + BURST_CREDITS - credits;
      credit_segment = segment;
    end else begin
      $display("no in_ready timing at this stall, because a configuration packet waits");
    end
  endtask

  // in_ready after a stall
  task automatic watch_in_ready_rise();
    real taken_ns;
    int watched_segment;
    taken_ns = $realtime;
    watched_segment = segment;
    #(START_AFTER_CREDIT_CYCLES * period_ns);
    for (int edges = 1; edges <= IN_READY_RISE_EDGES; edges++) begin
      @(posedge link_clk);
      @(negedge link_clk);
      if (segment != watched_segment || link_fall_ns > taken_ns || !link_rst_n || !rst_n) begin
        $display("in_ready timing after the record at %0.3f ns not judged, because a reset came first", taken_ns);
        return;
      end
      if (in_ready) begin
        rise_checks++;
        $display("in_ready high %0d link edges after the start of the burst that waited for credits", edges);
        return;
      end
    end
    fault($sformatf("in_ready still low %0d link edges after the start of the burst that the record at %0.3f ns let go",
                    IN_READY_RISE_EDGES, taken_ns));
  endtask

  // Driver
  task automatic offer_beat(input logic [63:0] beat, input bit idle_allowed);
    in_valid = 1'b1;
    in_data = beat;
    forever begin
      @(posedge link_clk);
      if (in_ready)
        break;
      if (idle_allowed && draw(STREAM_IDLE, 200) < idle_percent) begin
        #(DRIVE_DELAY_PS / 1000.0);
        in_valid = 1'b0;
        in_data = garbage_beat();
        @(posedge link_clk);
        #(DRIVE_DELAY_PS / 1000.0);
        in_valid = 1'b1;
        in_data = beat;
      end
    end
    beats_taken++;
    last_progress_ns = $realtime;
    frame_beat(beat);
    if (beat[63] && beat[62:60] == 3'd0) begin
      burst_start_cycle.push_back(core_cycle);
      bursts_taken++;
    end
  endtask

  task automatic idle_link_cycles(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge link_clk);
      #(DRIVE_DELAY_PS / 1000.0);
      in_data = garbage_beat();
    end
  endtask

  task automatic run_stimulus();
    bit at_edge;
    bit first_access;
    longint quiet_from;
    at_edge = 1'b0;
    first_access = 1'b1;
    for (int item = 0; item < stimulus_kind.size(); item++) begin
      if (stimulus_kind[item] == "B") begin
        if (at_edge)
          #(DRIVE_DELAY_PS / 1000.0);
        if (!first_access && idle_percent > 0 && draw(STREAM_IDLE, 100) < idle_percent) begin
          in_valid = 1'b0;
          idle_link_cycles(1 + draw(STREAM_IDLE, 4));
        end
        offer_beat(stimulus_value[item], idle_percent > 0);
        at_edge = 1'b1;
        first_access = 1'b0;
      end else if (stimulus_kind[item] == "G") begin
        if (at_edge)
          #(DRIVE_DELAY_PS / 1000.0);
        in_valid = 1'b0;
        in_data = garbage_beat();
        idle_link_cycles(int'(stimulus_value[item]));
        at_edge = 1'b0;
      end else if (stimulus_kind[item] == "W") begin
        if (at_edge)
          #(DRIVE_DELAY_PS / 1000.0);
        in_valid = 1'b0;
        driver_waiting = 1'b1;
        quiet_from = core_cycle;
        forever begin
          @(posedge link_clk);
          if (stimulus_wait_target[item] >= 0 && received_in_segment >= stimulus_wait_target[item])
            break;
          if (stimulus_wait_target[item] < 0 && core_cycle - last_record_cycle >= longint'(QUIET_CYCLES) &&
              core_cycle - quiet_from >= longint'(QUIET_CYCLES))
            break;
        end
        driver_waiting = 1'b0;
        last_progress_ns = $realtime;
        at_edge = 1'b1;
      end else if (stimulus_kind[item] == "F") begin
        stream_into_reset(item, int'(stimulus_value[item]), at_edge);
        first_access = 1'b1;
      end else begin
        apply_reset(stimulus_kind[item], int'(stimulus_value[item]), item + 1, at_edge);
        at_edge = 1'b0;
        first_access = 1'b1;
      end
    end
    if (at_edge)
      #(DRIVE_DELAY_PS / 1000.0);
    in_valid = 1'b0;
    driver_done = 1'b1;

    // Drain
    check_packet_count();
    while (received_in_segment < segment_length[segment])
      @(posedge clk);
    repeat (END_QUIET_CYCLES)
      @(posedge clk);
    finish_run();
  endtask

  // Link checks
  always @(posedge link_clk) begin
    if (!link_rst_n && $realtime - link_fall_ns > IN_READY_FALL_NS && in_ready)
      fault("in_ready high during the link reset");
    if (!rst_n && $realtime - core_fall_ns > IN_READY_FALL_NS && in_ready)
      fault("in_ready high during the core reset");
    if (in_valid && !in_ready)
      blocked_cycles++;
    else
      blocked_cycles = 0;
  end

  // Event monitor
  task automatic take_record(input logic [127:0] record);
    logic [127:0] wanted;
    last_record_cycle = core_cycle;
    last_progress_ns = $realtime;
    if (received_in_segment >= segment_length[segment]) begin
      fault($sformatf("segment %0d: record %0d not expected, received %032h (%s)", segment,
                      received_in_segment, record, describe(record)));
    end else begin
      wanted = expected[segment_base[segment] + received_in_segment];
      if (record !== wanted)
        fault($sformatf("segment %0d record %0d: expected %032h (%s), received %032h (%s)", segment,
                        received_in_segment, wanted, describe(wanted), record, describe(record)));
    end
    received_in_segment++;
    received_total++;
  endtask

  // ev_ready is held low until the input stalls. No burst can start without
  // 33 free credits, so by then the event FIFO holds at least 224 records.
  task automatic update_hold();
    if (!hold_released) begin
      if (driver_waiting || driver_done) begin
        hold_released = 1'b1;
        hold_until_cycle = core_cycle;
      end else if (blocked_cycles >= HOLD_BLOCKED_CYCLES) begin
        if (!ev_valid)
          fault($sformatf("in_ready low for %0d link cycles with no record offered", blocked_cycles));
        check_full_buffer();
        hold_count++;
        $display("ev_ready released at %0.3f ns after the input stalled: %0d beats taken, %0d records received",
                 $realtime, beats_taken, received_total);
        hold_released = 1'b1;
        hold_until_cycle = core_cycle + 40 + draw(STREAM_HOLD, 120);
      end
    end else if (core_cycle >= hold_until_cycle && !driver_waiting && !driver_done) begin
      $display("ev_ready held low from %0.3f ns: %0d beats taken, %0d records received", $realtime, beats_taken,
               received_total);
      hold_released = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n && $realtime - core_fall_ns > EV_VALID_FALL_NS && ev_valid)
      fault("ev_valid high during the core reset");
    if (monitor_active) begin
      if (stall_pending && !ev_valid)
        fault($sformatf("ev_valid fell before record %032h was taken", stalled_data));
      else if (stall_pending && ev_data !== stalled_data)
        fault($sformatf("ev_data changed from %032h to %032h before it was taken", stalled_data, ev_data));
      if (ev_valid && ev_ready) begin
        take_record(ev_data);
        if (segment == credit_segment && received_in_segment == credit_record) begin
          credit_record = -1;
          fork
            watch_in_ready_rise();
          join_none
        end
      end
      stall_pending = ev_valid && !ev_ready;
      stalled_data = ev_data;
      if (ready_mode == "hold")
        update_hold();
    end

    #(period_ns * 0.25);
    if (!monitor_active)
      ev_ready = 1'b0;
    else if (ready_mode == "drops")
      ev_ready = !ev_ready || draw(STREAM_READY, 8) != 0;
    else if (ready_mode == "hold")
      ev_ready = hold_released;
    else
      ev_ready = 1'b1;
  end

  // Watchdog
  task automatic run_watchdog(input real limit_ns);
    forever begin
      #1000.0;
      if ($realtime - last_progress_ns > STALL_NS) begin
        fault($sformatf("watchdog: no beat taken and no record received for %0.0f ns (%0d beats, %0d records)",
                        STALL_NS, beats_taken, received_total), 1'b1);
        finish_run();
      end
      if ($realtime > limit_ns) begin
        fault($sformatf("watchdog: run longer than %0.0f ns", limit_ns), 1'b1);
        finish_run();
      end
    end
  endtask

  // A header is taken on a link edge, so each take time carries up to 3.6
  // core cycles of quantisation. The rate is the least-squares slope over every
  // steady-state burst, and a slope within 0.01 cycles of an integer counts as
  // that integer before it is rounded up.
  task automatic report_throughput();
    int count;
    real mean_index;
    real mean_cycle;
    real covariance;
    real variance;
    real slope;
    if (bursts_taken <= STEADY_BURSTS + 1)
      return;
    count = bursts_taken - STEADY_BURSTS;
    mean_index = 0.0;
    mean_cycle = 0.0;
    for (int burst = STEADY_BURSTS; burst < bursts_taken; burst++) begin
      mean_index += real'(burst) / count;
      mean_cycle += real'(burst_start_cycle[burst]) / count;
    end
    covariance = 0.0;
    variance = 0.0;
    for (int burst = STEADY_BURSTS; burst < bursts_taken; burst++) begin
      covariance += (real'(burst) - mean_index) * (real'(burst_start_cycle[burst]) - mean_cycle);
      variance += (real'(burst) - mean_index) * (real'(burst) - mean_index);
    end
    slope = covariance / variance;
    $display("steady state: %0d bursts, %0d core cycles from the first to the last, %0.4f cycles per burst",
             count, burst_start_cycle[bursts_taken - 1] - burst_start_cycle[STEADY_BURSTS], slope);
    $display("FIGURE burst_cycles %0d", $rtoi($ceil(slope - 0.01)));
  endtask

  // Start
  initial begin
    real limit_ns;
    clk = 1'b0;
    link_clk = 1'b0;
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    ev_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    finished = 1'b0;
    faults = 0;
    core_cycle = 0;
    segment = 0;
    received_in_segment = 0;
    received_total = 0;
    beats_taken = 0;
    bursts_taken = 0;
    resets_applied = 0;
    last_record_cycle = 0;
    last_progress_ns = 0.0;
    link_fall_ns = 0.0;
    core_fall_ns = 0.0;
    monitor_active = 1'b0;
    stall_pending = 1'b0;
    stalled_data = '0;
    driver_waiting = 1'b0;
    driver_done = 1'b0;
    hold_released = 1'b0;
    hold_until_cycle = 0;
    hold_count = 0;
    blocked_cycles = 0;
    credit_record = -1;
    credit_segment = -1;
    rise_checks = 0;
    partial_beats = 0;
    stimulus_beats = 0;
    stimulus_resets = 0;
    stimulus_waits = 0;
    interruptions = 0;
    last_link_edge_ps = 0;

    // Options
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
      fault("no +case given");
      finish_run();
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("ready=%s", ready_mode))
      ready_mode = "high";
    if (!$value$plusargs("idle=%d", idle_percent))
      idle_percent = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (ready_mode != "high" && ready_mode != "drops" && ready_mode != "hold") begin
      fault($sformatf("unknown +ready=%s", ready_mode));
      finish_run();
    end
    if (period_ns < 0.1 || period_ns > 100.0 || idle_percent < 0 || idle_percent > 90) begin
      fault("+period_ns or +idle out of range");
      finish_run();
    end
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = 32'h9e3779b9 * (seed + 1) ^ (32'h85ebca6b * (stream + 1));
      if (random_state[stream] == 0)
        random_state[stream] = 1;
      repeat (8)
        void'(draw(stream, 2));
    end

    // Cases
    read_stimulus({"tests/cases/", case_name, ".stim"});
    read_expected({"tests/cases/", case_name, ".exp"});
    plan_waits();

    // The burst rate is measured only on back-to-back bursts at full rate
    throughput_valid = ready_mode == "high" && idle_percent == 0 && interruptions == 0 && stimulus_resets == 0;

    // Clocks with a link phase that differs from seed to seed
    core_period_ps = longint'(period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_phase_ps = core_period_ps - core_high_ps;
    link_phase_ps = 317 + draw(STREAM_RESET, 3400);
    $display("case %s: %0d items, %0d beats, %0d resets, %0d records in %0d segments", case_name,
             stimulus_kind.size(), stimulus_beats, stimulus_resets, expected.size(), segment_length.size());
    $display("seed %0d, ev_ready %s, idle %0d%%, clk %0d ps, link_clk phase %0d ps", seed, ready_mode,
             idle_percent, core_period_ps, link_phase_ps);
    limit_ns = 40000.0 + 100.0 * stimulus_beats + 10000.0 * stimulus_resets + 10000.0 * stimulus_waits;
    if (ready_mode == "hold")
      limit_ns = limit_ns * 2.0;
    fork
      run_core_clock();
      run_link_clock();
      run_watchdog(limit_ns);
    join_none

    // Both resets fall together from the state that the block powered up in,
    // for exactly the specification's minimum length.
    begin : start_reset
      longint start;
      start = 2000 + draw(STREAM_RESET, 6000);
      while (near_edges(start) || near_edges(start + LINK_PERIOD_PS * START_RESET_CYCLES))
        start += 7;
      wait_until_ps(start);
      link_fall_ns = $realtime;
      core_fall_ns = $realtime;
      link_rst_n = 1'b0;
      rst_n = 1'b0;
      wait_until_ps(start + LINK_PERIOD_PS * START_RESET_CYCLES);
      if (stimulus_kind.size() > 0 && stimulus_kind[0] == "B") begin
        in_valid = 1'b1;
        in_data = stimulus_value[0];
      end
      link_rst_n = 1'b1;
      core_reset_rises();
      last_progress_ns = $realtime;
    end
    run_stimulus();
  end

endmodule
