# ============================================================================
# config.mk : layout flow settings by stage
# ============================================================================

export DESIGN_NAME       = romansh_pdp
export FLOW_OUT         ?= build/flow/base
export FLOW_THREADS      = 4

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

export CELL_PLATFORM     = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF          = $(CELL_PLATFORM)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF          = $(CELL_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB          = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB          = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

export SRAM_CELL         = sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_KIT_DIR      = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_KIT_LEF      = $(SRAM_KIT_DIR)/lef/$(SRAM_CELL).lef
export SRAM_KIT_LIB      = $(SRAM_KIT_DIR)/lib/$(SRAM_CELL)_TT_1p8V_25C.lib

# Run-time SRAM views, with antenna gate area and no 0.04 ns pin limit
export VIEW_DIR          = build/flow/views
export SRAM_LEF          = $(VIEW_DIR)/$(SRAM_CELL).lef
export SRAM_LIB          = $(VIEW_DIR)/$(SRAM_CELL)_TT_1p8V_25C.lib
export SRAM_GATE_AREA    = 0.06

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FUNC          = constraints/romansh_pdp_func.sdc
export SDC_SHIFT         = constraints/romansh_pdp_shift.sdc
export SDC_CAPTURE       = constraints/romansh_pdp_capture.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Scan twins come from the swap after the floorplan, and enable flops would
# become slow scan flops.
export DONT_USE_CELLS    = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                           sky130_fd_sc_hd__lpflow_* \
                           sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
                           sky130_fd_sc_hd__edf* \
                           sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export CORE_UTILIZATION  = 0.42
export CORE_ASPECT       = 1.6
# Taps, clock tree and repair cells on top of the scan netlist
export CELL_GROWTH       = 1.15
# Placed cell area in um2 in place of the netlist's, to try an outline
export CELL_AREA_UM2    ?=
# Core frozen from the routed cell area of 723,414 um2 (R14) and the spare
# groups' 8,809 um2, at 42% and 1.6:1 (plan, section 10.2)
export CORE_FROZEN      ?= 2624.27 1640.17
export CORE_MARGIN       = 10.0
export STRIP_SHARE       = 0.125

export MACRO_CLEARANCE   = 15.0
export MACRO_HALO        = 2.0
# The street holds 100 um: at 120 um the re-fitted outline left the south band
# 160 um, whose global route overflowed by 13,475 tracks (run F5)
export RING_STREET       = 100.0
export MACRO_SLOT        = 10.0
export MACRO_CHANNEL     = 60.0
# Channel 1 carries u_err1's west face and the error store beside it
export MACRO_CHANNEL_EAST = 75.0
# SRAM top edges stand this far above a multiple of the grid step
export MACRO_TOP_STEP    = 6.9
export MACRO_TOP_OFFSET  = 0.8
export SOUTH_BAND_MIN    = 120.0

export PIN_LAYER_HOR     = met3
export PIN_LAYER_VER     = met2
export SOUTH_PIN_SHARE   = 0.60
export PIN_CORNER_MARGIN = 20.0

export TAP_CELL          = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE      = 14
export ROW_MIN_WIDTH     = 14.0

export REGION_DENSITY_MAX = 0.68

export SIGNAL_LAYERS     = met1-met4
export CLOCK_LAYERS      = met3-met4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export POWER_NET         = VDD
export GROUND_NET        = VSS
export RAIL_WIDTH        = 0.48
export MET4_WIDTH        = 1.60
export MET4_PITCH        = 27.14
export MET4_OFFSET       = 13.57
export MET5_WIDTH        = 1.60
export MET5_PITCH        = 27.20
export MET5_OFFSET       = 13.60
export SUPPLY_PIN_LENGTH = 4.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.55
export PLACE_SEED        = 1
# Tie cells, one for each tied pin, this far from it in um
export TIE_HI_PORT       = sky130_fd_sc_hd__conb_1/HI
export TIE_LO_PORT       = sky130_fd_sc_hd__conb_1/LO
export TIE_SEPARATION    = 1.0
# Ratio of routing demand to capacity above which the placer swells cells
export PLACE_ROUTE_TARGET = 0.85
# Highest cell density in percent in the channels and the ring street during
# global placement
export CHANNEL_DENSITY   = 15
export STREET_DENSITY    = 25
# South band corner at the westmost bottom SRAM: reach in um west and east
# of the SRAM's west edge, and highest cell density in percent
export CORNER_WEST       = 150
export CORNER_EAST       = 300
export CORNER_DENSITY    = 30
# Macro columns, from the west, over which the north band takes logic
export NORTH_OPEN_COLUMNS = 2
# Spare groups for metal-only changes: grid pitch in um, the cells of one
# group with their counts, and spare inputs on one tie cell at most
export SPARE_PITCH       = 400
export SPARE_MIX         = sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__buf_4 1 \
                           sky130_fd_sc_hd__nand2_2 2 sky130_fd_sc_hd__nor2_2 2 \
                           sky130_fd_sc_hd__a21oi_2 1 sky130_fd_sc_hd__o21ai_2 1 \
                           sky130_fd_sc_hd__mux2_2 1 sky130_fd_sc_hd__sdfxtp_1 2 \
                           sky130_fd_sc_hd__sdfrtp_1 1 sky130_fd_sc_hd__sdfstp_1 1 \
                           sky130_fd_sc_hd__sdlclkp_1 1
export SPARE_TIE_PINS    = 12

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_CHAINS_PCLK  = 7
export SCAN_CHAIN_HCLK   = 7
export SCAN_BAND         = 40.0
export SCAN_BALANCE      = 0.10

# ----------------------------------------------------------------------------
# Modes and corners after placement
# ----------------------------------------------------------------------------

export FLOW_MODES        = func shift capture
export TYP_LIB           = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Extraction rules of the kit, maximum for slow and minimum for fast
export RCX_DIR           = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_SLOW          = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_FAST          = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
export RCX_TYP           = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
# Resistance of one cut in ohms, which the technology LEF does not give, so
# that extraction no longer guesses it from the cut's size
export RCX_VIA_OHMS      = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
# Factors on each routing layer's capacitance in the rules above, fitted on
# the long nets of release 1.1's base against sign-off run S19. The router's
# extraction reads met3 and met4 light and met1 and met2 heavy against
# sign-off's on the same layout and rules, which left the clock trunks 8% light.
export RCX_LAYER_SCALE   = met1 0.92 met2 0.94 met3 1.08 met4 1.11

# Repairs may size scan flops, but take no probe or other-supply cells
export REPAIR_DONT_USE   = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                           sky130_fd_sc_hd__lpflow_*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_ROOT_BUFFER   = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS       = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_MAX_SKEW      = 0.15
export CTS_CLUSTER_SIZE  = 24
export CTS_CLUSTER_SPAN  = 60
export PORT_BUFFER       = sky130_fd_sc_hd__buf_4
export RESET_TREE_BUFFER = sky130_fd_sc_hd__buf_8
export RESET_TREE_FANOUT = 20
export RESET_TREE_SPAN   = 300
export RESET_TREE_TRUNK  = 400
export SETUP_MARGIN      = 0.05
export HOLD_MARGIN       = 0.10
# At 1 hold repair also pads the ends that meet the margin, for coupling.
# At 0 it mends only the ends under the margin.
export HOLD_PADDING      = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing capacity held back on each layer, most on the crowded
# lower layers, so that detailed routing finds room at the cell pins
export ROUTE_ADJUSTMENT  = met1 0.45 met2 0.35 met3 0.10 met4 0.10
export DIODE_CELL        = sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN    = 30
export ROUTE_SEED        = 1

# ----------------------------------------------------------------------------
# Finish and layout
# ----------------------------------------------------------------------------

export FILL_CELLS        = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
                           sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
export CELL_GDS          = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS          = $(SRAM_KIT_DIR)/gds/$(SRAM_CELL).gds
export GDS_LAYER_TECH    = $(CELL_PLATFORM)/sky130hd.lyt

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------

# Sign-off's parasitics of the last routed design, where a run left them;
# empty, the stage extracts its own
export ECO_SPEF_SLOW    ?=
export ECO_SPEF_FAST    ?=
# Setup is repaired to 0.25 ns in the ECO, so that sign-off, which reads the
# slow corner up to 0.06 ns better than the flow, keeps release 1.1's
# +0.264 ns on the print clock. At 0.02 a stitch path of a trial layout of
# release 1.3 ended at +0.143 ns in the flow and +0.203 ns in sign-off.
export ECO_SETUP_MARGIN  = 0.25
export ECO_HOLD_MARGIN   = 0.05
# Design slew limit during the ECO, 13% under the constraints' 0.75 ns, for
# clock nets that sign-off reads up to 15% heavier than the flow (S19, S20)
export ECO_SLEW_LIMIT    = 0.655
# Longest met4 jumper in um on the way from a macro input pin to its driver,
# and the buffer put beside a pin with a longer one
export MACRO_JUMPER_LIMIT = 5.0
export MACRO_PIN_BUFFER  = sky130_fd_sc_hd__buf_2
# Rounds of repair and routing at most, while violations are left
export ECO_ROUNDS        = 3
