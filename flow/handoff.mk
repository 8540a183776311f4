# ============================================================================
# handoff.mk : checks of both revisions' hand-off views
# ============================================================================

STA               ?= sta
PYTHON            ?= python3
HANDOFF_REVISIONS := base north
HANDOFF_CORNERS   := slow fast

# The views are no make prerequisites here, so that a check never starts a
# flow stage. A missing view fails the check. Release 1.3's patched layouts
# stand in build/eco, and their pins are held to release 1.2's.
HANDOFF_ROOT          ?= build/flow
PIN_REFERENCE_RELEASE ?= 1.1
handoff_views  = $(HANDOFF_ROOT)/$(1)/handoff
handoff_checks = $(HANDOFF_ROOT)/$(1)/handoff/checks

.PHONY: handoff-check handoff-abstract handoff-liberty handoff-sdc handoff-timing pin-moves

handoff-check: handoff-abstract handoff-liberty handoff-sdc handoff-timing

# ----------------------------------------------------------------------------
# LEF against the layout, pin moves from release 1.1, north pins against the base
# ----------------------------------------------------------------------------

# Pins of release 1.1, which the chip integrator holds. The re-fitted outline
# moves every pin, so the LEF is held to what must stay: the set of pins, edge
# and layer, the south order and the streams' share of the south edge.
pin_reference    = tests/cases/abstract_pins_$(1)_$(PIN_REFERENCE_RELEASE).txt
PIN_MOVE_RELEASE ?= 1.2

# The checks must also fail on two scratch copies of the base LEF: one with the
# shapes of ct_valid and ct_ready swapped along the south edge, against the
# layout and in the pin moves, and one without the gate area of ct_valid. The
# copies are removed again, so that no wrong LEF stays among the views.
handoff-abstract:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(PYTHON) flow/check_abstract.py --macro $(DESIGN_NAME) def \
	    $(HANDOFF_ROOT)/$$revision/handoff/$(DESIGN_NAME).lef $(HANDOFF_ROOT)/$$revision/final.def || status=1; \
	  mkdir -p $(call handoff_checks,$$revision); \
	  $(PYTHON) flow/pin_moves.py --macro $(DESIGN_NAME) --release $(PIN_MOVE_RELEASE) \
	    --out $(call handoff_checks,$$revision)/pin_moves.rst \
	    --revision $$revision $(call pin_reference,$${revision}) $(HANDOFF_ROOT)/$$revision/handoff/$(DESIGN_NAME).lef \
	    || status=1; \
	done; \
	$(PYTHON) flow/check_abstract.py --macro $(DESIGN_NAME) north \
	  $(call handoff_views,base)/$(DESIGN_NAME).lef $(call handoff_views,north)/$(DESIGN_NAME).lef \
	  $(HANDOFF_ROOT)/base/final.def $(HANDOFF_ROOT)/north/final.def || status=1; \
	mkdir -p $(call handoff_checks,base); \
	\
	swapped=$(call handoff_checks,base)/swapped_pins.lef; \
	awk 'NR == FNR { if ($$1 == "PIN") pin = $$2; else if ($$1 == "RECT" && !(pin in box)) box[pin] = $$2 " " $$4; next } $$1 == "PIN" { pin = $$2; other = (pin == "ct_valid") ? "ct_ready" : (pin == "ct_ready") ? "ct_valid" : "" } other != "" && $$1 == "RECT" { split(box[other], x, " "); $$2 = x[1]; $$4 = x[2]; other = "" } { print }' \
	  $(call handoff_views,base)/$(DESIGN_NAME).lef $(call handoff_views,base)/$(DESIGN_NAME).lef > $$swapped; \
	if cmp -s $$swapped $(call handoff_views,base)/$(DESIGN_NAME).lef; then \
	  echo "abstract: the scratch copy swapped no pins"; status=1; \
	else \
	  $(PYTHON) flow/check_abstract.py --macro $(DESIGN_NAME) def $$swapped $(HANDOFF_ROOT)/base/final.def \
	    > $(call handoff_checks,base)/swapped_pins.log; \
	  code=$$?; \
	  grep -E "ct_valid|ct_ready|FAIL|PASS" $(call handoff_checks,base)/swapped_pins.log | sed 's/^/swapped pins: /'; \
	  if [ $$code -ne 1 ]; then echo "abstract: the check passed swapped pins"; status=1; fi; \
	  $(PYTHON) flow/pin_moves.py --macro $(DESIGN_NAME) --release $(PIN_MOVE_RELEASE) \
	    --out $(call handoff_checks,base)/swapped_pins.rst \
	    --revision base $(call pin_reference,base) $$swapped > $(call handoff_checks,base)/swapped_pins_moves.log; \
	  code=$$?; \
	  grep -E "ct_valid|ct_ready|FAIL|PASS" $(call handoff_checks,base)/swapped_pins_moves.log | sed 's/^/swapped pins, pin moves: /'; \
	  if [ $$code -ne 1 ]; then echo "abstract: the pin moves passed swapped pins"; status=1; fi; \
	fi; \
	rm -f $$swapped; \
	\
	ungated=$(call handoff_checks,base)/no_gate_area.lef; \
	awk '/^ *PIN ct_valid$$/ { pin = 1 } pin && $$1 == "ANTENNAGATEAREA" { pin = 0; next } { print }' \
	  $(call handoff_views,base)/$(DESIGN_NAME).lef > $$ungated; \
	if cmp -s $$ungated $(call handoff_views,base)/$(DESIGN_NAME).lef; then \
	  echo "abstract: the scratch copy removed no gate area"; status=1; \
	else \
	  $(PYTHON) flow/check_abstract.py --macro $(DESIGN_NAME) def $$ungated $(HANDOFF_ROOT)/base/final.def \
	    > $(call handoff_checks,base)/no_gate_area.log; \
	  code=$$?; \
	  grep -E "ct_valid|FAIL|PASS" $(call handoff_checks,base)/no_gate_area.log | sed 's/^/no gate area: /'; \
	  if [ $$code -ne 1 ]; then echo "abstract: the check passed an input without gate area"; status=1; fi; \
	fi; \
	rm -f $$ungated; \
	exit $$status

