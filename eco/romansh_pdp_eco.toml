# ============================================================================
# romansh_pdp_eco.toml : sign-off of release 1.3, base revision
# ============================================================================

include = ["signoff/romansh_pdp.limits.toml", "signoff/romansh_pdp_power.toml", "signoff/romansh_pdp_common.toml"]
design  = "build/eco/src/design.json"

# Continuous integration judges the edit list on the placed netlist with
# -D layout=build/eco/ci/1_edit.def.
[vars]
layout = "build/eco/base/final.def"

[files]
synth = "build/eco/synth/romansh_pdp.v"
def   = "$layout"
gds   = "build/eco/base/final.gds"

# ----------------------------------------------------------------------------
# Metal-only change on release 1.2's layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/base/final.def"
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
max    = 116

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
built     = "build/flow/base/romansh_pdp_power.toml"

# ----------------------------------------------------------------------------
# Faults of the change's own checks
# ----------------------------------------------------------------------------

# Start layout: one recorded digest of release 1.2's base changed
[[fault]]
name    = "changed_start_digest"
build   = "sed -i '2s/^3/4/' eco/release_1_2.sha256"
command = "bash flow/eco_start.sh eco/release_1_2.sha256 build/flow/base"
says    = "build/flow/base is not release 1.2's layout"
needs   = ["build/flow/base/final.def", "build/flow/base/final.gds"]
release = true

# The two revisions' logical edits: one north edit on another net
[[fault]]
name    = "rewired_north_edit"
build   = "python3 tests/faults/eco_rewired_pin.py build/eco/north/resolved.txt"
command = "make eco-compare"
says    = "eco_compare: FAIL"
needs   = ["build/eco/base/resolved.txt", "build/eco/base/final.v", "build/eco/north/resolved.txt", "build/eco/north/final.v"]
release = true

# Mask table: the patched layout's GDS missing
[[fault]]
name    = "missing_patched_gds"
build   = "rm -f build/eco/base/final.gds"
command = "python3 flow/gds_compare.py build/flow/base/final.gds build/eco/base/final.gds romansh_pdp"
says    = "gds_compare: no file build/eco/base/final.gds"
needs   = ["build/flow/base/final.gds"]
release = true
