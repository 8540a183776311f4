# ============================================================================
# eco_finish.tcl : patched layout, its netlist and its wiring checks
# ============================================================================

source [file join [file dirname [info script]] corners.tcl]

set eco_out $env(ECO_OUT)
file mkdir $eco_out/reports

# The spliced DEF holds the held wiring and the new routes together.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)
read_def $eco_out/2_route.def
set block [ord::get_db_block]

# The layers of the flow's stages, which a database read from DEF lacks
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

set out_dir $eco_out
report_wiring eco_final

write_db $eco_out/10_finish.odb
write_def $eco_out/final.def
write_verilog -remove_cells $env(FILL_CELLS) $eco_out/final.v
