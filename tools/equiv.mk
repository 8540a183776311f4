# ============================================================================
# equiv.mk : eqcheck of the placed netlist against the RTL
# ============================================================================

ifndef DESIGN_NAME
include flow/config.mk
endif

GATESYN        ?= gatesyn
LAYPNR         ?= laypnr
EQCHECK        ?= eqcheck
FLOW_OUT       ?= build/flow/base
EQUIV_RTL      ?= $(sort $(wildcard rtl/*.sv))

EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800
EQUIV_DB       ?= $(FLOW_OUT)/6_detail_place.odb
EQUIV_STAGES   ?= $(FLOW_OUT)/synth/stages
EQUIV_JOB_IN   ?= tools/equiv_job.yaml.in
EQUIV_SCAN_OUT ?= scan_out

# eqcheck refuses a path through a symbolic link, and build/ is one, so every
# path it reads is real. Its inputs lie one folder below its working folder.
EQUIV_NAME     ?= equiv
EQUIV_DIR      := $(or $(realpath build),$(abspath build))/$(EQUIV_NAME)
EQUIV_IN       := $(EQUIV_DIR)/in

.PHONY: equiv equiv-clean

# ----------------------------------------------------------------------------
# Reference from the RTL, without the scan outputs
# ----------------------------------------------------------------------------

$(EQUIV_IN)/ref.v: $(EQUIV_RTL) $(SLOW_LIB) $(SRAM_LIB) tools/equiv.mk
	@mkdir -p $(EQUIV_IN)
	$(GATESYN) ref --top $(DESIGN_NAME) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	  --blackbox $(SRAM_CELL) --remove-port $(EQUIV_SCAN_OUT) \
	  --findings $(EQUIV_IN)/ref_findings.txt --threads $(EQUIV_THREADS) \
	  -o $@ $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Placed netlist, and a copy without the scan outputs
# ----------------------------------------------------------------------------

# Both from one run of the router; the copy drops the scan output ports.
$(EQUIV_IN)/placed.v $(EQUIV_IN)/placed_func.v &: $(EQUIV_DB) flow/write_netlist.tcl tools/equiv.mk
	@mkdir -p $(EQUIV_IN)
	env NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$(EQUIV_IN)/placed.v \
	  NETLIST_FUNC_OUT=$(EQUIV_IN)/placed_func.v NETLIST_FUNC_DROP='$(EQUIV_SCAN_OUT)*' \
	  $(LAYPNR) -exit flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/netlist.log; rm -f $(EQUIV_IN)/placed.v $(EQUIV_IN)/placed_func.v; exit 1; }

# ----------------------------------------------------------------------------
# Job file and check
# ----------------------------------------------------------------------------

# The synthesis run writes the stage hints beside its netlist.
$(EQUIV_DIR)/job.yaml: $(EQUIV_JOB_IN) $(FLOW_OUT)/synth/$(DESIGN_NAME).v $(SRAM_LIB) tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	sed -e 's|@TOP@|$(DESIGN_NAME)|g' \
	    -e 's|@SLOW_LIB@|$(realpath $(SLOW_LIB))|g' \
	    -e 's|@SRAM_LIB@|$(realpath $(SRAM_LIB))|g' \
	    -e 's|@STAGES@|$(realpath $(EQUIV_STAGES))|g' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	    -e 's|@WALL_S@|$(EQUIV_WALL_S)|g' \
	    $< > $@

# Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a refusal.
equiv: $(EQUIV_IN)/ref.v $(EQUIV_IN)/placed_func.v $(EQUIV_DIR)/job.yaml
	@echo "equiv: $(EQUIV_DB) against the RTL in $(EQUIV_DIR)"
	@cd $(EQUIV_DIR) && start=$$(date +%s); \
	$(EQCHECK) --config job.yaml > check.log 2>&1; \
	status=$$?; \
	echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s, log $(EQUIV_DIR)/check.log"; \
	tail -25 check.log; \
	test $$status -eq 0

equiv-clean:
	rm -rf $(EQUIV_DIR)
