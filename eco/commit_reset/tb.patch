diff -ru a/tb/oshun_tb.sv b/tb/oshun_tb.sv
--- a/tb/oshun_tb.sv
+++ b/tb/oshun_tb.sv
@@ -46,8 +46,8 @@
   localparam logic [63:0] NO_WORD = '1;
 
   // Reset synchronizer depths as seen from the pins, in clk cycles
-  localparam int CORE_RESET_DELAY = 3;
-  localparam int CORE_RELEASE_DELAY = 2;
+  localparam int CORE_RESET_DELAY = 5;
+  localparam int CORE_RELEASE_DELAY = 4;
   localparam int REG_RESET_DELAY = 6;
   localparam int REG_RELEASE_DELAY = 4;
 
@@ -87,11 +87,14 @@
 
   // Control word fields of a CHECK_EDGE, which holds a case to its own timing. The edge of an
   // event (ARG_CHECK_EVENT: 0 the handshake of the last STATUS read, 1 that of the last
-  // CLIP_CLEAR write, 2 the last clipped beat put on the port, 3 the last accepted sample)
-  // must lie the data word's count of edges after the edge R at which the last core reset
-  // took effect, or after the handshake W of the last accepted BIST start (ARG_CHECK_BIST).
+  // CLIP_CLEAR write, 2 the last clipped beat put on the port, 3 the last accepted sample,
+  // 4 the handshake of the last write, 5 the edge at which the last register-domain reset
+  // took effect) must lie the data word's count of edges after the edge R at which the last
+  // core reset took effect, after the handshake W of the last accepted BIST start
+  // (ARG_CHECK_BIST), or after the last block end E (ARG_CHECK_BLOCK_END).
   localparam int ARG_CHECK_BIST = 0;
   localparam int ARG_CHECK_EVENT = 1;
+  localparam int ARG_CHECK_BLOCK_END = 4;
 
   // Control word fields of a POLL_LOOP: the start it waits for (BIST, else the planner) and
   // the outcome that must end it (POLL_REFUSED, POLL_DONE or POLL_CORE_RESET_SEEN)
@@ -802,6 +805,16 @@
     return address[11:8] == 4'h0 && (address[7:2] == 6'h01 || address[7:2] == 6'h03 || address[7:2] == 6'h04);
   endfunction
 
+  // The register domain sees a core reset two edges before it takes effect, so a core-side
+  // ready never rises from R - 1 to the end X, and no handshake lands from R + 1 to X + 2.
+  // With test_mode high the pin drives that view directly, and a ready that rose at R, before
+  // the pin fell, still completes its transfer inside the reset. That is allowed here.
+  function automatic logic core_side_held(input int at);
+    int first_held;
+    first_held = core_reset_delay == BYPASS_RESET_DELAY ? core_reset_edge() + 1 : core_reset_edge() - 1;
+    return at >= first_held && at <= core_reset_end;
+  endfunction
+
   // The ready of an access rises one reg_clk cycle before its handshake, since the master holds valid.
   // Both edges are kept for a placement check.
   task automatic check_held_off(input string ready_name, input logic [11:0] address);
@@ -810,9 +823,10 @@
     placed_address[kind] = address;
     placed_ready[kind] = cycle - READY_TO_HANDSHAKE;
     placed_handshake[kind] = cycle;
-    if (core_side(address) && in_core_reset(cycle - READY_TO_HANDSHAKE))
-      fail($sformatf("%s rose at cycle %0d for the core-side register %03h while the core was in reset",
-                     ready_name, cycle - READY_TO_HANDSHAKE, address));
+    if (core_side(address) && core_side_held(cycle - READY_TO_HANDSHAKE))
+      fail($sformatf("%s rose at cycle %0d (%s) for the core-side register %03h, handshake at cycle %0d, while the core reset from R = %0d to %0d holds it off",
+                     ready_name, cycle - READY_TO_HANDSHAKE, from_reset(cycle - READY_TO_HANDSHAKE), address, cycle,
+                     core_reset_edge(), core_reset_end));
   endtask
 
   function automatic string from_reset(input int at);
