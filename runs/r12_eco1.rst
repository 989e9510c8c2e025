Release 1.2: the clip flag as an ECO on the routed 1.1 database
===============================================================

Release 1.1 is frozen and with the chip. Release 1.2 adds one functional
change, a sticky flag STATUS.CLIPPED with its clear CTRL.CLIP_CLEAR, and a
new ID value (0x4F530002) so that software can tell the releases apart. The
change was made the way a late change is made after hand-off: rtl/ and the
frozen flow stay as they are, the RTL change stands as eco/rtl.patch on a
copy, and a scripted ECO edits the routed 1.1 database.

What changed in the netlist
---------------------------

The patched RTL was synthesized with the frozen settings (43,277 cells as
sign-off counts them, 6,379 registers, five more than 1.1). flow/eco_patch.py simulates the
frozen synthesis netlist, the new one and the routed 1.1 netlist on the
same random values of every register, port and macro output (4,096 values
each). It found five new registers and three whose next state changed::

    registers: 5 added, 0 removed, 3 inputs changed
      added u_regs.clip_clear$_DFF_PP0_
      added u_stream.clear_seen$_DFF_PP0_
      added u_stream.clip_flag$_DFFE_PP0P_
      added u_stream.crossing_clip$_DFF_PP0_
      added u_stream.residual_clip$_DFF_PP0_
      changed u_regs.s_axil_rdata[0]$_DFFE_PP0P_/D
      changed u_regs.s_axil_rdata[12]$_DFFE_PP0P_/D
      changed u_regs.s_axil_rdata[1]$_DFFE_PP0P_/D
    cells copied: 459

Their fan-in cones were copied from the new netlist down to nets whose
values the routed netlist already carries, with every buffered copy of such
a net offered to the edit stage. Bits 0 and 1 change because of the new ID,
and bit 12 because of the flag. Synthesis had rebuilt all three read
multiplexers, so their cones (mostly a22oi and nand4 trees over the 64
carrier registers) came over whole, and the old ones were left without
loads.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Change in the layout
     - Cells
   * - logic cells copied from the new netlist
     - 459
   * - new registers (scan flops)
     - 5
   * - buffers from repair of fanout and slew on the loaded nets
     - 82
   * - hold buffers
     - 4
   * - cells added, in all
     - 550
   * - cells removed (the old read paths of bits 0, 1 and 12)
     - 288
   * - fill and decap cells lifted for the new cells and not put back
     - 646

The edit stage (flow/eco_edit.tcl) lifts the fill, places each new cell at
the mean of its routed anchors and its patch neighbours, and legalizes with
every frozen cell locked (largest move 27 um, new cells only). Each new flop
hangs on the nearest ungated leaf of its own clock with fewer than eight
sinks, 60 to 132 um from that leaf's nearest sink, and joins the chain of
its clock at the link that grows least. Chain 0 took the four core flops
(855 flops) and chain 6 the register-domain one (635), so the longest chain
is 7.2% over the mean of 797, as the floorplan check reports. Repair then
ran with every frozen cell dont_touch: 82 buffers on 77 nets for 9 slew and
16 fanout overloads that the copied cones put on the read-select nets, and
a chain of 4 hold buffers from u_regs.clip_clear (reg_clk) to
u_stream.clear_seen and the clear pulse's gate (clk). The fill went back
under its own names wherever no new cell stands.

.. image:: ../doc/eco1_added_cells.png
   :width: 480
   :alt: The cells that the ECO added, in colour, most of them beside the register port in the southwest

The edit, the route of the 962 touched nets and the final stage take under a
minute at 4 threads. The router reported 0 violations and check_antennas 0.

Tests of the flag
-----------------

