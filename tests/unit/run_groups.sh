#!/bin/sh
# ============================================================================
# run_groups.sh : control and back group unit tests in Verilator
# ============================================================================

set -e

root=$(pwd)
work=$root/build/groups
kit=$PDK_ROOT/sky130A/libs.ref

mkdir -p "$work"

# Run-time copy of the macro model without its per-access messages
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  > "$work/sram_model.v"

for test in pdp_ctrl_tb pdp_back_tb; do
  case $test in
    pdp_ctrl_tb) stub=tests/unit/pdp_ctrl_print_stub.sv ;;
    pdp_back_tb) stub=tests/unit/pdp_back_sram_stub.sv ;;
  esac

  verilator --binary --timing --assert -j 4 \
    --timescale 1ns/1ps \
    --top-module $test \
    -Mdir "$work/obj_$test" \
    -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DUNIT_DELAY= \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
    "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$work/sram_model.v" \
    rtl/*.sv \
    $stub \
    tests/unit/$test.sv \
    > "$work/build_$test.log" 2>&1 || { cat "$work/build_$test.log"; exit 1; }

  "$work/obj_$test/V$test" > "$work/$test.log" 2>&1 || { tail -20 "$work/$test.log"; echo "$test: FAIL"; exit 1; }
  grep -q -E "^(UNIT )?PASS$" "$work/$test.log" || { tail -20 "$work/$test.log"; echo "$test: FAIL, no PASS line"; exit 1; }
  echo "$test: PASS"
done
