#!/usr/bin/env bash
# Equivalence of a layout netlist with scan against the RTL, with eqcheck
# usage: tools/equivalence.sh NETLIST STAGES_DIR WORK_DIR RTL_FILES...
set -euo pipefail
netlist=$1
stages=$2
work=$3
shift 3

# Libraries, as in synthesis
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(
  "$platform/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference without the scan outputs, which the RTL ties low
lib_options=()
for library in "${libraries[@]}"; do
  lib_options+=(--lib "$library")
done
gatesyn ref --top oshun_cpd "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# Netlist copy with scan_out turned into an internal wire
perl -0pe 's/,(\s*)scan_out\)/)/; s/^(\s*)output(\s.*?)scan_out;/$1wire$2scan_out;/m' \
  "$netlist" > "$work/in/netlist.v"
grep -q 'wire \[7:0\] scan_out;' "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# Job
liberty=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBERTY@|${liberty%, }|" tools/equivalence.yaml > "$work/job.yaml"

cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "eqcheck exit $status after $((SECONDS - start)) s" | tee -a run.log
tail -5 run.log
exit $status
