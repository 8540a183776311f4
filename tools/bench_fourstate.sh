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

json() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print($1)"
}

rtl=$(json "' '.join(d['files'])")
bench_files=$(json "' '.join(d['bench']['files'])")
bench_top=$(json "d['bench']['top']")
period=$(json "d['clocks'][0]['period_ns']")

sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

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

for file in $rtl $bench_files "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "bench_fourstate: missing $file"
    exit 1
  fi
done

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
