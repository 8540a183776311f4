#!/usr/bin/env bash
# ============================================================================
# poppy_bench.sh : every testbench run in poppy
# ============================================================================
#
# Usage: tools/poppy_bench.sh [RUN ...]   (RUN is a test name, e.g. basic; default all)
# BENCH_RTL may list other design files in place of those of design.json.
# Each run compiles anew, so a run that fails to build fails alone.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench/poppy
cd "$root"

threads=${POPPY_THREADS:-4}
seconds=${POPPY_SECONDS:-900}

# ============================================================================
# Sources
# ============================================================================

source tb/bench_sources.sh

command -v poppy > /dev/null 2>&1 || { echo "poppy_bench: no poppy on PATH"; exit 1; }
check_bench_sources poppy_bench || exit 1

mkdir -p "$out/logs"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$sram"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for file in $bench_files $rtl; do
    realpath "$file"
  done
} > "$out/files.f"

# ============================================================================
# Runs
# ============================================================================

# The simulator reports $error, $fatal and failed assertions at a line start
fault='^(ERROR|FATAL)|BENCH FAIL|FRONT FAIL'
failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  test=$(echo "$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
    continue
  fi
  log=$out/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$seconds" poppy sim -f "$out/files.f" --top "$bench_top" --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" --seed 1 \
    $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds_used=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds_used" | bc)

  # Lines of the simulator's own start with "poppy: " or "- "
  last=$(grep -v -e '^poppy: ' -e '^- ' "$log" | tail -1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
     || grep -q -E "$fault" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %s %7.1f s  exit %d\n" "$name" "$verdict" "$seconds_used" "$status"
  if [ $verdict = FAIL ]; then
    grep -E "$fault" "$log" | head -5
    [ $status -eq 124 ] && echo "  run past $seconds s"
  fi
done

printf "runs total %.1f s, %d failed\n" "$total" "$failed"
[ $failed -eq 0 ]
