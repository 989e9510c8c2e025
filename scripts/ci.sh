#!/usr/bin/env bash
# Continuous-integration steps, each counted, with a closing tally
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s"
  fi
}

# Reference model and generated cases
step model-self-test python3 model/oshun_model.py --self-test
step cases-current python3 model/gen_cases.py --check

# Sign-off function checks on the RTL and bench
step signoff-function signoff run signoff/oshun_cpd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/function

# A fault inside a macro, which memory BIST must report for that macro alone
step bench-macro-fault make bench-macro-fault
step bench-macro-fault-fails make bench-macro-fault-fails

# The ECO level: the patched copy of RTL, bench, model and cases, its
# sign-off function checks and its constraints on the resynthesized netlist
step eco-sources make eco-src
step eco-signoff-function signoff run signoff/oshun_cpd_eco1.toml --only lock,design,bench -j 8 --out build/ci/eco_function
step eco-early make eco-early

# The second ECO level: the fixed RTL, bench and cases on the compact
# derivative, with its sign-off function checks and constraints
step eco2-sources make eco2-src
step eco2-signoff-function signoff run signoff/oshun_cpd_compact_eco2.toml --only lock,design,bench -j 8 --out build/ci/eco2_function
step eco2-early make eco2-early

# Flow through global placement and its checks
step flow make ci-flow
step equivalence make equiv
step equivalence-fails make equiv-fails
step signoff-early make early
step floorplan make check-floorplan
step floorplan-fails make check-floorplan-fails
step scan-shift make scan-shift
step scan-shift-fails make scan-shift-fails
step reset-xcheck make xcheck
step reset-xcheck-fails make xcheck-fails
step reset-xcheck-test-mode make xcheck-test-mode
step reset-xcheck-test-mode-fails make xcheck-test-mode-fails

# The compact derivative: the patched RTL in its own outline, through global
# placement and its checks
step compact-flow make compact-ci-flow
step compact-signoff-early make compact-early
step compact-floorplan make compact-check-floorplan
step compact-floorplan-fails make compact-check-floorplan-fails

# The low-power level: the power patch and the commit and core reset repair
# on the release 2.2 sources, the repair's model and cases, its sign-off
# function checks, the proof of its RTL against release 2.2's with the same
# repair, the activity check of its clock gates, and its flow through global
# placement
step lp-sources make lp-src
step lp-model-self-test python3 build/lp/src/model/oshun_model.py --self-test
step lp-cases-current python3 build/lp/src/model/gen_cases.py --check
step lp-signoff-function signoff run signoff/oshun_cpd_lp.toml --only lock,design,bench -j 8 --out build/ci/lp_function
step lp-proof make lp-prove
step lp-proof-fails make lp-prove-fails
step lp-activity make lp-activity-check
step lp-activity-fails make lp-activity-check-fails
step lp-read-check-fails make lp-read-check-fails
step lp-signoff-early make lp-early
step lp-floorplan make lp-check-floorplan

# The 160 MHz speed grade: the speed patch on the low-power sources, its
# sign-off function checks, the activity check and its faults, and its flow
# through global placement
step fast-sources make fast-src
step fast-signoff-function signoff run signoff/oshun_cpd_fast.toml --only lock,design,bench -j 8 --out build/ci/fast_function
step fast-activity make fast-activity-check
step fast-activity-fails make fast-activity-check-fails
step fast-signoff-early make fast-early
step fast-floorplan make fast-check-floorplan

# Per-layer mask comparison for the metal-only ECO, on a small placement of
# the kit's cells
step compare-masks make compare-masks-small
step compare-masks-fails make compare-masks-fails

# Two copies placed from the committed views alone
step integration make integration-check
step integration-fails make integration-check-fails

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
