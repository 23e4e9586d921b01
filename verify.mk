# ------------------------------------------------------------------
# verify.mk
# Verification targets and the CI sequence
# ------------------------------------------------------------------
# Included near the top of the Makefile, so the flow's variables are used
# in recipes only, and the default goal is left to the Makefile.

verify_default_goal := $(.DEFAULT_GOAL)
verify_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CI_OUT         ?= build/ci
CI_BUILD_DIR   ?= build/gnss_acq
CI_THREADS     ?= 4
SIGNOFF_CONFIG ?= signoff/gnss_acq.toml

# Sign-off checks of the sources alone; coverage from RTL freeze on
SOURCE_CHECKS  ?= lock,design,bench,mutants,coverage

# Last layout of the CI flow, proved against the RTL
EQUIV_STAGE    ?= placed
EQUIV_BUDGET_S ?= 1800

.PHONY: model-test unit-bench bench-lanes equiv early ci

model-test unit-bench bench-lanes equiv early ci: THREADS = $(CI_THREADS)

# ------------------------------------------------------------------
# Model and unit testbenches
# ------------------------------------------------------------------

MODEL_TESTS ?= model/tests

# Python 3.11 passes a run that found no test, so the count is read.
model-test:
	@mkdir -p $(CI_OUT)
	@status=0; python3 -m unittest discover $(MODEL_TESTS) > $(CI_OUT)/model_test.log 2>&1 || status=$$?; \
	cat $(CI_OUT)/model_test.log; \
	[ $$status -eq 0 ] || exit 1; \
	grep -q '^Ran [1-9]' $(CI_OUT)/model_test.log || { echo "model-test: no test ran"; exit 1; }

unit-bench:
	THREADS=$(THREADS) scripts/unit_bench.sh $(CI_OUT)/unit

# The top-level bench at the lane count that the design does not use
OTHER_LANES ?= 8

bench-lanes:
	THREADS=$(THREADS) scripts/bench_lanes.sh $(OTHER_LANES) $(CI_OUT)/lanes$(OTHER_LANES)

# ------------------------------------------------------------------
# Layout netlist against the RTL
# ------------------------------------------------------------------

equiv:
	@$(verify_make) place BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS)
	@mkdir -p $(BUILD_DIR)/logs
	LAYOUT=$(BUILD_DIR)/$(EQUIV_STAGE).odb NETLIST=$(BUILD_DIR)/$(EQUIV_STAGE).v \
	  $(PNR_RUN) scripts/placed_netlist.tcl > $(BUILD_DIR)/logs/netlist.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/netlist.log; exit 1; }
	THREADS=$(THREADS) BUDGET_S=$(EQUIV_BUDGET_S) DESIGN_JSON=$(DESIGN_JSON) \
	  tools/equiv.sh $(BUILD_DIR)/$(EQUIV_STAGE).v $(BUILD_DIR)/synth_hints $(CI_OUT)/equiv

# ------------------------------------------------------------------
# Constraints against the sign-off limits, before routing
# ------------------------------------------------------------------

early:
	@$(verify_make) place BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def --out $(CI_OUT)/early

# ------------------------------------------------------------------
# CI sequence
# ------------------------------------------------------------------
# Every step runs, even after a failure, so that one run shows them all;
# the target fails if any step did, or if fewer than the nine steps
# reported. The simulations that read no layout run beside the sign-off
# and layout steps, in two background groups whose logs are printed at
# the end.

ci_make = $(verify_make) BUILD_DIR=$(CI_BUILD_DIR) THREADS=$(CI_THREADS)

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps.txt $(CI_OUT)/tests.log $(CI_OUT)/lanes.log
	@step() { \
	  name=$$1; shift; \
	  echo "==== $$name"; \
	  start=$$(date +%s); \
	  if "$$@"; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-12s %s %6d s\n" "$$name" "$$verdict" $$(( $$(date +%s) - start )) >> $(CI_OUT)/steps.txt; \
	}; \
	( step model   $(ci_make) model-test; \
	  step unit    $(ci_make) unit-bench; \
	  step rules   env THREADS=$(CI_THREADS) tests/rules/rules_sim.sh $(CI_OUT)/rules ) > $(CI_OUT)/tests.log 2>&1 & \
	tests=$$!; \
	( step lanes   $(ci_make) bench-lanes ) > $(CI_OUT)/lanes.log 2>&1 & \
	lanes=$$!; \
	step sources   signoff run $(SIGNOFF_CONFIG) --only $(SOURCE_CHECKS) --out $(CI_OUT)/sources; \
	step flow      $(ci_make) flow-ci; \
	step floorplan $(ci_make) check-floorplan; \
	step equiv     $(ci_make) equiv; \
	step early     $(ci_make) early; \
	wait $$tests $$lanes; \
	cat $(CI_OUT)/tests.log $(CI_OUT)/lanes.log; \
	echo "==== summary"; \
	cat $(CI_OUT)/steps.txt; \
	steps=$$(wc -l < $(CI_OUT)/steps.txt); \
	passed=$$(grep -c ' PASS ' $(CI_OUT)/steps.txt); \
	failed=$$(grep -c ' FAIL ' $(CI_OUT)/steps.txt); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$steps -eq 9 ] && [ $$passed -eq $$steps ]
