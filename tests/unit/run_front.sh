#!/bin/sh
# ============================================================================
# run_front.sh : front group unit test in Verilator
# ============================================================================

set -e

lane_model=${1:-lane}
seed=${2:-1}
root=$(pwd)
work=$root/build/front
kit=$PDK_ROOT/sky130A/libs.ref

mkdir -p "$work"

# Run-time copy of the macro model without its per-access messages
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$work/sram_model.v"

if [ "$lane_model" = standin ]; then
  lane_files="tests/unit/pdp_ht_lane_standin.sv"
else
  lane_files="rtl/pdp_clock_gate.sv rtl/pdp_ht_lane.sv -DFUNCTIONAL -DUNIT_DELAY= $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
fi

verilator --binary --timing --assert -j 4 \
  --timescale 1ns/1ps \
  --top-module pdp_front_tb \
  -Mdir "$work/obj_$lane_model" \
  -Wno-fatal -Wno-lint -Wno-style \
  "$work/sram_model.v" \
  rtl/pdp_sram_512x32.sv \
  rtl/pdp_ingress.sv \
  rtl/pdp_nozzle_comp.sv \
  rtl/pdp_skew_fifo.sv \
  rtl/pdp_err_store.sv \
  $lane_files \
  tests/unit/pdp_front_tb.sv \
  > "$work/build_$lane_model.log" 2>&1 || { cat "$work/build_$lane_model.log"; exit 1; }

log=$work/run_${lane_model}_$seed.log
status=0
"$work/obj_$lane_model/Vpdp_front_tb" +seed="$seed" > "$log" 2>&1 || status=$?
cat "$log"
[ "$status" -eq 0 ] && grep -q "^FRONT PASS" "$log"
