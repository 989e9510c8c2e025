Release 2.0: the compact derivative at 60% starting utilization
=================================================================

The chip places the macro twice, and each copy of release 1.3 takes
2.28 mm2 at 46% starting utilization. The compact derivative,
``oshun_cpd_compact``, is the release 1.2 design laid out again in an outline
of 1.2:1 at 60%, through the frozen flow's own stages with a settings file of
its own (flow/compact_settings.tcl). The RTL, the testbench and the two
released levels are unchanged. Flow runs used 4 threads. The first trial
closed, two more were tried against it, and the first one was kept.

Derivation
----------

The outline follows the frozen method from the patched netlist (specification,
section Compact derivative). The floorplan report of the accepted run::

    die 1451.52 x 1209.60 um, aspect ratio 1.200
    core 1419.84 x 1179.36 um, 1674503 um2
    standard cells 671170 um2, scan twins 92592 um2 more, macros 240677 um2
    starting utilization 59.98 % of the netlist against 60 %

The frozen regions do not fit, so the floorplan script derives them from
their own cell areas. Two changes to the script made that possible without
moving the frozen level: the southwest group's width is a setting of its own
(580 um frozen, 400 um compact), and the lane quadrants stay square unless
the rows between the wrapper strips leave less height, in which case they
take that height and widen to the lane density. At the compact outline 871.4
um of height remain, so the quadrants are 458.0 x 419.6 um at a lane
density of 0.58::

    region southwest     15.8    15.1   415.8   880.7 um,  9095 cells, density 0.60
    region lane0        452.8   619.8   910.8  1039.4 um,  6871 cells, density 0.58
    region lane1        940.8   619.8  1398.7  1039.4 um,  6765 cells, density 0.56
    region lane2        452.8   170.2   910.8   589.8 um,  6787 cells, density 0.56
    region lane3        940.8   170.2  1398.7   589.8 um,  6804 cells, density 0.57

The residual pin group moves seven pitches down (y = 1,112.16 to 1,192.80
um), since its frozen top pin lies above the compact die. The first
placement's units are in doc/compact_placement_units.png. The cells outside
every region (stream, update, fold and comb logic) stand in the 37 um
channels beside the lane block, under the fold banks and in the pocket west
of the synthesis banks.

