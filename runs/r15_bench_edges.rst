Release 2.1: starts and BIST cut by a core reset, write data, faults inside a macro, test_mode
=============================================================================================

Release 2.0 left five edges of the bench untested: a PLAN_START or BIST_START
in a CTRL write that meets a core reset (MR-3), a core reset during BIST, the
data of functional writes at the SRAM pins, a fault inside a macro, and
test_mode. Release 2.1 states each outcome in the specification and the
interface document first, then checks it in the bench on the RTL and on the
netlists at all three levels. The RTL, the flow and the three layouts are
unchanged, and the mutant draw and its bars stay as they are.

The bench still has 12 runs, the sign-off's limit, so the new cases extend
three of them. bist takes the cut BIST runs and the macro fault sweep,
reset_core the starts that meet a core reset, and reset_reg the test_mode
part. Rule M9 of the memory access rules, the write data check, runs in every
run. The doc/design_review.rst rows BR-1 to BR-4 record what the documents
had left unstated.

Specification
-------------

The specification's section Memory BIST gains two parts. Faults the test
detects lists the classes that the word-oriented March C- and the intra-word
elements detect (stuck-at, transition, address-decoder, coupling between
words, state coupling between two bits of one word) and those they miss
(deceptive read-destructive, data retention, pattern-sensitive faults of
three or more cells). A failure is reported per macro in STATUS.BIST_FAIL. A
core reset during BIST states that the reset clears every BIST field of
STATUS, and that the next start runs from operation 0.

The fold and comb words are {Q, I}, and rule M9 gives the value of every
functional write. The section Clocks, resets and modes states the test_mode
bypass and the rule that test_mode changes only while both reset pins have
held one level for two edges of their clocks. The interface's row for a
register access during a core reset now gives the outcome for each placement
of a start, and a new row covers a core reset during BIST.

The state coupling between two bits of one word is detected, not missed. Any
two bit positions differ in one of the backgrounds 1 to 6, so every pair is
read as 00, 11, 01 and 10. The escape that the sweep demonstrates is
therefore the deceptive read-destructive fault, which no element can see
because none reads a word twice without a write between.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it checks
     - Views
   * - bist
     - Six BIST runs cut by a core reset, from the drain to the last element,
       STATUS read as 0 after each, one fault-free run that passes, 13 runs
       with one fault each inside a macro (next table), and the loop on again
       with the residual bit-exact. A control operation checks that each cut
       lands in its intended range of R - W.
     - RTL and both netlists at each level, from three random starts and
       from all ones
   * - reset_core
     - A CTRL write with PLAN_START and one with BIST_START whose ready
       rises 40 edges before R, at R and after R (held off). A placement
       operation checks the ready edge against R, and STATUS and BRESP are
       checked after each. The held-off starts run to PLAN_DONE and BIST_DONE
       with the residual bit-exact.
     - the same
   * - reset_reg
     - test_mode raised and lowered in traffic with the pins steady, then a
       core reset and a register-domain reset with test_mode high, and the
       forced commit and an update afterwards bit-exact. The bench's reset
       windows and the memory checks follow test_mode, and a test_mode change
       within two edges of a reset pin change fails the run.
     - the same
   * - every run
     - Rule M9: A_DIN of every functional write against the model's word,
       from the case's .fld file (one fold word per sample) and .cmb file
       (256 comb words per update).
     - the same

Cut points of the bist run, as the run reported them (W the start's
handshake edge, R the edge at which the reset took effect):

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - BIST run
     - Intended part
     - Intended R - W
     - R - W (operation)
   * - 1
     - drain, before A_BIST_EN rises
     - 1 to 11
     - 7 (none)
   * - 2
     - A_BIST_EN high, no operation yet
     - 12 to 15
     - 13 (none)
   * - 3
     - first element up(w D)
     - 16 to 271
     - 136 (120)
   * - 4
     - final read element up(r D)
     - 2,320 to 2,575
     - 2,436 (2,420)
   * - 5
     - column background 2
     - 5,136 to 6,415
     - 5,776 (5,760)
   * - 6
     - last element, near its end
     - 9,016 to 10,255
     - 10,166 (10,150)

Runs 3 and 4 issue a second start first, which is refused, so that the reset
is seen to clear BIST_REFUSED too. Run 6 carries a stuck-at-1 cell in
synthesis bank 1, and the fault-free run 7 after it reports 0000.

Faults inside a macro
---------------------

