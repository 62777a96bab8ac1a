diff -ruN a/rtl/lvcd.sv b/rtl/lvcd.sv
--- a/rtl/lvcd.sv
+++ b/rtl/lvcd.sv
@@ -68,6 +68,8 @@
   logic [31:0] batches_sent;
   logic        keep_error;
   logic        truncated;
+  logic [LANES-1:0] overlong;
+  logic [LANES-1:0] overlong_clear;
 
   lvcd_apb u_apb (
     .pclk                (pclk),
@@ -90,8 +92,10 @@
     .fields_dropped      (fields_dropped),
     .keep_error          (keep_error),
     .truncated           (truncated),
+    .overlong            (overlong),
     .enable              (enable),
-    .commit_request      (commit_request)
+    .commit_request      (commit_request),
+    .overlong_clear      (overlong_clear)
   );
 
   // ingest
@@ -194,7 +198,9 @@
       .column_valid      (column_valid[l]),
       .column_data       (column_data[l]),
       .column_word       (column_word[l]),
-      .column_ready      (column_ready[l])
+      .column_ready      (column_ready[l]),
+      .overlong_clear    (overlong_clear[l]),
+      .overlong          (overlong[l])
     );
   end
 
diff -ruN a/rtl/lvcd_apb.sv b/rtl/lvcd_apb.sv
--- a/rtl/lvcd_apb.sv
+++ b/rtl/lvcd_apb.sv
@@ -22,8 +22,10 @@
   input  logic [31:0] fields_dropped,
   input  logic        keep_error,
   input  logic        truncated,
+  input  logic [LANES-1:0] overlong,
   output logic        enable,
-  output logic        commit_request
+  output logic        commit_request,
+  output logic [LANES-1:0] overlong_clear
 );
 
   localparam logic [11:0] CTRL_ADDRESS = 12'h000;
@@ -33,7 +35,9 @@
   localparam logic [11:0] DROPPED_ADDRESS = 12'h010;
   localparam logic [11:0] OVERLONG_ADDRESS = 12'h080;
 
+  // the flags lead the struct, so the bits of the other fields keep their numbers
   typedef struct packed {
+    logic [LANES-1:0] overlong;
     logic [31:0] rows;
     logic [31:0] batches;
     logic [31:0] dropped;
@@ -53,6 +57,13 @@
   logic    sample_request_synced;
   sample_t sample;
   sample_t snapshot;
+  logic    clear_request;
+  logic    clear_busy;
+  logic    clear_ack;
+  logic    clear_strobe;
+  logic    clear_ack_synced;
+  logic    clear_request_synced;
+  logic [LANES-1:0] clear_mask;
 
   // crossings into pclk
   lvcd_sync #(
@@ -73,6 +84,14 @@
 
   lvcd_sync #(
     .WIDTH (1)
+  ) u_clear_ack_sync (
+    .clk (pclk),
+    .d   (clear_ack),
+    .q   (clear_ack_synced)
+  );
+
+  lvcd_sync #(
+    .WIDTH (1)
   ) u_core_reset_sync (
     .clk (pclk),
     .d   (core_in_reset_async),
@@ -104,6 +123,14 @@
     .q   (sample_request_synced)
   );
 
+  lvcd_sync #(
+    .WIDTH (1)
+  ) u_clear_request_sync (
+    .clk (clk),
+    .d   (clear_request),
+    .q   (clear_request_synced)
+  );
+
   // address decode
   logic        select_ctrl;
   logic        select_status;
@@ -115,10 +142,14 @@
   logic [3:0]  map_index;
   logic        known;
   logic        refused;
+  logic        clear_refused;
   logic        error;
   logic [31:0] read_value;
   logic        load;
   logic        write;
+  (* keep *) logic [31:0] prdata_base;
+  (* keep *) logic        pslverr_base;
+  logic [31:0] prdata_flags;
 
   assign select_ctrl = apb_paddr == CTRL_ADDRESS;
   assign select_status = apb_paddr == STATUS_ADDRESS;
@@ -132,7 +163,8 @@
   assign known = select_ctrl || select_status || select_rows || select_batches || select_dropped
               || select_map || select_overlong;
   assign refused = select_map && apb_pwrite && commit_pending;
-  assign error = !known || refused;
+  assign clear_refused = select_overlong && apb_pwrite && clear_busy;
+  assign error = !known || refused || clear_refused;
 
   always_comb begin
     read_value = '0;
@@ -162,18 +194,35 @@
   assign load = apb_psel && !port_prst && (!apb_penable || !apb_pready);
   assign write = load && apb_pwrite && !error;
 
+  // read data and error of the base, with the flags and the refused clear joined at the register
+  // the base terms are kept as nets of their own, so that the revision adds one gate per bit to them
+  always_comb begin
+    prdata_base = apb_prdata;
+    pslverr_base = apb_pslverr;
+    if (port_prst) begin
+      prdata_base = '0;
+      pslverr_base = 1'b0;
+    end else if (load) begin
+      prdata_base = read_value;
+      pslverr_base = !known || refused;
+    end
+  end
+
+  always_comb begin
+    prdata_flags = '0;
+    if (load && select_overlong) begin
+      prdata_flags[LANES-1:0] = sample.overlong;
+    end
+  end
+
   always_ff @(posedge pclk) begin
     if (port_prst) begin
       apb_pready <= 1'b0;
