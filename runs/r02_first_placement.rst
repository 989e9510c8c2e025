First placement on the planned floorplan
========================================

Run: ``make place`` at commit efa2505, 4 threads, about 45 s from RTL.

The floorplan sizes the core for 46% starting utilization (standard cells and
macros over the core) at 1.2:1. The die came to 1,654.56 x 1,379.70 um and the
core to 1,622.88 x 1,349.46 um, wider than the plan's 1,550 x 1,290 um because
the cell area is larger than estimated. The floorplan check measured 45.95%
from the floorplan DEF. The fold banks sit against the north core edge in R0,
and the synthesis banks against the south edge in MX from x = 749 um, which
still leaves more than 580 um of the south edge to the southwest group.

Placement and repair added 7,031 buffers, 3,330 inverters and 324 ties and
removed 2,233 synthesis buffers, for 51,375 placed standard cells. Final
utilization is 49%.

Timing with ideal clocks, 5% OCV and 0.23 ns setup uncertainty:

=======  ===============  =========  ================
Corner   Setup WNS (ns)   TNS (ns)   Hold WNS (ns)
=======  ===============  =========  ================
slow     +0.210           0.000      -0.525
fast     +3.263           0.000      -0.216
=======  ===============  =========  ================

The exit figure of the trial netlist (worst setup slack no worse than
-0.38 ns at the slow corner) is met. Hold is repaired after the clock tree.

The worst recovery path runs from the core reset synchronizer through a
buffer tree of 26 stages to every flop, 5.52 ns of the 7.518 ns period. It
meets timing, but the tree grows with each repair round and deserves a
planned structure.

Scan: eight chains that never mix the clock domains came out as six clk
chains of 851 flip-flops and two reg_clk chains of 634. The register domain
holds 1,268 of 6,374 flops, so no split into eight chains of one domain each
can be balanced within 10% (the spread is 34%). This stays open, see the
README.