The project's own simulation model of each macro (tb/oshun_tb_macros.sv)
passes every access to the kit's behavioural model, which is read from the
kit unchanged, and places one fault between the pins and that model. Address
and state coupling faults change the address or the data on the way in, and
the other classes keep the faulty cell's value and put it on A_DOUT after a
read of its word. A case's .flt file gives the fault of each BIST run, in
force from W + 1 to the end of that run, so the functional residual between
runs stays bit-exact. ``+macro_fault=CLASS,MACRO,...`` places one fault for a
whole run.

.. list-table::
   :header-rows: 1
   :widths: 8 24 16 26 12 14

   * - Run
     - Fault
     - Macro
     - Word and bit
     - BIST_FAIL
     - Outcome
   * - 7
     - none
     - all
     - -
     - 0000
     - pass
   * - 8
     - stuck-at 0
     - fold bank 0
     - 17, bit 45
     - 0001
     - detected
   * - 9
     - stuck-at 1
     - fold bank 0
     - 230, bit 2
     - 0001
     - detected
   * - 10
     - stuck-at 0
     - fold bank 1
     - 91, bit 33
     - 0010
     - detected
   * - 11
     - stuck-at 1
     - fold bank 1
     - 5, bit 47
     - 0010
     - detected
   * - 12
     - stuck-at 0
     - synthesis bank 0
     - 128, bit 31
     - 0100
     - detected
   * - 13
     - stuck-at 1
     - synthesis bank 0
     - 63, bit 12
     - 0100
     - detected
   * - 14
     - stuck-at 0
     - synthesis bank 1
     - 254, bit 7
     - 1000
     - detected
   * - 15
     - stuck-at 1
     - synthesis bank 1
     - 40, bit 20
     - 1000
     - detected
   * - 16
     - transition fault, up
     - fold bank 1
     - 77, bit 40
     - 0010
     - detected
   * - 17
     - address decoder, two addresses aliased
     - fold bank 1
     - address 12 reaches word 201
     - 0010
     - detected
   * - 18
     - idempotent coupling between two words, up transition forces 0
     - fold bank 1
     - aggressor 150 bit 44, victim 60 bit 3
     - 0010
     - detected
   * - 19
     - state coupling between two bits of one word, 1 forces 1
     - fold bank 0
     - word 99, aggressor bit 46, victim bit 9
     - 0001
     - detected
   * - 20
     - deceptive read-destructive
     - synthesis bank 1
     - 222, bit 25
     - 0000
     - escape, as stated

BIST_FAIL lists synthesis bank 1, synthesis bank 0, fold bank 1 and fold
bank 0 from left to right (STATUS bits 7 to 4). Run 19's fault is invisible
on the solid background, where the aggressor and the victim always hold the
same value, so only the intra-word elements catch it. As single runs with the
plus-argument, the down transition fault, the other three idempotent coupling
variants, the other three state coupling variants and a read-destructive
fault that returns the flipped value were each caught by the first BIST of
the bist run.

A fault that escapes BIST still acts in functional use. With the deceptive
read-destructive fault in synthesis bank 1 for a whole run, each playback
read of word 222 flips the cell, and the bist run fails on rule M9 at the
next fold write, before any residual is compared::

    BENCH FAIL bist: memory rule M9 at cycle 50176, fold bank 0, A_DIN: write data: the fold write of bin 222 for the sample 19166 writes fffdbcffeb3d (I -5315, Q -580), expected fffd9cffeb3d (I -5315, Q -612)

Starts that meet a core reset (MR-3)
------------------------------------

A control operation lets the core reset pin fall a given number of cycles
after a reg_clk edge while the control stream goes on, so that a write is in
flight when the reset takes effect. Before each placement PLAN_DONE and
PLAN_REFUSED (or BIST_DONE and BIST_REFUSED) read 1, so that their clear is
visible.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Start
     - Ready edge
     - Handshake
     - Outcome read
   * - PLAN_START
     - R - 40
     - R - 38
     - PLAN_BUSY 1 before R. After the reset PLAN_BUSY, PLAN_DONE and
       PLAN_REFUSED read 0, BRESP OKAY. The start is lost.
   * - PLAN_START
     - R
     - R + 2
     - BRESP OKAY, PLAN_DONE and PLAN_REFUSED cleared, and PLAN_BUSY still
       0 in a read 2,000 cycles later. The start is lost.
   * - PLAN_START
     - R + 22, held off until the reset ended at R + 20
     - R + 24
     - The planner runs to PLAN_DONE and sets COMMIT_PENDING. Its list is
       read back and committed, and the update after it is bit-exact.
   * - BIST_START
     - R - 40
     - R - 38
     - BIST_BUSY 1 before R, 23 BIST operations at the pins before the cut.
       After the reset every BIST field reads 0.
   * - BIST_START
     - R
     - R + 2
     - BIST_BUSY never rises, and BIST_DONE is cleared from 1 by the reset.
   * - BIST_START
     - R + 22, held off
     - R + 24
     - The whole test runs to BIST_DONE with BIST_FAIL 0.

