Release 2.3: the low-power derivative
=====================================

The chip takes the compact layout of release 2.2, which draws 36.918 mW at
the bench's workload in sign-off's power check. Release 2.3 adds a fifth
level, ``oshun_cpd_lp``, built from RTL with release 2.2's function, clock,
outline and pins, whose locked limits add a goal of at most 33.2 mW. It
draws 30.321 mW. The four signed-off layouts do not move.

Analysis of release 2.2
-----------------------

``signoff run signoff/oshun_cpd_compact_eco2.toml --only power --out
build/so_eco2_power`` gave 36.918 mW, as in the release 2.2 record.
scripts/power_table.py sums its power/instances.tsv by unit and by class,
follows the clock trees through the layout netlist, and lists the register
groups with their clock edges and value changes from the activity of the
same run. Its sum equals sign-off's total and class figures to the
microwatt.

.. list-table:: Release 2.2 by class, mW
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - mW
     - Share
   * - clock network
     - 8.080
     - 21.9%
   * - sequential
     - 17.586
     - 47.6%
   * - combinational
     - 6.763
     - 18.3%
   * - macro
     - 4.490
     - 12.2%
   * - leakage (inside the classes)
     - 0.016
     - 0.04%

The sequential class is almost all clock pins. A flop on the free clk draws
about 5.6 uW at the workload whatever its data, and the 1,875 flops on free
clocks drew 10.77 mW, against 6.82 mW for the 4,552 behind the gates of
release 2.2. The largest free-clocked groups were these:

.. list-table:: Free-clocked register groups of release 2.2
   :header-rows: 1
   :widths: 40 12 12 36

   * - Group
     - Flops
     - mW
     - Loads at the workload
   * - u_planner.second_map, third_map
     - 482
     - 2.754
     - never, the planner is idle; no value changes
   * - u_planner pipeline (third_beat4, second_beat4, code and index stages)
     - about 240
     - about 1.35
     - every cycle, no value changes
   * - u_fold SRAM read data (two wrappers)
     - 96
     - 0.637
     - 31% of cycles
   * - u_fold.read_buffer
     - 96
     - 0.507
     - 22% of cycles for each slot
   * - u_fold.sum
     - 48
     - 0.372
     - 48% of cycles
   * - u_stream data registers
     - 96
     - 0.69
     - 48% of cycles
   * - u_comb SRAM read data and accumulators
     - 136
     - 0.712
     - 16 to 32% and 18% of cycles

The load fractions come from the activity check below, which counts each
group's load condition on the RTL. Loads at "every cycle" are registers
without a load enable in release 2.2, whose next-state function a gate would
change.

Datapath logic that switches on cycles whose result no register loads lies
mainly in the lanes' multipliers and the reduction tree, whose operands
change only while a lane's clock runs, and in the fold's adder, which follows
the residual. Their combinational power is part of the 6.763 mW, and none of
it was taken, since an isolation gate pays only where operands change while
no register loads, and these registers load on every cycle of their clock.

Release 2.2 drew 0.974 mW more than release 2.0 (35.945 mW). The table puts
0.364 mW in the 48 spare flops and the 26 buffers that reach only them (0.252
and 0.111 mW). The other 0.61 mW is a larger clk tree of revision B: the
ungated trunk grew by 0.324 mW, where 24 leaf buffers drive a spare flop
beside working flops and were sized up (buf_4 from 11 to 112), and the lanes'
and update's gated branches by 0.284 mW with 40 more buffers. The data logic
changed by -0.01 mW. So the spares' own branches are only part of the
difference, not almost all of it as the plan had estimated.

Changes and what each gained
----------------------------

Each change was judged in sign-off's power on a routed trial layout (the
whole flow takes about four minutes here), and the flow's own stage
estimate (``make lp-power-estimate STAGE=cts``, 26.254 mW at the first
layout's tree against 30.168 mW for revision B's) ranks layouts before
routing. The classes are those of sign-off's report, in mW.

