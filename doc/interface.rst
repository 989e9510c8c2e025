=============================
oshun-cpd ports and registers
=============================

oshun-cpd takes complex samples from the front end's decimator on an AXI4-Stream
port, subtracts its synthesized comb and sends the residual on to the burst
demodulators on a second AXI4-Stream port. A host sets it up through a 32-bit
AXI4-Lite register port on the divided clock reg_clk. This page specifies what
is seen at those ports, fully enough to verify from. The arithmetic and the
cycle rules behind the residual are in *oshun-cpd specification*, sections
Number formats and arithmetic and Cycle-level behaviour.

The same ports serve six levels of the design. They differ in the registers
below and in the two faults that the last column names, and where their
behaviour differs this page names the level. A chip takes oshun_cpd_lp at
133 MHz or oshun_cpd_fast at 160 MHz. The four earlier levels are kept as the
sign-off record of their releases, with both faults (see `Faults of the
earlier levels`_).

.. list-table::
   :header-rows: 1
   :widths: 22 32 12 10 12 12

   * - Level
     - Design
     - ID
     - CLIPPED
     - CORE_RESET_SEEN
     - Commit and reset faults
   * - oshun_cpd
     - release 1.1, the frozen RTL
     - 0x4F530001
     - no
     - no
     - yes
   * - oshun_cpd_eco1
     - release 1.2, an ECO on oshun_cpd
     - 0x4F530002
     - yes
     - no
     - yes
   * - oshun_cpd_compact
     - release 1.2 in the compact outline, revision B from release 2.2
     - 0x4F530002
     - yes
     - no
     - yes
   * - oshun_cpd_compact_eco2
     - release 2.2, a metal-only ECO on revision B
     - 0x4F530003
     - yes
     - yes
     - yes
   * - oshun_cpd_lp
     - release 2.3's low-power design with the release 2.5 repair, in the
       compact outline
     - 0x4F530003
     - yes
     - yes
     - no
   * - oshun_cpd_fast
     - release 2.4's 160 MHz speed grade with the release 2.5 repair, in the
       compact outline
     - 0x4F530003
     - yes
     - yes
     - no

Ports
=====

The budget is the external delay (the maximum, with a minimum of 0) counted
from the mean clock arrival at the registers of the macro.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 22 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - clk
     - in
     - 1
     -
     - south, southwest end
     - 7.518 ns period
   * - reg_clk
     - in
     - 1
     -
     - south, beside clk
     - clk / 2, aligned with clk within 0.1 ns
   * - rst_n
     - in
     - 1
     - clk
     - south, southwest end
     - 3.76 ns, synchronized inside
   * - reg_rst_n
     - in
     - 1
     - reg_clk
     - south, southwest end
     - 7.5 ns, synchronized inside
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - west
     - 2.7 ns
   * - s_axis_tready
     - out
     - 1
     - clk
     - west
     - 2.7 ns
   * - s_axis_tdata
     - in
     - 24
     - clk
     - west
     - 2.7 ns, {Q[11:0], I[11:0]}
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - east
     - 3.4 ns
   * - m_axis_tdata
     - out
     - 24
     - clk
     - east
     - 3.4 ns, {Q[11:0], I[11:0]}
   * - s_axil_awvalid, s_axil_wvalid, s_axil_bready, s_axil_arvalid,
       s_axil_rready
     - in
     - 1 each
     - reg_clk
     - south
     - 7.5 ns
   * - s_axil_awaddr, s_axil_araddr
     - in
     - 12 each
     - reg_clk
     - south
     - 7.5 ns
   * - s_axil_wdata
     - in
     - 32
     - reg_clk
     - south
     - 7.5 ns
   * - s_axil_wstrb
     - in
     - 4
     - reg_clk
     - south
     - 7.5 ns
   * - s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
       s_axil_rvalid
     - out
     - 1 each
     - reg_clk
     - south
     - 7.5 ns
   * - s_axil_bresp, s_axil_rresp
     - out
     - 2 each
     - reg_clk
     - south
     - 7.5 ns
   * - s_axil_rdata
     - out
     - 32
     - reg_clk
     - south
     - 7.5 ns
   * - scan_en
     - in
     - 1
     - shift
     - south
     - 10 ns, low in functional use
   * - test_mode
     - in
     - 1
     - shift
     - south
     - 10 ns, low in functional use
   * - scan_in
     - in
     - 8
     - shift
     - south
     - 10 ns
   * - scan_out
     - out
     - 8
     - shift
     - south
     - 10 ns

The north edge carries no pins. The scan budgets are a quarter of the 40 ns
shift period. In shift mode both clock pins are driven at 25 MHz in phase.

Clock pins
----------

reg_clk must be clk divided by two, from the same clock generator. At the
pins of each copy, every rising edge of reg_clk must lie within 0.1 ns of the
rising edge of clk that it coincides with, in either direction, at both
corners. The macro is timed with exactly that allowance on every path between
the two clocks, and its Liberty model cannot show a larger misalignment, so
this is a limit that the chip must check itself. Which of two clk edges
reg_clk follows does not matter.

Sample input
============

A beat is accepted at a rising edge of clk where s_axis_tvalid and
s_axis_tready are both high. s_axis_tdata carries {Q, I}, 12-bit two's
complement each. The source never offers a beat in the cycle right after an
acceptance, so accepted beats are at least two cycles apart. At 64 MS/s the gaps
are two or three cycles. The block does not check the rule, and a beat
accepted one cycle after another leaves the fold and the residual undefined.

s_axis_tready comes from a register and does not depend on s_axis_tvalid. It
is high except in these cases:

* during a core reset, from the edge at which the reset takes effect until the
  first edge after it ends (see `Resets`_),
* during memory BIST. For an accepted start, s_axis_tready falls at the second
  clk edge after the handshake edge of the CTRL write (the reg_clk edge at
  which bvalid rises) and rises again exactly 10,263 cycles later, at the
  first edge after STATUS.BIST_DONE is set. A beat can still be accepted at
  the edge at which it falls.

A register-domain reset and a refused BIST start leave s_axis_tready
unchanged. A core reset during BIST ends BIST, and the first rule applies.

A beat offered while s_axis_tready is low waits, with s_axis_tvalid held high,
until it is accepted. The sustained workload at 64 MS/s sees no cycle with
s_axis_tvalid high and s_axis_tready low outside these windows.

Residual output
===============

The residual port has no backpressure. Every accepted sample produces exactly
one beat, in acceptance order. For a sample accepted at edge t, m_axis_tvalid
is high and m_axis_tdata holds its residual {Q, I} in the cycle after edge
t + 3, for one cycle. Since inputs are at least two cycles apart, m_axis_tvalid
is never high in two consecutive cycles. What m_axis_tdata carries in the
other cycles is given in `Outputs between transfers`_.