With these changes the frozen level's flow, rebuilt from scratch in a build
folder of its own, gave a final DEF byte-identical to that of the release 1.3
record build (and so to release 1.1's).

Trials
------

Each trial was placed, given its tree and repaired, and globally routed, and
was judged there at the slow corner with scan flops, clock gates, OCV and
uncertainty in, before any detailed route. The first-pass overflow is the
grt stage's own. The congestion map is ``make congestion``: a fresh global
route of the stage's database, with the router's overflow after its first
round of rerouting counted by tile of 100.8 um.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Global route
     - Frozen layout (1.1, kept by the ECO)
     - T1, accepted
     - T2, lane block 20 um east
     - T3, southwest group at 55%
   * - first-pass overflow, tracks on gcell edges
     - 2,725 on 1,620
     - 4,994 on 2,215
     - 4,901 on 2,409
     - 3,867 on 2,228
   * - overflow at the end
     - 0
     - 1 track on 1 edge, within the tracks that detailed routing has
     - 1 track
     - 1 track
   * - usage of Metal1 to Metal5
     - 25.3%
     - 33.1%
     - -
     - -
   * - WNS at global route, ns
     - -
     - +0.878
     - +0.780
     - +0.566
   * - insertion delay after the tree, ns
     - -
     - 1.849
     - 2.091
     - 2.077

T1 is the derived floorplan as described above. Global routing used 33.1% of
the resources (Metal2 49.9%, Metal3 43.2%, Metal4 32.8%, Metal5 23.7%), at
the top of the plan's estimate of 29% to 33%, and began with 1.8 times the
frozen layout's first-pass overflow. Thirteen rounds took it to one track
over the adjusted capacity, which the router reports as having free tracks.
Its map, and the frozen layout's in the same flow::

    compact (T1): 115 overflowing gcell edges, 122 tracks over
         y\x     0   101   202   302   403   504   605   706   806   907  1008  1109  1210  1310  1411
        1008     .     .     .     .     3     1     2     .     .     1     .     .     .     .     1
         706     7     5     .     .     .     .     .     .     .     .     .     .     2     .     .
         403     .     .     1     5    14     .     .     .     .     .     .     .     .     .     .
         302     .     .     4    23    22     .     1     .     .     .     .     .     .     .     .
         202     .     .     .     3     .     .     .     1     .     .     .     .     .     .     .

    frozen: 45 overflowing gcell edges, 47 tracks over
         504     .     .     .     .     .     .     7     .     2     .     .     .     .     .     .
         302     .     .     .     1     1     4     .     .     .     .     .     .     .     .     .

(rows without overflow left out). The tree at the centre of the lane block
shows none in either layout. The overflow lies where it lay at the frozen
outline, at the east side of the southwest group and its channel to lane 2,
now 64 tracks in the four tiles from x = 302 to 504 um and y = 302 to 504 um,
almost all of it vertical (Metal2 and Metal4). The congested edges carry the
register port's line registers, the scan-enable and reset trees and reg_clk
leaves, which climb the tall southwest group. A smaller share lies under the
fold banks, where the fold logic stands beside its wrapper strip. The worst
setup paths at global route were inside the lanes (multiplier operand to
product register, +0.88 ns), not across the tree.

T2 moved the lane block 20 um east (lane shift 220 um) to widen the channel
between the southwest group and the lanes from 37 to 57 um. The first-pass
overflow fell only 2% and the hot spot stayed inside the southwest group,
while the insertion delay rose by 0.24 ns, since the lanes moved away from
the clock pin. The channel was not the cause.

T3 sized the southwest group at 55% instead of the starting utilization (400
x 945 um). That cut the first-pass overflow by 23% and emptied most of the
southwest hot spot, but the taller group raised the insertion delay to 2.077
ns, and setup at global route fell to +0.566 ns. Routed in detail as a
probe, T3 ended at +0.581 ns against T1's +0.863 ns in the flow's own final
timing.

T1 was kept: its overflow goes in the router's rounds, it routes clean, and
it keeps the most setup margin and the shortest tree. The southwest group
stays sized at the starting utilization, as at the frozen level.

Routing and sign-off
--------------------

Detailed routing of T1 ended with no violation and no antenna fault. The
flow's final timing read +0.863 ns setup and +0.212 ns (slow) and +0.135 ns
(fast) hold, with 1.871 ns of insertion and 0.224 ns of skew over both clocks.
The flow's power stage, at its default activity, gave a static drop of 1.86%
on VDD and 1.55% on VSS. ``signoff run signoff/oshun_cpd_compact.toml`` on
that build passed every layout, timing, decks, IR and function check. It
failed the record check, since runs/signoff.csv had no row for the new level
yet, and the faults check, because the planted fault named the goals check,
which sign-off does not accept as one that can catch a fault::

    PASS  slack        42 of 42 items passed, 166 s
    PASS  ir           2 of 2 items passed, 1132 s
    ERROR faults       0 of 1 items passed, 0 s
            error compact_frozen_outline: fails = 'goals' is not a check that can catch a fault
    ERROR record       0 of 1 items passed, 0 s

The fault now runs the project's floorplan check, which fails the derivative
built on the frozen outline::

    FAIL outline/die: die 2282796 um2 against the goal 1763000 um2 of
      signoff/oshun_cpd_compact.limits.toml, 1654.56 x 1379.70 um against the outline 1654.56 x 1379.70 um

Compared with the ECO level of release 1.3
-------------------------------------------

Figures of the compact level are from its sign-off; those of the ECO level
from the release 1.3 record and its power stage. The ECO kept the frozen
layout's routes, so its global-route figures are those of the frozen
database in the same flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO level, release 1.3
     - Compact derivative
   * - die
     - 1,654.56 x 1,379.70 um, 2,282,796 um2
     - 1,451.52 x 1,209.60 um, 1,755,759 um2 (-23.1%)
   * - starting and final utilization
     - 45.95%, 50.0%
     - 59.98%, 65.1%
   * - setup WNS at the slow corner, TNS
     - +0.703 ns, 0
     - +0.838 ns, 0
   * - hold WNS, fast and slow corner
     - +0.118 ns, +0.352 ns
     - +0.119 ns, +0.297 ns
   * - recovery (slow), removal (fast)
     - +4.573 ns, +0.507 ns
     - +4.671 ns, +0.501 ns
   * - global-route usage, first-pass overflow
     - 25.3%, 2,725 tracks
     - 33.1%, 4,994 tracks
   * - wire length
     - 2,894,707 um
     - 2,777,239 um
   * - clock insertion, skew, slew
     - 1.905 ns, 0.146 ns, 105 ps
     - 1.793 ns, 0.133 ns, 73 ps
   * - static IR drop at the workload's activity (sign-off)
     - 0.065% (0.78 mV)
     - 0.084% (1.01 mV)
   * - static IR drop at the flow's default activity, VDD and VSS
     - 1.31%, 1.35%
     - 1.86%, 1.55%
   * - power at the workload's activity
     - 36.35 mW
     - 35.94 mW
   * - placed cells (fill and decap excluded)
     - 52,501
     - 51,944

The shorter trunk and the denser lanes give a faster tree with less slew,
and the shorter wires between the lanes and the tree more setup margin. The
drop rises with the density, since each TopMetal1 strap and its feeds serve
more cells, and stays far from 3% per rail.

Record
------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of c456ebd
with an empty HOME and 4 layout threads, and ended with status 0 after 75
min. To save time, ``make compact-gds compact-power compact-views`` built
the derivative's layout in the same checkout beside it, started after the
patched copy of the RTL existed; the record run found those stages current
when it reached the derivative. The frozen level ended::

    PASS  drc          3 of 3 items passed, 1316 s
    PASS  faults       2 of 2 items passed, 22 s
    SIGNOFF PASS oshun_cpd: 31 passed; not applicable: frozen, levels, record

The ECO level ended::

    PASS  frozen       7 of 7 items passed, 182 s
    PASS  faults       1 of 1 items passed, 46 s
    SIGNOFF PASS oshun_cpd_eco1: 32 passed; not applicable: levels, record

The derivative ended::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 118 s
    PASS  ir           2 of 2 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 723 s
    PASS  drc          3 of 3 items passed, 1330 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 29 s
    SIGNOFF PASS oshun_cpd_compact: 31 passed; not applicable: frozen, levels, record

and its own checks in the same run::

    PASS outline/die: die 1755759 um2 against the goal 1763000 um2 of
      signoff/oshun_cpd_compact.limits.toml, 1451.52 x 1209.60 um against the outline 1451.52 x 1209.60 um
    PASS pins/plan: 0 pins off the plan flow/compact_pin_plan.txt
    PASS scan/balance: longest chain 852 flops, 6.9 % over the mean of 797
    0 of the floorplan and scan targets missed
    SCAN SHIFT PASS
    XCHECK PASS
    PASS timing: samples  setup slack   1.648 ns at u_return0/s_axis_tvalid (slow)
    PASS timing: register hold  slack   0.077 ns at u_return0/s_axil_rdata[2] (fast)
    INTEGRATION CHECK PASS (slow, 0 failures)
    INTEGRATION CHECK PASS (fast, 0 failures)

The equivalence check proved the derivative's final netlist equal to the
patched RTL, and the flow's clock report met both clock targets. The frozen
and ECO levels' own checks passed as well, and their recorded figures equal
those already in runs/signoff.csv, so only the derivative's 14 rows were
added. The frozen level's final DEF had the MD5 sum
f378d38d61f73f9982dec54eba689223, the same as in the release 1.3 record
build, whose final DEF was byte-identical to release 1.1's.

The derivative's recorded figures were committed (9364027), and on a clean
checkout of that commit, with the build of the record run,
``signoff run signoff/oshun_cpd_compact.toml --release`` ended after 10 min
with::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       1 of 1 items passed, 27 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS oshun_cpd_compact: 32 passed; not applicable: frozen, levels

Failed or not checked
---------------------

- The first planted fault named the goals check, which sign-off refused. The
  fault now runs the floorplan check (above).
- The congestion map counts overflow after the router's first round, not
  the usage of each gcell, because the layout tool writes no usage map. It
  shows where the first routes crowd, not how full the rest is.
- T3 was routed in detail only as a probe, with the flow's own timing. It
  had no sign-off run.
- The integration check places two compact copies on the chip's assumed die
  and routes every chip net to both. It was not run against a real chip
  floorplan.