.. list-table::
   :header-rows: 1
   :widths: 32 9 9 9 9 9 9 14

   * - Layout
     - Total
     - Clock network
     - Sequential
     - Combinational
     - Macro
     - Setup (ns)
     - Change
   * - release 2.2 (oshun_cpd_compact_eco2)
     - 36.918
     - 8.080
     - 17.586
     - 6.763
     - 4.490
     - +0.836
     -
   * - power patch (24 gates) and 11 spare gates
     - 30.898
     - 6.920
     - 12.492
     - 7.003
     - 4.482
     - +0.829 (flow)
     - -6.020
   * - and sizing to a 0.35 ns margin
     - 30.791
     - 6.926
     - 12.485
     - 6.898
     - 4.482
     - +0.395
     - -0.107
   * - and clock gates at their sinks' centroid
     - 30.692
     - 6.818
     - 12.503
     - 6.888
     - 4.482
     - +0.428
     - -0.099
   * - and tree buffers without buf_16
     - 30.610
     - 6.774
     - 12.482
     - 6.872
     - 4.482
     - +0.346
     - -0.082
   * - and sizing to a 0.2 ns margin
     - 30.590
     - 6.769
     - 12.480
     - 6.859
     - 4.482
     - +0.288
     - -0.020
   * - and the reset tree behind the inverter pair
     - 30.508
     - 6.627
     - 12.505
     - 6.891
     - 4.484
     - +0.266
     - -0.082
   * - and ties split before global placement (not taken)
     - 30.997
     - -
     - -
     - -
     - -
     - +0.135
     - +0.489
   * - instead, placer-buffered constant nets back to local ties, and slew
       repaired after sizing (final)
     - 30.321
     - 6.497
     - 12.493
     - 6.846
     - 4.484
     - +0.212
     - -0.187

The last three rows are the repairs that the first full sign-off asked for
(below). Splitting every tie before global placement changed the placement
enough to grow the clk trunk by 0.44 mW and cost 0.13 ns of setup, so it was
replaced by the narrower repair. The other trials were all taken. Not taken, and not tried: held operand
registers (LP-2, LP-3), isolation gates, changes to the SRAM accesses (LP-4),
and gates on registers that load on every cycle, since each would change a
register's next-state function or a port's cycle. The final layout against
release 2.2:

.. list-table:: By unit, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 2.2
     - oshun_cpd_lp
     - Change
   * - stream
     - 1.564
     - 1.199
     - -0.365
   * - fold
     - 3.939
     - 3.149
     - -0.790
   * - lanes
     - 10.534
     - 10.285
     - -0.249
   * - update
     - 0.273
     - 0.268
     - -0.005
   * - comb
     - 2.280
     - 1.805
     - -0.475
   * - planner
     - 4.658
     - 1.725
     - -2.933
   * - registers
     - 0.257
     - 0.261
     - +0.003
   * - BIST
     - 0.274
     - 0.274
     - 0.000
   * - SRAMs
     - 4.490
     - 4.484
     - -0.005
   * - clock tree clk
     - 6.939
     - 5.638
     - -1.301
   * - clock tree reg_clk
     - 1.031
     - 0.839
     - -0.192
   * - spare cells
     - 0.364
     - 0.025
     - -0.338
   * - other
     - 0.317
     - 0.370
     - +0.053
   * - total
     - 36.918
     - 30.321
     - -6.597

.. list-table:: By class, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 2.2
     - oshun_cpd_lp
     - Change
   * - clock network
     - 8.080
     - 6.497
     - -1.583
   * - sequential
     - 17.586
     - 12.493
     - -5.093
   * - combinational
     - 6.763
     - 6.846
     - +0.083
   * - macro
     - 4.490
     - 4.484
     - -0.005

The ungated clk trunk fell from 4.469 to 2.757 mW, since the planner's maps,
the stream's and fold's data registers and the SRAM read data now hang below
gates. The gated branches grew by 0.295 mW, with 451 more buffers under the 24
new gates. The combinational class grew by the gates' enable logic and the
hold buffers on the spare flops' scan links.

