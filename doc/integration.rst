=============================
oshun-cpd integration notes
=============================

oshun-cpd is the common-path-distortion canceller of the upstream receiver, a
flat hard macro in IHP SG13G2 at 133 MHz. It takes samples from the front end's
decimator on its west edge, sends the residual to the burst demodulators from
its east edge, and is set up by the host through an AXI4-Lite port on its south
edge. The receiver has two return ports, so the chip places two identical
copies. Both are built from one layout and are placed without opening the
macro. The ports and registers are specified in *oshun-cpd ports and
registers*.

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - full layout, filled to the kit's density rules
   * - LEF
     - outline, pins, supply pins and obstructions
   * - Liberty, slow corner
     - 1.08 V, 125 C, port timing and the macro's pin capacitances
   * - Liberty, fast corner
     - 1.32 V, -40 C (SRAMs at -55 C), for hold
   * - Verilog netlist
     - flat gate-level netlist with the scan chains stitched
   * - pin list
     - every pin with its edge, layer and position
   * - SPEF and SDC
     - the macro's parasitics and its constraints, for reference

The Makefile builds every view from a clean checkout. The die is about
1,525 x 1,270 um (estimate) until the outline is fixed at RTL freeze, and the
LEF is the authority after that.

Placement
=========

Each copy is placed in R0. The north edge carries no pins and abuts the
demodulators' SRAMs. Samples enter on the west edge, where the decimator sits,
and the residual leaves on the east edge towards the demodulators. The
register port, the clocks, the resets and the scan ports are on the south
edge, with clk, reg_clk, rst_n and reg_rst_n at its southwest end beside the
node's clock generator.

The macro uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
grid. TopMetal2 over the macro belongs to the chip.

Clocks and resets
=================

The chip provides both clocks from the node's clock generator:

* clk at 133 MHz (7.518 ns) on the clk pin,
* reg_clk, clk divided by two, on the reg_clk pin. The host and both copies
  share this register clock.

At the pins of each copy, every rising edge of reg_clk must lie within 0.1 ns
of the clk edge that it coincides with, in either direction, at both corners.
The macro's own timing includes exactly this allowance on every path between
clk and reg_clk. The Liberty model carries only the port timing, not the checks
between registers on clk and registers on reg_clk inside the macro, so a
larger misalignment would pass the chip's timing and still fail in silicon.
The chip team must therefore report the clock arrival at both pins of each
copy and hold their difference within 0.1 ns.

Port timing in the Liberty model includes the macro's own clock insertion
delay (about 2 ns at the slow corner, estimate). The budgets that the macro was
closed to are 2.7 ns outside for the sample port, 3.4 ns for the residual port
and 7.5 ns for the register port, counted from the mean clock arrival at the
macro's registers.

rst_n and reg_rst_n come from the chip's reset controller, are independent and
may be asserted at any time. Each is synchronized inside the macro, must stay
low for at least two cycles of its own clock, and is timed like data (half a
clk period for rst_n, 7.5 ns for reg_rst_n).

Power
=====

VDD and VSS are the macro's TopMetal1 straps, vertical, 2.2 um wide every
75.6 um. The chip connects them from TopMetal2 straps, which run horizontally
across the macro.

The macro's static IR drop is held to 3% on each rail, computed with feeds only
where the chip's TopMetal2 straps cross the TopMetal1 straps of the same net.
We assume one VDD and one VSS strap of TopMetal2 in every 100 um of height over
the macro, so each net is fed at a pitch of 100 um along every one of its
TopMetal1 straps. The chip must provide that grid, or a denser one, with vias at
every crossing of the same net. The drop in the chip's own grid up to those
crossings adds to the macro's, so it must come out of the chip's share of the
supply budget.

Test
====

The macro has full scan in eight chains, none of which mixes the two clock
domains. Their ports are scan_en, test_mode, scan_in[7:0] and scan_out[7:0] on
the south edge. For shift the chip drives both clock pins at 25 MHz in phase,
scan_en high and test_mode high, which hands the resets to the raw pins. The
scan ports have a quarter of the 40 ns shift period outside. In functional use
scan_en and test_mode must be low. Memory BIST runs in the functional mode and
is started through the register port.

What the chip provides
======================

* the node's clock generator with clk and the divided reg_clk, aligned as above
* the reset controller for rst_n and reg_rst_n
* an AXI4-Lite host on reg_clk
* samples at 64 MS/s from the decimator, never on two consecutive cycles
* a residual receiver that takes every beat, since the port has no
  backpressure
* TopMetal2 supply straps at a pitch of 100 um or less over each copy
* scan access to eight chains per copy, and scan_en and test_mode held low in
  functional use