@@ -854,15 +868,21 @@
   // them outside the last core reset, from R to the edge at which it ends. A run that acts at
   // W + 2 follows from there as one from W + 1 would, so it counts from W + 1. A run that acts
   // before R is cut by the reset.
+  // With test_mode high a short reset can still hold its pin low at the handshake, so its end
+  // is taken from the rise that CORE_RESET_AFTER has scheduled.
   task automatic announce_bist(input int handshake);
     int start;
+    int reset_end;
     start = NEVER;
+    reset_end = core_reset_end;
+    if (reset_end == NEVER && core_rise_due != NEVER)
+      reset_end = core_rise_due + core_release_delay();
     for (int acting = handshake + 2; acting > handshake; acting--)
-      if (acting < core_reset_edge() || acting > core_reset_end)
+      if (acting < core_reset_edge() || acting > reset_end)
         start = acting - 1;
     if (start == NEVER) begin
       fail($sformatf("BIST start with its handshake at cycle %0d announced, but the core reset from R = %0d to %0d loses it",
-                     handshake, core_reset_edge(), core_reset_end));
+                     handshake, core_reset_edge(), reset_end));
       return;
     end
     bist_ready_low_first = start + BIST_READY_FALL;
@@ -1196,6 +1216,21 @@
     last_progress = cycle;
   endtask
 
+  function automatic string check_event_name(input int event_code);
+    case (event_code)
+      0: return "last STATUS read handshake";
+      1: return "last CLIP_CLEAR handshake";
+      2: return "last clipped beat";
+      3: return "last accepted sample";
+      4: return "last write handshake";
+      default: return "last register-domain reset";
+    endcase
+  endfunction
+
+  function automatic string check_reference_name(input logic [23:0] arg);
+    return arg[ARG_CHECK_BLOCK_END] ? "E" : arg[ARG_CHECK_BIST] ? "W" : "R";
+  endfunction
+
   // Second value that a READ_EITHER accepts
   logic [31:0] either_value;
 
@@ -1334,21 +1369,21 @@
         end
 
         OP_CHECK_EDGE: begin
-          reference = arg[ARG_CHECK_BIST] ? bist_ready_low_first - BIST_READY_FALL
-                                          : core_reset_edge();
-          case (arg[ARG_CHECK_EVENT +: 2])
-            2'd0: event_edge = status_read_cycle;
-            2'd1: event_edge = clear_handshake;
-            2'd2: event_edge = last_clip_cycle;
-            default: event_edge = accept_cycle[(accepted - 1) % IN_FLIGHT];
+          reference = arg[ARG_CHECK_BLOCK_END] ? oshun_tb_memory::last_block_end
+                      : arg[ARG_CHECK_BIST] ? bist_ready_low_first - BIST_READY_FALL
+                      : core_reset_edge();
+          case (arg[ARG_CHECK_EVENT +: 3])
+            3'd0: event_edge = status_read_cycle;
+            3'd1: event_edge = clear_handshake;
+            3'd2: event_edge = last_clip_cycle;
+            3'd3: event_edge = accept_cycle[(accepted - 1) % IN_FLIGHT];
+            3'd4: event_edge = placed_handshake[0];
+            default: event_edge = reg_reset_start + reg_reset_effect - 1;
           endcase
           if (event_edge != reference + $signed(data))
             fail($sformatf("%s at cycle %0d, %0d edges after %s at cycle %0d, where the case means %s + %0d",
-                           arg[ARG_CHECK_EVENT +: 2] == 0 ? "last STATUS read handshake"
-                             : arg[ARG_CHECK_EVENT +: 2] == 1 ? "last CLIP_CLEAR handshake"
-                             : arg[ARG_CHECK_EVENT +: 2] == 2 ? "last clipped beat" : "last accepted sample",
-                           event_edge, event_edge - reference, arg[ARG_CHECK_BIST] ? "W" : "R", reference,
-                           arg[ARG_CHECK_BIST] ? "W" : "R", $signed(data)));
+                           check_event_name(int'(arg[ARG_CHECK_EVENT +: 3])), event_edge, event_edge - reference,
+                           check_reference_name(arg), reference, check_reference_name(arg), $signed(data)));
           next_control(1);
         end
 
