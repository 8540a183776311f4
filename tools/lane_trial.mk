# ============================================================================
# lane_trial.mk : halftone lane synthesized, timed and tested alone
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ifndef PDK_ROOT
$(error PDK_ROOT is not set)
endif

LANE_DIR    := build/lane
LOOP_SLACK  ?= 1.0
KIT_MODELS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

LANE_SOURCES := rtl/pdp_clock_gate.sv rtl/pdp_ht_lane.sv
TEST_SOURCES := $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v $(LANE_SOURCES) tests/unit/pdp_ht_lane_tb.sv

.PHONY: all synth timing test test-verilator test-poppy

all: timing

# ----------------------------------------------------------------------------
# Synthesis and slow-corner timing
# ----------------------------------------------------------------------------

synth:
	mkdir -p $(LANE_DIR)
	rm -f $(LANE_DIR)/pdp_ht_lane.v $(LANE_DIR)/pdp_ht_lane_scan.v
	gatesyn tools/lane_synth.tcl $(LANE_DIR) 2>&1 | tee $(LANE_DIR)/synth.log

timing: synth
	LANE_DIR=$(LANE_DIR) LANE_LOOP_SLACK=$(LOOP_SLACK) \
	  openroad -exit -no_init -threads 4 flow/lane_timing.tcl 2>&1 | tee $(LANE_DIR)/timing.log
	grep -q "^loop slack" $(LANE_DIR)/timing.log

# ----------------------------------------------------------------------------
# Unit test in Verilator and in the simulator
# ----------------------------------------------------------------------------

test: test-verilator test-poppy

test-verilator:
	mkdir -p $(LANE_DIR)/verilator
	verilator --binary --timing -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= -j 4 \
	  --top-module pdp_ht_lane_tb -Mdir $(LANE_DIR)/verilator $(TEST_SOURCES) > $(LANE_DIR)/verilator/build.log 2>&1
	$(LANE_DIR)/verilator/Vpdp_ht_lane_tb | tee $(LANE_DIR)/verilator/run.log
	grep -q "^PASS pdp_ht_lane" $(LANE_DIR)/verilator/run.log

test-poppy:
	mkdir -p $(LANE_DIR)/poppy
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(abspath $(TEST_SOURCES)) > $(LANE_DIR)/poppy/lane.f
	cd $(LANE_DIR)/poppy && poppy sim -f lane.f --top pdp_ht_lane_tb --seed 1 2>&1 | tee run.log
	grep -q "^PASS pdp_ht_lane" $(LANE_DIR)/poppy/run.log
