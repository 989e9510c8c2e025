Reset and scan-enable trees, frozen outline, hold margin
========================================================

Runs: ``make gds power`` at commits 91885f7 to 2c41398 and the tree naming
fix that followed, 4 threads, about 7 minutes from synthesis to the filled
GDS. Figures are the flow's own, on extracted wires of the final database
(``build/final/timing.rpt`` and ``reset.rpt``), unless a row names the
sign-off run.

Reset and scan-enable trees
---------------------------

The core reset reached its 5,098 flops through a tree that repair had built
by fanout alone. On the final database of the first sign-off run it held 884
buffers, and the deepest flop sat 18 buffers behind the synchronizer's
select. The register reset had 211 buffers and 9 levels, and scan_en 1,186
buffers and inverters over 14 levels. At the first placement the core reset
took 5.52 ns of the 7.518 ns period (runs/r02_first_placement.rst).

The placement stage now replaces these nets by balanced trees before global
placement: the sinks are cut into compact groups of at most eight by
alternate cuts of their bounding box, each group gets a buffer at its centre,
and the levels repeat up to the root, so every flop sees the same number of
buffers (5 levels for the core reset and scan_en, 4 for the register reset).
The groups come from the scan stage's placement, and global placement then
moves the buffers with their loads.

The first try let repair work on the trees after global placement. It took
them apart again: the worst recovery path at the slow corner ran through 20
buffers, most of them ``rebuffer`` and ``fanout`` cells of repair strung after
the tree's own first level, and the slack was +1.922 ns, worse than before.
The trees are now marked untouchable once built. The first sign-off run on
that layout stopped in every netlist check, because each tree buffer had the
name of its output net and the netlist reader refused them
(``Cannot add cell core_reset_tree_1_1 because a signal with the same name was
already created``), and parasitics found 1,942 nets it could not match. The
nets now carry their own names.

=============================  ==============  ==============
Figure                         before (r07)    after
=============================  ==============  ==============
recovery, slow corner          +2.187 ns       +4.522 ns
removal, slow corner           +0.861 ns       +1.390 ns
recovery, fast corner          +5.187 ns       +6.077 ns
removal, fast corner           +0.312 ns       +0.549 ns
core reset tree                884 buffers,    733 buffers,
                               18 levels       5 levels
register reset tree            211 buffers,    193 buffers,
                               9 levels        4 levels
scan_en tree                   1,186 cells,    1,025 buffers,
                               14 levels       5 levels
setup, slow corner             +0.716 ns       +0.857 ns
hold, fast corner              +0.084 ns       +0.141 ns
clock insertion, skew          1.876, 0.182    2.024, 0.135
=============================  ==============  ==============

Synthesis put 325 of the clock gates' test enables and 8 other loads of
scan_en behind an inverter pair, which the first tree left to repair. The
tree builder now looks through inverter pairs, so scan_en has one tree of
6,707 sinks. The "before" column reads the first sign-off's final database,
the "after" column the final database of commit c86d55d.

Hold margin
-----------

Repair held hold to a margin of 0.1 ns, and sign-off's fast corner read
+0.057 ns after routing and extraction, so the router and extraction took
0.043 ns. The margin is now 0.15 ns. The flow reads +0.141 ns at the fast
corner on the final database, against +0.084 ns before.

Frozen outline
--------------

The outline no longer follows the netlist. The die (1,654.56 x 1,379.70 um)
and core are the freeze values in the settings, and the floorplan reports
the netlist's starting utilization against 46% (45.95% now). The floorplan
check fails when the die area leaves the locked goal, and was seen to fail on
a copy of the placed DEF one row taller (``FAIL outline/frozen: die 2289051
um2 against 2282797 um2 fixed at RTL freeze``).

Scan chains
-----------

The target is now the longest chain against the mean, since the longest
chain sets the shift time. Six chains of 851 and two of 634 flops give 851
against a mean of 797, 6.8%, and the check passes (``PASS scan/balance:
longest chain 851 flops, 6.8 % over the mean of 797``).

Rebuilds by content
-------------------

Each stage now depends on a stamp file holding the hashes of its scripts,
settings, constraints and the thread count, rewritten only when they change.
In a fresh clone at commit 2c41398 with a copy of the build folder, ``make
gds`` ran only the stamp rules, in 0.2 s, and every database kept its date.
One comment line added to flow/route.tcl redid the route and final stages
and the GDS, and nothing before them, and the new final DEF was byte for byte
the old one.

The first attempt at that check redid everything, from synthesis on. The
stamps showed why: the working copy's constraints held a change not yet
committed, so the clone's hashes differed, as they should.
