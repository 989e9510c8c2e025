=======================
oshun-cpd specification
=======================

The design
==========

oshun-cpd cancels common-path distortion in the digital-return upstream
receiver of a fiber node. Corroded connectors in the plant mix the downstream
carriers, and their second- and third-order beats land in the 5-65 MHz return
band as a comb of lines on a 250 kHz grid. The block learns the complex
amplitude of each line, synthesizes one period of the comb and subtracts it
from every incoming sample.

Samples arrive as complex baseband centred on 35 MHz at 64 MS/s. At that rate
one period of the 250 kHz grid is exactly 256 samples, so the whole comb is a
single periodic waveform of 256 samples, and a line at frequency f sits in bin
b = ((f - 35 MHz) / 250 kHz) mod 256. We fold the residual period by period
into 256 bins, fit the amplitude of every line to the folded block by
correlation, and rebuild the comb from the amplitudes. The lines are
orthogonal over whole periods, so the correlation is a block least-squares fit.

The block is a flat hard macro in IHP SG13G2, closed at 133 MHz, with four
256-word SRAMs. The requirements estimated about 32,000 standard cells, and
the frozen RTL synthesizes to 43,496 and places as about 52,000 (see `Cells
and area`_). The patched RTL of release 1.2 synthesizes to 43,277. The chip
places two copies, one for each return port. What is seen at the ports and
registers is specified in *oshun-cpd ports and registers*, and what the chip
team must know is in *oshun-cpd integration notes*.

Signal flow and the loop
========================

Every accepted sample x has a phase k, the count of accepted samples modulo 256
since the end of the core reset. It meets the comb value c(k), which was read
from the active synthesis bank when the previous sample was accepted. The
residual r = x - c leaves on the east edge, one output beat for each input
sample, and is also folded into bin k of the active fold bank. In the first
period of a block the fold writes r instead of adding it, so no clearing pass
is needed.

A block is B periods (B from 16 to 256) and always starts at k = 0. When it
ends, the next block starts at once in the other fold bank, and the update
sequencer works on the finished bank in two passes on the lanes:

* Fit. The lines are taken LANES at a time. For each group the sequencer reads
  the 256 folded bins in order, rounds each to 16 bits and broadcasts it to all
  lanes. Each lane correlates it with the phasor of its own line and, at the end
  of the group, steps the amplitude of that line by the correlation shifted
  right by step_shift.
* Synthesis. For each k the sequencer runs through the groups. Each lane
  multiplies the amplitude of its line by the phasor, the reduction tree sums the
  lanes, and an accumulator sums the groups. The comb value for bin k is written
  to the inactive synthesis bank.

The synthesis banks swap exactly S cycles after the last fold write of the
block. Each synthesis bank has a valid flag, and an invalid bank plays back
zero. Reset, memory BIST and every commit clear both flags, and only a
synthesis pass sets one, so the loop never starts from unwritten or stale
memory.

Folding is continuous, so the first part of every block is folded against the
comb that the running update is about to replace. The loop therefore behaves
as a block update delayed by about half a block at B = 16, and the stable range
of step_shift is derived in `Stable range of step_shift`_.

Units
=====

Every unit is one module (prefix ``oshun_``), and ``oshun_pkg`` holds the sizes.
LANES is 4, so the 32 lines form GROUPS = 8 groups.

.. list-table::
   :header-rows: 1
   :widths: 46 24 10 20

   * - Unit
     - Module
     - Clock
     - Cells (estimate)
   * - register port, configuration registers, master line list
     - ``oshun_regs``
     - reg_clk
     - 4,600
   * - comb planner
     - ``oshun_planner``
     - clk
     - 3,000
   * - input, playback subtraction, output pipeline and clip flag
     - ``oshun_stream``
     - clk
     - 600
   * - fold unit with both fold banks
     - ``oshun_fold``
     - clk
     - 1,200
   * - update sequencer, shadow settings and commits
     - ``oshun_update``
     - clk
     - 400
   * - lane with its phasor table, line slots and amplitudes (four)
     - ``oshun_lane``, ``oshun_sincos``
     - clk
     - 4 x 5,000
   * - reduction tree, group accumulator, synthesis banks and playback read
     - ``oshun_comb``
     - clk
     - 1,200
   * - memory BIST controller
     - ``oshun_mbist``
     - clk
     - 1,200
   * - total
     -
     -
     - 32,200

The SRAMs sit behind ``oshun_sram_256x48`` and ``oshun_sram_256x32``, counted in
the fold and comb units. Clock gates sit behind ``oshun_clock_gate`` and reset
synchronizers behind ``oshun_reset_sync``.

The lanes dominate. Each has four 16 x 12 multipliers, shared between the fit
and synthesis passes by an operand select, a quarter-wave phasor table, the
complex combine, the 38-bit correlation accumulators and the storage for its
own lines. Line l lives in lane l mod LANES, slot l div LANES. Keeping lines and
amplitudes inside the lanes avoids a 32-way amplitude bus across the die. We
expect about 4,800 flip-flops in all, 35% of them in the lanes (estimate).

Comb planner
------------

A PLAN_START clears a second-order map and a third-order map of 241 bits each
(index = code - 20, codes 20 to 260 are 5 to 65 MHz). For every pair i <= j of
valid carriers the planner marks \|ci + cj\| and \|ci - cj\| in the
second-order map when they lie in 20 to 260. For every triple i <= j <= l of
valid carriers it marks \|ci + cj + cl\|, \|ci + cj - cl\|, \|ci - cj + cl\| and
\|ci - cj - cl\| in the third-order map. The list then takes the second-order
codes in ascending order, followed by the third-order codes that are not in the
second-order map, again ascending, up to 32 in all. The bin of a code is
(code - 140) mod 256.

For example, carriers at 111 MHz and 117 MHz (codes 444 and 468) beat at 6 MHz,
code 24, which gives bin 140. The planner walks one triple per cycle, and a
triple with l = j also stands for the pair (i, j). Every run walks all 45,760
triples of the 64 slots, whatever their VALID bits, and the scan and the list
write add a few hundred cycles. A STATUS read first returns PLAN_DONE 1 with
its handshake 45,904 to 46,384 cycles after that of the start, depending on
the number of lines listed. At the end the planner writes all 32 LINE entries
(the listed lines first, the rest 0), sets PLAN_INFO to the count and sets
COMMIT pending.

Number formats and arithmetic
=============================

All values are two's complement, and the output is bit-exact against the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Format
   * - input x, residual r
     - 12-bit I and Q, packed as {Q, I} in 24 bits
   * - fold accumulator
     - 24-bit I and Q, one 48-bit word {Q, I} per bin, I in bits 23:0
   * - folded sample f
     - 16-bit I and Q
   * - phasor
     - 12-bit cosine and sine
   * - correlation accumulator
     - 38 bits, wide enough for 256 products without overflow
   * - line amplitude a
     - 16-bit I and Q, 4 fraction bits below the input LSB
   * - synthesis accumulator
     - 36 bits
   * - comb sample c
     - 16-bit I and Q, 4 fraction bits, one 32-bit word {Q, I} per bin, I in
       bits 15:0

Rounding is rnd(v, s) = floor((v + 2^(s-1)) / 2^s) for s > 0 and rnd(v, 0) = v,
so a half rounds up (rnd(8, 4) = 1 and rnd(-8, 4) = 0). Saturation satN(v)
clamps v to the range of an N-bit signed number. Every rule below applies to I
and Q separately unless it combines them.

#. Residual: r = sat12(x - rnd(c, 4)).
#. Fold: in the first period of a block acc[k] = r sign-extended to 24 bits.
   In later periods acc[k] = sat24(acc[k] + r).
#. Folded sample: f = sat16(rnd(acc, fold_shift)), with fold_shift from 0 to 8.
#. Phasor table: cos[p] = floor(2047 cos(2 pi p / 256) + 0.5) and
   sin[p] = floor(2047 sin(2 pi p / 256) + 0.5) for p = 0 to 255. For example
   cos[0] = 2047, cos[32] = sin[32] = 1447 and cos[64] = 0.
#. Phase: line m with bin b_m uses p = (b_m k) mod 256 at bin k.
#. Fit, over the 256 bins of a finished block, exact with no intermediate
   rounding:
   C_re = sum over k of (f_re[k] cos[p] + f_im[k] sin[p]) and
   C_im = sum over k of (f_im[k] cos[p] - f_re[k] sin[p]).
#. Amplitude step: a_re = sat16(a_re + rnd(C_re, step_shift)) and
   a_im = sat16(a_im + rnd(C_im, step_shift)), with step_shift from 0 to 31.
#. Synthesis, for each k: acc_re = sum over valid lines of
   (a_re cos[p] - a_im sin[p]), acc_im = sum over valid lines of
   (a_re sin[p] + a_im cos[p]), and c[k] = sat16(rnd(acc, 11)).
#. Invalid lines contribute zero and are not stepped, so their amplitude stays
   zero. A core reset and every commit clear all amplitudes.
#. Playback: an invalid synthesis bank gives c = 0.

A line entered twice in the list is fitted by two slots, so its loop gain
doubles. The planner never lists a bin twice, and a host that writes the list
itself must avoid it.

Cycle-level behaviour
=====================

These rules make the RTL and the reference model agree to the bit, and the
model applies them to every sample with its acceptance cycle. Edges of clk are
numbered, and a value "sampled at edge n" is the value just before edge n.

A sample is accepted at edge t when s_axis_tvalid and s_axis_tready are both
high. Its phase k is the count of accepted samples since the end of the core
reset, modulo 256, so the first sample after a reset has k = 0. The phase does
not advance during memory BIST, because nothing is accepted. The source never
offers samples on two consecutive cycles, so accepted samples are at least two
edges apart, and at 64 MS/s the gaps are two or three cycles (133 / 64 = 2.08
cycles on average).

.. list-table:: What happens to the sample accepted at edge t (phase k)
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Action
   * - t
     - sample registered, playback read address for the next sample (k + 1)
       loaded
   * - t + 1
     - the SRAM samples that playback read, and the residual r of this sample
       is registered
   * - t + 2
     - fold sum register loaded from r and the buffered old value of bin k
   * - t + 3
     - bin k written into the fold bank, and m_axis_tvalid and m_axis_tdata
       updated with r
   * - t + 4
     - the fold bank samples the read of bin k + 2
   * - t + 5
     - that read data is in the wrapper's output register, and it waits in a
       two-entry buffer until its add

Playback
   The sample accepted at t_n uses the bank selection and valid flag as
   sampled at edge t_(n-1) + 1, where t_(n-1) is the previous acceptance. The
   read address is loaded at t_(n-1), the SRAM samples the read at
   t_(n-1) + 1, and the output register holds the data from t_(n-1) + 2 on. The
   valid flag is taken with the read and applied after the output register.
   For the first sample after a core reset or BIST both flags are invalid, so
   its comb value is zero whatever the timing.

Residual and output
   r is in a register from edge t + 1. It feeds the fold and the output
   pipeline, and m_axis_tvalid is high for one cycle from edge t + 3, one beat
   for every accepted sample, in order.

Fold schedule
   The bank is single-ported, and bin k is written at edge t + 3. We issue the
   read of bin k + 2 at edge t + 4, the first edge after that write, which is
   always free because the next write comes at t + 5 at the earliest. Reads and
   writes then alternate for any mix of two- and three-cycle gaps. A read of
   bin k + 1 at t + 4 cannot work. With a two-cycle gap, sample k + 1 is
   accepted at t + 2, its sum register loads at t + 4 and its write is at
   t + 5, but the data of a read at t + 4 reaches the output register only at
   t + 5. Reading bin k + 2 gives at least three edges from read to write. In
   the first period of a block the fold writes without reading, so the reads of
   bins 0 and 1 that the samples at k = 254 and 255 would issue are skipped
   when the next period is a first period.

Block end
   A block is B periods, with B the BLOCK_PERIODS value in force when its last
   period is reached. It ends with the sample of k = 255 of its last period,
   accepted at t_last, and E = t_last + 3 is the edge of its last fold write.
   block_done is high in the cycle that ends at edge E. The next block starts
   with the next sample (k = 0) in the other fold bank.