The update latency is at most S + 10 = 4,170 cycles, with gaps of two and
three cycles (at most 4,224 is required). It is counted from the edge at
which the last sample of the block that the update came from is accepted to
the edge t + 4 that ends the cycle of the first beat that uses the new comb.

Register port
=============

The port is AXI4-Lite with a 12-bit byte address and 32-bit data. Address bits
1 and 0 are ignored. The port handles one write and one read at a time, and
the two can be in progress together. It registers a request before it answers,
so awready and wready rise together in the cycle after awvalid and wvalid are
both seen high, and arready in the cycle after arvalid. A request is not
registered at an edge before which its channel's response is still waiting
(bvalid for a write, rvalid for a read), so after a response is taken the
next ready rises at the following reg_clk edge at the earliest. A master must
therefore offer the address and the data of a write without waiting for
either ready.
bvalid and rvalid rise at the handshake edge and stay high until bready or
rready.

wstrb is honoured per byte. Bits that are not listed read 0 and ignore writes.
A read of an unmapped address returns 0 with SLVERR (2'b10), and a write to one
has no effect and returns SLVERR. A write to a read-only register has no effect
and returns OKAY.

CTRL, STATUS and PLAN_INFO are core-side registers, and every other register
lives in the register domain.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 22 12 18 32

   * - Address
     - Register
     - Access
     - Reset value
     - Contents
   * - 0x000
     - ID
     - RO
     - by level
     - identification
   * - 0x004
     - CTRL
     - W1S
     - 0x00000000
     - commit request, starts and flag clears
   * - 0x008
     - CONFIG
     - RW
     - 0x15000100
     - loop settings
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - planner, BIST, commit and update state, clip and core reset flags
   * - 0x010
     - PLAN_INFO
     - RO
     - 0x00000000
     - result of the last planner run
   * - 0x100 + 4i
     - CARRIER[i], i = 0 to 63
     - RW
     - 0x00000000
     - downstream carrier plan
   * - 0x200 + 4l
     - LINE[l], l = 0 to 31
     - RW
     - 0x00000000
     - master line list

Addresses 0x014 to 0x0FC and 0x280 to 0xFFF are unmapped. ID reads
0x4F530001 at oshun_cpd (release 1.1), 0x4F530002 at oshun_cpd_eco1 and
oshun_cpd_compact (release 1.2) and 0x4F530003 at oshun_cpd_compact_eco2
(release 2.2), oshun_cpd_lp and oshun_cpd_fast, so software can tell which
register set it drives before it uses CLIPPED, CLIP_CLEAR, CORE_RESET_SEEN or
CORE_RESET_SEEN_CLEAR.

.. list-table:: CTRL (0x004)
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Function
   * - 1
     - COMMIT
     - Writing 1 requests a commit at the next block end. Reads 1 while the
       request is pending.
   * - 2
     - PLAN_START
     - Writing 1 starts the planner, unless it is refused. Reads 0.
   * - 3
     - BIST_START
     - Writing 1 starts memory BIST, unless the core refuses it. Reads 0.
   * - 4
     - CLIP_CLEAR
     - Writing 1 clears STATUS.CLIPPED (see `Clip flag`_). Reads 0.
       New in release 1.2.
   * - 5
     - CORE_RESET_SEEN_CLEAR
     - Writing 1 clears STATUS.CORE_RESET_SEEN (see `Core reset flag`_).
       Reads 0. New in release 2.2, at oshun_cpd_compact_eco2,
       oshun_cpd_lp and oshun_cpd_fast.

Writing 0 to a bit has no effect, and all five bits sit in byte 0.

.. list-table:: CONFIG (0x008)
   :header-rows: 1
   :widths: 10 20 12 58

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ENABLE
     - 0
     - The loop updates the comb at every block end.
   * - 12:4
     - BLOCK_PERIODS
     - 16
     - Block length B in periods. A written value is clamped to 16 to 256
       after the bytes are merged.
   * - 19:16
     - FOLD_SHIFT
     - 0
     - Right shift of the folded sample. Values above 8 are stored as 8.
   * - 28:24
     - STEP_SHIFT
     - 21
     - Right shift of the amplitude step, 0 to 31.

CONFIG takes effect in the core only at the next commit. The specification
gives the stable range of STEP_SHIFT and a recommended FOLD_SHIFT for each B.

.. list-table:: STATUS (0x00C)
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - PLAN_BUSY
     - The planner runs.
   * - 1
     - PLAN_DONE
     - The planner has finished. Cleared by the next accepted PLAN_START.
   * - 2
     - BIST_BUSY
     - Memory BIST runs.
   * - 3
     - BIST_DONE
     - BIST has finished. Cleared by the next accepted BIST start.
   * - 7:4
     - BIST_FAIL
     - Fail flags of fold bank 0 (bit 4), fold bank 1, synthesis bank 0 and
       synthesis bank 1 (bit 7). Valid with BIST_DONE, cleared at the start.
   * - 8
     - BIST_REFUSED
     - The last BIST start was refused.
   * - 9
     - COMMIT_PENDING
     - A commit request is pending, as CTRL.COMMIT.
   * - 10
     - LOOP_ENABLED
     - The enable in force in the core.
   * - 11
     - PLAN_REFUSED
     - The last PLAN_START was refused. Cleared by the next accepted one.
   * - 12
     - CLIPPED
     - An output beat was saturated since the last clear or core reset (see
       `Clip flag`_). New in release 1.2.
   * - 13
     - CORE_RESET_SEEN
     - A core reset has been seen since the last clear, or one is under way,
       at oshun_cpd_lp and oshun_cpd_fast from two clk edges before it takes
       effect (see `Core reset flag`_). New in release 2.2, at
       oshun_cpd_compact_eco2, oshun_cpd_lp and oshun_cpd_fast.
   * - 31:16
     - UPDATE_COUNT
     - Synthesis bank swaps since the core reset, modulo 65,536.

PLAN_DONE, COMMIT_PENDING, PLAN_REFUSED and the flag behind CORE_RESET_SEEN
are kept in the register domain, and the other fields come from the core.

For a BIST start whose CTRL write has its handshake at reg_clk edge W, the
core updates BIST_REFUSED at clk edge W + 1. An accepted start also sets
BIST_BUSY and clears BIST_DONE and BIST_FAIL at W + 1, and at W + 10,264 BIST
ends, BIST_BUSY clears and BIST_DONE is set. A STATUS read returns these
fields as they were just before the reg_clk edge of its address handshake.
So a read with its handshake at W returns the state before the start, one at
W + 2 returns BIST_BUSY 1, one at W + 10,264 still returns BIST_BUSY 1 and
BIST_DONE 0, and one at W + 10,266 returns BIST_BUSY 0 and BIST_DONE 1.

.. list-table:: PLAN_INFO, CARRIER and LINE
   :header-rows: 1
   :widths: 22 10 16 52

   * - Register
     - Bits
     - Field
     - Meaning
   * - PLAN_INFO
     - 5:0
     - LINES
     - Number of lines that the last planner run listed, 0 to 32.
   * - CARRIER[i]
     - 12:0
     - CODE
     - Carrier frequency in steps of 250 kHz.
   * - CARRIER[i]
     - 31
     - VALID
     - The planner uses the carrier.
   * - LINE[l]
     - 7:0
     - BIN
     - Bin of the line, (frequency - 35 MHz) / 250 kHz modulo 256.
   * - LINE[l]
     - 31
     - VALID
     - The line is fitted and synthesized.

A new line list, like any other setting, reaches the lanes only through a
commit. A host that writes the list itself must not enter one bin twice.

Refusals
--------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Request
     - Outcome
   * - write to CONFIG, CARRIER or LINE while COMMIT is pending or the
       planner runs
     - SLVERR, no effect
   * - CTRL write with COMMIT set while the planner runs
     - SLVERR, and the whole write has no effect
   * - PLAN_START while the planner runs, while a commit is pending, or in
       the same write as COMMIT
     - OKAY and PLAN_REFUSED set. The start is dropped, and the other bits of
       the write act.
   * - BIST_START while the enable in force is on, an update runs or BIST runs
     - OKAY and BIST_REFUSED set. The start is dropped, traffic goes on
       unchanged, and the other bits of the write act.

Only a refusal with SLVERR cancels a whole CTRL write. A refused start drops
that start alone.

Clip flag
---------

Release 1.2 adds STATUS.CLIPPED and CTRL.CLIP_CLEAR. In release 1.1 bit 12 of
STATUS reads 0 and bit 4 of CTRL ignores writes.

A beat is clipped when the output narrowing saturates it, that is, when the
13-bit difference x - rnd(c, 4) of I or of Q lies outside -2048 to 2047. A
difference of exactly -2048 or 2047 is not clipped. While the comb plays back
zero no beat can be clipped. CLIPPED is a core field, and it follows these
rules, with clk edges numbered as in `Residual output`_:

* Set. For a sample accepted at edge t, the beat is put on m_axis at edge
  t + 3, and if it is clipped it sets CLIPPED at the same edge. The flag stays
  set until it is cleared.
* Read. A STATUS read returns CLIPPED as it was just before the reg_clk edge of
  its address handshake (arvalid and arready high). s_axil_rdata loads at that
  edge and rvalid rises after it. The first read that returns 1 for a beat put
  on the port at edge t + 3 therefore has its handshake at a reg_clk edge after
  t + 3, which is t + 4 or t + 5 depending on the phase of reg_clk. This holds
  unless a clear with its handshake at t + 3 or later, and before that read,
  removes the clip.
* Clear. A CTRL write with wstrb[0] and wdata[4] high that is not refused
  with SLVERR, with its handshake (awvalid, wvalid, awready and wready high)
  at reg_clk edge W, clears CLIPPED at clk edge W + 1. A clipped beat put on the port at
  W + 1 wins, and the flag ends set. So the write clears beats put on the port
  at W or earlier and keeps those at W + 1 or later. A STATUS read with its
  handshake at reg_clk edge W + 2 or later sees the result. A PLAN_START or
  BIST_START that is refused in the same write does not stop the clear.

For example, take reg_clk rising with the even clk edges and a sample accepted
at edge 100 whose I difference is 2048. Its beat carries I = 2047 from edge 103
and sets CLIPPED there. A STATUS read with its handshake at edge 102 returns the
old value, and one at edge 104 returns 1. A clear with its handshake at edge
102 would clear the flag at edge 103, but the beat at 103 wins, so CLIPPED
stays set. A clear at edge 104 clears it at edge 105, and a read at edge 106
returns 0 if no beat at 105 is clipped.

The outcome where a clear, a clipped beat, a read, a refused write or a reset
meet is given in `Requests that meet`_ and `Resets`_.

Core reset flag
---------------

Release 2.2 adds STATUS.CORE_RESET_SEEN and CTRL.CORE_RESET_SEEN_CLEAR at
oshun_cpd_compact_eco2, and oshun_cpd_lp and oshun_cpd_fast keep them. At the
other levels bit 13 of STATUS reads 0 and bit 5 of CTRL ignores writes. The
flag tells the host that a core reset has happened since it last cleared the
flag, so that a start which a core reset lost or cut never leaves a host
polling STATUS waiting for ever (see `Starts that meet a core reset`_).

The flag is a register-domain flop. It sees the core reset through the
register port's view of it, which holds off the core-side accesses as well.
At oshun_cpd_lp and oshun_cpd_fast that view is taken from the second to the
fourth stage of the core's reset synchronizer, and it is on from two clk
edges before the edge R at which the reset takes effect until the edge X at
which it ends. At oshun_cpd_compact_eco2 it is the synchronizer's output, on
from R to X. With test_mode high it is the raw rst_n pin at every level. Here
clk edges are numbered so that reg_clk rises at the even ones, and R and X are
as defined in `Resets`_. The flag follows these rules:

* Set. The flag is set at every reg_clk edge that samples the view on. The
  first such edge is R - 1 when R is odd and R when R is even (R + 1 and
  R + 2 at oshun_cpd_compact_eco2), and the last is the last reg_clk edge up
  to X. The flag stays set after the reset until it is cleared.
* Clear. A CTRL write with wstrb[0] and wdata[5] high that is not refused with
  SLVERR, with its handshake at reg_clk edge W, clears the flag at W. If W
  also samples the view on, the set wins and the flag ends set. A STATUS read
  with its handshake at W + 2 or later sees the result. A PLAN_START or
  BIST_START that is refused in the same write does not stop the clear, and
  the bit is decided on its own like the other bits of CTRL.
* Read. A STATUS read returns in CORE_RESET_SEEN the flag ORed with the view,
  both as they were just before the reg_clk edge of its address handshake. A
  read whose handshake samples the view on therefore returns 1 although the
  flag is only set at that edge. At oshun_cpd_lp and oshun_cpd_fast that is a
  read at R - 1 or R, which still returns the core fields from before the
  reset. At oshun_cpd_compact_eco2 it is a read that completes inside the
  reset.
* Register-domain reset. reg_rst_n clears the flag, as it clears PLAN_DONE.
  A core reset whose view is still on when the register-domain reset ends
  sets the flag at the first reg_clk edge after that end, so after power-up
  the flag can read 1. The host clears it with its first start.

For example, with a core reset that takes effect at edge 101 the flag is set
at edge 100. A STATUS read with its handshake at 98 returns the flag as it
was, and one at 100 returns 1. A clear with its handshake at 100 loses against
the set, and the flag ends set. With R = 100 instead, the flag is set at 100,
a read at 98 returns the old flag and one at 100 returns 1. At
oshun_cpd_compact_eco2 each of these edges is two later: with R = 101 the
flag is set at 102, and with R = 100 also at 102.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Host and planner write the line list
     - Host writes to LINE are refused while the planner runs, so only the
       planner writes. It writes all 32 entries and then sets COMMIT pending.
   * - A commit meets a host write
     - While COMMIT is pending, writes to CONFIG, CARRIER and LINE are refused,
       so the commit copies the registers as they were when it was requested.
       The core takes the settings and all 32 LINE entries at the block end E,
       and the pending bit clears at the reg_clk edge among E + 1 and E + 2,
       unless a core reset stops the acknowledge (next row but one). A write
       accepted after that takes effect at the following commit.
   * - A read and a write of one register are accepted in the same cycle
     - The read returns the value before the write.
   * - BIST is started during traffic
     - Refused while the enable in force is on or an update runs. When
       accepted, s_axis_tready falls, beats already accepted still come out,
       and no beat is accepted until BIST ends. A sample accepted at the edge
       at which s_axis_tready falls meets a comb of zero (*oshun-cpd
       specification*, section Cycle-level behaviour). After BIST, both
       synthesis banks are invalid (the comb plays back zero) and the fold
       starts a new block at the next sample with k = 0.
   * - PLAN_START while a commit is pending
     - Refused with PLAN_REFUSED set. The host waits for COMMIT_PENDING to
       clear and starts again.
   * - A register access during a core reset
     - An access to CTRL, STATUS or PLAN_INFO is held off (awready and wready,
       or arready, stay low) until the core leaves reset, and then completes
       normally. The register port sees a core reset from two clk edges
       before the edge R at which it takes effect, so a core-side ready rises
       at R - 2 at the latest and its handshake is at R at the latest. The
       next core-side ready rises at the first reg_clk edge after the edge X
       at which the reset ends. The core acts on a PLAN_START or BIST_START
       at clk edge W + 1 of the handshake edge W. A start that the core acts
       on before R runs until the reset stops it, and one in a write with its
       handshake at R - 1 or R reaches a core in reset and is lost. Either
       way the start is lost, and after the reset PLAN_BUSY, BIST_BUSY,
       BIST_DONE, BIST_FAIL and BIST_REFUSED read 0. The register domain
       takes a PLAN_START all the same and clears PLAN_DONE and PLAN_REFUSED,
       so PLAN_DONE reads 0 until a later run finishes, the host must start
       again after the reset, and CORE_RESET_SEEN tells it so (see `Starts
       that meet a core reset`_). A CTRL write that is held off completes
       after the reset, and its start acts as usual. Accesses to other
       registers complete as usual. With test_mode high, and at the earlier
       levels, a core-side ready can still rise at R, and its handshake is at
       R + 2 at the latest (see `Faults of the earlier levels`_).
   * - A core reset during BIST
     - BIST ends at once, whatever element it is in, and the reset clears
       BIST_BUSY, BIST_DONE, BIST_FAIL and BIST_REFUSED. After the reset
       both synthesis banks are invalid and the fold starts with k = 0, as
       after every core reset. A new BIST_START is accepted while the loop
       stays disabled, and it runs the whole test from its start (*oshun-cpd
       specification*, section A core reset during BIST).
   * - The commit request is set in the reg_clk cycle of the core's
       acknowledge
     - The set wins and the request stays pending, so the next block end
       commits again. The same holds when the planner finishes in that cycle.
       The core acknowledges only a request that it sampled at the block end
       E, so a request set at E or later is served at the next block end.
   * - A forced commit after a core reset meets a host writing the list
     - With no request pending the list is not locked, and the forced commit
       copies the registers as they stand at the block end E. A write with its
       handshake at E or later does not reach the lanes. The host then
       requests another commit.
   * - A core reset that takes effect at an edge R from E to E + 2 of a
       commit's block end E
     - The core keeps nothing of the commit, and the acknowledge stops at R.
       COMMIT_PENDING clears only if a reg_clk edge from E + 1 to R samples
       the acknowledge, that is unless R is E, or R is E + 1 with reg_clk
       rising at E. Otherwise the request stays pending, CONFIG, CARRIER and LINE
       writes are refused, and the forced commit at the first block end after
       the reset serves it and clears it. The settings and list in force
       after that forced commit are the same either way.
   * - A register-domain reset after the block end of a commit
     - The core keeps the settings and the list that it took at E, and goes on
       cancelling with them. A commit request written after the reset stays
       pending until the next block end, which commits it.
   * - A commit request is pending when BIST starts
     - A sample accepted up to W + 2 is still folded, and a block that it
       completes ends at W + 5 at the latest, with BIST_BUSY set, and commits
       as usual. After that drain no block ends until the fold restarts, and a
       request still pending waits for the first block end after BIST.
   * - PLAN_START and BIST_START in one write
     - Each is decided on its own, because the planner does not use the SRAMs.
   * - A core reset while the planner writes the list
     - The reset ends the run at R. Each entry is either written whole or not
       at all. The planner does not finish, so PLAN_DONE stays 0 and COMMIT is
       not set by it. Writes to CONFIG, CARRIER and LINE are taken again from
       the first reg_clk edge after R, unless a commit is pending. The forced
       commit after the reset loads the list as it stands, and the host must
       run the planner again.
   * - A register-domain reset while the planner runs
     - The run goes on, and CONFIG, CARRIER and LINE stay refused until it
       ends. Its end sets PLAN_DONE and COMMIT pending. The list of that run
       is not specified, and it is committed at the next block end. The host
       must run the planner again after the reset.
   * - A CLIP_CLEAR and a clipped beat in the same core cycle (the beat put on
       the port at edge W + 1 of a clear with its handshake at W)
     - CLIPPED ends set, so that no clip is lost. A beat put on the port at W
       or earlier is cleared.
   * - A STATUS read and a CLIP_CLEAR write with their handshakes at the same
       edge
     - The read returns CLIPPED as it was before the clear.
   * - CLIP_CLEAR in a CTRL write that is refused with SLVERR (COMMIT while the
       planner runs)
     - The write has no effect, so CLIPPED stays as it is.
   * - CLIP_CLEAR in a CTRL write whose PLAN_START or BIST_START is refused
     - The write gets OKAY, and its clear acts. Each bit of a CTRL write that
       is not refused with SLVERR is decided on its own.
   * - A core reset and CLIPPED
     - The reset clears CLIPPED at the edge R at which it takes effect. A CTRL
       or STATUS access whose ready rose before the register port saw the
       reset still completes, with its handshake at R at the latest (R + 2
       with test_mode high and at the earlier levels), as in the row for a
       register access during a core reset. Such a STATUS read returns the
       flag from before the reset if its handshake is at R or earlier, and 0
       if it is later. A CLIP_CLEAR with its handshake at R - 1 or R (R + 1
       or R + 2) gets OKAY and has no effect, since it acts at R or R + 1
       (R + 2 or R + 3), while the core is still in reset or before any beat
       can be put on the port again, so the flag is 0 either way. One at
       R - 2 acts at R - 1 as usual. Every other CTRL or STATUS access is held off until the reset
       ends, and the first STATUS read after the reset returns 0 unless a
       clipped beat has been put on the port since.
   * - A CORE_RESET_SEEN_CLEAR with its handshake at a reg_clk edge that
       samples the core reset (levels with CORE_RESET_SEEN)
     - The set wins and CORE_RESET_SEEN ends set, so that no core reset is
       missed. Only a write whose ready rose before the register domain saw
       the reset can have its handshake there.
   * - A STATUS read and a CORE_RESET_SEEN_CLEAR with their handshakes at
       the same edge (levels with CORE_RESET_SEEN)
     - The read returns the flag as it was before the clear, ORed with the
       core's reset state.
   * - A register-domain reset and CLIPPED
     - CLIPPED is kept. A register-domain reset that takes effect at the
       handshake edge W of a clear lands in the cycle right after the
       handshake, before the core acts at W + 1, so the clear is lost and the
       write gets no response. A reset that takes effect later leaves the clear
       to act.
   * - A commit, the planner or BIST and CLIPPED
     - None of them changes the flag. For an accepted BIST start with its
       handshake at reg_clk edge W, samples accepted up to edge W + 2 still
       give their beats, the last one at W + 5. The sample accepted at W + 2
       meets a comb of zero, so only beats put on the port up to W + 4 can set
       CLIPPED. A sample accepted after the block end E of the commit that
       turned the loop off meets a valid comb only if the sample before it was
       accepted at E or earlier, since its playback read is then sampled at
       E + 1 at the latest. BIST is accepted only with W at E or later, so a
       clipped beat in the drain needs a start within a few cycles of E, or a
       pause in the stream from E to W + 1. After W + 5 no beat sets the flag
       until BIST ends, because no sample is accepted. For example, with
       E = 1000, the first sample of the next block accepted at 1000 and a
       start at W = 1010, a sample accepted at 1011 meets the comb and its
       beat at 1014 can set CLIPPED, which a read at 1016 sees and one at 1012
       does not. A sample accepted at 1012 instead meets zero.

Outputs between transfers
=========================

The data and response outputs are registers that load only with a transfer
and are cleared by the reset of their own domain, so between transfers they
hold the last one. A testbench can check them in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 18 26 34

   * - Output
     - Valid while
     - In other cycles
     - Reset
   * - m_axis_tdata
     - m_axis_tvalid is high
     - the last residual beat
     - 0 from the edge at which a core reset takes effect until the first
       beat after it
   * - s_axil_rdata, s_axil_rresp
     - s_axil_rvalid is high
     - the data and response of the last read
     - 0 and OKAY from the edge at which a register-domain reset takes effect
       until the next read response
   * - s_axil_bresp
     - s_axil_bvalid is high
     - the response of the last write
     - OKAY from the edge at which a register-domain reset takes effect until
       the next write response

The reset of the other domain changes none of them. s_axis_tready follows
the rules of `Sample input`_ in every cycle. For example, a read of CONFIG
followed by a register-domain reset leaves s_axil_rdata at the CONFIG value
until the reset takes effect, and at 0 from then on.

Resets
======

Each reset pin passes a synchronizer of N flops on its own clock, in
assertion and in release. A reset takes effect N - 1 edges of its clock after
the first edge that samples the pin low, and ends N - 1 edges after the first
edge that samples it high. N is 2 for reg_rst_n, 4 for rst_n at oshun_cpd_lp
and oshun_cpd_fast, and 2 for rst_n at the earlier levels. The pin must stay
low for at least two cycles of its own clock. The resets are independent, and
either may be asserted at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - Effect
     - Ports
   * - rst_n
     - Clears the stream, fold, update sequencer, planner, lanes, amplitudes,
       comb valid flags, BIST controller, phase counter and the core fields of
       STATUS and PLAN_INFO, CLIPPED included. The register domain, with its
       settings and master line list, is kept. At the levels with
       CORE_RESET_SEEN the register domain sets it. The first block end after
       the reset commits (forced) and reloads the list. The first sample after
       it has k = 0 and a comb of zero.
     - s_axis_tready and m_axis_tvalid are low. Samples accepted in the three
       cycles before the reset takes effect and at that edge give no output
       beat. Accesses to CTRL, STATUS and PLAN_INFO are held off.
       s_axis_tready rises at the first edge after the reset ends.
   * - reg_rst_n
     - Returns CONFIG, CARRIER, LINE, COMMIT_PENDING, PLAN_DONE and
       PLAN_REFUSED to their reset values, and CORE_RESET_SEEN where the
       level has it. The core keeps its shadow settings, lines, amplitudes,
       comb and CLIPPED, and goes on cancelling and updating with them until
       its next commit.
     - awready, wready, arready, bvalid and rvalid are low, and an access in
       progress gets no response. The sample ports are not affected.
   * - both
     - Everything above, and the core starts from the register reset values at
       its forced commit, with the loop disabled.
     - As above for every port.

No port accepts a transfer while the logic behind it is in reset. An access
that starts in the first cycle after a reset ends is answered as usual, after
the ready of its port has risen. With test_mode high, and at the earlier
levels, a core-side access whose ready rose just before the register port saw
a core reset still completes inside it (see `Faults of the earlier levels`_).

test_mode must be low in functional use. With test_mode high the
synchronizers are bypassed: a reset takes effect as soon as its pin falls and
ends as soon as it rises, with the effects in the table above. Its edges are
then named after the pin. A reset whose pin falls after edge R and before
R + 1 takes effect at R, and one whose pin rises after edge X and before
X + 1 ends at X, where the pin changes within its budget after the edge. In
both modes the logic of the domain keeps nothing that it loads at the edges
from R to X, and acts again from X + 1. test_mode may
change only while both reset pins have held one level for at least N cycles
of their own clocks, N being the synchronizer's number of flops above. A change under that rule is seen at no port (see
the *oshun-cpd specification*, section Clocks, resets and modes).

