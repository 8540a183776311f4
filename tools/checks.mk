# ============================================================================
# checks.mk : scan shift, four-state reset and macro tie checks
# ============================================================================

ifndef DESIGN_NAME
include flow/config.mk
endif

LAYPNR         ?= laypnr
FLOW_OUT       ?= build/flow/base
CHECKS_OUT     ?= build/checks

# Layout stage that the scan and tie checks read; CHECK_STAGE=final takes the
# finished layout
CHECK_STAGE    ?= 6_detail_place
SCAN_WRITTEN   := $(CHECKS_OUT)/scan/$(CHECK_STAGE).v
ifeq ($(CHECK_STAGE),final)
CHECK_DB       ?= $(FLOW_OUT)/10_finish.odb
SCAN_NETLIST   ?= $(FLOW_OUT)/final.v
else
CHECK_DB       ?= $(FLOW_OUT)/$(CHECK_STAGE).odb
SCAN_NETLIST   ?= $(SCAN_WRITTEN)
endif
SCAN_CHAINS    ?= $(FLOW_OUT)/scan_chains.txt

.PHONY: checks check-scan check-fourstate check-ties check-floorplan fault-edit

checks: check-ties check-fourstate check-scan

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# Unless SCAN_NETLIST names one, the netlist is written afresh from the
# stage's database on each run. The database is no make prerequisite here, so
# that a check never starts a flow stage.
check-scan:
	@mkdir -p $(CHECKS_OUT)/scan
	@if [ "$(SCAN_NETLIST)" = "$(SCAN_WRITTEN)" ]; then \
	  rm -f $(SCAN_WRITTEN); \
	  test -s $(CHECK_DB) || { echo "check-scan: no database $(CHECK_DB)"; echo "scan_shift: FAIL"; exit 1; }; \
	  env NETLIST_DB=$(CHECK_DB) NETLIST_OUT=$(SCAN_WRITTEN) $(LAYPNR) -exit flow/write_netlist.tcl \
	    > $(CHECKS_OUT)/scan/netlist.log 2>&1 \
	    || { tail -20 $(CHECKS_OUT)/scan/netlist.log; echo "scan_shift: FAIL"; exit 1; }; \
	fi
	env SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_OUT=$(CHECKS_OUT)/scan \
	  bash flow/scan_shift.sh

# ----------------------------------------------------------------------------
# Control outputs known after both resets, four-state RTL
# ----------------------------------------------------------------------------

check-fourstate:
	env FOURSTATE_OUT=$(CHECKS_OUT)/fourstate bash tools/fourstate_reset.sh

# ----------------------------------------------------------------------------
# Floorplan and scan targets on a database as it stands
# ----------------------------------------------------------------------------

# The script of flow-check, without its flow stage prerequisite
check-floorplan:
	@mkdir -p $(CHECKS_OUT)
	@env CHECK_DB=$(CHECK_DB) $(LAYPNR) -exit flow/check_floorplan.tcl > $(CHECKS_OUT)/check_floorplan.log 2>&1; \
	status=$$?; \
	grep -E '^(check|utilization|region|scan)' $(CHECKS_OUT)/check_floorplan.log; \
	if [ $$status -ne 0 ] || ! grep -q '^check_floorplan: 0 failed checks' $(CHECKS_OUT)/check_floorplan.log; then \
	  tail -3 $(CHECKS_OUT)/check_floorplan.log; echo "check-floorplan: FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# SRAM input pins and port-1 ties
# ----------------------------------------------------------------------------

check-ties:
	@mkdir -p $(CHECKS_OUT)
	@env TIES_DB=$(CHECK_DB) TIES_LIST=$(CHECKS_OUT)/macro_ties_$(CHECK_STAGE).txt \
	  $(LAYPNR) -exit flow/macro_ties.tcl > $(CHECKS_OUT)/macro_ties.log 2>&1; \
	status=$$?; \
	grep '^macro_ties:' $(CHECKS_OUT)/macro_ties.log | tail -20; \
	if [ $$status -ne 0 ] || ! grep -q '^macro_ties: PASS' $(CHECKS_OUT)/macro_ties.log; then \
	  tail -5 $(CHECKS_OUT)/macro_ties.log; echo "check-ties: FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Faults of the checks
# ----------------------------------------------------------------------------

# FAULT_SCRIPT damages the database that the checks read and writes it back in
# place. The sign-off command plants faults in a copy whose build folder is a
# real one, so the target refuses a build folder that is a link, which the
# working checkout has.
fault-edit:
	@test -n "$(FAULT_SCRIPT)" || { echo "fault-edit: no FAULT_SCRIPT"; exit 1; }
	@test ! -L build || { echo "fault-edit: build is a link, so this is no copy of the project"; exit 1; }
	env FAULT_DB=$(CHECK_DB) $(LAYPNR) -exit $(FAULT_SCRIPT)

# ----------------------------------------------------------------------------
# Testbench runs and unit tests in poppy
# ----------------------------------------------------------------------------

include tools/poppy.mk
