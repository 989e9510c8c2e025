Release 1.0 sign-off
====================

Runs, both on a clean clone with an empty build folder and an empty HOME:

- ``make signoff SIGNOFF_ARGS=--record`` at commit ad650a7: synthesis, the
  layout to the filled GDS, the views, the sign-off command with ``-j 8`` and
  the project's own checks on the routed design, 64 minutes. It wrote
  runs/signoff.csv, committed as 166d802.
- ``signoff run signoff/oshun_cpd.toml --release -j 8`` at commit 166d802 on
  that build, with the result below.

Whole sign-off
--------------

Verdict of the first run: SIGNOFF OPEN, 29 checks passed, mutants open (the
only row of signoff/pending), lock, frozen, levels and record not applicable.
The lock check has nothing to compare in a clone that stands alone, and the
record check only wrote its reference on a ``--record`` run. Excerpt::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  slack        42 of 42 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  clocks       16 of 16 items passed, 468 s
    PASS  gatesim      24 of 24 items passed, 564 s
    PASS  routing      6 of 6 items passed, 1012 s
    PASS  lvs          11 of 11 items passed, 1055 s
    PASS  ir           2 of 2 items passed, 1245 s
    OPEN  mutants      1 of 2 items passed, 1523 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  rtl          7 of 7 items passed, 1563 s
    PASS  drc          3 of 3 items passed, 3248 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 36 s
    SIGNOFF OPEN oshun_cpd (not signed off): 29 passed; open: mutants;
      not applicable: lock, frozen, levels, record

The project's own checks that ``make signoff`` runs after the command all
passed: the floorplan and scan check (0 of the targets missed, longest chain
6.8% over the mean), equivalence of the routed netlist with the RTL (exit 0
in 19 s), the scan shift through all eight chains, the four-state reset
check and the integration check of two copies at both corners.

=================================  ============  ============
Figure, both modes, 5% OCV         slow corner   fast corner
=================================  ============  ============
setup slack, func                  +0.840 ns     +3.067 ns
hold slack, func                   +0.408 ns     +0.106 ns
setup slack, shift                 +16.305 ns    +18.228 ns
hold slack, shift                  +0.408 ns     +0.106 ns
recovery slack, func               +4.196 ns     +5.989 ns
removal slack, func                +1.397 ns     +0.545 ns
=================================  ============  ============

Clock latency 1.999 ns and skew 0.092 ns over the registers of both clocks,
clock slew 73 ps, port skew 0.047 ns. 52,331 placed cells, 861,296 um2,
50.3% utilization. Power on the workload 36.3 mW (clock 7.9 mW, SRAMs
4.5 mW), static IR drop 0.108% (1.29 mV). Router violations 0, DRC 0, LVS
clean with the SRAMs as the kit's black boxes. Coverage 98.9% of lines and
98.1% of branches.

DRC
---

The density fill of the first whole run broke the fill rules of the kit's
deck, and TM2.c asked for TopMetal2 density, which the macro cannot draw.
The fill was redone in two steps (commits fb6e11b and 841d445), and the
locked limits no longer judge density at this level. The deck reported no
metal1_pin_Offgrid marker in any sign-off run, so the band seen with the
kit's own script (runs/r06_clock_tree_and_route.rst) needed no fix.

.. list-table::
   :header-rows: 1

   * - Rule
     - r07, commit 41c4bf7
     - fill of commit fb6e11b
     - release
   * - M1Fil.a1, Metal1 filler width
     - 78,049
     - 0
     - 0
   * - M1Fil.b, Metal1 filler space
     - 243,021
     - 0
     - 0
   * - M2Fil.a1, Metal2 filler width
     - 159,108
     - 0
     - 0
   * - M2Fil.b, Metal2 filler space
     - 509,251
     - 0
     - 0
   * - M3Fil.a1, Metal3 filler width
     - 88,698
     - 6 (three L-shaped pieces)
     - 0
   * - M3Fil.b, Metal3 filler space
     - 480,120
     - 0
     - 0
   * - M4Fil.a1, Metal4 filler width
     - 86,605
     - 0
     - 0
   * - M4Fil.b, Metal4 filler space
     - 642,902
     - 0
     - 0
   * - M5Fil.a1, Metal5 filler width
     - 64,463
     - 0
     - 0
   * - M5Fil.b, Metal5 filler space
     - 851,114
     - 0
     - 0
   * - TM1Fil.a, TopMetal1 filler width
     - 3,860
     - 0
     - 0
   * - TM2.c, TopMetal2 density
     - 1
     - 1
     - not judged

The middle column is ``signoff run --only drc`` on the GDS of commit fb6e11b.

Reset trees at sign-off
-----------------------

The balanced trees of runs/r08_closure_trees_and_outline.rst, as sign-off
sees them: recovery at the slow corner from +2.001 ns (r07) to +4.196 ns,
removal at the fast corner from +0.303 ns to +0.545 ns. Fast-corner hold
went from +0.057 ns to +0.106 ns with the 0.15 ns repair margin.

Release run
-----------

``signoff run signoff/oshun_cpd.toml --release -j 8`` at commit 166d802, on
the build of the run above, 26 minutes::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        42 of 42 items passed, 239 s
    PASS  drc          3 of 3 items passed, 1258 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 1370 s
    FAIL  mutants      1 of 2 items passed, 1460 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL oshun_cpd (not signed off): 30 passed; failed: mutants;
      not applicable: lock, frozen, levels

The release bars allow no open row, so the mutant row fails the release, as
expected. Every other check passed, and the record check found the figures
within 2% of runs/signoff.csv. The release run's DRC left out the kit's
extra rules for a design of this size, and the whole run before it ran them
with no marker. Release 1.0 is therefore not signed off, and the hand-off
views come from this routed database.