The outcome is as the interface document states, so MR-3 stays a known
behaviour of the frozen RTL and not a new miss. Placements with the
handshake at R - 1 and R, the boundary at which the core still acts on a
start, were not run.

test_mode
---------

With test_mode high the core reset took effect at the edge after which the
pin fell, and s_axis_tready was low and m_axis_tdata 0 from the next edge. A
STATUS read started as the pin fell was held off, and its ready rose at the
first reg_clk edge after the pin rose. For the register-domain reset RDATA,
RRESP and BRESP were 0 from the edge after the pin fell. test_mode rose and
fell in traffic with no change at any port and the residual bit-exact. The
four-state reset check with test_mode high (make xcheck-test-mode) ended
"2017 cycles from the fall of the reset pins, 0 unknown control outputs" and
XCHECK PASS, and it runs in CI and in the own checks of all three levels.

Write data at the macro pins
----------------------------

Rule M9 compared every functional write in all 12 runs of the frozen bench.
For example the workload run compared 14,888 and 12,288 fold writes in fold
banks 0 and 1 and 512 and 768 synthesis writes in synthesis banks 0 and 1.
In reset_core and reset_update, synthesis passes that a core reset cuts are
compared up to the last bin written. The RTL agreed with the model at every
write. The model also had to give a word to the samples accepted between a
BIST start and the fold's restart, which the rules fold into the abandoned
block. Changing any of those words fails M9.

Failure checks
--------------

Each new check was seen to fail once, on a faulty copy of the RTL made in a
scratch folder or on wrong bench data, with this first failing line.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Check
     - Bad input
     - First failing line
   * - M9, fold writes
     - tests/faults/write_data_bit.patch (the fold's add flips bit 4 of I
       when the low byte of the I residual is 0x3C)
     - memory rule M9 at cycle 736, fold bank 0, A_DIN: write data: the fold
       write of bin 16 for the sample 272 writes fffb60fffe94 (I -364, Q
       -1184), expected fffb60fffe84 (I -380, Q -1184)
   * - M9, synthesis writes
     - copy of oshun_comb.sv that flips bit 16 of the write data at bin 77
     - memory rule M9 at cycle 19901, synthesis bank 1, A_DIN: write data:
       the synthesis write of bin 77 for update 1 of the case (block end at
       cycle 17192) writes fe1501ab (I 427, Q -491), expected fe1401ab (I
       427, Q -492)
   * - M9 data files
     - one word changed in a copy of workload.fld
     - memory rule M9 at cycle 2249, fold bank 0, A_DIN: write data: the fold
       write of bin 232 for the sample 1000 writes fff7f4000e16 (I 3606, Q
       -2060), expected fff7f4000e17 (I 3607, Q -2060)
   * - STATUS after a cut
     - BIST_BUSY expected after the reset
     - read of 00c at cycle 54611: got 00000000, expected 00000004 under mask
       ffffffff
   * - Cut placement
     - the first element's cut stated as the final read's
     - BIST cut: core reset at R - W = 136 (operation 120), intended 2320 to
       2575 (operations 2304 to 2559)
   * - Fault sweep
     - injector switched off
     - read of 00c at cycle 97497: got 00000008, expected 00000018 under mask
       ffffffff
   * - Escape
     - the deceptive read-destructive fault replaced by one that returns the
       flipped value
     - read of 00c at cycle 220833: got 00000088, expected 00000008 under mask
       ffffffff
   * - Fault file length
     - one word added to bist.flt
     - macro faults: the .flt file lists 22 BIST runs, the case started 21
   * - Whole-run fault
     - +macro_fault=sa0,fold0,17,45, also as the planted fault
       macro_stuck_at
     - BENCH FAIL bist: read of 00c at cycle 28011: got 00000018, expected
       00000008 under mask 000001fc
   * - A_BIST_EN at R + 1
     - copy of the RTL whose A_BIST_EN clears with the core reset
     - memory rule M6 at cycle 55251, synthesis bank 0, A_BIST_EN: 0, expected
       1 for the BIST start with its handshake at cycle 55237 and the core
       reset at cycle 55250
   * - MR-3 outcomes
     - each expected STATUS changed in a copy of the generator, six variants
     - for example read of 00c at cycle 178587: got 00000000, expected
       00000002 (PLAN_DONE kept at R)
   * - BRESP of a start
     - SLVERR expected
     - write of 00000004 to 004 (strobe f): BRESP 0, expected 2
   * - Placement
     - a wrong intended placement
     - placement write of 004: ready rose at cycle 178559 (R+0), ... expected
       the ready held off until the reset ends
   * - Lost start kept from the memory checks
     - a lost BIST start announced to the checker
     - memory rule M6 at cycle 318665, synthesis bank 0, A_BIST_EN: 0,
       expected 1
   * - test_mode bypass, core
     - copy of oshun_reset_sync.sv whose output ignores test_mode
     - s_axis_tready 1 at cycle 56590, expected 0 (last core reset from cycle
       56590 ...)
   * - test_mode bypass, register port
     - the same copy, without the core reset
     - s_axil_rdata 15000101, s_axil_rresp 0, s_axil_bresp 2 at cycle 56608
       while the register port is in reset
   * - test_mode change rule
     - a test_mode change at the edge of a reg_rst_n rise
     - test_mode changed at cycle 56649, before both synchronizers show their
       pins
   * - Four-state, test_mode high
     - the same synchronizer copy (make xcheck-test-mode-fails)
     - 1.880 ns: s_axis_tready is x, then XCHECK FAIL (19 unknown)
   * - CI macro fault script
     - bank expected 0x1 for a fault in synthesis bank 1 (make
       bench-macro-fault-fails)
     - bench fault: BIST_FAIL reads 8, expected 1

