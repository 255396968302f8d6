diff -ruN -x __pycache__ -x tests a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+case=reset_link +seed=3 +idle=20",
       "+case=reset_link +ready=drops +seed=8",
       "+case=reset_core +seed=4",
-      "+case=reset_core +ready=drops +seed=5",
+      "+case=reset_core,status +ready=drops +seed=5",
       "+case=reset_core +ready=hold +seed=9",
       "+case=backpressure +ready=hold"
     ]
diff -ruN -x __pycache__ -x tests a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -653,7 +653,117 @@
     return stimulus
 
 
-BUILDERS = [workload, hazards, limits, reset_link, reset_core, backpressure]
+def status():
+    rng = random.Random(7007)
+    stimulus = Stimulus("status", [
+        "The STATUS register and the identity of release 1.2, between bursts of four",
+        "wells. Reads and writes of 0x00 to 0x06 leave BAD_ADDRESS clear, and a read",
+        "or a write of an address with no register sets it: 0x07, 0xFF and each of",
+        "the address bits 3 to 7 alone. A write to STATUS with data bit 0 clear leaves",
+        "the flag set, and one with bit 0 set clears it and answers 0. A write of 1 to",
+        "an unused address sets the flag. Core resets come with the flag set, once",
+        "with records in flight and once after a drain, and the flag reads 0 after",
+        "each.",
+    ])
+    wells = [0x300, 0x301, 0x302, 0x303]
+    sources = {well: Pore(rng) for well in wells}
+
+    def burst(well):
+        stimulus.burst(well, sources[well].take())
+
+    def traffic(rounds=1):
+        for _ in range(rounds):
+            for well in wells:
+                burst(well)
+
+    stimulus.comment("identity and a clear flag after the reset")
+    stimulus.read(model.REG_ID)
+    stimulus.read(model.REG_STATUS)
+    traffic()
+
+    stimulus.comment("reads and writes of 0x00 to 0x06 leave the flag clear")
+    for address in range(model.REG_STATUS + 1):
+        stimulus.read(address)
+    stimulus.write(model.REG_ID, 0x1234)
+    for address in (model.REG_SHORT_THRESH, model.REG_LONG_THRESH, model.REG_PEAK_HEIGHT, model.REG_SCALE_INIT):
+        stimulus.write(address, model.RESET_VALUE[address])
+    stimulus.write(model.REG_BURST_COUNT, 0x0055)
+    stimulus.write(model.REG_STATUS, 0x0000)
+    stimulus.write(model.REG_STATUS, 0x0001)
+    stimulus.read(model.REG_STATUS)
+    traffic()
+
+    stimulus.comment("a read of 0x07 between bursts sets the flag")
+    burst(wells[0])
+    stimulus.read(0x07)
+    burst(wells[1])
+    stimulus.read(model.REG_STATUS)
+
+    stimulus.comment("a write with data bit 0 clear and packets to the registers leave it set")
+    stimulus.write(model.REG_STATUS, 0xFFFE)
+    stimulus.read(model.REG_ID)
+    stimulus.write(model.REG_PEAK_HEIGHT, model.RESET_VALUE[model.REG_PEAK_HEIGHT])
+    stimulus.read(model.REG_STATUS)
+    traffic()
+
+    stimulus.comment("a write with data bit 0 set clears it and answers 0")
+    stimulus.write(model.REG_STATUS, 0x0001)
+    stimulus.read(model.REG_STATUS)
+
+    stimulus.comment("a write to 0xFF between bursts sets the flag and is otherwise ignored")
+    burst(wells[2])
+    stimulus.write(0xFF, 0xFFFF)
+    burst(wells[3])
+    stimulus.read(0xFF)
+    stimulus.read(model.REG_STATUS)
+    stimulus.write(model.REG_STATUS, 0xFFFF)
+    stimulus.read(model.REG_STATUS)
+
+    stimulus.comment("each address bit above the registers sets the flag alone")
+    for bit, address in enumerate((0x08, 0x10, 0x20, 0x40, 0x80)):
+        burst(wells[bit % len(wells)])
+        if bit % 2:
+            stimulus.write(address, 0x0000)
+        else:
+            stimulus.read(address)
+        stimulus.read(model.REG_STATUS)
+        stimulus.write(model.REG_STATUS, 0x0001)
+    traffic()
+
+    stimulus.comment("a write of 1 to an unused address, a drain, then a core reset with records in flight")
+    stimulus.write(0x80, 0x0001)
+    stimulus.read(model.REG_STATUS)
+    stimulus.wait()
+    traffic()
+    stimulus.core_reset()
+
+    stimulus.comment("the flag reads 0 after the reset, and the identity is unchanged")
+    stimulus.read(model.REG_STATUS)
+    stimulus.read(model.REG_ID)
+    traffic(2)
+
+    stimulus.comment("set again, then a core reset after a drain")
+    stimulus.read(0x7F)
+    traffic()
+    stimulus.read(model.REG_STATUS)
+    stimulus.wait()
+    stimulus.core_reset()
+    stimulus.read(model.REG_STATUS)
+    traffic()
+    stimulus.read(model.REG_BURST_COUNT)
+
+    # The flag as the model holds it at each core reset
+    tracker = model.Segmenter()
+    stimulus.flag_at_resets = []
+    for line in stimulus.lines:
+        if line[0] == "C":
+            stimulus.flag_at_resets.append(tracker.core.bad_address)
+        if line[0] != "#":
+            tracker.apply(line)
+    return stimulus
+
+
+BUILDERS = [workload, hazards, limits, reset_link, reset_core, backpressure, status]
 
 
 def render_all():
