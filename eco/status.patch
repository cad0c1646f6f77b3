diff -ru a/rtl/cce_apb_regs.sv b/rtl/cce_apb_regs.sv
--- a/rtl/cce_apb_regs.sv
+++ b/rtl/cce_apb_regs.sv
@@ -15,7 +15,7 @@
     input  logic [11:2]  apb_paddr,
     input  logic [31:0]  apb_pwdata,
     input  logic [3:0]   apb_pstrb,
-    output logic [31:0]  apb_prdata,
+    output logic [31:0]  apb_prdata_out,
     output logic         apb_pready,
     output logic         apb_pslverr,
 
@@ -35,7 +35,8 @@
     input  logic         commit_accepted,
     input  logic         status_enabled,
     input  logic         status_busy,
-    input  logic         malformed_set
+    input  logic         malformed_set,
+    input  logic         overflow_set
 );
 
     // ------------------------------------------------------------------------
@@ -180,6 +181,19 @@
         end
     end
 
+    // STATUS.OVERFLOW (from release 2.1): sticky, cleared by writing 1 to bit
+    // 3; a set in the cycle of the clearing write wins, as for MALFORMED.
+    logic overflow;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            overflow <= 1'b0;
+        else if (overflow_set)
+            overflow <= 1'b1;
+        else if (write_access & select_status & apb_pstrb[0] & apb_pwdata[3])
+            overflow <= 1'b0;
+    end
+
     // ------------------------------------------------------------------------
     // Table holding register
     // ------------------------------------------------------------------------
@@ -236,9 +250,25 @@
         .gclk    (read_clk)
     );
 
+    logic [31:0] apb_prdata;
+
     always_ff @(posedge read_clk)
         apb_prdata <= rst_n ? read_data : 32'h0;
 
+    // Bit 3 of STATUS is read through a flop of its own, taken with the read
+    // word and cleared by reset as it is, and joins the word at the output.
+    // The read word's flops keep the logic of release 2.0.
+    logic overflow_read;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            overflow_read <= 1'b0;
+        else if (read_access)
+            overflow_read <= select_status & overflow;
+    end
+
+    assign apb_prdata_out = apb_prdata | {28'h0, overflow_read, 3'h0};
+
     // ------------------------------------------------------------------------
     // Assertions
     // ------------------------------------------------------------------------
diff -ru a/rtl/cce_cfg_cdc.sv b/rtl/cce_cfg_cdc.sv
--- a/rtl/cce_cfg_cdc.sv
+++ b/rtl/cce_cfg_cdc.sv
@@ -21,6 +21,7 @@
     output logic         status_enabled,
     output logic         status_busy,
     output logic         malformed_set,
+    output logic         overflow_set,
 
     // Core domain
     input  logic         clk,
@@ -30,6 +31,7 @@
     input  logic         core_idle,
     input  logic         core_drain_busy,
     input  logic         core_drop,
+    input  logic         core_overflow,
     output logic         cfg_enable,
     output logic         cfg_force_raw,
     output logic [7:0]   cfg_esc_prefix,
@@ -70,6 +72,7 @@
     logic        hold_enabled;
     logic        hold_busy;
     logic        hold_drop;
+    logic        hold_overflow;
 
     // ========================================================================
     // APB domain
@@ -184,6 +187,15 @@
         end
     end
 
+    // The overflow bit of a received word (from release 2.1), as a one-cycle
+    // set pulse for the sticky bit, cleared with the link as malformed_set is.
+    always_ff @(posedge apb_clk) begin
+        if (!link_up)
+            overflow_set <= 1'b0;
+        else
+            overflow_set <= status_receive & hold_overflow;
+    end
+
     assign status_busy = status_core_busy | cfg_dirty | cfg_pending | cfg_finished | (status_wait != 2'd0);
 
     // ========================================================================
@@ -314,6 +326,30 @@
         end
     end
 
+    // Overflow (from release 2.1): the event waits in a pending flop until the
+    // next status word is sent, which copies it into the word's held bit; an
+    // event in the cycle of a send goes into that word. A core reset clears
+    // an event not yet sent. While the link is down the request and its
+    // acknowledge are both held clear, so a send falls in every cycle and an
+    // event then is lost, as for the drop flag. The flop takes the core reset
+    // alone, which keeps its cone off the APB reset's synchronizer: that net
+    // is routed above M5 and cannot gain a load in a metal-only change.
+    logic overflow_pending;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n)
+            overflow_pending <= 1'b0;
+        else if (status_send)
+            overflow_pending <= 1'b0;
+        else if (core_overflow)
+            overflow_pending <= 1'b1;
+    end
+
+    always_ff @(posedge clk) begin
+        if (status_send)
+            hold_overflow <= overflow_pending | core_overflow;
+    end
+
     // ------------------------------------------------------------------------
     // Assertions
     // ------------------------------------------------------------------------
