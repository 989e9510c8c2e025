=============
Design review
=============

The plan was reviewed against the requirements before design work, and a
second review later read the plan and the requirements again. Each row is a fault shown with a concrete case, and
the specification was changed for every fix listed. Rows DR-1 to DR-10 come
from the first review and SR-1 to SR-4 from the second. Rows ER-1 to ER-6 come
from the review of the release 1.2 change, the clip flag added as an ECO.
Rows MR-1 and MR-2 record where the memory access rules, written into the
specification for release 1.3 with the RTL frozen, state something other than
what the plan asked for, and MR-3 a fault found in the RTL while the cases of
ER-3 were written. Rows CR-1 to CR-5 come from the review of the compact
derivative's plan. Rows BR-1 to BR-4 record behaviour that the specification
left unstated until the cases of release 2.1 were written against it. The
status names the result of the covering run. The reviews of release 2.2, the
spare cells and the fix of MR-3, of release 2.3, the low-power derivative,
and of release 2.4, its 160 MHz speed grade, have tables of their own at the
end, with rows SP-1 to SP-5, LP-1 to LP-5 and FS-1 to FS-4, and so has the
repair of release 2.5, with rows RC-1 to RC-9.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - After power-up, a core reset or BIST, the active synthesis bank holds
       unknown or stale data. It is subtracted, folded and fitted, and the loop
       locks onto it.
     - high
     - A valid flag per synthesis bank, and an invalid bank plays back zero.
       Reset, BIST and every commit clear both flags, and only a synthesis pass
       sets one.
     - bench runs workload, reset_core and bist, checked from the first sample,
       and the gate-level workload from random memory contents
     - bench passed; gate-level runs from random starts passed in the sign-off gate simulation
   * - DR-2
     - At 64 MS/s most gaps are two cycles, so any fixed read-to-write distance
       on the single-port fold bank collides with some gap pattern.
     - high
     - Write bin k three edges after its sample, read ahead on the first edge
       after that write and keep the data in a two-entry buffer (read distance
       corrected in SR-4).
     - bench run workload with long runs of two- and three-cycle gaps, and the
       fold unit's assertion against a read and a write on one edge
     - passed
   * - DR-3
     - The swap followed the write of bin 255, so a register added during
       closure moved it, and the residual lost bit-exactness against the model.
     - medium
     - The swap comes exactly S cycles after the last fold write of the block,
       and a sample uses the bank selected when its playback read was issued.
       The model applies the same rules.
     - bench run workload, bit-exact across many swaps, and its measured update
       latency
     - passed, update latency 4,168 cycles
   * - DR-4
     - Folding is continuous, so half of each block at B = 16 is folded
       against the old comb, and at unity gain the residual rings.
     - medium
     - None to the schedule, because two ping-pong fold banks mean continuous
       folding. The specification derives the stable range of step_shift and
       recommends step_shift 20 with fold_shift = log2(B) - 4.
     - model convergence run at B = 16 and B = 256, and bench runs workload
       (B = 16) and block256
     - model run and bench runs passed
   * - DR-5
     - Settings or a line written in mid-block or mid-update reach a running
       pass, and a register-domain reset in mid-update changes the shifts for
       the remaining groups.
     - high
     - Settings and the master list live in the register domain, and the core
       copies them only at a commit at a block end. reg_rst_n is synchronized
       on both edges.
     - bench runs config_midpass and reset_reg, bit-exact against the model
       with the commit block
     - passed
   * - DR-6
     - A core reset alone erased the line list held in the lanes, and
       cancellation was lost with nothing to tell the host.
     - high
     - The master list lives in the register domain and survives rst_n. The
       first block end after a core reset commits and reloads it.
     - bench run reset_core, in mid-traffic and with an access in the first
       cycle after the reset ends
     - passed, also with a reset during a synthesis pass
   * - DR-7
     - BIST started during traffic lets the fold read-ahead drive A_MEN in the
       cycle before A_BIST_EN rises, and BIST data is subtracted from live
       samples.
     - high
     - BIST only with the loop disabled and no update running, s_axis_tready
       low during it, guard cycles around A_BIST_EN also at a core reset, and
       the comb cleared and the fold restarted at its end.
     - bench run bist (refused while enabled, passes on all four macros, a
       planted wrapper fault fails it) and the SRAM wrapper guard assertion
     - passed, and the planted wrapper fault fails the bist run
   * - DR-8
     - The sizing rule could pick three lanes, which need 5,760 cycles per
       update against the 4,224 that the tracking loop allows.
     - high
     - LANES is 4 or 5 only, and the unit estimates sum to 32,200 cells.
     - first-synthesis cell count in runs/, and the workload's update latency
       against 4,224
     - four lanes at 43,500 cells (five: 50,050); latency passed
   * - DR-9
     - The synthesis banks need 873 um, more than the eastern half of the core,
       and with the lanes centred the southwest strip reaches 66% density.
     - medium
     - The synthesis banks end at the east end of the south edge and leave at
       least 580 um to the west, the lanes move about 200 um east, and the
       southwest group gets a region at 46%.
     - floorplan check script, and the density and congestion of the first
       placement in runs/
     - floorplan check passed
   * - DR-10
     - Hold into the SRAMs (about 1.1 ns on A_DIN and 0.85 ns on A_ADDR at the
       slow corner) needs two or three delay cells on each of 384 pins, which
       the budget left out.
     - medium
     - SRAM clock pins arrive no later than their wrapper registers, and about
       1,000 hold buffers near the pin edges are budgeted.
     - hold at both corners in the first full sign-off run
     - hold met at every corner after routing (sign-off timing check)
   * - SR-1
     - Paths between clk and reg_clk were timed with both pins ideally aligned.
       A 200 ps misalignment on the chip fails hold by up to 150 ps, and the
       Liberty model cannot show it.
     - high
     - 0.1 ns of pin skew is added to the uncertainty between the two clocks in
       both directions (0.33 ns setup, 0.15 ns hold), and the integration notes
       give the chip the same limit.
     - timing with the inter-clock uncertainty at both corners in the first
       full sign-off run
     - met at both corners after routing (sign-off timing check)
   * - SR-2
     - An asynchronous assertion of rst_n clears the planner's write flops at
       different times inside the setup window of the register domain, which
       can store a wrong list entry that the lanes later reload.
     - high
     - rst_n is synchronized on clk in assertion as well as release, so all
       core flops clear on one clk edge.
     - bench run reset_planner, a core reset in the middle of the planner's
       list writes, and the reset crossing check of the sign-off run
     - passed
   * - SR-3
     - A block end in the middle of 32 list writes commits a mix of new and old
       lines, where one bin entered twice doubles its loop gain, and B and
       fold_shift can be committed apart.
     - high
     - A commit happens only on a request, set by the host after its last
       write or by the planner when done, and setting writes are refused while
       it is pending.
     - bench runs config_midpass, planner and saturate
     - passed
   * - SR-4
     - With a two-cycle gap, a read of bin k + 1 issued after the write of bin
       k returns its data one edge too late for the write of bin k + 1.
     - high
     - Read bin k + 2 instead, which gives three edges from read to write, and
       skip reads whose data would land in a first period.
     - bench run workload with two-cycle gaps, and the fold unit's assertion
     - passed
   * - ER-1
     - A CTRL write sets CLIP_CLEAR with a PLAN_START or BIST_START that is
       refused. The refusal table and the BIST section said that nothing else
       changes, and the clear rule excluded any refused write, while the
       design clears the flag.
     - medium
     - Only a refusal with SLVERR cancels the whole write. A refused start
       drops that start alone, and the other bits of the write act. The
       refusal table, the clear rule and the BIST section now say so.
     - bench run reset_core, where a refused PLAN_START and a refused
       BIST_START, each with CLIP_CLEAR, clear the flag and a write refused
       with SLVERR keeps it
     - passed, and a register port that drops the clear when BIST_START is
       set fails the run
   * - ER-2
     - After an accepted BIST start with its handshake at W, s_axis_tready
       falls at W + 2 and a sample can still be accepted there, so beats come
       out up to W + 5. The documents said that BIST accepts no beat that could
       set CLIPPED.
     - medium
     - Beats of samples accepted up to W + 2 come out up to W + 5, but BIST
       clears the playback read at W + 2, so only a sample accepted at W + 1
       or earlier can be clipped, and only if the sample before it was
       accepted at the block end E of the commit that turned the loop off or
       earlier. The interface and the specification now say so. The interface
       also gives the edges at which BIST_BUSY is set and cleared.
     - bench run reset_core, where a start 11 edges after E lets in a sample
       at W + 1 that is clipped, and reads at W + 2 and W + 8 return CLIPPED 0
       and 1. Bench run saturate, where a sample at W + 2 that would clip
       against the comb meets zero and leaves the flag at 0. STATUS reads at
       W and W + 10,264 in the bist run and at W + 2 and W + 10,266 in
       reset_core return BIST_BUSY 0, 1, 1 and 0. Each run checks that these
       accesses and samples land on the edges it means.
     - passed, and RTL faults that drop the clip while the stream is held,
       clear the read one edge early or never, or move BIST_BUSY by one
       edge each fail one of these runs
   * - ER-3
     - A CLIP_CLEAR or STATUS access whose ready rose before a core reset took
       effect completes during the reset. The clear is lost, and a read with
       its handshake where the reset takes effect returns the old flag, while
       the documents said that a clear or a read waits.
     - medium
     - The row for a core reset and CLIPPED gives both outcomes. A ready can
       still rise at the edge R at which the reset takes effect, so such an
       access has its handshake at R, R + 1 or R + 2. The reg_clk edge at
       which a held-off ready may rise after the reset is left as in 1.1,
       because the documents only require it to stay low until the core
       leaves reset, and that bound is what the bench checks. From release
       2.5, oshun_cpd_lp and oshun_cpd_fast complete such an access at R at
       the latest (row RC-2).
     - bench run reset_core, where a STATUS read with its handshake at R
       returns 1 and a CLIP_CLEAR beside it, whose ready rose at R, completes
       at R + 2. Bench run reset_update, where a STATUS read and a CLIP_CLEAR
       whose readies rose at R - 1 complete at R + 1 and the read returns 0.
       Both clears get OKAY, and the next read returns 0. The bench starts
       these resets while the accesses are in progress, checks their edges,
       and still fails on a core-side ready that rises during a reset.
     - passed, and RTL faults that clear the flag one edge early or late,
       answer a CTRL write in a reset with SLVERR, or delay arready each
       fail one of these runs
   * - ER-4
     - A clear with its handshake at t + 3 or later removes the clip of a beat
       put on the port at t + 3 before the read at t + 4 or t + 5, which then
       returns 0 against the read rule.
     - low
     - The read rule names that exception.
     - bench run reset_core, where a clear with its handshake at the edge of a
       clipped beat is followed by a read that returns 0
     - passed
   * - ER-5
     - The flop count, the scan chain lengths and the cell counts gave only
       the 1.1 figures after the ECO had added five flops and changed the
       layout.
     - low
     - The specification gives the release 1.2 figures beside those of 1.1:
       6,379 flops, chains of 855, 851 (five), 635 and 634, the longest 7.2%
       over the mean of 797, 43,277 synthesized cells, and 550 cells
       added and 288 removed in the layout.
     - the ECO's scan shift simulation through every chain, which reads back
       each chain's length. The cell counts are not covered by a check.
     - passed with these lengths in the release sign-off run
   * - ER-6
     - ID read 0x4F530001 in both releases, so software could not tell
       whether CLIPPED and CLIP_CLEAR exist.
     - low
     - ID is 0x4F530002 in release 1.2, in the RTL patch and the model, and
       the register map gives both values.
     - bench run reset_reg, which reads ID with a full mask after a
       register-domain reset
     - passed on the patched RTL and on both netlists of the ECO, and failed
       against the old value
   * - MR-1
     - The plan puts the macros in the hands of memory BIST alone while
       STATUS.BIST_BUSY is set. BIST_BUSY rises at the first clk edge after
       the start's handshake W, and the fold still writes and reads for the
       samples accepted up to W + 2, the last read at W + 6.
     - low
     - No change, because the RTL is frozen and the drain is intended: those
       samples were accepted before s_axis_tready fell, and A_BIST_EN rises
       only at W + 12. Rule M6 gives the drain and the A_BIST_EN edges.
     - memory rules M1 and M6 at the macro pins in the bist and reset_update
       runs, on the RTL and both netlists
     - passed
   * - MR-2
     - The plan asks for no macro enable while a core reset is in effect. A
       macro still samples at the edge R at which the reset takes effect an
       access issued at R - 1, such as the fold write of a sample accepted at
       R - 3.
     - low
     - No change, because the RTL is frozen and the access was issued before
       the reset and completes as usual. Rule M5 forbids every enable from
       R + 1 to the end of the reset, and rule M1 drops the accesses that
       were due after R.
     - memory rules M1 and M5 in the reset_core, reset_update and
       reset_planner runs, on the RTL and both netlists, and the planted
       fault of a fold write during a core reset
     - passed, and the planted fault fails reset_core
   * - MR-3
     - A CTRL write with PLAN_START whose ready rose at or before the edge R at
       which a core reset takes effect completes during the reset. Unless the
       reset has ended by then, the start reaches a planner in reset and is
       lost, while the register domain accepts it and clears PLAN_DONE, so a
       host that polls PLAN_DONE waits for ever. A BIST_START in such a write
       is lost the same way.
     - low
     - No change at oshun_cpd, oshun_cpd_eco1 and oshun_cpd_compact
       (revision B included), because their RTL is frozen. The interface's
       row for a register access during a core reset gives the outcome, and
       the host must start again after a core reset. Fixed at the ECO level
       oshun_cpd_compact_eco2 as a metal-only ECO on revision B: a sticky
       register-domain flag, STATUS.CORE_RESET_SEEN, which every core reset
       sets and CTRL bit 5 clears, and ID 0x4F530003 (section Review of
       release 2.2 below). From release 2.5, oshun_cpd_lp and
       oshun_cpd_fast also hold off every core-side transfer whose handshake
       would fall inside the reset (row RC-2).
     - the reset_core run, with a CTRL write whose ready rises 40 edges
       before R, at R and after R (held off) for PLAN_START and for
       BIST_START, on the RTL and both netlists at each level. At
       oshun_cpd_compact_eco2, the handshake at each edge from R - 2 to
       R + 2 at both phases of R, on the patched RTL and the ECO netlist.
     - passed at the three levels: the starts before and at R are lost as
       stated, PLAN_DONE reads 0 after them, and the held-off starts run to
       PLAN_DONE and BIST_DONE with the residual bit-exact. At
       oshun_cpd_compact_eco2 closed: the reset_planner run placed the
       handshake at each edge from R - 2 to R + 2 at both phases and ran the
       poll loop to its end, and all 12 bench runs passed on the patched RTL
       and, in the release 2.2 record run, on the resynthesized and ECO
       netlists.
   * - CR-1
     - The requirements fix the outline at 46% starting utilization, and the
       derivative's plan kept the same limits with an outline at about 60%.
       The floorplan check compares the utilization with 46% and the die with
       2,282,796 um2, so the new level would fail it by construction.
     - high
     - The outline is the derivative's one changed requirement. Its own
       limits set 60% and a die-area goal of at most 1,763,000 um2, the 46%
       stays with oshun_cpd and oshun_cpd_eco1, and the floorplan check holds
       each level to its own outline and utilization.
     - the compact level's floorplan check (utilization and outline against
       its own limits), and the die-area goal in its sign-off
     - passed in the record run of release 2.0: utilization 59.98% against
       60% and die 1,755,759 um2 against the goal; the planted fault, a
       derivative built on the frozen outline, fails the floorplan check
   * - CR-2
     - With the southwest region ending just short of the synthesis banks,
       the lanes had 848.6 um of width for the 937.2 um frozen lane block, and
       the floorplan script stops. Between the wrapper strips only 871 to
       875 um of height remain, so square quadrants shrink to 408 um and the
       largest lane rises from 55% to about 68% cell density at the tree.
     - high
     - The regions are derived again from their own cell areas. The southwest
       region takes 400 um of the south edge at 60% (400 x 865.6 um), and the
       quadrants take the height between the wrapper strips (419.58 um) and
       widen to 458.0 um to keep the largest lane at 58%.
     - the region derivation in the specification's section Compact
       derivative, and the first placement's region densities and unit
       picture in the run record of the compact derivative
     - derived as specified; the first placement put the regions at 0.56 to
       0.60 cell density (run record of the compact derivative)
   * - CR-3
     - The plan's own scaling (the same wire over 23% less area) gives 32.9%
       of the global-route resources, not 30%, and the lower lane block puts
       about 23% more wire per area at the tree. The frozen layout at 46%
       already began global routing with 1,516 overflowing tracks.
     - medium
     - The estimate is 29% to 33% on average, and the outline is accepted only
       after trial global routes on the derived floorplan, judged from the
       congestion around the tree.
     - the trial global routes' first-pass overflow and congestion maps in the
       run record of the compact derivative, before detailed routing
     - T1 accepted at 4,994 first-pass overflowing tracks, 1 at the end of
       global routing and none after detailed routing, with no overflow at the
       tree; two more trials recorded against it
   * - CR-4
     - The plan counted on thinning the grid's Metal5 to relieve the tree. The
       core grid runs from the Metal1 rails straight to TopMetal1, and Metal5
       straps lie only over the SRAMs, about 470 um from the tree, so thinning
       them frees nothing there and weakens the SRAMs' only supply path. The
       plan also took 0.065% as the IR headroom, a figure at the workload's
       36.3 mW, while the flow's default activity gives 1.25% and the chip's
       grid adds to either. The specification still described core Metal5
       straps.
     - medium
     - The grid keeps its structure and no Metal5 is counted for signals. The
       derivative reports its drop at the workload's and at the default
       activity against 3% per rail, and the section Power grid describes the
       grid as built.
     - the corrected section Power grid, sign-off's IR check of the compact
       level, and the default-activity figure in its run record
     - passed: 0.084% per rail in sign-off at the workload's activity, 1.86%
       (VDD) and 1.55% (VSS) at the default activity
   * - CR-5
     - At 60% the southwest region would cover the west edge beside the sample
       pins. The stream's input registers then lose their pocket beside the
       synthesis banks and sit about 620 um from their pins, on the port with
       the least slack. The frozen residual group's top pin (y = 1,216.32 um)
       lies above the compact die, and below the fold row the lane regions
       take the east edge.
     - medium
     - A pocket at the west end of the synthesis banks (x = 415.8 to
       561.6 um) stays out of every region for the stream's input registers.
       The residual group moves seven pitches down, to y = 1,112.16 to
       1,192.80 um east of the fold row, and the port budgets are timed again.
     - the floorplan check against the derivative's pin plan, sign-off's
       port-budget checks of the compact level, and the integration check
       with two compact copies
     - passed in the record run of release 2.0: 179 of 179 pins on the
       derivative's plan, the port budgets met at both corners, and the
       integration check with two compact copies
   * - BR-1
     - The BIST's fault model was not stated. The plan named the sequence but
       no fault class, so a fault placed into a macro had no outcome to be
       checked against, and a reading of the word-oriented March C- alone
       would expect coupling between two bits of one word to escape, which
       the intra-word backgrounds detect.
     - low
     - The specification's section Faults the test detects lists the classes
       detected and not detected, and how a failure is reported per macro.
     - the bist run's fault sweep, one fault per BIST run in each macro, and
       the planted fault macro_stuck_at at the compact level
     - passed: 13 faulty BIST runs, where 12 set the faulty macro's bit alone
       and the deceptive read-destructive fault escapes, as stated
   * - BR-2
     - What STATUS reads after a core reset cuts a BIST run, and whether the
       next run starts from its first operation, was not stated.
     - low
     - The section A core reset during BIST and the interface's row of the
       same name state the outcome as the design behaves.
     - the bist run's five cut runs and the fault-free run after them
     - passed: STATUS reads 0 after each cut, from the drain to the last
       element, and the next run passes on all four macros
   * - BR-3
     - What a reset does with test_mode high, and when test_mode may change,
       was not stated. A change of test_mode within two edges of a reset pin
       change moves the internal reset by up to two edges.
     - low
     - The section Clocks, resets and modes and the interface's section
       Resets state the bypass and the rule that test_mode changes only
       while both reset pins have held one level for two edges.
     - the reset_reg run's test_mode part, and the four-state reset check
       with test_mode high
     - passed: the resets take effect and end with the pins, test_mode
       changes in traffic are seen at no port, and the four-state check
       with test_mode high finds no unknown control output
   * - BR-4
     - The data that a functional write carries into a macro was given only
       as a width, so a check at the pins could not compare it, and only the
       residual showed a wrong write, many samples later.
     - low
     - The fold and comb words are {Q, I}, and rule M9 of the memory access
       rules gives the value of every functional write.
     - rule M9 at the four macros' pins in every bench run, and the faulty
       copy write_data_bit
     - passed: every functional write equals the model's word, and the
       faulty copy fails M9 at its first wrong write

