# ============================================================================
# poppy.mk : testbench runs and unit tests in poppy
# ============================================================================

.PHONY: sim-bench sim-units

# Runs that poppy builds and passes. The others stay in Verilator alone, for
# the reasons in tools/README.rst.
POPPY_BENCH_RUNS ?= basic tone_ramp gaps reset_print reset_fabric overrun job_rules \
                    workload batch_rate registers backpressure config_edges
POPPY_UNITS      ?= front ctrl back

sim-bench:
	bash tools/poppy_bench.sh $(POPPY_BENCH_RUNS)

sim-units:
	status=0; \
	$(MAKE) -f tools/lane_trial.mk test-poppy || status=1; \
	bash tools/poppy_units.sh $(POPPY_UNITS) || status=1; \
	exit $$status
