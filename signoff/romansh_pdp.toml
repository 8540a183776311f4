# ============================================================================
# romansh_pdp.toml : sign-off configuration of romansh_pdp
# ============================================================================

include = ["signoff/romansh_pdp.limits.toml", "signoff/romansh_pdp_power.toml", "signoff/romansh_pdp_common.toml"]
design  = "design.json"

# A placed stage can be judged with -D stage=6_detail_place
[vars]
stage = "final"

[files]
synth = "build/flow/base/synth/romansh_pdp.v"
def   = "build/flow/base/$stage.def"
gds   = "build/flow/base/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The feed points are the met5 strap ends on the west and east edges, below
# the north strip line. They follow the outline, so make writes them from the
# power grid stage, and the committed copy must equal the built one.
[[rebuilt]]
committed = "signoff/romansh_pdp_power.toml"
built     = "build/flow/base/romansh_pdp_power.toml"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# Floorplan check: the middle ring SRAM moved 30 um west into its channel
[[fault]]
name    = "moved_macro"
build   = "make fault-edit CHECK_STAGE=final FAULT_SCRIPT=tests/faults/moved_macro.tcl"
command = "make check-floorplan CHECK_STAGE=final"
says    = "check channels: FAIL"
needs   = ["build/flow/base/10_finish.odb"]
release = true

# Floorplan check: fill outside the macro block turned into taps until the
# finished layout reads two points over its utilization target
[[fault]]
name    = "added_cell_area"
build   = "make fault-edit CHECK_STAGE=final FAULT_SCRIPT=tests/faults/added_cell_area.tcl"
command = "make check-floorplan CHECK_STAGE=final"
says    = "check utilization: FAIL"
needs   = ["build/flow/base/10_finish.odb"]
release = true

# Scan shift: chain 3 cut at its 900th register in the final netlist
[[fault]]
name    = "broken_chain"
build   = "python3 tests/faults/broken_chain.py build/flow/base/final.v build/flow/base/scan_chains.txt"
command = "make check-scan CHECK_STAGE=final"
says    = "scan_shift: a chain does not shift the pattern"
needs   = ["build/flow/base/final.v"]
release = true

# Macro ties: the map SRAM's port-1 chip select left open
[[fault]]
name    = "untied_sram_pin"
build   = "make fault-edit CHECK_STAGE=final FAULT_SCRIPT=tests/faults/untied_sram_pin.tcl"
command = "make check-ties CHECK_STAGE=final"
says    = "u_map.u_macro/csb1 is unconnected"
needs   = ["build/flow/base/10_finish.odb"]
release = true

# Four-state reset: fire_valid without its reset value, unknown while fire_ready is low
[[fault]]
patch   = "tests/faults/unreset_fire_valid.patch"
command = "make check-fourstate"
says    = "fourstate_reset: FAIL"
release = true