The faulty synchronizer passes every run where test_mode stays low, so only
the new checks catch it. The faulty fold add fails 11 of the 12 runs on M9
first, and reset_planner passes, since its 64 samples all fall in a first
period, where the fold does not add. With the release 2.0 bench the same
faulty copy first fails the workload run on its residual at sample 10,214,
and the saturate and plan_edges runs pass. The faulty synthesis write passes
all 12 runs of the release 2.0 bench.

Two faults of the bench itself were found and fixed on the way. A schedule
entry of a commit gave the block length 0 when a core reset came later, which
a cut more than one period after a commit turned into a block end that does
not exist. The A_BIST_EN check skipped R + 1 of every core reset, where rule
M6 has A_BIST_EN still high; it now expects the uncut run at R + 1, unless an
earlier reset already cut the run, as in reset_core, where a second reset
follows the first by 30 edges.

Mutants and coverage
--------------------

The official draw was run again at the frozen and the ECO level with the
final bench (``signoff run ... --only coverage,mutants,gatesim``). Its score
is unchanged at both: 26 of 30 caught (85% needed) and 18 of 20 in control
logic (70% needed), with the same survivors.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Verdict with the 2.1 bench
   * - 15, lane phasor_sin without reset
     - not caught. After a reset it meets only amplitude operands that the
       reset clears, and none of the new cases changes that.
   * - 21, planner band test, bit 15 stuck at 0
     - not caught. Sums and differences of carrier codes never reach that bit.
   * - 26, lane in_fit_first stuck at 0
     - not caught. The bin count is already 0 at each group start.
   * - 28, synthesis bank read register always loads in BIST
     - not caught. The extra loads take A_DOUT between reads, which holds the
       last read word, also with a fault in the macro, and the compare uses
       only the loads tagged as reads.

No survivor of the official draw is caught by a new case. The review draw
with ``--seed 2`` at the frozen level, which is not the sign-off figure, went
from 26 to 28 of 30 (control 18 of 20). Its two survivors that release 1.3
named as weaknesses of the bench are now caught: test_mode stuck at 0 in the
reset synchronizer by reset_reg, and a fold wrapper's fail flag that never
sets by bist. Its remaining survivors (a lane's synthesis group select bit, a
slot's valid bit stuck at 1, and in the control draw a stuck synthesis start
and a phasor tag bit) were not analysed.

Release 2.0 reported coverage of 98.9% of lines and 98.1% of branches of the
patched RTL. With the 2.1 bench the patched RTL reaches 99.2% of lines (1,331
of 1,342) and 98.7% of branches (528 of 535), and the frozen RTL 99.2%
(1,314 of 1,325) and 98.7% (523 of 530).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of a732cbf
with an empty HOME, from an empty build folder, and exited 0 after 91 min
(5,437 s). The frozen level ended::

    PASS  bench        16 of 16 items passed, 42 s
    PASS  gatesim      24 of 24 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 763 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  faults       3 of 3 items passed, 39 s
    SIGNOFF PASS oshun_cpd: 31 passed; not applicable: frozen, levels, record

