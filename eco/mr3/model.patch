diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,9 +8,9 @@
 
 from oshun_model import (ADDR_CARRIER, ADDR_CONFIG, ADDR_CTRL, ADDR_ID, ADDR_LINE, ADDR_PLAN_INFO,
                          ADDR_STATUS, BINS, BIST_MACROS, CARRIERS, GROUPS, CTRL_BIST_START, CTRL_CLIP_CLEAR, CTRL_COMMIT,
-                         CTRL_PLAN_START, LINES, ModelError, OshunCpd, RESP_OKAY, RESP_SLVERR, STATUS_BIST_BUSY,
-                         STATUS_BIST_DONE, STATUS_BIST_FAIL, STATUS_BIST_REFUSED, STATUS_CLIPPED,
-                         STATUS_COMMIT_PENDING, STATUS_LOOP_ENABLED, STATUS_PLAN_BUSY, STATUS_PLAN_DONE,
+                         CTRL_CORE_RESET_SEEN_CLEAR, CTRL_PLAN_START, LINES, ModelError, OshunCpd, RESP_OKAY,
+                         RESP_SLVERR, STATUS_BIST_BUSY, STATUS_BIST_DONE, STATUS_BIST_FAIL, STATUS_BIST_REFUSED,
+                         STATUS_CLIPPED, STATUS_COMMIT_PENDING, STATUS_CORE_RESET_SEEN, STATUS_LOOP_ENABLED, STATUS_PLAN_BUSY, STATUS_PLAN_DONE,
                          STATUS_PLAN_REFUSED, STATUS_UPDATE_COUNT, code_to_bin, pack_sample, plan_codes,
                          unpack_sample)
 from stimulus import LineSignal, Random64, gaps_64msps, gaps_choice
@@ -40,6 +40,7 @@
 OP_READ_BESIDE = 0x20
 OP_CHECK_EDGE = 0x21
 OP_POLL_STUCK = 0x22
+OP_POLL_LOOP = 0x23
 
 # Schedule opcodes and block end actions
 OP_BLOCK_END = 0x01
@@ -90,6 +91,11 @@
 ARG_READ_LAG = 20
 ARG_WRITE_LAG = 22
 
+# Control word fields of a POLL_LOOP: the start it waits for, and the outcome that must end it
+ARG_POLL_BIST = 1 << 19
+ARG_POLL_OUTCOME = 20
+POLL_OUTCOMES = {"refused": 1, "done": 2, "seen": 3}
+
 # Control word field of a CORE_RESET_AHEAD: clk cycles from the reg_clk edge at which it runs
 # to the fall of rst_n. The hold time is in the low bits.
 ARG_RESET_DELAY = 16
@@ -227,6 +233,7 @@
         self.waited = 0
         self.groups = []
         self.bist_windows = []
+        self.test_mode_level = 0
 
     # Sample stream
 
@@ -553,7 +560,7 @@
             raise ModelError("%s: no placement at R + %d" % (self.name, handshake))
         if cycles < 2:
             raise ModelError("%s: a core reset pin low for %d cycles" % (self.name, cycles))
-        delay = 2 - handshake + (2 if held else 0)
+        delay = 2 - handshake + (2 if held else 0) + self.reset_effect_delay()
         self.control.append(word(OP_CORE_RESET_AFTER, delay | cycles << 12, 0))
         self._hold_time(delay + cycles + 4)
 
@@ -582,9 +589,100 @@
         self._hold_time(AXI_CYCLES)
         if outcome != "after":
             self.model.core_reset()
+        else:
+            # The register domain samples the core in reset at a reg_clk edge from W to X, where
+            # the set wins over the write's clear
+            self.model.core_reset_seen = True
         self.control.append(word(OP_PLACEMENT, (handshake - READY_AFTER_START) & 0xFFFF, 0))
         return outcome
 
