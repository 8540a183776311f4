# ============================================================================
# romansh_pdp_north.toml : sign-off configuration of the north revision
# ============================================================================

include = ["signoff/romansh_pdp.limits.toml", "signoff/romansh_pdp_power.toml", "signoff/romansh_pdp_common.toml"]
design  = "design.json"

[vars]
stage = "final"

# The netlist is the base's, so equivalence is proved against its synthesis.
[files]
synth = "build/flow/base/synth/romansh_pdp.v"
def   = "build/flow/north/$stage.def"
gds   = "build/flow/north/final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# The north revision reuses the base's netlist with repair cells only, and
# every pin keeps its shape, layer and place. Placement, routing and the
# outline change. The spare-cell groups belong to the base's netlist, so the
# frozen logic holds this revision to them: it adds none and may move them.
[frozen]
start = "build/flow/base/final.def"
keep  = ["logic", "pins", "pin_order"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The grid is built again on the cut outline and keeps the base's feed
# points, so the committed copy must equal the one built for this revision.
[[rebuilt]]
committed = "signoff/romansh_pdp_power.toml"
built     = "build/flow/north/romansh_pdp_power.toml"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# Pin comparison: a south pin of the north revision moved 2 um east
[[fault]]
name    = "moved_pin"
build   = "python3 tests/faults/moved_pin.py build/flow/north/final.def"
command = "make pins"
says    = "pins: FAIL"
needs   = ["build/flow/base/final.def", "build/flow/north/final.def"]
release = true

# Floorplan check: the middle ring SRAM moved 30 um west into its channel
[[fault]]
name    = "moved_macro_north"
build   = "make fault-edit FLOW_VARIANT=north CHECK_STAGE=final FAULT_SCRIPT=tests/faults/moved_macro.tcl"
command = "make check-floorplan FLOW_VARIANT=north CHECK_STAGE=final"
says    = "check channels: FAIL"
needs   = ["build/flow/north/10_finish.odb"]
release = true

# Scan shift: chain 3 cut at its 900th register in the final netlist
[[fault]]
name    = "broken_chain_north"
build   = "python3 tests/faults/broken_chain.py build/flow/north/final.v build/flow/base/scan_chains.txt"
command = "make check-scan FLOW_VARIANT=north CHECK_STAGE=final"
says    = "scan_shift: a chain does not shift the pattern"
needs   = ["build/flow/north/final.v"]
release = true

# Macro ties: the map SRAM's port-1 chip select left open
[[fault]]
name    = "untied_sram_pin_north"
build   = "make fault-edit FLOW_VARIANT=north CHECK_STAGE=final FAULT_SCRIPT=tests/faults/untied_sram_pin.tcl"
command = "make check-ties FLOW_VARIANT=north CHECK_STAGE=final"
says    = "u_map.u_macro/csb1 is unconnected"
needs   = ["build/flow/north/10_finish.odb"]
release = true
