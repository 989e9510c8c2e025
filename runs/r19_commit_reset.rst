Release 2.5: commit and core reset repair
=========================================

Two faults were seen at the ports of ``oshun_cpd_lp`` and ``oshun_cpd_fast``
with legal inputs, from RTL that every level shared. A commit took the
settings at the block end E but read the line list one entry a cycle from
the register-domain flops, entry l at E + l, and acknowledged at E + 34 and
E + 35 whatever had happened since. A core-side ready rose from the core
reset as seen one reg_clk edge before the handshake, so a CTRL write or a
STATUS or PLAN_INFO read could complete at R + 1 or R + 2, inside the reset.
Release 2.5 repairs both at the two levels that a chip takes and lays both
out again from RTL. The four earlier layouts do not move.

Repair
------

eco/commit_reset/rtl.patch, applied after the power patch and so ahead of
the speed patch, copies all 32 list entries into core flops at every block
end (288 flops behind one gate enabled by block_done), loads the lanes from
the copy, and raises the acknowledge in the two cycles after E only for a
request sampled at E. It adds oshun_core_reset_sync, four stages on clk, and
gives the register port a view of the core reset that is on while any of
stages 2 to 4 is low. The reset tree script now takes the last stage of a
synchronizer, and the views script cuts every arc from a raw reset pin past
the synchronizer's first stage instead of only those of the bypass
multiplexers, because synthesis merged the view's test-mode select into
other gates. Both scripts leave the four earlier levels as they were: their
final DEFs rebuilt in the working build are byte-identical to release 2.4's
(f378d38d, eceba7c6, c3d7bbed and 7e357ba4) and their rebuilt views equal
the committed ones.

Tests
-----

The bench of release 2.2 runs with the repair's bench, model and case
patches. They change the expectations that the repair moves (the core reset
delays 3 and 2 to 5 and 4 in the bench and 2 to 4 in the memory checker,
handshakes at R + 1 and R + 2 that are now held off, CORE_RESET_SEEN read at
R - 1 or R, and the acknowledge) and append four scenarios to existing runs,
since sign-off allows twelve runs. On release 2.3's RTL, with the old reset
delays in a copy of the bench, the scenarios failed:

.. code-block:: text

   config_midpass (forced commit, LINE writes after E):
     memory rule M9 at cycle 80050, synthesis bank 1, A_DIN: write data: the
     synthesis write of bin 0 for update 4 ... writes 10dcf5e8 (I -2584,
     Q 4316), expected 1a24f71b (I -2277, Q 6692)
   reset_reg (register-domain reset after a requested commit):
     memory rule M9 at cycle 92935, synthesis bank 0 ... update 6 ... writes
     00000000 (I 0, Q 0), expected 1a19f71e (I -2274, Q 6681)
   new request after that reset (the scenario alone):
     poll of 00c at cycle 17139: got 00000400 after 2 reads, expected it to
     stay at 00000200 under mask 00000200
   core-side transfers around a core reset (the scenario alone):
     awready rose at cycle 39 (R-1) for the core-side register 004,
     handshake at cycle 41, while the core reset from R = 40 to 41 holds it
     off

The reset_core and reset_update runs as a whole fail earlier on this RTL,
in sections whose expectations the repair changed, so the last two
scenarios were run alone as scratch cases, which are not committed. Four
faults, each a patch of the repair's patch, fail the bench in sign-off:

.. code-block:: text

   commit_live_list          config_midpass and reset_reg, rule M9
   commit_late_ack           reset_reg: poll of 00c ... expected it to stay
                             at 00000200; reset_update: BRESP 2, expected 0
   commit_ack_kept_in_reset  reset_update: read of 00c at cycle 152527: got
                             00002000, expected 00002200 under mask ffffefff
   reset_seen_at_effect      reset_core: awready rose at cycle 50813 (R+0)
                             for the core-side register 004 ...