The patched bench follows the flag cycle by cycle from the clipped beats
that the model marks in the cases, and checks bit 12 at every STATUS read
against its value just before the read's handshake edge. The required cases
sit in the reset_core, reset_reg and saturate runs, so the bench keeps its
twelve runs. All twelve pass on the patched RTL (bench 16 of 16 in the
sign-off). Each new check was seen to fail once on a private copy of the
RTL with a deliberate fault, run as reset_core or reset_reg:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Fault
     - First failing line
   * - clear wins over a clip in the same cycle
     - STATUS read with its address handshake at cycle 22137: CLIPPED 0,
       expected 1 (last clipped beat at cycle 22132, last clear handshake
       at cycle 22131)
   * - flag set by I alone
     - handshake at cycle 22041: CLIPPED 0, expected 1
   * - flag set one cycle late, or STATUS bit registered once more
     - handshake at cycle 22089: CLIPPED 0, expected 1
   * - clear acts in a write refused with SLVERR
     - handshake at cycle 22207: CLIPPED 0, expected 1
   * - clear ignores wstrb[0]
     - handshake at cycle 22189: CLIPPED 0, expected 1
   * - register-domain reset clears the flag
     - handshake at cycle 22387: CLIPPED 0, expected 1 (reset_reg)
   * - core reset keeps the flag
     - handshake at cycle 28965: CLIPPED 1, expected 0
   * - CLIP_CLEAR answered with SLVERR
     - CLIP_CLEAR write alongside the read of 00c: BRESP 2, expected 0
   * - clear dropped when BIST_START is in the write
     - CLIPPED 1, expected 0
   * - ID left at 0x4F530001
     - got 4f530002, expected 4f530001 (the old cases against the new RTL,
       reset_reg)

The first fault stands as the planted fault of the ECO level
(tests/faults/eco1_clear_wins.patch, which edits eco/rtl.patch).

Timing before and after
-----------------------

Slacks in ns from the whole sign-off of each level in the same record run,
5% OCV and extracted parasitics, the frozen level on the routed 1.1 design
and the ECO level on the ECO's database:

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 14 14

   * - Mode
     - Corner
     - Check
     - 1.1
     - 1.2 (ECO)
   * - func
     - slow
     - setup
     - +0.704
     - +0.703
   * - func
     - slow
     - hold
     - +0.357
     - +0.352
   * - func
     - fast
     - setup
     - +3.063
     - +3.062
   * - func
     - fast
     - hold
     - +0.117
     - +0.118
   * - func
     - slow
     - recovery, removal
     - +4.572, +1.325
     - +4.573, +1.328
   * - func
     - fast
     - recovery, removal
     - +6.158, +0.507
     - +6.159, +0.507
   * - shift
     - slow
     - setup, hold
     - +16.213, +0.402
     - +16.224, +0.393
   * - shift
     - fast
     - setup, hold
     - +18.219, +0.117
     - +18.222, +0.118

The worst setup path is the same fold path in both (u_fold.read_fresh_slot
to u_fold.sum[4]), and the worst fast hold path the same register-port
input (s_axil_wdata[25] to u_regs.cfg_step_shift[1]). The new paths do not
appear among the worst of any group.

