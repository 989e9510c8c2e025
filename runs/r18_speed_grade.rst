Release 2.4: the 160 MHz speed grade
====================================

The chip takes the low-power layout of release 2.3 at 133 MHz. Release 2.4
adds a sixth level, ``oshun_cpd_fast``, release 2.3's design built from RTL
at 160 MHz (6.25 ns) in the same outline and pins, whose locked limits set
clk at 6.25 ns and a power goal of 39.9 mW. It closed with synthesis at the
new period and two restructured cones, without a pipeline register, and
draws 36.73 mW. The five signed-off layouts do not move.

Analysis of release 2.3
-----------------------

Power recovery had sized release 2.3's layout down to +0.212 ns, so the
analysis times release 2.3's own flow rerun with recovery off instead (``make
speed-analysis LEVEL=unrecovered``, build/lp_unrecovered). That layout has
+0.739 ns at 133 MHz in the flow's extracted timing. flow/speed_analysis.tcl
times its final database at the slow corner with the flow's extracted
parasitics and the speed grade's constraints, and writes every endpoint
under 1 ns of slack with its start and end. scripts/speed_classes.py groups
them by the classes of scripts/speed_classes.txt. At 6.25 ns 203 endpoints
failed (TNS -45.763 ns), all inside the passes:

.. list-table:: Release 2.3 without power recovery at 6.25 ns, worst slack in ns
   :header-rows: 1
   :widths: 40 15 15 15

   * - Class
     - Failing
     - Worst
     - TNS
   * - lane multiplier to product
     - 113
     - -0.529
     - -29.373
   * - amplitude step
     - 55
     - -0.396
     - -8.798
   * - correlation accumulators
     - 16
     - -0.434
     - -2.983
   * - reduction tree
     - 14
     - -0.425
     - -3.592
   * - group accumulator
     - 5
     - -0.345
     - -1.017
   * - planner
     - 0
     - +0.144
     - 0
   * - fold (read data to the sum and the folded sample)
     - 0
     - +0.170
     - 0
   * - playback and stream
     - 0
     - +0.398
     - 0
   * - SRAM read to wrapper
     - 0
     - +0.533
     - 0
   * - sample port, residual port, register port, fold write to A_DIN,
       playback read and comb write, BIST, clock gate enables, clk to
       reg_clk and back
     - 0
     - over +1
     - 0

The worst groups were mul_tag to sum_im (18 endpoints, -0.529 ns: the pass
bit selects the subtraction in both adders of the complex combine and fans
out to 56 XOR gates), the multipliers from the phasor registers (up to
-0.491 ns), and the amplitude step from in_fit_valid and step_valid to the
slot registers (-0.396 ns). Every fixed-cycle path met 6.25 ns, so none
needed a register. The SRAM read budget is in the specification's section
SRAM read path at 160 MHz. At release 2.3's flow the slowest read had
+0.533 ns, from a 0.63 to 0.72 ns clock lead of the macro over its wrapper
registers.

Changes and what each gained
----------------------------

Each change was judged on the final database of a full trial flow (about a
minute here) with the same class table. The flow's figure is the final
stage's extracted worst slack at the slow corner, after power recovery to a
0.2 ns margin.

.. list-table:: Worst slack by class at 6.25 ns, ns
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Layout
     - Flow worst
     - Multiplier to product
     - Amplitude step
     - Correlation
     - Tree and group
   * - release 2.3 without recovery
     - -0.529
     - -0.529
     - -0.396
     - -0.434
     - -0.425
   * - synthesis at 6.25 ns
     - +0.167
     - +0.218
     - +0.168
     - +0.405
     - +0.461
   * - and the amplitude step's own read port
     - +0.255
     - +0.255
     - +0.404
     - +0.395
     - +0.419
   * - and the conjugation in the sine register (without the read port)
     - +0.233
     - +0.234
     - +0.315
     - +0.352
     - +0.368
   * - both (the level)
     - +0.225
     - +0.225
     - +0.312
     - +0.406
     - +0.556

The rows after the first are the trial flow with the reset tree fixed as
below, the patch applied in part through FAST_PATCHES. Synthesis at 6.25 ns
closed every class, with the amplitude step worst. Its path spent 2.2 ns
decoding the shared read select behind step_valid, so the step got a read
port of its own selected by step_group, which took the class from +0.168 to
+0.31 and +0.40 ns. Moving the fit's conjugation into the sine register took
the combine's own paths (mul to sum) from +0.376 and +0.418 ns without it to
+0.449 and +0.531 ns with it, but
after synthesis at 6.25 ns the class is set by the multiplier arrays
(phasor_im or phasor_cos to mul_*), whose slack moves by about 0.04 ns from
one layout to the next. Its gain on the class is within that spread. It was
kept, since it removes the pass select from every product path and changes
no register's timing at the ports.