Starts that meet a core reset
=============================

At oshun_cpd_compact_eco2, oshun_cpd_lp and oshun_cpd_fast a host that starts
the planner or BIST and then polls STATUS never waits for ever, wherever a
core reset meets the start. Each start runs to its DONE, is refused in a way
that STATUS shows, or meets a core reset that CORE_RESET_SEEN shows, and
STATUS alone tells the host which. The transfers and the starts behave as the
row for a register access during a core reset in `Requests that meet`_
states. No CTRL write is refused with SLVERR because of a core reset.

In this section W is the reg_clk edge of the CTRL write's handshake, R the
clk edge at which the core reset takes effect and X the edge at which it ends,
as defined in `Resets`_, with the clk edges numbered so that reg_clk rises at
the even ones. BUSY, DONE and REFUSED stand for PLAN_BUSY, PLAN_DONE and
PLAN_REFUSED for a PLAN_START, and for BIST_BUSY, BIST_DONE and BIST_REFUSED
for a BIST_START. A start in the same write as the other one is decided on its
own, so each has its own outcome. The tables are those of oshun_cpd_lp and
oshun_cpd_fast with test_mode low. oshun_cpd_compact_eco2, and every level
with test_mode high, also let a write complete at R + 1 or R + 2, and the
last subsection gives their tables.

