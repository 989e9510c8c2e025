Release 2.2: spare cells in the compact derivative, and MR-3 fixed as a metal-only ECO
======================================================================================

The compact derivative is the layout that the chip takes, and release 2.0
gave it no spare cells, so a fix after its base masks would have cost a full
mask set. Release 2.2 lays it out again with spare cells (revision B, level
``oshun_cpd_compact``) and then fixes MR-3 on revision B's routed database as
a metal-only ECO (level ``oshun_cpd_compact_eco2``), in which only wires,
vias and fill change. The full-size levels do not move.

Spare plan and placement
------------------------

flow/spares.tcl runs in the place stage right after global placement, where
the level sets ``spare_pitch`` (flow/compact_settings.tcl). Each group holds
two inverters, a NAND2, a NOR2, an AND2, an OR2, an A21OI, a MUX2, an XOR2, an
unconnected antenna diode, two tie-low cells and one tie-high cell, which
hold every gate input with at most eight loads each, and a scan flop on clk.
Groups in the southwest group also get a scan flop on reg_clk, since the
register domain's logic stands there alone. The groups stand on a 210 um grid,
180 um over the southwest group, plus one in the middle of each macro's
wrapper strip, 15 um clear of every macro, and none in the box from 300 to
510 um in x and y. That box holds release 2.0's global-route hot spot east of
the southwest group (r14_compact), where a group would add ties and pins to
the crowded vertical tracks.

The spare flops are scan twins on their domain's clock net, reset and scan
enable, with D tied low. The reset and scan-enable fanout trees are built
again over all sinks, and each spare flop joins the chain of its clock beside
the nearest chained flop. The place stage writes the chains it leaves in
place/chains.rpt, which the scan shift check of the compact levels reads.

The place stage's spare report::

    spares: 38 groups, 542 cells of 48820 placed (1.11 %), 7323 um2 of 813722 um2 cell area (0.90 %)

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Where
     - Groups
     - Cells
   * - southwest group
     - 10
     - 15 each, flops on clk and reg_clk
   * - lane quadrants 0, 1, 2, 3
     - 4, 6, 4, 6
     - 14 each
   * - wrapper strips of the four macros
     - 1 each
     - 14 each
   * - outside the regions (stream pocket, above the southwest group, east
       of the fold row)
     - 4
     - 14 each

The first place run stopped twice. Timing-driven global placement had put
buffers and inverter pairs on some chain links, which the chain tracer now
follows, and the reset trees' nets are untouchable for repair, so the spare
script releases them before it builds the trees again. The first sign-off of
revision B then failed its netlist checks, because each tie net carried its
tie cell's name, which the netlist reader refused (a cell and a net of one
name). The nets are named spare_NN_low_a, spare_NN_low_b and spare_NN_high
since.

doc/compact_spares.png shows the groups on the routed ECO layout.

Revision B against release 2.0
------------------------------

Utilization is the final database's cell area over the core (1,674,500 um2),
from the flow's area report. Leakage is summed from the kit's typical Liberty
over the final database's cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Revision B
   * - global route, first-pass overflow
     - 4,994 tracks on 2,215 edges
     - 4,316 tracks on 1,994 edges
   * - overflow in the hot spot tiles (x 302 to 504, y 302 to 504 um)
     - 64 tracks
     - 37 tracks
   * - overflow at the end of global routing
     - 1 track
     - 1 track
   * - final utilization of the core
     - 65.1%
     - 65.8% with the spares, 65.3% without
   * - setup WNS, slow corner (flow, sign-off)
     - +0.863, +0.838 ns
     - +0.878, +0.836 ns
   * - hold WNS (flow slow and fast, sign-off)
     - +0.212, +0.135, +0.119 ns
     - +0.300, +0.130, +0.088 ns
   * - clock insertion, skew over both clocks (flow)
     - 1.871 ns, 0.224 ns
     - 2.063 ns, 0.227 ns
   * - wire length (sign-off)
     - 2,777,239 um
     - 2,641,400 um
   * - power at the workload (sign-off)
     - 35.945 mW
     - 36.918 mW
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - spares' share of standard-cell leakage (typical corner)
     - -
     - 0.53% (82.7 nW of 15.47 uW)