The spare branches and the margin
---------------------------------

``make lp-spare-branches`` gives each spare gate's branch its clock's full
activity at the typical corner with the extracted wires:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Gate
     - Flops
     - Buffers
     - Open, mW
   * - spare_gate_southwest_clk
     - 10
     - 13
     - 0.114
   * - spare_gate_open_clk
     - 4
     - 8
     - 0.097
   * - spare_gate_southwest_reg_clk
     - 10
     - 13
     - 0.075
   * - spare_gate_lane1_clk, lane3_clk
     - 6, 6
     - 7, 7
     - 0.059, 0.055
   * - spare_gate_lane0_clk, lane2_clk
     - 4, 4
     - 5, 5
     - 0.042, 0.042
   * - the four wrapper strips' gates
     - 1 each
     - 0
     - 0.007 to 0.010

A metal ECO that uses one spare flop restarts at most 0.114 mW, so the level
keeps 33.2 - 30.321 = 2.88 mW under its goal, of which 0.114 mW is the
stated margin for that case. Closed, the spare cells draw 0.025 mW in
sign-off's power.

The first full sign-off
-----------------------

The first full sign-off of the level, on the layout of 30.590 mW, failed two
checks, with the other 28 passed::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 46 endpoints are unconstrained: g_lane[0].u_lane.g_slot[1].stored_re[1]$_DFF_PP0_/SCD, ...
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 36 pins over; worst spare_06_flop_clk/RESET_B 0.6825 ns (at most 0.59), ...

The timer reads each spare gate's tie cell as a constant that stops the
clock, so the scan links from the spare flops had no launching clock in
either mode. constraints/oshun_cpd_lp.sdc times the spare gates' enables
high, with the reason written there. The flow's layout was the same with
both constraint files, byte for byte, and the constrained check then passed
(19 of 19).

The slow resets came from synthesis of the fixed RTL. Release 2.2's fix
reads the core reset inverted (core_in_reset), and synthesis shared that
inverter, so the reset reached the flops through a pair of inverters. The
place stage looked for the reset net only right behind the synchronizer's
select, found a single inverter there, and built no tree, and the spare
stage then put all 38 core spare flops on five leaves of 7 to 8 spares each,
up to 1,226 um wide. flow/fanout_tree.tcl now looks behind such a pair, the
reset tree spans the 5,103 flops again, and the widest leaf with a spare is
488 um, as at revision B (477 um). The four signed-off levels have no such
pair, and their final DEFs stayed byte-identical after the change.

The next check run on the new layout found three other pins over the slew
limit::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst rebuffer77/A 0.9445 ns (at most 0.59), rebuffer76/A 0.942 ns (at most 0.59)

The timing-driven placer had strung the one tie-high of the eight SRAM
wrappers' flops without a reset (bist_mode, bist_mode_settled) behind a
buffer and three inverters, an inv_1 driving 0.8 mm of wire. No repair sees
the slew of a constant net. Splitting every tie before global placement
cured it but cost power and setup (table above), so flow/tie_chains.tcl now
gives each load of such a buffered constant net a tie of its own at the end
of the place stage (12 loads), and the repair stage repairs slew again after
sizing. The electrical check then passed (19 of 19), at 30.321 mW and
+0.212 ns of setup slack.

Proofs, activity and mutants
----------------------------

``make lp-prove`` proves the level's synthesized netlist equal to the release
2.2 RTL, with each clock gate read as the enable of its flops, mode replace,
the registers matched through the synthesis hints, and scan_en and test_mode
held at 0: EQUIVALENT (exit 0) in 13 s. The register-by-register mode ended
undecided even for release 2.2's own netlist against its RTL (761 registers
without a partner by name), so it could not serve. ``make lp-prove-fails``
runs the same proof on a copy whose sum gate stays closed in a block's first
period::

    Verdict: NOT-EQUIVALENT (exit 1)