Poll loop
---------

The host starts a run and waits for it with this loop, which ends wherever a
core reset meets it:

#. Write CTRL with the start bit (PLAN_START or BIST_START) and
   CORE_RESET_SEEN_CLEAR set and COMMIT clear. The write gets OKAY.
#. Read STATUS, with each read offered after the write's response and after
   the response of the read before, and check the fields in this order:

   * REFUSED is 1. The start was refused, and the host acts as `Refusals`_
     says.
   * DONE is 1. The run has finished. After BIST, BIST_FAIL is valid.
   * CORE_RESET_SEEN is 1. A core reset met the start or the run, and the
     host goes on with step 3.
   * Otherwise the host reads again.

#. Write CTRL with CORE_RESET_SEEN_CLEAR alone. The port holds this write off
   until the core has left reset. Then read STATUS once. If BUSY or DONE is 1,
   the start reached the core after the reset, and the host goes back to step
   2. Otherwise it goes back to step 1.

REFUSED comes first, because a refused start leaves DONE from an earlier run.
DONE comes before CORE_RESET_SEEN, because PLAN_DONE is kept in the register
domain through a core reset that follows a finished run. Step 3 clears the
flag before the host polls again, so a later reset is seen, and its write
needs no timer, because every CTRL access is held off until the core leaves
reset.

