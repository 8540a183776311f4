# ============================================================================
# romansh_pdp_north_eco.toml : sign-off of release 1.3, north revision
# ============================================================================

include = ["signoff/romansh_pdp.limits.toml", "signoff/romansh_pdp_power.toml", "signoff/romansh_pdp_common.toml"]
design  = "build/eco/src/design.json"

# Continuous integration judges the edit list on the placed netlist with
# -D layout=build/eco/ci/1_edit.def.
[vars]
layout = "build/eco/north/final.def"

[files]
synth = "build/eco/synth/romansh_pdp.v"
def   = "$layout"
gds   = "build/eco/north/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change on release 1.2's layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/north/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["met5"]
reason = "release 1.3 changes the metal masks alone, on release 1.2's base layers"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The edit stage's changed nets: the new nets, the nets that the spares join
# and the ties that they leave
[[goal]]
figure = "nets_rerouted"
max    = 113

[[goal]]
figure = "setup_slack_ns"
min    = 0.264

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# BLANK of DIE0 to DIE3 stands in spare flip-flops under their spare names
# (eco/edits.txt). Like the other configuration registers, it is held still
# from the START write until the print side has copied it into the shadow
# registers, which load under the synchronized START toggle.
[[crossing]]
scheme = "qualified"
from   = ["spare_west_0_sdfrtp0", "spare_south_0_sdfrtp0", "spare_west_2_sdfrtp0", "spare_west_1_sdfrtp0"]
reason = "BLANK of DIE0 to DIE3, configuration held still from the START write until the print side acknowledges, loaded into the shadow registers under the synchronized START toggle"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/romansh_pdp_power.toml"
built     = "build/flow/north/romansh_pdp_power.toml"