+    def reset_effect_delay(self):
+        """Edges by which a core reset takes effect earlier than RESET_EFFECT after its pin falls."""
+        return RESET_EFFECT if self.test_mode_level else 0
+
+    def start_beside_read(self, data, handshake, cycles=20):
+        """CTRL write of a start with its handshake at R + handshake, and a STATUS read one reg_clk
+        cycle behind it, with its handshake two edges later, which returns the fields as they were
+        just before that edge. The start acts as in start_at_handshake."""
+        if not self.held:
+            raise ModelError("%s: core reset against a write while the stream runs" % self.name)
+        if handshake not in BOUNDARY_HANDSHAKES:
+            raise ModelError("%s: no placement at R + %d" % (self.name, handshake))
+        delay = 2 - handshake + self.reset_effect_delay()
+        self.control.append(word(OP_CORE_RESET_AFTER, delay | cycles << 12, 0))
+        self._hold_time(delay + cycles + 4)
+        acting = [edge for edge in (handshake + 1, handshake + 2) if not 0 <= edge <= cycles]
+        if acting and acting[0] > 0:
+            raise ModelError("%s: the start beside a read acts after the reset" % self.name)
+        bist_before = self.model.bist_busy
+        write_response = self.model.write(ADDR_CTRL, data)
+        write_arg = ADDR_CTRL | write_response << 16
+        if self.model.bist_busy and not bist_before and acting:
+            write_arg |= ARG_BIST_START
+        if handshake + 2 > 0:
+            self.model.core_reset()
+        response, value = self.model.read(ADDR_STATUS)
+        if handshake + 2 <= 0:
+            self.model.core_reset()
+        mask = 0xFFFFFFFF & ~STATUS_CLIPPED
+        self.control.append(word(OP_READ_BESIDE, ADDR_STATUS | response << 16 | 1 << ARG_READ_LAG, value & mask))
+        self.control.append(word(0, 0, mask))
+        self.control.append(word(0, write_arg, data))
+        self._span(AXI_SAMPLES)
+        self._hold_time(AXI_CYCLES)
+        self.control.append(word(OP_PLACEMENT, (handshake - READY_AFTER_START) & 0xFFFF, 0))
+        self.control.append(word(OP_PLACEMENT, PLACEMENT_READ | handshake & 0xFFFF, 0))
+        return value
+
+    def host_start(self, start):
+        """Step 1 of the host's poll loop: the start with CORE_RESET_SEEN_CLEAR."""
+        return self.write(ADDR_CTRL, start | CTRL_CORE_RESET_SEEN_CLEAR)
+
+    def poll_loop(self, start, outcome, cycles=None, running=True):
+        """Step 2 of the host's poll loop for `start`: STATUS reads until REFUSED, DONE or
+        CORE_RESET_SEEN, in that order, which must end at `outcome` with the model's STATUS. A
+        loop that ends at DONE completes the model's run, unless none is running."""
+        bist = start == CTRL_BIST_START
+        if outcome == "done" and running:
+            if bist:
+                self.model.bist_complete()
+            else:
+                self.model.plan_complete()
+        response, data = self.model.read(ADDR_STATUS)
+        refused = STATUS_BIST_REFUSED if bist else STATUS_PLAN_REFUSED
+        done = STATUS_BIST_DONE if bist else STATUS_PLAN_DONE
+        ended = "refused" if data & refused else "done" if data & done else "seen" if data & STATUS_CORE_RESET_SEEN else None
+        if ended != outcome:
+            raise ModelError("%s: the model ends the poll loop at %s, the case expects %s" % (self.name, ended, outcome))
+        if cycles is None:
+            cycles = (BIST_CYCLES if bist else PLAN_CYCLES) if outcome == "done" else STUCK_CYCLES
+        mask = 0xFFFFFFFF & ~STATUS_CLIPPED
+        arg = ADDR_STATUS | response << 16 | (ARG_POLL_BIST if bist else 0) | POLL_OUTCOMES[outcome] << ARG_POLL_OUTCOME
+        self.control.append(word(OP_POLL_LOOP, arg, data & mask))
+        self.control.append(word(0, cycles, mask))
+        self._span(AXI_SAMPLES)
+        self._hold_time(cycles if outcome == "done" else AXI_CYCLES)
+        if outcome == "done":
+            self.timing_known = False
+        return data
+
+    def host_recover(self, busy_or_done):
+        """Step 3 of the host's poll loop: the flag cleared, which the port holds off until the core
+        has left reset, and one STATUS read, whose BUSY or DONE the case expects."""
+        self.write(ADDR_CTRL, CTRL_CORE_RESET_SEEN_CLEAR)
+        data = self.read(ADDR_STATUS)
+        found = bool(data & (STATUS_PLAN_BUSY | STATUS_PLAN_DONE | STATUS_BIST_BUSY | STATUS_BIST_DONE))
+        if found != busy_or_done:
+            raise ModelError("%s: step 3 finds BUSY or DONE %d in the model" % (self.name, found))
+
+    def later_reset(self, delay, cycles=20):
+        """A core reset whose pin falls `delay` cycles after the next reg_clk edge, while the next
+        operations go on."""
+        if not self.held:
+            raise ModelError("%s: core reset while the stream runs" % self.name)
+        self.control.append(word(OP_CORE_RESET_AFTER, delay | cycles << 12, 0))
+        self._hold_time(delay + cycles + 4)
+
     def read_at_handshake(self, address, handshake, cycles=20):
         """Read whose handshake is `handshake` clk edges after the edge R of a core reset, from R
         to R + 2. The read returns the fields as they were just before that edge, so from R + 1
@@ -593,7 +691,7 @@
             raise ModelError("%s: core reset against a read while the stream runs" % self.name)
         if handshake not in (0, 1, 2):
             raise ModelError("%s: no read placement at R + %d" % (self.name, handshake))
-        delay = 2 - handshake
+        delay = 2 - handshake + self.reset_effect_delay()
         self.control.append(word(OP_CORE_RESET_AFTER, delay | cycles << 12, 0))
         self._hold_time(delay + cycles + 4)
         if handshake > 0:
@@ -631,6 +729,7 @@
 
     def test_mode(self, level):
         self.control.append(word(OP_TEST_MODE, level, 0))
+        self.test_mode_level = level
 
     def run_to_edge(self, target):
         """Run the stream so that the next sample is accepted exactly at edge `target`."""
@@ -1269,68 +1368,142 @@
 
 def starts_at_reset_edges(case):
     """PLAN_START and BIST_START with their handshake at each edge from R - 2 to R + 2 of a core reset,
