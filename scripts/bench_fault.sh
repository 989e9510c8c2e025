#!/usr/bin/env bash
# Bench run with one fault inside a macro, which memory BIST must report.
# Arguments: the .cmd file of a bench run that sign-off wrote, the fault in the
# bench's +macro_fault syntax, the BIST_FAIL bits expected (STATUS bits 7:4)
# and a log file. Passes only when the run fails on a STATUS read that shows
# exactly those bits. The simulation exits 0 either way, so only its BENCH
# lines are read.
set -u
command_file=$1
fault=$2
expected=$3
log=$4

if [ ! -s "$command_file" ]; then
  echo "bench fault: no bench command in $command_file"
  exit 1
fi

bash -c "$(cat "$command_file") +macro_fault=$fault" > "$log" 2>&1
status=$?
line=$(grep -m1 '^BENCH FAIL' "$log")
echo "exit $status: ${line:-no BENCH FAIL line}"
if [ -z "$line" ] || grep -q '^BENCH PASS' "$log"; then
  echo "bench fault: the run with +macro_fault=$fault passed"
  exit 1
fi

# The first failure must be the BIST_FAIL read of STATUS (0x00C)
got=$(echo "$line" | sed -n 's/.*read of 00c at cycle [0-9]*: got \([0-9a-f]\{8\}\),.*/\1/p')
if [ -z "$got" ]; then
  echo "bench fault: the first failure is not a STATUS read"
  exit 1
fi
flags=$(( (0x$got >> 4) & 0xF ))
if [ $flags -ne $(( expected )) ]; then
  printf 'bench fault: BIST_FAIL reads %x, expected %x\n' $flags $(( expected ))
  exit 1
fi
printf 'bench fault: +macro_fault=%s gives BIST_FAIL %x as expected\n' "$fault" $flags
