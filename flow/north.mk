# ============================================================================
# north.mk : settings of the north revision
# ============================================================================

export FLOW_OUT         := build/flow/north
export BASE_OUT          = build/flow/base

# The base's strip share cuts the outline once. After the cut the core top is
# the strip line, so the later stages take a share of 0.
export NORTH_CUT_SHARE  := $(STRIP_SHARE)
export STRIP_SHARE       = 0

# Utilization target of the floorplan check, with the strip ceded
export CORE_UTILIZATION  = 0.48

# Highest cell density in percent east of the macros during global placement.
# At 50, lane 7 spread up the narrow strip beside u_err1 and u_ring5, whose
# long vertical nets overflowed there and left a slew of 1.15 ns on a
# detoured net that no ECO round mended (run N11).
export EAST_EDGE_DENSITY = 10

# No ceiling in the south band's corner. With the strip ceded the west column
# has no spare area: with the base's ceiling it was placed to 69.46%, over the
# floorplan check's 68% (run N7).
export CORNER_DENSITY    = 100

# Own checks on the finished layout, with the base's scan chains
CHECKS_OUT               = build/checks/north
SCAN_CHAINS              = $(BASE_OUT)/scan_chains.txt

# The corner turn also starts 200 um into the ring street, because started in
# the shorter west column alone it packed the column to 68.11% (run N13)
export STAGING_REACH     = 200

# More ECO rounds, because on the cut outline the repairs of the first three
# left two slew violations and one setup end, and five rounds left one slew
# violation of 0.76 ns on a net detoured out of channel 1 (run N19)
export ECO_ROUNDS        = 8

# Hold repair pads no end that meets its margin. In run N20 the padding put
# 17,131 um2 of hold buffers into the west column, which ended at 69.85%,
# over the floorplan check's 68%; without it the column ended at 67.65%
# (run N29).
export HOLD_PADDING      = 0

# Channel 1 is placed under a ceiling of 13%, so that the repairs after
# placement stay under the check's 15% (16.08% in run N20, 15.49% in N29).
# Channel 0 keeps the check's value, because with both channels at 12% their
# cells moved into the west column (run N30).
export CHANNEL_PLACE_DENSITY = 15 13

# Hold repair in the ECO to 0.10 ns. Sign-off reads the gated corner-turn
# leaves later at the fast corner than the flow's extraction does: the shift
# path into u_corner_turn.g_staging[11].g_row[2].shift_row[18] met the 0.05 ns
# margin at +0.06 ns in the flow and missed by 0.008 ns in sign-off, with
# three more ends (trial layouts of release 1.3, runs S34 and S36).
export ECO_HOLD_MARGIN   = 0.10

# Channel 0's spare groups stand in the ring street beside it. The tree, its
# repairs, routing and the ECO add 3.5 to 5 points to that channel, which
# global placement leaves near 10% under its ceiling of 15%: release 1.3's
# netlist ended it at 15.02% to 15.13% in four layouts (runs N45, N48 to
# N50), with 881 um2 of spares among its cells.
export SPARE_STREET_CHANNELS = channel0
