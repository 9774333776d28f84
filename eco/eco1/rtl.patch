--- a/rtl/top/frd_dealer.sv
+++ b/rtl/top/frd_dealer.sv
@@ -27,7 +27,8 @@
     output logic        smp_first,
     output logic        ramp_start,
     output logic        marker,
-    output logic        idle
+    output logic        idle,
+    output logic        drop_event
 );
 
     localparam logic [1:0] KIND_EMPTY = 2'b00;
@@ -133,6 +134,9 @@
 
     assign dropped = drop_sync ^ drop_seen_q;
 
+    // ECO 1: one pulse for each change of the drop toggle, for STATUS[3]
+    assign drop_event = dropped;
+
     // Slot decision
     always_comb begin
         deal    = 1'b0;
--- a/rtl/top/frd_plan_ctrl.sv
+++ b/rtl/top/frd_plan_ctrl.sv
@@ -16,6 +16,7 @@
     input  logic       dealer_idle,
     input  logic       fifo_visible,
     input  logic       merge_empty,
+    input  logic       marker_clear,
     output logic       active_plan,
     output logic       rx_open,
     output logic       deal_hold,
@@ -83,7 +84,11 @@
             end else if (marker && ctrl_arm) begin
                 drain_q <= 1'b1;
             end
-            if (marker && !ctrl_arm && markers_q != 8'hFF) begin
+            // ECO 1: the host's clear starts the count again, and a marker
+            // in the same cycle counts as the first
+            if (marker_clear) begin
+                markers_q <= {7'd0, marker & ~ctrl_arm};
+            end else if (marker && !ctrl_arm && markers_q != 8'hFF) begin
                 markers_q <= markers_q + 8'd1;
             end
         end
--- a/rtl/top/frd_regs.sv
+++ b/rtl/top/frd_regs.sv
@@ -19,7 +19,7 @@
     input  logic        arm_clear,
     input  logic        active_plan,
     input  logic        rx_in_frame,
-    input  logic        rx_overflow,
+    input  logic        overflow_event,
     input  logic [7:0]  marker_count,
     output logic [11:0] host_addr,
     output logic [47:0] host_wdata,
@@ -29,6 +29,7 @@
     input  logic [47:0] host_rdata,
     input  logic        record_started,
     input  logic        record_cut,
+    output logic        marker_clear,
     output logic        rx_hold,
     output logic        rx_domain_rst_n,
     output logic        rx_core_rst_n,
@@ -63,6 +64,8 @@
     logic [15:0] wdata0_q;
     logic [15:0] wdata1_q;
     logic [15:0] wdata2_q;
+    logic        clear_overflow;
+    logic        clear_overrun;
 
     // ------------------------------------------------------------------------
     // Control
@@ -161,14 +164,26 @@
     // Sticky status and flux counters
     // ------------------------------------------------------------------------
 
+    // ECO 1: a write of STATUS with bit 3 set clears the FIFO overflow flag,
+    // one with any of bits 15:8 set clears the marker count, and a write of
+    // FLUX_COUNT with bit 15 set clears the early-end flag. An event in the
+    // cycle of the write, or later, is kept.
+    assign clear_overflow = reg_write & (reg_addr == ADDR_STATUS) & reg_wdata[3];
+    assign marker_clear   = reg_write & (reg_addr == ADDR_STATUS) & (|reg_wdata[15:8]);
+    assign clear_overrun  = reg_write & (reg_addr == ADDR_FLUX_COUNT) & reg_wdata[15];
+
+    // The overflow event is a change of the RX writer's drop toggle, seen
+    // after the core's synchronizer. While rx_hold_q holds the RX path in
+    // reset (CTRL.rx_reset or CTRL.core_reset) the toggle returns to 0
+    // without an overflow, so no change is counted then.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             overflow_q <= 1'b0;
             records_q  <= '0;
             overrun_q  <= 1'b0;
         end else begin
-            overflow_q <= overflow_q | rx_overflow;
-            overrun_q  <= overrun_q | record_cut;
+            overflow_q <= (overflow_q & ~clear_overflow) | (overflow_event & ~rx_hold_q);
+            overrun_q  <= (overrun_q & ~clear_overrun) | record_cut;
             if (record_started) begin
                 records_q <= records_q + 15'd1;
             end
--- a/rtl/top/tamarin_frd.sv
+++ b/rtl/top/tamarin_frd.sv
@@ -130,6 +130,8 @@
     logic [7:0]        marker_count;
     logic              status_in_frame;
     logic              status_overflow;
+    logic              drop_event;
+    logic              marker_clear;
     logic [11:0]       host_addr;
     logic              host_go;
     logic              host_go_we;
@@ -311,7 +313,8 @@
         .smp_first      (smp_first),
         .ramp_start     (ramp_start),
         .marker         (marker),
-        .idle           (dealer_idle)
+        .idle           (dealer_idle),
+        .drop_event     (drop_event)
     );
 
     // ------------------------------------------------------------------------
@@ -507,7 +510,7 @@
         .arm_clear        (arm_clear),
         .active_plan      (active_plan),
         .rx_in_frame      (status_in_frame),
-        .rx_overflow      (status_overflow),
+        .overflow_event   (drop_event),
         .marker_count     (marker_count),
         .host_addr        (host_addr),
         .host_wdata       (host_wdata),
@@ -517,6 +520,7 @@
         .host_rdata       (host_read),
         .record_started   (record_started),
         .record_cut       (record_cut),
+        .marker_clear     (marker_clear),
         .rx_hold          (rx_hold),
         .rx_domain_rst_n  (rx_domain_rst_n),
         .rx_core_rst_n    (rx_core_rst_n),
@@ -555,6 +559,7 @@
         .dealer_idle     (dealer_idle),
         .fifo_visible    (rd_visible),
         .merge_empty     (merge_empty),
+        .marker_clear    (marker_clear),
         .active_plan     (active_plan),
         .rx_open         (rx_open),
         .deal_hold       (deal_hold),
