diff -ruN a/tb/lvcd_tb.sv b/tb/lvcd_tb.sv
--- a/tb/lvcd_tb.sv
+++ b/tb/lvcd_tb.sv
@@ -1,5 +1,9 @@
 `timescale 1ns / 1ps
 
+`ifndef LVCD_CASES
+`define LVCD_CASES "tests/cases"
+`endif
+
 module lvcd_tb;
 
   import lvcd_pkg::*;
@@ -28,6 +32,7 @@
   localparam logic [7:0] OP_EXPECT_NO_INPUT = 8'h0A;
   localparam logic [7:0] OP_EXPECT_PACE = 8'h0B;
   localparam logic [7:0] OP_LATENCY_BOUND = 8'h0C;
+  localparam logic [7:0] OP_EXPECT_RATE = 8'h0D;
   localparam logic [7:0] OP_APB_WRITE = 8'h10;
   localparam logic [7:0] OP_APB_READ = 8'h11;
   localparam logic [7:0] OP_WAIT_ROWS = 8'h12;
@@ -45,6 +50,7 @@
   localparam logic [7:0] OP_EXPECT_ROTATION = 8'h0F;
   localparam logic [7:0] OP_MARK_READ_BACKS = 8'h1A;
   localparam logic [7:0] OP_EXPECT_READ_BACKS = 8'h1B;
+  localparam logic [7:0] OP_EXPECT_ROTATION_GAPS = 8'h1C;
   localparam logic [7:0] OP_REPEAT = 8'h30;
   localparam logic [7:0] OP_END = 8'h3F;
 
@@ -64,6 +70,7 @@
   localparam logic [11:0] ADDRESS_ROWS = 12'h008;
   localparam logic [11:0] ADDRESS_BATCHES = 12'h00C;
   localparam logic [11:0] ADDRESS_DROPPED = 12'h010;
+  localparam logic [11:0] ADDRESS_OVERLONG = 12'h080;
 
   localparam int CORE_RESET_LENGTH = 8;
   localparam int APB_RESET_LENGTH = 4;
@@ -172,6 +179,7 @@
   int source_segment_queue [$];
   bit source_busy;
   bit source_mark;
+  bit source_window;
   int source_percent;
   int beats_in;
   int bytes_in;
@@ -199,8 +207,10 @@
   // column bank write order
   int bank_last_lane [BANKS];
   int unsigned bank_writes_seen [BANKS];
+  int bank_write_cycle [BANKS];
   bit [BANKS-1:0] rotation_armed;
   logic [LANES-1:0] rotation_lanes;
+  bit [1:0] rotation_gaps [BANKS];
 
   // queue words read back at the macro edge after their write
   int unsigned queue_accesses_seen [LANES];
@@ -223,6 +233,10 @@
   int rate_bytes_base;
   int rate_bytes_end;
   int rate_beats;
+  bit window_started;
+  int window_first_cycle;
+  int window_last_cycle;
+  int window_beats;
 
   // apb master
   int apb_state;
@@ -441,11 +455,13 @@
   task automatic watch_banks();
     int lane;
     int expected;
+    int gap;
     logic [LANES-1:0] lanes;
     for (int n = 0; n < BANKS; n++) begin
       if (core_reset_active) begin
         bank_last_lane[n] = LANES - 1;
         bank_writes_seen[n] = lvcd_mem_pkg::column_writes[n];
+        bank_write_cycle[n] = cycle;
         rotation_armed[n] = 0;
       end else if (lvcd_mem_pkg::column_writes[n] != bank_writes_seen[n]) begin
         lane = int'(lvcd_mem_pkg::column_write_address[n][7:5]);
@@ -455,6 +471,9 @@
             lanes[l] = rotation_lanes[l] && l % 2 == n % 2;
           end
           expected = rotation_winner(bank_last_lane[n], lanes);
+          gap = cycle - bank_write_cycle[n];
+          rotation_gaps[n][gap % 2] = 1;
+          $display("bank %0d: first write after the release, %0d cycles after the last one", n, gap);
           if (lane != expected) begin
             fail($sformatf("bank %0d: lane %0d written first after the release, round robin from lane %0d gives lane %0d",
                            n, lane, bank_last_lane[n], expected));
@@ -462,6 +481,7 @@
         end
         bank_last_lane[n] = lane;
         bank_writes_seen[n] = lvcd_mem_pkg::column_writes[n];
