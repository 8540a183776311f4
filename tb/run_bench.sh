#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench in Verilator and run every run
# ============================================================================
#
# Usage: tb/run_bench.sh [RUN ...]   (RUN is a test name, e.g. basic; default all)
# BENCH_RTL may list other design files in place of those of design.json.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench
cd "$root"

# ============================================================================
# Sources
# ============================================================================

source tb/bench_sources.sh
check_bench_sources run_bench || exit 1

# ============================================================================
# Build
# ============================================================================

mkdir -p "$out/logs"
build_start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 --top-module "$bench_top" \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= \
      --Mdir "$out/obj" -o Vbench \
      "$sram" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      $bench_files $rtl > "$out/logs/build.log" 2>&1; then
  tail -40 "$out/logs/build.log"
  echo "run_bench: build failed"
  exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $build_start" | bc)"

# ============================================================================
# Runs
# ============================================================================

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
  "$out/obj/Vbench" $args "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Simulator trailer lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] \
     || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf "%-24s %s %6.2f s  %s\n" "$name" "$verdict" "$seconds" "$figure"
  if [ $verdict = FAIL ]; then
    grep -v '^- ' "$log" | grep -e 'BENCH FAIL' -e '%Error' -e 'Assertion' -e '%Fatal' | head -5
  fi
done

printf "runs total %.1f s, %d failed\n" "$total" "$failed"
[ $failed -eq 0 ]
