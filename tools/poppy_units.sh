#!/usr/bin/env bash
# ============================================================================
# poppy_units.sh : front, control and back unit tests in poppy
# ============================================================================
#
# Usage: tools/poppy_units.sh [TEST ...]   (front, ctrl, back; default all)
# The lane's own unit test runs in poppy from tools/lane_trial.mk.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/units/poppy
cd "$root"

threads=${POPPY_THREADS:-4}
seconds=${POPPY_SECONDS:-900}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog

command -v poppy > /dev/null 2>&1 || { echo "poppy_units: no poppy on PATH"; exit 1; }
mkdir -p "$out/logs"

# Run-time copy of the macro model without its per-access messages
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$out/sram_model.v"

# ============================================================================
# Sources and pass lines of each test
# ============================================================================

sources() {
  case $1 in
    front)
      echo "$out/sram_model.v"
      echo "-v $cells/primitives.v"
      echo "-v $cells/sky130_fd_sc_hd.v"
      realpath rtl/pdp_sram_512x32.sv rtl/pdp_ingress.sv rtl/pdp_nozzle_comp.sv \
        rtl/pdp_skew_fifo.sv rtl/pdp_err_store.sv rtl/pdp_clock_gate.sv rtl/pdp_ht_lane.sv \
        tests/unit/pdp_front_tb.sv
      ;;
    ctrl | back)
      echo "-v $cells/primitives.v"
      echo "-v $cells/sky130_fd_sc_hd.v"
      echo "$out/sram_model.v"
      realpath rtl/*.sv
      if [ "$1" = ctrl ]; then
        realpath tests/unit/pdp_ctrl_print_stub.sv tests/unit/pdp_ctrl_tb.sv
      else
        realpath tests/unit/pdp_back_sram_stub.sv tests/unit/pdp_back_tb.sv
      fi
      ;;
  esac
}

top_of() {
  case $1 in
    front) echo pdp_front_tb ;;
    ctrl)  echo pdp_ctrl_tb ;;
    back)  echo pdp_back_tb ;;
  esac
}

pass_line() {
  case $1 in
    front) echo '^FRONT PASS' ;;
    *)     echo '^(UNIT )?PASS$' ;;
  esac
}

# ============================================================================
# Runs
# ============================================================================

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(front ctrl back)
fi

# The simulator reports $error, $fatal and failed assertions at a line start
fault='^(ERROR|FATAL)|BENCH FAIL|FRONT FAIL'
failed=0
for test in "${tests[@]}"; do
  if [ -z "$(top_of "$test")" ]; then
    echo "poppy_units: no test named $test"
    exit 1
  fi
  {
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    sources "$test"
  } > "$out/$test.f"

  log=$out/logs/$test.log
  start=$(date +%s.%N)
  timeout "$seconds" poppy sim -f "$out/$test.f" --top "$(top_of "$test")" --timescale 1ns/1ps \
    --threads "$threads" --build-threads "$threads" --seed 1 +seed=1 > "$log" 2>&1
  status=$?
  seconds_used=$(echo "$(date +%s.%N) - $start" | bc)

  verdict=PASS
  if [ $status -ne 0 ] || ! grep -qE "$(pass_line "$test")" "$log" \
     || grep -q -E "$fault" "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-8s %s %7.1f s  exit %d\n" "$test" "$verdict" "$seconds_used" "$status"
  if [ $verdict = FAIL ]; then
    grep -E "$fault" "$log" | head -5
    [ $status -eq 124 ] && echo "  run past $seconds s"
  fi
done

[ $failed -eq 0 ]