+        bank_write_cycle[n] = cycle;
       end
     end
   endtask
@@ -560,6 +580,7 @@
         s_axis_tkeep = entry[143:128];
         s_axis_tlast = entry[144];
         source_mark = entry[145];
+        source_window = entry[146];
         source_busy = 1;
       end
       break;
@@ -646,6 +667,15 @@
         bytes_in += fired_bytes;
         progress_cycle = cycle;
         source_busy = 0;
+        if (source_window) begin
+          source_window = 0;
+          if (!window_started) begin
+            window_started = 1;
+            window_first_cycle = cycle;
+          end
+          window_last_cycle = cycle;
+          window_beats++;
+        end
         if (source_mark) begin
           source_mark = 0;
           latency_mark_cycle = cycle;
@@ -937,6 +967,7 @@
     logic [31:0] batches;
     logic [31:0] dropped;
     logic [31:0] status;
+    logic [31:0] overlong;
     logic [3:0] status_expected;
 
     // samples are at most 16 pclk cycles old
@@ -945,6 +976,7 @@
     apb_read(ADDRESS_BATCHES, batches);
     apb_read(ADDRESS_DROPPED, dropped);
     apb_read(ADDRESS_STATUS, status);
+    apb_read(ADDRESS_OVERLONG, overlong);
     status_expected = {entry[97], entry[96], 1'b0, entry[98]};
     if (rows != entry[31:0]) begin
       fail($sformatf("ROWS %0d, expected %0d", rows, entry[31:0]));
@@ -958,6 +990,9 @@
     if (status[3:0] != status_expected) begin
       fail($sformatf("STATUS %b, expected %b", status[3:0], status_expected));
     end
+    if (overlong != {24'h0, entry[111:104]}) begin
+      fail($sformatf("OVERLONG %h, expected %h", overlong, entry[111:104]));
+    end
   endtask
 
   task automatic execute(input logic [159:0] entry);
@@ -1050,6 +1085,18 @@
           end
         end
       end
+      OP_EXPECT_ROTATION_GAPS: begin
+        // the round-robin state may change while a bank is idle, so each bank is checked after an even
+        // and after an odd number of cycles since its last write
+        for (int n = 0; n < BANKS; n++) begin
+          if (entry[n] && rotation_gaps[n] == 2'b00) begin
+            fail($sformatf("bank %0d: no round-robin check after a release", n));
+          end else if (entry[n] && rotation_gaps[n] != 2'b11) begin
+            fail($sformatf("bank %0d: round robin checked only after %s gaps since the last write", n,
+                           rotation_gaps[n][0] ? "even" : "odd"));
+          end
+        end
+      end
       OP_LATENCY_BOUND: begin
         // a case may be held tighter than the specification's bound, never looser
         if (int'(entry[31:0]) > LATENCY_BOUND) begin
@@ -1057,6 +1104,21 @@
         end
         latency_bound = int'(entry[31:0]);
       end
+      OP_EXPECT_RATE: begin
+        real rate;
+        if (!window_started || window_beats != int'(entry[79:64])) begin
+          fail($sformatf("rate window holds %0d beats, %0d expected", window_beats, entry[79:64]));
+        end else begin
+          rate = real'(entry[31:0]) / real'(window_last_cycle - window_first_cycle);
+          $display("FIGURE single_tag_fields_per_cycle %0.3f", rate);
+          if (rate < real'(entry[63:32]) / 1000.0) begin
+            fail($sformatf("single-tag rate %0.3f fields a cycle, at least %0.3f expected", rate,
+                           real'(entry[63:32]) / 1000.0));
+          end
+        end
+        window_started = 0;
+        window_beats = 0;
+      end
       OP_APB_WRITE: begin
         apb_write(entry[43:32], entry[31:0], entry[64]);
       end
@@ -1246,13 +1308,13 @@
     int handle;
     string name;
     stem = test_name;
-    name = $sformatf("tests/cases/%s_%0d_program.hex", test_name, seed);
+    name = $sformatf("%s/%s_%0d_program.hex", `LVCD_CASES, test_name, seed);
     handle = $fopen(name, "r");
     if (handle != 0) begin
       $fclose(handle);
       stem = $sformatf("%s_%0d", test_name, seed);
     end
-    name = $sformatf("tests/cases/%s_program.hex", stem);
+    name = $sformatf("%s/%s_program.hex", `LVCD_CASES, stem);
     handle = $fopen(name, "r");
     if (handle == 0) begin
       fail($sformatf("no vectors for test %s", test_name));
@@ -1260,7 +1322,7 @@
     end
     $fclose(handle);
     $readmemh(name, program_memory);
-    $readmemh($sformatf("tests/cases/%s_expect.hex", stem), expect_memory);
+    $readmemh($sformatf("%s/%s_expect.hex", `LVCD_CASES, stem), expect_memory);
     if (program_memory[0][159:152] != OP_HEADER) begin
       fail("program vectors have no header");
       finish_run();
@@ -1316,6 +1378,7 @@
     source_segment_queue.delete();
     source_busy = 0;
     source_mark = 0;
+    source_window = 0;
     source_percent = 100;
     beats_in = 0;
     bytes_in = 0;
@@ -1338,6 +1401,10 @@
     previous_last = 1'b0;
     rotation_armed = '0;
     rotation_lanes = '0;
+    for (int n = 0; n < BANKS; n++) begin
+      bank_write_cycle[n] = 0;
+      rotation_gaps[n] = '0;
+    end
     latency_armed = 0;
     latency_mark_cycle = 0;
     latency_count = 0;
@@ -1351,6 +1418,10 @@
     rate_bytes_base = 0;
     rate_bytes_end = 0;
     rate_beats = 0;
+    window_started = 0;
+    window_first_cycle = 0;
+    window_last_cycle = 0;
+    window_beats = 0;
     apb_state = APB_IDLE;
     apb_request = 0;
     apb_request_write = 0;
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -36,6 +36,7 @@
 OP_EXPECT_NO_INPUT = 0x0A
 OP_EXPECT_PACE = 0x0B
 OP_LATENCY_BOUND = 0x0C
+OP_EXPECT_RATE = 0x0D
 OP_APB_WRITE = 0x10
 OP_APB_READ = 0x11
 OP_WAIT_ROWS = 0x12
@@ -53,6 +54,7 @@
 OP_EXPECT_ROTATION = 0x0F
 OP_MARK_READ_BACKS = 0x1A
 OP_EXPECT_READ_BACKS = 0x1B
+OP_EXPECT_ROTATION_GAPS = 0x1C
 OP_REPEAT = 0x30
 OP_END = 0x3F
 
@@ -61,6 +63,7 @@
 
 BEAT_LAST = 0x01
 BEAT_MARK = 0x02
+BEAT_WINDOW = 0x04
 
 HEADER_RATE = 0x01
 HEADER_LATENCY = 0x02
@@ -88,8 +91,8 @@
 ADDRESS_OVERLONG = 0x080
 MAP_MASK = 0x8000077F
 
-# clock edges at each idle lane's queue macro in case C1, none in the base
-SPLIT_GATE_EDGES = 0
+# clock edges at each idle lane's queue macro in case C1, in the two cycles in which the group is split
+SPLIT_GATE_EDGES = 2
 
 
 def record(op, flags=0, arg=0, data=0):
@@ -199,11 +202,11 @@
             self.output_beats += len(beats)
 
     # row stream
-    def beat(self, data, keep=0xFFFF, last=False, mark=False):
+    def beat(self, data, keep=0xFFFF, last=False, mark=False, window=False):
         data = list(data)
         data = data + [(0xA5 ^ (37 * index) ^ (11 * len(data))) & 0xFF for index in range(len(data), 16)]
         value = int.from_bytes(bytes(data), "little")
-        flags = (BEAT_LAST if last else 0) | (BEAT_MARK if mark else 0)
+        flags = (BEAT_LAST if last else 0) | (BEAT_MARK if mark else 0) | (BEAT_WINDOW if window else 0)
         self.emit(record(OP_BEAT, flags, keep, value))
         self.model.beat(data, keep, last)
         self.input_beats += 1
@@ -256,9 +259,15 @@
         mask = sum(1 << lane for lane in lanes)
         self.emit(record(OP_EXPECT_ROTATION, data=(half << 32) | mask))
 
+    def expect_rotation_gaps(self, banks):
+        self.emit(record(OP_EXPECT_ROTATION_GAPS, data=sum(1 << bank for bank in banks)))
+
     def latency_bound(self, cycles):
         self.emit(record(OP_LATENCY_BOUND, data=cycles))
 
+    def expect_rate(self, beats, fields, minimum):
+        self.emit(record(OP_EXPECT_RATE, data=(beats << 64) | (round(1000 * minimum) << 32) | fields))
+
     # register file
     def apb_write(self, address, value, error=False, nosync=False):
         data = (int(error) << 64) | (address << 32) | value
@@ -704,6 +713,8 @@
     run.check()
 
     split_group(run, [tag for tag in range(1, 128) if tag not in tags][1], SPLIT_GATE_EDGES)
+    single_tag_rate(run, [tag for tag in range(1, 128) if tag not in tags][0])
+    partial_groups(run, rng.sample([tag for tag in range(1, 128) if tag not in tags], 4))
     return run
 
 
@@ -734,6 +745,68 @@
     run.check()
 
 
+# A single-tag log of 3-, 3-, 3-, 3-, 2- and 2-byte fields fills each beat with six fields, which the
+# ingest takes as a group of four and a group of two. Each field is one item of the same lane. The base
+# accepts a group of four only with four free staging entries and takes 6 fields in every 4 cycles of
+# the credit loop (1.5 a cycle). Stepping B accepts each field as soon as an entry is free, so the lane
+# takes fields at its decode rate of 2.0 a cycle, which also paces the column at 128 cycles a batch
+# against about 171. The bound of 1.95 allows a lost cycle in 40 and still fails the base.
+def single_tag_rate(run, tag):
+    rng = run.rng
+    run.source(100)
+    run.sink(100)
+    run.write_map(make_map([(tag, 1)], rng=rng))
+    run.commit()
+    padding = -run.model.rows_opened % ROWS_PER_BATCH
+    if padding:
+        run.send(row_bytes([(tag, varint(0, 1))]) * padding, last=False)
+    first = run.model.rows_opened // ROWS_PER_BATCH
+
+    batches = 3
+    beats = batches * ROWS_PER_BATCH // 6
+    skipped = 16
+    for index in range(beats):
+        stream = []
+        for length in (2, 2, 2, 2, 1, 1):
+            stream.extend(row_bytes([(tag, varint(rng.getrandbits(7 * length), length))]))
+        run.beat(stream, last=index == beats - 1, window=skipped <= index < beats - skipped)
+    window = beats - 2 * skipped
+    run.expect_rate(window, 6 * (window - 1), 1.95)
+    run.drain()
+    run.expect_pace(first, first + batches - 1, (batches - 1) * (ROWS_PER_BATCH // 2 + 2))
+    run.check()
+
+
+# Groups that stop at a lane without room, at a slot that opens a batch while the batch FIFO is full,
+# at fillers without a field and at the row-end slot, with three lanes and one unmapped tag
+def partial_groups(run, tags):
+    rng = run.rng
+    lanes = [0, 3, run.lanes - 1]
+    run.write_map(make_map(list(zip(tags[:3], lanes)), rng=rng))
+    run.commit()
+
+    def rows(count, lengths=(1, 1, 2, 3, 5)):
+        stream = []
+        for _ in range(count):
+            present = [tag for tag in tags if rng.random() < 0.5] or [rng.choice(tags)]
+            rng.shuffle(present)
+            if rng.random() < 0.25:
+                present = [rng.choice(tags[:3])] * rng.randint(2, 6) + present
+            stream.extend(row_bytes([(tag, random_varint(rng, rng.choice(lengths))) for tag in present]))
+        return stream
+
+    for _ in range(3):
+        run.sink(100, hold=1500)
+        run.send(rows(4 * ROWS_PER_BATCH + 90, (1,)), last=False)
+        run.send(rows(200), last=False, sizes=lambda: rng.choice([16, 16, 16, 5, 9]))
+        for _ in range(30):
+            if rng.random() < 0.5:
+                run.beat([], 0, last=True)
+            run.send(rows(rng.randint(1, 12)), last=rng.random() < 0.7)
+    run.send(rows(40), last=True)
+    run.check()
+
+
 def register_checks(run):
     run.apb_read(ADDRESS_CTRL, 0, 0x3)
     run.apb_read(ADDRESS_STATUS, 0, 0xF)
@@ -1009,9 +1082,33 @@
         run.send(stream, last=False, sizes=lambda: rng.choice([16, 16, 3, 7, 11]))
     run.beat([], 0, last=True)
     run.check()
+
+    overlong_register(run)
     return run
 
 
+# in the base revision and in stepping B, overlong varints on every mapped lane leave OVERLONG at 0,
+# and writes to it are ignored without error
+def overlong_register(run):
+    rng = run.rng
+    run.source(100)
+    run.sink(100)
+    stream = []
+    for _ in range(20):
+        fields = [(tag, random_varint(rng, 5)) for tag in (5, 6, 7, 9)]
+        for _, value in fields:
+            value[4] |= 0x80
+        stream.extend(row_bytes(fields))
+    run.send(stream, last=True)
+    run.wait_clk(100)
+    run.wait_pclk(24)
+    run.apb_read(ADDRESS_OVERLONG, 0)
+    run.apb_write(ADDRESS_OVERLONG, 0x3F)
+    run.apb_write(ADDRESS_OVERLONG, 0xFFFFFFFF, nosync=True)
+    run.apb_read(ADDRESS_OVERLONG, 0, nosync=True)
+    run.check()
+
+
 # column stream stalled while short batches arrive, some under an empty map
 def stall_run(lanes):
     run = Run("stall", lanes, 71)
@@ -1026,10 +1123,10 @@
     run.sink(100, hold=6000)
     run.mark_stall()
 
-    def rows(count, tags):
+    def rows(count, tags, lengths=(1, 1, 2)):
         stream = []
         for _ in range(count):
-            stream.extend(row_bytes([(tag, random_varint(rng, rng.choice([1, 1, 2]))) for tag in tags]))
+            stream.extend(row_bytes([(tag, random_varint(rng, rng.choice(lengths))) for tag in tags]))
         return stream
 
     run.send(rows(128, [0x41, 0x42]), last=False)
@@ -1048,22 +1145,27 @@
     if remaining:
         run.send(rows(remaining, [0x41, 0x43]), last=True)
     everyone = make_map([(0x44 + lane, lane) for lane in range(lanes)], rng=rng)
-    # The third release holds the column stream two cycles longer, which puts it at the other parity of
-    # its banks' idle cycles than the first, so that a round-robin state that changes while a bank is idle
-    # is checked both ways.
-    for alone, hold in ((2, 2500), (3, 2500), (2, 2502)):
+    # A bank's round-robin state may change while the bank is idle, so each bank is checked once after
+    # an even and once after an odd number of cycles since its last write. The lone lane's rows of 1-byte
+    # fields take the same cycles in every pass, the release is timed from their last beat, and the
+    # second pass of each half releases one cycle later.
+    checked = set()
+    for alone, delay in ((2, 0), (3, 0), (2, 1), (3, 1)):
         run.write_map(make_map([(0x44 + alone, alone)], rng=rng))
         run.commit()
         run.write_map(everyone)
-        run.sink(100, hold=hold)
-        run.send(rows(ROWS_PER_BATCH, [0x44 + alone]), last=True)
+        run.sink(100, hold=2500)
+        run.send(rows(ROWS_PER_BATCH, [0x44 + alone], (1,)), last=True)
+        run.sink(100, hold=ROTATION_RELEASE + delay, nosync=False)
         run.commit()
         half = (run.model.rows_completed // ROWS_PER_BATCH + 1) % 2
-        run.send(rows(ROWS_PER_BATCH + 20, [0x44 + lane for lane in range(lanes)]), last=False)
+        checked |= {2 * half, 2 * half + 1}
+        run.send(rows(ROWS_PER_BATCH + 20, [0x44 + lane for lane in range(lanes)], (1,)), last=False)
         run.wait_clk(300)
         run.expect_rotation(half, range(lanes))
-        run.send(rows(ROWS_PER_BATCH - 20, [0x44 + lane for lane in range(lanes)]), last=True)
+        run.send(rows(ROWS_PER_BATCH - 20, [0x44 + lane for lane in range(lanes)], (1,)), last=True)
         run.drain()
+    run.expect_rotation_gaps(checked)
     run.check()
 
     # each lane falls a few queue words behind its byte packer and then catches up while fields still arrive
@@ -1076,10 +1178,14 @@
     return run
 
 
+# cycles from the last beat of the lone lane's batch to the release of the column stream
+ROTATION_RELEASE = 2400
+
+
 # Each lane must read back at least this many queue words at the edge after their write in its three
 # catch-up passes. The count also holds the words of a ring half freed at the write edge, about half of
-# it. On the RTL of run 17 the floor equals the most of those that one lane gave and lies three below
-# the fewest read-backs of a lane, in every revision.
+# it. On the RTL of run 17 the floor lies three above the most of those that one lane gave and one
+# below the fewest read-backs of a lane.
 CATCH_UP_READ_BACKS = 12
 
 
