# ============================================================================
# Makefile : build, test and sign-off targets of romansh_pdp
# ============================================================================

SHELL          := /bin/bash
SIGNOFF_CONFIG := signoff/romansh_pdp.toml
SIGNOFF_OUT    := build/signoff
JOBS           ?= 8

include tools/flow.mk
include tools/equiv.mk
include tools/checks.mk
include flow/handoff.mk

.PHONY: help ci bench units lane-trial check-lock signoff-ci picture \
        signoff signoff-base signoff-north north pins pin-tables signoff-timing handoff clean \
        congestion signoff-base-run signoff-north-run power-split spares

help:
	@echo "ci            what CI runs: lock, design, bench, mutants and coverage checks, unit tests, flow"
	@echo "              through placement, floorplan check, equivalence, early sign-off"
	@echo "bench         every testbench run in Verilator, then in the simulator"
	@echo "units         unit tests of the lane and the three unit groups, in both"
	@echo "lane-trial    the lane synthesized and timed alone"
	@echo "signoff       full rebuild of both revisions to GDS, the pin comparison and the"
	@echo "              whole sign-off run of each"
	@echo "north         the north revision from the base's stitched placement to GDS"
	@echo "pins          north revision pins against the base's"
	@echo "pin-tables    pin tables of both revisions for the integration notes"
	@echo "spares        spare-cell tables of both revisions and their maps"
	@echo "pin-moves     pin moves of both revisions' hand-off LEFs from release 1.1"
	@echo "checks        scan shift, four-state reset and macro tie checks"
	@echo "power-split   sign-off power of both revisions by cell kind and by unit"
	@echo "handoff       GDS, LEF, Liberty, netlist, SPEF and SDC views of both revisions,"
	@echo "              then handoff-check"
	@echo "handoff-check LEF pins against each layout, their moves from release 1.1 and the"
	@echo "              north pins against the base's,"
	@echo "              corner of each Liberty view, constraints read at each corner,"
	@echo "              the views against flat timing, clock insertion delays"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

bench:
	status=0; \
	bash tb/run_bench.sh || status=1; \
	$(MAKE) sim-bench || status=1; \
	exit $$status

units:
	status=0; \
	$(MAKE) -f tools/lane_trial.mk test-verilator || status=1; \
	sh tests/unit/run_front.sh lane 1 || status=1; \
	sh tests/unit/run_groups.sh || status=1; \
	$(MAKE) sim-units || status=1; \
	exit $$status

lane-trial:
	$(MAKE) -f tools/lane_trial.mk

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci

# Whole sign-off of both revisions, with the project's own checks. The base
# is laid out to its stitched placement first, from which both revisions go
# on side by side, and the two sign-off runs share the cores. The thread
# counts are those of the recorded runs, so that the layouts repeat exactly.
# SIGNOFF_FLAGS may add --release or --record.
BASE_THREADS   ?= 8
NORTH_THREADS  ?= 6
BASE_JOBS      ?= 7
NORTH_JOBS     ?= 6
SIGNOFF_FLAGS  ?=

signoff:
	$(MAKE) flow-stitch FLOW_THREADS=$(BASE_THREADS)
	status=0; \
	$(MAKE) flow-final $(POWER_SOURCES) FLOW_THREADS=$(BASE_THREADS) & base=$$!; \
	$(MAKE) north FLOW_THREADS=$(NORTH_THREADS) & north=$$!; \
	wait $$base || status=1; \
	wait $$north || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a layout failed"; exit 1; fi; \
	$(MAKE) signoff-base-run & base=$$!; \
	$(MAKE) signoff-north-run & north=$$!; \
	wait $$base || status=1; \
	wait $$north || status=1; \
	exit $$status

signoff-base: flow-final $(POWER_SOURCES)
	$(MAKE) signoff-base-run

