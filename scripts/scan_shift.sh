#!/usr/bin/env bash
# File list for the scan shift simulation of a layout netlist
# usage: scripts/scan_shift.sh NETLIST CHAINS_REPORT FILE_LIST
set -euo pipefail
netlist=$1
report=$2
list=$3

# Chain lengths from the stitching report
lengths=$(awk '/^chain / { print $2, $4 }' "$report")
chains=$(echo "$lengths" | grep -c .)
chained=$(echo "$lengths" | awk '{ sum += $2 } END { print sum }')
if [ "$chains" -ne 8 ]; then
  echo "scan shift: $chains chains in $report, expected 8"
  exit 1
fi

# Every flop of the netlist must be on a chain.
flops=$(grep -c '^ *sg13g2_s\?dfrbp' "$netlist")
if [ "$flops" -ne "$chained" ]; then
  echo "scan shift: $flops flops in $netlist, $chained on chains"
  exit 1
fi
echo "scan shift: $chains chains, $chained flops"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$(dirname "$list")"
{
  echo "-DFUNCTIONAL"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "tb/scan/scan_shift_tb.sv"
  echo "$netlist"
  echo "$lengths" | awk '{ printf "+length%d=%d\n", $1, $2 }'
} > "$list"