Swap
   With S = 2 x 256 x GROUPS + 64 = 4,160 at four lanes, reads sampled at
   edges >= E + S use the new synthesis bank, and reads sampled at edges
   <= E + S - 1 use the old one. The bank selection flop loads at edge
   E + S - 1, and UPDATE_COUNT increments at the same edge, so a STATUS read
   with its handshake at E + S or later returns the new count. The pipeline
   depth of the passes is free below S, so registers added during timing
   closure never move the swap.

Commit
   The commit is decided at edge E from the commit request as sampled at that
   edge. It copies the settings, loads all 32 list entries into the lanes at
   E + 1 to E + 32, clears the amplitudes and clears both synthesis valid
   flags, so that reads sampled at edges >= E + 2 return zero. At
   ``oshun_cpd_lp`` and ``oshun_cpd_fast`` the list is copied at E with the
   settings, and the earlier levels read entry l at E + l (see `Commit and
   core reset repair`_). It discards the finished block, and
   no update runs for it. The first block end after a core reset always
   commits (forced), which reloads the list that survived in the register
   domain. Until then the shadow settings hold their reset values (loop
   disabled, B = 16, fold_shift 0, step_shift 21).

Update
   Without a commit, and with the enable in force, the finished block is
   updated by a fit pass and a synthesis pass, and the banks swap at E + S.
   With the enable off, the block is discarded and the comb is kept.

BIST start
   For an accepted start whose CTRL write has its handshake at reg_clk edge W,
   the held stream clears the playback read at W + 2 and at every edge after
   it until BIST ends. A sample accepted at W + 1 or earlier uses its read as
   usual. The sample accepted at W + 2, the last that s_axis_tready lets in,
   meets a comb of zero whatever its read returned. The model is given W for
   such samples.

BIST end
   Both valid flags are cleared. The fold stays idle until the next sample with
   k = 0, which starts a new block whose first period writes. The block in
   progress when BIST started is abandoned, and the amplitudes and settings are
   kept.

A block lasts at least 16 x 256 x 2 = 8,192 cycles, and an update ends S
cycles after the block end, so a block end never finds an update or a commit
running.

Configuration and commits
=========================

The host settings (ENABLE, BLOCK_PERIODS, FOLD_SHIFT, STEP_SHIFT, the carrier
plan and the master line list) live in the register domain. The core copies
them into its shadow registers only at a commit, which happens at a block end.
A write in mid-block or mid-update therefore never reaches a running pass, and
the model is told the block at which each commit applies.

A commit is requested by writing CTRL.COMMIT after the last write of a new
list or new settings, and the planner requests one when it finishes. While the
request is pending or the planner runs, writes to CONFIG, CARRIER and LINE are
refused with SLVERR, so a commit never copies a half-written list or
half-changed settings. The core acknowledges the request once it has the
list, and the pending bit clears at a fixed edge after the block end E. At
``oshun_cpd_lp`` and ``oshun_cpd_fast`` the list is copied at E and
COMMIT_PENDING clears at the reg_clk edge among E + 1 and E + 2. The earlier
levels read the list over E + 1 to E + 32, and the pending bit clears at the
reg_clk edge among E + 35 and E + 36. A typical sequence writes LINE[0] to
LINE[31] and CONFIG, writes CTRL = 0x2, and then polls STATUS until
COMMIT_PENDING reads 0.

After a core reset the first block end commits whether or not a request is
pending, because the lanes lost their lines and the register domain kept them.
This forced commit sends an acknowledge only if a request was pending at E, so
a request that is set just after E is served at the next block end.

Every commit loads the list, clears the amplitudes and the comb, and discards
the finished block. The next update follows the block after the commit, so at
B = 16 the first new comb plays back about one block plus S cycles after the
commit.

Clip flag
=========

Release 1.2 adds one functional change to the frozen release 1.1, made as an
ECO: a sticky flag, STATUS.CLIPPED (bit 12), and its clear, CTRL.CLIP_CLEAR
(bit 4). The flag tells the host that the output narrowing of rule 1 in `Number
formats and arithmetic`_ has saturated the residual, which happens when the
comb overshoots or the input is near full scale. A beat is clipped when
x - rnd(c, 4) of I or Q lies outside -2048 to 2047, and a difference of exactly
-2048 or 2047 is not.

The flag sits in ``oshun_stream`` beside the output register. A clipped beat
sets it at edge t + 3, the edge that puts the beat on m_axis. CLIP_CLEAR reaches
the core as a register-domain pulse like the starts, so the clear acts at the
first clk edge after the write's handshake edge W. A clipped beat at that edge
wins over the clear, so that no clip is lost. A CTRL write refused with SLVERR
has no effect, its clear included. A refused PLAN_START or BIST_START drops
only that start, and a clear in the same write acts.

A core reset clears the flag, and the register-domain reset keeps it, as for
the other core fields of STATUS. Commits, the planner and BIST do not change
it. An accepted BIST start still lets in a sample at either of the two clk
edges after its handshake, and its beat can set the flag if it meets a valid
comb. BIST needs the loop off, and the commit that turned it off cleared the
comb, so only a sample whose playback read came before that clear can be
clipped, and a sample at the second of those edges meets zero (see
`Cycle-level behaviour`_). After scan test the flag holds whatever was
shifted in, like the rest of the core state, so a core reset must follow
before use. The exact cycles of set, read and clear, and the outcome wherever
they meet BIST, a refused write or a reset, are specified in *oshun-cpd ports
and registers*, section Clip flag.

Core reset flag
===============

A PLAN_START or BIST_START in a CTRL write that meets a core reset can be lost
while the write gets OKAY, and a host that polls STATUS for the start's
outcome then waits for ever (row MR-3 of the *Design review*). oshun_cpd,
oshun_cpd_eco1 and oshun_cpd_compact keep this as stated behaviour, and the
host must start again after a core reset. Release 2.2 fixes it at one level
only, ``oshun_cpd_compact_eco2``, a metal-only ECO on revision B of the
compact derivative (see `Compact derivative`_).

The fix cannot be a refusal at the handshake. At this level the register
domain sees a core reset only through the synchronizer's output, at R + 1 or
R + 2 of the clk edge R at which the reset takes effect, depending on the
phase of reg_clk. A
start whose write has its handshake at R - 1 reaches the core at R and is lost
there, and one at R - 2 starts a run that the reset cuts an edge later, while
the write has long been answered. An earlier view of the reset would need the
synchronizer's first stage, which must drive nothing but the second, and with
test_mode high there is no synchronizer at all. Release 2.5 gets that view at
``oshun_cpd_lp`` and ``oshun_cpd_fast`` from a longer synchronizer, so that
there no core-side transfer completes inside the reset (see `Commit and core
reset repair`_). The flag stays as the report of a start that a reset lost or
cut.

So the level reports the reset instead. A register-domain flop, core_reset_seen,
is set at every reg_clk edge that samples the core in reset and is cleared by
writing 1 to CTRL bit 5 (CORE_RESET_SEEN_CLEAR). A set wins over a clear at
the same edge. STATUS bit 13 (CORE_RESET_SEEN) reads the flop ORed with the
core-in-reset signal, because a STATUS read that completes during the reset
returns the values from just before the edge at which the flop is set. The
flop takes the same core-in-reset signal that holds off the core-side
accesses, which is the raw pin with test_mode high, so it works alike in both
modes. No start is refused because of a reset, and no SLVERR is added. ID
reads 0x4F530003 at this level, so that software can tell the fixed layout
from revision B.

The host writes the start and the clear in one CTRL write and polls STATUS
until REFUSED, DONE or CORE_RESET_SEEN. After CORE_RESET_SEEN it clears the
flag, which the port holds off until the core has left reset, and starts
again unless the start reached the core after a short reset. The outcome for a
handshake at every clk edge from R - 2 to R + 2 at both phases of reg_clk,
the reads around the reset, the poll loop and why it always ends are given in
*oshun-cpd ports and registers*, section Starts that meet a core reset.

The change in RTL is a second patch, applied after the release 1.2 patch to
``oshun_regs`` and the ID constant in ``oshun_pkg``: one register-domain
flop, its next state core_in_reset | (core_reset_seen & !clear), the decode of
bit 5 beside that of CLIP_CLEAR, an OR into bit 13 of the read multiplexer and
the changed ID. The patched RTL is resynthesised as the reference of the
equivalence proof. The fix is then mapped by hand onto spare scan flops of
the register domain, one for the flag and one for a copy of read_target[1],
and onto spare gates and tie cells of the southwest group, and only wiring
changes (see `Metal-only ECO`_). The spare flops keep their places on their
register-domain chains, so the chains of revision B stand.

Memory BIST
===========

BIST is accepted only while the enable in force is off, no update runs and no
BIST runs. Otherwise BIST_REFUSED is set and the start is dropped, while the
other bits of the same CTRL write still act and traffic goes on. An accepted
start drops s_axis_tready, clears the playback read (see `Cycle-level
behaviour`_), clears the fail flags of the wrappers, waits 8 cycles for the
fold pipeline to drain and raises A_BIST_EN on all four macros.
The test runs on all of them at once over addresses 0 to 255, one operation
per cycle.

The sequence is a word-oriented March C- on the solid background D,
followed by one intra-word element for each of the backgrounds 1 to 6, where d'
is the inverse of d::

   up(w D); up(r D, w D'); up(r D', w D); down(r D, w D'); down(r D', w D); up(r D)
   up(w d, w d', r d', w d, r d)      for each background 1 to 6

That is 10 x 256 + 6 x 5 x 256 = 10,240 operations. Bit i of the background
word at address a is:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Code
     - Bit i at address a
     - Example, 32-bit word at a = 0
   * - 0 (solid)
     - 0
     - 0x00000000
   * - 1 (checkerboard)
     - i[0] xor a[0]
     - 0xAAAAAAAA (0x55555555 at a = 1)
   * - 2 to 6 (column)
     - i[code - 1]
     - 0xCCCCCCCC, 0xF0F0F0F0, 0xFF00FF00, 0xFFFF0000, and 0 for code 6

On the 48-bit fold banks code 6 sets bits 32 to 47. On the 32-bit synthesis
banks it equals the solid background and is run all the same.

The controller broadcasts only bist_en, the operation, the write flag, the
address, the background code and the polarity, which keeps wide buses off the
die. Each wrapper expands the word for its own width, compares its read data
two cycles after the macro sampled the read and keeps a sticky fail flag. The
flags are copied into STATUS.BIST_FAIL at the end.

The macro datasheet requires both memory enables to be low around a change of
A_BIST_EN. Each wrapper therefore holds A_MEN and A_BIST_MEN low from one cycle
before A_BIST_EN changes until one cycle after, also when a core reset ends a
run, and holds both low while scan_en is high. An assertion in each wrapper
checks the rule. A_DLY is tied to 1, A_BM and A_BIST_BM to all ones, and
A_BIST_CLK and A_CLK both take clk.

Faults the test detects
-----------------------

