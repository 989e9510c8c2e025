=============================
oshun-cpd integration notes
=============================

oshun-cpd is the common-path-distortion canceller of the upstream receiver, a
flat hard macro in IHP SG13G2 at 133 MHz. It takes samples from the front end's
decimator on its west edge, sends the residual to the burst demodulators from
its east edge, and is set up by the host through an AXI4-Lite port on its south
edge. The receiver has two return ports, so the chip places two identical
copies of one layout, without opening the macro. The ports and registers are
specified in *oshun-cpd ports and registers*, and the design in *oshun-cpd
specification*.

Figures on this page come from the release sign-off run named in the README,
and from ``make eco-views`` on the same final database of release 1.2, unless
a sentence names another source. Release 2.0 adds a second layout of the same
design, the compact derivative, whose figures come from the release 2.0 record
run and ``make compact-views`` on its final database. Release 2.2 replaces
that layout with one built from the level ``oshun_cpd_compact_eco2``, whose
figures come from the release 2.2 record run and ``make eco2-views`` on its
final database, or from the report or check that a sentence names. Release
2.3 adds the low-power level ``oshun_cpd_lp``, whose figures come from the
release 2.3 record run and ``make lp-views`` on its final database. Release
2.4 adds its 160 MHz speed grade ``oshun_cpd_fast``, whose figures come from
the release 2.4 record run and ``make fast-views`` on its final database.
Release 2.5 lays both out again, and its section gives their new figures.

Commit and core reset repair, release 2.5
=========================================

Release 2.5 lays out ``oshun_cpd_lp`` and ``oshun_cpd_fast`` again with the
repair of two faults that every earlier level has (*oshun-cpd ports and
registers*, section Faults of the earlier levels). A chip at 133 MHz takes
the new ``oshun_cpd_lp`` and one at 160 MHz the new ``oshun_cpd_fast``, from
views/lp/ and views/fast/. The cell name, outline and all 181 LEF pins are
drawn as before (``make lp-abstract-against-compact`` and ``make
fast-abstract-against-lp``), so the chip swaps the views and changes nothing
in its floorplan. Figures in this section come from the release 2.5 sign-off
of each level and ``make lp-views`` and ``make fast-views`` on its final
database, and they replace those of the two layouts in the sections below.

Three things change for the chip:

* rst_n passes four flops inside the macro instead of two, so a core reset
  takes effect three clk edges after the first edge that samples the pin low
  and ends three edges after the first that samples it high, two edges later
  than before. The pin's budget (3.759 ns) and its minimum low time (two clk
  cycles) stay. test_mode may change only while rst_n has held one level
  for four clk cycles.
* A commit takes the settings and the line list at the block end, and
  COMMIT_PENDING clears one or two clk cycles later instead of about 35.
  Software that polls COMMIT_PENDING needs no change.
* The clock trees were built again. The chip balances its tree to the mean
  insertion that oshun_insertion states: at the slow corner clk 1.879 ns and
  reg_clk 1.953 ns at oshun_cpd_lp (fast corner 0.821 and 0.836 ns), and
  clk 1.842 ns and reg_clk 1.859 ns at oshun_cpd_fast (0.807 and 0.793 ns).

The power at the bench's workload is 30.597 mW at oshun_cpd_lp and
36.840 mW at oshun_cpd_fast, with 0.107 and 0.144 mW kept under the goals for
the largest spare branch that a later metal ECO may open. The abstract's
antenna figures follow the new layouts, and the chip's antenna check must
read those of the new views. The highest cumulative ratios are reg_clk with
58.0 on Metal4 at oshun_cpd_lp, and rst_n with 193.2 on Metal3 at
oshun_cpd_fast, whose first buffer stands 188 um east of the pin on one
Metal3 run (``make antenna-pins BUILD_DIR=build/fast
COMMITTED_VIEWS=views/fast``), under the kit's 200. The integration check
placed two copies from the committed views and passed at both corners at
133 MHz for oshun_cpd_lp and at 160 MHz for oshun_cpd_fast.

