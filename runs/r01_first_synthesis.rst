First synthesis and the lane count
==================================

Run: ``make synth`` at commit efa2505 (the first complete RTL), slow corner
(1.08 V, 125 C), 4 threads.

The first synthesis of the whole design at four lanes gave 43,500 cells: the
four SRAMs and 43,496 standard cells, of which 6,374 are flip-flops, 325 clock
gates, 2,259 buffers, 3,857 inverters and 2 ties. Cell area is 672,926 um2,
and 913,603 um2 with the SRAMs. A trial synthesis at five lanes (a local
change of the lane count, not committed) gave 50,050 cells.

The requirements accept 3 to 5 lanes, three lanes miss the update latency
(5,760 cycles against 4,224), and the rule of the plan takes whichever of 4 or
5 lies nearer 32,000 cells. Four lanes lie nearer, so LANES stays at 4.

Both counts are well above the estimate of 32,000. The lanes dominate: one
lane synthesizes to about 7,040 cells (the plan assumed 5,000), mostly its four
16 x 12 multipliers and 840 flip-flops, and the register port and planner
together to about 9,000 (the plan assumed 7,600). The locked ceiling of
64,000 cells is not at risk.

How cells are counted: every instance of the synthesized netlist except the
SRAMs counts as a standard cell, buffers, inverters and ties included. The
placed count in the next record adds the buffers and ties that placement and
repair insert.

=================  =========  ==========
Figure             4 lanes    5 lanes
=================  =========  ==========
cells              43,500     50,050
flip-flops         6,374      not kept
cell area (um2)    672,926    not kept
=================  =========  ==========