# Pin moves of both revisions for the integration notes, from the hand-off
# LEFs unless PIN_MOVES_BASE and PIN_MOVES_NORTH name another LEF or a DEF
PIN_MOVES_BASE  ?= $(call handoff_views,base)/$(DESIGN_NAME).lef
PIN_MOVES_NORTH ?= $(call handoff_views,north)/$(DESIGN_NAME).lef

pin-moves:
	$(PYTHON) flow/pin_moves.py --macro $(DESIGN_NAME) --release $(PIN_MOVE_RELEASE) --out doc/pin_moves.rst \
	  --revision base $(call pin_reference,base) $(PIN_MOVES_BASE) \
	  --revision north $(call pin_reference,north) $(PIN_MOVES_NORTH)

# ----------------------------------------------------------------------------
# Corner of each timing view
# ----------------------------------------------------------------------------

handoff-liberty:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(PYTHON) flow/check_liberty.py --design $(DESIGN_NAME) --views $(call handoff_views,$$revision) \
	    slow=$(SLOW_LIB) typ=$(TYP_LIB) fast=$(FAST_LIB) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Constraints of every mode, read at each corner alone
# ----------------------------------------------------------------------------

handoff-sdc:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  mkdir -p $(call handoff_checks,$$revision); \
	  for corner in slow typ fast; do \
	    env SDC_CORNER=$$corner HANDOFF_DIR=$(call handoff_views,$$revision) \
	      $(STA) -no_init -no_splash -exit flow/check_sdc.tcl > $(call handoff_checks,$$revision)/sdc_$$corner.log 2>&1 \
	      || { grep -v "^Warning 198" $(call handoff_checks,$$revision)/sdc_$$corner.log | tail -3; \
	           echo "sdc: $$revision $$corner FAIL"; status=1; continue; }; \
	    echo "sdc: $$revision $$corner, $(FLOW_MODES) read"; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Liberty views against flat timing, and clock insertion delay
# ----------------------------------------------------------------------------

# One run for each revision and corner: flat, the view in its wrapper with
# ideal clocks and with shifted budgets, and the insertion delays. The runs
# are independent, so make -j takes them side by side.
HANDOFF_RUNS := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),$(revision)-$(corner)))

handoff-timing: $(addprefix handoff-timing-,$(HANDOFF_RUNS))
	@set -o pipefail; \
	$(PYTHON) flow/handoff_table.py $(foreach revision,$(HANDOFF_REVISIONS),$(revision)=$(call handoff_checks,$(revision))) \
	  | tee $(call handoff_checks,base)/timing_table.txt

handoff-timing-%:
	@revision=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	checks=$(HANDOFF_ROOT)/$$revision/handoff/checks; \
	mkdir -p $$checks; \
	rm -f $$checks/*_$$corner.txt $$checks/*_$$corner.log $$checks/reference_$$corner.tcl; \
	for step in flat abstract shifted; do \
	  env TIMING_VIEW=$$step TIMING_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_ROOT)/$$revision/handoff TIMING_OUT=$$checks \
	    $(STA) -no_init -no_splash -exit flow/handoff_timing.tcl > $$checks/$${step}_$$corner.log 2>&1 \
	    || { tail -5 $$checks/$${step}_$$corner.log; echo "handoff timing: $$revision $$step $$corner failed"; exit 1; }; \
	done; \
	env TIMING_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_ROOT)/$$revision/handoff TIMING_OUT=$$checks \
	  $(STA) -no_init -no_splash -exit flow/clock_insertion.tcl > $$checks/insertion_$$corner.log 2>&1 \
	  || { tail -5 $$checks/insertion_$$corner.log; echo "handoff timing: $$revision insertion $$corner failed"; exit 1; }; \
	echo "handoff timing: $$revision $$corner done"