The ECO level ended::

    PASS  bench        16 of 16 items passed, 110 s
    PASS  frozen       7 of 7 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1701 s
    PASS  faults       1 of 1 items passed, 39 s
    SIGNOFF PASS oshun_cpd_eco1: 32 passed; not applicable: levels, record

The compact derivative ended::

    PASS  bench        16 of 16 items passed, 48 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 865 s
    PASS  drc          3 of 3 items passed, 1373 s
    PASS  faults       2 of 2 items passed, 57 s
    SIGNOFF PASS oshun_cpd_compact: 31 passed; not applicable: frozen, levels, record

The frozen level's faults are the wrapper's BIST data bit, the fold write
during a core reset and, new, the wrong fold write bit of rule M9
(write_data_bit). The compact level's are its outline fault and, new, the
stuck-at cell in fold bank 0's model (macro_stuck_at), which fails its bench
on the bist run. The project's own checks passed at all three levels: 0
floorplan and scan targets missed, the scan shift through all eight chains,
the four-state reset check with test_mode low and high, the equivalence proof
and the integration check at both corners. The recorded figures equal those
of runs/signoff.csv, so the file is unchanged.

The layouts did not move. The final DEFs of the record run have the MD5 sums
of release 2.0's record build:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Level
     - Final DEF
     - MD5
   * - oshun_cpd
     - build/final/oshun_cpd.def
     - f378d38d61f73f9982dec54eba689223
   * - oshun_cpd_eco1
     - build/eco/final/oshun_cpd.def
     - eceba7c60ac7b0520891599cbfb9616e
   * - oshun_cpd_compact
     - build/compact/final/oshun_cpd.def
     - 9fe993f6266124396713ff4e8e3dff39

On the same checkout ``signoff run signoff/oshun_cpd.toml --release`` gave
SIGNOFF PASS with 32 passed and record 16 of 16 in 14 min, and the compact
level's release run SIGNOFF PASS with 32 passed in 12 min. The ECO level's
release run failed on its faults check alone::

    FAIL  faults       0 of 1 items passed, 45 s
            fail eco1_clear_wins: no item of bench went from pass to fail
            note: the project is over 3 GB, so its copies lack 176 built files of over 1 MB; a fault's needs = [paths] adds some

The faulty copy did fail reset_core, but so did the fault-free copy, whose
build/eco/src/tests/cases/reset_core.exp was left out: the new MR-3 sections
made that file larger than 1 MB, and by the release run the build folder had
passed 3 GB. In the record run the same check passed. Commit a649466 names the
patched cases as needed by the two faults that rebuild the patched sources
(eco1_clear_wins and macro_stuck_at) and changes nothing else. On that commit,
in the same build folder, ``signoff run signoff/oshun_cpd_eco1.toml
--release`` gave SIGNOFF PASS with 33 passed and record 16 of 16 in 12 min,
and ``signoff run signoff/oshun_cpd_compact.toml --release`` gave SIGNOFF
PASS with 32 passed and record 16 of 16 in 12 min.

CI (``.ci/run`` on a clean clone of a732cbf with an empty HOME) passed 26
steps and failed none in 475 s. The new steps are bench-macro-fault and its
failing variant, and the four-state reset check with test_mode high and its
failing variant.

What failed or went unchecked
-----------------------------

- The ECO level's release run at a732cbf failed on its faults check, because
  the sign-off's copy left out the patched cases of over 1 MB, as above. The
  record run at a732cbf and the release runs at a649466 passed, and the
  record run was not repeated on a649466.

- The handshake at R - 1 and at R, the boundary between a start that runs
  until the reset and one that is lost, was not placed.
- Data-retention and pattern-sensitive faults, which the specification lists
  as not detected, were not run. Only the deceptive read-destructive fault
  was run as an escape.
- A fault in a macro is placed through the model's pins. A fault that the
  kit's model would show only inside its array, such as a disturbance of a
  neighbouring row, has no pin model here.
- The macro faults of the sweep are in force only during their BIST run, not
  across the functional traffic around it. The whole-run option shows what a
  permanent fault does there.
- MR-3 stays as stated: a host that polls PLAN_DONE after a start lost to a
  core reset waits for ever. A fix would be a functional ECO that refuses a
  start in the register domain while the core is in reset.