@@ -680,6 +790,16 @@
     assert rendered["backpressure"][3].read_credits is not None
     offsets = sorted(outcome[0] for sweep in stimulus.sweeps for outcome in sweep.outcomes)
     assert offsets == list(range(-12, 13)), offsets
+
+    status_case = rendered["status"]
+    responses = [model.decode_record(int(line[2:], 16)) for line in status_case[1].splitlines() if line[:2] == "E "]
+    flags = {fields["data"] for fields in responses if fields["kind"] == model.RECORD_CONFIG
+             and fields["address"] == model.REG_STATUS}
+    identities = {fields["data"] for fields in responses if fields["kind"] == model.RECORD_CONFIG
+                  and fields["address"] == model.REG_ID and fields["op"] == model.PACKET_READ}
+    assert flags == {0, 1}, flags
+    assert identities == {model.ID_VALUE}, identities
+    assert status_case[3].flag_at_resets == [1, 1], status_case[3].flag_at_resets
     return most, densest
 
 
diff -ruN -x __pycache__ -x tests a/model/seg_model.py b/model/seg_model.py
--- a/model/seg_model.py
+++ b/model/seg_model.py
@@ -38,7 +38,9 @@
 REG_PEAK_HEIGHT = 0x03
 REG_SCALE_INIT = 0x04
 REG_BURST_COUNT = 0x05