-      apb_prdata <= '0;
-      apb_pslverr <= 1'b0;
     end else begin
       apb_pready <= 1'b1;
-      if (load) begin
-        apb_prdata <= read_value;
-        apb_pslverr <= error;
-      end
     end
+    apb_prdata <= prdata_base | prdata_flags;
+    apb_pslverr <= pslverr_base || (load && clear_refused);
   end
 
   // staged map, kept through an apb reset
@@ -211,6 +260,27 @@
     end
   end
 
+  // overlong clear handshake
+  // the mask has no reset and is written only while no clear is in flight, so an apb reset can drop
+  // a clear but never change the mask that the core copies
+  assign clear_busy = clear_request || clear_ack_synced;
+
+  always_ff @(posedge pclk) begin
+    if (write && select_overlong) begin
+      clear_mask <= apb_pwdata[LANES-1:0];
+    end
+  end
+
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      clear_request <= 1'b0;
+    end else if (write && select_overlong && apb_pwdata[LANES-1:0] != '0) begin
+      clear_request <= 1'b1;
+    end else if (clear_ack_synced) begin
+      clear_request <= 1'b0;
+    end
+  end
+
   // status sample, apb side
   always_ff @(posedge pclk) begin
     if (prst) begin
@@ -230,8 +300,18 @@
   always_ff @(posedge clk) begin
     sample_ack <= sample_request_synced;
     if (sample_request_synced && !sample_ack) begin
-      snapshot <= {rows_completed, batches_sent, fields_dropped, keep_error, truncated};
+      snapshot <= {overlong, rows_completed, batches_sent, fields_dropped, keep_error, truncated};
     end
   end
 
+  // overlong clear, core side
+  // like the sample registers these ignore the core reset, so a clear in flight always completes.
+  // the mask is read as data during the strobe, while the request still holds it.
+  always_ff @(posedge clk) begin
+    clear_ack <= clear_request_synced;
+    clear_strobe <= clear_request_synced && !clear_ack;
+  end
+
+  assign overlong_clear = clear_strobe ? clear_mask : '0;
+
 endmodule
diff -ruN a/rtl/lvcd_lane.sv b/rtl/lvcd_lane.sv
--- a/rtl/lvcd_lane.sv
+++ b/rtl/lvcd_lane.sv
@@ -19,7 +19,9 @@
   output logic                                 column_valid,
   output logic [127:0]                         column_data,
   output logic [5:0]                           column_word,
-  input  logic                                 column_ready
+  input  logic                                 column_ready,
+  input  logic                                 overlong_clear,
+  output logic                                 overlong
 );
 
   logic              gated_clk;
@@ -27,6 +29,7 @@
   logic              staging_busy;
   logic              queue_busy;
   logic              decode_busy;
+  logic              overlong_seen;
 
   logic              queue_room;
   logic              queue_ready;
@@ -115,7 +118,19 @@
     .column_data   (column_data),
     .column_word   (column_word),
     .column_ready  (column_ready),
-    .decode_busy   (decode_busy)
+    .decode_busy   (decode_busy),
+    .overlong_seen (overlong_seen)
   );
 
+  // overlong flag
+  // the flag runs on the free-running clock, so a clear needs no open gate. it can be set only while
+  // the decoder takes a varint, and the gate is then open.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overlong <= 1'b0;
+    end else begin
+      overlong <= overlong_seen || (overlong && !overlong_clear);
+    end
+  end
+
 endmodule
diff -ruN a/rtl/lvcd_lane_decode.sv b/rtl/lvcd_lane_decode.sv
--- a/rtl/lvcd_lane_decode.sv
+++ b/rtl/lvcd_lane_decode.sv
@@ -12,7 +12,8 @@
   output logic [127:0]      column_data,
   output logic [5:0]        column_word,
   input  logic              column_ready,
-  output logic              decode_busy
+  output logic              decode_busy,
+  output logic              overlong_seen
 );
 
   localparam int WINDOW = 2 * VARINT_BYTES;
@@ -84,6 +85,7 @@
   logic                               take_first;
   logic                               take_second;
   logic [WINDOW:0]                    consumed;
+  logic                               second_cut;
   logic [WINDOW:0][5:0]               offset_step;
   logic [5:0]                         offset_next;
   logic [WINDOW-1:0]                  search_more_next;
@@ -208,6 +210,20 @@
   assign take_first = advance && (first_end & search_valid[VARINT_BYTES-1:0]) != '0;
   assign take_second = take_first && (second_end & search_valid[WINDOW-1:1]) != '0;
 
+  // overlong varint taken
+  // a varint ends on a byte with bit 7 set only when it is cut after five bytes. a cut second varint ends at
+  // byte 5 or later, so its bit is picked by the consumed count. the last window byte has no search
+  // register and takes its bit from the ring window, which holds the same bit because a byte that ends a
+  // valid varint is not reloaded before it is consumed.
+  always_comb begin
+    second_cut = consumed[WINDOW] && ahead[WINDOW-1];
+    for (int n = VARINT_BYTES + 1; n < WINDOW; n++) begin
+      second_cut = second_cut || (consumed[n] && search_more[n-1]);
+    end
+  end
+
+  assign overlong_seen = (take_first && first_end[VARINT_BYTES-1] && search_more[VARINT_BYTES-1]) || second_cut;
+
   always_comb begin
     consumed = '0;
     consumed[0] = !take_first;
