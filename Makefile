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
        congestion signoff-base-run signoff-north-run power-split spares eco-handoff

help:
	@echo "ci            what CI runs: lock, design, bench, mutants and coverage checks, flow"
	@echo "              through placement, floorplan check, equivalence, early sign-off,"
	@echo "              and release 1.3's checks of the patched copies and its edit list"
	@echo "eco           release 1.3: the patched layouts of both revisions from release 1.2's"
	@echo "signoff-eco   release 1.3: the patched layouts, their checks and sign-off runs"
	@echo "eco-picture   release 1.3: pictures of the change on both patched layouts"
	@echo "eco-reach     release 1.3: reach of the standing drivers that the change taps,"
	@echo "              after make signoff"
	@echo "bench         every testbench run in Verilator, then in the simulator"
	@echo "units         unit tests of the lane and the three unit groups, in both"
	@echo "lane-trial    the lane synthesized and timed alone"
	@echo "signoff       full rebuild of both revisions to GDS, the pin comparison and the"
	@echo "              whole sign-off run of each, then signoff-eco"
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

# Release 1.3's patched copies ship, so continuous integration gives them the
# mutants and coverage checks, and the frozen design keeps its lock, design
# and bench checks (eco-ci below).
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/ci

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
	$(MAKE) signoff-eco || status=1; \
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
	$(MAKE) eco-handoff

# Views of release 1.3's patched layouts, from their finished databases, with
# their pins held to release 1.2's
eco-handoff:
	$(MAKE) -f tools/flow.mk flow-handoff FLOW_OUT=build/eco/base \
	  -o build/eco/base/10_finish.odb -o build/eco/base/final.gds
	$(MAKE) -f tools/flow.mk FLOW_VARIANT=north flow-handoff FLOW_OUT=build/eco/north \
	  -o build/eco/north/10_finish.odb -o build/eco/north/final.gds
	$(MAKE) -j 4 handoff-check HANDOFF_ROOT=build/eco PIN_REFERENCE_RELEASE=1.2 PIN_MOVE_RELEASE=1.3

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

# Pictures of release 1.3's change on both revisions' patched layouts
eco-picture:
	for variant in base north; do \
	  $(PYTHON) flow/eco_picture.py build/eco/$$variant/final.def build/eco/$$variant/changed_nets.txt \
	    $(SRAM_LEF) doc/eco_$$variant.png || exit 1; \
	done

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
# Release 1.3: patched copies of the frozen design
# ----------------------------------------------------------------------------

# The frozen RTL, model and testbench stay as they are. The release's changes
# are patches in eco/, applied to copies in build/eco/src, whose design
# description names the copies.
ECO_SRC        := build/eco/src
ECO_PATCHES    := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)

.PHONY: eco-src eco-synth eco eco-compare eco-reach eco-picture signoff-eco-run signoff-north-eco-run signoff-eco eco-ci eco-ci-equiv

eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json $(ECO_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SRC)/\1/#' design.json > $@

# Synthesis of the patched RTL, which the equivalence check of the patched
# layouts takes as its reference
# The SRAM views are the frozen flow's, made once by this make.
eco-synth: eco-src flow-views
	$(MAKE) -f tools/flow.mk flow-synth FLOW_OUT=build/eco SYNTH_RTL="$$(ls $(ECO_SRC)/rtl/*.sv | tr '\n' ' ')" \
	  FLOW_THREADS=$(BASE_THREADS) -o $(SRAM_LEF) -o $(SRAM_LIB)

# Both revisions' patched layouts, from their finished release 1.2 layouts.
# The edit list is written from the base layout and committed; make checks
# that the committed list is the one that the base gives.
eco: eco-synth
	$(PYTHON) eco/make_edits.py build/flow/base/final.def build/flow/base/scan_chains.txt build/eco/edits.txt
	diff eco/edits.txt build/eco/edits.txt
	status=0; \
	$(MAKE) -f tools/eco.mk eco-final eco-masks FLOW_THREADS=$(BASE_THREADS) & base=$$!; \
	$(MAKE) -f tools/eco.mk FLOW_VARIANT=north eco-final eco-masks FLOW_THREADS=$(NORTH_THREADS) & north=$$!; \
	wait $$base || status=1; \
	wait $$north || status=1; \
	exit $$status
	$(MAKE) eco-compare

# The two revisions' logical edits, which must agree
eco-compare:
	$(PYTHON) flow/eco_compare.py build/eco/base/resolved.txt build/eco/base/final.v \
	  build/eco/north/resolved.txt build/eco/north/final.v

# Reach of the standing drivers that the change taps, at the slow corner,
# against the slew target: release 1.2's and the patched base layout with the
# parasitics of their sign-off runs; then the cones of the four taps beyond
# reach, two cells deep (run record of release 1.3, section 5.1)
eco-reach:
	$(PYTHON) runs/probes/eco_reach.py build/flow/base/final.def build/eco/base/final.def \
	  build/eco/base/resolved.txt $(SIGNOFF_OUT)/romansh_pdp/parasitics/ss_100C_1v60.spef \
	  $(SIGNOFF_OUT)/romansh_pdp_eco/parasitics/ss_100C_1v60.spef $(SLOW_LIB) 0.675 > build/eco/base/reach.txt
	cat build/eco/base/reach.txt
	$(PYTHON) runs/probes/eco_cone.py build/flow/base/final.def 2 _027903_ _027964_ net5839 net5551 \
	  > build/eco/base/cone.txt
	$(PYTHON) runs/probes/eco_cone.py build/flow/base/final.def --loads net5551 >> build/eco/base/cone.txt
	cat build/eco/base/cone.txt

signoff-eco-run:
	status=0; \
	$(MAKE) -f tools/eco.mk eco-checks || status=1; \
	signoff run signoff/romansh_pdp_eco.toml -j $(BASE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/romansh_pdp_eco || status=1; \
	exit $$status

signoff-north-eco-run:
	status=0; \
	PINS_NORTH_DEF=build/eco/north/final.def $(MAKE) pins || status=1; \
	$(MAKE) -f tools/eco.mk FLOW_VARIANT=north eco-checks || status=1; \
	signoff run signoff/romansh_pdp_north_eco.toml -j $(NORTH_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/romansh_pdp_north_eco || status=1; \
	exit $$status

signoff-eco: eco
	status=0; \
	$(MAKE) signoff-eco-run & base=$$!; \
	$(MAKE) signoff-north-eco-run & north=$$!; \
	wait $$base || status=1; \
	wait $$north || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: signoff-ci flow-check equiv flow-early eco-ci eco-ci-equiv

# Release 1.3 in continuous integration: the patched copies' lock, design,
# bench, mutants and coverage checks, and the logical edit list applied to
# the placed netlist, with clock pins on their branch's net before the tree
# and scan pins in the stitched chains, proved equal to the synthesis of the
# patched RTL by the sign-off command's equivalence check
eco-ci: eco-src
	signoff run signoff/romansh_pdp_eco.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_eco

eco-ci-equiv: eco-synth flow-check
	$(MAKE) -f tools/eco.mk eco-ci-netlist
	signoff run signoff/romansh_pdp_eco.toml -D layout=build/eco/ci/1_edit.def -j $(JOBS) --only equiv \
	  --out $(SIGNOFF_OUT)/ci_eco_equiv

clean:
	rm -rf build/*