The sequence and the fault classes follow *Memory Testing* (chapter 7 of
the Advanced Reliable Systems Lab's course notes, National Central
University, sections Tests for Detecting SAFs & TFs, March Tests for CFs and
Tests for Word-Oriented Memories) and *Memory Test* (VLSI Testing Lab,
National Chiao Tung University, section on fault models). On the solid background every bit of a word holds
the same value, so the word-oriented March C- behaves as the bit-oriented
March C- between cells of different words. The intra-word elements then add
the patterns between bits of one word that a solid background cannot give.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Fault class
     - Detected
     - Reason
   * - Stuck-at 0 or 1 in a cell
     - yes
     - every cell is written and read as 0 and as 1
   * - Transition fault, up or down
     - yes
     - up(r D, w D') and the read that follows, in both directions
   * - Address-decoder fault, including two addresses that reach one word
     - yes
     - March C- reads every address after writes in both address orders
   * - Coupling between cells of different words (inversion, idempotent,
       state)
     - yes
     - March C- covers two-cell coupling in both address orders, and the solid
       background makes every bit position behave alike
   * - State coupling between two bits of one word
     - yes
     - any two bit positions of a word differ in at least one of the
       backgrounds 1 to 6, so each pair is read as 00, 11, 01 and 10
   * - Deceptive read-destructive fault (a read returns the stored value and
       then inverts the cell)
     - no
     - no element reads a word twice without a write between the reads
   * - Data-retention fault
     - no
     - the sequence has no pause, and each cell is read within about 520
       cycles of its write
   * - Pattern-sensitive faults of three or more cells
     - no
     - a march test does not target them

Each wrapper compares every read of its own macro, so a failure is reported
per macro. STATUS.BIST_FAIL has one bit for each (fold bank 0 in bit 4, fold
bank 1, synthesis bank 0, synthesis bank 1 in bit 7). A fault in one macro
sets its bit alone, and the three other macros pass. The bits are valid with
BIST_DONE and cleared at the next accepted start.

The testbench checks this table with faults placed into one word of one
macro through its own simulation model of the macro, which passes the kit's
behavioural model every access and changes the data or address at its pins.
The bist run of the bench applies one fault per BIST run, and a plus-argument
places one fault for a whole run.

A core reset during BIST
------------------------

A core reset ends BIST at any point, in the drain before A_BIST_EN rises or in
any element. The macros then follow rules M5 to M7 of `Memory access rules`_:
the sequence ends after the operation sampled at R, both enables are low from
R + 1, and A_BIST_EN stays high up to R + 1 and is low from R + 2. The
wrappers' fail flags clear with the reset. After it STATUS reads BIST_BUSY,
BIST_DONE, BIST_FAIL and BIST_REFUSED as 0, both synthesis banks are invalid,
and the fold starts with k = 0 at the first sample after the reset, as after
every core reset. Nothing of the cut run is kept. A BIST start after the reset
ends is accepted as long as the loop stays disabled, and its run starts from
operation 0 at W + 16 of its own handshake edge W. A run cut during
up(r D) can leave the macros with any mixture of the backgrounds, which the
next run's first element overwrites.

Memory access rules
===================

The four macros are single-ported, and each unit owns a bank only for a known
span of edges. These rules state what each macro samples at each rising edge
of clk, as the design does it. The testbench checks all of them at the macro
pins in every run, on the RTL and on both netlists, against its own schedule
of samples, block ends, swaps, resets and BIST starts. In the rules, t is the
acceptance edge of a sample with phase k, E a block end, S the swap count of
`Cycle-level behaviour`_, W the handshake edge of an accepted BIST start, and
R the edge at which a core reset takes effect. Bin numbers count modulo 256.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Rule
     - Subject
     - What the macro pins show
   * - M1
     - fold banks
     - Each block is folded into one fold bank, bank 0 for the first block
       after a core reset, and the bank changes at every block end. BIST does
       not change it. For each folded sample the bank samples a write of bin k
       at t + 3 and a read of bin k + 2 at t + 4. That read is left out for
       k <= 253 in the block's first period and for k >= 254 in its last
       period. Folding starts with the first sample of phase 0 after a core
       reset or after BIST, and the samples accepted before s_axis_tready falls
       for BIST are still folded. A fold bank sees no other functional access
       than these and the fit reads.
   * - M2
     - fit reads
     - After a block end E that updates, the bank the block was folded into
       samples one fit read at every edge from E + 3 to E + 2 + 256 x GROUPS
       (E + 2,050), bins 0 to 255 in order for each group. A block end that
       commits or discards the block starts no fit pass.
   * - M3
     - synthesis banks
     - One synthesis bank plays, bank 0 after a core reset, and the swap
       changes it for reads sampled at E + S and later. For every accepted
       sample the playing bank samples a read of bin k + 1 at t + 1. The
       update's synthesis pass writes bins 0 to 255 of the other bank, once
       each and in ascending order, at edges from E + 2,051 to E + S - 1. The
       playing bank is never written and the other bank never read.
   * - M4
     - one access per edge
     - A macro never samples A_WEN and A_REN together with A_MEN, and the
       schedule of M1 to M3 never gives one macro two accesses at one edge.
       Outside a block's first period every fold write of bin k comes at least
       three edges after a read of bin k in the same bank, with no write of
       bin k between them (row SR-4 of the *Design review*).
   * - M5
     - core reset
     - A macro may still sample at R an access issued before the reset. From
       R + 1 to the edge at which the reset ends, A_MEN and A_BIST_MEN are
       low on every macro, and accesses due after R for samples accepted
       earlier never happen.
   * - M6
     - BIST ownership
     - A_BIST_EN is high exactly from W + 12 to W + 10,261. While it is high
       A_MEN is low, and while it is low A_BIST_MEN is low. Both enables are
       low at the last edge that samples the old A_BIST_EN and at the first
       edge that samples the new one. A_BIST_EN has no reset of its own, so a
       core reset during BIST leaves it high up to R + 1 and low from R + 2.
       The drain of the samples accepted up to W + 2 ends with a fold read at
       W + 6 at the latest.
   * - M7
     - BIST sequence
     - Operation n of the sequence in `Memory BIST`_ (n = 0 to 10,239) is
       sampled at W + 16 + n on all four macros, with A_BIST_WEN, A_BIST_REN
       as its inverse, A_BIST_ADDR and, for a write, the background word on
       A_BIST_DIN. A core reset ends the sequence after the operation at R.
   * - M8
     - tied pins
     - A_DLY is 1 and A_BM and A_BIST_BM are all ones at every edge.
   * - M9
     - write data
     - A fold write of bin k for a sample carries the new accumulator of
       rule 2 of `Number formats and arithmetic`_ as {Q, I}. A synthesis
       write of bin k carries the update's comb sample c[k] as {Q, I}. Both
       equal the reference model's values to the bit.

STATUS.BIST_BUSY is set before the drain ends, so for a few edges after it
rises the fold still writes and reads. That is intended, since those samples
were accepted before s_axis_tready fell, and A_BIST_EN rises only after the
drain. The rules cover the functional mode. In scan shift the wrappers hold
both enables low (see `Clocks, resets and modes`_).

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 15 30 20 35

   * - Clock
     - Pin
     - Period
     - Source
   * - clk
     - ``clk``, south edge, southwest end
     - 7.518 ns (133 MHz)
     - node clock generator
   * - reg_clk
     - ``reg_clk``, beside ``clk``
     - 15.036 ns (66.5 MHz)
     - the same generator, clk divided by two

reg_clk is divided from clk by the chip's clock generator, so the host and both
copies share one register clock, and it reaches the macro on a pin of its own.
Its rising edges coincide with every other rising edge of clk, and the design
does not depend on which. The constraints declare it as a clock generated from
the clk port with a division by two, so every path between the domains is a
plain timed path without synchronizers. Such a path always has one clk period
(7.518 ns) for setup, whichever phase the divider has.

The two pins may be misaligned on the chip. We allow 0.1 ns of pin-to-pin skew
in either direction and add it as inter-clock uncertainty on every path
between clk and reg_clk, in both directions. Setup uncertainty is then 0.33 ns
and hold uncertainty 0.15 ns on those paths, against 0.23 ns and 0.05 ns within
a domain. The integration notes give the chip the same 0.1 ns as a limit.

A pulse from the register domain lasts one reg_clk cycle, two clk cycles, and
the core detects its rising edge. An event from the core to the register
domain is a level held exactly two clk cycles, which one reg_clk edge sees
whatever the phase, or a held level.

Both resets pass ``oshun_reset_sync``, two flops on their own clock with no
asynchronous clear, so assertion and release are both synchronous. The
synchronized reset then clears the flops of its domain through their
asynchronous clear, all on one edge. An asynchronous assertion of rst_n would
be unsafe. The planner writes the master line list through core flops that the
register domain samples, and a reset arriving between clock edges would clear
the write enable, index and data at slightly different times inside the setup
window of the register flops, which could then store a wrong entry or go
metastable. With the assertion synchronized to clk, those flops clear on one
clk edge, which the register domain sees as a clean write or no write.
reg_rst_n is synchronized on reg_clk for the same reason in the other
direction. At ``oshun_cpd_lp`` and ``oshun_cpd_fast`` the core reset passes
``oshun_core_reset_sync`` instead, four flops on clk, whose second to fourth
stages also tell the register port of a core reset two edges before it takes
effect (see `Commit and core reset repair`_).

test_mode selects the raw pins instead. With test_mode high, as in scan test,
rst_n clears the core and reg_rst_n the register domain as soon as the pin
falls, with no clock edge, and each reset ends as soon as its pin rises.
Everything else that the interface document gives for a reset holds, and only
the delays from the pin change. test_mode drives nothing but the two reset
multiplexers, since scan_en alone drives the clock gates' test enables and the
wrappers' hold of the memory enables. It may change only while both reset pins
have held one level for at least as many edges of their own clocks as their
synchronizers have stages: two for reg_rst_n, and for rst_n four at
``oshun_cpd_lp`` and ``oshun_cpd_fast`` and two at the earlier levels. Each
synchronizer then already shows its pin, so the change moves no internal reset
and no port, in either mode. In functional use test_mode must be low, because
with it high a reset's release is not synchronized to its clock, and the
macro's timing is signed off with test_mode low. With test_mode high, holding
both pins low clears the macro as a functional reset does, which the chip's
test program can use before capture.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Use
   * - func
     - 133 MHz operation, memory BIST included. scan_en and test_mode are low.
   * - shift
     - scan shift, with both clock pins driven at 25 MHz (40 ns) in phase and
       scan_en and test_mode high

The design has full scan in eight chains. The kit has no flip-flop without a
reset, so every flop is replaced by its scan version. Chains never mix the two
clock domains, and the shift time follows the longest chain, so the target is
that no chain is more than 10% longer than the mean. With 6,374 flops the mean
is 797. The register domain holds 1,268 of them, so two chains of 634 take it
and six chains of 851 the core, 6.8% over the mean. Equal lengths would need
a chain to cross from reg_clk to clk flops through a lockup latch, which the
10% target does not call for. The SRAMs are not in the chains, and their
wrappers keep both memory enables low while scan_en is high.

Release 1.2 adds five flops, 6,379 in all, and the mean stays at 797. The ECO
puts the four new core flops on chain 0, now 855 flops, and the new
register-domain flop on chain 6, now 635. Chains 1 to 5 keep 851 and chain 7
keeps 634, so the longest chain is 7.2% over the mean. These lengths come from
the ECO run described in `Cells and area`_.

Clock gates (``oshun_clock_gate`` around sg13g2_slgcp_1, whose test enable takes
scan_en) stop the lanes and the update sequencer between updates. Further gates
stop the line slots and amplitudes in the lanes between loads and steps, and
every carrier and line register between writes, one gate for each written
byte. In shift every gate is open.

Sizes and margins
=================

Figures marked as estimates come from the unit estimates and the kit's
library tables, not from a run. The SRAM figures are from the kit's Liberty
models of the two macros at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -55 C for the SRAMs and -40 C for the cells).

Cells and area
--------------

The plan's units summed to 32,200 cells, and about 1,000 hold buffers at the
SRAM pins came on top (see `Hold into the SRAMs`_), so about 33,200 placed
cells were planned. The frozen RTL synthesizes to 43,496 cells, and the
layout places 52,411 after scan, the clock tree and repair (first whole
sign-off run). The table compares the plan with the synthesized netlist,
whose units are counted by the floorplan's own assignment of cells to
regions.

.. list-table:: Planned and synthesized size
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Planned
     - Synthesized
     - Ratio
   * - lane, each of four
     - 5,000 cells
     - 6,800 to 6,900 cells
     - 1.37
   * - register port, planner, BIST and reset synchronizers
     - 8,800 cells
     - 9,127 cells
     - 1.04
   * - flip-flops, whole design
     - 4,800
     - 6,374
     - 1.33
   * - standard-cell area with scan flops
     - 612,000 um2
     - 765,677 um2
     - 1.25

The lanes make the difference. Each holds about 820 flip-flops, against the
420 that the plan assumed (35% of 4,800 over four lanes). Its eight line
slots alone take 328 of them, for each line's bin, valid flag and 16-bit I
and Q amplitude, and the multiplier, product and 38-bit correlation
registers take most of the rest. Reading a slot for the running line needs
an eight-way select over those 41 bits, and the operand selects of the
shared multipliers come on top, so each lane has about 930 AND-OR-invert
cells where the plan counted none. The lane count stays at four, since the
update latency of 4,224 cycles fixes it: three lanes would take 5,760.