-ID_VALUE = 0x5E00 + LONG_WINDOW
+REG_STATUS = 0x06
+REVISION = 1
+ID_VALUE = 0x5E00 + 16 * REVISION + LONG_WINDOW
 WRITABLE_WIDTH = {
     REG_SHORT_THRESH: 9,
     REG_LONG_THRESH: 9,
@@ -358,6 +360,7 @@
         self.registers = dict(RESET_VALUE)
         self.sequence = 0
         self.burst_count = 0
+        self.bad_address = 0
 
     def number(self, record):
         record |= self.sequence
@@ -379,10 +382,16 @@
     def configure(self, op, address, data):
         if op == PACKET_WRITE and address in WRITABLE_WIDTH:
             self.registers[address] = data & ((1 << WRITABLE_WIDTH[address]) - 1)
+        if address > REG_STATUS:
+            self.bad_address = 1
+        elif op == PACKET_WRITE and address == REG_STATUS and data & 1:
+            self.bad_address = 0
         if address == REG_ID:
             value = ID_VALUE
         elif address == REG_BURST_COUNT:
             value = self.burst_count
+        elif address == REG_STATUS:
+            value = self.bad_address
         else:
             value = self.registers.get(address, 0)
         return config_record(op, address, value)
diff -ruN -x __pycache__ -x tests a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -241,17 +241,62 @@
     items = stimulus([read(0x00), read(0x01), read(0x05), read(0x42),
                       write(0x01, 0xFFFF), write(0x00, 0x1234), write(0x42, 7), read(0x01)])
     assert records(items) == [
-        response(2, 0x00, 0x5E05, 0),
+        response(2, 0x00, 0x5E15, 0),
         response(2, 0x01, 22, 1),
         response(2, 0x05, 0, 2),
         response(2, 0x42, 0, 3),
         response(1, 0x01, 0x1FF, 4),
-        response(1, 0x00, 0x5E05, 5),
+        response(1, 0x00, 0x5E15, 5),
         response(1, 0x42, 0, 6),
         response(2, 0x01, 0x1FF, 7),
     ]
 
 
+# STATUS and the identity of release 1.2
+
+def test_identity_carries_the_revision():
+    # 0x5E00 + 16 * revision 1 + LONG_WINDOW 5; release 1.1 read 0x5E05
+    assert records(stimulus([read(0x00)])) == [response(2, 0x00, 0x5E15, 0)]
+
+
+def test_status_is_set_by_a_read_of_an_unused_address():
+    items = stimulus([read(0x06), read(0x07), read(0x06)])
+    assert records(items) == [response(2, 0x06, 0, 0), response(2, 0x07, 0, 1), response(2, 0x06, 1, 2)]
+
+
+def test_status_is_set_by_a_write_to_an_unused_address():
+    # Data bit 0 set, but the address is not STATUS, so the write sets the flag.
+    items = stimulus([write(0xFF, 0x0001), read(0x06)])
+    assert records(items) == [response(1, 0xFF, 0, 0), response(2, 0x06, 1, 1)]
+
+
+def test_status_is_set_by_every_unused_address_and_by_no_register():
+    for address in range(0x100):
+        for packet in (read(address), write(address, 0x0000)):
+            found = records(stimulus([packet, read(0x06)]))
+            assert found[1] == response(2, 0x06, int(address >= 0x07), 1), (hex(address), hex(packet))
+
+
+def test_status_write_with_bit_0_set_clears_it():
+    # The write's response gives the value after the write.
+    items = stimulus([read(0x80), write(0x06, 0x0001), read(0x06), write(0x06, 0xFFFF)])
+    assert records(items) == [response(2, 0x80, 0, 0), response(1, 0x06, 0, 1), response(2, 0x06, 0, 2),
+                              response(1, 0x06, 0, 3)]
+
+
+def test_status_write_with_bit_0_clear_leaves_it():
+    items = stimulus([read(0x08), write(0x06, 0xFFFE), read(0x06), write(0x06, 0x0000)])
+    assert records(items) == [response(2, 0x08, 0, 0), response(1, 0x06, 1, 1), response(2, 0x06, 1, 2),
+                              response(1, 0x06, 1, 3)]
+
+
+def test_status_is_cleared_by_a_core_reset_only():
+    items = stimulus([read(0x10)]) + [("C", 8)] + stimulus([read(0x06)])
+    assert model.run(items) == [("E", response(2, 0x10, 0, 0)), ("R",), ("E", response(2, 0x06, 0, 0))]
+    items = stimulus([read(0x10)]) + [("L", 8)] + stimulus([read(0x06)])
+    assert records(items) == [response(2, 0x10, 0, 0), response(2, 0x06, 1, 1)]
+
+
 def test_framing_rules():
     burst = beats(6, [100] * 32 + [200] * 32)
     items = stimulus(burst[5:9], burst[:7], [(1 << 63) | (3 << 60)], burst[7:], burst, [read(0x05)])
diff -ruN -x __pycache__ -x tests a/rtl/seg_config.sv b/rtl/seg_config.sv
--- a/rtl/seg_config.sv
+++ b/rtl/seg_config.sv
@@ -31,7 +31,9 @@
   localparam logic [7:0] ADDRESS_PEAK_HEIGHT = 8'h03;
   localparam logic [7:0] ADDRESS_SCALE_INIT = 8'h04;
   localparam logic [7:0] ADDRESS_BURST_COUNT = 8'h05;
-  localparam logic [15:0] IDENTITY = 16'h5E00 + 16'(LONG_WINDOW);
+  localparam logic [7:0] ADDRESS_STATUS = 8'h06;
+  localparam int REVISION = 1;
+  localparam logic [15:0] IDENTITY = 16'h5E00 + 16'(16 * REVISION) + 16'(LONG_WINDOW);
 
   // Request register
   logic        operation_valid;
@@ -107,6 +109,21 @@
     end
   end
 
+  // STATUS flag, set by a packet to an address with no register
+  logic bad_address;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      bad_address <= 1'b0;
+    end else if (operation_valid) begin
+      if (operation_address > ADDRESS_STATUS) begin
+        bad_address <= 1'b1;
+      end else if (operation_write && operation_address == ADDRESS_STATUS && operation_data[0]) begin
+        bad_address <= 1'b0;
+      end
+    end
+  end
+
   // Response, read one cycle after the write so that it shows the new value
   logic [15:0] value;
 
@@ -118,6 +135,7 @@
       ADDRESS_PEAK_HEIGHT: value = {7'd0, peak_height};
       ADDRESS_SCALE_INIT: value = {5'd0, scale_init};
       ADDRESS_BURST_COUNT: value = burst_count;
+      ADDRESS_STATUS: value = {15'd0, bad_address};
       default: value = 16'd0;
     endcase
   end
diff -ruN -x __pycache__ -x tests a/tb/seg_tb.sv b/tb/seg_tb.sv
--- a/tb/seg_tb.sv
+++ b/tb/seg_tb.sv
@@ -16,6 +16,7 @@
   localparam int HOLD_BLOCKED_CYCLES = 2000;
   localparam int QUIET_CYCLES = 4000;
   localparam int END_QUIET_CYCLES = 3000;
+  localparam int JOIN_QUIET_LINK_CYCLES = 1000;
   localparam real STALL_NS = 30000.0;
   localparam int STEADY_BURSTS = 32;
   localparam int MAX_PRINTED = 20;
@@ -34,6 +35,7 @@
 
   // Run options
   string case_name;
+  string case_folder;
   string ready_mode;
   int seed;
   int idle_percent;
@@ -282,6 +284,13 @@
     $fclose(file);
   endtask
 
+  function automatic void end_segment();
+    segment_length.push_back(expected.size() - segment_base[$]);
+    segment_base.push_back(expected.size());
+    packet_count.push_back(packet_records.size() - packet_base[$]);
+    packet_base.push_back(packet_records.size());
+  endfunction
+
   task automatic read_expected(input string path);
     int file;
     int line_number;
@@ -294,9 +303,7 @@
       finish_run();
     end
     line_number = 0;
-    segment_base.push_back(0);
-    packet_base.push_back(0);
-    packet_mark = 0;
+    packet_mark = expected.size();
     while ($fgets(line, file) != 0) begin
       line_number++;
       split_line(line);
@@ -308,10 +315,7 @@
         packet_records.push_back(expected.size() - packet_mark);
         packet_mark = expected.size();
       end else if (tokens[0] == "R" && tokens.size() == 1 && expected.size() == packet_mark) begin
-        segment_length.push_back(expected.size() - segment_base[$]);
-        segment_base.push_back(expected.size());
-        packet_count.push_back(packet_records.size() - packet_base[$]);
-        packet_base.push_back(packet_records.size());
+        end_segment();
       end else begin
         fault($sformatf("%s line %0d not understood: %s", path, line_number, line));
         finish_run();
@@ -321,9 +325,44 @@
       fault($sformatf("%s ends with records of no packet", path));
       finish_run();
     end
+    $fclose(file);
+  endtask
+
+  // Cases of one run, in the order given. Each later case starts as after a
+  // core reset that follows a drain and a quiet gap, so every record of the
+  // case before it is checked.
+  task automatic read_cases();
+    string names[$];
+    string word;
+    word = "";
+    for (int i = 0; i <= case_name.len(); i++) begin
+      if (i == case_name.len() || case_name[i] == ",") begin
+        names.push_back(word);
+        word = "";
+      end else begin
+        word = {word, case_name.substr(i, i)};
+      end
+    end
+    segment_base.push_back(0);
+    packet_base.push_back(0);
+    foreach (names[i]) begin
+      if (i > 0) begin
+        stimulus_kind.push_back("W");
+        stimulus_value.push_back('0);
+        stimulus_waits++;
+        stimulus_kind.push_back("G");
+        stimulus_value.push_back(64'(JOIN_QUIET_LINK_CYCLES));
+        interruptions++;
+        stimulus_kind.push_back("C");
+        stimulus_value.push_back(64'(START_RESET_CYCLES));
+        stimulus_resets++;
+        end_segment();
+      end
+      read_stimulus({case_folder, "/", names[i], ".stim"});
+      read_expected({case_folder, "/", names[i], ".exp"});
+    end
     segment_length.push_back(expected.size() - segment_base[$]);
     packet_count.push_back(packet_records.size() - packet_base[$]);
-    $fclose(file);
   endtask
 
   // A wait with no beat after it before the next core reset drains the whole
@@ -861,6 +900,8 @@
       fault("no +case given");
       finish_run();
     end
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("ready=%s", ready_mode))
@@ -886,8 +927,7 @@
     end
 
     // Cases
-    read_stimulus({"tests/cases/", case_name, ".stim"});
-    read_expected({"tests/cases/", case_name, ".exp"});
+    read_cases();
     plan_waits();
 
     // The burst rate is measured only on back-to-back bursts at full rate