``make lp-activity-check`` runs the workload and the planner run on the RTL
with a probe on every gate. Both passed, with every gate's edges equal to its
loads::

    u_fold.u_sum_gate                       27176    27176                   0   47.92%
    ACTIVITY PASS: 24 gates over 56711 clk cycles, no edge without a load
    ACTIVITY PASS: 24 gates over 69226 clk cycles, no edge without a load

With the sum gate's enable tied to 1 (``make lp-activity-check-fails``) the
first failing line was::

    FAIL u_fold.u_sum_gate: 29535 of its 56711 edges came on cycles without a load (u_fold.residual_valid low)

The workload never starts the planner, so the planner's four gates open only
in the planner run (walk 66.1%, maps 20.5% and 9.4%, list 0.05% of cycles).

The mutant run at the level (``--only coverage,mutants``) passed with five
survivors. The bench was not changed for them. Four were also put into a
copy of the RTL, in every instance of their module, and run through the
activity check. The reasons are read from the RTL, not run:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Survivor
     - Why the bench cannot see it
     - Activity check
   * - 15: g_lane[1].u_lane.phasor_sin never reset
     - the register is loaded before any use after a reset
     - not run, the mutant changes only a reset value
   * - 20: u_planner.third_beat4[31] stuck at 0 in the band test
     - a sum of three 13-bit codes never sets bit 15 without bits 9 to 14
     - pass, gates' counts unchanged
   * - 25: g_lane[2].u_lane.in_fit_first stuck at 0 in fit_k
     - the 8-bit fit_count wraps to 0 after a group's 256 bins, so it is
       already 0 at the next group's first bin
     - pass, gates' counts unchanged
   * - 27: u_comb.g_bank[1].u_sram read_sampled's BIST term stuck at 1
     - the macro holds its output between reads, so a load every cycle
       takes the same word
     - pass, since the load condition changes with the gate's enable; the
       comb read-data gates open on 99.97% of cycles instead of 32.4 and
       15.5%
   * - 90: u_fold.read_fresh stuck at 1 in slot 1's buffer_load
     - the slot is written again before each use with the word that was read
     - pass, for the same reason; slot 1's gate opens on 52.3% of cycles
       instead of 22.4%

Row LP-3 rests on the proof and on the bench's cases whose plans keep fewer
lines than the 32 slots, so that empty slots follow used ones in a lane:
workload and block256 (20 lines), reset_core (10), config_midpass (8 at its
start) and reset_reg (2, then 6), as the case generator writes
them. All passed on the RTL, and on both netlists in the record run below.

Survivors 27 and 90 are the kind of fault that row LP-2 describes, a gate that
opens too often with a load condition that follows it. They show in the power
and in the check's open fractions, not in a failing line, and remain listed.