The macros take 2 x 596.48 x 118.78 + 2 x 416.64 x 118.78 um2 = 240,677 um2.
The outline was fixed at RTL freeze from the synthesized netlist, with every
flop counted as its scan twin: 673,157 um2 of cells, 92,520 um2 more for the
scan flops and the macros make 1,006,354 um2, which at 46% needs a core of
2,187,726 um2. The margins are whole sites and rows, 15.84 um (33 sites) at
the sides and 15.12 um (4 rows) at the top and bottom. Solving a die of 1.2:1
around that core and rounding its sides to sites and rows gives a core of
1,622.88 x 1,349.46 um (2,190,012 um2, 45.95% utilization) and a die of
1,654.56 x 1,379.70 um (2,282,796 um2). The flow's settings hold these
values, and the floorplan check fails if the die moves.

The figures above describe the frozen release 1.1. Release 1.2 adds the clip
flag as an ECO on the routed 1.1 database. Its patched RTL synthesizes to 43,277
cells with 6,379 flip-flops, five more than 1.1. One is the CLIP_CLEAR
pulse register in ``oshun_regs`` on reg_clk, and four sit in ``oshun_stream`` on
clk (residual_clip, crossing_clip, clip_flag and clear_seen). The ECO adds 550
cells to the layout and removes 288, the old read paths of bits 0, 1 and 12 of
s_axil_rdata, which the new ID and the flag change.

.. list-table:: Cells added by the release 1.2 ECO
   :header-rows: 1
   :widths: 70 30

   * - Kind
     - Cells
   * - logic cells copied from the patched netlist
     - 459
   * - registers
     - 5
   * - repair buffers
     - 82
   * - hold buffers
     - 4
   * - total
     - 550

These release 1.2 figures, and the chain lengths in `Clocks, resets and
modes`_, come from the ECO of the release sign-off run (record r12_eco1).

SRAM read path
--------------

Clock to A_DOUT is 5.26 ns at the slow corner against a 7.518 ns period. Less
the 0.23 ns uncertainty, about 2.0 ns remain for the wire and the setup of the
capturing register, which is enough only for a register next to the macro.
Every A_DOUT is therefore registered in its wrapper beside the macro, and no
path goes from A_DOUT to an SRAM input in one cycle. The fold adds in the cycle
after that register, and the playback subtraction likewise.

Hold into the SRAMs
-------------------

At the slow corner the macros need about 1.1 ns of hold on A_DIN (0.91 ns on
the 256x32 macro) and 0.85 ns on A_ADDR, and 0.42 ns on A_DIN at the fast corner,
against a clock-to-Q of 0.3 to 0.4 ns for the wrapper registers. We handle it in
two ways. Every SRAM clock pin arrives no later than its wrapper registers,
which reduces the hold need and also adds margin to the read path. The rest is
repaired with delay cells. With sg13g2_dlygate4sd3_1 at about 0.55 ns (slow)
and 0.25 ns (fast), a pin needs two or three of them. The functional and BIST
data and address pins of the four macros come to 384, so we budget about 1,000
hold buffers, placed within about 50 um of the pin edges (estimate).

Port paths
----------

Port budgets count from the mean clock arrival at the registers, so the clock
insertion delay does not eat into them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - External
     - Uncertainty
     - Left inside
   * - sample input to first register
     - 2.7 ns
     - 0.23 ns
     - 4.59 ns
   * - register to s_axis_tready
     - 2.7 ns
     - 0.23 ns
     - 4.59 ns
   * - register to residual output
     - 3.4 ns
     - 0.23 ns
     - 3.89 ns
   * - AXI4-Lite, either direction
     - 7.5 ns
     - 0.23 ns
     - 7.31 ns
   * - clk to reg_clk, either direction
     -
     - 0.33 ns
     - 7.19 ns

The residual leaves from registers near the north channel, and buffers carry
the bus to the east pins.

Clock insertion
---------------

The clock pin is at the southwest corner, and most flip-flops sit in the lanes,
whose centre is about 940 um east and 630 um north of it. The estimate below
assumes a trunk of buffers from the pin to the centre before the tree
branches. Over 1.6 mm a 0.8 um Metal5 wire has about 200 ohm and 0.25 pF, an RC
delay of about 25 ps, so the trunk costs only its two or three buffers.

.. list-table:: Insertion delay at the slow corner (estimate)
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Stages
     - ns
   * - trunk buffers (sg13g2_buf_16, about 0.18 ns each)
     - 3
     - 0.55
   * - clock gate (sg13g2_slgcp_1)
     - 1
     - 0.26
   * - tree levels at fanout 8 for about 4,800 sinks
     - 5
     - 0.90
   * - wire and slew allowance
     -
     - 0.30
   * - total, against the limit of 2.7 ns
     -
     - 2.0

Both trees are built to one target insertion delay, so the skew over all
registers of both clocks stays within 0.6 ns.

The routed trees differ from this estimate in three ways, each found from a
run (runs/r06_clock_tree_and_route.rst). The placement regions are removed
before the tree is built, because the legalizer otherwise pushes every tree
buffer out of the regions and away from its sinks. The register clock's tree
is short, since its flops sit beside the pin, so a chain of buffers at the
reg_clk pin brings its mean latency to that of clk. And the SRAM clock pins are
built about 0.8 ns ahead of their wrapper registers, which leaves most of the
SRAM input hold to the tree instead of to hold buffers. A trunk on Metal4 and
Metal5 with a double-width rule changed insertion by under 15 ps, because the
tree's delay lies in its buffers, so the flow does not use one.

Update latency
--------------

The update takes two passes of 256 x GROUPS cycles and a fixed tail, and the
swap comes at S = 2 x 256 x ceil(32 / LANES) + 64, which is 4,160 at four
lanes. The requirements allow 2 x 256 x ceil(32 / LANES) + 128 = 4,224 cycles
from the last sample of a block written into the fold bank to the first output
that uses the new comb. We count from the acceptance of that sample, three
cycles before its write, which is the stricter reading. The remaining 64 cycles
cover the tail after the swap:

#. The last sample is accepted at t_last, and its fold write is at
   E = t_last + 3.
#. The new bank serves reads sampled at edges >= E + S, so the first sample
   using it is the one after an acceptance at or after t_last + S + 2.
#. That acceptance comes at most g - 1 cycles later, where g is the longest gap,
   and the next sample at most g cycles after it.
#. Its output beat appears three edges after it is accepted.

The first output that uses the new comb therefore appears at most
S + 4 + 2g cycles after t_last. That is S + 8 = 4,168 cycles with every gap two
cycles and S + 10 = 4,170 with gaps of two and three, 54 cycles inside the
limit. At slower sample rates the tail grows with the gap, because the loop
waits for samples.

Lane count
----------

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - LANES
     - GROUPS
     - Update limit (cycles)
     - Swap count S
   * - 3
     - 11
     - 5,760
     - 5,696
   * - 4
     - 8
     - 4,224
     - 4,160
   * - 5
     - 7
     - 3,712
     - 3,648

The requirements accept three to five lanes, but the tracking loop fixes the
update at 4,224 cycles, and three lanes need 5,760. LANES is therefore 4 or 5,
whichever comes nearer 32,000 cells at the first synthesis.

Stable range of step_shift
--------------------------

For one line with an amplitude error e (in input LSB), a folded block of B
periods gives a correlation of 256 x 2047 x B x e / 2^fold_shift, and the
amplitude moves by that shifted right by step_shift. The comb follows the
amplitude with a factor 2047 / 2^15, so one update removes the fraction

   g = 256 x 2047^2 x B / 2^(15 + fold_shift + step_shift),

about B x 2^(15 - fold_shift - step_shift). Because folding is continuous, a
share rho of each block is folded against the comb from two updates back, and
the error follows e[j] = (1 - g (1 - rho)) e[j-1] - g rho e[j-2]. This is
stable when g rho < 1 and g (1 - 2 rho) < 2. The share is
rho = 0.489 at B = 16 and 0.031 at B = 256 at 64 MS/s, and 0.508 at B = 16 when
every gap is two cycles.

We recommend fold_shift = log2(B) - 4, rounded up, which keeps the folded
sample within 16 bits for any residual (0 at B = 16, 4 at B = 256). Then
g is about 2^(19 - step_shift) at every B:

* The usable range is step_shift >= 19, or in general
  fold_shift + step_shift >= log2(B) + 15.
* At step_shift = 18 (g = 2) the loop still converges at B = 256, but at
  B = 16 it is marginal and diverges when every gap is two cycles.
* The recommended value is step_shift = 20 (g = 0.5), which halves the error
  at each update at both ends of the B range. The reset value 21 (g = 0.25)
  gives a factor of about 0.70 per update.

These figures were produced by the reference model's convergence script, which
runs both the recurrence and the bit-exact model with two lines on bins 140
(300 LSB) and 152 (120 LSB) and 4 LSB of noise, at 64 MS/s with gaps of two and
three cycles (``python3 model/convergence.py``, about one minute):

.. list-table:: Error of the bin-140 line per update, bit-exact model
   :header-rows: 1
   :widths: 10 10 14 14 52

   * - B
     - step_shift
     - Recurrence radius
     - Measured ratio
     - Error (LSB) after updates 0 to 6
   * - 16
     - 18
     - 0.988
     - 0.976 (marginal)
     - 300, 299, 287, 298, 274, 297, 261
   * - 16
     - 19
     - 0.699
     - 0.695
     - 300, 0.25, 146, 72, 36, 53, 8.0
   * - 16
     - 20
     - 0.494
     - 0.493
     - 300, 150, 38, 7.9, 15, 9.5, 3.5
   * - 16
     - 21
     - 0.697
     - 0.700
     - 300, 225, 160, 112, 78, 55, 38
   * - 256
     - 18
     - 0.867
     - 0.889
     - 300, 299, 262, 227, 197, 171, 148
   * - 256
     - 20
     - 0.484
     - 0.487
     - 300, 150, 73, 35, 17, 8.3, 4.0
   * - 256
     - 21
     - 0.748
     - 0.748
     - 300, 225, 168, 126, 94, 70, 53

With every gap two cycles, B = 16 and step_shift = 18 give a measured ratio of
1.014, so that setting diverges. The rounded step leaves a dead zone of
2^(step_shift - 1 + fold_shift) / (256 x 2047 x B) LSB, 0.063 LSB at the
recommended setting. A testbench run at B = 16 and step_shift = 20 should see
the error of a line fall by about half at each update, down to that floor.

Floorplan
=========

The data enter on the west, fold on the north, fit and synthesize in the centre
and play back from the south, and the floorplan follows that path. The layout
scripts find every object by query and derive the positions below from the
outline. Coordinates are in um from the southwest corner of the core.

Outline
-------

The die is 1,654.56 x 1,379.70 um and the core 1,622.88 x 1,349.46 um, 1.2:1
at 46% starting utilization, fixed at RTL freeze (derivation in `Cells and
area`_).

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 25 35 15 25

   * - Instance
     - Macro
     - Orientation
     - Place
   * - fold banks 0 and 1
     - RM_IHPSG13_1P_256x48_c2_bm_bist (596.48 x 118.78 um)
     - R0
     - side by side against the north core edge, centred
   * - synthesis banks 0 and 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist (416.64 x 118.78 um)
     - MX
     - side by side against the south core edge, ending at its east end

The SRAM pins lie along one long side of the macro. The fold banks in R0 face
their pins south into the die, and the synthesis banks are flipped (MX) so that
their pins face north. Each pair has a 40 um channel between its banks. The
synthesis banks then take 873 um, more than the eastern half of the core, and
start at x = 748.80 um. The western part of the south edge, at
least 580 um, stays free for the register port, scan and clock pins. The fold
read-modify-write logic sits under the fold banks.

Pins
----

Every signal pin has a fixed place, because the chip places the macro from
its views and routes to the pins without opening it. The pin plan
(flow/pin_plan.txt, written by flow/pin_plan.tcl) gives each pin its edge,
layer and centre, the floorplan places exactly those, and the floorplan check
fails on any pin off the plan. The pin placer is not used.