Review of release 2.2
=====================

Release 2.2 lays the compact derivative out again with spare cells
(revision B) and fixes MR-3 at a new level, oshun_cpd_compact_eco2, as a
metal-only ECO on revision B's routed database. Each row is a fault that the
review of that change showed with a concrete case. The rows were filed as
SR-1 to SR-5 and renamed SP-1 to SP-5, because the second review's rows in
the table above use those IDs.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - SP-1
     - The register domain sees a core reset through the second stage of
       the core's reset synchronizer, first at R + 1 (R odd against reg_clk)
       or R + 2 (R even). A CTRL write with its handshake at R - 1 gets OKAY,
       and the core samples its start at R, where the reset clears it, so
       the start is lost with BUSY, DONE and REFUSED at 0. With the handshake
       at R - 2 the core starts at R - 1 and the reset cuts the run, which
       no write response can report. An earlier view of the reset would need
       the synchronizer's first stage, which may drive only the second, and
       with test_mode high there is no synchronizer.
     - high
     - A sticky register-domain flag, STATUS.CORE_RESET_SEEN, which every
       core reset sets and the host clears with CTRL bit 5. A refusal with
       SLVERR could only cover handshakes after the register domain sees the
       reset, and none is added.
     - the handshake at each clk edge from R - 2 to R + 2 at both phases of
       R, on the patched RTL and the ECO netlist
     - closed: the reset_planner run at oshun_cpd_compact_eco2 placed the
       handshake at each edge from R - 2 to R + 2 at both phases of R and ran
       the poll loop to its end, and all 12 bench runs passed on the patched
       RTL and, in the release 2.2 record run, on the ECO netlist
   * - SP-2
     - A STATUS read whose ready rose at R (R even) completes at R + 2 with
       the values from just before that edge. The core fields read 0, the
       start has cleared PLAN_DONE, and a flag flop in the register domain
       is only being set at R + 2, so the read shows the MR-3 signature with
       the flag still 0.
     - medium
     - STATUS reads the flag ORed with the core-in-reset signal, and a set
       of the flag wins over a clear at the same edge.
     - STATUS reads placed to complete at R + 1 (R odd) and R + 2 (R even)
       in the same cases
     - closed: the STATUS reads completing at R + 1 and R + 2 in the
       reset_planner run passed, with all 12 bench runs, on the patched RTL
       and, in the release 2.2 record run, on the ECO netlist
   * - SP-3
     - The project's scan shift check counts every reset flop of the
       netlist against the flops on chains. The 42 to 84 spare flops, left
       off the chains, would stop revision B's check at the final stage, and
       a spare flop put to use would be a working flop outside every chain,
       against full scan in eight chains.
     - medium
     - Spare flops are scan flops like every other. From revision B on each
       is clocked and reset by its own domain, has its D tied and is
       stitched into a chain of its own clock. An ECO that uses one changes
       only its D.
     - the scan shift check and the chain balance at revision B and at the
       ECO level
     - closed: the scan shift passed through all eight chains at revision B
       and at the ECO level, the longest chain 7.2% over the mean against
       the 10% target
   * - SP-4
     - The flow repairs antennas only by inserting diode cells, which fails
       base_layers in the [frozen] table. With the kit's cumulative antenna
       ratio a flop's D pin allows about 22 um2 of metal that is not yet
       joined to its driver, roughly 100 um of minimum-width wire, while the
       spare groups stand about 185 um apart.
     - medium
     - Every spare group holds one or two unconnected antenna diodes, and
       the ECO repairs with those or with layer jumps.
     - the antenna check of the ECO level, and base_layers in its [frozen]
       table
     - closed: the ECO's wires have no antenna violation, so no diode was
       used, and every group keeps its own. The per-layer comparison finds
       the base layers unchanged, and base_layers in [frozen] passed in the
       release 2.2 record run
   * - SP-5
     - The full detailed route of the release 1.2 ECO rerouted 1,552 nets
       for 962 that it touched and moved reg_clk arrivals by about 13 ps, and
       the router moves clock trunks on Metal4 and Metal5 whatever their wire
       type. The hand-off Liberty would then differ from revision B's, while
       clock_tree in the [frozen] table covers only the cells, their places
       and the sinks.
     - medium
     - The ECO routes only the changed nets, with every other net held as
       special wiring, and splices their wiring into the database. layers in
       the [frozen] table holds Metal4, Metal5, TopMetal1 and the vias above
       Metal3.
     - layers and clock_tree in the [frozen] table of the ECO level, and the
       comparison of the ECO level's Liberty clock arcs with revision B's
     - closed: the 27 changed nets were routed alone in Metal1 to Metal3,
       the project's per-layer comparison finds Metal4 upward unchanged, and
       the ECO level's clock arcs lie within 0.1 ps of revision B's. layers
       and clock_tree in [frozen] passed with 0 changes in the release 2.2
       record run