Each new check's failing case
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check and bad input
     - First failing line
   * - activity check, sum gate enable tied to 1
     - ``FAIL u_fold.u_sum_gate: 29535 of its 56711 edges came on cycles
       without a load (u_fold.residual_valid low)``
   * - proof against release 2.2's RTL, sum gate closed in a first period
     - ``Verdict: NOT-EQUIVALENT (exit 1)``
   * - abstract against views/compact, a sample pin moved by one track
     - ``FAIL pin s_axis_tdata[5]: ['RECT 0 171.26 0.72 171.46 ;'] became
       ['RECT 0 171.68 0.72 171.88 ;']``
   * - power table, instances.tsv cut short
     - ``power_table: truncated/power/instances.tsv:67764: unparsed line``
   * - stage power estimate, activity read one level too high
     - ``FAIL 0.0% of the pins annotated from
       build/lp/power_estimate/cts/workload.saif at oshun_tb, below 90%``
   * - stage power estimate, two residual bits swapped in the netlist
     - ``BENCH FAIL workload: 8 outputs differ from the expected ones``
   * - spare branches, a level without spare gates
     - ``Error: spare_branches.tcl, 52 spare branches: no spare clock gate in
       the layout`` (revision B's routed layout)

The abstract
------------

``make lp-abstract-against-compact`` compares views/lp/oshun_cpd.lef with
views/compact/'s pin by pin. Name, class, size and origin are equal, all 181
pins are drawn alike, and the obstructions are equal line for line. The
antenna figures of 117 pins changed, since the metal joined to each pin moved
with the new layout. The largest cumulative area ratios are scan_in[4]'s,
474.7 on Metal5 (5.4 at release 2.2), and rst_n's, 193.2 on Metal3 (16.7 on
Metal4). The chip's antenna check reads these figures. The list is in
build/lp/abstract_diff.txt.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 26a105b with an
empty HOME rebuilt all five levels and ran the sign-off command and the own
checks of each, and exited 0 after 9,226 s::

    SIGNOFF PASS oshun_cpd: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS oshun_cpd_eco1: 32 passed; not applicable: levels, record
    SIGNOFF PASS oshun_cpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS oshun_cpd_compact_eco2: 32 passed; not applicable: levels, record
    SIGNOFF PASS oshun_cpd_lp: 31 passed; not applicable: frozen, levels, record

The low-power level's lines::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  faults       1 of 1 items passed
    figures: power_mw=30.321 setup_slack_ns=0.21155 hold_slack_ns=0.12392 cell_area_um2=8.6574e+05

Every own check passed at every level. At the low-power level: the floorplan
check with no target missed, the equivalence proof of the layout netlist
against the level's RTL, the scan shift through all eight chains (6,428
flops, every gate open), the four-state reset check with test_mode low and
high, the integration check with two copies at both corners, the clock
targets, the proof against release 2.2's RTL, the activity check, the
abstract against views/compact and the spare branches. The final DEFs:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Level
     - MD5 of the final DEF
     - Against
   * - oshun_cpd
     - f378d38d61f73f9982dec54eba689223
     - equal to release 2.2
   * - oshun_cpd_eco1
     - eceba7c60ac7b0520891599cbfb9616e
     - equal to release 2.2
   * - oshun_cpd_compact (revision B)
     - c3d7bbed11e688400ffd2da8190e2aa8
     - equal to release 2.2
   * - oshun_cpd_compact_eco2
     - 7e357ba4c5af21d4619f70c93b957828
     - equal to release 2.2
   * - oshun_cpd_lp
     - 32496364bb04f4eddda0766ac3275670
     - equal to the working build

runs/signoff.csv gained the low-power level's row. ``signoff run --release``
gave SIGNOFF PASS at each level: the four earlier levels in the working
build of the same design commit (32, 33, 31 and 33 passed), and the
low-power level on the record run's checkout (32 passed) and in the
working build (32 passed).

CI (``.ci/run``) on a clean clone of 26a105b with an empty HOME passed 39
steps with 0 failures in 1,115 s, with the low-power steps in, while the
record run shared the machine.

Not run or left open
--------------------

The abstract's antenna figures changed on 117 of the 181 pins. Two stand out:
scan_in[4], whose cumulative area ratio on Metal5 is 474.7 (5.4 at release
2.2), and rst_n at 193.2 on Metal3. Why scan_in[4]'s figure grew was not
looked into. Sign-off's antenna check of the macro passed, and the
integration notes tell the chip to read these figures; a diode at the pin
inside the macro was not tried. Survivors 27 and 90 of the mutant run stay
listed. The activity check runs on the RTL, not on a netlist.

The project's own proof of release 2.2's ECO netlist stays undecided on the
copied register. The equivalence checker has no key that names a register's
partner, only one-to-one pairing by name or free registers, so
read_target[1] could not be named as the copy's partner and no new run was
made. The release 2.2 ECO level still rests on the sign-off's equiv and rtl
checks. Lower sizing margins than 0.2 ns, a power-driven placement, a shorter
reg_clk delay chain and isolation gates were not tried.
