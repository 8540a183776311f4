#!/usr/bin/env bash
# ============================================================================
# bench_fourstate.sh : one short testbench run in poppy, four-state
# ============================================================================
#
# Usage: tools/bench_fourstate.sh [PLUSARG ...]   (default +test=basic +lines=8)
# Fails on a build error, a simulator error, an unknown control output after
# reset, or any run that does not end with BENCH PASS.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench/fourstate
cd "$root"

plusargs=("$@")
if [ ${#plusargs[@]} -eq 0 ]; then
  plusargs=(+test=basic +lines=8)
fi

# ============================================================================
# Sources
# ============================================================================

# The design files of design.json, whatever BENCH_RTL says
unset BENCH_RTL
source tb/bench_sources.sh

mkdir -p "$out"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$sram"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for file in $bench_files $rtl; do
    echo "$root/$file"
  done
} > "$out/files.f"

check_bench_sources bench_fourstate || exit 1

# ============================================================================
# Run
# ============================================================================

log=$out/run.log
timeout 900 poppy sim -f "$out/files.f" --top "$bench_top" --timescale 1ns/1ps \
  --threads 4 --seed 1 "${plusargs[@]}" "+period_ns=$period" > "$log" 2>&1
status=$?

last=$(grep -v -e '^poppy: ' -e '^- ' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
   || grep -q -e 'BENCH FAIL' -e 'error' -e 'Error' -e 'Assertion' "$log"; then
  grep -e 'BENCH FAIL' -e 'error' -e 'Error' -e 'Assertion' "$log" | head -10
  echo "bench_fourstate: FAIL (exit $status, log $log)"
  exit 1
fi
echo "bench_fourstate: PASS ${plusargs[*]}"