The new placement differs throughout, since the spare groups shift the cells
around them, and global routing began with 14% less overflow, most of it
gone from the hot spot. The insertion delay rose by 0.19 ns, still 0.64 ns
under the limit, as the spare flops far from the trees' leaves (one east of
the fold row, four in the wrapper strips) are sinks of both trees. A
sign-off run of revision B before the record run passed 30 checks and failed
only record, whose wire length and power were release 2.0's.

The fix
-------

The specification and the interface document state the fixed behaviour
first (CORE_RESET_SEEN in STATUS bit 13, its clear in CTRL bit 5, ID
0x4F530003, and the outcome of a start at every edge from R - 2 to R + 2).
eco/mr3/rtl.patch, applied after the release 1.2 patch, adds the flag to
oshun_regs. Its resynthesis, the reference of the equivalence proof, has
43,528 cells and 6,380 registers.

flow/eco2_edit.tcl maps the patch by hand onto 12 spares of two southwest
groups beside the register port. Every signal is found by query from a cell
or port of the routed design, and its driver is checked.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Function
   * - group 27: inv_a
     - core_in_reset, from a leaf of the core reset tree with room for a load
   * - group 27: and2, nand2
     - clear_n = !(ctrl_write & wdata5 & wstrb0)
   * - group 27: a21oi, inv_b
     - seen_next = core_in_reset | (seen & clear_n)
   * - group 27: flop_reg_clk
     - the CORE_RESET_SEEN flag
   * - group 27: or2, mux2
     - STATUS bit 13 = seen | core_in_reset into s_axil_rdata[13]
   * - group 25: flop_reg_clk
     - a copy of read_target[1]
   * - group 25: nor2, and2, or2
     - ID bit 0 on a read of the ID register, into s_axil_rdata[0]

Two rules shaped the mapping. Every net whose pins change is routed again in
Metal1 to Metal3 alone, so its present wiring must keep off Metal4 and above,
or those masks would change. The edit stage checks this and takes a signal
from its nearest copy behind buffers or inverter pairs where the net itself
climbs higher. read_target[1] and its buffered copy both reach Metal4 and
Metal5, so group 25's flop copies the register from its D input. The first
mapping, which took the ID decode from the existing AND of read_target's
bits, failed the project's mask comparison on Metal4, Metal5, Via3 and Via4.
Second, a new net must not be long for its driver. With the copy of
read_target[1] in group 27, sign-off found 1.045 ns of slew at its D pin
against 0.59 ns, and 0.863 ns on the old read data net of bit 0, so the ID
gates moved to group 25 beside the read data registers. wdata5 first came
from a hold buffer, whose 0.64 ns slew at the flow's final report moved it to
a nearer copy. Group 25's multiplexer lies under another net's Metal2 wire,
so bit 13 uses group 27's.

The changed nets and the route
------------------------------

The edit changes the pins of 27 nets: the 10 new ones, 8 existing signals that
gain a load, the old D nets of the two read data registers, the two spare
flops' output nets, and the tie nets that the used spares leave. Their wires
are removed. flow/eco2_route.tcl reads the edited DEF into a scratch session,
turns the other 52,246 nets into special wiring shape by shape, and routes the
27 nets in Metal1 to Metal3. flow/eco2_splice.py then puts their wiring into
the edited DEF, and the frozen flow's final stage runs on the result::

    eco2 route: 52246 nets held as special wiring, 27 to route
    eco2 route: 0 violations on the changed nets
    splice: 27 nets spliced into build/eco2/route/oshun_cpd.spliced.def