Outcome of each placement
-------------------------

The table gives the outcome of a CTRL write with PLAN_START or BIST_START and
CORE_RESET_SEEN_CLEAR set, for the handshake W at each clk edge from R - 2 to
R, the last at which a core-side write can complete. W is a reg_clk edge, so R
even gives the placements R - 2 and R, and R odd gives R - 1. The planner is
idle, no commit is pending, the loop is disabled, no update or BIST runs, and
the pin stays low for at least two clk cycles, so X is R + 2 or later. The
start is decided at the core at W + 1 and W + 2, the two clk edges that sample
the register domain's start pulse, and acts at the first of them that is not
from R to X.

.. list-table::
   :header-rows: 1
   :widths: 8 7 9 30 20 26

   * - W
     - R
     - BRESP
     - Start at the core
     - CORE_RESET_SEEN
     - Poll loop
   * - R - 2
     - even
     - OKAY
     - Runs from R - 1, with BUSY 1 from R - 1, and the reset cuts the run
       at R.
     - Cleared at R - 2, set at R.
     - The first read is held off until the reset ends and returns BUSY 0
       and CORE_RESET_SEEN 1. Step 3 finds BUSY and DONE 0, and step 1 starts
       again.
   * - R - 1
     - odd
     - OKAY
     - Acts at R, where the reset clears it. Lost, and BUSY never reads 1.
     - Set at R - 1, where the set wins over the write's clear.
     - As for R - 2.
   * - R
     - even
     - OKAY
     - Reaches the core at R + 1 and R + 2, both in reset. Lost.
     - Set at R, where the set wins over the write's clear.
     - As for R - 2.
   * - held off
     - either
     - OKAY
     - The write's ready rises at the first reg_clk edge after X, and W is the
       next reg_clk edge. The start acts at W + 1 as usual and runs.
     - Set by the reset and cleared at W.
     - Step 2 ends at DONE, as without a reset.

