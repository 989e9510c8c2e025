diff --git a/rtl/oshun_core_reset_sync.sv b/rtl/oshun_core_reset_sync.sv
new file mode 100644
--- /dev/null
+++ b/rtl/oshun_core_reset_sync.sv
@@ -0,0 +1,31 @@
+// Core reset synchronizer, assertion and release both on clk
+module oshun_core_reset_sync (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic test_mode,
+  output logic rst_sync_n,
+  output logic reset_ahead
+);
+
+  // The stages have no asynchronous clear, so reset reaches the logic behind
+  // them only on a clock edge, the same edge for every flop of the domain.
+  // The register domain decides its ready one reg_clk cycle before the
+  // handshake, so it is told from the second stage on, two clk edges before
+  // the reset takes effect, and until the last stage releases it.
+  logic stage1;
+  logic stage2;
+  logic stage3;
+  logic stage4;
+
+  always_ff @(posedge clk) begin
+    stage1 <= rst_n;
+    stage2 <= stage1;
+    stage3 <= stage2;
+    stage4 <= stage3;
+  end
+
+  // Raw pin in test mode
+  assign rst_sync_n = test_mode ? rst_n : stage4;
+  assign reset_ahead = test_mode ? !rst_n : !(stage2 && stage3 && stage4);
+
+endmodule
diff --git a/rtl/oshun_cpd.sv b/rtl/oshun_cpd.sv
--- a/rtl/oshun_cpd.sv
+++ b/rtl/oshun_cpd.sv
@@ -42,11 +42,12 @@ module oshun_cpd
   logic core_rst_n;
   logic reg_rst_sync_n;
 
