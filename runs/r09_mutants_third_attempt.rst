Mutant survivors, third attempt
===============================

Runs, each ``signoff run signoff/oshun_cpd.toml`` from the project's root on
the frozen RTL, with the bench of this record (about 7 minutes for each
mutant run, 9 minutes with ``--seed 2``)::

    --only bench,coverage -j 4 --out build/h_tb/bench
    --only mutants -j 4 --out build/h_tb/mut1        (patience 4)
    --only mutants -j 4 --out build/h_tb/mut2        (patience 40)
    --only mutants -j 4 --out build/h_tb/mut3        (patience 4, final bench)
    --only mutants -j 4 --seed 2 --out build/h_tb/mut_seed2b

The first whole sign-off run (runs/r07_first_signoff.rst) caught 25 of 30 mutants over all modules (26
needed) and 18 of 20 in control logic. The mutant check counts every output
in every cycle, but the bench checked m_axis_tdata between beats only outside
a core reset, never checked s_axil_rdata, s_axil_rresp or s_axil_bresp
outside their valid cycles, and took s_axis_tready during BIST on trust. No
run reset the core in the fit pass or at the bank swap either, so a lost
reset or a stuck enable of the update sequencer could go unseen.

We first specified those outputs from the frozen RTL, in the interface
document (sections Sample input and Outputs between transfers). The
testbench now checks in every cycle, with the cycle and port in its message,
that m_axis_tdata is 0 from the edge at which a core reset takes effect and
holds its last beat otherwise, that s_axil_rdata, s_axil_rresp and
s_axil_bresp hold the last response and read 0 from the edge at which a
register-domain reset takes effect, and that s_axis_tready is low exactly in
the core reset and BIST windows (10,263 cycles from the second edge after
the handshake of an accepted BIST start). It also checks that the ready of a
CTRL, STATUS or PLAN_INFO access never rises while the core is in reset. The
new run reset_update resets the core in the fit pass (step 1,034 of the
update), in the synthesis pass (step 3,114) and at the edge that registers
the swap request (step 4,157), lets a whole update follow each reset with
every residual compared bit-exactly, then disables the loop and starts BIST
in traffic after a CTRL write whose start bits are not strobed. reset_reg
now reads CONFIG and makes an SLVERR write just before its reset, so that
the reset visibly clears RDATA and BRESP. The bench has 12 runs, which is the
limit, and they take 30 s together.

The official draw is unchanged, and so is its count::

    OPEN  mutants      1 of 2 items passed, 435 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

None of the five survivors of the draw over all modules, nor the two of the
control draw, changes an output in any cycle under the functional inputs, so
no test can catch them. For each one the check's output proof (proofN.log)
is empty, because it was stopped at its 20 s CPU limit before printing.
Its spread proof (spreadN.log) was still running at frame 98 to 131 at the
same limit, except for mutant 0, whose change reaches a fold SRAM pin in
frame 5. With patience = 40 every proof command still carried the 20 s
limit and the bench time-outs did not grow, so the mutant check does not
take patience, and the key is back at 4.

A review draw (``--seed 2``) caught 22 of 30 and 17 of 20 with the bench
before the hold-off check and the unstrobed CTRL write, and 24 of 30 and 17
of 20 after them. Both new catches came from run reset_update.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Before
     - After (mut3)
   * - Caught over all modules
     - 25 of 30
     - 25 of 30
   * - Caught in control logic
     - 18 of 20
     - 18 of 20
   * - Bench runs, items
     - 11, 15
     - 12, 16
   * - Coverage of lines, branches
     - 98.9%, 98.1%
     - 98.9%, 98.1%
   * - Survivor 0, fold bank_write without reset
     - survived
     - survived: it writes bin 0 of one fold bank during a reset, and every
       bin is rewritten in the first period before it is read
   * - Survivor 15, lane phasor_sin without reset
     - survived
     - survived: the stale value meets only operands cleared in the same
       stage, so the products are 0
   * - Survivor 21, planner band test without bit 15
     - survived
     - survived: the sums lie in -8,191 to 16,382, so bit 14 is set whenever
       bit 15 is
   * - Survivor 26, lane in_fit_first ignored
     - survived
     - survived: the bin count is already 0 at every group start, a core
       reset clears it too
   * - Survivor 28, synthesis bank read register always loading
     - survived
     - survived: the SRAM output changes only on a read, and playback data is
       used only with the valid flag sampled at that read
   * - Survivor 90 (control), folded_im loading every cycle
     - survived
     - survived: the lanes use it only with its valid flag
   * - Survivor 93 (control), comb acc_im updating outside valid cycles
     - survived
     - survived: the accumulator is reloaded at every group's first entry

The mutant figures before are those of the first whole sign-off run, and the
coverage before is the old bench's, from ``--only bench,coverage --out
build/h_tb/base``.

Each new check was seen to fail once. Private copies of the RTL, each with
one deliberate fault, failed as follows, and the RTL itself was not changed:

- m_axis_tdata not cleared by reset: ``m_axis_tdata ea5f36 at cycle 18168
  while the core is in reset, expected 000000`` (reset_update).
- s_axil_rdata cleared after a response: ``s_axil_rdata 00000000,
  s_axil_rresp 0 at cycle 18590 with s_axil_rvalid 0, expected the last
  response 14000101, 0`` (reset_reg), and the same for s_axil_bresp.
- RDATA and BRESP kept through a register-domain reset: ``s_axil_rdata
  14000101, s_axil_rresp 0, s_axil_bresp 2 at cycle 18600 while the register
  port is in reset`` (reset_reg).
- BIST drain one cycle longer: ``s_axis_tready 0 at cycle 112509, expected
  1`` (reset_update).
- core_in_reset tied low: ``arready rose at cycle 18173 for the core-side
  register 00c while the core was in reset`` (reset_update; reset_core
  passed, because its resets end on the other reg_clk phase).
- BIST_START taken without its strobe: ``s_axis_tready 0 at cycle 102246,
  expected 1 (... no BIST started)`` (reset_update).

Two copies of the cases failed too: bist with the BIST flag of its start
write cleared (``s_axis_tready 0 at cycle 17740, expected 1``), and
reset_update with one residual of the update after its third reset
changed by one LSB (``MISMATCH sample 47463``).

Still open: the five survivors over all modules leave the check one short
of 26, and stand in signoff/pending. Unchecked: the seed 2 survivors that
need a fault in an SRAM (bist_fail stuck at 0), the test pins (test_mode),
or that no run could be found to expose (fold bank_read[1] stuck at 1, a
copy of which passed all 12 runs).
