# ============================================================================
# flow.mk : synthesis and layout targets with their tool commands
# ============================================================================

include flow/config.mk

# The north revision reuses the base's stitched netlist on a cut outline.
FLOW_VARIANT   ?= base
ifeq ($(FLOW_VARIANT),north)
include flow/north.mk
endif

GATESYN        ?= gatesyn
LAYPNR         ?= laypnr
OPENROAD       ?= openroad
SIGNOFF        ?= signoff
TCLSH          ?= tclsh

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SYNTH_RTL      ?= $(sort $(wildcard rtl/*.sv))
FLOW_SIGNOFF   ?= signoff/romansh_pdp.toml
export FLOW_OUT SYNTH_RTL

FLOW_LOG       := $(FLOW_OUT)/logs
FLOW_SDC       := $(wildcard constraints/*.sdc)
# The router's own settings and options, sourced by flow/load.tcl
export FLOW_TOOL_TCL := tools/laypnr.tcl
FLOW_SETTINGS  := flow/config.mk flow/load.tcl $(FLOW_TOOL_TCL) $(if $(filter north,$(FLOW_VARIANT)),flow/north.mk)

# Messages of a name in the constraints that matches nothing, or of an
# exception that is dropped for it, from either tool
FLOW_UNMATCHED := SDC-002|STA-036[0-9]|STA-0471

# Checksums of the inputs that made each output
FLOW_STAMPS    := $(FLOW_OUT)/stamps

# Run a stage, keep its log, and show its tail when it fails. A stage whose
# output stands is skipped while its inputs' checksum equals the one in its
# stamp, so that a change of content makes it again and a date never does.
define flow_run
	@mkdir -p $(FLOW_LOG) $(FLOW_STAMPS)
	@sum=$$(sha256sum /dev/null $(filter-out FORCE,$^) | sha256sum); \
	if [ -e "$@" ] && [ "$$sum" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then echo "flow: $(1) unchanged"; exit 0; fi; \
	echo "flow: $(1)"; \
	start=$$(date +%s); \
	$(2) > $(FLOW_LOG)/$(1).log 2>&1 || { rm -f $@; tail -40 $(FLOW_LOG)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOG)/$(1).log"; exit 1; }; \
	if grep -E "$(FLOW_UNMATCHED)" $(FLOW_LOG)/$(1).log; then rm -f $@; echo "flow: $(1) read a constraint that matches nothing"; exit 1; fi; \
	echo "$$sum" > $(FLOW_STAMPS)/$(1); \
	echo "flow: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOG)/times.txt
endef

.PHONY: flow-views flow-synth flow-floorplan flow-pdn flow-scan-swap flow-place \
        flow-check flow-early flow-stitch flow-detail flow-images flow-ci flow-clean

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------

flow-views: $(SRAM_LEF) $(SRAM_LIB)

$(SRAM_LEF) $(SRAM_LIB) &: flow/sram_views.tcl
	$(call flow_run,views,$(TCLSH) flow/sram_views.tcl)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST  := $(FLOW_OUT)/synth/$(DESIGN_NAME).v

flow-synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_RTL) $(FLOW_SDC) tools/synth.tcl flow/config.mk $(SRAM_LEF) $(SRAM_LIB)
	$(call flow_run,synth,$(GATESYN) tools/synth.tcl)

# ----------------------------------------------------------------------------
# Layout stages, each from the database of the one before
# ----------------------------------------------------------------------------

flow-floorplan: $(FLOW_OUT)/1_floorplan.odb
flow-pdn:       $(FLOW_OUT)/2_pdn.odb
flow-scan-swap: $(FLOW_OUT)/3_scan_swap.odb
flow-place:     $(FLOW_OUT)/4_place.odb
flow-stitch:    $(FLOW_OUT)/5_scan_stitch.odb
flow-detail:    $(FLOW_OUT)/6_detail_place.odb

ifeq ($(FLOW_VARIANT),north)

# Outline cut from the base's stitched placement. The netlist is frozen, so
# the scan swap and the stitch pass their database on unchanged.
$(FLOW_OUT)/1_floorplan.odb: $(BASE_OUT)/5_scan_stitch.odb flow/north.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,1_floorplan,env STRIP_SHARE=$(NORTH_CUT_SHARE) $(LAYPNR) -exit flow/north.tcl)

$(FLOW_OUT)/3_scan_swap.odb: $(FLOW_OUT)/2_pdn.odb
	$(call flow_run,3_scan_swap,cp $(FLOW_OUT)/2_pdn.odb $@ && cp $(FLOW_OUT)/2_pdn.def $(FLOW_OUT)/3_scan_swap.def)

$(FLOW_OUT)/5_scan_stitch.odb: $(FLOW_OUT)/4_place.odb
	$(call flow_run,5_scan_stitch,cp $(FLOW_OUT)/4_place.odb $@ && cp $(FLOW_OUT)/4_place.def $(FLOW_OUT)/5_scan_stitch.def)

else

$(FLOW_OUT)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,1_floorplan,$(LAYPNR) -exit flow/floorplan.tcl)

$(FLOW_OUT)/3_scan_swap.odb: $(FLOW_OUT)/2_pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(call flow_run,3_scan_swap,$(LAYPNR) -exit flow/scan_swap.tcl)

$(FLOW_OUT)/5_scan_stitch.odb: $(FLOW_OUT)/4_place.odb flow/scan_stitch.tcl flow/scan_order.tcl $(FLOW_SETTINGS)
	$(call flow_run,5_scan_stitch,$(LAYPNR) -exit flow/scan_stitch.tcl)

endif

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/1_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(call flow_run,2_pdn,$(LAYPNR) -exit flow/pdn.tcl)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/3_scan_swap.odb flow/place.tcl flow/scan_order.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,4_place,$(LAYPNR) -exit flow/place.tcl)

$(FLOW_OUT)/6_detail_place.odb: $(FLOW_OUT)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,6_detail_place,$(LAYPNR) -exit flow/detail_place.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the stitched, legal placement
FLOW_CHECK_DB  ?= $(FLOW_OUT)/6_detail_place.odb

flow-check: $(FLOW_OUT)/6_detail_place.odb
	$(call flow_run,check_floorplan,env CHECK_DB=$(FLOW_CHECK_DB) $(LAYPNR) -exit flow/check_floorplan.tcl)
	@grep -E "^(check|FAIL|utilization|region)" $(FLOW_LOG)/check_floorplan.log

# Constraints and taps on the placed DEF, in every mode and corner
flow-early: $(FLOW_OUT)/6_detail_place.odb
	$(call flow_run,signoff_early,$(SIGNOFF) run $(FLOW_SIGNOFF) --early $(FLOW_OUT)/6_detail_place.def --out build/signoff/flow_early)
	@tail -3 $(FLOW_LOG)/signoff_early.log

# Pictures of each saved DEF
flow-images:
	@for def in $(wildcard $(FLOW_OUT)/*.def); do \
	  stage=$$(basename $$def .def); \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$def $(OPENROAD) -exit flow/images.tcl > $(FLOW_LOG)/image_$$stage.log 2>&1 \
	    || { tail -20 $(FLOW_LOG)/image_$$stage.log; exit 1; }; \
	  echo "flow: picture $(FLOW_OUT)/$$stage.png"; \
	done

# Through global placement, the stitch and legal placement, then the floorplan
# check and the early sign-off
flow-ci: flow-check flow-early

flow-clean:
	rm -rf $(FLOW_OUT)

# ----------------------------------------------------------------------------
# Clock tree, routing, ECO and finish, in every mode at both corners
# ----------------------------------------------------------------------------

PYTHON         ?= python3
FLOW_CORNERS   := flow/corners.tcl

.PHONY: flow-cts flow-route flow-eco flow-finish flow-gds flow-picture flow-handoff flow-final \
        flow-path-groups

flow-cts:       $(FLOW_OUT)/7_cts.odb
flow-route:     $(FLOW_OUT)/8_route.odb
flow-eco:       $(FLOW_OUT)/9_eco.odb
flow-finish:    $(FLOW_OUT)/10_finish.odb
flow-gds:       $(FLOW_OUT)/final.gds
flow-picture:   $(FLOW_OUT)/final.png

$(FLOW_OUT)/7_cts.odb: $(FLOW_OUT)/6_detail_place.odb flow/cts.tcl flow/reset_tree.tcl $(FLOW_CORNERS) $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,7_cts,$(LAYPNR) -exit flow/cts.tcl)

$(FLOW_OUT)/8_route.odb: $(FLOW_OUT)/7_cts.odb flow/route.tcl $(FLOW_CORNERS) $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,8_route,$(LAYPNR) -exit flow/route.tcl)

$(FLOW_OUT)/9_eco.odb: $(FLOW_OUT)/8_route.odb flow/eco.tcl $(FLOW_CORNERS) $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,9_eco,$(LAYPNR) -exit flow/eco.tcl)

$(FLOW_OUT)/10_finish.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v &: $(FLOW_OUT)/9_eco.odb flow/finish.tcl $(FLOW_CORNERS) $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,10_finish,$(LAYPNR) -exit flow/finish.tcl)

# Layout of the final DEF with the kit's cell and SRAM layouts
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.def flow/gds.py flow/config.mk $(SRAM_LEF)
	$(call flow_run,gds,$(PYTHON) flow/gds.py)

$(FLOW_OUT)/final.png: $(FLOW_OUT)/final.def flow/images.tcl
	$(call flow_run,picture,env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_OUT)/final.def $(OPENROAD) -exit flow/images.tcl)

# Worst setup path of each path group at the slow corner
flow-path-groups: $(FLOW_OUT)/reports/path_groups.txt

$(FLOW_OUT)/reports/path_groups.txt: $(FLOW_OUT)/10_finish.odb flow/path_groups.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,path_groups,$(LAYPNR) -exit flow/path_groups.tcl)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each timing view and each mode's constraints come from a session of their own.
HANDOFF_DIR    := $(FLOW_OUT)/handoff
HANDOFF_LIBS   := $(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib)
HANDOFF_SPEFS  := $(HANDOFF_LIBS:.lib=.spef)
HANDOFF_SDCS   := $(foreach mode,$(FLOW_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
HANDOFF_LEF    := $(HANDOFF_DIR)/$(DESIGN_NAME).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN_NAME).v
HANDOFF_GDS    := $(HANDOFF_DIR)/$(DESIGN_NAME).gds
HANDOFF_INPUTS := $(FLOW_OUT)/10_finish.odb flow/handoff.tcl $(FLOW_CORNERS) $(FLOW_SETTINGS) $(FLOW_SDC)

flow-handoff: $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS)

# A corner's timing view and the parasitics that it was written from
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(HANDOFF_INPUTS)
	$(call flow_run,handoff_$*,env HANDOFF_VIEW=$* $(LAYPNR) -exit flow/handoff.tcl)

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(HANDOFF_INPUTS)
	$(call flow_run,handoff_$*,env HANDOFF_VIEW=$* $(LAYPNR) -exit flow/handoff.tcl)

$(HANDOFF_LEF) $(HANDOFF_NETLIST) &: $(HANDOFF_INPUTS)
	$(call flow_run,handoff_abstract,env HANDOFF_VIEW=abstract $(LAYPNR) -exit flow/handoff.tcl)

$(HANDOFF_GDS): $(FLOW_OUT)/final.gds
	$(call flow_run,handoff_gds,cp $(FLOW_OUT)/final.gds $@)

# From the stitched placement to the layout, its picture and the views
flow-final: flow-gds flow-picture flow-handoff flow-path-groups

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Every made file runs its recipe, which then compares checksums.
FORCE:

$(SRAM_LEF) $(SRAM_LIB) $(SYNTH_NETLIST) \
$(foreach stage,1_floorplan 2_pdn 3_scan_swap 4_place 5_scan_stitch 6_detail_place 7_cts 8_route 9_eco 10_finish,$(FLOW_OUT)/$(stage).odb) \
$(FLOW_OUT)/final.def $(FLOW_OUT)/final.v $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.png \
$(FLOW_OUT)/reports/path_groups.txt \
$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS): FORCE