diff -ru a/tb/oshun_tb_memory.sv b/tb/oshun_tb_memory.sv
--- a/tb/oshun_tb_memory.sv
+++ b/tb/oshun_tb_memory.sv
@@ -25,7 +25,7 @@
 
   // Core reset: takes effect at the second edge that samples the pin low, or
   // with test_mode high at the edge after which the pin falls
-  localparam int RESET_EFFECT_DELAY = 2;
+  localparam int RESET_EFFECT_DELAY = 4;
   localparam int BYPASS_EFFECT_DELAY = 0;
 
   // Expected functional accesses, one ring slot per macro and edge
@@ -66,6 +66,7 @@
   // Core reset windows: no enable from the edge after R to the end edge
   int reset_effect = NEVER;
   int reset_end = NEVER;
+  logic reset_due = 1'b0;
 
   // Fold and update schedule
   logic [63:0] schedule [SCHEDULE_WORDS];
@@ -78,6 +79,7 @@
   logic fold_restart = 1'b0;
   int playing_bank = 0;
   int swap_edge = NEVER;
+  int last_block_end = NEVER;
 
   // Synthesis pass of the bank that is not playing
   int synthesis_bank = 0;
@@ -212,15 +214,28 @@
       playing_bank = 1 - playing_bank;
       swap_edge = NEVER;
     end
+    if (reset_due && at >= reset_effect)
+      clear_schedule();
   endtask
 
-  // The pin falls after edge `at`; the reset takes effect two edges later, or
-  // at `at` itself with test_mode high
+  // The pin falls after edge `at`; the reset takes effect four edges later, or
+  // at `at` itself with test_mode high. Samples accepted before R still get
+  // their accesses up to R, so the schedule is cleared only at R.
   task automatic core_reset(input int at);
     reset_effect = at + (test_mode ? BYPASS_EFFECT_DELAY : RESET_EFFECT_DELAY);
     reset_end = NEVER;
     if (judge_from == NEVER)
       judge_from = reset_effect + 1;
+    if (bist_from != NEVER && bist_cut == NEVER && bist_from + BIST_EN_LAST > reset_effect)
+      bist_cut = reset_effect;
+    reset_due = 1'b1;
+    if (reset_effect <= at)
+      clear_schedule();
+  endtask
+
+  // Schedule as the reset at R leaves it
+  task automatic clear_schedule();
+    reset_due = 1'b0;
     for (int macro = 0; macro < MACROS; macro++)
       for (int slot = 0; slot < RING; slot++)
         if (expected_edge[macro][slot] > reset_effect)
@@ -235,8 +250,6 @@
     swap_edge = NEVER;
     synthesis_from = NEVER;
     synthesis_to = NEVER;
-    if (bist_from != NEVER && bist_cut == NEVER && bist_from + BIST_EN_LAST > reset_effect)
-      bist_cut = reset_effect;
   endtask
 
   // The reset ends at edge `at`
@@ -296,6 +309,7 @@
       return;
     end
     schedule_pointer++;
+    last_block_end = block_end_edge;
     action = int'(entry[33:32]);
     finished_bank = fold_bank;
     fold_bank = 1 - fold_bank;
@@ -324,10 +338,8 @@
 
     samples_seen = sample + 1;
 
-    // Accepted on the edge at which a core reset takes effect: cleared with it
-    if (at <= reset_effect && reset_end == NEVER)
-      return;
-    if (at > reset_effect && at <= reset_end)
+    // Accepted from the edge at which a core reset takes effect to its end: cleared with it
+    if (at >= reset_effect && at <= reset_end)
       return;
 
     if (fold_restart && at > bist_from + BIST_EN_LAST) begin
