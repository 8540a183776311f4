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
# outline change.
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