-    both phases of R against reg_clk, and STATUS reads that complete at R + 1 and R + 2 (row MR-3
-    of the Design review, and the interface's section Starts that meet a core reset).
+    both phases of R against reg_clk, and STATUS reads that complete at R + 1 and R + 2 (interface,
+    section Starts that meet a core reset).
 
-    The loop is disabled and the stream held. Before each PLAN_START placement a planner run that
-    a core reset stopped leaves PLAN_REFUSED set from a start refused while it ran, so that the
-    placed start's clear is visible. Where the stated outcome leaves the host's poll for DONE
-    waiting for ever, the poll is followed for a bounded time in which nothing runs. Held-off starts
-    at R + 3 and R + 4 close the boundary, and short resets, which end at R + 2 or R + 3, let a late
-    start act after the reset. Planner runs that act are cut by a later reset, and BIST runs are
-    polled to BIST_DONE.
+    The host runs the poll loop of that section: each start is written with CORE_RESET_SEEN_CLEAR
+    (step 1), STATUS is read until REFUSED, DONE or CORE_RESET_SEEN (step 2), and after
+    CORE_RESET_SEEN the flag is cleared and STATUS read once (step 3). The loop must end at the
+    outcome that the section's tables give, in functional use and with test_mode high, after short
+    resets, for runs that a later reset cuts and for refused starts. The loop is disabled and the
+    stream held. Before each PLAN_START placement a planner run that a core reset stopped leaves
+    PLAN_REFUSED set from a start refused while it ran. After the boundary placements the host goes
+    back to step 1 only once for each start, BIST here and the planner in the case's last run.
     """
-    for handshake in BOUNDARY_HANDSHAKES:
-        case.write(ADDR_CTRL, CTRL_PLAN_START)
-        case.write(ADDR_CTRL, CTRL_PLAN_START)
-        case.read(ADDR_STATUS, PLAN_FIELDS)
-        case.core_reset(6)
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
-        case.start_at_handshake(CTRL_PLAN_START, handshake)
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
-        case.poll_stuck(ADDR_STATUS, PLAN_FIELDS, 0)
-
-    # Held off, and short resets, each run cut by a later reset
-    for handshake, cycles in ((3, 20), (1, 2), (2, 3), (1, 3)):
-        outcome = case.start_at_handshake(CTRL_PLAN_START, handshake, cycles)
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
-        if outcome != "lost":
-            case.wait_cycles(500)
+    plan = CTRL_PLAN_START | CTRL_CORE_RESET_SEEN_CLEAR
+    bist = CTRL_BIST_START | CTRL_CORE_RESET_SEEN_CLEAR
+    case.write(ADDR_CTRL, CTRL_CORE_RESET_SEEN_CLEAR)
+    case.read(ADDR_STATUS)
+
+    for test_mode in (0, 1):
+        case.test_mode(test_mode)
+        for handshake in BOUNDARY_HANDSHAKES:
+            case.write(ADDR_CTRL, CTRL_PLAN_START)
+            case.write(ADDR_CTRL, CTRL_PLAN_START)
             case.core_reset(6)
-            case.read(ADDR_STATUS, 0xFFFFFFFF)
-        case.poll_stuck(ADDR_STATUS, PLAN_FIELDS, 0)
+            case.write(ADDR_CTRL, CTRL_CORE_RESET_SEEN_CLEAR)
+            case.read(ADDR_STATUS)
+            case.start_at_handshake(plan, handshake)
+            case.poll_loop(CTRL_PLAN_START, "seen")
+            case.host_recover(False)
+
+        case.stall_ignore(True)
+        for handshake in BOUNDARY_HANDSHAKES:
+            outcome = case.start_at_handshake(bist, handshake)
+            if outcome == "cut":
+                case.control.append(word(OP_BIST_CUT, -handshake, -handshake))
+            case.poll_loop(CTRL_BIST_START, "seen")
+            case.host_recover(False)
+
+        # A short reset with test_mode high too: the planner acts after it and a later reset cuts the run
+        outcome = case.start_at_handshake(plan, 1, 2)
+        case.poll_loop(CTRL_PLAN_START, "seen")
+        case.host_recover(True)
+        case.later_reset(300)
+        case.model.core_reset()
+        case.poll_loop(CTRL_PLAN_START, "seen")
+        case.host_recover(False)
+        case.stall_ignore(False)
+    case.test_mode(0)
 
-    # BIST lost or cut at the boundary, the cut at R - W = 2 seen at the macros
+    # Back to step 1 after the last BIST placement, and BIST runs to BIST_DONE
     case.stall_ignore(True)
-    for handshake in BOUNDARY_HANDSHAKES:
-        outcome = case.start_at_handshake(CTRL_BIST_START, handshake)
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
-        if outcome == "cut":
-            case.control.append(word(OP_BIST_CUT, -handshake, -handshake))
-        case.poll_stuck(ADDR_STATUS, BIST_FIELDS, 0)
-
-    # Held off at R + 3 and R + 4, each cut by a later reset
-    for handshake in HELD_HANDSHAKES:
-        case.start_at_handshake(CTRL_BIST_START, handshake)
-        case.read(ADDR_STATUS, BIST_FIELDS)
-        case.wait_cycles(500)
-        case.core_reset(6)
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
+    case.host_start(CTRL_BIST_START)
+    case.poll_loop(CTRL_BIST_START, "done")
 
-    # Short resets: a start that acts after the reset runs to BIST_DONE, which the reset of a
-    # STATUS read completing at R, R + 1 or R + 2 then clears or not
+    # A STATUS read one reg_clk cycle behind the start: at R after W = R - 2 it sees the cut run's
+    # BUSY from R - 1 and the flag cleared at W, and at R + 1 after W = R - 1 a lost start and
+    # CORE_RESET_SEEN from the core's reset state
+    for start in (CTRL_PLAN_START, CTRL_BIST_START):
+        for handshake in (-2, -1):
+            value = case.start_beside_read(start | CTRL_CORE_RESET_SEEN_CLEAR, handshake)
+            busy = STATUS_PLAN_BUSY if start == CTRL_PLAN_START else STATUS_BIST_BUSY
+            if bool(value & busy) != (handshake == -2) or bool(value & STATUS_CORE_RESET_SEEN) != (handshake == -1):
+                raise ModelError("%s: STATUS %08x beside the start at R - %d" % (case.name, value, -handshake))
+            if start == CTRL_BIST_START and handshake == -2:
+                case.control.append(word(OP_BIST_CUT, 2, 2))
+            case.poll_loop(start, "seen")
+            case.host_recover(False)
+
+    # Held off at R + 3: the write's clear follows the reset's set and BIST runs to BIST_DONE. Held
+    # off at R + 3 and R + 4 with a later reset that cuts the run while the loop polls.
+    case.start_at_handshake(bist, 3)
+    case.poll_loop(CTRL_BIST_START, "done")
+    for start, handshake in ((plan, 3), (bist, 4)):
+        case.start_at_handshake(start, handshake)
+        case.later_reset(600)
+        case.model.core_reset()
+        case.poll_loop(start & ~CTRL_CORE_RESET_SEEN_CLEAR, "seen")
+        case.host_recover(False)
+
+    # Short resets. A start that acts after the reset ends step 2 at CORE_RESET_SEEN, step 3 finds
+    # it busy and step 2 goes on to DONE. BIST_DONE is then cleared by the reset of a STATUS read
+    # completing at R + 2, R + 1 or R, with the flag clear before the reset.
+    for handshake, cycles in ((2, 3), (1, 3)):
+        outcome = case.start_at_handshake(plan, handshake, cycles)
+        case.poll_loop(CTRL_PLAN_START, "seen")
+        case.host_recover(outcome == "after")
+        if outcome == "after":
+            case.later_reset(300)
+            case.model.core_reset()
+            case.poll_loop(CTRL_PLAN_START, "seen")
+            case.host_recover(False)
     for handshake, cycles, read_handshake in ((1, 2, 2), (2, 3, 1), (2, 2, 0)):
-        case.start_at_handshake(CTRL_BIST_START, handshake, cycles)
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
-        case.poll(ADDR_STATUS, STATUS_BIST_DONE, STATUS_BIST_DONE, BIST_CYCLES)
-        case.model.bist_complete()
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
+        case.start_at_handshake(bist, handshake, cycles)
+        case.poll_loop(CTRL_BIST_START, "seen")
+        case.host_recover(True)
+        case.poll_loop(CTRL_BIST_START, "done")
         case.read_at_handshake(ADDR_STATUS, read_handshake)
-        case.read(ADDR_STATUS, 0xFFFFFFFF)
-    case.start_at_handshake(CTRL_BIST_START, 1, 3)
-    case.read(ADDR_STATUS, 0xFFFFFFFF)
-    case.poll_stuck(ADDR_STATUS, BIST_FIELDS, 0)
+        case.read(ADDR_STATUS)
+        case.write(ADDR_CTRL, CTRL_CORE_RESET_SEEN_CLEAR)
+    case.start_at_handshake(bist, 1, 3)
+    case.poll_loop(CTRL_BIST_START, "seen")
+    case.host_recover(False)
+
+    # Refused starts: BIST refused at the core beside a running BIST that a reset at R cuts, the
+    # refusal cleared by the reset, and refused again with the reset 40 cycles later, which the loop
+    # reads first. PLAN_START refused while the planner runs, kept through the reset.
+    for delay in (4, 40):
+        case.host_start(CTRL_BIST_START)
+        case.later_reset(delay)
+        case.write(ADDR_CTRL, bist)
+        if not case.model.bist_refused:
+            raise ModelError("%s: second BIST start accepted" % case.name)
+        if delay == 4:
+            case.model.core_reset()
+            case.poll_loop(CTRL_BIST_START, "seen")
+        else:
+            case.poll_loop(CTRL_BIST_START, "refused")
+            case.wait_cycles(delay + 20)
+            case.model.core_reset()
+            case.read(ADDR_STATUS)
+        case.host_recover(False)
     case.stall_ignore(False)
+    case.write(ADDR_CTRL, CTRL_PLAN_START)
+    case.later_reset(4)
+    case.write(ADDR_CTRL, plan)
+    if not case.model.plan_refused:
+        raise ModelError("%s: second PLAN_START accepted" % case.name)
+    case.model.core_reset()
+    case.poll_loop(CTRL_PLAN_START, "refused")
+    case.host_recover(False)
+
+    # A STATUS read and a clear with their handshakes at the same edge: the read returns the flag
+    # from before the clear
+    case.core_reset(6)
+    case.read_beside(ADDR_STATUS, 0xFFFFFFFF & ~STATUS_CLIPPED, ADDR_CTRL, CTRL_CORE_RESET_SEEN_CLEAR)
+    case.read(ADDR_STATUS)
+    case.read(ADDR_ID)
 
 
 def case_reset_reg():
@@ -1563,11 +1736,14 @@
     case.read_known(ADDR_STATUS, 0, STATUS_PLAN_BUSY | STATUS_PLAN_DONE | STATUS_COMMIT_PENDING)
     starts_at_reset_edges(case)
 
-    # A whole run after the reset
-    case.write(ADDR_CTRL, CTRL_PLAN_START)
-    case.poll(ADDR_STATUS, STATUS_PLAN_DONE, STATUS_PLAN_DONE, PLAN_CYCLES)
-    case.model.plan_complete()
+    # A whole run after the reset, which is also the host's return to step 1 after the last
+    # PLAN_START placement, then a reset after the run, which keeps PLAN_DONE, so the loop ends
+    # at DONE beside CORE_RESET_SEEN
+    case.host_start(CTRL_PLAN_START)
+    case.poll_loop(CTRL_PLAN_START, "done")
     check_plan(case, listed)
+    case.core_reset(6)
+    case.poll_loop(CTRL_PLAN_START, "done", running=False)
     case.mark(1)
     case.at(64)
     case.end()
diff -ru a/model/oshun_model.py b/model/oshun_model.py
--- a/model/oshun_model.py
+++ b/model/oshun_model.py
@@ -22,12 +22,13 @@
 ADDR_PLAN_INFO = 0x010
 ADDR_CARRIER = 0x100
 ADDR_LINE = 0x200
-ID_VALUE = 0x4F530002
+ID_VALUE = 0x4F530003
 
 CTRL_COMMIT = 1 << 1
 CTRL_PLAN_START = 1 << 2
 CTRL_BIST_START = 1 << 3
 CTRL_CLIP_CLEAR = 1 << 4
+CTRL_CORE_RESET_SEEN_CLEAR = 1 << 5
 
 STATUS_PLAN_BUSY = 1 << 0
 STATUS_PLAN_DONE = 1 << 1
@@ -39,6 +40,7 @@
 STATUS_LOOP_ENABLED = 1 << 10
 STATUS_PLAN_REFUSED = 1 << 11
 STATUS_CLIPPED = 1 << 12
+STATUS_CORE_RESET_SEEN = 1 << 13
 STATUS_UPDATE_COUNT = 0xFFFF << 16
 
 # Memory BIST fault model of the oshun-cpd specification, section Memory BIST:
@@ -157,6 +159,10 @@
         self.register_reset()
         self.core_reset()
 
+        # At power-up the core's reset ends before the register domain's, so no core reset
+        # is in effect when the flag can first be set.
+        self.core_reset_seen = False
+
     # Register domain
 
     def register_reset(self):
@@ -169,6 +175,7 @@
         self.commit_pending = False
         self.plan_done = False
         self.plan_refused = False
+        self.core_reset_seen = False
 
     def config_value(self):
         return (self.reg_enable
@@ -197,6 +204,8 @@
             value |= STATUS_PLAN_REFUSED
         if self.clipped:
             value |= STATUS_CLIPPED
+        if self.core_reset_seen:
+            value |= STATUS_CORE_RESET_SEEN
         value |= (self.update_count & 0xFFFF) << 16
         return value
 
@@ -262,6 +271,8 @@
             self._bist_start()
         if data & CTRL_CLIP_CLEAR:
             self.clipped = False
+        if data & CTRL_CORE_RESET_SEEN_CLEAR:
+            self.core_reset_seen = False
         return RESP_OKAY
 
     # Planner
@@ -356,6 +367,7 @@
         self.update_count = 0
         self.clipped = False
         self.beat_clipped = False
+        self.core_reset_seen = True
         self.playback_re = None
         self.playback_im = None
         self.comb_label = 0
@@ -678,6 +690,24 @@
     model.core_reset()
     expect(not model.clipped, "clip flag cleared by a core reset")
 
+    # Core reset flag
+    model = OshunCpd()
+    expect(model.read(ADDR_ID)[1] == 0x4F530003, "ID %08x" % model.read(ADDR_ID)[1])
+    expect(model.read(ADDR_STATUS)[1] & STATUS_CORE_RESET_SEEN == 0, "core reset flag after power-up")
+    model.core_reset()
+    expect(model.read(ADDR_STATUS)[1] & STATUS_CORE_RESET_SEEN, "core reset flag set by a core reset")
+    model.write(ADDR_CTRL, CTRL_CORE_RESET_SEEN_CLEAR, strobe=0xE)
+    expect(model.core_reset_seen, "flag clear without byte 0 strobed")
+    model.write(ADDR_CTRL, CTRL_PLAN_START)
+    expect(model.write(ADDR_CTRL, CTRL_COMMIT | CTRL_CORE_RESET_SEEN_CLEAR) == RESP_SLVERR and model.core_reset_seen,
+           "flag clear in a refused CTRL write")
+    expect(model.write(ADDR_CTRL, CTRL_PLAN_START | CTRL_CORE_RESET_SEEN_CLEAR) == RESP_OKAY
+           and model.plan_refused and not model.core_reset_seen, "flag clear beside a refused start")
+    expect(model.read(ADDR_CTRL)[1] & CTRL_CORE_RESET_SEEN_CLEAR == 0, "CORE_RESET_SEEN_CLEAR reads 0")
+    model.core_reset()
+    model.register_reset()
+    expect(not model.core_reset_seen, "core reset flag cleared by a register-domain reset")
+
     # BIST started right after the commit that turned the loop off. With samples on every other
     # edge the block ends with sample 12287 at edge 24574, so E = 24577, and sample 12288 at
     # edge 24576 reads the comb before its clear. The start's handshake is at edge 24590. A
