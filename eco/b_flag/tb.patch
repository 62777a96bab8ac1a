diff -ruN a/model/lvcd_model.py b/model/lvcd_model.py
--- a/model/lvcd_model.py
+++ b/model/lvcd_model.py
@@ -95,6 +95,7 @@
         self.dropped = 0
         self.keep_error = False
         self.truncated = False
+        self.overlong = 0
         self.partial = []
         self.row_open = False
         self.row_follows_row = False
@@ -149,6 +150,11 @@
             self.dropped += 1
             return
         self.row_deltas[lane] = zigzag_decode(varint_payload(varint))
+        if len(varint) == VARINT_BYTES and varint[-1] & 0x80:
+            self.overlong |= 1 << lane
+
+    def clear_overlong(self, mask):
+        self.overlong &= ~mask
 
     def _open_row(self):
         row = self.rows_opened
diff -ruN a/tb/lvcd_tb.sv b/tb/lvcd_tb.sv
--- a/tb/lvcd_tb.sv
+++ b/tb/lvcd_tb.sv
@@ -39,6 +39,8 @@
   localparam logic [7:0] OP_COMMIT = 8'h13;
   localparam logic [7:0] OP_CHECK = 8'h14;
   localparam logic [7:0] OP_WAIT_COMMIT = 8'h15;
+  localparam logic [7:0] OP_APB_READ_EITHER = 8'h16;
+  localparam logic [7:0] OP_RACE_CLEAR = 8'h17;
   localparam logic [7:0] OP_SAMPLE_READS = 8'h18;
   localparam logic [7:0] OP_COUNT_GATES = 8'h19;
   localparam logic [7:0] OP_CORE_RESET = 8'h20;
@@ -184,6 +186,7 @@
   int beats_in;
   int bytes_in;
   int stall_cycles;
+  real handshake_time;
 
   // column stream sink and checker
   int sink_percent;
@@ -663,6 +666,7 @@
       if (in_fire) begin
         fired_bytes = keep_bytes(s_axis_tkeep);
         count_openings(s_axis_tdata, fired_bytes, s_axis_tlast, $realtime + 0.5 * period_ns);
+        handshake_time = $realtime + 0.5 * period_ns;
         beats_in++;
         bytes_in += fired_bytes;
         progress_cycle = cycle;
@@ -1133,6 +1137,62 @@
                          entry[95:64]));
         end
       end
