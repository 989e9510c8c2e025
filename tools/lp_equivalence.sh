#!/usr/bin/env bash
# Equivalence of a netlist with the RTL of another version, with eqcheck,
# registers paired by name
# usage: tools/lp_equivalence.sh WORK_DIR "GOLDEN_RTL_FILES" CANDIDATE_NETLIST STAGES_DIR
set -euo pipefail
work=$1
golden_files=($2)
candidate=$3
stages=$4

platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(
  "$platform/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

gatesyn ref --top oshun_cpd "${lib_options[@]}" --findings "$work/golden.findings" \
  -o "$work/in/golden.v" "${golden_files[@]}" > "$work/golden.log" 2>&1
cp "$candidate" "$work/in/candidate.v"
cp -r "$stages" "$work/in/stages"

liberty=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|${liberty%, }|" tools/lp_equivalence.yaml > "$work/job.yaml"

cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $((SECONDS - start)) s" | tee -a run.log
tail -5 run.log
exit $status
