First whole sign-off run
========================

Run: ``make signoff`` at commit 41c4bf7, on the layout that the flow at
commit 2ff758b built with the density fill of commit 41c4bf7, ``-j 8``,
about 45 minutes, of which DRC took 44. Verdict: SIGNOFF FAIL, 28 checks
passed, drc and record failed, mutants open.

Excerpt of the report::

    PASS  bench        14 of 14 items passed, 48 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  crossings    3 of 3 items passed, 130 s
    PASS  electrical   19 of 19 items passed, 232 s
    PASS  slack        42 of 42 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 531 s
    PASS  sdc          21 of 21 items passed, 535 s
    PASS  gatesim      20 of 20 items passed, 545 s
    PASS  power        4 of 4 items passed, 616 s
    PASS  routing      6 of 6 items passed, 835 s
    PASS  lvs          11 of 11 items passed, 914 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  rtl          7 of 7 items passed, 1244 s
    OPEN  mutants      1 of 2 items passed, 1399 s
    FAIL  drc          3 of 15 items passed, 2640 s
            fail rule/M1Fil.a1: 78049 of 'Min. Metal1:filler width = 1.00'
            fail rule/M2Fil.b: 509251 of 'Min. Metal2:filler space = 0.42'
            fail rule/TM1Fil.a: 3860 of 'Min. TopMetal1:filler width = 5.00'
            fail rule/TM2.c: 1 of 'Min. global TopMetal2 density [%]: 25.00.'
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       1 of 1 items passed, 56 s
    ERROR record       0 of 1 items passed, 0 s

Figures of the run, both modes, extracted parasitics, 5% OCV:

=========================  ============  ============
Figure                     slow corner   fast corner
=========================  ============  ============
setup slack, func          +0.716 ns     +3.138 ns
hold slack, func           +0.248 ns     +0.057 ns
setup slack, shift         +14.29 ns     +17.61 ns
hold slack, shift          +0.299 ns     +0.057 ns
=========================  ============  ============

Clock latency 1.863 ns and skew 0.130 ns over the registers of both clocks,
clock slew 62 ps, port skew 0.067 ns. 52,411 placed cells, 856,302 um2, 50.1%
utilization. Power on the workload 36.8 mW (clock 8.5 mW, SRAMs 4.5 mW),
static IR drop 0.11% (1.3 mV) fed only at the assumed TopMetal2 crossings.
Router violations 0, antenna violations 0, LVS clean with the SRAMs as the
kit's black boxes. The rtl check proved all but 342 of 19,933 compare points
(multiplier bits) and ran those over 20,000 random cycles.

DRC failed on the density fill, not on the design. The fill squares were
1.6 um at a 2.0 um pitch, which leaves 0.4 um between pieces against the
kit's 0.42 um filler spacing, and kept pieces down to 0.5 um wide against a
1 um filler width, and TopMetal1 pieces down to 3 um against 5 um. The
front-end, back-end and well rules were clean. The fill now uses a 2.1 um
pitch, drops pieces under 1 um (5 um on TopMetal1), and its GDS goes through
the DRC again. TM2.c asks for TopMetal2, which belongs to the chip; it stands
in signoff/pending.

The record check needs runs/signoff.csv, which only a whole run with
``--record`` writes.
