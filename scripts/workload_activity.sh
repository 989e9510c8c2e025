#!/usr/bin/env bash
# The bench's workload run on a layout netlist, with the activity of its nets
# usage: scripts/workload_activity.sh NETLIST SOURCES FILE_LIST LOG ACTIVITY COMMAND
set -uo pipefail
netlist=$1
sources=$2
list=$3
log=$4
activity=$5
command=$6

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench_files="$sources/tb/oshun_tb_memory.sv $sources/tb/oshun_tb_macros.sv $sources/tb/oshun_tb.sv"
for file in "$netlist" $bench_files "$sources/tests/cases/workload.ctl"; do
  if [ ! -s "$file" ]; then
    echo "workload activity: $file is missing"
    exit 1
  fi
done

# File list
# The macros are the bench's own models around the kit's core, as in the
# bench's runs on RTL.
mkdir -p "$(dirname "$list")"
{
  echo "-DFUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for file in $bench_files; do
    echo "$file"
  done
  echo "$netlist"
  echo "+test=workload"
  echo "+cases=$sources/tests/cases"
} > "$list"

# Run
rm -f "$activity"
bash -c "$command"
status=$?
grep '^case workload\|^FIGURE\|^BENCH' "$log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log"; then
  echo "workload activity: the bench did not pass on $netlist (exit $status)"
  rm -f "$activity"
  exit 1
fi
if [ ! -s "$activity" ]; then
  echo "workload activity: no activity in $activity"
  exit 1
fi