The router's last check in the scratch session also lists about 59,000
violations between the held wiring and the cells' pins, which it reads under
the rules of special wiring. The route stage counts only those that touch a
changed net, and the final stage checks the spliced layout whole: no
violation and no antenna fault, so no diode was used. The flow's final
timing is revision B's to the picosecond (+0.878 ns setup, +0.300 and +0.130
ns hold, 2.063 ns insertion and 0.227 ns skew).

The first route with every wire held at its own outline moved reg_clk's
pulse-width arc in the hand-off model by 5.7 ps, from the coupling of new
wires beside its leaves. The scratch copy now holds clock wires 0.6 um wider,
except within 2 um of the changed nets' pins, which must stay reachable. A
clearance of 0.25 um everywhere had left six violations at the pins.

Masks, views and equivalence
----------------------------

``make compare-masks`` compares revision B's GDS with the ECO level's, layer
by layer and instance by instance. The GDS stage of the ECO level redraws
fill on Metal1 to Metal3 only and takes every other layer's fill from
revision B::

    MASKS PASS, masks changed: Metal1, Via1, Metal2, Via2, Metal3

It fails on a copy with one cell moved by a site, and on one with a Metal4
shape added (``make compare-masks-fails``, in CI on a small placement)::

    MASKS FAIL: 1 instance moved; held layers changed: Activ.drawing, GatPoly.drawing, NWell.drawing, pSD.drawing, Cont.drawing
    MASKS FAIL: held layers changed: Metal4.drawing

``make eco2-views-against-revision-b`` compares the hand-off views::

    abstract: equal, 181 pins (order aside)
    clock arcs slow: clk, reg_clk, largest difference 0.100 ps, within 0.1 ps
    clock arcs fast: clk, reg_clk, largest difference 0.010 ps, within 0.1 ps

The abstract differs only in the order of its two supply pins, since the ECO
level's database is read from DEF. The clock arcs are not equal to the last
digit: reg_clk's pulse width at the slow corner moved by 0.1 ps and the
other clock arcs by 0.01 ps, the coupling of the new wires that remain near
the pins. The comparison fails on a model whose clock tree path is 1 ps
longer (``make eco2-views-against-revision-b-fails``)::

    clock arcs slow: clk, reg_clk, largest difference 1.010 ps, over 0.1 ps

The sign-off's equiv check proved the ECO netlist equal to the resynthesised
fixed RTL, and its rtl check passed against the RTL (6 and 7 items, in a
sign-off run before the record run). The project's own proof with the
equivalence checker decided the first mapping, which had no copied register,
in 14 s. The final mapping, with read_target[1] copied, has a register with
no single partner in the RTL, and the checker stopped undecided in every
mode tried::

    mode replace  INCONCLUSIVE (exit 2): no relation between the registers was found (386 s)
    mode settled  INCONCLUSIVE (exit 2): no relation between the registers was found (540 s)
    mode reset    INCONCLUSIVE (exit 2): budget-exhausted ... no relation between the registers was found (1301 s)

So the ECO level's own checks leave the proof to the sign-off, and the
README lists it as open.

Timing, electrical and the [frozen] check, from the same pre-record sign-off
of the ECO level::

    PASS  frozen       11 of 11 items passed
          base_layers 0 changes, pins 0, pin_order 0, outline 0, clock_tree 0,
          layer/Metal4 0, layer/Metal5 0, layer/TopMetal1 0, layer/Via3 0, layer/Via4 0, layer/TopVia1 0
    PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 27 (at most 27)
    PASS  slack        setup +0.836 ns (slow), hold +0.088 ns (fast)
    PASS  electrical   worst slew spare_27_mux2/S 0.527 ns (at most 0.59)

The mapping with the copy in group 27 had failed electrical, with 1.045 ns
at the copied register's D pin, which the move of the ID gates to group 25
removed.

