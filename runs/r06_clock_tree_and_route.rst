Clock tree, route and GDS
=========================

Runs: ``make gds power picture-final`` at commits 2ff758b and 41c4bf7 (the
density fill), on the synthesized netlist of the complete RTL, 4 threads. The flow runs from floorplan to the final database in
about 100 s, and the GDS with density fill takes another 6 minutes.

Clock tree
----------

The trial tree's 274 mm of ``reg_clk`` wire did not come from the gated
branches. Every buffer of that tree stood in a column at x = 596 to 677 um,
just east of the southwest region, while its 1,268 registers sit at x = 100
to 590 um. The regions of global placement were still in the database, and
the legalizer keeps every cell outside a region's group out of the region.
The tree builder legalizes its own buffers before the flow can add them to a
group, so each buffer was pushed out of the southwest group and the lane
quadrants. The clock tree stage now removes the regions first.

The register clock's tree then came out about 0.7 ns earlier than that of
``clk``, which crosses the die to the lanes, so a chain of buffers at the
``reg_clk`` pin brings its mean latency to that of ``clk``. The SRAM clock
pins are built 0.8 ns ahead of the registers, which leaves most of the
1.1 ns hold of the SRAM inputs to the tree.

Figures are late latencies at the slow corner over the registers of both
clocks, at placement for the first three rows and on extracted wires for the
rest.

=========================================  =========  =====  ==========  ============
Tree                                       Insertion  Skew   Tree wire   Hold buffers
=========================================  =========  =====  ==========  ============
trial, regions kept                        2.792      1.550  501 mm      -
regions removed                            1.979      0.847  189 mm      -
and a 6-buffer chain on ``reg_clk``        1.979      0.122  -           -
routed, estimates by ``set_wire_rc``       1.909      0.341  -           -
routed, estimates by the extraction rules  1.864      0.168  -           893
and SRAM clocks 0.8 ns ahead               1.876      0.182  -           105
=========================================  =========  =====  ==========  ============

A trunk on Metal4 and Metal5 (``set_routing_layers -clock``) and a rule of
twice the width and spacing there on the 701 inner clock nets changed
insertion by under 0.015 ns at global route. The tree's delay lies in its
buffers, so neither stayed in the flow.

Route and sign-off
------------------

Global route ends without overflow (1,516 tracks at the first pass, none after
three rounds). The router's checker and ``check_antennas`` find nothing on the
final database. ``signoff run --only slack,electrical,clocks`` passes:

==================  =========================
Figure              Value
==================  =========================
setup slack         +0.716 ns (func, slow)
hold slack          +0.057 ns (fast)
clock latency       1.863 ns (clk, slow)
clock skew          0.130 ns
clock slew          62 ps
static IR drop      1.25 % VDD, 1.11 % VSS
==================  =========================

The first sign-off run failed ``electrical`` on ``test_mode``, which has no
port buffer because ``buffer_ports`` skips inputs under case analysis. The
placement stage now inserts one.

The kit's density deck passes every rule but TM2.c, since the macro draws no
TopMetal2, which belongs to the chip; that rule stands in signoff/pending.
The IR drop in the table is the flow's own, at the default switching activity
(182 mW), not the workload's; the sign-off figure is in the next record.

The first density fill cut the corners of its squares, which put about
220,000 fill vertices off the 5 nm grid and gave acute-angle markers in the
kit's offgrid and angle tables. The fill now keeps square corners and stops
on any vertex off the grid. On the refilled GDS the kit's main rules (without
the extra rules) leave only 1,280 markers of metal1_pin_Offgrid, all on a
band at y = 33.6 and 34.2 um, where the layout holds only on-grid rail pins
of the cells. A clip of the same area shows none, so these look like an
artifact of the deck on the full layout. Sign-off's own drc has the last
word on them.