A write whose ready rose at R - 2 or earlier has its handshake at R at the
latest, and every later write to CTRL is held off, as in the last row. A
handshake at R - 3 (R odd) or earlier starts a run that the reset cuts, as in
the first row. The poll loop offers its first read after the write's
response, so that read's ready rises at W + 2 at the earliest, which the
reset holds off in every row above.

After every placement from R - 2 to R, and once the core has left reset,
STATUS returns BUSY 0, DONE 0, REFUSED 0 and CORE_RESET_SEEN 1 until the host
clears the flag. For a PLAN_START the register domain has cleared PLAN_DONE
and PLAN_REFUSED at W, and for a BIST_START the reset has cleared BIST_DONE,
BIST_FAIL and BIST_REFUSED. The other core fields of STATUS, PLAN_INFO
included, read 0 as after every core reset.

Reads around the reset
----------------------

A STATUS read whose ready rose at R - 2 or earlier completes at R at the
latest, and a read whose ready has not risen by then is held off until the
reset ends. A read that completes at R - 1 (R odd) or R (R even) is the last
before the reset, and it already returns CORE_RESET_SEEN 1 from the register
port's view of the reset, while its core fields are still those from before
the reset. Reads are placed there by offering arvalid so that the ready rises
at R - 3 (R odd) or R - 2 (R even).

