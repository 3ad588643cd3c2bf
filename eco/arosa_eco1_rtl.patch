diff -ruN a/rtl/arosa_core.sv b/rtl/arosa_core.sv
--- a/rtl/arosa_core.sv
+++ b/rtl/arosa_core.sv
@@ -139,6 +139,7 @@
   logic               cmd_cap_rst;
   logic               cmd_dp_rst;
   logic               cmd_bist_start;
+  logic               flag_clear;
 
   logic               busy;
   logic [1:0]         queued;
@@ -238,6 +239,7 @@
     .cmd_cap_rst     (cmd_cap_rst),
     .cmd_dp_rst      (cmd_dp_rst),
     .cmd_bist_start  (cmd_bist_start),
+    .flag_clear      (flag_clear),
     .config_write    (config_write),
     .bist_decided    (bist_decided),
     .frame_valid     (frame_valid),
@@ -628,6 +630,7 @@
     .cmd_cap_rst     (cmd_cap_rst),
     .cmd_dp_rst      (cmd_dp_rst),
     .cmd_bist_start  (cmd_bist_start),
+    .flag_clear      (flag_clear),
     .bist_decided    (bist_decided),
     .busy            (busy),
     .bist_running    (bist_running),
diff -ruN a/rtl/arosa_host_link.sv b/rtl/arosa_host_link.sv
--- a/rtl/arosa_host_link.sv
+++ b/rtl/arosa_host_link.sv
@@ -50,6 +50,7 @@
   output logic        cmd_cap_rst,
   output logic        cmd_dp_rst,
   output logic        cmd_bist_start,
+  output logic        flag_clear,
   input  logic        bist_decided,
 
   // status
@@ -285,7 +286,8 @@
   localparam logic [7:0]  ADDR_BIST       = 8'h12;
   localparam logic [7:0]  ADDR_DROPS      = 8'h13;
 
-  localparam logic [15:0] CHIP_ID         = 16'hAE02;
+  // [15:8] chip, [7:4] metal revision, [3:0] base revision
+  localparam logic [15:0] CHIP_ID         = 16'hAE12;
 
   logic [5:0] sticky;
   logic       address_error;
@@ -351,13 +353,14 @@
 
   // Sticky flags, an event in the clearing cycle is kept. They stay on the
   // free-running clock, because their events are single-cycle pulses
-  // from every unit.
+  // from every unit. The clear reaches DROPS on the same edge.
   assign sticky_set = {ev_bistref, llr_reject, header_error || address_error, ev_overrun, ev_short, ev_drop};
+  assign flag_clear = reg_write && reg_address == ADDR_CMD && reg_write_data[3];
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n)
       sticky <= '0;
-    else if (reg_write && reg_address == ADDR_CMD && reg_write_data[3])
+    else if (flag_clear)
       sticky <= sticky_set;
     else
       sticky <= sticky | sticky_set;
@@ -394,14 +397,15 @@
 
   // The link runs while a byte waits or a packet is parsed or built. The
   // registers run from the last byte of a write until its command pulses
-  // have ended, and the sequencer wakes on the write. A tx FIFO space
+  // have ended. The sequencer wakes on the last byte as well, so that its
+  // clock has an edge in the cycle of a flag clear. A tx FIFO space
   // that goes stale while the link sleeps only errs on the full side.
   logic unused_tx_pending;
 
   assign link_wake         = rx_pending || parser_active || builder_active;
   assign register_wake     = write_coming || reg_write || address_error
                           || cmd_cap_rst || cmd_dp_rst || cmd_bist_start;
-  assign config_write      = reg_write;
+  assign config_write      = write_coming || reg_write;
   assign unused_tx_pending = tx_pending;
 
 endmodule
diff -ruN a/rtl/arosa_ring.sv b/rtl/arosa_ring.sv
--- a/rtl/arosa_ring.sv
+++ b/rtl/arosa_ring.sv
@@ -25,6 +25,7 @@
   input  logic [1:0]  busy_slot,
   input  logic        take,
   input  logic        flush,
+  input  logic        drops_clear,
   output logic [1:0]  queued,
   output logic [1:0]  head_slot,
   output logic [7:0]  head_tag,
@@ -261,13 +262,22 @@
   // Drop count
   // ----------------------------------------------------------------------
 
+  // A clear leaves 1 for a drop that it meets, either counted on the edge
+  // before it, which keeps STATUS.DROP set through the clear, or on its
+  // own edge, which sets the flag on the next one.
+  logic count_drop;
+
+  assign count_drop = new_drop && !restart && !empty;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drops      <= '0;
       drop_event <= 1'b0;
     end else begin
-      drop_event <= new_drop && !restart && !empty;
-      if (new_drop && !restart && !empty && drops != 16'hFFFF)
+      drop_event <= count_drop;
+      if (drops_clear)
+        drops <= (drop_event || count_drop) ? 16'd1 : 16'd0;
+      else if (count_drop && drops != 16'hFFFF)
         drops <= drops + 16'd1;
     end
   end
diff -ruN a/rtl/arosa_sequencer.sv b/rtl/arosa_sequencer.sv
--- a/rtl/arosa_sequencer.sv
+++ b/rtl/arosa_sequencer.sv
@@ -17,6 +17,7 @@
   input  logic                  cmd_cap_rst,
   input  logic                  cmd_dp_rst,
   input  logic                  cmd_bist_start,
+  input  logic                  flag_clear,
   input  logic                  config_write,
   output logic                  bist_decided,
   // capture
@@ -627,6 +628,7 @@
     .busy_slot     (block_slot),
     .take          (take),
     .flush         (dp_cmd),
+    .drops_clear   (flag_clear),
     .queued        (queued),
     .head_slot     (head_slot),
     .head_tag      (head_tag),
