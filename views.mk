# ------------------------------------------------------------------
# views.mk
# Hand-off views of the final layout
# ------------------------------------------------------------------
# Included at the end of the Makefile, since its rules use the stage
# macros and the build folder. Each corner's timing model is written in a
# session of its own; the slow session also writes the views that no
# corner changes.

$(if $(value stage_run),,$(error views.mk is included ahead of the Makefile's stage macros))

views_default_goal := $(.DEFAULT_GOAL)

VIEW_CORNERS ?= slow fast
VIEW_MODES   ?= func shift
VIEW_NAME    ?= gnss_acq
VIEW_THREADS ?= 4
VIEWS        := $(B)/views
VIEW_INPUTS  := $(B)/final.odb flow/views.tcl $(FLOW_BASE) $(SDC_FILES)

# Timer that reads each model back, apart from the layout tool
TIMER_RUN    ?= sta -no_init -no_splash -threads $(THREADS) -exit

VIEW_SHARED  := $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME)_pg.v \
                $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)
VIEW_COPIES  := $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME)_scan_chains.tsv
VIEW_FILES   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib $(VIEWS)/$(VIEW_NAME)_$(corner).spef) \
                $(VIEW_SHARED) $(VIEW_COPIES)
VIEW_RECORDS := $(B)/views_built
MANIFEST     := $(VIEWS)/MANIFEST.tsv

record_views  = python3 scripts/views_manifest.py record --records $(VIEW_RECORDS)
check_views   = python3 checks/targets_check.py views --views $(VIEWS) --name $(VIEW_NAME) --def $(B)/final.def \
                --gds $(B)/final.gds --chains $(B)/scan_chains_final.tsv --scratch $(B)/views_readback \
                --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)" --timer "$(TIMER_RUN)"

.PHONY: views check-views

views check-views: THREADS = $(VIEW_THREADS)

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_inputs,views_$(corner),$(VIEW_INPUTS),$(PNR) -version)))

# The slow session also writes the shared views, so it records them
$(VIEWS)/$(VIEW_NAME)_%.lib: $(B)/views_%.inputs
	$(call stage_run,views_$*,$@,VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl)
	@$(record_views) $@ $(VIEWS)/$(VIEW_NAME)_$*.spef $(if $(filter slow,$*),$(VIEW_SHARED))

$(VIEWS)/$(VIEW_NAME)_%.spef: $(VIEWS)/$(VIEW_NAME)_%.lib ;

$(VIEW_SHARED): $(VIEWS)/$(VIEW_NAME)_slow.lib ;

# Layout and scan order, as the flow wrote them
$(VIEWS)/$(VIEW_NAME).gds: $(B)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
	@$(record_views) $@

$(VIEWS)/$(VIEW_NAME)_scan_chains.tsv: $(B)/scan_chains_final.tsv
	@mkdir -p $(VIEWS)
	cp $< $@
	@$(record_views) $@

# ------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------
# Every file of the folder with its size, SHA-256 and the commit that built
# it; a file without a build record, or changed since, stops the manifest.

# Earlier builds kept the session reports and the read-back files in the
# views folder; they are taken out, since they name installed paths.
$(MANIFEST): $(VIEW_FILES) scripts/views_manifest.py
	rm -rf $(VIEWS)/readback $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).rpt)
	python3 scripts/views_manifest.py write --views $(VIEWS) --records $(VIEW_RECORDS)

# ------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------
# The abstract against the die and ports of the final DEF, each model in a
# fresh timer session, where the fast one must give the shorter arc, and
# the manifest against the files

views: $(MANIFEST)
	$(check_views)

check-views:
	$(check_views)

# Pin tables of the integration notes, from the final DEF
.PHONY: pin-table
pin-table: $(B)/final.def
	python3 scripts/pin_table.py --def $< --out doc/integration_pins.rst

# Size, signal pins and supply pins of the abstract against an earlier
# release's, which LEF_REFERENCE names (its views folder, from a build of
# that release's commit)
.PHONY: lef-compare
lef-compare: $(MANIFEST)
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare: set LEF_REFERENCE to the earlier release's LEF"; exit 1; }
	@python3 scripts/lef_compare.py $(LEF_REFERENCE) $(VIEWS)/$(VIEW_NAME).lef > $(B)/lef_compare.rpt; \
	  status=$$?; cat $(B)/lef_compare.rpt; exit $$status

# ------------------------------------------------------------------
# Boundary timing
# ------------------------------------------------------------------
# The port budgets on each corner's model under a scratch top, against the
# block timed flat from its netlist, SPEF and SDC, one session each

INTEGRATION_DIR    ?= $(B)/integration
INTEGRATION_REPORT := $(B)/integration_timing.rpt

.PHONY: integration-timing
integration-timing: THREADS = $(VIEW_THREADS)
integration-timing: $(MANIFEST)
	@rm -rf $(INTEGRATION_DIR) && mkdir -p $(INTEGRATION_DIR)
	@for corner in $(VIEW_CORNERS); do \
	  for side in block top; do \
	    echo "integration-timing: $$side $$corner"; \
	    SIDE=$$side VIEW_CORNER=$$corner VIEWS=$(VIEWS) SCRATCH=$(INTEGRATION_DIR) SPEF= \
	      $(TIMER_RUN) scripts/integration_timing.tcl > $(INTEGRATION_DIR)/$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(INTEGRATION_DIR)/$${side}_$$corner.log; exit 1; }; \
	    ! grep -q '^Error' $(INTEGRATION_DIR)/$${side}_$$corner.log || { grep '^Error' $(INTEGRATION_DIR)/$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	python3 scripts/integration_table.py --folder $(INTEGRATION_DIR) --corners "$(VIEW_CORNERS)" \
	  --report $(INTEGRATION_REPORT)

.DEFAULT_GOAL := $(views_default_goal)
