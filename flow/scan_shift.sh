#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : pattern shifted through every scan chain
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${SCAN_NETLIST:-build/checks/scan/placed.v}
listing=${SCAN_CHAINS:-build/flow/base/scan_chains.txt}
out=${SCAN_OUT:-build/checks/scan}
verilator=${VERILATOR:-verilator}
build_seconds=${SCAN_BUILD_SECONDS:-300}
run_seconds=${SCAN_RUN_SECONDS:-120}
seed=${SCAN_SEED:-1}

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL $netlist"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
harness=tests/cases/scan_shift_tb.sv
stub=tests/cases/scan_sram_stub.v

for file in "$netlist" "$listing" "$harness" "$stub" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -s "$file" ] || fail "missing or empty $file"
done
command -v "$verilator" >/dev/null 2>&1 || fail "no $verilator"

# Chain lengths
# Each listing line is: chain INDEX DOMAIN LENGTH scan_in[INDEX] REGISTER ... scan_out[INDEX]
plusargs=()
count=0
while read -r word index domain length first rest; do
  [ "$word" = chain ] || fail "unparsed line in $listing: $word $index $domain"
  names=$(( $(wc -w <<< "$rest") - 1 ))
  last=${rest##* }
  if [ "$first" != "scan_in[$index]" ] || [ "$last" != "scan_out[$index]" ] || [ "$names" -ne "$length" ]; then
    fail "chain $index: listing gives length $length, ends $first and $last, and names $names registers"
  fi
  plusargs+=("+length$index=$length")
  echo "scan_shift: chain $index ($domain) of $length registers"
  count=$((count + 1))
done < "$listing"
[ "$count" -eq 8 ] || fail "$listing lists $count chains, not 8"
for index in 0 1 2 3 4 5 6 7; do
  [[ " ${plusargs[*]} " == *" +length$index="* ]] || fail "chain $index is not listed"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Only the cone of the shift path is built, because the whole netlist takes
# about three minutes. With scan_en high no D input or clock-gate enable can
# reach a register, so the cone shifts exactly as the netlist does. The C++ is
# left unoptimized, since 3,700 cycles run in seconds either way.
mkdir -p "$out"
rm -rf "$out/obj" "$out/cone.v"
start=$(date +%s)
python3 flow/scan_cone.py "$netlist" "$out/cone.v" || fail "no shift cone from $netlist"

timeout "$build_seconds" "$verilator" --binary --timing -j 4 --build-jobs 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$stub" "$out/cone.v" "$harness" \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build ran past $build_seconds s, see $out/build.log"
[ $status -ne 0 ] && { grep -m 10 -E '%Error|error:' "$out/build.log"; fail "build failed (exit $status), see $out/build.log"; }
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Registers start at random values, so that nothing that the pattern has not
# reached can look right by chance of an all-zero start.
start=$(date +%s)
timeout "$run_seconds" "$out/obj/scan_shift_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  "${plusargs[@]}" > "$out/run.log" 2>&1
status=$?
grep '^scan_shift_tb:' "$out/run.log" | head -40
[ $status -eq 124 ] && fail "shift ran past $run_seconds s, see $out/run.log"
[ $status -ne 0 ] && fail "simulation exit $status, see $out/run.log"
echo "scan_shift: shifted in $(( $(date +%s) - start )) s"

grep -qx 'scan_shift_tb: all chains shift' "$out/run.log" || fail "a chain does not shift the pattern, see $out/run.log"
echo "scan_shift: PASS $netlist, 8 chains"