Review of release 2.3
=====================

Release 2.3 adds the low-power derivative, oshun_cpd_lp, built from RTL with
clock gates on registers that load rarely, clock gates over the spare flops
and power recovery by sizing, at the ports, outline and pins of release 2.2.
Each row is a fault that the review of that plan showed with a concrete case.
In the status, the bench on the RTL is sign-off's lock, design and bench
checks at oshun_cpd_lp, in which all 12 runs of the locked bench passed (16
of 16 bench items).

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - LP-1
     - The read-data registers of the SRAM wrappers and the fold's read
       buffer load when a read returns, and reads come from the fold, the
       update sequencer, the playback and BIST. A gate opened by the
       sample's valid stays shut for a whole BIST run, since s_axis_tready
       is low, so every March C- read compares against a stale register and
       all four macros fail. In a fit pass the sequencer reads a bin on every
       cycle for 2,048 cycles while samples come on about half of them, so
       about half the bins would broadcast the bin before them.
     - high
     - Each gate is opened by the load condition of its own registers. The
       wrappers' read-data gates open on read_sampled, a read from any of
       the four users, and the fold's buffer gates on read_fresh for their
       slot. Valid bits, BIST guard registers and enables stay on the free
       clock.
     - the locked bench (bist, workload and the reset runs) on the RTL and
       both netlists, and the proof of the power RTL against the release 2.2
       RTL
     - closed: the proof passed, and the locked bench passed on the RTL and,
       in the release 2.3 record run, on both netlists from three random
       starts and from all ones
   * - LP-2
     - An activity check that fails only on a clock that runs while its unit
       is idle cannot see an enable that is low on a cycle that needs a load,
       and a proof that counts only where it decides leaves the locked bench
       as the only guard. A held operand changes what a register holds but
       no output, so its mutants survive a bench that may not be extended,
       and a few of them in the draw can take the control-logic mutants
       caught below 14 of 20.
     - medium
     - Every change keeps the registers' next-state functions, and no held
       operand register was taken. The equivalence checker proves the
       level's synthesized netlist equal to the release 2.2 RTL, each clock
       gate read as the enable of its flops and the registers matched
       through the synthesis hints, and a change that it cannot prove is not
       taken. The stricter register-by-register mode stays undecided even on
       release 2.2's netlist against its own RTL, so it cannot serve. The
       activity check fails when a gated clock has an edge on a cycle
       without a load.
     - the proof (``make lp-prove``) and its failing copy, a fold sum gate
       that stays closed in a block's first period (``make
       lp-prove-fails``), the activity check (``make lp-activity-check``) and
       its failing copy, the sum gate's enable stuck at 1 (``make
       lp-activity-check-fails``), the locked bench on the RTL and both
       netlists, and the mutant run at the new level
     - the proof passed (EQUIVALENT in 13 s) and its failing copy ends
       NOT-EQUIVALENT. The activity check passed on all 24 gates over the
       workload's 56,711 clk cycles and the planner run's 69,226, and fails
       on the stuck enable at u_fold.u_sum_gate. The bench passed on the
       RTL and, in the release 2.3 record run, on both netlists. The mutant
       run at the level caught 26 of 30 and 19 of 20; two survivors are gates
       that open too often with a load condition that follows them, which
       the check could not tell from a correct gate. Release 2.4 adds the
       read check, which counts the edges of the SRAM wrappers' and fold
       slots' gates against the reads at the macro pins, and it fails on
       both survivors' changes (make lp-read-check-fails)
   * - LP-3
     - Take 5 lines at 4 lanes. Lanes 1 to 3 carry lines 1 to 3 in their
       first slot, and every later slot is empty. With operands held over
       the empty slots, each of them repeats the product before it, so every
       bin of the synthesis pass gets a0p0 + 8(a1p1 + a2p2 + a3p3) + 7a4p4 in
       place of the five lines' sum, and from the first swap the playback
       subtracts up to eight times the comb.
     - medium
     - No operand is held, and an empty slot keeps its zero product as in
       release 2.2. No isolation gates were taken either, because the data
       registers left on the free clock (planner pipeline, reduction tree,
       lane products) load on every cycle.
     - the proof against the release 2.2 RTL, and the locked bench's cases
       whose plans keep fewer lines than slots, which the release 2.3 record
       names, on the RTL and both netlists
     - closed: the proof passed, and workload, block256, reset_core,
       config_midpass and reset_reg passed on the RTL and, in the release 2.3
       record run, on both netlists
   * - LP-4
     - A sample plays back from the bank in use when its read issues, so a
       read moved by one cycle across a swap changes that sample's residual.
       The read of bin 0 for the next period issues after the write of bin
       255, so an enable tied to the current sample's period drops it. The
       bench also checks every edge at the macros' pins against its own
       schedule (rules M1 to M9), and release 2.2 already makes exactly the
       scheduled accesses.
     - medium
     - No SRAM access changes, and the macros' power (4.490 mW at release
       2.2) is not a recovery target.
     - the locked bench's memory rules on the RTL and both netlists, and the
       macro class of the power table before and after
     - closed: the memory rules passed in every bench run on the RTL and both
       netlists in the release 2.3 record run, and the macros drew 4.484 mW
       against 4.490 at release 2.2
   * - LP-5
     - Revision B draws 0.974 mW more than release 2.0, and the clock pins
       of its 48 spare flops are only part of it, so most lies in the tree
       branches that reach the scattered spare groups. A gate inside a group
       keeps its branch running and saves about one flop's clock pin. A gate
       at the root of a branch that reaches only spares saves the branch,
       but a later metal ECO that uses one spare ties that gate's enable
       high and restarts the whole branch, while the level is held to the
       same 33.2 mW goal.
     - medium
     - The analysis measured the spares first. The 48 spare flops and the 26
       buffers that reach only them used 0.364 mW at release 2.2 (0.252 and
       0.111 mW), and the rest of the 0.974 mW is revision B's larger clk
       tree. The place stage puts one gate at the root of each region's
       spare branch for each clock, 11 gates over the 48 flops, each held
       closed by a tie-low cell of its own and opened in shift by scan_en.
       The level keeps the power of the largest branch that one spare's use
       restarts, 0.114 mW (spare_gate_southwest_clk, 10 flops and 13
       buffers), as margin under the goal.
     - the power table before and after, the level's power with that margin
       stated in the release 2.3 record, and the scan shift check through
       every chain with every gate open
     - closed: the record run's power check gave 30.321 mW, and the
       largest branch that one spare's use restarts is 0.114 mW, which
       leaves 2.88 mW under the goal; the scan shift passed through all
       eight chains with every gate open

