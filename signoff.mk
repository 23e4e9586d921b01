# ------------------------------------------------------------------
# signoff.mk
# Flow to GDS, views, sign-off run and own checks
# ------------------------------------------------------------------
# Included at the end of the Makefile, after views.mk. The whole run takes
# hours, most of it in the sign-off command.

$(if $(value check_views),,$(error signoff.mk is included ahead of views.mk))
$(if $(value verify_make),,$(error signoff.mk is included ahead of verify.mk))

signoff_default_goal := $(.DEFAULT_GOAL)

SIGNOFF_FULL_OUT ?= build/signoff/full
SIGNOFF_THREADS  ?= 4
SIGNOFF_RECORD   ?= --record
SIGNOFF_ACCEPT   ?= PASS
SIGNOFF_STEPS     = $(LOGS)/signoff_steps.txt

# The flow keeps its own thread count, since its results follow it
signoff_make = $(verify_make) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS)

# The reset trees are reported on sign-off's own parasitics
signoff_reset_spef = RESET_SPEF_SLOW=$(SIGNOFF_FULL_OUT)/parasitics/slow_1p08V_125C.spef \
                     RESET_SPEF_FAST=$(SIGNOFF_FULL_OUT)/parasitics/fast_1p32V_m40C.spef

.PHONY: signoff current-density

# Supply currents of sign-off's drop analysis against the technology LEF's
# average current limits, which the command does not judge
KIT_LEF_DIR     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
current_density = python3 scripts/current_density.py --ir $(SIGNOFF_FULL_OUT)/ir --def $(B)/final.def \
                  --lef $(KIT_LEF_DIR)/sg13g2_tech.lef --macro-lef $(KIT_LEF_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                  --report $(B)/current_density.rpt

current-density:
	$(current_density)

# ------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------
# Every step runs, even after a failure, except those that need the
# layout when the flow failed; the target fails if any step failed or did
# not run. The sign-off command reads the files that its configuration
# names, so the build folder must be the one named there. Its run passes
# with a verdict of SIGNOFF_ACCEPT only: an open item is still a failure.

signoff:
	@mkdir -p $(LOGS)
	@rm -f $(SIGNOFF_STEPS) $(LOGS)/signoff_run.log
	@step() { \
	  name=$$1; shift; \
	  echo "==== $$name"; \
	  start=$$(date +%s); \
	  if "$$@"; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "%-12s %s %6d s\n" "$$name" "$$verdict" $$(( $$(date +%s) - start )) >> $(SIGNOFF_STEPS); \
	  [ $$verdict = PASS ]; \
	}; \
	skip() { \
	  echo "==== $$1: not run, $$2"; \
	  printf "%-12s %s %6d s  not run, %s\n" "$$1" FAIL 0 "$$2" >> $(SIGNOFF_STEPS); \
	}; \
	signoff_run() { \
	  grep -q '"$(B)/final.def"' $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) does not read $(B)/final.def"; return 1; }; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_FULL_OUT) > $(LOGS)/signoff_run.log 2>&1; \
	  status=$$?; \
	  tail -3 $(LOGS)/signoff_run.log; \
	  verdict=$$(grep '^SIGNOFF ' $(LOGS)/signoff_run.log | tail -1 | cut -d' ' -f2); \
	  case " $(SIGNOFF_ACCEPT) " in *" $$verdict "*) ;; *) echo "verdict '$$verdict' is not one of: $(SIGNOFF_ACCEPT)"; return 1;; esac; \
	  return $$status; \
	}; \
	if step flow $(signoff_make) gds; then \
	  step views $(signoff_make) views; \
	  step signoff signoff_run; \
	  step targets python3 checks/targets_check.py layout --def $(B)/final.def --floorplan $(B)/scan.def \
	    --outline $(B)/outline.rpt --chains $(B)/scan_chains_final.tsv; \
	  step current $(current_density); \
	  step fill-timing $(signoff_make) fill-timing; \
	  step reset-trees $(signoff_make) reset-trees $(signoff_reset_spef); \
	  step census $(signoff_make) cell-census; \
	else \
	  skip views "the flow failed"; \
	  skip signoff "the flow failed"; \
	  skip targets "the flow failed"; \
	  skip current "the flow failed"; \
	  skip fill-timing "the flow failed"; \
	  skip reset-trees "the flow failed"; \
	  skip census "the flow failed"; \
	fi; \
	step outline python3 scripts/outline.py --netlist $(B)/synth.v --report $(B)/outline.rpt; \
	step scan-sim $(signoff_make) scan-sim; \
	step reset-x-sim $(signoff_make) reset-x-sim; \
	echo "==== summary"; \
	cat $(SIGNOFF_STEPS); \
	grep -h '^SIGNOFF ' $(LOGS)/signoff_run.log 2>/dev/null | tail -1; \
	steps=$$(wc -l < $(SIGNOFF_STEPS)); \
	passed=$$(grep -c ' PASS ' $(SIGNOFF_STEPS)); \
	failed=$$(grep -c ' FAIL ' $(SIGNOFF_STEPS)); \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$steps -gt 0 ] && [ $$passed -eq $$steps ]

.DEFAULT_GOAL := $(signoff_default_goal)
