Release 1.1: pin plan, abstract windows and a routed integration check
=======================================================================

Two faults were found in the release 1.0 views that the chip depends on.
The abstract obstructed Metal1 to TopMetal1 over the whole outline, signal
pins included, and the pins stood wherever the pin placer
had put them, with buses split into groups and their bits out of order (for
example s_axil_wdata in five groups between x = 83 and 585 um). The RTL and
the testbench are unchanged. Only the floorplan's pins, the abstract writer
and the integration check changed, and the layout was rebuilt from the
floorplan on.

Pin plan
--------

flow/pin_plan.txt (written by flow/pin_plan.tcl) now gives every signal pin
its edge, layer and centre, and the floorplan places exactly those pins with
the pin placer unused. Each interface is one group, bits ascending, at
3.36 um, which is a multiple of both the 0.48 um and the 0.42 um track
pitches. The positions follow the 1.0 placement, read from its final
database: the registers that take the samples sat between y = 160 and
215 um and the residual's drivers between y = 1,150 and 1,230 um. The
specification's floorplan section gives the table and the reasons.

The floorplan check compares every pin of the placed DEF with the plan, and
``make check-floorplan-fails`` moves s_axis_tdata[5] by one 0.42 um track::

    FAIL pins/plan: 1 pins off the plan flow/pin_plan.txt {s_axis_tdata[5] at
      {west Metal3 171.78} size {0.2 0.72} against {west Metal3 171.36}}

Abstract windows
----------------

flow/views.tcl keeps the abstract writer's obstructions on Metal1 to
TopMetal1 and cuts each one back around every pin on that pin's layer by one
least spacing of the layer (0.21 um on Metal2 and Metal3, 1.64 um on
TopMetal1). The LEF now holds 303 obstruction rectangles, one each on
Metal1, Metal4 and Metal5, 130 on Metal2, 103 on Metal3 and 67 on TopMetal1.
Inside the macro no other net may come closer to a pin than that spacing,
and the fill keeps 2 um clear of the die edge, so the windows hold only the
pin's own net.

Integration check with routing
------------------------------

The check now puts each copy's origin on a multiple of 3.36 um and a chip
port 20 um out from every signal pin, tests every pin's window and the
blocked area of each layer, and routes every chip net globally and in
detail. On the committed 1.1 views (``make integration-check``, 4 threads)::

    PASS abstract: 179 signal pins on their edges, supplies on TopMetal1,
      Metal1 to TopMetal1 blocked but for the pin windows, TopMetal2 open
    PASS route: 366 nets to both copies routed in detail, no DRC marker (0 s)
    INTEGRATION CHECK PASS (slow, 0 failures)

Global and detailed routing took 0.2 s and 0.3 s of wall time, the whole
slow-corner session about one second. The router left no wire off the
tracks once the pins stood on the 3.36 um grid. A first trial on the 1.0
pin positions reported 5.7% of the wire off the tracks, with jogs at the
pins.

The planted fault rebuilds the 1.0 obstructions, one whole-outline rectangle
per layer, from the committed LEF. The check fails it with 224 failures, one
for every signal pin and every TopMetal1 supply shape::

    FAIL abstract: s_axis_tvalid is obstructed on Metal3 within 0.21 um
    INTEGRATION CHECK FAIL (slow, 224 failures)

The router did not see this fault. On the whole-outline abstract it still
routed all 366 nets with no pin access error and no DRC marker, also with
the obstructions repeated as routing blockages of the chip, because it lets
a wire overlap an obstruction where that covers a pin. So the failure rests
on the check's own window test, and the routing step shows only that the
windows are enough for this router. This is listed as a weakness of the
check.

Closure with the new pins
-------------------------

The flow from floorplan to views took 7 min 44 s at 4 threads. The placed
and routed DEF of the local run and of the clean checkout below are
byte-identical.

The flow's own report after each stage, worst slack in ns in the functional
mode (1.0 from the flow run of runs/r10_release.rst). The negative hold at
placement is timed before the clock tree and is repaired after it.

=============  =============  =============  =============  =============
Stage          setup slow     hold slow      setup fast     hold fast
=============  =============  =============  =============  =============
place, 1.0     +0.708         -0.565         +3.311         -0.232
place, 1.1     +0.668         -0.582         +3.252         -0.241
repair, 1.0    +1.076         +0.337         +3.088         +0.150
repair, 1.1    +1.036         +0.314         +3.089         +0.150
grt, 1.0       +0.888         +0.351         +3.079         +0.150
grt, 1.1       +0.750         +0.312         +3.048         +0.150
final, 1.0     +0.858         +0.310         +3.078         +0.142
final, 1.1     +0.744         +0.283         +3.064         +0.128
=============  =============  =============  =============  =============

Global routing ended without overflow in both (25.42% and 25.34% of the
resources used, 3,890,160 and 3,871,900 um), and detailed routing with 0
violations (2,864,367 and 2,855,262 um of wire).

Sign-off timing, 5% OCV, worst slack in ns (1.0 from runs/r10_release.rst):