diff -ru a/rtl/cce_tile_ctrl.sv b/rtl/cce_tile_ctrl.sv
--- a/rtl/cce_tile_ctrl.sv
+++ b/rtl/cce_tile_ctrl.sv
@@ -64,7 +64,10 @@
   input  logic              drain_done,
 
   // configuration crossing
-  output logic              core_idle
+  output logic              core_idle,
+
+  // size decision (from release 2.1)
+  output logic              overflow_event
 );
 
   // Bound on F x b for a coded tile: 63 words less the header and 128
@@ -323,6 +326,24 @@
     end
   end
 
+  // Overflow event (from release 2.1): a tile that the size bound sends raw
+  // while its own FORCE_RAW, sampled with its beat 0, is clear. The decision
+  // is written into tile_raw one cycle after the check, so the event comes
+  // from a decision-valid flop one cycle after check_valid, with the check's
+  // slot and FORCE_RAW, which stay held until the next descriptor. The held
+  // level of tile_raw stays set for later tiles of the slot, so it never
+  // gives the event alone.
+  logic decision_valid;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      decision_valid <= 1'b0;
+    else
+      decision_valid <= check_valid;
+  end
+
+  assign overflow_event = decision_valid & tile_raw[check_slot] & ~check_force;
+
   // ==========================================================================
   // Staging buffers and drain order
   // ==========================================================================
@@ -451,6 +472,11 @@
   drain_done_expected: assert property (@(posedge clk) disable iff (!rst_n)
     drain_done |-> drain_busy);
 
+  // The check's slot and FORCE_RAW are read again in the decision-valid
+  // cycle, so no descriptor may follow the one checked in the next cycle.
+  decision_inputs_held: assert property (@(posedge clk) disable iff (!rst_n)
+    check_valid |-> !scan_desc_valid);
+
   completed_stage_was_free: assert property (@(posedge clk) disable iff (!rst_n)
     done_valid |-> stage_free[done_buf]);
 
diff -ru a/rtl/piautos_cce.sv b/rtl/piautos_cce.sv
--- a/rtl/piautos_cce.sv
+++ b/rtl/piautos_cce.sv
@@ -103,6 +103,8 @@
   logic         status_enabled;
   logic         status_busy;
   logic         malformed_set;
+  logic         overflow_set;
+  logic         overflow_event;
 
   logic         cfg_enable;
   logic         cfg_force_raw;
@@ -126,7 +128,7 @@
     .apb_paddr       (apb_paddr[11:2]),
     .apb_pwdata      (apb_pwdata),
     .apb_pstrb       (apb_pstrb),
-    .apb_prdata      (apb_prdata),
+    .apb_prdata_out  (apb_prdata),
     .apb_pready      (apb_pready),
     .apb_pslverr     (apb_pslverr),
     .ctrl_enable     (ctrl_enable),
@@ -142,7 +144,8 @@
     .commit_accepted (commit_accepted),
     .status_enabled  (status_enabled),
     .status_busy     (status_busy),
-    .malformed_set   (malformed_set)
+    .malformed_set   (malformed_set),
+    .overflow_set    (overflow_set)
   );
 
   cce_cfg_cdc u_cfg_cdc (
@@ -163,6 +166,7 @@
     .status_enabled  (status_enabled),
     .status_busy     (status_busy),
     .malformed_set   (malformed_set),
+    .overflow_set    (overflow_set),
     .clk             (clk),
     .rst_n           (core_rst_n),
     .apb_rst_core_n  (apb_rst_core_n),
@@ -170,6 +174,7 @@
     .core_idle       (core_idle),
     .core_drain_busy (core_drain_busy),
     .core_drop       (scan_drop),
+    .core_overflow   (overflow_event),
     .cfg_enable      (cfg_enable),
     .cfg_force_raw   (cfg_force_raw),
     .cfg_esc_prefix  (cfg_esc_prefix),
@@ -357,7 +362,8 @@
     .drain_raw       (drain_raw),
     .drain_addr      (drain_addr),
     .drain_done      (drain_done),
-    .core_idle       (core_idle)
+    .core_idle       (core_idle),
+    .overflow_event  (overflow_event)
   );
 
   // ==========================================================================
