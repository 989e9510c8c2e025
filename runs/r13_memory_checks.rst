Release 1.3: memory rules at the macro pins, the open review cases, and mutants
================================================================================

Releases 1.0 to 1.2 stood open on one row at both levels, the mutant score of
the testbench, 25 of 30 caught with 26 needed. Three attempts had worked at
the block's ports (r05, r09), and the bench already checked every port in
every cycle. One survivor, the fold banks' write request without its reset,
writes bin 0 of a fold bank during a core reset, and every bin it can reach
is rewritten before it is read, so no port ever shows it. Release 1.3 adds
checks at the pins of the four SRAM macros, where the specification's memory
rules can be seen. The design, the layout, the bars and the mutant draw are
unchanged, and so are the hand-off views.

Rules and checks
----------------

The specification now states the rules M1 to M8 in its section Memory access
rules, as the frozen RTL behaves: which bank the fold, the fit pass, playback
and the synthesis pass may use and at which edges around a block end and a
swap, one access per edge with the SR-4 spacing, no enable from R + 1 to the
end of a core reset, BIST ownership with the exact A_BIST_EN edges and the
enable guard, the BIST sequence, and the tied pins.

The bench keeps the schedule in a package (tb/oshun_tb_memory.sv). It takes
the acceptance edge of every sample, the core reset pins and the accepted
BIST starts from its own stimulus, and the block ends, with what each did
(update, commit or discard) and the block length after a commit, from a new
case file NAME.sch that model/gen_cases.py writes from the reference model.
It counts phases, periods and banks itself and fails when a block end it
finds differs from the .sch file. From that it predicts every functional
access: the fold write at t + 3 and read at t + 4, the 2,048 fit reads from
E + 3, the playback read at t + 1 of the playing bank, and the window and
order of the synthesis writes.

The first checker was a bind into the kit's macro models. The sign-off's
design check refuses that as a bench that reaches inside the design::

    fail bench/inside: 2 places where the bench reaches inside the design:
      .../tb/oshun_tb_memory.sv:552 bind RM_IHPSG13_1P_256x48_c2_bm_bist, ...

The checker now sits in the macros' simulation models instead
(tb/oshun_tb_macros.sv), which the sign-off configurations name under
[[macro]] model together with the kit's behavioural core, so the memory
behaviour is still the kit's. The models read the bench's package and no
design path, and the same checks run on the RTL, the synthesized netlist and
the final netlist. Every run prints the edges judged and the accesses seen,
for example in the bist run::

    memory checks: fold bank 0 50920 edges, 21174 functional and 10240 BIST accesses;
      fold bank 1 50920 edges, 17920 functional and 10240 BIST accesses; ...

Faults and their first failing lines
------------------------------------

Each rule was seen to fail on a private copy of the RTL with one deliberate
fault, run with the final bench. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Fault
     - Run
     - First failing line
   * - fold writes go to the bank under fit
     - workload
     - memory rule M1 at cycle 170, fold bank 0, A_MEN: no access, expected
       the fold write of bin 0 (first period) for the sample 0
   * - fit reads go to the bank being folded
     - workload
     - memory rule M2 at cycle 17195, fold bank 0, A_REN: read of bin 0 that
       neither a folded sample nor a fit pass owns at this edge (bank 0
       folds)
   * - synthesis writes go to the playing bank
     - workload
     - memory rule M3 at cycle 19285, synthesis bank 0, A_WEN: write of bin
       239 that neither the playback of the playing bank nor the synthesis
       pass of the other owns (bank 0 plays)
   * - a fold write also raises the read enable
     - workload
     - memory rule M4 at cycle 170, fold bank 0, A_WEN and A_REN: read and
       write of address 0 on one edge
   * - fold read ahead of bin k + 1 (SR-4 broken), with the M1 to M3
       comparison switched off in a copy of the bench
     - workload
     - memory rule M4 at cycle 702, fold bank 0, A_WEN: fold write of bin 0
       with its last read at cycle 701 and last write at cycle 170
   * - the same fault with the bench as it stands
     - workload
     - memory rule M1 at cycle 699, fold bank 0, A_WEN, A_ADDR: read of bin
       255, expected the fold read of bin 0 after the sample 254
   * - fold write request without its reset (survivor 0 of the draw)
     - reset_core
     - memory rule M5 at cycle 28745, fold bank 1, A_MEN: enabled while the
       core reset that took effect at cycle 28744 is in force
   * - A_BIST_EN taken one register early
     - bist
     - memory rule M6 at cycle 17748, fold bank 0, A_BIST_EN: 1, expected 0
       for the BIST start with its handshake at cycle 17737
   * - BIST drain of 2 cycles instead of 8
     - bist
     - memory rule M1 at cycle 17741, fold bank 0, A_MEN: no access,
       expected the fold read of bin 49 after the sample 8495
   * - March elements 3 and 4 run upwards
     - bist
     - memory rule M7 at cycle 19545, synthesis bank 0, ...: operation 1792
       is read of 0 (ffffffff), expected read of 255 (ffffffff)
   * - A_DLY tied low
     - workload
     - memory rule M8 at cycle 6, synthesis bank 0, A_DLY, A_BM, A_BIST_BM:
       not tied to 1 and all ones