=====================  ===========  ===========  ===========  ===========
Check                  func slow    func fast    shift slow   shift fast
=====================  ===========  ===========  ===========  ===========
setup, 1.0             +0.840       +3.067       +16.305      +18.228
setup, 1.1             +0.704       +3.063       +16.213      +18.219
hold, 1.0              +0.408       +0.106       +0.408       +0.106
hold, 1.1              +0.357       +0.117       +0.402       +0.117
recovery, 1.0          +4.196       +5.988       +16.841      +18.518
recovery, 1.1          +4.572       +6.158       +16.770      +18.515
removal, 1.0           +1.397       +0.545       +1.105       +0.403
removal, 1.1           +1.325       +0.507       +0.961       +0.332
output setup, 1.0      +2.531       +3.410       +28.023      +29.119
output setup, 1.1      +2.388       +3.358       +28.251      +29.152
output hold, 1.0       +0.510       +0.160       +0.510       +0.160
output hold, 1.1       +0.514       +0.178       +0.515       +0.178
=====================  ===========  ===========  ===========  ===========

The worst setup path is inside the fold unit (read_fresh_slot to sum[4]),
not at a port. It moved from +0.840 to +0.704 ns with the new placement.

Port budgets, the layout's own worst slack of each interface in the
functional mode (``make views-compare``, same database and constraints):

=========  ==================  ==================  ==================  ==================
Interface  setup slow 1.0/1.1  hold slow 1.0/1.1   setup fast 1.0/1.1  hold fast 1.0/1.1
=========  ==================  ==================  ==================  ==================
samples    1.091 / 1.112       0.423 / 0.420       3.133 / 3.156       0.154 / 0.132
residual   2.468 / 2.352       0.520 / 0.515       3.317 / 3.248       0.172 / 0.197
register   3.482 / 3.665       0.448 / 0.419       5.746 / 5.840       0.142 / 0.131
resets     2.462 / 2.424       0.490 / 0.538       3.078 / 3.075       0.175 / 0.185
test       3.656 / 3.857       0.407 / 0.389       4.678 / 4.726       0.147 / 0.118
=========  ==================  ==================  ==================  ==================

Clock figures from sign-off (``signoff run --only clocks,power,ir`` on the
build of the clean checkout below) and from the flow's own report of the
final database:

=====================================  ===========  ===========
Figure                                 1.0          1.1
=====================================  ===========  ===========
clock latency, sign-off                1.999 ns     1.905 ns
clock skew, sign-off                   0.092 ns     0.143 ns
port register skew, sign-off           0.047 ns     0.078 ns
clock slew, sign-off                   73 ps        74 ps
insertion, flow report                 2.026 ns     1.968 ns
skew over both clocks, flow report     0.144 ns     0.164 ns
reg_clk after clk at a copy, slow      0.066 ns     0.074 ns
reg_clk after clk at a copy, fast      0.026 ns     0.030 ns
=====================================  ===========  ===========

The last two rows are the integration check's, against the 0.1 ns that the
macro allows. Power on the workload is 36.29 mW (36.33 mW in 1.0) and the
static IR drop 0.065% (0.78 mV) on the worse rail (0.108% in 1.0). Cell area
went from 861,296 to 851,315 um2.

Whole sign-off and release run
------------------------------

Both runs on a clean clone with an empty HOME, on one build folder:

- ``make signoff SIGNOFF_ARGS=--record`` at commit 4f5e4f7: synthesis, the
  layout to the filled GDS, the views, the sign-off command with ``-j 8``
  and the project's own checks, 53 min 30 s. It wrote runs/signoff.csv,
  committed as 606e4c9.
- ``signoff run signoff/oshun_cpd.toml --release -j 8`` at commit 606e4c9 on
  that build, 23 min 45 s.

The release run wrote into the same log folder as the whole run and so
replaced its report. The clock, power and IR figures above were therefore
taken again with ``signoff run --only clocks,power,ir`` on the same build
(9 min). The lesson is to give the release run its own ``--out``.

Whole sign-off, excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        16 of 16 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 453 s
    PASS  routing      6 of 6 items passed, 795 s
    PASS  ir           2 of 2 items passed, 982 s
    PASS  lvs          11 of 11 items passed, 1000 s
    OPEN  mutants      1 of 2 items passed, 1141 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2704 s
    PASS  faults       1 of 1 items passed, 30 s
    SIGNOFF OPEN oshun_cpd (not signed off): 30 passed; open: mutants;
      not applicable: frozen, levels, record

The lock check passed this time, since the clone stood beside the lock. The
project's own checks that ``make signoff`` runs afterwards all passed: the
floorplan and scan check (0 targets missed, pins/plan included), equivalence
of the routed netlist with the RTL, the scan shift through all eight chains,
the four-state reset check and the integration check with routing at both
corners. The whole run's DRC ran the kit's extra rules with no marker.

Release run, excerpt::

    PASS  drc          3 of 3 items passed, 1350 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          11 of 11 items passed, 915 s
    FAIL  mutants      1 of 2 items passed, 1205 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL oshun_cpd (not signed off): 31 passed; failed: mutants;
      not applicable: frozen, levels

DRC ran 590 rules with no marker, LVS compared 148,855 instances, 52,504
nets and 181 ports with no fault, and the router and antenna checks found
no violation. The layout holds 52,239 placed cells (52,331 in 1.0) at 49.9%.
The mutant row is unchanged from 1.0, as the RTL and the testbench are, so
release 1.1 is not signed off either.

Not checked
-----------

The routing step of the integration check does not tell a pin window from a
buried pin with this router (see above). The chip's TopMetal2 grid is not
routed in the check, so the supply pins are shown reachable only by the
window test, not by vias drawn onto them. A trial outside the check drew a
TopMetal2 grid over both copies with the grid generator (2 um straps every
100 um). It placed 1,142 vias onto the TopMetal1 pins on the 1.1 abstract
and the same number on the whole-outline one, and the router reported no
marker at any of them in either case, so that trial could not tell the two
abstracts apart and was not added.