-  oshun_reset_sync u_core_reset (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .test_mode (test_mode),
-    .rst_sync_n(core_rst_n)
+  oshun_core_reset_sync u_core_reset (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
+    .rst_sync_n (core_rst_n),
+    .reset_ahead(core_in_reset)
   );
 
   oshun_reset_sync u_reg_reset (
@@ -63,8 +64,7 @@ module oshun_cpd
   logic [4:0]                    cfg_step_shift;
   logic                          commit_req;
   logic                          commit_ack;
-  logic [LINE_W-1:0]             list_index;
-  logic [ENTRY_W-1:0]            list_entry;
+  logic [LINES-1:0][ENTRY_W-1:0] list_entries;
   logic [2:0][CARRIER_W-1:0]     carrier_index;
   logic [2:0][CODE_W:0]          carrier_entry;
   logic                          plan_start;
@@ -87,8 +87,6 @@ module oshun_cpd
   logic                          clip_flag;
   logic                          core_in_reset;
 
-  assign core_in_reset = ~core_rst_n;
-
   oshun_regs u_regs (
     .clk              (reg_clk),
     .rst_n            (reg_rst_sync_n),
@@ -117,8 +115,7 @@ module oshun_cpd
     .cfg_step_shift   (cfg_step_shift),
     .commit_req       (commit_req),
     .commit_ack       (commit_ack),
-    .list_index       (list_index),
-    .list_entry       (list_entry),
+    .list_entries     (list_entries),
     .carrier_index    (carrier_index),
     .carrier_entry    (carrier_entry),
     .plan_start       (plan_start),
@@ -292,8 +289,7 @@ module oshun_cpd
     .cfg_step_shift   (cfg_step_shift),
     .commit_req       (commit_req),
     .commit_ack       (commit_ack),
-    .list_index       (list_index),
-    .list_entry       (list_entry),
+    .list_entries     (list_entries),
     .block_done       (block_done),
     .bist_busy        (bist_busy),
     .loop_enabled     (loop_enabled),
diff --git a/rtl/oshun_regs.sv b/rtl/oshun_regs.sv
--- a/rtl/oshun_regs.sv
+++ b/rtl/oshun_regs.sv
@@ -37,8 +37,7 @@ module oshun_regs
   output logic [4:0]                cfg_step_shift,
   output logic                      commit_req,
   input  logic                      commit_ack,
-  input  logic [LINE_W-1:0]         list_index,
-  output logic [ENTRY_W-1:0]        list_entry,
+  output logic [LINES-1:0][ENTRY_W-1:0] list_entries,
   input  logic [2:0][CARRIER_W-1:0] carrier_index,
   output logic [2:0][CODE_W:0]      carrier_entry,
   output logic                      plan_start,
@@ -106,8 +105,9 @@ module oshun_regs
   // Write address and data channels
   // A core-side request gets no ready while the core is in reset. Ready is a
   // flop, because a path from the core reset to the port would not fit the
-  // output budget, so a reset taking effect in the clk cycle before the
-  // handshake edge does not stop that one transfer.
+  // output budget, and the handshake comes one reg_clk cycle after it rises.
+  // core_in_reset is therefore raised two clk edges before the core reset
+  // takes effect, so no core-side transfer completes inside the reset.
   logic                 write_ready;
   target_t              write_target;
   target_t              write_decoded;
@@ -398,7 +398,9 @@ module oshun_regs
   end
 
   // Core read ports
-  assign list_entry = {line_valid[list_index], line_bin[list_index]};
+  for (genvar line = 0; line < LINES; line++) begin : g_list_port
+    assign list_entries[line] = {line_valid[line], line_bin[line]};
+  end
 
   for (genvar port = 0; port < 3; port++) begin : g_carrier_port
     assign carrier_entry[port] = {carrier_valid[carrier_index[port]], carrier_code[carrier_index[port]]};
diff --git a/rtl/oshun_update.sv b/rtl/oshun_update.sv
--- a/rtl/oshun_update.sv
+++ b/rtl/oshun_update.sv
@@ -1,12 +1,13 @@
 // Update sequencer with the shadow settings and commits
 //
 // At every block end the sequencer either commits or updates. A commit copies
-// the settings, loads the master line list into the lanes and clears the
-// amplitudes and the comb. An update runs the fit pass over the finished fold
-// bank, then the synthesis pass, and swaps the synthesis banks a fixed number
-// of cycles after the block end whatever the pipeline depth. The sequencer
-// runs on its own gated clock, which only ticks at a block end and while a
-// commit or update is in progress.
+// the settings and the master line list at the block end, then loads the
+// copy into the lanes and clears the amplitudes and the comb. An update runs
+// the fit pass over the finished fold bank, then the synthesis pass, and
+// swaps the synthesis banks a fixed number of cycles after the block end
+// whatever the pipeline depth. The sequencer runs on its own gated clock,
+// which only ticks at a block end and while a commit or update is in
+// progress.
 module oshun_update
   import oshun_pkg::*;
 (
@@ -20,8 +21,7 @@ module oshun_update
   input  logic [4:0]           cfg_step_shift,
   input  logic                 commit_req,
   output logic                 commit_ack,
-  output logic [LINE_W-1:0]    list_index,
-  input  logic [ENTRY_W-1:0]   list_entry,
+  input  logic [LINES-1:0][ENTRY_W-1:0] list_entries,
 
   input  logic                 block_done,
   input  logic                 bist_busy,
@@ -71,8 +71,6 @@ module oshun_update
   localparam logic [STEP_W-1:0] SYN_START_STEP = STEP_W'(SYN_FIRST - 2);
   localparam logic [STEP_W-1:0] SWAP_STEP = STEP_W'(SWAP_CYCLES - 3);
   localparam logic [COMMIT_W-1:0] LOAD_END = COMMIT_W'(LINES);
-  localparam logic [COMMIT_W-1:0] ACK_FIRST = COMMIT_W'(LINES + 1);
-  localparam logic [COMMIT_W-1:0] ACK_SECOND = COMMIT_W'(LINES + 2);
   localparam logic [COMMIT_W-1:0] COMMIT_END = COMMIT_W'(LINES + 3);
   localparam logic [GROUP_W-1:0] LAST_GROUP = GROUP_W'(GROUPS - 1);
 
@@ -123,13 +121,33 @@ module oshun_update
 
   assign loop_enabled = shadow_enable;
 
+  // List copy
+  // The register domain's list can change or be reset while the lanes load,
+  // so the whole list is taken at every block end, with the settings.
+  logic                          list_clk;
+  logic [LINES-1:0][ENTRY_W-1:0] list_copy;
+
+  oshun_clock_gate u_list_gate (
+    .clk      (clk),
+    .enable   (block_done),
+    .scan_en  (scan_en),
+    .gated_clk(list_clk)
+  );
+
+  always_ff @(posedge list_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      list_copy <= '0;
+    end else begin
+      list_copy <= list_entries;
+    end
+  end
+
   // Commit sequence
   logic [COMMIT_W-1:0] commit_step;
   logic                commit_requested;
   logic                commit_last;
 
   assign commit_last = committing & (commit_step == COMMIT_END);
-  assign list_index = commit_step[LINE_W-1:0];
 
   always_ff @(posedge sequencer_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -159,17 +177,18 @@ module oshun_update
       load_valid <= committing & (commit_step < LOAD_END);
       if (committing && (commit_step < LOAD_END)) begin
         load_line <= commit_step[LINE_W-1:0];
-        load_entry <= list_entry;
+        load_entry <= list_copy[commit_step[LINE_W-1:0]];
       end
 
       amp_clear <= committing & (commit_step == LOAD_END);
 
-      // The register domain runs at half rate, so the acknowledge is held for
-      // two cycles to meet one of its edges whatever the phase. A forced
-      // commit with no request pending sends none, so that a request set
-      // after the block end is not cleared unserved.
-      commit_ack <= committing & commit_requested &
-                    ((commit_step == ACK_FIRST) | (commit_step == ACK_SECOND));
+      // The list is copied at the block end, so the request is acknowledged
+      // at once. The register domain runs at half rate, so the acknowledge
+      // is held for two cycles to meet one of its edges whatever the phase.
+      // Only a request sampled at the block end is acknowledged, so that one
+      // set after it is served at the next block end.
+      commit_ack <= (commit_start & commit_req) |
+                    (committing & commit_requested & (commit_step == '0));
     end
   end
 