Each interface is one group with its bits in ascending order at a pitch of
3.36 um. That pitch is 7 tracks of 0.48 um and 8 tracks of 0.42 um. The macro
has Metal2 tracks every 0.48 um and Metal3 tracks every 0.42 um, while the
kit's own track file uses the opposite pitches, so a pin stays on a track in
either grid once the chip puts the macro's origin on a multiple of 3.36 um.
Each pin is 0.2 um wide, the least width of its layer, and reaches 0.72 um
into the die, which gives it the least metal area. Positions are pin centres
along the edge, from the lower left corner of the macro.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Pins, in order
     - Layer
     - Centres
   * - west
     - s_axis_tvalid, s_axis_tready, s_axis_tdata[0] to [23], from south to
       north
     - Metal3
     - y = 147.84 to 231.84 um
   * - east
     - m_axis_tvalid, m_axis_tdata[0] to [23], from south to north
     - Metal3
     - y = 1,135.68 to 1,216.32 um
   * - south
     - clk, reg_clk, rst_n, reg_rst_n, 10.08 um apart
     - Metal2
     - x = 26.88 to 57.12 um
   * - south
     - register port by AXI channel: s_axil_awvalid, awready, awaddr[0] to
       [11], then wvalid, wready, wdata[0] to [31], wstrb[0] to [3], then
       bvalid, bready, bresp[0] and [1], then arvalid, arready, araddr[0] to
       [11], then rvalid, rready, rdata[0] to [31], rresp[0] and [1]
     - Metal2
     - x = 90.72 to 443.52 um
   * - south
     - scan_en, test_mode, scan_in[0] to [7], scan_out[0] to [7]
     - Metal2
     - x = 453.60 to 510.72 um
   * - north
     - none, the edge abuts the demodulators' SRAMs
     -
     -

The positions follow the data flow and the placement of release 1.0. There
the registers that take the samples sat between y = 160 and 215 um, beside
the read port of the synthesis banks, so the sample pins are centred on that
height and their paths run straight east. The registers that drive the
residual sat near the north channel between y = 1,150 and 1,230 um, so the
residual pins sit at that height on the east edge, below the fold banks. The
clock and reset pins stay at the southwest end beside the node's clock
generator, as in 1.0. The register port follows them under the southwest
group, whose register port logic lay between x = 100 and 580 um, and the test
pins come last, well west of the synthesis banks at x = 748.80 um.

Regions
-------

The lanes sit in four quadrants around the reduction tree, 30 um apart, held
between the two macro rows. The lane block is shifted about 200 um east of the
centre. Its quadrants are 453.6 um square and fill x = 610.0 to 1,547.2 um
and y = 208.0 to 1,145.2 um, centred on x = 1,078.6 um. The folded sample comes down from the fold banks
and is registered again at the entrance of each lane, and each lane registers
its products at the edge that faces the tree, so no lane bus runs more than
about 300 um (estimate).

The register port, planner, BIST controller and reset synchronizers form the
southwest group beside their pins and the clock pins. Its region runs from the
west core edge to x = 580 um and up to y = 778.7 um, sized at 46% for its
9,127 cells (451,700 um2), which is why the lanes move east. The stream unit runs along the west side between the input
pins, the read port of the synthesis banks and the fold banks. The residual
crosses to the east pins as a registered bus along the north, clear of the
centre.

Channels and blockages
----------------------

Routing, not cell area, is expected to set closure around the tree, where the
product buses of the lanes and the broadcast folded sample meet. Rows stop
5 um short of every macro. The 40 um channels between the banks of a pair
carry their pin wiring and the grid and get soft blockages, so only buffers
are placed there. The strips along the SRAM pin edges keep room for the wrapper
registers, the BIST expansion and compare, and the hold buffers.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1, Metal5 and TopMetal1, and
TopMetal2 belongs to the chip. The Metal1 rails, 0.44 um wide along every row,
rise through via stacks straight to vertical TopMetal1 straps 2.2 um wide every
75.6 um, which are the supply pins of the macro. There are no Metal5 straps
over the core, because Metal5 runs along the rails and a strap there would
only cut off the rails beneath it. Metal5 straps 2.2 um wide every 25.2 um
lie only over the SRAMs, where they cross the upright Metal4 supply bars of
the macros (VDD!, VDDARRAY! and VSS!) and join them to the TopMetal1 straps.
VDD! and VDDARRAY! both connect to VDD. The grid frees no Metal5 for signals.

The static IR drop must stay within 3% on each rail. We compute it with feeds
only where the chip's TopMetal2 straps are assumed to cross the TopMetal1
straps of the same net, at the 100 um pitch that the integration notes state.
At the frozen outline the worse rail drops 0.065% at the workload's activity
(release 1.3 sign-off) and 1.25% at the flow's default activity (the flow's
own power stage). The drop of the chip's own grid adds to the macro's, so the
chip keeps its share separately. The layout is filled to the kit's density
rules, because the chip team places the macro without opening it.

Compact derivative
==================

The compact derivative, ``oshun_cpd_compact``, is a third level beside
``oshun_cpd`` and ``oshun_cpd_eco1``. It is the release 1.2 design, the frozen
RTL with the release 1.2 patch (clip flag, ID 0x4F530002) and the patched
testbench, in a smaller outline. It is built from RTL through the same flow
and scripts, with its own settings (flow/compact_settings.tcl, read over
flow/settings.tcl) in a build folder of its own. The chip places the macro
twice, so the smaller outline gives back about 1 mm2 of the chip,
2 x (2,282,796 - 1,755,759) um2 = 1,054,074 um2.

Release 2.2 lays the derivative out again with spare cells as revision B, on
the same RTL, outline, pin plan and regions, and adds a fourth level,
``oshun_cpd_compact_eco2``, which fixes MR-3 on revision B's routed database
as a metal-only ECO (see `Core reset flag`_). Only that level changes the
behaviour at the ports.

The outline is the one requirement that changes. The 46% starting utilization
that the requirements fix at RTL freeze stays with ``oshun_cpd`` and
``oshun_cpd_eco1``. The derivative's own limits replace it with 60% and hold a
goal of at most 1,763,000 um2 for the die area. Every other limit and target,
the clocks, the modes, the port names and the port budgets are those of the
frozen level. The floorplan check holds each level to its own outline and
utilization.

Compact outline
---------------

We derive the outline as in `Cells and area`_, but from the patched netlist.
Its 671,170 um2 of standard cells, 92,592 um2 more for the scan flops and
240,677 um2 of macros make 1,004,439 um2, which at 60% needs a core of
1,674,065 um2. The margins stay at 15.84 um (33 sites) on the sides and
15.12 um (4 rows) at the top and bottom. Solving a die of 1.2:1 around that
core and rounding the core's sides to whole sites and rows gives this outline:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Outline
     - Frozen level
     - Compact derivative
   * - core
     - 1,622.88 x 1,349.46 um (2,190,012 um2, 45.95%)
     - 1,419.84 x 1,179.36 um, 2,958 sites by 312 rows (1,674,503 um2, 59.98%)
   * - die
     - 1,654.56 x 1,379.70 um (2,282,796 um2)
     - 1,451.52 x 1,209.60 um (1,755,759 um2)

The compact die is exactly 1.2:1, 23.1% smaller than the frozen die and under
the goal. The goal is the area of our first estimate, a die of 1,452.96 x
1,213.38 um, which came from the frozen netlist (1,006,354 um2). The patched
netlist is a little smaller and gives the outline above.

Compact macros
--------------

The macros keep the orientations of `Macros`_. Places are lower left corners
in um from the lower left corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Instances
     - Orientation
     - Place
     - Row
   * - fold banks
     - R0
     - x = 108.00 and 744.48, y = 1,075.70
     - against the north core edge, centred
   * - synthesis banks
     - MX
     - x = 561.60 and 1,018.24, y = 15.12
     - against the south core edge, ending at its east end

The fold row, two banks and the 40 um channel, takes 1,232.96 um of the
1,419.84 um core width. West of the synthesis banks the south edge keeps the
clock, register-port and scan pins, which end at x = 510.72 um.

Compact regions
---------------

The frozen regions do not fit the smaller core, so the floorplan script
derives them again from their own cell areas with the derivative's settings.
Boxes are in um from the lower left corner of the die, and a density is the
cell area of a region over its box.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Region
     - Box (lower left to upper right)
     - Cells
     - Density
   * - southwest
     - 15.8, 15.1 to 415.8, 880.7
     - 9,095
     - 60%
   * - lane 0
     - 452.8, 619.8 to 910.8, 1,039.4
     - 6,871
     - 58%
   * - lane 1
     - 940.8, 619.8 to 1,398.7, 1,039.4
     - 6,765
     - 56%
   * - lane 2
     - 452.8, 170.2 to 910.8, 589.8
     - 6,787
     - 56%
   * - lane 3
     - 940.8, 170.2 to 1,398.7, 589.8
     - 6,804
     - 57%
   * - wrapper strips, one at each bank's pin edge
     - y = 138.9 to 169.1 (synthesis banks) and 1,040.5 to 1,070.7 (fold
       banks)
     - 265 to 382 each
     - 44% to 48%

The southwest group is given 400 um of the south edge (southwest_width in the
settings) and sized at the starting utilization of 60%, which makes it
400 x 865.6 um. Between the wrapper strips of the two macro rows 871.4 um of
height remain (y = 169.1 to 1,040.5 um), against the 937.2 um of the frozen
square lane block. The quadrants therefore take that height less the 30 um
gap between them, halved and rounded down to whole rows (419.58 um), and
widen to 458.0 um to keep the largest lane at 58% (lane_density 0.58, against
0.55 in the frozen level). The floorplan script keeps the quadrants square
unless the rows leave less height, so the frozen level comes out as before.

The lane block is again shifted 200 um east of the core's centre and leaves
37 um channels on its west and east sides. The pocket between the southwest
region and the west end of the synthesis banks (x = 415.8 to 561.6 um, below
the lane block) is kept out of every region. It holds the stream's input
registers beside the sample pins and the read port of the synthesis banks.

Compact pin plan
----------------

The derivative keeps the edges, order, layers and pitch (3.36 um) of
`Pins`_. Its plan is written by flow/pin_plan.tcl with the argument compact
into flow/compact_pin_plan.txt, and the floorplan check holds the layout to
it. Only the residual group moves, seven pitches (23.52 um) down, because its
frozen top pin at y = 1,216.32 um lies above the compact die.

.. list-table::
   :header-rows: 1
   :widths: 10 36 10 22 22

   * - Edge
     - Pins, in order
     - Layer
     - Frozen centres
     - Compact centres
   * - east
     - m_axis_tvalid, m_axis_tdata[0] to [23], from south to north
     - Metal3
     - y = 1,135.68 to 1,216.32 um
     - y = 1,112.16 to 1,192.80 um

The group now ends below the core's top edge (y = 1,194.48 um). It stands
east of the fold row, which ends at x = 1,341.0 um, and above the lower edge
of the fold banks (y = 1,075.70 um). Every other pin keeps its frozen centre.

Routing estimate
----------------

We estimated that the derivative would use 29% to 33% of the global-route
resources on average, against 25.4% at the frozen outline. An average says
nothing about the reduction tree, where the product buses of the lanes and
the folded sample meet in a lane block that now fills the height between the
wrapper strips, so the outline was accepted only after trial global routes
on the derived floorplan. The trials and their congestion maps are in the
run record of the compact derivative, and the figures in the table of that
record are those of the accepted layout.

Spare cells
-----------

Revision B carries spare cells, so that a later fix can be made in metal
alone and the base masks stay as they are. The place stage inserts them after
global placement (flow/spares.tcl, with the settings in
flow/compact_settings.tcl). They stand in groups, each a cluster 30 um wide
whose cells are placed FIRM on legal sites:

.. list-table::
   :header-rows: 1
   :widths: 42 16 42

   * - Cell
     - Per group
     - Connection
   * - inverter (inv_1)
     - 2
     - inputs tied, output open
   * - nand2_1, nor2_1, and2_1, or2_1, a21oi_1, mux2_1, xor2_1
     - 1 each
     - inputs tied, output open
   * - antenna diode (antennanp)
     - 1
     - unconnected
   * - tie-low (tielo), tie-high (tiehi)
     - 2 and 1
     - drive the tied inputs of the group, each tie net within the fanout
       limit of 8
   * - scan flop (sdfrbpq_1) on clk
     - 1
     - as below
   * - scan flop (sdfrbpq_1) on reg_clk
     - 1, in the southwest group only
     - as below

A group thus has 14 cells, or 15 in the southwest group. The gates and tie
cells are dont_touch, so that no later stage removes or resizes them.