Review of release 2.4
=====================

Release 2.4 closes the low-power design at 160 MHz as a new level,
oshun_cpd_fast, built from RTL in the same outline and pins. The review of
that plan found nothing that breaks in ordinary operation or at the mode
changes, and the rows below are the faults it showed in the plan's own
method and budgets. In the status, the record run is the release 2.4 record
named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - FS-1
     - Power recovery sized every path with spare slack down towards its
       0.2 ns margin, so release 2.3's layout has +0.212 ns at 133 MHz
       where the same flow without recovery has about +0.83 ns. Timed at
       6.25 ns, the worst lane path then shows about -1.06 ns instead of
       -0.43 ns, and a fixed-cycle path that sizing could close shows about
       -1.0 ns, where no register may be added, so the class table would
       ask for more pipelining than the design needs.
     - medium
     - The analysis times release 2.3's flow rerun with power recovery off
       (make speed-analysis LEVEL=unrecovered) at 6.25 ns with extracted
       parasitics. The released layout is used only for comparison.
     - the class table before and after each change in the release 2.4
       record, with the database it was taken from
     - closed: the table of the rerun (+0.739 ns at 133 MHz) showed 203
       failing endpoints, all inside the passes, worst -0.529 ns; every
       fixed-cycle path met 6.25 ns, and none needed a register
   * - FS-2
     - A cut inside each of the 16 lane multipliers holds sum and carry
       words of about 56 bits, 896 new clk flops. The longest chain becomes
       1,007 flops against a mean of 915.5, 10.03% over, and the scan
       balance target fails. At about 3.3 uW each the flops take about
       3.0 mW of the 3.4 mW between release 2.3 scaled to 160 MHz and the
       39.9 mW goal, before any sizing for speed.
     - medium
     - New clk flops are capped at 600 over the level. Each candidate stage
       is counted, and its chain balance and stage power estimate are
       checked at placement before it is taken. Resynthesis, restructuring
       and a register after the operand select come before a cut inside a
       multiplier.
     - the floorplan and scan check's chain balance, the power goal in
       sign-off, and the flop count of each stage in the record
     - closed: synthesis at 6.25 ns and two restructurings closed the
       level with no added flop (6,380 registers as at release 2.3); the
       chains are 7.4% over the mean, and the record run's power check
       gave 36.730 mW against the 39.9 mW goal
   * - FS-3
     - The constraints give rst_n half the clk period and reg_rst_n half
       the reg_clk period, 3.759 and 7.518 ns at 133 MHz, which the
       integration notes hand to the chip's reset controller. Reused at
       160 MHz they become 3.125 and 6.25 ns, so a controller path of 3.5 ns
       that meets release 2.3's notes fails at the chip while the macro
       still signs off.
     - low
     - The reset pins keep 3.759 and 7.518 ns at the new level, in its
       constraints and sign-off configuration, as the other port budgets
       keep their nanoseconds.
     - sign-off's port budget checks at the new level and the integration
       check with two copies at 160 MHz
     - closed: both passed with the 133 MHz budgets in the record run
   * - FS-4
     - A stage is added in the reduction tree. The group accumulator's gate
       is enabled by tree_valid, and held high one edge longer it still
       opens one edge early, loads the new stage's stale contents at the
       first edge of the pass, and each comb sample takes the last group of
       the bin before it. The first synthesis write breaks rule M9 and the
       bench fails. The correlation accumulators' gate (sum_tag.fit) and the
       folded sample's gate (fit_fresh) have the same hazard.
     - low
     - A gate whose register's load condition moves behind an added stage
       has its enable delayed through the same stages as the data. Only a
       gate that stays open for a whole pass is held open for the drain
       edges. The level added no stage, so no enable moved.
     - the locked bench (rule M9 and the residual) on the RTL and both
       netlists, and the activity check at the new level
     - closed: no load condition moved; in the record run the activity
       check passed on all 24 gates and the read check on 6 at the new
       level, and the bench passed on the RTL and both netlists

