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

The first output that uses a new comb appears at most S + 10 = 4,170 cycles
after the acceptance of the last sample of the block that the update came
from, with gaps of two and three cycles (at most 4,224 is required).

Register port
=============

The port is AXI4-Lite with a 12-bit byte address and 32-bit data. Address bits
1 and 0 are ignored. The port handles one write and one read at a time, and
the two can be in progress together. It registers a request before it answers,
so awready and wready rise together in the cycle after awvalid and wvalid are
both seen high, and arready in the cycle after arvalid. A master must therefore
offer the address and the data of a write without waiting for either ready.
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
     - 0x4F530002
     - identification
   * - 0x004
     - CTRL
     - W1S
     - 0x00000000
     - commit request, starts and clip clear
   * - 0x008
     - CONFIG
     - RW
     - 0x15000100
     - loop settings
   * - 0x00C
     - STATUS
     - RO
     - 0x00000000
     - planner, BIST, commit and update state, clip flag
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
0x4F530002 in release 1.2 and 0x4F530001 in release 1.1, so software can tell
which release it drives before it uses CLIPPED or CLIP_CLEAR.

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

Writing 0 to a bit has no effect, and all four bits sit in byte 0.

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
   * - 31:16
     - UPDATE_COUNT
     - Synthesis bank swaps since the core reset, modulo 65,536.

PLAN_DONE, COMMIT_PENDING and PLAN_REFUSED are kept in the register domain, and
the other fields come from the core.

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
       A write accepted after the pending bit clears takes effect at the
       following commit.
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
       normally. The register port sees the reset from the first reg_clk edge
       after the edge R at which it takes effect, so a ready can still rise at
       R. A ready that rose at R or earlier completes its transfer, with the
       handshake at R + 2 at the latest. The core acts on a PLAN_START or
       BIST_START at clk edge W + 1 of the handshake edge W. A start that
       the core acts on at R or earlier runs until the reset stops it, and
       one in a write with its handshake at R or later reaches a core in
       reset and is lost. Either way the start is lost, and after the reset
       PLAN_BUSY, BIST_BUSY, BIST_DONE, BIST_FAIL and BIST_REFUSED read 0.
       The register domain takes a PLAN_START all the same and clears
       PLAN_DONE and PLAN_REFUSED, so PLAN_DONE reads 0 until a later run
       finishes, and the host must start again after the reset. A CTRL write
       whose ready would rise after R is held off until the reset ends and
       then completes, and its start acts as usual. Accesses to other
       registers complete as usual.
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
   * - A forced commit after a core reset meets a host writing the list
     - With no request pending the list is not locked, and the forced commit
       copies the registers as they stand at the block end. The host then
       requests another commit.
   * - A commit request is pending when BIST starts
     - No block ends during BIST, so the commit waits for the first block end
       after the fold restarts.
   * - PLAN_START and BIST_START in one write
     - Each is decided on its own, because the planner does not use the SRAMs.
   * - A core reset while the planner writes the list
     - Each entry is either written whole or not at all. The planner does not
       finish, so PLAN_DONE stays 0 and COMMIT is not set by it. The forced
       commit after the reset loads the list as it stands, and the host must
       run the planner again.
   * - A register-domain reset while the planner runs
     - The list of that run is not specified, and it is committed when the run
       ends. The host must run the planner again after the reset.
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
       or STATUS access whose ready rose at R or earlier still completes, with
       its handshake at R, R + 1 or R + 2, as in the row for a register access
       during a core reset. Such a STATUS read returns the flag from before the
       reset if its handshake is at R, and 0 if it is later. Such a CLIP_CLEAR
       gets OKAY and has no effect. It acts at R + 3 at the latest, while the
       core is still in reset or before any beat can be put on the port again,
       so the flag is 0 either way. Every other CTRL or STATUS access is held
       off until the reset ends, and the first STATUS read after the reset
       returns 0 unless a clipped beat has been put on the port since.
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

Each reset pin passes a two-flop synchronizer on its own clock, in assertion
and in release. A reset takes effect at the second edge of its clock that
samples the pin low, and ends at the second edge that samples it high. The pin must stay low for at least two cycles of its own
clock. The resets are independent, and either may be asserted at any time.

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
       settings and master line list, is kept. The first block end after the
       reset commits (forced) and reloads the list. The first sample after it
       has k = 0 and a comb of zero.
     - s_axis_tready and m_axis_tvalid are low. Samples accepted in the three
       cycles before the reset takes effect and at that edge give no output
       beat. Accesses to CTRL, STATUS and PLAN_INFO are held off.
       s_axis_tready rises at the first edge after the reset ends.
   * - reg_rst_n
     - Returns CONFIG, CARRIER, LINE, COMMIT_PENDING, PLAN_DONE and
       PLAN_REFUSED to their reset values. The core keeps its shadow settings,
       lines, amplitudes, comb and CLIPPED, and goes on cancelling and updating
       with them until its next commit.
     - awready, wready, arready, bvalid and rvalid are low, and an access in
       progress gets no response. The sample ports are not affected.
   * - both
     - Everything above, and the core starts from the register reset values at
       its forced commit, with the loop disabled.
     - As above for every port.

No port accepts a transfer while the logic behind it is in reset. An access
that starts in the first cycle after a reset ends is answered as usual, after
the ready of its port has risen.

test_mode must be low in functional use. With test_mode high the
synchronizers are bypassed: a reset takes effect as soon as its pin falls and
ends as soon as it rises, with the effects in the table above. test_mode may
change only while both reset pins have held one level for at least two
cycles of their own clocks. A change under that rule is seen at no port (see
the *oshun-cpd specification*, section Clocks, resets and modes).