Groups stand on a grid with a pitch of 210 um over the standard-cell area and
180 um over the southwest group. The southwest group holds the register port,
the planner and the BIST controller, where a fix of the register map or of a
start will land, so it gets the finer grid, and only its groups carry a
reg_clk flop. One more group stands in the middle of each macro's wrapper
strip. A grid point within 15 um of a macro gets no group. Nor does any point
in the box x, y = 300 to 510 um, east of the southwest group, which was the
global-route hot spot of release 2.0 (first-pass overflow at x = 302 to
504 um and y = 302 to 504 um), because a group adds ties and pins to its
crowded vertical tracks. In revision B's global route the first pass
overflowed by 37 tracks in those tiles, against 64 in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Region
     - Groups
     - Note
   * - southwest
     - 10
     - 180 um grid, a reg_clk flop in each
   * - lane 0 and lane 2
     - 4 each
     -
   * - lane 1 and lane 3
     - 6 each
     -
   * - wrapper strips
     - 1 each, 4 in all
     - in the middle of the strip
   * - outside the regions
     - 4
     - the stream pocket west of the synthesis banks, two above the
       southwest group, one east of the fold row
   * - total
     - 38
     -

The place stage's spare report gives 542 spare cells, 1.11% of the 48,820
placed cells, and 7,323 um2, 0.90% of the 813,722 um2 of placed cell area.
The starting utilization of 60% is taken from the netlist and does not
change. The final stage's area report gives a design area of 1,101,083 um2,
65.8% of the 1,674,500 um2 core, against 1,093,760 um2 (65.3%) without the
spares. At the typical corner the spares leak 82.7 nW of the 15.47 uW
leakage of the standard cells (0.53%), from the kit's typical Liberty.

Spare flops
-----------

A spare flop is a scan flop like every other, so the scan checks and the
chain balance count it. Of the 48, 38 are on clk and 10 on reg_clk. Each has
its CLK pin on its domain's clock net, and the clock tree is built to it.
RESET_B takes the domain's reset, SCE takes scan_en and D is tied low. The
place stage builds the reset and scan-enable fanout trees again over all
their sinks, and links each spare flop into the chain of its own clock next
to the nearest flop on that chain. The place stage's chain report then gives
six clk chains of 854 to 861 flops and two reg_clk chains of 638 and 641, the
longest 7.2% over the mean, within the 10% target of `Clocks, resets and
modes`_.

A later metal-only change uses a spare by moving its inputs from the tie nets
to the signals it needs and by wiring its output. Only connections change. A
spare flop that is put to use changes only its D, and keeps its clock, reset,
scan enable and place on its chain, so the chains of revision B stand.

Grid, clock and views
---------------------

The grid has the structure described in `Power grid`_. Its static IR drop is
reported against 3% per rail at the workload's activity in sign-off and at
the flow's default activity in the flow's power stage. The clock pin stays at
the southwest corner, and the trunk from it to the lanes is shorter than at
the frozen outline. Insertion delay of at most 2.7 ns and skew of at most
0.6 ns hold over both clocks, as for the frozen level.

The derivative's views are built by make in its build folder. They are the
filled GDS, the LEF with pin windows and antenna data, the Liberty models at
the slow and fast corners, the netlist, the SPEF, the chip's SDC and the pin
list. The text views among them (the LEF, both Liberty models, the SDC and the
pin list) are committed in views/compact/, and the rest are built only. From
release 2.2 they are built from the final database of
``oshun_cpd_compact_eco2``.

Metal-only ECO
--------------

An ECO on revision B changes wires, vias and metal fill only. No cell is
added, moved, removed or resized. The change is mapped by hand onto spare
cells and existing nets, and only the nets whose pins change are routed
again. Each of them is routed alone in Metal1 to Metal3, in a scratch copy of
the database where every other net is held as special wiring, and its wiring
is then spliced into the edited database. In the scratch copy the clock wires
are held 0.6 um wider, except within 2 um of the changed pins, to keep the
new wires' coupling off the clock trees. Metal4, Metal5, TopMetal1 and the
vias above Metal3 never change, so the clock trunks and the grid stay those
of revision B.

The old wiring of a changed net is removed, and its new wiring stays below
Metal4, so a net whose existing wiring reaches Metal4 or above cannot be
wired again. The edit stage checks every changed net for this. Such a signal
is taken from a copy of it whose wiring stays low, or the register that
drives it is copied into a spare flop. The ECO of release 2.2 copies
read_target[1], whose own wiring climbs to Metal5, into a spare reg_clk flop.
A copied register can power up apart from its original and has no single
partner in the RTL. The sign-off's equiv check, which compares the designs
from matching start states, proves such an ECO equal to the resynthesised
RTL, while the project's own proof stayed undecided on it.

Antennas are repaired with the groups' unconnected diodes or with layer jumps
within Metal1 to Metal3, never with a new cell. Metal fill is drawn again on
Metal1 to Metal3 only, and every other layer keeps revision B's fill. The
project's per-layer comparison of the two GDS then lists the masks that
changed.

The ECO of release 2.2 uses 12 spares in groups 25 and 27 of the southwest
group and routes 27 nets again. It has no router violation on those nets, no
DRC and no antenna violation, so no diode was needed, and the timing in the
flow's final report is that of revision B (setup +0.878 ns at the slow
corner, hold +0.300 ns slow and +0.130 ns fast). The per-layer comparison
finds Metal1, Via1, Metal2, Via2 and Metal3 changed, drawing and fill, and
the base layers and Metal4 upward equal.

Low-power derivative
====================

The chip places the macro twice in a fiber node outdoors, where the node must
supply every milliwatt and shed it as heat. Release 2.3 therefore adds a fifth
level, ``oshun_cpd_lp``, which behaves as the release 2.2 layout and draws
less power. Its locked limits are the compact derivative's with one goal
added, at most 33.2 mW at the bench's workload, against the 36.918 mW of
``oshun_cpd_compact_eco2``. Power here is always sign-off's power check at the
typical corner in the functional mode over the whole workload run, with the
macros' own Liberty models.

The level is built from RTL. Its sources are the frozen RTL with the release
1.2 patches, the release 2.2 patch (eco/mr3/rtl.patch) and a third patch with
the power changes (eco/lp/rtl.patch), so MR-3 is fixed in RTL here and every
spare cell stays free. flow/lp.mk runs the frozen flow's stages in a build
folder of its own (``make lp-src``, ``make lp-route``, ``make lp-signoff``),
and flow/lp_settings.tcl reads the compact derivative's settings before its
own. Four things change, none of them visible at the ports:

* 24 clock gates in the RTL stop registers on the cycles on which they do not
  load (`Power clock gates`_).
* The clock gates stand at the centroid of their sinks, and the tree is built
  from smaller buffers (`Clock tree for power`_).
* The spare flops hang on clock gates of their own, which stay closed in the
  functional mode (`Spare clock gates`_).
* The repair stage sizes cells down where setup slack allows (`Power recovery
  by sizing`_).

Everything else is exactly as in release 2.2. The power changes keep the
ports of ``oshun_cpd_compact_eco2`` cycle for cycle, every register keeps its
next-state function, and every SRAM access is made at the same edge with the
same address and data. The update latency, BIST and ID (0x4F530003) do not
change with them, since software sees no difference. The outline, the pin
plan (flow/compact_pin_plan.txt), the regions and the spare plan are revision
B's. Release 2.5 then adds the repair of `Commit and core reset repair`_ as a
fourth patch (eco/commit_reset/rtl.patch), which changes the commit's
acknowledge, the core reset's edges and the core-side transfers around it,
and nothing else at the ports. The bench of release 2.2 runs at this level
with that repair's bench patch, which changes only the expectations that the
repair changes, on the RTL and on both netlists.

Power clock gates
-----------------

We chose the gates from the project's power table (scripts/power_table.py),
which sums sign-off's power of every instance by unit and by class. In the
release 2.2 run the 1,875 flops on free clocks used 10.77 mW and the 4,552
behind gates 6.82 mW. A flop on the free clk costs about 5.6 uW at the
workload through its clock pin, whatever its data. The largest free-clocked
groups were the planner's two maps (241 flops and 1.377 mW each), which never
change at the workload because the planner is idle, the stream's data
registers (96 flops, 0.69 mW) and the fold's SRAM read data (96 flops,
0.637 mW).

Each gate is an ``oshun_clock_gate`` (sg13g2_slgcp_1) in front of registers
that keep their own load enable, and the gate's enable is that same load
condition. A proxy such as the sample's valid would starve BIST and the fit
pass (row LP-1 of the *Design review*). The registers' next-state functions
therefore stay those of release 2.2. The test enable takes scan_en, so every
gate is open in shift. Valid bits, BIST guard registers and enables stay on
the free clock.

The planner's maps had no load enable in release 2.2, since their next state
is ``clear ? 0 : map | set``. The patch names one, a clear or any mark in that
map. Without a clear or a mark the set is zero, so the next-state function
does not change, which the proof below confirms.

.. list-table:: Clock gates of the power patch
   :header-rows: 1
   :widths: 27 27 28 18

   * - Gate
     - Registers
     - Enable (load condition)
     - Open at the workload
   * - u_stream.u_accept_gate
     - input_phase, input_data, phase, play_addr
     - accept, the s_axis handshake
     - 47.9%
   * - u_stream.u_residual_gate
     - residual_phase, residual_data
     - input_valid
     - 47.9%
   * - u_stream.u_crossing_gate
     - crossing_data
     - residual_valid
     - 47.9%
   * - u_stream.u_output_gate
     - m_axis_tdata
     - crossing_valid
     - 47.9%
   * - u_fold.u_read_ahead_gate
     - read_pending_addr, read_pending_bank
     - read_ahead
     - 44.8%
   * - u_fold.g_slot[0] and [1].u_buffer_gate
     - read_buffer of that slot
     - read_fresh, with read_fresh_slot equal to the slot
     - 22.4% each
   * - u_fold.u_sum_gate
     - sum, operand_slot
     - residual_valid
     - 47.9%
   * - u_fold.g_bank[0] and [1].u_address_gate
     - bank_addr of that bank
     - a write, read or fit load of that bank
     - 57.9% and 52.8%
   * - u_fold.u_folded_gate
     - folded_re, folded_im, folded_first, folded_last, folded_group
     - fit_fresh
     - 18.1%
   * - u_fold.g_bank[0] and [1].u_sram.u_rdata_gate
     - rdata of the fold wrappers
     - read_sampled, a read from the fold, the sequencer or BIST
     - 31.7% and 31.2%
   * - u_comb.g_bank[0] and [1].u_sram.u_rdata_gate
     - rdata of the synthesis wrappers
     - read_sampled, a read from the playback or BIST
     - 32.4% and 15.5%
   * - u_comb.u_acc_gate
     - acc_re, acc_im
     - tree_valid
     - 18.1%
   * - u_planner.u_walk_gate
     - first, second, third
     - a start in IDLE, or walking
     - 0% (66.1% in the planner run)
   * - u_planner.u_second_map_gate
     - second_map (241 flops)
     - a clear, or a mark in that map
     - 0% (20.5%)
   * - u_planner.u_third_map_gate
     - third_map (241 flops)
     - a clear, or a mark in that map
     - 0% (9.4%)
   * - u_planner.u_list_gate
     - plan_write_index, plan_write_entry
     - launch
     - 0% (0.05%)
   * - g_lane[0] to [3].u_lane.u_corr_gate
     - corr_re, corr_im
     - sum_tag.fit
     - 18.1% each

A gate's share is the share of the workload's clk cycles on which it passes
an edge, from the activity check, and for the planner's gates also of the
planner run. The correlation gates sit below each lane's own gate, on
lane_clk.

Power at the workload
---------------------

The level's first layout, with the power patch and the spare gates, drew
30.898 mW in sign-off's power check. The final layout adds the clock tree
built for power, sizing and the repairs that its first full sign-off asked
for (a balanced reset tree and local ties, see the release 2.3 run record),
and draws 30.321 mW. The tables give both by class and by unit as the
project's power table (scripts/power_table.py) sums them. Most of the gain
lies in the sequential class, the clock pins of the flops that are now gated.

.. list-table:: Power by class, mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 2.2
     - First layout
     - Final layout
   * - clock network
     - 8.080
     - 6.941
     - 6.497
   * - sequential
     - 17.586
     - 12.492
     - 12.493
   * - combinational
     - 6.763
     - 6.982
     - 6.846
   * - macro
     - 4.490
     - 4.482
     - 4.484
   * - total
     - 36.918
     - 30.898
     - 30.321