Each new check's failing case
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check and bad input
     - First failing line
   * - mask comparison, a cell moved by a site
     - ``MASKS FAIL: 1 instance moved; held layers changed: Activ.drawing, ...``
   * - mask comparison, a Metal4 shape added
     - ``MASKS FAIL: held layers changed: Metal4.drawing``
   * - views comparison, a clock tree path 1 ps longer
     - ``clock arcs slow: clk, reg_clk, largest difference 1.010 ps, over 0.1 ps``
   * - edit stage, a source net with wiring on Metal4 and Metal5 (net5906,
       an inverted copy of wdata5, in a trial mapping)
     - ``eco2: net5906 has wiring on Metal4 Metal5, which the ECO may not change``
   * - route stage, clock clearance of 0.25 um everywhere
     - ``eco2 route: 6 violations on the changed nets``
   * - ECO level's bench on revision B's RTL (reset_planner)
     - ``poll loop for PLAN_START: no outcome after 2004 cycles and 334
       reads, STATUS 00000000, expected it to end at CORE_RESET_SEEN``
   * - ECO level's bench, ID 0x4F530002 expected
     - ``read of 000 at cycle 18657: got 4f530003, expected 4f530002``

New cases
---------

The bench keeps 12 runs. reset_planner now places a CTRL write with
PLAN_START and one with BIST_START at each edge from R - 2 to R + 2 of a core
reset at both phases of reg_clk, held-off starts at R + 3 and R + 4, short
resets that end at R + 2 or R + 3, and STATUS reads that complete at R, R + 1
and R + 2. At the three old levels each outcome is the stated MR-3 behaviour,
and where the host's poll would wait for ever a bounded poll checks that
nothing runs. At the ECO level the host's poll loop runs to its end after
every placement, with test_mode low and high, for runs that a later reset
cuts, and ends at CORE_RESET_SEEN, DONE or REFUSED as the interface states.
reset_reg and reset_planner check ID 0x4F530003.

Sign-off runs
-------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 561d107 with an
empty HOME rebuilt all four levels and ran the sign-off command and the own
checks of each, and exited 0 after 7,187 s::

    SIGNOFF PASS oshun_cpd: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS oshun_cpd_eco1: 32 passed; not applicable: levels, record
    SIGNOFF PASS oshun_cpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS oshun_cpd_compact_eco2: 32 passed; not applicable: levels, record

The ECO level's lines::

    PASS  rebuilt      5 of 5 items passed
    PASS  frozen       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       1 of 1 items passed

Every own check passed at every level: the floorplan checks with no target
missed, the scan shift through eight chains, the four-state reset check with
test_mode low and high, the equivalence proofs of the levels that run one
(the frozen level and revision B), the integration checks (revision B on its
own built views, the ECO level on views/compact), the clock targets, the mask
comparison and the views comparison. The final DEFs of the record run:

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Level
     - MD5 of the final DEF
     - Against
   * - oshun_cpd
     - f378d38d61f73f9982dec54eba689223
     - equal to release 2.1
   * - oshun_cpd_eco1
     - eceba7c60ac7b0520891599cbfb9616e
     - equal to release 2.1
   * - oshun_cpd_compact (revision B)
     - c3d7bbed11e688400ffd2da8190e2aa8
     - equal to the working build
   * - oshun_cpd_compact_eco2
     - 7e357ba4c5af21d4619f70c93b957828
     - equal to the working build

runs/signoff.csv was renewed for revision B and gained the ECO level's row.
``signoff run --release`` on the same checkout then gave::

    SIGNOFF PASS oshun_cpd: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS oshun_cpd_eco1: 33 passed; not applicable: levels
    SIGNOFF PASS oshun_cpd_compact: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS oshun_cpd_compact_eco2: 33 passed; not applicable: levels

CI (``.ci/run``) on a clean clone of 88bb132 with an empty HOME passed 31
steps with 0 failures in 550 s, with the release 2.2 steps in.

Not run or left open
--------------------

The hand-off model's clock arcs equal revision B's within 0.1 ps, not to the
last printed digit. No trial moved the groups or changed their contents, and
no second ECO was tried on the remaining 378 free gates and flops.