.. list-table::
   :header-rows: 1
   :widths: 9 14 20 33 24

   * - R
     - Read's handshake
     - CORE_RESET_SEEN
     - Core fields (BUSY, BIST_DONE, BIST_FAIL, BIST_REFUSED, LOOP_ENABLED,
       CLIPPED, UPDATE_COUNT)
     - PLAN_DONE, PLAN_REFUSED
   * - odd
     - R - 3
     - the flag before the edge, 0 after a clear at R - 5 or earlier
     - as before the reset, BUSY 1 after a start with W = R - 5 or earlier
     - as the register domain holds them
   * - odd
     - R - 1
     - 1, from the view, while the flag is set at the same edge
     - as before the reset, BUSY 1 after a start with W = R - 3 or earlier
     - as the register domain holds them
   * - even
     - R - 2
     - the flag before the edge, 0 after a clear at R - 4 or earlier
     - as before the reset, BUSY 1 after a start with W = R - 4 or earlier
     - as the register domain holds them
   * - even
     - R
     - 1, from the view, while the flag is set at the same edge
     - as before the reset, BUSY 1 after a start with W = R - 2 or earlier
     - as the register domain holds them
   * - either
     - held off, after X
     - 1, from the flag
     - 0, unless a start has reached the core since the reset
     - as the register domain holds them

A read with its handshake at the same edge as the CTRL write returns PLAN_DONE,
PLAN_REFUSED and the flag as they were before the write, so at R - 1 (R odd)
or R (R even) such a read can return a PLAN_DONE of 1 from an earlier run
beside CORE_RESET_SEEN 1. The poll loop never places a read there, because it
reads only after the write's response.

Why the loop ends
-----------------

In every placement from R - 2 to R the flag is set at the first reg_clk edge
after R - 2, which is never earlier than W. Either the write's clear came
before, or the set wins at the same edge, so the flag reads 1 from that edge
until the host clears it. A read that completes at that edge returns 1 from
the view, and every later read is held off until the reset ends and returns 1
from the flag. Step 3's write completes only after the core has left reset,
its read finds BUSY and DONE at 0, and step 1 then writes the start to a core
that is out of reset. A write held off by the reset starts its run as usual,
and step 2 ends at DONE. The loop therefore ends after each core reset, and
it ends for good at DONE or REFUSED once core resets stop.

Short resets
------------

A reset that ends at X = R + 2 or R + 3, which a pin low for two or three clk
cycles gives, still covers both edges at which the core samples the start of
a write with its handshake at R, so every placement from R - 2 to R has the
outcome of the main table, and a held-off write acts as usual after X.

A run that a later reset cuts
-----------------------------

A start that the core accepts at W + 1 runs with BUSY 1. A core reset that
takes effect at a later edge R cuts it, in the way that `Requests that meet`_
gives for the planner and for BIST, and sets the flag at the first reg_clk
edge after R - 2. Reads of step 2 with their handshake at R - 2 or earlier
return BUSY 1, DONE 0 and CORE_RESET_SEEN 0. A read at R - 1 (R odd) or R
(R even) returns BUSY 1 and CORE_RESET_SEEN 1, so step 2 ends there, and
every later read is held off until the reset ends and returns BUSY 0, DONE 0
and CORE_RESET_SEEN 1. Step 3 finds BUSY and DONE at 0, and step 1 starts the
run again.

A reset after the run has finished leaves PLAN_DONE at 1, so the loop ends at
DONE even if it reads CORE_RESET_SEEN 1 in the same read. BIST_DONE and
BIST_FAIL are core fields, and a reset clears them. If the loop has not read
BIST_DONE before that reset, it finds CORE_RESET_SEEN, and step 1 runs BIST
again.

Refused starts
--------------

A PLAN_START that the register domain refuses sets PLAN_REFUSED at W, which a
core reset keeps, so the loop ends at REFUSED. A BIST_START that the core
refuses at W + 1 sets BIST_REFUSED, which a reset at R clears. The loop then
ends at REFUSED if one of its reads completes from W + 2 to the last reg_clk
edge up to R, and otherwise at CORE_RESET_SEEN, after which step 1 tries the
start again.

At oshun_cpd_compact_eco2 and with test_mode high
--------------------------------------------------

At oshun_cpd_compact_eco2 the register port sees a core reset only from the
first reg_clk edge after R, so a core-side ready can still rise at R. With
test_mode high the raw rst_n pin drives the core's reset and the view at every
level, with R and X named after the pin as in `Resets`_, so the core keeps
nothing that it loads at R, the register port first samples the reset at
R + 1 (R odd) or R + 2 (R even), and the core acts again from X + 1. A CTRL
write can then also have its handshake at R + 1 or R + 2, inside the reset,
and the flag is set at the first reg_clk edge after R. The poll loop ends in
the same way, and these tables replace those above. A pin that stays low for
two or three clk cycles gives the short resets below, and one low for four or
more the first table.

Placements
~~~~~~~~~~

The table gives the outcome of a CTRL write with PLAN_START or BIST_START and
CORE_RESET_SEEN_CLEAR set, for the handshake W at each clk edge from R - 2 to
R + 2. W is a reg_clk edge, so R even gives the placements R - 2, R and R + 2,
and R odd gives R - 1 and R + 1. The planner is idle, no commit is pending,
the loop is disabled, no update or BIST runs, and the reset ends at X = R + 4
or later, as every reset whose pin stays low for four clk cycles or more does.
The start is decided at the core at W + 1 and W + 2, the two clk edges that
sample the register domain's start pulse, and acts at the first of them that
is not from R to X.

.. list-table::
   :header-rows: 1
   :widths: 8 7 9 30 20 26

   * - W
     - R
     - BRESP
     - Start at the core
     - CORE_RESET_SEEN
     - Poll loop
   * - R - 2
     - even
     - OKAY
     - Runs from R - 1, with BUSY 1 from R - 1, and the reset cuts the run
       at R.
     - Cleared at R - 2, set at R + 2.
     - The first read completes at R + 2 at the earliest and returns BUSY 0
       and CORE_RESET_SEEN 1. Step 3 finds BUSY and DONE 0, and step 1 starts
       again.
   * - R - 1
     - odd
     - OKAY
     - Acts at R, where the reset clears it. Lost, and BUSY never reads 1.
     - Cleared at R - 1, set at R + 1.
     - The first read is held off until the reset ends and returns
       CORE_RESET_SEEN 1. Step 3 finds BUSY and DONE 0, and step 1 starts
       again.
   * - R
     - even
     - OKAY
     - Reaches the core at R + 1 and R + 2, both in reset. Lost.
     - Cleared at R, set at R + 2.
     - As for R - 1.
   * - R + 1
     - odd
     - OKAY
     - Reaches the core at R + 2 and R + 3, both in reset. Lost.
     - Set at R + 1, where the set wins over the write's clear.
     - As for R - 1.
   * - R + 2
     - even
     - OKAY
     - Reaches the core at R + 3 and R + 4, both in reset. Lost.
     - Set at R + 2, where the set wins over the write's clear.
     - As for R - 1.
   * - held off
     - either
     - OKAY
     - The write's ready rises at the first reg_clk edge after X, and W is the
       next reg_clk edge. The start acts at W + 1 as usual and runs.
     - Set by the reset and cleared at W.
     - Step 2 ends at DONE, as without a reset.

