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