+      OP_RACE_CLEAR: begin
+        logic [159:0] beat;
+        real setup_end;
+        real clear_edge;
+        real handshake;
+        logic signed [15:0] offset;
+        int shift;
+        int edges;
+        pc++;
+        beat = program_memory[pc];
+
+        // the write is requested at a pclk edge, so its setup phase ends two edges later, and its clear
+        // acts at the 4th clk edge after that. the beat is offered so that the edge at which the decoder
+        // takes its varint lies the given number of edges after the clear.
+        @(posedge pclk);
+        setup_end = $realtime + 2 * PCLK_PERIOD_NS;
+        clear_edge = 0.75 * period_ns + ($floor((setup_end - 0.75 * period_ns) / period_ns) + 4) * period_ns;
+        offset = entry[63:48];
+        edges = entry[47:32];
+        shift = offset - edges;
+        handshake = clear_edge + shift * period_ns;
+        if (handshake - period_ns < $realtime) begin
+          fail("race of a set and a clear scheduled in the past");
+        end
+        fork
+          begin
+            #(PCLK_PERIOD_NS);
+            apb_write(ADDRESS_OVERLONG, entry[31:0], 0);
+          end
+          begin
+            #(handshake - period_ns - $realtime);
+            source_queue.push_back(beat);
+            source_segment_queue.push_back(program_segment);
+          end
+        join
+        if (apb_setup_time < setup_end - 0.001 || apb_setup_time > setup_end + 0.001) begin
+          fail($sformatf("OVERLONG write of the race ends its setup phase at %0.3f ns, not at %0.3f ns",
+                         apb_setup_time, setup_end));
+        end
+        wait_source_idle();
+        if (handshake_time < handshake - 0.001 || handshake_time > handshake + 0.001) begin
+          fail($sformatf("beat of the race taken at %0.3f ns, not at %0.3f ns", handshake_time, handshake));
+        end
+      end
+      OP_APB_READ_EITHER: begin
+        logic error;
+        apb_transfer(0, entry[75:64], 32'h0, value, error);
+        if (error !== 1'b0) begin
+          fail($sformatf("apb read of %h: unexpected pslverr", entry[75:64]));
+        end
+        if ((value & entry[127:96]) !== (entry[31:0] & entry[127:96])
+            && (value & entry[127:96]) !== (entry[63:32] & entry[127:96])) begin
+          fail($sformatf("apb read of %h: %h, expected %h or %h under mask %h", entry[75:64], value, entry[31:0],
+                         entry[63:32], entry[127:96]));
+        end
+      end
       OP_WAIT_ROWS: begin
         poll_rows(entry[31:0]);
       end
@@ -1383,6 +1443,7 @@
     beats_in = 0;
     bytes_in = 0;
     stall_cycles = 0;
+    handshake_time = 0.0;
     sink_percent = 100;
     sink_hold = 0;
     checker_enabled = 0;
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -43,6 +43,8 @@
 OP_COMMIT = 0x13
 OP_CHECK = 0x14
 OP_WAIT_COMMIT = 0x15
+OP_APB_READ_EITHER = 0x16
+OP_RACE_CLEAR = 0x17
 OP_SAMPLE_READS = 0x18
 OP_COUNT_GATES = 0x19
 OP_CORE_RESET = 0x20
@@ -91,6 +93,17 @@
 ADDRESS_OVERLONG = 0x080
 MAP_MASK = 0x8000077F
 
+# overlong flags: decode of the last beat taken, the sample age of 16 pclk cycles, and the read from
+# the 17th pclk edge after a clear, each with margin
+SETTLE_CLK = 100
+SAMPLE_PCLK = 20
+CLEAR_PCLK = 16
+
+# clk edges from the handshake of a beat that ends a row with an overlong varint to the edge at which an
+# idle lane's decoder takes it and sets the flag: the 8 cycles of the specification's base path up to the
+# lane decode, and the decoder's first
+FLAG_SET_EDGES = 9
+
 # clock edges at each idle lane's queue macro in case C1, in the two cycles in which the group is split
 SPLIT_GATE_EDGES = 2
 
@@ -281,6 +294,30 @@
         mask = sum(1 << lane for lane in lanes)
         self.emit(record(OP_COUNT_GATES, FLAG_NOSYNC, data=(edges << 64) | (mask << 32) | cycles))
 
+    def apb_read_either(self, address, first, second, mask=MASK32, nosync=False):
+        data = (mask << 96) | (address << 64) | (second << 32) | first
+        self.emit(record(OP_APB_READ_EITHER, FLAG_NOSYNC if nosync else 0, data=data))
+
+    # a clear that races later sets is left out of the model with applied=False
+    def overlong_write(self, mask, error=False, nosync=False, applied=True):
+        self.apb_write(ADDRESS_OVERLONG, mask, error, nosync)
+        if applied and not error:
+            self.model.clear_overlong(mask)
+
+    def overlong_read(self, nosync=False):
+        self.apb_read(ADDRESS_OVERLONG, self.model.overlong, nosync=nosync)
+
+    # the clear reaches the flag at the given number of edges before the set, and from 0 on the flag stands
+    def race_clear(self, lane, data, offset):
+        self.emit(record(OP_RACE_CLEAR, data=((offset & 0xFFFF) << 48) | (FLAG_SET_EDGES << 32) | (1 << lane)))
+        self.beat(data, (1 << len(data)) - 1, last=True)
+        if offset < 0:
+            self.model.clear_overlong(1 << lane)
+
+    def settle(self):
+        self.wait_clk(SETTLE_CLK)
+        self.wait_pclk(SAMPLE_PCLK)
+
     def sample_reads(self, count):
         self.emit(record(OP_SAMPLE_READS, FLAG_NOSYNC, data=count))
 
@@ -345,6 +382,7 @@
         data |= int(counters["keep_error"]) << 96
         data |= int(counters["truncated"]) << 97
         data |= int(pending) << 98
+        data |= self.model.overlong << 104
         self.emit(record(OP_CHECK, data=data))
 
     # resets
@@ -1087,25 +1125,152 @@
     return run
 
 
-# in the base revision and in stepping B, overlong varints on every mapped lane leave OVERLONG at 0,
-# and writes to it are ignored without error
+def overlong_varint(rng):
+    value = varint(rng.getrandbits(35), 5)
+    value[4] |= 0x80
+    return value
+
+
+def lane_tags(run):
+    return [0x71 + lane for lane in range(run.lanes)]
+
+
+def flag_rows(run, lanes, count=4):
+    rng = run.rng
+    tags = lane_tags(run)
+    stream = []
+    for _ in range(count):
+        fields = [(tags[lane], overlong_varint(rng) if lane in lanes else varint(rng.getrandbits(14), 2))
+                  for lane in range(run.lanes) if lane in lanes or rng.random() < 0.5]
+        rng.shuffle(fields)
+        stream.extend(row_bytes(fields))
+    return stream
+
+
+def commit_at_boundary(run, entries):
+    run.write_map(entries)
+    run.commit()
+    padding = -run.model.rows_opened % ROWS_PER_BATCH
+    if padding:
+        run.send(row_bytes([(0x70, [0x00])]) * padding, last=False)
+
+
+def lane_map(run):
+    assignments = list(zip(lane_tags(run), range(run.lanes)))
+    if run.lanes < 8:
+        assignments.append((0x7F, run.lanes))
+    return make_map(assignments, rng=run.rng)
+
+
+# OVERLONG in the flag revision: the flags that overlong varints set, partial and empty clears, writes
+# against a clear in flight, sets that race a clear, and a clear of lanes whose clocks are gated
 def overlong_register(run):
     rng = run.rng
+    tags = lane_tags(run)
+    every = (1 << run.lanes) - 1
     run.source(100)
     run.sink(100)
+    run.settle()
+    run.overlong_read()
+
+    # a write without lane bits starts no clear, so the write right behind it is taken
+    run.overlong_write(0xFFFFFFFF & ~every)
+    run.overlong_write(every, nosync=True)
+    run.wait_pclk(CLEAR_PCLK)
+    run.overlong_read()
+
+    # Lanes 0, 2 and 5 take overlong varints. Lane 1 takes five-byte varints that end normally, lane 3
+    # one overlong varint only as the dropped second field of its row, tag 0x7F names a lane that the
+    # map ignores, and the varint of lane 5 runs on for two bytes, which are read as the next field.
+    commit_at_boundary(run, lane_map(run))
     stream = []
-    for _ in range(20):
-        fields = [(tag, random_varint(rng, 5)) for tag in (5, 6, 7, 9)]
-        for _, value in fields:
-            value[4] |= 0x80
+    for _ in range(6):
+        fields = [(tags[0], overlong_varint(rng)), (tags[1], varint(rng.getrandbits(35), 5)),
+                  (tags[2], overlong_varint(rng)), (tags[3], varint(rng.getrandbits(14), 2)),
+                  (0x09, overlong_varint(rng))]
+        if run.lanes < 8:
+            fields.append((0x7F, overlong_varint(rng)))
+        rng.shuffle(fields)
+        fields.append((tags[3], overlong_varint(rng)))
+        fields.append((tags[5], overlong_varint(rng) + [0x86, 0x07]))
         stream.extend(row_bytes(fields))
     run.send(stream, last=True)
-    run.wait_clk(100)
-    run.wait_pclk(24)
-    run.apb_read(ADDRESS_OVERLONG, 0)
-    run.apb_write(ADDRESS_OVERLONG, 0x3F)
-    run.apb_write(ADDRESS_OVERLONG, 0xFFFFFFFF, nosync=True)
-    run.apb_read(ADDRESS_OVERLONG, 0, nosync=True)
+    run.settle()
+    run.overlong_read()
+
+    # clear of two of the three flags, then a write of 0
+    run.overlong_write(0x21)
+    run.wait_pclk(CLEAR_PCLK)
+    run.overlong_read()
+    run.overlong_write(0)
+    run.wait_pclk(CLEAR_PCLK)
+    run.overlong_read()
+
+    # Back to back, writes end their setup phases 3 pclk edges apart. The second falls in the clear of
+    # the first and is refused without effect, the third is taken at the 6th edge, a read in its
+    # clear completes, and a fourth is taken 6 edges after the third.
+    run.send(flag_rows(run, (0, 1, 3)), last=True)
+    run.settle()
+    run.overlong_read()
+    run.overlong_write(0x01)
+    run.overlong_write(0x02, error=True, nosync=True)
+    run.overlong_write(0x08, nosync=True)
+    run.apb_read(ADDRESS_OVERLONG, 0, mask=0, nosync=True)
+    run.overlong_write(0x04, nosync=True)
+    run.wait_pclk(CLEAR_PCLK)
+    run.overlong_read()
+
+    # a read whose setup phase ends at the 17th or 18th pclk edge after the clear sees it
+    run.overlong_write(0x02)
+    run.wait_pclk(15, nosync=True)
+    run.overlong_read(nosync=True)
+
+    # An overlong varint of lane 4 behind k one-cycle beats races a clear of lane 4 written at once.
+    # The clear acts within 20 clk cycles of the write and the varint is decoded at least 11 cycles
+    # after its beat, so for k of 10 or more the set comes later. From k = 12 on the flag must stand.
+    # Below that either result is taken, and the other flags must hold.
+    run.send(flag_rows(run, (0, 3)), last=True)
+    run.settle()
+    run.overlong_read()
+    for ahead in range(24):
+        for _ in range(ahead):
+            run.beat(row_bytes([(tags[lane], varint(rng.getrandbits(14), 3)) for lane in range(4)]))
+        run.send(flag_rows(run, (4,), 1), last=True)
+        run.overlong_write(0x10, nosync=True, applied=False)
+        run.settle()
+        if ahead >= 12:
+            run.overlong_read()
+        else:
+            run.apb_read_either(ADDRESS_OVERLONG, run.model.overlong, run.model.overlong & ~0x10)
+        run.overlong_write(0x10)
+        run.wait_pclk(CLEAR_PCLK)
+        run.overlong_read()
+
+    # the clear and the set of lane 4 at the same edge, and one edge apart either way
+    for offset in (-1, 0, 1, 0):
+        run.race_clear(4, row_bytes([(tags[4], overlong_varint(rng))]), offset)
+        run.settle()
+        run.overlong_read()
+        run.overlong_write(0x10)
+        run.wait_pclk(CLEAR_PCLK)
+        run.overlong_read()
+
+    # a lane that still takes overlong varints after the clear keeps its flag
+    stream = flag_rows(run, (4,), 60)
+    run.send(stream, last=False)
+    run.overlong_write(0x10, nosync=True, applied=False)
+    run.send(flag_rows(run, (), 2), last=True)
+    run.settle()
+    run.overlong_read()
+
+    # with every batch drained under an empty map, the lane clocks are gated and the clear still acts
+    commit_at_boundary(run, make_map([]))
+    run.beat([0x80 | tags[0], 0x01], 0x0003, last=True)
+    run.check()
+    run.wait_clk(200)
+    run.overlong_write(every)
+    run.wait_pclk(CLEAR_PCLK)
+    run.overlong_read()
     run.check()
 
 
@@ -1288,9 +1453,71 @@
         run.check(pending=False)
 
     run.repeat(40, 0, block)
+
+    overlong_core_reset(run)
     return run
 
 
+# The core reset clears every flag, alone and in mid-traffic. A core reset in each clk cycle of a
+# clear finds the core side of the handshake out of its reach, so the clear completes and the next one
+# is taken from the 6th pclk edge on.
+def overlong_core_reset(run):
+    # after a core reset ROWS still shows its sample from before, so these commits wait on
+    # COMMIT_PENDING alone
+    def commit_after_reset():
+        run.commit_request()
+        run.model.commit(run.staged)
+        run.wait_commit()
+
+    run.source(100)
+    run.sink(100)
+    run.write_map(lane_map(run))
+    run.core_reset()
+    commit_after_reset()
+    run.send(flag_rows(run, (0, 3, 5)), last=True)
+    run.settle()
+    run.overlong_read()
+
+    # core reset in mid-traffic, then an OVERLONG write as the first access after it
+    run.send(flag_rows(run, (1, 2), 80), last=False)
+    run.core_reset(delay=30, fork=True, nosync=True)
+    run.wait_resets()
+    run.overlong_write((1 << run.lanes) - 1, nosync=True)
+    run.wait_pclk(SAMPLE_PCLK)
+    run.overlong_read()
+    commit_after_reset()
+    run.send(flag_rows(run, (2,)), last=True)
+    run.settle()
+    run.overlong_read()
+
+    # core reset in each clk cycle of a clear
+    trial_rows = flag_rows(run, (1, 4))
+    later_rows = flag_rows(run, (1,))
+
+    def block():
+        run.core_reset()
+        commit_after_reset()
+        run.send(trial_rows, last=True)
+        run.wait_clk(SETTLE_CLK)
+        run.core_reset(step=1, fork=True)
+        run.overlong_write(0x02, nosync=True, applied=False)
+        run.wait_resets()
+        run.wait_pclk(6)
+        run.overlong_write(0x10)
+        run.wait_pclk(SAMPLE_PCLK)
+        run.overlong_read()
+        commit_after_reset()
+        run.send(later_rows, last=True)
+        run.settle()
+        run.overlong_read()
+        run.overlong_write(0x02)
+        run.wait_pclk(CLEAR_PCLK)
+        run.overlong_read()
+
+    run.repeat(64, 0, block)
+    run.check()
+
+
 def apb_reset_run(lanes):
     run = Run("reset_apb", lanes, 91)
     rng = run.rng
@@ -1350,9 +1577,48 @@
     run.commit()
     run.send(rows(260), last=True)
     run.check()
+
+    overlong_apb_reset(run)
     return run
 
 
+# An APB reset alone keeps the core's flags, and the sample after it shows them. An APB reset in each
+# of the 8 pclk cycles after a clear leaves the clear applied whole or dropped, and an OVERLONG write
+# as the first access after the reset is taken.
+def overlong_apb_reset(run):
+    every = (1 << run.lanes) - 1
+    run.source(100)
+    run.sink(100)
+    commit_at_boundary(run, lane_map(run))
+    run.send(flag_rows(run, (2, 3)), last=True)
+    run.settle()
+    run.overlong_read()
+
+    run.send(flag_rows(run, (0,), 200), last=True)
+    run.apb_reset(fork=True, nosync=True)
+    run.apb_read_either(ADDRESS_OVERLONG, 0, 0x0C, mask=every & ~0x01, nosync=True)
+    run.apb_write(ADDRESS_CTRL, 0x1, nosync=True)
+    run.wait_pclk(SAMPLE_PCLK, nosync=True)
+    run.apb_read(ADDRESS_OVERLONG, 0x0C, mask=0x0C, nosync=True)
+    run.settle()
+    run.overlong_read()
+
+    for delay in range(8):
+        run.overlong_write(every)
+        run.send(flag_rows(run, (0, 1, 2)), last=True)
+        run.settle()
+        run.overlong_read()
+        run.overlong_write(0x03, applied=False)
+        run.apb_reset(delay=delay, fork=True)
+        run.overlong_write(0x04, nosync=True)
+        run.apb_write(ADDRESS_CTRL, 0x1, nosync=True)
+        run.wait_resets()
+        run.wait_pclk(CLEAR_PCLK)
+        run.apb_read_either(ADDRESS_OVERLONG, run.model.overlong & ~0x03, run.model.overlong)
+    run.overlong_write(every)
+    run.check()
+
+
 # every lane backs up into its queue macro behind a held column stream, then drains
 def backlog_run(lanes):
     run = Run("backlog", lanes, 101, HEADER_LATENCY)