The short drain is masked by the wrapper's enable guard, which drops the
drain's last fold read, so M1 and not M6 reports it. No fault of one edit
puts a functional enable next to an A_BIST_EN change, because no functional
request exists there, so the guard part of M6 was not seen to fail. The
fault without the write request's reset is the frozen level's new planted
fault (tests/faults/fold_write_in_reset.patch), and `signoff run --only
faults` passed 2 of 2 with it.

The open review cases
---------------------

Rows ER-2 and ER-3 of the design review are now covered on the patched bench.
The patched bench gained a read with a write beside it, a core reset
scheduled while an access is in flight, and a check that each planned
sample and access lands on the edge that the case means. The interface gives
the outcomes that were open: BIST_BUSY is set at W + 1 and cleared at
W + 10,264, the sample accepted at W + 2 meets a comb of zero because the
held stream clears the playback read, so only a beat put on the port up to
W + 4 can set CLIPPED, and an access whose ready rose at or before R
completes with its handshake at R + 2 at the latest. Each new check failed
once on a faulty copy of the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Fault
     - Run
     - First failing line
   * - a beat does not set the flag while tready is low
     - reset_core
     - STATUS read ... handshake at cycle 76827: CLIPPED 0, expected 1
   * - playback read cleared at W + 1
     - reset_core
     - MISMATCH sample 36769 accepted at cycle 76820: expected I -2048 Q -1,
       got I -1941 Q 101
   * - playback read never cleared
     - saturate
     - MISMATCH sample 36865 accepted at cycle 104261: expected I -525
       Q 2047, got I -2048 Q -1
   * - BIST_BUSY seen at the start's own handshake
     - bist
     - read of 00c at cycle 17739: got 00000104, expected 00000100 under
       mask 0000010c
   * - BIST_BUSY rises one edge late
     - reset_core
     - read of 00c at cycle 76823: got 00010a00, expected 00000004
   * - BIST_BUSY falls one edge early
     - bist
     - read of 00c at cycle 28003: got 00000000, expected 00000004
   * - CLIPPED cleared one edge before R
     - reset_core
     - STATUS read ... handshake at cycle 50813: CLIPPED 0, expected 1
   * - CLIPPED cleared one edge after R
     - reset_update
     - STATUS read ... handshake at cycle 135349: CLIPPED 1, expected 0
   * - a CTRL write during a core reset answered with SLVERR
     - reset_core
     - write of 00000010 to 004 alongside the read of 00c: BRESP 2,
       expected 0
   * - arready one cycle late
     - reset_update
     - last STATUS read handshake at cycle 135363, 9 edges after R at cycle
       135354, where the case means R + 1

Mutants
-------

The official draw (no --seed) at each level, before with the 1.2 bench and
after with the 1.3 bench:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Draw
     - frozen, 1.2
     - frozen, 1.3
     - ECO, 1.2
     - ECO, 1.3
   * - all (26 of 30 needed)
     - 25
     - 26
     - 25
     - 26
   * - control (14 of 20 needed)
     - 18
     - 18
     - 18
     - 18