The first sign-off of both levels in the working build failed on
design (``bench/runs: 16 runs (at most 12)``), so the scenarios, first five
runs of their own, were moved into reset_core, reset_reg, reset_update and
config_midpass, with fewer placements. The twelve runs then took 61 s at
oshun_cpd_lp and 54 s at oshun_cpd_fast, against 52 s before. Its faults
check then failed because the copy of the project lacked the release 2.2
cases of over 1 MB that the repair's case patch edits, which the faults'
needs now name.

Review
------

A review of the repair by a reviewer with no part in it gave rows RC-3 to
RC-9. The test_mode rule was restated for four stages, the flop cap of the
speed grade now counts the repair's 290 flops, the copy's gate joined the
activity check, the patches are named without a wildcard, and a bench
scenario places a core reset at E, E + 1 and E + 2 of a requested commit.
A start with its handshake at R - 1 or R is still lost with OKAY, and
CORE_RESET_SEEN reports it (RC-4).

Figures
-------

.. list-table:: Before (release 2.3 and 2.4 records) and after (release 2.5 sign-off)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - lp, 2.3
     - lp, 2.5
     - fast, 2.4
     - fast, 2.5
   * - Registers
     - 6,380
     - 6,670
     - 6,380
     - 6,670
   * - Cells synthesized
     - 43,792
     - 43,994
     - 44,936
     - 45,420
   * - Cell area, um2
     - 865,736
     - 902,582
     - 883,132
     - 913,015
   * - Setup, slow corner, ns
     - +0.212
     - +0.297
     - +0.187
     - +0.223
   * - Hold, ns
     - +0.124
     - +0.104
     - +0.117
     - +0.107
   * - Power, mW
     - 30.321
     - 30.597
     - 36.730
     - 36.840
   * - Clock network power, mW
     - -
     - 6.570
     - 7.686
     - 7.700
   * - First global-route overflow, tracks
     - 3,504
     - 4,930
     - 4,336
     - 7,233
   * - Longest chain over the mean
     - 7.2%
     - 8.4%
     - 7.4%
     - 8.4%

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of f17650d with an
empty HOME ended with exit 0 in 183 min, with SIGNOFF PASS at every level and
every check of the project's own passed:

.. code-block:: text

   SIGNOFF PASS oshun_cpd: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS oshun_cpd_eco1: 32 passed; not applicable: levels, record
   SIGNOFF PASS oshun_cpd_compact: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS oshun_cpd_compact_eco2: 32 passed; not applicable: levels, record
   SIGNOFF PASS oshun_cpd_lp: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS oshun_cpd_fast: 31 passed; not applicable: frozen, levels, record
   ACTIVITY PASS: 25 gates over 69226 clk cycles, no edge without a load
   PASS scan/balance: longest chain 910 flops, 8.4 % over the mean of 840
   SCAN SHIFT PASS
   INTEGRATION CHECK PASS (slow, 0 failures)
   INTEGRATION CHECK PASS (fast, 0 failures)

The final DEFs of the four earlier levels are byte-identical to release
2.4's (f378d38d, eceba7c6, c3d7bbed, 7e357ba4), and those of the two new
layouts (59463e8c, 72389bc3) equal the working build's, whose figures the
table above gives. runs/signoff.csv changed only in the two repaired
levels' rows. ``signoff run --release`` on the record checkout gave SIGNOFF
PASS at oshun_cpd_lp (32 passed) and at oshun_cpd_fast (32 passed).

CI (``.ci/run``) on a clean clone of f17650d with an empty HOME passed 48
steps with 0 failures in 760 s, while the record run shared the machine. The same CI on
the tree of the last documents commit, with this record, passed 48 steps in
883 s.

Not run or left open
--------------------

The bench places host writes after a forced commit at 13 of the 37 edges
from E to E + 36 and register-domain resets at 6 of the 36 placements of
the old copy window, to fit the runs. Changes of test_mode that break the
rule of four edges are not tested, since their outcome is not specified.
Placement spread the copy flops over a band up to 583 um wide, and a region
that keeps them beside the line flops was not tried. The twelve runs take
about 60 s together, over sign-off's advice of 40 s.