.. list-table:: Clock figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - 1.1
     - 1.2 (ECO)
   * - insertion over both clocks (sign-off)
     - 2.7 ns
     - 1.905 ns
     - 1.905 ns
   * - skew over both clocks (sign-off)
     - 0.6 ns
     - 0.143 ns
     - 0.146 ns
   * - port skew (sign-off)
     - 0.5 ns
     - 0.078 ns
     - 0.081 ns
   * - clock slew (sign-off)
     - 150 ps
     - 74 ps
     - 105 ps
   * - mean arrival of reg_clk, slow (sign-off)
     -
     - 1.885 ns
     - 1.898 ns
   * - latency range, clk (flow's report)
     -
     - 1.803 to 1.967 ns
     - 1.803 to 1.967 ns
   * - latency range, reg_clk (flow's report)
     -
     - 1.858 to 1.968 ns
     - 1.875 to 1.988 ns

The clock slew rose to 105 ps at u_stream.clip_flag, whose leaf was the
nearest with room but 78 um from its nearest sink. reg_clk's arrivals rose by
about 13 ps, because the router, which moves neighbours of the nets it
reroutes, took a longer course on some reg_clk leaf nets. Both stay well
inside their limits, and the chip SDC's reg_clk insertion moved by 11 ps
(integration notes).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 5692dfc with
an empty HOME rebuilt 1.1, applied the ECO and signed off both levels in
129 minutes. The frozen level's final DEF is byte-identical to the 1.1
release build, and the ECO's final DEF to the local build. The ECO's own
checks stopped once on a missing folder; they passed with ``make
eco-checks`` at ecccfd4 on the same build (the fix adds only the folder).

Frozen level, unchanged from 1.1 in every figure::

    OPEN  mutants      1 of 2 items passed, 1602 s
    PASS  drc          3 of 3 items passed, 3227 s
    SIGNOFF OPEN oshun_cpd (not signed off): 30 passed; open: mutants;
      not applicable: frozen, levels, record

ECO level::

    PASS  equiv        6 of 6 items passed, 269 s
    PASS  frozen       7 of 7 items passed, 464 s
            note: placement: frozen.except allows 288 changes
            note: clock_tree: frozen.except allows 5 changes
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 3388 s
    PASS  lvs          11 of 11 items passed, 1301 s
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed
    OPEN  mutants      1 of 2 items passed, 1505 s
    figures: ... cells_added=550 cells_removed=288 cells_resized=0
      cells_moved=0 nets_rerouted=1552 setup_slack_ns=0.70302
      hold_slack_ns=0.11764 ...
    SIGNOFF OPEN oshun_cpd_eco1 (not signed off): 31 passed; open: mutants;
      not applicable: levels, record

The equivalence check proved all 6,379 registers, 67 outputs and 744 macro
inputs of the ECO netlist equal to the resynthesized netlist, and the rtl
check the same against the patched RTL (342 multiplier points on random
cycles, as at 1.1). LVS compared 149,442 instances, 52,766 nets and 181
ports. The planted fault eco1_clear_wins was caught by reset_core. Coverage
of the patched RTL is 98.9% of lines and 98.1% of branches. IR drop is
0.065% (0.776 mV) on VSS, power 36.35 mW against 36.29 mW.

The ECO goals and their bounds, from the plan of the change:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Figure
     - Bound
     - Result
     - Reason for the bound
   * - cells_added
     - 603
     - 550
     - the 464 cells of the patch (459 logic, 5 registers) and up to 30% of
       that in repair buffers
   * - cells_removed
     - 288
     - 288
     - the old read paths of bits 0, 1 and 12, which the edit stage finds
       dead; no other cell may go
   * - cells_moved
     - 0
     - 0
     - every frozen cell is locked
   * - cells_resized
     - 0
     - 0
     - repair runs with every frozen cell dont_touch
   * - nets_rerouted
     - 1,924
     - 1,552
     - the 962 nets whose pins the ECO changes, and as many neighbours that
       the router may rip up to fit them

The own checks on the ECO (``make eco-checks``): floorplan and scan targets
0 missed (8 chains of 855, 851 x 5, 635 and 634, 7.2% over the mean), scan
shift PASS through all 8 chains on the ECO netlist, four-state reset check
PASS on the patched RTL (2,001 cycles, 0 unknown control outputs), and the
integration check PASS at both corners on the 1.2 views (366 nets routed, 0
DRC markers, reg_clk 0.074 ns after clk at the slow corner).

The release run of the ECO level, ``signoff run
signoff/oshun_cpd_eco1.toml --release -j 8 --out build/so_eco1_release`` on
the same clean checkout at c755a9d (the commit of the new reference
figures) with an empty HOME, took 28 minutes and failed on the mutant row
alone, which a release does not allow to stay open::

    FAIL  mutants      1 of 2 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 1632 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 35 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL oshun_cpd_eco1 (not signed off): 32 passed; failed: mutants;
      not applicable: levels

Its DRC ran the deck's 590 rules; the whole run's 862 included the extra
rules. Release 1.2 is therefore not signed off, for the same single reason
as 1.0 and 1.1.

What failed or went unchecked
-----------------------------

- The first edit stopped on ``ODB-0373``, because the reset trees are
  dont_touch. The stage now lifts the mark for each new sink alone.
- The first scan trace stopped at a register whose output repair had
  buffered with an inverter pair; the trace now follows buffers and
  inverter pairs.
- Where every copy of a routed net was at its fanout limit, the new sink
  went on the nearest copy, and repair buffered it (16 fanout overloads).
- A scan enable net with room was not among the 20 nearest flops of one new
  register; the search now runs over the whole domain.
- The review of the change asked for the edge at which STATUS.BIST_BUSY
  rises and for a clipped beat in the drain after a BIST start. Neither is
  tested, and the review table says so (ER-2). An access that completes
  across the edge at which a core reset takes effect is also untested (ER-3).
- The mutant row stays open at both levels (25 of 30), with the frozen
  level's five survivors.
- The random simulation that picks the changed registers is no proof. The
  sign-off's equiv check proves the ECO netlist against the new synthesis
  netlist, and its rtl check against the patched RTL.
