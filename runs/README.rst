Runs
====

One row per run that decided something, newest last. Slacks are at the slow
corner for setup and the worst corner for hold, in ns. Area is the standard
cell area in um2 without the SRAMs (the SRAMs add 240,677 um2). A dash marks
a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - r01_first_synthesis
     - efa2505
     - synthesis
     - -1.189 (estimate)
     - -949.0 (estimate)
     - -
     - -
     - -
     - 672,926
   * - r02_first_placement
     - efa2505
     - placement
     - +0.210
     - 0.000
     - -0.525 (before the tree)
     - -
     - -
     - 826,254
   * - r03_trial_clock_tree
     - efa2505
     - trial clock tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04_first_bench
     - 66f904f
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - r05_mutant_survivors
     - b4c1bbf
     - RTL mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r06_clock_tree_and_route
     - 2ff758b
     - routed, filled GDS
     - +0.716
     - 0.000
     - +0.057
     - 0
     - 0 (router)
     - 856,302
   * - r07_first_signoff
     - 41c4bf7
     - whole sign-off
     - +0.716
     - 0.000
     - +0.057
     - 0
     - fill rules and TM2.c
     - 856,302
   * - r08_closure_trees_and_outline
     - c86d55d
     - routed, filled GDS (flow figures)
     - +0.857
     - 0.000
     - +0.141
     - 0
     - 0 (router)
     - 861,295
   * - r09_mutants_third_attempt
     - a3848bf
     - RTL mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - r10_release
     - ad650a7, 166d802
     - whole sign-off and release run
     - +0.840
     - 0.000
     - +0.106
     - 0
     - 0
     - 861,296
   * - r11_pin_plan_release
     - 4f5e4f7, 606e4c9
     - whole sign-off and release run
     - +0.704
     - 0.000
     - +0.117
     - 0
     - 0
     - 851,315
   * - r12_eco1
     - 5692dfc
     - ECO on the routed 1.1 database, whole sign-off of both levels
     - +0.703
     - 0.000
     - +0.118
     - 0
     - 0
     - 853,581
   * - r13_memory_checks
     - a314748
     - memory checks in the bench, whole sign-off and release runs of both
       levels
     - +0.703
     - 0.000
     - +0.118
     - 0
     - 0
     - 853,581
   * - r14_compact, trial T1 (accepted)
     - 6e87eae
     - global route of the compact derivative, then routed (flow figures)
     - +0.878 at global route, +0.863 routed
     - 0.000
     - +0.135 routed
     - 4,994 first pass, 1 at the end
     - 0 (router)
     - -
   * - r14_compact, trial T2 (lane block 20 um east)
     - 6e87eae with lane shift 220 um
     - global route
     - +0.780
     - 0.000
     - -
     - 4,901 first pass, 1 at the end
     - -
     - -
   * - r14_compact, trial T3 (southwest group at 55%)
     - 6e87eae with the southwest group at 55%
     - global route, then routed as a probe (flow figures)
     - +0.566 at global route, +0.581 routed
     - 0.000
     - -
     - 3,867 first pass, 1 at the end
     - -
     - -
   * - r14_compact
     - c456ebd
     - whole sign-off of all three levels and release run of the compact
       derivative
     - +0.838
     - 0.000
     - +0.119
     - 0
     - 0
     - 850,235
   * - r15_bench_edges
     - a732cbf
     - whole sign-off of all three levels and release runs of each, with the
       bench of release 2.1; layouts unchanged
     - +0.838 (compact), +0.703 (ECO)
     - 0.000
     - +0.118
     - 0
     - 0
     - 850,235 (compact)
   * - r16_spares_metal_eco, revision B (spare cells)
     - 561d107
     - whole sign-off of oshun_cpd_compact with 542 spare cells
     - +0.836
     - 0.000
     - +0.088
     - 4,316 first pass, 1 at the end
     - 0
     - 860,407
   * - r16_spares_metal_eco
     - 561d107
     - whole sign-off of all four levels and release runs of each; MR-3
       fixed at oshun_cpd_compact_eco2 as a metal-only ECO on revision B (27
       nets routed again, Metal1 to Metal3)
     - +0.836 (ECO 2), +0.703 (ECO)
     - 0.000
     - +0.088
     - -
     - 0
     - 860,407 (ECO 2)
   * - r17_low_power, first layout
     - 204fc02
     - route of oshun_cpd_lp with the power patch and the spare gates,
       sign-off's power check 30.898 mW
     - +0.829 (flow)
     - 0.000
     - +0.130 (flow)
     - -
     - -
     - -
   * - r17_low_power
     - 26a105b
     - whole sign-off of all five levels and release runs of each;
       oshun_cpd_lp at 30.321 mW
     - +0.212 (low-power)
     - 0.000
     - +0.124
     - 3,504 first pass, 0 at the end
     - 0
     - 865,735 (low-power)
   * - r18_speed_grade, analysis
     - 177521f
     - route of oshun_cpd_lp's flow without power recovery, timed at
       6.25 ns (make speed-analysis LEVEL=unrecovered); +0.739 at 7.518 ns
     - -0.529 (flow)
     - -45.763 (flow)
     - +0.128 (flow)
     - -
     - -
     - -
   * - r18_speed_grade, synthesis at 6.25 ns
     - 177521f
     - route of oshun_cpd_fast without the speed patch
     - +0.167 (flow)
     - 0.000
     - +0.124 (flow)
     - -
     - -
     - -
   * - r18_speed_grade, first full sign-off
     - working build
     - whole sign-off of oshun_cpd_fast with the speed patch, all checks
       passed but the record; the scan shift then failed (spare reg_clk
       flops on the synchronizer's output)
     - +0.300
     - 0.000
     - +0.067
     - -
     - 0
     - 884,732
   * - r18_speed_grade
     - 177521f
     - whole sign-off of all six levels and release runs of each;
       oshun_cpd_fast at 6.25 ns and 36.73 mW
     - +0.187 (speed grade)
     - 0.000
     - +0.117
     - 4,336 first pass, 1 track at its last report (router clean)
     - 0
     - 883,132 (speed grade)
   * - r19_commit_reset, first sign-off
     - working build
     - whole sign-off of oshun_cpd_lp and oshun_cpd_fast with the repair;
       failed on the bench's 16 runs (at most 12), the views, the faults'
       missing cases and the record, every other check passed
     - +0.297 (low-power), +0.223 (speed grade)
     - 0.000
     - +0.104, +0.107
     - 4,930 and 7,233 first pass, 1 track at the end (router clean)
     - 0
     - 902,582 (low-power), 913,015 (speed grade)
   * - r19_commit_reset
     - f17650d
     - whole sign-off of all six levels SIGNOFF PASS with the record
       (183 min), release runs of the two repaired levels
     - +0.297 (low-power), +0.223 (speed grade)
     - 0.000
     - +0.104, +0.107
     - 4,930 and 7,233 first pass, 1 track at the end (router clean)
     - 0
     - 902,582 (low-power), 913,015 (speed grade)
