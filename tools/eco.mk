# ============================================================================
# eco.mk : metal-only change of release 1.3 on release 1.2's layouts
# ============================================================================

include tools/flow.mk
include flow/eco_config.mk

ECO_OUT        := build/eco/$(FLOW_VARIANT)
ECO_LOG        := $(ECO_OUT)/logs
ECO_STAMPS     := $(ECO_OUT)/stamps
ECO_EDITS      := eco/edits.txt
ECO_CHAINS     := build/flow/base/scan_chains.txt
ECO_START      := eco/release_1_2.sha256
ECO_SETTINGS   := flow/load.tcl $(FLOW_TOOL_TCL) flow/config.mk flow/eco_config.mk

# As flow_run, with the change's own logs and stamps
define eco_run
	@mkdir -p $(ECO_LOG) $(ECO_STAMPS)
	@sum=$$(sha256sum /dev/null $(filter-out FORCE,$^) | sha256sum); \
	if [ -e "$@" ] && [ "$$sum" = "$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null)" ]; then echo "eco: $(1) unchanged"; exit 0; fi; \
	echo "eco: $(1) ($(FLOW_VARIANT))"; \
	start=$$(date +%s); \
	( $(2) ) > $(ECO_LOG)/$(1).log 2>&1 || { rm -f $@; tail -40 $(ECO_LOG)/$(1).log; echo "eco: $(1) failed, see $(ECO_LOG)/$(1).log"; exit 1; }; \
	echo "$$sum" > $(ECO_STAMPS)/$(1); \
	echo "eco: $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOG)/times.txt
endef

.PHONY: eco-start eco-edit eco-route eco-final eco-ci-netlist

# ----------------------------------------------------------------------------
# Start layout
# ----------------------------------------------------------------------------

# Release 1.2's layout of this revision, rebuilt by the frozen flow, must
# equal the recorded one to the byte.
eco-start: $(ECO_STAMPS)/start

$(ECO_STAMPS)/start: $(FLOW_OUT)/final.def $(FLOW_OUT)/final.gds $(ECO_START) flow/eco_start.sh
	@mkdir -p $(ECO_STAMPS)
	bash flow/eco_start.sh $(ECO_START) $(FLOW_OUT)
	touch $@

# ----------------------------------------------------------------------------
# Logical edits on the routed database
# ----------------------------------------------------------------------------

eco-edit: $(ECO_OUT)/1_edit.odb

$(ECO_OUT)/1_edit.odb: $(ECO_STAMPS)/start $(FLOW_OUT)/10_finish.odb $(ECO_EDITS) $(ECO_CHAINS) flow/eco_apply.tcl $(ECO_SETTINGS)
	$(call eco_run,1_edit,env ECO_DB=$(FLOW_OUT)/10_finish.odb ECO_EDITS=$(ECO_EDITS) ECO_CHAINS=$(ECO_CHAINS) \
	  ECO_OUT=$(ECO_OUT) ECO_UNROUTE=1 $(LAYPNR) -exit flow/eco_apply.tcl)

# The same edits on the placed netlist, before the tree, for the equivalence
# check of continuous integration
ECO_CI_OUT     := build/eco/ci

eco-ci-netlist: $(ECO_CI_OUT)/1_edit.odb

$(ECO_CI_OUT)/1_edit.odb: build/flow/base/6_detail_place.odb $(ECO_EDITS) $(ECO_CHAINS) flow/eco_apply.tcl $(ECO_SETTINGS)
	$(call eco_run,ci_edit,env ECO_DB=build/flow/base/6_detail_place.odb ECO_EDITS=$(ECO_EDITS) ECO_CHAINS=$(ECO_CHAINS) \
	  ECO_OUT=$(ECO_CI_OUT) ECO_UNROUTE=0 $(LAYPNR) -exit flow/eco_apply.tcl)

FORCE:

$(ECO_OUT)/1_edit.odb $(ECO_CI_OUT)/1_edit.odb: FORCE

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

eco-route: $(ECO_OUT)/2_route.def