.. list-table:: Change from release 2.2 by unit, mW
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - First layout
     - Final layout
   * - planner
     - -2.928
     - -2.933
   * - clk tree
     - -1.092
     - -1.301
   * - fold
     - -0.789
     - -0.790
   * - comb
     - -0.465
     - -0.475
   * - stream
     - -0.350
     - -0.365
   * - spare cells
     - -0.338
     - -0.338
   * - lanes
     - -0.161
     - -0.249
   * - reg_clk tree
     - +0.043
     - -0.192
   * - other
     - +0.069
     - +0.053

The units that the patch leaves alone (update sequencer, register port, BIST
and the SRAM macros) change by a few microwatts and are not listed.

Clock tree for power
--------------------

After global placement every clock gate is moved to the centroid of its sinks
(flow/clock_gate_centroids.tcl), and legalization then finds the nearest free
site. The placer had left the lane gates 57 to 133 um from their sinks, so
each gated branch ran that distance on every open cycle. The tree builder then
takes its buffers from buf_8, buf_4 and buf_2, with buf_16 kept for the root,
so that the buffers load closer to the slew limit. Each gate's sinks are
clustered under it by the tree builder as before, eight at most, since the
kit's fanout limit binds the tree too. On the trial layouts the two steps
took 0.18 mW off (0.10 and 0.08 mW). Insertion and skew stay within 2.7 and
0.6 ns over both clocks (2.113 and 0.164 ns in the flow's final clock report).

Spare clock gates
-----------------

At release 2.2 the 48 spare flops and the 26 buffers that reach only them
used 0.364 mW (0.252 and 0.111 mW), though no spare is in use. The place
stage therefore puts one clock gate (sg13g2_slgcp_1) over the spare flops of
each region and clock domain (flow/spare_gates.tcl, only where the settings
set spare_clock_gates), 11 gates in all:

.. list-table::
   :header-rows: 1
   :widths: 44 26 14 16

   * - Gate
     - Region
     - Clock
     - Spare flops
   * - spare_gate_southwest_clk
     - southwest
     - clk
     - 10
   * - spare_gate_southwest_reg_clk
     - southwest
     - reg_clk
     - 10
   * - spare_gate_lane0_clk to spare_gate_lane3_clk
     - lanes 0 to 3
     - clk
     - 4, 6, 4 and 6
   * - spare_gate_u_fold_g_bank<n>_u_sram_clk and
       spare_gate_u_comb_g_bank<n>_u_sram_clk, n = 0 and 1
     - the four wrapper strips
     - clk
     - 1 each
   * - spare_gate_open_clk
     - outside the regions
     - clk
     - 4

A gate's GATE input is held low by a tie-low cell of its own
(spare_gate_<region>_<clock>_low, on the net
spare_gate_<region>_<clock>_enable), and SCE joins the scan-enable tree, so
the gate is closed in the functional mode and open in shift. GCLK drives that
region's spare flops and nothing else. Gate and tie cell stand at the centroid
of the flops and are dont_touch, and the clock tree builder builds each gate's
branch. The place stage lists the gates in place/spare_gates.rpt.

A later metal ECO that puts a spare flop to use must open its gate. It
reconnects the gate's enable net from the gate's tie-low cell to a tie-high,
for example a spare group's tie_high, and so restarts the gate's whole
branch, every buffer and flop below it. The level keeps the power of the
largest branch that one spare's use restarts, 0.114 mW, as margin under the
33.2 mW goal, so that an ECO that uses spares under any one gate still meets
it. That branch is spare_gate_southwest_clk's (10 flops and 13 buffers), and
make lp-spare-branches reports every branch from the routed layout. Everything else follows `Metal-only ECO`_.

Power recovery by sizing
------------------------

The repair stage recovers power by sizing cells down on paths with slack to
spare, as far as a setup margin of 0.2 ns (recover_power_margin in the
settings), and then repairs slew again, since smaller drivers can break the
limit. Later metal ECOs need room, so the slow corner's setup slack must stay
above +0.15 ns at sign-off. On the trial layouts a margin of 0.35 ns saved
0.107 mW and left +0.395 ns, and 0.2 ns saved 0.020 mW more and left
+0.288 ns. The final layout has +0.212 ns. Lower margins were not tried,
since nearly all the power is in the clock network and the flops, which
sizing does not reach.

Changes not taken
-----------------

* Held operand registers. Holding an operand changes what a register holds
  but no port, so the proof against release 2.2 would fail and the bench
  could not catch a fault in it (row LP-2). An operand held over an empty
  line slot would also add the previous slot's product again (row LP-3), so
  an empty slot keeps its zero product as before.
* Isolation gates in front of datapath logic. They would pay only on cycles
  whose result no register loads, and the data registers that stay on the
  free clock (planner pipeline, reduction tree, lane products) load on every
  cycle in release 2.2.
* Changes to the SRAM accesses. The bench checks every edge at the macros'
  pins against rules M1 to M9, release 2.2 already makes exactly the
  scheduled accesses, and a moved access changes a residual (row LP-4). The
  macros' power is not a target.
* Gates on the pipeline registers that load on every cycle, such as the
  planner's third_beat4 (0.364 mW). A gate would need a load condition that
  release 2.2 does not have, which changes the register's next-state
  function.

Power checks
------------

Sign-off's own checks prove the level's netlist against its RTL. Beside them
the equivalence checker proves the level's synthesized netlist equal to the
release 2.2 RTL (``make lp-prove``), with each clock gate read as the enable
of its flops, the registers matched through the synthesis hints and scan_en
and test_mode held at 0. It ended EQUIVALENT in 13 s, and on a copy whose
fold sum gate stays closed in a block's first period NOT-EQUIVALENT in 38 s
(``make lp-prove-fails``). The stricter register-by-register mode stays
undecided even on release 2.2's own netlist against its RTL, so it cannot
serve.

A gate that opens too rarely fails the proof or the bench. One that opens too
often shows at no port, so the activity check (``make lp-activity-check``)
runs the workload and the planner run on the level's RTL, counts each gate's
clock edges and fails on any edge on a cycle without a load
(scripts/activity_gates.txt lists each gate's load condition). It passed on
all 24 gates in both runs. With the sum gate's enable tied to 1 it fails
(``make lp-activity-check-fails``), first on u_fold.u_sum_gate, with 29,535
of its 56,711 edges on cycles without a load. Since release 2.4 the check
also counts the read-data gates' edges against the reads at the macro pins
(see `Speed checks`_), and it fails on the changes of the two mutant
survivors whose load conditions widen with their enables (``make
lp-read-check-fails``).

160 MHz speed grade
===================

Release 2.4 closes the low-power design at 160 MHz as a sixth level,
``oshun_cpd_fast``, so that a chip with a faster core clock can take the macro
in the same floorplan slot. It keeps the low-power level's outline, pins,
regions, spare plan and spare gates, and its function. Its locked limits are
those of the low-power level with clk at 6.25 ns and reg_clk at 12.5 ns (still
clk divided by two), the same uncertainties, since the clock generator's
jitter does not scale, and a power goal of 39.9 mW at the workload, which is
release 2.3's 33.2 mW at the same energy per cycle (33.2 x 7.518 / 6.25).
Scan shift stays at 25 MHz, and the port budgets stay in nanoseconds (2.7,
3.4 and 7.5 ns), since they come from the neighbours' own paths. The register
port's 7.5 ns is then 60% of its period.

The level's sources are the low-power level's, the frozen RTL with the release
1.2, 2.2 and 2.3 patches and the release 2.5 repair, and a last patch with the
speed changes (eco/fast/rtl.patch). flow/fast.mk runs the frozen flow's stages in a build
folder of its own (``make fast-src``, ``make fast-route``, ``make
fast-signoff``), and flow/fast_settings.tcl reads the low-power settings
before its own.

What stays cycle for cycle
--------------------------

The ports behave as the low-power level's on every cycle: the residual, the
AXI responses, STATUS and ID (0x4F530003). Every SRAM access keeps rules M1
to M9 of `Memory access rules`_, the update latency in cycles is unchanged,
and so are S and BIST. Both levels carry the release 2.5 repair (`Commit and
core reset repair`_), and the release 2.2 bench runs at this level with that
repair's bench patch, on the RTL and on both netlists.

Only the fit and synthesis passes may take added pipeline stages: the lanes'
multipliers and combine, the correlation accumulators' adders, the amplitude
step, the reduction tree and the group accumulator. Their depth is free below
S, and rule M3 gives the synthesis writes a window, not fixed edges. Each
stage added in the fit pass, or ahead of the synthesis write in the synthesis
pass, moves every synthesis write one edge later. In the workload run of the
level's RTL the first synthesis write of an update comes at E + 2,093 and the
last at E + 4,133, against E + S - 1 = E + 4,159, so all added stages together
may take at most 26 edges. The other paths are fixed by the ports and the
rules, and are closed without new registers: the fit reads (M2, one at every
edge), the fold's write at t + 3 and read at t + 4 (M1), the playback read at
t + 1 (M3), the residual four edges after acceptance, the register port's
handshake and BIST (M6, M7). A register added to any of them fails the bench.

Added registers have a budget, because the scan chains and the power goal
bound them. The core's 5,148 flops fill six of the eight chains and the
register domain's 1,280 the other two, and chains never mix domains, so N new
clk flops make the longest chain (5,148 + N) / 6 against a mean of
(6,428 + N) / 8. That passes 10% over the mean at N = 886. A lane flop clocked
during updates costs about 3.3 uW at 160 MHz at the workload, so 900 new flops
would take about 3 mW of the 3.4 mW between release 2.3 scaled to 160 MHz
(36.5 mW) and the goal. New clk flops are therefore capped at 600 over the
level. Each candidate stage is counted in flops, and its chain balance and
stage power estimate are checked at placement before it is taken.
Resynthesis, restructuring and a register after the lanes' operand select (56
bits a lane) come before any cut inside a multiplier, whose sum and carry
words cost about 56 flops each.

A stage added in front of a gated register moves that register's load
condition by the same number of edges, so the gate's enable must be delayed
through the same stages as the data. Keeping the old enable high one edge
longer is not enough. The group accumulator's gate, enabled by tree_valid,
would then open one edge early and load the new stage's stale contents at the
first edge of the pass, and every comb sample would take the last group of
the bin before it. The same holds for the correlation accumulators' gate
(sum_tag.fit) and the folded sample's gate (fit_fresh). Only a gate that stays
open for a whole pass is held open for the edges that drain the added stages.

SRAM read path at 160 MHz
-------------------------

The fit reads of rule M2 come at every edge, so each read's data must be
captured at the next edge, and a two-cycle read path is not possible. The
budget of the slowest read, fold bank 1 in the level's final layout (flow
extraction at the slow corner, ``make speed-analysis``), is:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - clock period
     - 6.250
   * - wrapper register's clock after the macro's (1.821 against 1.194 ns)
     - +0.627
   * - clock reconvergence pessimism removed
     - +0.097
   * - clock to A_DOUT, 5.29 ns with 5% OCV
     - -5.554
   * - the register's load select (a21o)
     - -0.169
   * - setup of the scan flop
     - -0.316
   * - setup uncertainty
     - -0.230
   * - slack
     - +0.705

The read path therefore rests on the macros' clock lead, which the hold into
the macros needs anyway (see `Hold into the SRAMs`_). With the macro clocked
together with its wrapper the slack would be about -0.02 ns. The 256x32
macros are about 0.13 ns faster and have +0.80 ns. The tree builder keeps
every SRAM clock pin ahead of its wrapper registers, and the flow's final
clock report lists both for each macro.

Reset pins
----------

Both reset pins keep the budgets that the chip's reset controller has at
133 MHz, 3.759 ns for rst_n and 7.518 ns for reg_rst_n, in the level's
constraints (constraints/oshun_cpd_fast.sdc) and its sign-off configuration,
instead of half of the new periods (3.125 and 6.25 ns). The controller's own
paths do not get shorter with the core clock, so a controller that meets
release 2.3's notes also meets this grade's. The integration check times both
copies with the same budgets.

Speed changes
-------------