Sizing at the new period is part of every row. Not tried, because the class
table no longer asked for them: placement changes for the lanes, clock
arrival at the macros, and any pipeline register. Flops added by stage: none
(6,380 registers, as at release 2.3), so the chains keep their lengths
(863 to 639 flops, 7.4% over the mean) and no clock gate's load condition
moves.

The lanes grew by about 250 cells each at 6.25 ns, and the floorplan's
quadrants, sized from cell area, widened from 460.8 to 472.4 um. The spare
groups' sites then fell inside the lane regions and legalization failed
(DPL-0008, eight spare cells outside their region). The quadrants are now
held at release 2.3's width (fixed_lane_width in flow/fast_settings.tcl), at
a density of 0.58 to 0.59, and the spare cells and gates stand at release
2.3's sites.

The first full sign-off and the scan shift
------------------------------------------

The first sign-off of the level in the working build passed every check but
the record, with +0.300 ns of setup. Its own checks then failed in the scan
shift::

    chain 6: bit 3 read as 0, sent 1
    SCAN SHIFT FAIL: 621 bits wrong

A simulation of chain 6 showed spare_25_flop_reg_clk losing the shifted
bits, with RESET_B low. The spare flops of the register domain hung on the
output of the register domain's reset synchronizer, not on the net behind
its test_mode select, so in test mode the scan data in the synchronizer held
them in reset. At 6.25 ns placement had put a buffer between the
synchronizer's second stage and its select, and flow/fanout_tree.tcl only
looked at cells on the stage's own net, so it took that buffer's net (11
sinks) for the reset tree. It now looks through buffers, and the tree again
has 1,278 sinks. The five earlier levels' final DEFs were rebuilt with the
changed script and are unchanged. Sign-off does not trace the chains, so
only the project's scan shift saw it. The rebuilt layout has +0.225 ns in
the flow and +0.187 ns in sign-off.

Checks at the level
-------------------