Survivor 0 is now caught by the reset_update run. The verdicts of those left,
the same at both levels:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Verdict
   * - 15, lane phasor_sin without reset
     - No port or macro pin shows it. After a reset it meets only the
       amplitude operands of its stage, which the reset clears, so its
       products are zero until it is loaded.
   * - 21, planner band test, bit 15 stuck at 0
     - No port or macro pin shows it. Sums and differences lie in -8,191 to
       16,382, so that bit never decides the test.
   * - 26, lane in_fit_first stuck at 0
     - No port or macro pin shows it. The bin count is already 0 at every
       group start, so the select is redundant.
   * - 28, synthesis bank read register always loads
     - No port or macro pin shows it. The macro's output changes only on a
       read, so the extra loads reload the same value, and the macro's input
       pins do not change.
   * - 90 (control), folded sample registers always load
     - No port or macro pin shows it. The lanes take the folded sample only
       with its valid bit.
   * - 93 (control), group accumulator always enabled
     - No port or macro pin shows it. The bank write register takes the
       accumulator at the edge after its last group, before an extra load
       can act, and the next bin's first group loads it afresh.

The bars are met at both levels, and the sign-off tool requires that a
pending row under which nothing fails be removed, so these verdicts stand
here and not in signoff/pending.

A review draw with --seed 2 at the frozen level, which is not the sign-off
figure, caught 24 of 30 with the 1.2 bench and 26 of 30 (control 18 of 20)
with the 1.3 bench (`signoff run signoff/oshun_cpd.toml --only mutants --seed
2`). Two of its survivors show weaknesses of the bench. The test_mode bypass
of the reset synchronizers is never driven, since every run is in the
functional mode, and a fold wrapper's BIST fail flag that never sets goes
unseen, since no run puts a fault into a macro, so only the planted wrapper
fault of the sign-off shows that a wrapper's compare can fail. The other
survivors of that draw (a lane's synthesis group select bit, a lane slot's
valid bit stuck at 1, and in the control draw a stuck synthesis start
condition and a phasor tag bit) were not analysed.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of a314748
with an empty HOME. The frozen level ended::

    PASS  bench        16 of 16 items passed, 60 s
    PASS  gatesim      24 of 24 items passed, 585 s
    PASS  mutants      2 of 2 items passed, 1443 s
    PASS  drc          3 of 3 items passed, 3157 s
    PASS  faults       2 of 2 items passed, 33 s
    SIGNOFF PASS oshun_cpd: 31 passed; not applicable: frozen, levels, record

The ECO level ended::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  frozen       7 of 7 items passed, 444 s
    PASS  gatesim      24 of 24 items passed, 591 s
    PASS  mutants      2 of 2 items passed, 1641 s
    PASS  drc          3 of 3 items passed, 3347 s
    PASS  faults       1 of 1 items passed, 50 s
    SIGNOFF PASS oshun_cpd_eco1: 32 passed; not applicable: levels, record

The project's own checks passed at both levels: 0 floorplan and scan
targets missed, the scan shift through all eight chains, the four-state
reset check, the equivalence proof at the frozen level and the integration
check at both corners. The whole run took 126 min. On the same checkout,
``signoff run signoff/oshun_cpd.toml --release`` gave SIGNOFF PASS with 32
passed and record 16 of 16 in 31 min, and ``signoff run
signoff/oshun_cpd_eco1.toml --release`` gave SIGNOFF PASS with 33
passed and record 16 of 16 in 25 min.

The recorded figures equal those of runs/signoff.csv, so the file is
unchanged. The layout figures of both levels are those of release 1.2 (r12),
since neither database changed: at the ECO level setup +0.703 ns at the slow
corner, hold +0.118 ns at the fast corner and +0.352 ns at the slow one,
clock insertion 1.905 ns, skew 0.146 ns, IR drop 0.065%, power 36.35 mW,
52,501 placed cells, DRC 0 and LVS clean, and at the frozen level setup
+0.704 ns and hold +0.117 ns.

What failed or went unchecked
-----------------------------

- The bind was refused by the sign-off's design check, as above.
- The guard part of M6 was not seen to fail on an RTL fault, because no
  single fault puts a functional request next to an A_BIST_EN change. The
  SR-4 part of M4 was seen to fail only with the M1 to M3 comparison switched
  off in a copy of the bench, since M1 reports every such fault first.
- No case has a core reset during BIST, so the rules' handling of a BIST run
  cut short by a reset (A_BIST_EN up to R + 1, the sequence ending at R) is
  written but not exercised.
- The checks compare enables, write flags and addresses, and the BIST write
  data, but not the functional write data on A_DIN. Fold and synthesis data
  are checked only through the residual at the port.
- Shift mode has no rule and no run. The wrappers' scan_en guard is checked
  by their own assertion in RTL.
- Row MR-3 of the design review, a PLAN_START or BIST_START in a CTRL write
  that completes during a core reset, was found in the RTL and is specified
  in the interface but not tested.