signoff-base-run:
	status=0; \
	$(MAKE) checks check-floorplan CHECK_STAGE=final || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(BASE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/romansh_pdp || status=1; \
	exit $$status

# The north revision starts from the base's stitched placement and is judged
# against the base's finished layout.
north: flow-stitch
	$(MAKE) -f tools/flow.mk FLOW_VARIANT=north flow-final
	$(MAKE) build/flow/north/romansh_pdp_power.toml

# Both finished layouts are read as they stand, so that the comparison never
# starts a flow stage.
PINS_BASE_DEF  ?= build/flow/base/final.def
PINS_NORTH_DEF ?= build/flow/north/final.def

pins:
	tclsh flow/compare_pins.tcl $(PINS_BASE_DEF) $(PINS_NORTH_DEF)

# Pin tables of both finished layouts, for the integration notes
pin-tables:
	python3 flow/pin_table.py $(PINS_BASE_DEF) base doc/pins_base.rst
	python3 flow/pin_table.py $(PINS_NORTH_DEF) north doc/pins_north.rst

# Spare cells of both finished layouts, for the integration notes, with a map
# of each in its build folder
spares:
	for variant in base north; do \
	  python3 flow/spare_table.py build/flow/$$variant/final.def $$variant $(CELL_LEF) $(SRAM_KIT_LEF) \
	    doc/spares_$$variant.rst build/flow/$$variant/spares.png || exit 1; \
	done

signoff-north: flow-final north
	$(MAKE) signoff-north-run

signoff-north-run:
	status=0; \
	$(MAKE) pins || status=1; \
	$(MAKE) checks check-floorplan FLOW_VARIANT=north CHECK_STAGE=final || status=1; \
	signoff run signoff/romansh_pdp_north.toml -j $(NORTH_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/romansh_pdp_north || status=1; \
	exit $$status

# Views of both revisions, the north revision from the base's stitched
# placement, then their checks
handoff: flow-handoff
	$(MAKE) -f tools/flow.mk FLOW_VARIANT=north flow-handoff
	$(MAKE) -j 4 handoff-check

# Supply feed points of the sign-off drop analysis, as the power grid stage
# finds them, with a header. The committed copy is held to this one by the
# sign-off command's rebuilt check.
POWER_SOURCES := build/flow/base/romansh_pdp_power.toml

build/flow/%/romansh_pdp_power.toml: build/flow/%/2_pdn.odb
	{ printf '%s\n' '# romansh_pdp_power.toml : supply feed points, written by make from the power grid stage' '' '[power]'; \
	  cat build/flow/$*/power_sources.toml; } > $@

signoff/romansh_pdp_power.toml: $(POWER_SOURCES)
	cp $< $@

# The README's picture, a reduced copy of the finished layout's
picture: $(FLOW_OUT)/final.png build/flow/north/final.png
	convert $< -resize 700x -colors 64 doc/layout.png
	convert build/flow/north/final.png -resize 700x -colors 64 doc/layout_north.png

build/flow/north/final.png:
	$(MAKE) north

# Power tables of the last sign-off runs of both revisions, by kind and unit
POWER_RUNS := build/signoff/romansh_pdp build/signoff/romansh_pdp_north

power-split:
	python3 flow/power_split.py $(addsuffix /power/instances.tsv,$(POWER_RUNS)) --label base --label north \
	  $(addprefix --activity ,$(addsuffix /activity/activity.tcl,$(POWER_RUNS))) \
	  --liberty $(TYP_LIB)

# Global-route overflow by region and its picture, for both revisions
congestion:
	for variant in base north; do \
	  python3 flow/congestion.py build/flow/$$variant/reports/8_route_congestion.rpt build/flow/$$variant/8_route.def \
	    $(CELL_LEF) $(SRAM_KIT_LEF) build/flow/$$variant/reports/8_route_congestion_regions.txt \
	    doc/congestion_$$variant.png || exit 1; \
	  cat build/flow/$$variant/reports/8_route_congestion_regions.txt; \
	done

signoff-timing:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only slack,electrical --out $(SIGNOFF_OUT)/timing

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: signoff-ci flow-check equiv flow-early units

clean:
	rm -rf build/*