Sign-off of the working build at the design commit, before the record run,
passed all 31 checks it ran but the record (no row yet): setup +0.187 ns,
hold +0.117 ns at the fast corner, 36.730 mW, IR 0.111%, DRC 0, coverage
99.2% of lines and 95.5% of branches, mutants 86.7% (26 of 30) and 95% (19
of 20). ``make fast-checks`` passed: the floorplan check with no target
missed, the equivalence proof of the layout netlist against the level's RTL,
the scan shift through all eight chains with every gate open, the four-state
reset check with test_mode low and high, the integration check of two copies
at 160 MHz at both corners (samples' setup +0.801 ns, register hold
+0.066 ns at the fast corner), the clock targets (insertion 2.065 ns, skew
0.162 ns over both clocks in the flow's report), the activity and read
checks, the abstract against views/lp and the spare branches.

The mutant run drew the same five survivors as release 2.3's, renumbered.
The bench was not changed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why the bench cannot see it
   * - 15: g_lane[1].u_lane.phasor_sin never reset
     - the register is loaded before any use after a reset
   * - 19: u_planner.third_beat4[31] stuck at 0 in the band test
     - a sum of three 13-bit codes never sets bit 15 without bits 9 to 14
   * - 24: g_lane[2].u_lane.in_fit_first stuck at 0 in fit_k
     - the 8-bit fit_count wraps to 0 after a group's 256 bins, so it is
       already 0 at the next group's first bin
   * - 26: u_comb.g_bank[1].u_sram read_sampled's BIST term stuck at 1
     - the macro holds its output between reads; the read check fails on it
   * - 90: u_fold.read_fresh stuck at 1 in slot 1's buffer_load
     - the slot is written again before each use; the read check fails on it

The read check
--------------

Release 2.3's survivors 27 and 90 are gates that open too often while their
registers' load condition follows the enable, which the activity check
cannot tell from a correct gate. The read check counts each edge of the four
SRAM wrappers' read-data gates and of the fold's two buffer-slot gates
against the reads at the macro pins (A_MEN and A_REN, or A_BIST_MEN and
A_BIST_REN with A_BIST_EN, at the macro's edge). Each read gives exactly one
edge of its wrapper's gate one edge later, and each read of the bank being
folded one edge of the slot gate for A_ADDR[0] two edges later
(scripts/read_gates.txt). It fails on a gated edge without a read and on a
read without an edge. On the low-power RTL and at the new level every edge
matched a read in both runs (workload: fold banks 17,962 and 17,664, comb
banks 18,384 and 8,792, slots 12,693 each). Each survivor's change, put into
a copy of the RTL, fails it (``make lp-read-check-fails``, and ``make
fast-activity-check-fails`` at the new level).

Each new check's failing case
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check and bad input
     - First failing line
   * - read check, mutant 27's change (comb bank 1)
     - ``FAIL u_comb.g_bank[1].u_sram.u_rdata_gate: 47900 of its 56693
       edges came with no macro read 1 edge before, first at cycle 4``
   * - read check, mutant 90's change (fold slot 1)
     - ``FAIL u_fold.g_slot[1].u_buffer_gate: 16966 of its 29660 edges
       came with no macro read 2 edges before, first at cycle 704``
   * - activity check at the new level, sum gate enable tied to 1
     - ``FAIL u_fold.u_sum_gate: 29535 of its 56711 edges came on cycles
       without a load (u_fold.residual_valid low)``
   * - class table, a line without its end (make speed-analysis-fails)
     - ``FAIL build/fast/speed/garbled.tsv:2: unparsed line``
   * - antenna report, a pin that the layout lacks (make
       antenna-pins-fails)
     - ``no pin scan_in[8] in build/lp/final/oshun_cpd.odb``
   * - antenna report, an abstract line it does not read
     - ``unparsed line in pin rst_n:     ANTENNAGATEAREA 0.2132 ;``
   * - bench, the fit rotated by the phasor instead of its conjugate
       (sign-off fault fast_fit_not_conjugated)
     - the bench must fail; the faults check passed

Antenna figures
---------------

``make antenna-pins`` reproduces every antenna figure of the low-power
level's abstract from the layout. scan_in[4]'s 474.7 on Metal5 comes from
96.0 um2 of Metal4 on the gate side of a short Metal5 step near the pin, on a
760 um net to chain 4's first buffer, beside which the global route's
antenna repair put a diode of 2.0154 um2 (limit 40,308). At release 2.2 a
Metal5 jumper just before the buffer had left 5.4. rst_n's 193.2 is 189 um of
Metal3 to a slew buffer with no diode. At the speed grade the highest figures
are scan_in[4]'s 85.9 on Metal5, reg_clk's 50.9 and rst_n's 33.3, so no pin
comes near 200. The integration notes give what the chip's check will see.

The abstract
------------

``make fast-abstract-against-lp`` compared the level's abstract with
views/lp/'s pin by pin: name, class, size and origin are equal, all 181 pins
are drawn alike, the obstructions are equal line for line, and the antenna
figures of 137 pins changed.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 177521f with an
empty HOME rebuilt all six levels and ran the sign-off command and the own
checks of each, and exited 0 after 9,225 s::

    SIGNOFF PASS oshun_cpd: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS oshun_cpd_eco1: 32 passed; not applicable: levels, record
    SIGNOFF PASS oshun_cpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS oshun_cpd_compact_eco2: 32 passed; not applicable: levels, record
    SIGNOFF PASS oshun_cpd_lp: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS oshun_cpd_fast: 31 passed; not applicable: frozen, levels, record

The speed grade's figures::

    figures: bench_stall_cycles=0 bench_update_cycles=4168 synth_cells=44936
      cell_area_um2=8.8313e+05 power_mw=36.73 period_ns=6.25
      setup_slack_ns=0.18671 hold_slack_ns=0.1172

Every own check passed at every level. At the speed grade: the floorplan
check with no target missed, the equivalence proof of the layout netlist
against the level's RTL, the scan shift through all eight chains, the
four-state reset check with test_mode low and high, the integration check
with two copies at 160 MHz at both corners, the clock targets, the activity
and read checks in the workload and planner runs, the abstract against
views/lp (181 of 181 pins drawn alike) and the spare branches (largest
0.1464 mW). The final DEFs:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Level
     - MD5 of the final DEF
     - Against
   * - oshun_cpd
     - f378d38d61f73f9982dec54eba689223
     - equal to release 2.3
   * - oshun_cpd_eco1
     - eceba7c60ac7b0520891599cbfb9616e
     - equal to release 2.3
   * - oshun_cpd_compact (revision B)
     - c3d7bbed11e688400ffd2da8190e2aa8
     - equal to release 2.3
   * - oshun_cpd_compact_eco2
     - 7e357ba4c5af21d4619f70c93b957828
     - equal to release 2.3
   * - oshun_cpd_lp
     - 32496364bb04f4eddda0766ac3275670
     - equal to release 2.3
   * - oshun_cpd_fast
     - 99e332b055e87ce1562f57f147fbc0c4
     - equal to the working build

runs/signoff.csv gained the speed grade's row. ``signoff run --release``
gave SIGNOFF PASS at each level: the five earlier levels in the working
build of the same design commit (32, 33, 31, 33 and 32 passed), and the
speed grade on the record run's checkout (32 passed) and in the
working build (32 passed).

CI (``.ci/run``) on a clean clone of 177521f with an empty HOME passed 46
steps with 0 failures in 800 s, while the record run shared the machine.

Not run or left open
--------------------

The power at 133 MHz (30.54 mW) is an estimate scaled from the sign-off
figure at 160 MHz, not a run at 7.518 ns. The class table's figures come from
the flow's extraction, which read about 0.04 ns better than sign-off's. The
equivalence checker's register-by-register mode was not tried at this level,
and the items left open at release 2.3 stay open.
