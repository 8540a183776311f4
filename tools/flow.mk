# ============================================================================
# flow.mk : synthesis and layout targets with their tool commands
# ============================================================================

include flow/config.mk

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
FLOW_SETTINGS  := flow/config.mk flow/load.tcl

# Messages of a name in the constraints that matches nothing, or of an
# exception that is dropped for it, from either tool
FLOW_UNMATCHED := SDC-002|STA-036[0-9]|STA-0471

# Run a stage, keep its log, and show its tail when it fails
define flow_run
	@mkdir -p $(FLOW_LOG)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_LOG)/$(1).log 2>&1 || { rm -f $@; tail -40 $(FLOW_LOG)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOG)/$(1).log"; exit 1; }; \
	if grep -E "$(FLOW_UNMATCHED)" $(FLOW_LOG)/$(1).log; then rm -f $@; echo "flow: $(1) read a constraint that matches nothing"; exit 1; fi; \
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

$(FLOW_OUT)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,1_floorplan,$(LAYPNR) -exit flow/floorplan.tcl)

$(FLOW_OUT)/2_pdn.odb: $(FLOW_OUT)/1_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS)
	$(call flow_run,2_pdn,$(LAYPNR) -exit flow/pdn.tcl)

$(FLOW_OUT)/3_scan_swap.odb: $(FLOW_OUT)/2_pdn.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
	$(call flow_run,3_scan_swap,$(LAYPNR) -exit flow/scan_swap.tcl)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/3_scan_swap.odb flow/place.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
	$(call flow_run,4_place,$(LAYPNR) -exit flow/place.tcl)

$(FLOW_OUT)/5_scan_stitch.odb: $(FLOW_OUT)/4_place.odb flow/scan_stitch.tcl $(FLOW_SETTINGS)
	$(call flow_run,5_scan_stitch,$(LAYPNR) -exit flow/scan_stitch.tcl)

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