160 MHz speed grade, release 2.4
================================

A chip whose core clock runs at 160 MHz takes the layout of release 2.4,
``oshun_cpd_fast``. A chip at 133 MHz keeps the low-power layout of release
2.3, ``oshun_cpd_lp``, and release 2.5 replaced both layouts (section above).
Both behave alike at every port, cycle for cycle, with
the same register map, ID (0x4F530003), poll loop, BIST and update latency
in cycles, and both fit the same slot: views/fast/ keeps the cell name
oshun_cpd, and its outline and all 181 LEF pins are drawn exactly as in
views/lp/ (``make fast-abstract-against-lp``). The speed grade also meets
133 MHz, with +1.493 ns of setup slack at the slow corner there (``make
fast-timing-133``, the flow's extracted timing), but it draws about 30.54 mW
at the workload at 133 MHz against 30.321 mW for the low-power layout. That
figure is an estimate from the speed grade's sign-off power at 160 MHz
(36.730 mW), with all but the 0.016 mW of leakage scaled by 6.25 / 7.518.

At 160 MHz reg_clk is 80 MHz, still clk divided by two, with the same 0.1 ns
alignment between the two pins. The port budgets stay in nanoseconds: 2.7 ns
for the samples, 3.4 ns for the residual and 7.5 ns for the register port,
which is now 60% of its 12.5 ns period. The reset controller keeps the
budgets of release 2.3, 3.759 ns for rst_n and 7.518 ns for reg_rst_n, not
half of the new periods. views/fast/oshun_cpd_chip.sdc states the clock at
6.25 ns and the insertion that the chip balances its tree to, at the slow
corner clk 1.816 ns and reg_clk 1.857 ns (fast corner 0.806 and 0.791 ns).
The integration check placed two copies from the committed views at 160 MHz
and passed at both corners (``make fast-integration-check
INTEGRATION_PERIOD=6.25``).

The TopMetal1 supply straps, the fill rules and the spare gates' rule are
those of release 2.3. The level keeps 0.146 mW as margin under its 39.9 mW
goal for the largest spare branch that a later metal ECO may open
(spare_gate_southwest_clk).

The abstract's antenna figures differ from views/lp/ on 137 of the 181 pins,
so the chip's antenna check must read those of views/fast/. None comes near
the kit's cumulative ratio of 200: the highest are scan_in[4] with 85.9 on
Metal5 and reg_clk with 50.9 on Metal4, and rst_n reads 33.3 on Metal3,
since its first buffer now stands 26 um from the pin. ``make antenna-pins
BUILD_DIR=build/fast COMMITTED_VIEWS=views/fast`` lists both pins' figures
from the layout.

Low-power derivative, release 2.3
=================================

The chip should take the layout of release 2.3, the low-power level
``oshun_cpd_lp``, now in its release 2.5 layout (section above). The release
2.3 layout behaved as the release 2.2 layout at every port, cycle for cycle,
with the same register map, ID (0x4F530003), poll loop, BIST and
update latency, and draws 30.321 mW at the bench's workload against
36.918 mW (sign-off's power check at the typical corner in the functional
mode). The level is built from RTL with clock gates on registers that load
rarely, as *oshun-cpd specification*, section Low-power derivative, describes.

Its views are in views/lp/, and ``make lp-views`` builds the GDS, netlists
and SPEF in build/lp/views/. The cell keeps the name oshun_cpd, and the
outline and every pin equal those of views/compact/, so the chip swaps the
views and changes nothing else. The TopMetal1 supply straps, the port
budgets, the 0.1 ns clock alignment and the fill rules are those of release
2.2. The clock trees were built again around the new gates, so the chip
balances its tree to the mean insertion that views/lp/oshun_cpd_chip.sdc
states in oshun_insertion for both corners, at the slow corner clk
1.822 ns and reg_clk 1.876 ns (fast corner 0.799 and 0.801 ns), not to
the release 2.2 figures below. In shift, scan_en opens every clock gate of
the level, the spare gates included.

The abstract's antenna figures differ from views/compact/ on 117 of the 181
pins, since the metal joined to each pin moved with the new layout, and the
chip's antenna check must read the figures of views/lp/. The pins themselves
are drawn exactly as before. Two pins stand out (``make antenna-pins
BUILD_DIR=build/lp COMMITTED_VIEWS=views/lp``).

scan_in[4] reads a cumulative ratio of 474.7 on Metal5. Its net runs about
760 um north to its first buffer, which feeds chain 4, and 96.0 um2 of that
Metal4 lies on the buffer's side of a short Metal5 step near the pin, so the
ratio reaches 454.1 on Metal4 and 474.7 on Metal5. The global route's antenna
repair put a diode of 2.0154 um2 beside the buffer, and the abstract gives it
as the pin's ANTENNADIFFAREA. With it the kit's limit is 40,308 instead of
200, so the chip may join about 8,500 um2 of its own metal to this pin and
needs no repair there.

rst_n reads 193.2 on Metal3 and has no diode. Its first buffer stands 189 um
east of the pin on one Metal3 wire. Under the LEF's model the limit of 200
leaves the chip 1.45 um2, about 6 um of minimum-width wire on Metal3 or above,
before its own driver joins the net. The chip should reach rst_n on Metal2
and join its driver below Metal3, or place a diode at the pin. A check that
reads only the pin's gate and diffusion areas does not add the macro's share
and will not flag this net.

The level has spare cells on revision B's plan, and the spare flops of each
region and clock hang on a clock gate of their own, held closed by a tie-low
cell of its own. A later metal ECO that uses a spare flop reconnects that
gate's enable to a tie-high, which restarts the gate's whole clock branch.
The level keeps the power of the largest such branch, 0.114 mW, as
margin under its goal of 33.2 mW, so an ECO that uses spares under any one
gate still meets it. The specification lists the gates in its section Spare
clock gates.

Compact derivative, release 2.2
===============================

Until release 2.3 the chip took the layout of release 2.2. It is revision B of
the compact derivative, which lays out the release 1.2 design again with spare
cells, with the fix of MR-3 made on its routed database in metal alone as the
level ``oshun_cpd_compact_eco2``. Its views replace those of release 2.0 in
views/compact/, under the same file names, and ``make eco2-views`` builds
the GDS, netlists and SPEF in build/eco2/views/. The cell keeps the name
oshun_cpd. ID reads 0x4F530003, while revision B and the release 2.0 layout
read 0x4F530002.

Registers
---------

The fix adds two bits to the register map. STATUS bit 13 (CORE_RESET_SEEN)
reads 1 while the core is in reset and after every core reset until the host
clears it, which it does by writing 1 to CTRL bit 5 (CORE_RESET_SEEN_CLEAR).
With them a host that starts the planner or BIST and polls STATUS never waits
for ever, wherever a core reset meets the start. The host runs this loop,
which *oshun-cpd ports and registers*, section Starts that meet a core reset,
gives in full with the outcome of every placement of the start against the
reset:

#. Write CTRL with PLAN_START or BIST_START and CORE_RESET_SEEN_CLEAR in one
   write.
#. Read STATUS until REFUSED, DONE or CORE_RESET_SEEN reads 1, checked in
   that order.
#. After CORE_RESET_SEEN, write CTRL with CORE_RESET_SEEN_CLEAR alone, which
   the port holds off until the core has left reset, and read STATUS once.
   If BUSY or DONE reads 1, the start reached the core after the reset and
   the host goes back to step 2. Otherwise it goes back to step 1.

Layout
------

The pins, the outline, the TopMetal1 supply straps, the port budgets, the
0.1 ns clock alignment and the fill rules are those of the release 2.0
layout in the next section. The LEF equals revision B's apart from the order
of its supply pins. Revision B was placed again and its clock trees built
again around the spare cells, so the chip balances its tree to the mean
insertion that the chip SDC of these views states (clk 1.721 ns and reg_clk
1.868 ns at the slow corner, 0.769 ns and 0.800 ns at the fast corner), not
to the release 2.0 figures in the next section. The ECO keeps revision B's trees, and the clock
arcs of the hand-off Liberty models equal revision B's within 0.1 ps. The
ECO level's integration check with two copies passed.

The scan chains hold the spare flops, so their lengths differ from those of
`Scan`_ (the place stage's chain report):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flops
   * - 0 to 5
     - clk
     - 861, 858, 857, 854, 857 and 861
   * - 6 and 7
     - reg_clk
     - 638 and 641

Spare cells
-----------

Revision B holds 38 groups of spare cells for later ECOs made in metal alone,
542 cells in all (the place stage's spare report). A spare is named
spare_NN_kind after its group NN and its kind, for example spare_25_nand2.
Each group holds two inverters (inv_a and inv_b), one each of nand2, nor2,
and2, or2, a21oi, mux2 and xor2, an unconnected antenna diode (diode), two
tie-low cells and a tie-high cell (tie_low_a, tie_low_b and tie_high) that
hold every spare input, and a scan flop on clk (flop_clk). Groups in the
southwest group also hold a scan flop on reg_clk (flop_reg_clk). Gate outputs
are open, and every spare flop is on a chain of its own clock with D tied
low. The table gives each group's region, its centre in um from the lower
left corner of the die, its cells and the gates and flops still free. Its
last column lists the 12 spares that release 2.2 used for the fix of MR-3.

.. include:: spare_groups.rst

A later ECO must route only in Metal1 to Metal3, so that the masks of Metal4
and above stay those of revision B, and repair antennas with the groups'
diodes or with layer jumps. The method is given in *oshun-cpd
specification*, section Metal-only ECO.

Compact derivative (release 2.0)
================================

Release 2.0 adds a second layout of the release 1.2 design, the compact
derivative ``oshun_cpd_compact``, for a chip that needs the area back. The
register map, the function, the ports and their budgets, the clocks and the
scan chains' count equal release 1.2's, and the cell keeps the name
oshun_cpd, so a chip uses either layout but not both. Its views were in
views/compact/ with the same file names until release 2.2 replaced them, and
``make compact-views`` now builds revision B's GDS, netlists and SPEF in
build/compact/views/.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - For the chip
     - Release 1.2 layout
     - Compact derivative
   * - outline
     - 1,654.56 x 1,379.70 um
     - 1,451.52 x 1,209.60 um
   * - residual pins, east edge
     - y = 1,135.68 to 1,216.32 um
     - y = 1,112.16 to 1,192.80 um
   * - every other pin
     - as in `Pins`_
     - the same edge, layer and position
   * - mean clock insertion, slow corner (chip SDC)
     - clk 1.709 ns, reg_clk 1.803 ns
     - clk 1.522 ns, reg_clk 1.695 ns
   * - mean clock insertion, fast corner (chip SDC)
     - clk 0.770 ns, reg_clk 0.772 ns
     - clk 0.698 ns, reg_clk 0.724 ns
   * - TopMetal1 supply straps
     - every 75.6 um
     - every 75.6 um, over the smaller die

The chip's TopMetal2 straps cross at the same 100 um pitch, and the same
fill, keep-out and scan rules apply. The integration check places two
compact copies from the committed views, routes every chip net to both in
detail and times their ports at both corners (``make compact-integration-check``).
In the release 2.0 record run its tightest margins were +1.648 ns setup at the sample
inputs (slow corner) and +0.077 ns hold at s_axil_rdata (fast corner), and
reg_clk arrived 0.023 to 0.063 ns after clk at each copy.

Release 1.3
===========

Release 1.3 changes neither the design nor any view. It adds verification at
the pins of the four SRAM macros and specifies outcomes that the documents
had left open, so the views of release 1.2 stand for 1.3, and the sign-off's
[[rebuilt]] check holds them equal to the views rebuilt from the ECO's
database. Host software should note three outcomes that *oshun-cpd ports and
registers* now gives: the clk edges at which STATUS.BIST_BUSY rises and
falls after a start, the comb of zero that the last sample before a BIST run
meets, and the handshakes of a register access whose ready rose just before
a core reset took effect. A PLAN_START or BIST_START in such an access is
lost if the core is still in reset when it arrives, so the host must start
again after a core reset.

Release 1.2
===========

Release 1.2 changes the register map and nothing at the macro's edge. STATUS
bit 12 (CLIPPED) tells the host that an output beat was saturated since the
last clear, CTRL bit 4 (CLIP_CLEAR) clears it, and ID reads 0x4F530002 in
place of 0x4F530001. *oshun-cpd ports and registers* gives the rules.

The change was made as an ECO on the routed 1.1 layout, so the outline, the
pins, the placement of every 1.1 cell and the clock tree stand as they were.
The LEF and the pin list of 1.2 are byte-identical to those of 1.1, and every
pin stands where the pin plan puts it. The Liberty files, the chip SDC, the
GDS, the netlists and the SPEF are rebuilt from the ECO's database. The only
figure of the chip SDC that moved is the mean insertion of reg_clk, by 11 ps
at the slow corner and 4 ps at the fast one (table in `Clocks`_). The views
of 1.1 stay in views/1.1 for the frozen level's own sign-off.

Views
=====

``make eco-views`` builds every view of release 1.2 from the ECO's final
database, and ``make signoff`` builds them before it runs the sign-off. The
text views are committed under views/ and sign-off holds them equal to the
rebuilt ones. The GDS, netlists and SPEF are built only, in build/eco/views/.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - View
     - File
     - Contents
   * - GDS
     - oshun_cpd.gds (built)
     - the full layout with its density fill, as sign-off read it
   * - LEF
     - views/oshun_cpd.lef
     - outline, signal pins, supply pins on TopMetal1, obstructions over
       Metal1 to TopMetal1, antenna areas of every signal pin
   * - Liberty, slow corner
     - views/oshun_cpd_slow.lib
     - 1.08 V, 125 C: setup and hold of every input, clock-to-output of
       every output, pin capacitances, area and leakage
   * - Liberty, fast corner
     - views/oshun_cpd_fast.lib
     - 1.32 V, -40 C (SRAMs at -55 C), the same contents
   * - Verilog netlist
     - oshun_cpd.v and oshun_cpd_power.v (built)
     - the final netlist with the scan chains, without and with supply pins
   * - SPEF
     - oshun_cpd_slow.spef and oshun_cpd_fast.spef (built)
     - the macro's parasitics for each corner
   * - SDC
     - views/oshun_cpd_chip.sdc
     - the clocks, margins and port budgets that the chip must meet at the
       pins of each copy
   * - pin list
     - views/oshun_cpd_pins.rst
     - every pin with its direction, edge, layer, position, clock and budget

Each Liberty file was written in a session with only its own corner loaded,
from constraints without the ports' driving cell. The platform's extraction
rules hold one nominal model, so both SPEF files come from the same
extraction, while sign-off scales capacitance by 1.12 at the slow corner and
0.88 at the fast one.

Placement
=========

The die is 1,654.56 x 1,379.70 um. Both copies are placed in R0 with the
north edge, which carries no pins, against the demodulators' SRAMs. Samples
enter on the west edge, where the decimator sits, and the residual leaves on
the east edge towards the demodulators. The register port, the clocks, the
resets and the scan ports are on the south edge, with clk, reg_clk, rst_n and
reg_rst_n at its west end beside the node's clock generator. Neither copy is
mirrored, since the pin edges follow the data flow of the receiver.

Place each copy with its origin on a multiple of 3.36 um in both directions.
The signal pins stand on multiples of 3.36 um along their edges, so they then
lie on the chip's Metal2 and Metal3 tracks, whether these run every 0.42 um
or every 0.48 um. We recommend a halo of 10 um on the west, south and east
edges, which keeps the chip's cells off the pin access and leaves room for
the buffers that meet each pin. The north edge needs no halo beyond the
SRAMs' own.

The LEF blocks Metal1 to TopMetal1 over the outline, so the chip routes
across the macro only on TopMetal2. Each obstruction is cut back around every
pin on the pin's own layer, by one least spacing of that layer: 0.21 um
around the signal pins on Metal2 and Metal3, and 1.64 um around the supply
pins on TopMetal1. A signal pin is 0.2 um wide and reaches 0.72 um into the
die, so its window is 0.62 um wide and 0.93 um deep, and the chip's router
reaches the pin on its own layer from outside the outline. Nothing of the
macro but the pin's own net comes closer to a pin than that spacing, and the
fill keeps 2 um clear of the die edge, so a wire that the chip draws inside a
window meets only the pin. The TopMetal1 windows leave every supply strap
open to vias from TopMetal2.

Pins
====

The pin list in views/ gives every pin with its edge, layer and centre. The
positions come from the macro's pin plan, and a new layout of the macro keeps
them. Every interface is one group with its bits in ascending order, one pin
every 3.36 um, on Metal3 on the west and east edges and on Metal2 on the south
edge. The specification gives the reasons for each position (section
Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - Interface
     - Pins
     - Edge
     - Clock
     - Budget
   * - samples in
     - s_axis_tvalid, s_axis_tready, s_axis_tdata[0] to [23], from
       y = 147.84 to 231.84 um
     - west
     - clk
     - 2.7 ns
   * - residual out
     - m_axis_tvalid, m_axis_tdata[0] to [23], from y = 1,135.68 to
       1,216.32 um
     - east
     - clk
     - 3.4 ns
   * - register port
     - s_axil_* (AXI4-Lite, 32-bit data, 12-bit address) by channel (AW, W,
       B, AR, R), from x = 90.72 to 443.52 um
     - south
     - reg_clk
     - 7.5 ns
   * - clocks and resets
     - clk, reg_clk, rst_n, reg_rst_n, from x = 26.88 to 57.12 um
     - south
     -
     - see below
   * - test
     - scan_en, test_mode, scan_in[0] to [7], scan_out[0] to [7], from
       x = 453.60 to 510.72 um
     - south
     - clk
     - 1.88 ns

A budget is the external delay, counted from the mean clock arrival at the
macro's registers, that the chip's logic may take on each side of the pin.

Clocks
======

The chip provides both clocks from the node's clock generator:

* clk at 133 MHz (7.518 ns) on the clk pin, at x = 26.88 um on the south edge,
* reg_clk, clk divided by two, on the reg_clk pin at x = 36.96 um. The host and
  both copies share this register clock, from one divider.

At the pins of each copy, every rising edge of reg_clk must lie within 0.1 ns
of the clk edge that it coincides with, in either direction, at both corners.
The macro's own timing carries exactly this allowance on every path between
clk and reg_clk. The Liberty model holds only the port timing, not the paths
between the two clocks inside the macro, so a larger misalignment would pass
the chip's timing and still fail in silicon. The chip SDC therefore gives a
procedure, oshun_clock_alignment, that reports the offset at both pins of
each copy once the chip's tree is built. The integration check below placed
both clock pins on one tree with a matching cell and read 0.074 ns at the
slow corner and 0.030 ns at the fast one.

Inside the macro both trees are built to one insertion delay. The chip
balances its tree to the mean arrival at the macro's registers after each
clock pin, which the chip SDC states for each corner (without on-chip
variation). The flow's own report of the final database gives the spread of
register arrivals at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - slow corner
     - fast corner
   * - mean insertion, clk
     - 1.709 ns
     - 0.770 ns
   * - mean insertion, reg_clk
     - 1.803 ns (1.792 ns in 1.1)
     - 0.772 ns (0.768 ns in 1.1)

Resets
======

rst_n resets the core and reg_rst_n the register domain. Both come from the
chip's reset controller, are independent and may be asserted at any time.
Each is synchronized inside the macro in assertion and release by flops on
its own clock, two for reg_rst_n and for rst_n four at oshun_cpd_lp and
oshun_cpd_fast and two at the earlier levels, and must stay low for at least
two cycles of that clock.
The pins are timed like data, with half a period of their clock outside
(3.759 ns for rst_n, 7.518 ns for reg_rst_n). What each reset alone does is
in *oshun-cpd ports and registers*. A usual power-up asserts both, releases
reg_rst_n, programs the registers and then releases rst_n, but any order is
allowed.

Power
=====

VDD and VSS are the macro's TopMetal1 straps, vertical, 2.2 um wide every
75.6 um, and are its supply pins in the LEF. The chip connects them from
TopMetal2 straps that run horizontally across the macro.

The static IR drop of each rail is held to 3% of 1.2 V. It is computed with
feeds only where the chip's TopMetal2 straps cross the TopMetal1 straps of
the same net, one VDD and one VSS strap of TopMetal2 in every 100 um of
height over the macro. The chip must provide that grid, or a denser one, with
vias at every crossing of the same net. The macro's own static drop on the
workload is 0.065% (0.78 mV) on the worse rail in the release sign-off. The
drop in the chip's grid up to those crossings adds to it, so 2.93% of the 3%
is left to the chip.

Fill and density
================

The GDS carries its own fill on Activ and Metal1 to TopMetal1, because the
chip's fill cannot reach under the macro's obstructions. TopMetal2 belongs to
the chip, and the macro draws none, so TopMetal2 density over the macro is
the chip's to meet. The kit's density rules are global rules of the chip and
are judged there. The fill's own report (build/eco/final/density_fill.log of the
release run) gives these densities over the macro:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - drawn
     - with fill
   * - Activ
     - 34.0%
     - 36.0%
   * - Metal1
     - 27.1%
     - 39.5%
   * - Metal2
     - 11.0%
     - 34.7%
   * - Metal3
     - 13.3%
     - 35.6%
   * - Metal4
     - 11.1%
     - 40.3%
   * - Metal5
     - 5.9%
     - 47.0%
   * - TopMetal1
     - 5.5%
     - 35.1%
   * - TopMetal2
     - 0%
     - the chip's

Timing views
============

The Liberty models time every port against its own clock pin. Their setup and
hold times hold the 5% on-chip variation but no clock uncertainty, and their
clock-to-output times hold neither, so the chip SDC adds 0.23 ns of setup and
0.05 ns of hold uncertainty and a 5% cell derate on both copies. The models
were set against the macro's own port timing on the same database with the
macro's constraints, one corner a session (``make eco-views-compare``). The
sign-off command reports the worst paths of each group, not the slack of
every port, so this comparison uses the layout's own timing, whose worst
setup slack at the slow corner (+0.744 ns) lies 0.040 ns above sign-off's.
With those margins the largest difference over every timed port is
0.036 ns (rst_n setup at the slow corner), and without them 0.266 ns, the
model being the more optimistic. A few ports:

.. list-table:: Port slack in ns, functional mode
   :header-rows: 1
   :widths: 10 20 14 14 14 14 14

   * - Corner
     - Pin
     - Layout setup
     - Model setup
     - Layout hold
     - Model hold
     - Largest diff
   * - slow
     - s_axis_tvalid
     - 1.090
     - 1.099
     - 0.555
     - 0.546
     - 0.009
   * - slow
     - m_axis_tdata[0]
     - 2.381
     - 2.383
     - 1.036
     - 1.033
     - 0.003
   * - slow
     - s_axil_wdata[0]
     - 5.526
     - 5.540
     - 0.461
     - 0.449
     - 0.013
   * - slow
     - s_axil_rvalid
     - 6.519
     - 6.527
     - 0.516
     - 0.509
     - 0.008
   * - fast
     - s_axis_tvalid
     - 3.147
     - 3.153
     - 0.186
     - 0.181
     - 0.006
   * - fast
     - m_axis_tdata[0]
     - 3.257
     - 3.256
     - 0.404
     - 0.405
     - 0.001
   * - fast
     - s_axil_rvalid
     - 6.975
     - 6.978
     - 0.201
     - 0.198
     - 0.003

Thirteen inputs reach no gate, the address bits 1:0 of both channels and the
write-data bits that no register field uses, so the models give them no arcs
and the LEF no gate area. The test ports are timed with scan_en and test_mode
free in the models.

Integration check
=================

The integration check (``make integration-check``, also run in CI) reads only
the committed LEF and Liberty with the kit's cell views. It places the two
copies as above, with their origins on multiples of 3.36 um, one divider for
both reg_clk pins and a chip port 20 um out from every signal pin of each
copy, on the pin's layer and track. It then checks the abstract (every pin
on its edge, every layer from Metal1 to TopMetal1 blocked except for the pin
windows, no obstruction within a spacing of any pin, TopMetal2 open), routes
every chip net to both copies globally and in detail, and times the ports at
both corners against the budgets. In the run on the views of release 1.1 the
router connected 366 nets with no DRC marker and no pin access error in under
a second, and the worst hold slack was 0.085 ns at the fast corner, on the
register port.

The check fails on a copy of the LEF with one sample pin moved off the west
edge, on one that obstructs every layer over the whole outline as release
1.0 did, and on a copy of the slow Liberty without that pin's setup arc
(``make integration-check-fails``). Note that on the whole-outline abstract
the router itself still connects every pin without a marker, because it lets
a wire overlap an instance's obstruction where that covers one of the
instance's pins. The check fails that abstract on its window test, since
another router may not make that exception.

Memory BIST
===========

BIST runs in the functional mode. The host stops the loop (CONFIG.ENABLE low
in force, no update running) and writes CTRL.BIST_START. While it runs,
STATUS.BIST_BUSY is set and s_axis_tready is low. At the end STATUS.BIST_DONE
is set and STATUS.BIST_FAIL holds one flag for each SRAM: fold bank 0 (bit 4),
fold bank 1, synthesis bank 0 and synthesis bank 1 (bit 7). A start while the
loop runs is refused and sets STATUS.BIST_REFUSED. After BIST both synthesis
banks are marked invalid, so cancellation starts again from zero.

Scan
====

The macro has full scan in eight chains, none of which mixes the two clock
domains. For shift the chip drives both clock pins at 25 MHz in phase, with
scan_en high and test_mode high, which hands the resets to the raw pins. The
scan ports have a quarter of the 40 ns shift period outside. In functional
use scan_en and test_mode must be low.

With test_mode high a reset takes effect as its pin falls and ends as it
rises, with no synchronizer, so the test program can reset the macro
directly, for example before capture. The chip's test controller must change
test_mode only while rst_n and reg_rst_n have held one level for at least as
many cycles of their own clocks as their synchronizers have stages (four for
rst_n at oshun_cpd_lp and oshun_cpd_fast, two otherwise). A change within that
window moves the internal reset of a domain by up to that many edges, and at
the four-stage levels it can clear the core between clock edges.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chain
     - Clock
     - Flops
   * - scan_in[0] to scan_out[0], to 5
     - clk
     - 851 each
   * - scan_in[6] to scan_out[6], and 7
     - reg_clk
     - 634 each

What the chip provides
======================

* the node's clock generator with clk and the divided reg_clk, aligned within
  0.1 ns at each copy
* the reset controller for rst_n and reg_rst_n
* an AXI4-Lite host on reg_clk
* samples at 64 MS/s from the decimator, never on two consecutive cycles
* a residual receiver that takes every beat, since the port has no
  backpressure
* TopMetal2 supply straps at a pitch of 100 um or less over each copy, and
  TopMetal2 fill
* scan access to eight chains per copy, and scan_en and test_mode held low in
  functional use

Sign-off state
==============

Release 2.4 is signed off at all six levels, the frozen release 1.1 design,
the ECO level of release 1.2, the compact derivative's revision B, its
metal-only ECO of release 2.2, the low-power level of release 2.3 and the
speed grade, in the whole sign-off that the README names, and each level in
its release run. The sign-off's pending list is empty. The README lists what
stays untested. The slow and fast SPEF views differ only by the extraction's
rounding, as stated above.
