# ------------------------------------------------------------------
# eco.mk
# Revision 2 ECO on release 1.1's final layout
# ------------------------------------------------------------------
# Included by the Makefile. A plain call gets the patched copy of the
# released sources and the targets that run the ECO. With
# LAYOUT_SOURCE=eco, which those targets pass to a second make, the
# layout of BUILD_DIR comes from the ECO stage on release 1.1's final
# database in place of the flow's stages, and the targets that read a
# layout (gds, views, fill-timing, signoff, scan-sim) serve the ECO.

ECO_BUILD_DIR   ?= build/gnss_acq_eco
ECO_START_DIR   ?= build/gnss_acq
ECO_COPY        ?= build/eco/source
ECO_DESIGN      ?= build/eco/design.json
ECO_CONFIG      ?= signoff/gnss_acq_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco
ECO_SIMS_OUT    ?= build/sims/eco
ECO_PATCHES     := eco/patches/rtl.patch eco/patches/model.patch eco/patches/cases.patch eco/patches/bench.patch
ECO_RELEASED    := design.json $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

# A second make for the ECO's layout; every variable that a plain call
# may have set on its command line is set again
eco_make    = $(verify_make) LAYOUT_SOURCE=eco BUILD_DIR=$(ECO_BUILD_DIR) DESIGN_JSON=$(ECO_DESIGN) THREADS=$(THREADS)
# and one for release 1.1's
release_make = $(verify_make) LAYOUT_SOURCE=release BUILD_DIR=$(ECO_START_DIR) DESIGN_JSON=design.json THREADS=$(THREADS)

.PHONY: eco-source eco eco-signoff eco-sources-check eco-start

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------
# Rebuilt when a released file, a patch or the script changes; a patch
# that does not apply stops it.
build/eco/source.inputs: $(ECO_RELEASED) $(ECO_PATCHES) eco/source.py FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_RELEASED) $(ECO_PATCHES) eco/source.py > $@.new || { rm -f $@.new; echo "eco-source: an input is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-source: inputs changed"; fi

$(ECO_DESIGN): build/eco/source.inputs
	@rm -f $@
	python3 eco/source.py $(ECO_COPY) $@ $(ECO_PATCHES)

eco-source: $(ECO_DESIGN)

# ------------------------------------------------------------------
# ECO layout and its sign-off
# ------------------------------------------------------------------
eco: eco-source
	@$(eco_make) gds

# Sign-off steps of the ECO, as for the release, in the ECO's folders
eco-signoff: eco-source
	@$(eco_make) signoff SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_FULL_OUT=$(ECO_SIGNOFF_OUT) SIMS_OUT=$(ECO_SIMS_OUT)

# The ECO configuration's source checks, for CI, with the patched model's
# tests, the unit benches that the patches change and the bench with its
# rule checkers, run in the copy. Each runs even after a failure; the
# target fails if any did.
ECO_SOURCE_CHECKS ?= lock,design,bench,mutants
ECO_UNIT_BENCHES  ?= tests/unit/fe_decim_codes_tb.sv tests/unit/fe_decim_tb.sv tests/unit/host_if_tb.sv
eco-sources-check: eco-source
	@status=0; \
	signoff run $(ECO_CONFIG) --only $(ECO_SOURCE_CHECKS) --out $(CI_OUT)/eco_sources || status=1; \
	python3 -m unittest discover $(ECO_COPY)/model/tests > $(CI_OUT)/eco_model_test.log 2>&1 || status=1; \
	tail -3 $(CI_OUT)/eco_model_test.log; \
	grep -q '^Ran [1-9]' $(CI_OUT)/eco_model_test.log || { echo "eco-sources-check: no model test ran"; status=1; }; \
	(cd $(ECO_COPY) && THREADS=$(THREADS) $(CURDIR)/scripts/unit_bench.sh $(CURDIR)/$(CI_OUT)/eco_unit $(ECO_UNIT_BENCHES)) || status=1; \
	THREADS=$(THREADS) $(ECO_COPY)/tests/rules/rules_sim.sh $(CURDIR)/$(CI_OUT)/eco_rules || status=1; \
	exit $$status

ifeq ($(LAYOUT_SOURCE),eco)

# ------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------
# Release 1.1's layout is made, or found up to date, by its own make.
eco-start:
	@$(release_make) gds

$(ECO_START_DIR)/final.def $(ECO_START_DIR)/final.gds $(ECO_START_DIR)/scan_chains_final.tsv: eco-start ;

ECO_STAGE := eco/settings.tcl eco/connect.tcl eco/route.tcl eco/splice.py eco/finish.tcl

$(eval $(call stage_inputs,eco,$(ECO_START_DIR)/final.def $(ECO_START_DIR)/scan_chains_final.tsv $(ECO_STAGE) $(FLOW_BASE) flow/modes.tcl $(SDC_FILES),$(PNR) -version))
$(eval $(call stage_inputs,eco_fill,$(B)/merged.gds $(ECO_START_DIR)/final.gds eco/fill_gds.py scripts/fill_gds.py flow/settings.tcl,$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))

# The frozen floorplan, outline and scan order are release 1.1's
$(B)/final.odb: $(B)/eco.inputs
	@rm -f $(B)/final.def $(B)/final.v
	$(call stage_run,eco_connect,$(B)/connected.def,ECO_START_DIR=$(ECO_START_DIR) $(PNR_RUN) eco/connect.tcl)
	$(call stage_run,eco_route,$(B)/eco_routed_scratch.def,$(PNR_RUN) eco/route.tcl)
	$(call stage_run,eco_splice,$(B)/final.def,python3 eco/splice.py $(B)/connected.def $(B)/eco_routed_scratch.def $(B)/eco_nets.txt $(B)/final.def)
	$(call stage_run,eco_finish,$@,$(PNR_RUN) eco/finish.tcl)
	cp $(ECO_START_DIR)/scan_chains_final.tsv $(ECO_START_DIR)/scan.def $(ECO_START_DIR)/outline.rpt $(B)/
$(B)/final.def $(B)/final.v $(B)/scan_chains_final.tsv $(B)/scan.def $(B)/outline.rpt: $(B)/final.odb

$(B)/final.gds: $(B)/eco_fill.inputs
	$(call stage_run,eco_fill,$@,$(PYTHON_EXE) eco/fill_gds.py $(ECO_START_DIR)/final.gds $(B)/merged.gds $@ $(B)/eco_fill.rpt)

# The resynthesized patched RTL comes with the layout
gds: $(B)/synth.v

endif
