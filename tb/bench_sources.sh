# ============================================================================
# bench_sources.sh : testbench and design sources from design.json
# ============================================================================
#
# Sourced from the project's root by the bench scripts. BENCH_RTL may list
# other design files in place of those of design.json.

json() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print($1)"
}

rtl=${BENCH_RTL:-$(json "' '.join(d['files'])")}
bench_files=$(json "' '.join(d['bench']['files'])")
bench_top=$(json "d['bench']['top']")
period=$(json "d['clocks'][0]['period_ns']")
mapfile -t runs < <(json "'\n'.join(d['bench']['plusargs'])")

sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Every source must exist; the caller's name heads the message
check_bench_sources() {
  local file
  for file in $rtl $bench_files "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    if [ ! -f "$file" ]; then
      echo "$1: missing $file"
      return 1
    fi
  done
}
