First bench runs on the whole RTL
=================================

Runs: ``signoff run signoff/oshun_cpd.toml --only lock,design,bench``, first
at commit efa2505 with the bench as first written, then with the bench's
power-up fix (commit 66f904f).

All eight runs failed at first, and all for one cause. The core never took a
commit: STATUS kept COMMIT_PENDING at 1, LOOP_ENABLED never rose and no comb
was ever applied. The first mismatch of the workload was sample 10196, the
first that should use update 1 (expected I 344, Q 194, got the input I 687,
Q 389).

A trace of the fold unit showed the period count passing 16 without a block
end, because block_periods read 0. The shadow settings sit in
``oshun_update`` behind a clock gate that is closed while no update runs. The
bench held rst_n low from time 0, and the reset synchronizer's second stage
happened to start at 0 as well, so the synchronized reset never had a falling
edge. Flops whose clocks ran were cleared by their next clock edge with reset
low, but flops behind a closed clock gate kept their random start values. In
silicon an asynchronous clear is a level and clears them regardless, so this
is a property of event-driven simulation, not a design fault.

The bench now starts both reset pins high and lowers them after three cycles,
which gives the synchronized resets a falling edge in RTL and gate-level
simulation alike. With that, all eight runs pass bit-exact against the model:

==============  ==================  ==================  ========
Run             stall_cycles        update_cycles       seconds
==============  ==================  ==================  ========
workload        0                   4,168               0.95
reset_core      0                   4,168               0.98
reset_reg       0                   4,168               0.81
config_midpass  0                   4,167               1.01
planner         0                   4,168               1.07
bist            0                   4,167               0.86
saturate        0                   4,170               1.38
block256        0                   4,168               4.62
==============  ==================  ==================  ========

The sign-off command's bench check then passed 12 of 12 items in 20 s, with
bench_stall_cycles = 0 and bench_update_cycles = 4,168 against the limit of
4,224. Its coverage check passed at 98.3% of lines and 97.4% of branches.

Its mutant check failed: 20 of 30 mutants over all modules were caught (26
needed) and 17 of 20 in control logic (14 needed). The survivors are answered
with better tests in a later record.
