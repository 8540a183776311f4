#!/usr/bin/env bash
# ============================================================================
# fourstate_reset.sh : poppy four-state run, control outputs after reset
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${FOURSTATE_OUT:-build/checks/fourstate}
seconds=${FOURSTATE_SECONDS:-120}
poppy=${POPPY:-poppy}
harness=tests/fourstate/fourstate_reset_tb.sv

fail() {
  echo "fourstate_reset: $*"
  echo "fourstate_reset: FAIL"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# FOURSTATE_RTL replaces the design's list, to run a changed copy
if [ -n "${FOURSTATE_RTL:-}" ]; then
  rtl=$FOURSTATE_RTL
else
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
    || fail "no file list in design.json"
fi

sram=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for file in $rtl "$harness" "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -s "$file" ] || fail "missing $file"
done
command -v "$poppy" >/dev/null 2>&1 || fail "no $poppy"

mkdir -p "$out"
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY="
  echo "$sram"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for file in $rtl "$harness"; do
    echo "$(realpath "$file")"
  done
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$out/run.log
start=$(date +%s)
timeout "$seconds" "$poppy" sim -f "$out/files.f" --top fourstate_reset_tb \
  --timescale 1ns/1ps --threads 4 --seed 1 > "$log" 2>&1
status=$?
echo "fourstate_reset: simulator exit $status after $(( $(date +%s) - start )) s, log $log"

grep -e '^fourstate' -e 'FOURSTATE' -e 'rror' "$log" | head -20
[ $status -eq 124 ] && fail "run past $seconds s"
[ $status -ne 0 ] && fail "simulator exit $status"
grep -qx 'FOURSTATE PASS' "$log" || fail "no pass line in $log"
echo "fourstate_reset: PASS"