A write whose ready rose at R or earlier has its handshake at R + 1 (R odd)
or R + 2 (R even) at the latest, and every later write to CTRL is held off, as
in the last row. A handshake at R - 3 (R odd) or earlier starts a run that the
reset cuts, as in the first row. The poll loop offers its first read after the
write's response, so that read's ready rises at W + 2 at the earliest and its
handshake is at W + 4 or later.

After every placement from R - 2 to R + 2, and once the core has left reset,
STATUS returns BUSY 0, DONE 0, REFUSED 0 and CORE_RESET_SEEN 1 until the host
clears the flag. For a PLAN_START the register domain has cleared PLAN_DONE
and PLAN_REFUSED at W, and for a BIST_START the reset has cleared BIST_DONE,
BIST_FAIL and BIST_REFUSED. The other core fields of STATUS, PLAN_INFO
included, read 0 as after every core reset.

Reads
~~~~~

A STATUS read whose ready rose at R or earlier completes at the first reg_clk
edge after R at the latest, and a read whose ready has not risen by then is
held off until the reset ends. A read placed to complete at R + 1 (R odd) or
R + 2 (R even) is the one that would miss the reset if CORE_RESET_SEEN read
the flag alone. Reads are placed there by offering arvalid so that the ready
rises at R - 1 (R odd) or R (R even).

.. list-table::
   :header-rows: 1
   :widths: 9 14 20 33 24

   * - R
     - Read's handshake
     - CORE_RESET_SEEN
     - Core fields (BUSY, BIST_DONE, BIST_FAIL, BIST_REFUSED, LOOP_ENABLED,
       CLIPPED, UPDATE_COUNT)
     - PLAN_DONE, PLAN_REFUSED
   * - odd
     - R - 1
     - the flag before the edge, 0 after a clear at R - 3 or earlier
     - as before the reset, BUSY 1 after a start with W = R - 3 or earlier
     - as the register domain holds them
   * - odd
     - R + 1
     - 1, from the core's reset state, while the flag is set at the same
       edge
     - 0
     - as the register domain holds them
   * - even
     - R
     - the flag before the edge, 0 after a clear at R - 2 or earlier
     - as before the reset, BUSY 1 after a start with W = R - 2 or earlier
     - as the register domain holds them
   * - even
     - R + 2
     - 1, from the core's reset state, while the flag is set at the same
       edge
     - 0
     - as the register domain holds them
   * - either
     - held off, after X
     - 1, from the flag
     - 0, unless a start has reached the core since the reset
     - as the register domain holds them

A read with its handshake at the same edge as the CTRL write returns PLAN_DONE,
PLAN_REFUSED and the flag as they were before the write, so at R + 1 (R odd)
or R + 2 (R even) such a read can return a PLAN_DONE of 1 from an earlier run
beside CORE_RESET_SEEN 1. The poll loop never places a read there, because it
reads only after the write's response.

Short resets with a late write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset that ends at X = R + 2 or R + 3, which a pin low for two or three clk
cycles gives, can end before the start pulse of a late write has passed. The
start then acts at the first edge after X, although the write met the reset,
and CORE_RESET_SEEN is set all the same.

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - W
     - R
     - X = R + 2
     - X = R + 3
   * - R - 2
     - even
     - runs from R - 1 and is cut at R
     - runs from R - 1 and is cut at R
   * - R - 1
     - odd
     - lost
     - lost
   * - R
     - even
     - lost
     - lost
   * - R + 1
     - odd
     - runs from R + 3
     - lost
   * - R + 2
     - even
     - runs from R + 3
     - runs from R + 4

A start that runs after the reset sets BUSY at that edge, and its run follows
from that edge as a normal start's follows from W + 1. For BIST,
s_axis_tready rises at X + 1 as after every core reset, falls at the edge
after the start, and BIST_DONE is set 10,263 edges after the start. The run
goes on to DONE while CORE_RESET_SEEN reads 1. Step 2 of the loop ends at CORE_RESET_SEEN, or at
DONE if the run has already finished, and step 3 finds BUSY or DONE at 1 and
goes back to step 2, which ends at DONE. Repeating the start instead would
have it refused while the first run goes on.

Runs cut by a later reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A start that the core accepts at W + 1 runs with BUSY 1. A core reset that
takes effect at a later edge R cuts it, in the way that `Requests that meet`_
gives for the planner and for BIST, and sets the flag at the first reg_clk
edge after R. Reads of step 2 with their handshake at R or earlier return
BUSY 1, DONE 0 and CORE_RESET_SEEN 0, and a read at the first reg_clk edge
after R and every later one return BUSY 0, DONE 0 and CORE_RESET_SEEN 1. Step 3 finds BUSY and
DONE at 0, and step 1 starts the run again.

Faults of the earlier levels
============================

oshun_cpd, oshun_cpd_eco1, oshun_cpd_compact and oshun_cpd_compact_eco2 keep
two faults that release 2.5 repairs at oshun_cpd_lp and oshun_cpd_fast. Both
are seen at the ports with legal inputs, and those levels stay as they were
signed off.

* The commit reads the list while the lanes load. These levels take the
  settings at E but read entry l of the master list at E + l, straight from
  the register-domain registers, and load it into its lane at E + 1 + l. The
  acknowledge follows at E + 34 and E + 35, so COMMIT_PENDING clears at the
  reg_clk edge among E + 35 and E + 36. With no request pending (a forced
  commit) a LINE write with its handshake up to E + l reaches entry l. A
  register-domain reset that takes effect from E + 1 to about E + 32 clears
  the entries not yet read, the lanes load them as invalid lines, and the
  loop cancels only the lines loaded before the reset until the host commits
  again, with nothing in STATUS to show it. A commit request written after
  such a reset and before the acknowledge is cleared by it and not served.
* A core-side transfer can complete inside a core reset. The register port
  sees the reset only from the first reg_clk edge after R, so a ready that
  rose at the last reg_clk edge up to R completes its transfer at R + 1
  (R odd) or R + 2 (R even) with OKAY. A PLAN_START or BIST_START in such a
  write is lost. oshun_cpd, oshun_cpd_eco1 and oshun_cpd_compact show nothing
  (row MR-3 of the *Design review*), and oshun_cpd_compact_eco2 shows it in
  CORE_RESET_SEEN, with the tables of `At oshun_cpd_compact_eco2 and with
  test_mode high`_.