Review of release 2.5
=====================

Two faults were found at the ports of oshun_cpd_lp and oshun_cpd_fast with
legal inputs, and they come from RTL that every level shared (rows RC-1 and
RC-2). Release 2.5 repairs both at those two levels. One reviewer, who had no
part in the repair, then read the requirements, the plan's section on the
repair and the interface document, worked cases through the repair edge by
edge at both phases of reg_clk, and showed the faults in rows RC-3 to RC-9.
In the status, the sign-off runs are those of release 2.5 named in the
README.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 26 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - RC-1
     - The commit takes the settings at E but reads list entry l at E + l
       from the register-domain flops. A forced commit meets a LINE write
       with its handshake at E + 8, and the lane of entry 31 takes the new
       bin. A register-domain reset at E + 3 clears entries 3 to 31 before
       they are read, the loop runs on with three lines, and STATUS shows
       nothing. A commit request written at E + 13, after that reset, is
       cleared by the acknowledge at E + 35 and never served.
     - high
     - The sequencer copies all 32 entries into core flops at every block
       end, with the settings, and the lanes load from the copy. The
       acknowledge follows at once, only for a request sampled at E, so
       COMMIT_PENDING clears at the reg_clk edge among E + 1 and E + 2. The
       earlier levels keep the fault as stated behaviour.
     - bench runs config_midpass (LINE writes at E, E + 6 to E + 36 with
       reg_clk rising at E, and E + 1, E + 7 to E + 31 with the other
       phase) and reset_reg (register-domain resets at E + 1 to E + 4,
       E + 16 and E + 31, each followed by an update and a bit-exact
       residual, and new requests after resets at E + 1 to E + 4, E + 32 and
       E + 33), on the RTL and both netlists at both levels, and the faults
       commit_live_list and commit_late_ack
     - closed: all twelve runs passed at both levels in the release 2.5
       sign-off; on release 2.3's RTL config_midpass and reset_reg failed
       on rule M9 (a synthesis write of the changed or truncated list), the
       request scenario run alone read COMMIT_PENDING 0, and both faults
       fail the bench
   * - RC-2
     - A core-side ready rises at the last reg_clk edge up to R, from the
       core reset as seen one reg_clk edge before the handshake, so a CTRL
       write or a STATUS or PLAN_INFO read completes at R + 1 or R + 2,
       inside the reset, with OKAY, and a start in it is lost. The
       requirements allow no transfer into logic in reset.
     - medium
     - The core reset synchronizer has four stages, and the register port
       takes a view from stages 2 to 4, on from R - 2 until X. Core-side
       handshakes then fall at R at the latest or after X. R moves two clk
       edges later after the pin. The earlier levels keep the fault.
     - bench run reset_core (CTRL, STATUS and PLAN_INFO accesses with their
       ready placed at R - 1 to R + 2 at both phases, pins low for 1, 2, 3,
       4, 7 and 12 cycles), the reset_update and reset_planner placements,
       and the fault reset_seen_at_effect
     - closed: passed at both levels in the release 2.5 sign-off; on
       release 2.3's RTL, with the scenario run alone, a ready rose at
       R - 1 and its handshake fell at R + 1, and the fault fails
       reset_core, reset_planner and reset_update
   * - RC-3
     - Leaving test mode two edges after rst_n rose, stages 3 and 4 still
       hold the reset, so the core reset returns between clock edges and
       CORE_RESET_SEEN is set. Entering test mode one edge after the pin
       fell clears the core between edges while the planner's list write
       may be loading.
     - medium
     - test_mode may change only while rst_n has held one level for four
       clk edges at these levels, as many as its synchronizer has stages.
       The plan, the interface document and the integration notes state
       it. No case breaks the rule on purpose, since the outcome of a
       broken rule is not specified.
     - the bench's test-mode cases, which change test_mode only with both
       pins steady for hundreds of cycles
     - closed for the documents; a change that breaks the rule is not
       tested
   * - RC-4
     - A start in a write with its handshake at R - 1 or R is still lost
       with OKAY, since the core samples its pulse at R or later.
     - medium
     - None. The register domain takes such a transfer before the core
       reset acts, and a start that meets a core reset is lost or cut
       wherever the port sees the reset, so more stages would only move the
       loss earlier and add reset latency. CORE_RESET_SEEN reports it, and
       the host's poll loop ends.
     - bench runs reset_planner and reset_core, which place starts around
       the reset at both phases and run the poll loop
     - closed: passed at both levels
   * - RC-5
     - A core reset that takes effect at E + 1, with reg_clk rising at E,
       clears the acknowledge before any reg_clk edge sees it, so
       COMMIT_PENDING stays set, and CONFIG, CARRIER and LINE writes are
       refused, until the forced commit after the reset. With the other
       phase it clears at E + 1. The documents gave E + 1 or E + 2 without
       this case.
     - low
     - The interface document's rows for a commit state the case. The
       settings in force after the forced commit are the same either way.
     - bench run reset_update, with core resets at R = E, E + 1 and E + 2 at
       both phases, STATUS reads and LINE writes that show whether the
       request stayed pending, the forced commit that serves it and a
       bit-exact residual after it, and the fault commit_ack_kept_in_reset
     - closed: passed at both levels, and the fault fails reset_update
   * - RC-6
     - The repair adds 290 clk flops. With 600 more under the speed grade's
       cap, the longest chain would be 10.1% over the mean.
     - low
     - The cap counts the repair's 290 flops, so 310 are left at
       oshun_cpd_fast.
     - the floorplan and scan check's chain balance at both levels
     - closed: 6,670 registers, longest chain 8.4% over the mean at both
   * - RC-7
     - The new clock gate of the list copy is not in the activity check, so
       a gate that opens too often shows in no check.
     - low
     - The gate and its load condition (block_done) are listed.
     - the activity check at both levels
     - closed: 25 gates, no edge without a load, the copy's gate 6 edges
       in the workload at oshun_cpd_lp
   * - RC-8
     - The plan rejects loading the line slots at once for its 288 wires
       out of the southwest group, but the copy takes 288 wires from the
       same line flops.
     - low
     - The copy's wires end at flops that placement may put beside the line
       flops, and only the 14-bit load bus reaches the lanes. The plan says
       so, and the routed layouts give the figures.
     - global route overflow and DRC of both layouts
     - open: placement spread the copy over a band up to 583 um wide, and
       the first global-route overflow rose by 41% and 67%; the router ends
       clean and DRC is 0 at both, and a region for the copy was not
       tried
   * - RC-9
     - The build took the repair's model, bench and case patches only where
       they existed, so a missing patch would run release 2.2's
       expectations without an error.
     - medium
     - The patches are named without a wildcard, so a missing one stops the
       build. The repair's bench, model and case patches are in place.
     - every build of the two levels' sources
     - closed