The changes were chosen from a table of the failing endpoints by class, made
by ``make speed-analysis`` (flow/speed_analysis.tcl and
scripts/speed_classes.py with the classes of scripts/speed_classes.txt). It
was first taken from release 2.3's own flow rerun with power recovery off
(``LEVEL=unrecovered``, +0.739 ns at 133 MHz in the flow's extracted timing),
timed at 6.25 ns. 203 endpoints failed, all inside the passes: the lane
multipliers and combine (113, worst -0.529 ns), the amplitude step (55,
-0.396 ns), the correlation accumulators (16, -0.434 ns), the reduction tree
(14, -0.425 ns) and the group accumulator (5, -0.345 ns). Every fixed-cycle
path already met 6.25 ns: the SRAM reads with +0.533 ns, the sample and
playback paths with +0.398 ns, the fold with +0.170 ns and the planner with
+0.144 ns. The run record gives the table after each change.

Three changes were taken, in the order that the plan sets:

* Synthesis at 6.25 ns. The same RTL met the clock after the tree and after
  routing, with +0.094 ns at the worst endpoint, in the amplitude step.
* Two restructurings of the failing cones, with no register added. The
  amplitude step reads its slot through a read port of its own, selected by
  step_group alone, where it had shared the operand select behind step_valid
  (2.2 ns of select decoding on the worst path). The fit's conjugation moved
  from the complex combine into the sine register, which now holds -sin in
  the fit (the table never gives -2048), so that the combine's adders need no
  pass select and the pass bit no longer fans out to 56 XOR gates. Both keep
  every port cycle and every SRAM access.
* Sizing in the repair stage at the new period, then power recovery by sizing
  down to a 0.2 ns margin, as at the low-power level.

No pipeline register was needed, so the speed patch adds no flop (6,380 as
at release 2.3's low-power level), the chains keep their lengths, and no
gate's load condition moves. The release 2.5 repair later adds 290 clk flops
at both levels (`Commit and core reset repair`_), which count against the
cap of 600. The lanes' quadrants keep the low-power level's width (460.8 um),
although each lane has about 250 more cells after synthesis at 6.25 ns, so
that the spare groups keep their sites. Clock arrival was left to the tree
builder, since no fixed-cycle path needed it.

Power at 160 MHz
----------------

The level draws 36.730 mW at the workload in sign-off's power check, with the
bench's clock at 6.25 ns (clock network 7.686, sequential 15.080,
combinational 8.578, macros 5.387 mW), against the goal of 39.9 mW. Release
2.3's 30.321 mW scaled to 160 MHz at the same energy per cycle is 36.47 mW,
so synthesis at 6.25 ns, the restructured cones and the sizing for speed
cost about 0.26 mW, most of it in the lanes. Note that the workload offers a
sample about every 2.08 cycles, 77 MS/s at this clock, so its data part is
about 20% above what 64 MS/s would draw, while the clock network's part is
exact.

The spare gates stay as at the low-power level. The largest branch that one
spare's use would restart is spare_gate_southwest_clk's, 10 flops and 14
buffers, 0.146 mW when open (``make fast-spare-branches``), which the level
keeps as margin under its goal: 36.730 + 0.146 = 36.876 mW.

At 133 MHz the same layout has +1.493 ns of setup slack at the slow corner
(``make fast-timing-133``, the low-power level's constraints on the flow's
extracted wires). Its power there is estimated at 30.54 mW by scaling all but
the leakage (0.016 mW) by 6.25 / 7.518, which is 0.22 mW (0.7%) more than
the low-power level's 30.321 mW.

Speed checks
------------

Sign-off's own checks prove the level's netlists against its RTL (equiv and
rtl), and the locked bench runs on the RTL and on both netlists. No
multicycle or false path was added. Beside them the level runs the project's
checks of the other levels (``make fast-checks``): the floorplan and scan
targets, the scan shift through every chain with every gate open, the
four-state reset check with test_mode low and high, the integration check of
two copies at both corners at 160 MHz, the clock targets, the abstract
against views/lp/ pin by pin, the spare branches, and the activity check.
The activity check counts each of the 24 gates' edges against its load
condition and, for the SRAM wrappers' read-data gates and the fold's buffer
slots, against the reads that the macro pins show
(scripts/read_gates.txt), since a gate that opens too often with a load
condition that follows it shows in no other check. A read sampled at an edge
gives exactly one edge of its wrapper's gate one edge later, and a read of
the bank being folded one edge of the slot gate for the bin's parity two
edges later. ``make fast-activity-check-fails`` runs it on three faulty
copies of the level's RTL: the sum gate's enable stuck at 1, and the changes
of the low-power level's mutant survivors 27 and 90. The first fault must
fail on u_fold.u_sum_gate, and the others on
u_comb.g_bank[1].u_sram.u_rdata_gate and u_fold.g_slot[1].u_buffer_gate.

Commit and core reset repair
============================

Two faults were found at the ports of ``oshun_cpd_lp`` and
``oshun_cpd_fast`` with legal inputs, and they come from RTL that every level
up to release 2.4 shares. Release 2.5 repairs both at the two levels that a
chip can take, as new layouts of those levels from RTL. The four earlier
levels keep their layouts as the sign-off record of their releases, and with
them both faults (*oshun-cpd ports and registers*, section Faults of the
earlier levels).

The list copy
-------------

A commit took the settings at the block end E, but read the master list one
entry a cycle through a combinational port on the register-domain flops, entry
l at E + l, and loaded it into its lane at E + 1 + l. Nothing held those flops
during the copy. With no request pending, as at the forced commit after a core
reset, the list is not locked, so a host write after E reached every entry not
yet read. A register-domain reset from E + 1 to about E + 32 cleared the
entries not yet read, and the lanes loaded them as invalid, so the loop went
on cancelling only the first few lines, with nothing in STATUS to show it. The
acknowledge came at E + 34 and E + 35 whatever the register domain had done
since, so it also cleared a request that the host wrote after such a reset.

The update sequencer now copies the whole list, 32 entries of 9 bits, into
core flops at every block end, at the same edge as the settings. The lanes
load from that copy at E + 1 to E + 32 as before, and the amplitude and comb
clears keep their edges, so nothing after E reaches the lanes before the next
commit. Since the list is safe at E, the core acknowledges at once: the
acknowledge is high in the two clk cycles after E, which one reg_clk edge
sees whatever the phase, and only for a request that it sampled at E.
COMMIT_PENDING therefore clears at the reg_clk edge among E + 1 and E + 2, and
a request set at E or later, after a register-domain reset too, is served at
the next block end. A forced commit with no request pending still sends no
acknowledge. The update latency, the swap and the lanes' load edges do not
change.

A core reset that takes effect from E to E + 2 stops the acknowledge, and
COMMIT_PENDING then clears only if a reg_clk edge saw it before the reset.
Otherwise the request stays pending until the forced commit after the reset
serves it, with the same settings in force either way (*oshun-cpd ports and
registers*, section Requests that meet).

The copy costs 288 clk flops behind one clock gate, which opens only at a
block end (block_done), and the 32-to-1 multiplexer moves from the register
domain into the core. Two other mends were weighed. Loading all 32 line slots
at once at E + 1 would need no new flops, but each lane quadrant would then
take 72 bits straight from the register domain's line flops, across the
centre, where routing already sets closure. The copy's 288 inputs instead
end at flops that placement is free to put near the line flops, and only the
14 bits of the load bus travel to the lanes, as before. Locking the list
in the register domain until the copy ends would still lose it to a
register-domain reset, which the interface allows at any time.

Core-side transfers around a core reset
---------------------------------------

The register port raises a ready one reg_clk cycle before the handshake, from
a flop, because a path from the core reset to the port pins would not fit the
output budget. It decided a core-side ready from the core reset as seen at
that edge, and saw the reset only through the synchronizer's output, from
R + 1 or R + 2. A ready that rose at the last reg_clk edge up to R therefore
completed its transfer at R + 1 or R + 2, inside the reset, and a start in
such a write was lost with OKAY. The requirements allow no transfer into logic
in reset.

To be refused, a ready that would complete after R must not rise at R - 1 or
R, so the register port has to see the reset two clk edges before it takes
effect, at both phases of reg_clk. The first stage of a synchronizer may drive
nothing but the second, so the core reset synchronizer
(``oshun_core_reset_sync``) now has four stages. The core takes the fourth,
and the register port takes a view that is on while any of stages 2 to 4 is
low, that is, from two clk edges before R until X. The view has no gap even
for a one-cycle pin pulse, since the three stages overlap. A core-side ready
then rises only at a reg_clk edge up to R - 2 or after X, so its handshake is
at R at the latest, or at X + 3 or later. CORE_RESET_SEEN and STATUS bit 13
take the same view, so the flag is set at R - 1 or R and a read at R - 1 or R
already returns 1. The core reset now takes effect three clk edges after the
first edge that samples rst_n low, two edges later than before, and ends in
the same way. The register-domain reset keeps its two stages. With test_mode
high both synchronizers are bypassed and the view is the raw pin, as at the
earlier levels, so a ready that rose before the pin fell can still complete
inside the reset. The macro is signed off with test_mode low, and the
interface document states that case. Since stages 3 and 4 now lag the pin by
up to four edges, test_mode may change only while rst_n has held one level
for four clk edges at these levels, or the change could clear the core
between clock edges.

A start in a write with its handshake at R - 1 or R is still lost, because
the core samples its pulse at R or later, and one at R - 2 starts a run that
the reset cuts at R. Such a transfer is taken by the register domain, which
is not in reset, before the core reset acts. A start that meets a core reset
is lost or cut wherever the register port sees the reset, so more stages
would only move the loss a few edges earlier, and CORE_RESET_SEEN still
reports it to the host's poll loop.

Cost and figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - oshun_cpd_lp
     - oshun_cpd_fast
     - Target
   * - Registers (clk flops added)
     - 6,670 (290)
     - 6,670 (290)
     - 600 added at oshun_cpd_fast
   * - Longest scan chain over the mean
     - 8.4% (910 against 840)
     - 8.4% (910 against 840)
     - 10%
   * - Cells synthesized, placed
     - 43,994, 55,449
     - 45,420, 56,556
     - 64,000
   * - Final utilization
     - 68.3%
     - 68.9%
     - -
   * - Setup at the slow corner
     - +0.297 ns at 7.518 ns
     - +0.223 ns at 6.25 ns
     - 0
   * - Hold, worst corner
     - +0.104 ns
     - +0.107 ns
     - 0
   * - Power at the workload
     - 30.597 mW (+0.276), 0.107 mW kept for a spare gate
     - 36.840 mW (+0.110), 0.144 mW kept for a spare gate
     - 33.2 and 39.9 mW
   * - Clock insertion and skew
     - 2.12 and 0.19 ns
     - 2.06 and 0.17 ns
     - 2.7 and 0.6 ns
   * - Update latency in the workload
     - 4,168 cycles
     - 4,168 cycles
     - 4,224 cycles

The figures come from the release 2.5 sign-off of each level, and the added
power in brackets is against the release 2.3 and 2.4 layouts (30.321 and
36.730 mW). Most of it comes from the new layouts' clock trees and repair,
not from the copy, whose gate opens once a block. Each level was laid out
again from RTL with its release's flow and settings. Placement spread the
288 copy flops over a band from x = 355 to 539 um at oshun_cpd_lp and from
x = 334 to 917 um at oshun_cpd_fast, over most of the height, so the copy's
wires are not as local as the choice above assumed. The global route's first
overflow rose from 3,504 to 4,930 tracks at oshun_cpd_lp and from 4,336 to
7,233 at oshun_cpd_fast, its last report reads 1 track at both, and detailed
routing ends clean. A region that holds the copy beside the line flops was
not tried.

Checks
------

The bench of release 2.2 runs at both levels with the repair's bench, model
and case patches (eco/commit_reset/), which change only the expectations that
the repair moves and append the new scenarios to four of the twelve runs:
core-side transfers around core resets whose pin stays low for 1, 2, 3, 4,
7 and 12 cycles to reset_core, register-domain resets after a requested commit and
new requests after them to reset_reg, core resets at a commit's block end to
reset_update, and forced commits that meet host writes to config_midpass.
Four faults, each undoing one part of the repair in a copy of the project
(tests/faults/commit_live_list, commit_late_ack, commit_ack_kept_in_reset
and reset_seen_at_effect), fail the bench in sign-off. The power RTL is
proved against the release 2.2 RTL with the same repair (``make lp-prove``),
the activity check counts the copy's gate against block_done, and every
other check of both levels runs as before.