$(ECO_OUT)/2_route.def: $(ECO_OUT)/1_edit.odb flow/eco_held.py flow/eco_route.tcl flow/eco_splice.py flow/def_read.py $(ECO_SETTINGS)
	$(call eco_run,2_route,$(PYTHON) flow/eco_held.py $(ECO_OUT)/1_edit.def $(ECO_OUT)/changed_nets.txt $(TECH_LEF) $(ECO_OUT)/scratch.def \
	  && env ECO_OUT=$(ECO_OUT) ECO_LAYERS=$(ECO_LAYERS) $(LAYPNR) -exit flow/eco_route.tcl \
	  && $(PYTHON) flow/eco_splice.py $(ECO_OUT)/1_edit.def $(ECO_OUT)/scratch_routed.def $(ECO_OUT)/changed_nets.txt $@)

$(ECO_OUT)/2_route.def: FORCE

# ----------------------------------------------------------------------------
# Patched layout
# ----------------------------------------------------------------------------

eco-final: $(ECO_OUT)/final.gds

$(ECO_OUT)/10_finish.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v &: $(ECO_OUT)/2_route.def flow/eco_finish.tcl flow/corners.tcl $(ECO_SETTINGS)
	$(call eco_run,eco_final,env ECO_OUT=$(ECO_OUT) $(LAYPNR) -exit flow/eco_finish.tcl)

$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def flow/gds.py flow/config.mk $(SRAM_LEF)
	$(call eco_run,gds,env FLOW_OUT=$(ECO_OUT) $(PYTHON) flow/gds.py)

$(ECO_OUT)/10_finish.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.gds: FORCE

# ----------------------------------------------------------------------------
# Checks of the patched layout
# ----------------------------------------------------------------------------

.PHONY: eco-checks eco-masks

# Scan shift through the chains with the new flip-flops, the floorplan and
# scan targets, the macro ties, and the four-state reset of the patched RTL
eco-checks: $(ECO_OUT)/10_finish.odb $(ECO_OUT)/final.v
	status=0; \
	$(MAKE) -f tools/checks.mk check-scan CHECK_STAGE=final SCAN_NETLIST=$(ECO_OUT)/final.v \
	  SCAN_CHAINS=$(ECO_OUT)/scan_chains.txt CHECKS_OUT=build/checks/eco_$(FLOW_VARIANT) || status=1; \
	$(MAKE) check-floorplan check-ties FLOW_VARIANT=$(FLOW_VARIANT) \
	  CHECK_STAGE=final CHECK_DB=$(ECO_OUT)/10_finish.odb CHECKS_OUT=build/checks/eco_$(FLOW_VARIANT) || status=1; \
	$(MAKE) -f tools/checks.mk check-fourstate FOURSTATE_RTL="$(wildcard build/eco/src/rtl/*.sv)" \
	  CHECKS_OUT=build/checks/eco_$(FLOW_VARIANT) || status=1; \
	exit $$status

# Masks changed against release 1.2, layer by layer
eco-masks: $(ECO_OUT)/final.gds
	$(PYTHON) flow/gds_compare.py $(FLOW_OUT)/final.gds $(ECO_OUT)/final.gds $(DESIGN_NAME) $(ECO_OUT)/masks.txt

# ----------------------------------------------------------------------------
# Timing on sign-off's parasitics
# ----------------------------------------------------------------------------

# A round reads the parasitics of a sign-off run of the patched layout.
ECO_SPEF_DIR   ?= build/signoff/romansh_pdp_$(if $(filter north,$(FLOW_VARIANT)),north_)eco/parasitics
ECO_SPEF_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: eco-timing

eco-timing: $(ECO_OUT)/10_finish.odb
	$(call eco_run,timing,env ECO_OUT=$(ECO_OUT) ECO_SPEF_DIR=$(ECO_SPEF_DIR) ECO_SPEF_CORNERS="$(ECO_SPEF_CORNERS)" \
	  $(LAYPNR) -exit flow/eco_timing.tcl)
	@grep '^eco_timing:\|^timing:' $(ECO_LOG)/timing.log
