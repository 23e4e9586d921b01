# ------------------------------------------------------------------
# Makefile
# Build of the gnss_acq hard macro
# ------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes: each
# stage keeps a list of input hashes, rewritten only when it differs, so a
# fresh checkout with new file dates rebuilds nothing.

include tools/tools.mk
include verify.mk
include sims.mk

BUILD_DIR   ?= build/gnss_acq
DESIGN_JSON ?= design.json
PICTURE     ?= doc/images/placed.png

export BUILD_DIR

# Layouts of the kit that the GDS takes in
KIT_GDS   := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
             $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

B         := $(BUILD_DIR)
LOGS      := $(B)/logs
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_BASE := flow/settings.tcl flow/common.tcl

# RTL named by the design description, with the files of its include folders
RTL_FILES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_INCS  := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d.get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
RTL_ALL   := $(RTL_FILES) $(foreach dir,$(RTL_INCS),$(wildcard $(dir)/*))

.PHONY: all synth floorplan scan pdn place cts route finish gds picture flow-ci check-floorplan loop-slack loop-slack-routed route-estimate slack-correlation clock-report reset-trees cell-census power-budget clean FORCE repair-trees clock-power hold-cells
all: place

# ------------------------------------------------------------------
# Content of each stage's inputs
# ------------------------------------------------------------------
# $(1) stage, $(2) files, $(3) command whose output also counts (a version)
define stage_inputs
$(B)/$(1).inputs: $(2) FORCE | $(LOGS)
	@{ sha256sum $(2) && $(3); } > $$@.new || { rm -f $$@.new; echo "$(1): an input is missing"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# $(1) stage, $(2) output, $(3) command; the log and the run time are kept
define stage_run
	@echo "$(1): running"
	@rm -f $(2)
	@start=$$(date +%s); \
	if $(3) > $(LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/runtimes.txt; \
	else \
	  tail -20 $(LOGS)/$(1).log; rm -f $(2); echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
	@test -s $(2) || { echo "$(1): no $(2) written"; exit 1; }
endef

$(LOGS):
	@mkdir -p $@

$(eval $(call stage_inputs,synth,$(DESIGN_JSON) $(RTL_ALL) tools/synth.tcl flow/settings.tcl $(SDC_FILES),$(SYNTH) --version))
$(eval $(call stage_inputs,floorplan,$(B)/synth.v flow/floorplan.tcl $(FLOW_BASE) $(SDC_FILES),$(PNR) -version))
$(eval $(call stage_inputs,scan,$(B)/floorplan.odb flow/scan_swap.tcl $(FLOW_BASE),$(PNR) -version))
$(eval $(call stage_inputs,pdn,$(B)/scan.odb flow/pdn.tcl $(FLOW_BASE),$(PNR) -version))
$(eval $(call stage_inputs,place,$(B)/pdn.odb flow/place.tcl flow/reset_tree.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(FLOW_BASE) $(SDC_FILES),$(PNR) -version))
$(eval $(call stage_inputs,cts,$(B)/placed.odb flow/cts.tcl flow/clock_structure.tcl flow/reset_tree.tcl flow/modes.tcl $(FLOW_BASE) $(SDC_FILES),$(PNR) -version && echo "CLOCK_STRUCTURE=$$$${CLOCK_STRUCTURE:-}"))
$(eval $(call stage_inputs,route,$(B)/cts.odb flow/route.tcl flow/clock_sizing.tcl flow/reset_tree.tcl flow/modes.tcl $(FLOW_BASE) $(SDC_FILES),$(PNR) -version))
$(eval $(call stage_inputs,finish,$(B)/routed.odb $(B)/scan_chains.tsv flow/finish.tcl flow/final_limits.tcl flow/reset_tree.tcl flow/modes.tcl $(FLOW_BASE) $(SDC_FILES),$(PNR) -version))
$(eval $(call stage_inputs,fill,$(B)/merged.gds scripts/fill_gds.py flow/settings.tcl,$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))
$(eval $(call stage_inputs,gds,$(B)/final.def scripts/stream_gds.py flow/settings.tcl $(KIT_GDS),$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)'))
$(eval $(call stage_inputs,picture,$(B)/placed.def scripts/placed_picture.tcl $(FLOW_BASE),$(VIEWER) -version))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

synth: $(B)/synth.v
$(B)/synth.v: $(B)/synth.inputs
	$(call stage_run,synth,$@,$(SYNTH_RUN) $(DESIGN_JSON) constraints/func.sdc $(B) $(THREADS))

$(B)/floorplan.odb: $(B)/floorplan.inputs
	$(call stage_run,floorplan,$@,$(PNR_RUN) flow/floorplan.tcl)

scan: $(B)/scan.odb
floorplan: $(B)/scan.odb
$(B)/scan.odb: $(B)/scan.inputs
	$(call stage_run,scan,$@,$(PNR_RUN) flow/scan_swap.tcl)

pdn: $(B)/pdn.odb
$(B)/pdn.odb: $(B)/pdn.inputs
	$(call stage_run,pdn,$@,$(PNR_RUN) flow/pdn.tcl)

place: $(B)/placed.odb
$(B)/placed.odb: $(B)/place.inputs
	$(call stage_run,place,$@,$(PNR_RUN) flow/place.tcl)
$(B)/placed.def: $(B)/placed.odb

cts: $(B)/cts.odb
$(B)/cts.odb: $(B)/cts.inputs
	$(call stage_run,cts,$@,$(PNR_RUN) flow/cts.tcl)

route: $(B)/routed.odb
$(B)/routed.odb: $(B)/route.inputs
	$(call stage_run,route,$@,$(PNR_RUN) flow/route.tcl)

finish: $(B)/final.odb
$(B)/final.odb: $(B)/finish.inputs
	$(call stage_run,finish,$@,$(PNR_RUN) flow/finish.tcl)
$(B)/final.def $(B)/final.v $(B)/scan_chains_final.tsv: $(B)/final.odb

# GDS from the final DEF and the kit's cell and SRAM layouts, then the
# block's own metal and active fill, which makes the GDS that sign-off reads
gds: $(B)/final.gds
$(B)/merged.gds: $(B)/gds.inputs
	$(call stage_run,gds,$@,$(PYTHON_EXE) scripts/stream_gds.py $(B)/final.def $@)

$(B)/final.gds: $(B)/fill.inputs
	$(call stage_run,fill,$@,$(PYTHON_EXE) scripts/fill_gds.py --threads $(THREADS) $(B)/merged.gds $@)

picture: $(PICTURE)
$(PICTURE): $(B)/picture.inputs
	@mkdir -p $(dir $@)
	$(call stage_run,picture,$@,LAYOUT=$(B)/placed.def PICTURE=$@ $(VIEWER_RUN) scripts/placed_picture.tcl)

# ------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------

check-floorplan: $(B)/placed.odb
	python3 checks/floorplan_check.py --settings flow/settings.tcl --outline $(B)/outline.rpt \
	  --floorplan $(B)/scan.def --placed $(B)/placed.def

# Cells of the final layout by kind, beside the synthesized netlist and the
# placed layout; CENSUS_BESIDE=LABEL=TSV adds the final column of another
# build's table
CENSUS_BESIDE ?=
cell-census: $(B)/final.odb
	python3 scripts/cell_census.py --settings flow/settings.tcl --netlist $(B)/synth.v \
	  --layout placed=$(B)/placed.def --layout final=$(B)/final.def \
	  $(if $(CENSUS_BESIDE),--beside $(CENSUS_BESIDE)) --table $(B)/cell_census.tsv

# Buffers and inverters that placement and repair added, by the cause of
# their net, and the loads of each tie
repair-trees: $(B)/placed.odb | $(LOGS)
	LAYOUT=$(B)/placed.odb NETLIST=$(B)/synth.v REPORT=$(B)/repair_trees.rpt \
	  $(PNR_RUN) scripts/repair_trees.tcl > $(LOGS)/repair_trees.log 2>&1 || { tail -20 $(LOGS)/repair_trees.log; exit 1; }
	@cat $(B)/repair_trees.rpt

loop-slack: $(B)/placed.odb
	LAYOUT=$(B)/placed.odb $(PNR_RUN) scripts/update_loop_slack.tcl > $(LOGS)/loop_slack.log 2>&1 || { tail -20 $(LOGS)/loop_slack.log; exit 1; }
	@cat $(B)/update_loop.rpt | head -6

# The same on the routed layout, with the parasitics that sign-off extracted
# for each corner (SIGNOFF_OUT names its folder)
SIGNOFF_OUT ?= build/signoff/gnss_acq
loop-slack-routed: $(B)/final.odb
	LAYOUT=$(B)/final.odb CLOCK_TREE_BUILT=1 REPORT=$(B)/update_loop_routed.rpt \
	  SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef \
	  $(PNR_RUN) scripts/update_loop_slack.tcl > $(LOGS)/loop_slack_routed.log 2>&1 || { tail -20 $(LOGS)/loop_slack_routed.log; exit 1; }
	@head -6 $(B)/update_loop_routed.rpt

# Power and standard-cell area of a final layout by kind, unit and
# clock-tree level, from the per-instance table of the sign-off run in
# SIGNOFF_OUT. It fails on any cell that it cannot class and on a netlist
# and table that do not hold the same cells.
BUDGET_NETLIST ?= $(B)/final.v
BUDGET_SYNTH   ?= $(B)/synth.v
BUDGET_TABLE   ?= $(B)/power_budget.rst
BUDGET_RUN     ?=
power-budget:
	python3 scripts/power_budget.py --settings flow/settings.tcl --signoff $(SIGNOFF_OUT) \
	  --netlist $(BUDGET_NETLIST) --synthesized $(BUDGET_SYNTH) \
	  $(if $(BUDGET_RUN),--run $(BUDGET_RUN)) --output $(BUDGET_TABLE)

# Endpoint slacks of the final layout on the flow's parasitics against those
# of a sign-off run (CORRELATION_SPEF names its folder); RC_VIEW=single
# takes one extraction for every scene, as the flow did before, and
# RC_VIEW=estimate the estimates of a new global route
CORRELATION_SPEF ?= build/so_rc/parasitics
RC_VIEW          ?= corner
slack-correlation: $(B)/final.odb
	LAYOUT=$(B)/final.odb SIGNOFF_SPEF=$(CORRELATION_SPEF) RC_VIEW=$(RC_VIEW) TABLE=$(B)/slack_correlation.tsv \
	  $(PNR_RUN) scripts/slack_correlation.tcl > $(LOGS)/slack_correlation.log 2>&1 || { tail -20 $(LOGS)/slack_correlation.log; exit 1; }
	python3 scripts/slack_correlation.py $(B)/slack_correlation.tsv > $(B)/slack_correlation.rpt
	@cat $(B)/slack_correlation.rpt

# Clock trees of a routed layout at the slow, fast and typical corners:
# insertion delay and skew at every register and SRAM clock pin, by
# region, the tree's cells, wire and power. CLOCK_SPEF names the folder of
# sign-off's parasitics for the layout.
CLOCK_LAYOUT ?= $(B)/final.odb
CLOCK_SPEF   ?= build/so_clock/parasitics
CLOCK_REPORT ?= $(B)/clock_report.rpt
CLOCK_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C
clock-report: | $(LOGS)
	@rm -f $(CLOCK_REPORT)
	@for entry in $(CLOCK_CORNERS); do \
	  corner=$${entry%%:*}; \
	  LAYOUT=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF)/$${entry#*:}.spef CORNER=$$corner REPORT=$(CLOCK_REPORT).$$corner \
	    $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_report_$$corner.log 2>&1 \
	    || { tail -3 $(LOGS)/clock_report_$$corner.log; echo "clock-report: failed at the $$corner corner"; exit 1; }; \
	done
	@cat $(foreach entry,$(CLOCK_CORNERS),$(CLOCK_REPORT).$(firstword $(subst :, ,$(entry)))) > $(CLOCK_REPORT)
	@cat $(CLOCK_REPORT)

# Clock tree power at the typical corner on the workload's activity of a
# sign-off run, by tree level, for judging trees between runs.
# POWER_PARASITICS is placement, global_routing, extraction or a SPEF file.
POWER_LAYOUT     ?= $(B)/cts.odb
POWER_PARASITICS ?= placement
POWER_ACTIVITY   ?= $(SIGNOFF_FULL_OUT)/activity/activity.tcl
POWER_REPORT     ?= $(B)/clock_power.rpt
clock-power: | $(LOGS)
	LAYOUT=$(POWER_LAYOUT) ACTIVITY=$(POWER_ACTIVITY) PARASITICS=$(POWER_PARASITICS) REPORT=$(POWER_REPORT) \
	  $(PNR_RUN) scripts/clock_power.tcl > $(LOGS)/clock_power.log 2>&1 || { tail -5 $(LOGS)/clock_power.log; exit 1; }
	@cat $(POWER_REPORT)

# Hold cells of the final layout by the class of their endpoints and
# sources, with the hold slack of those endpoints in both modes at both
# corners, on the flow's extraction
HOLD_REPORT ?= $(B)/hold_cells.rpt
hold-cells: | $(LOGS)
	LAYOUT=$(B)/final.odb SPEF_SLOW=$(B)/parasitics_slow.spef SPEF_FAST=$(B)/parasitics_fast.spef REPORT=$(HOLD_REPORT) \
	  $(PNR_RUN) scripts/hold_cells.tcl > $(LOGS)/hold_cells.log 2>&1 || { tail -5 $(LOGS)/hold_cells.log; exit 1; }
	@cat $(HOLD_REPORT)

# Reset trees of the final layout: cells in series, insertion delay and
# spread at the loads, slew, recovery and removal in both modes, each
# corner in a session of its own, on the flow's extraction unless
# RESET_SPEF_SLOW and RESET_SPEF_FAST name sign-off's. It fails on a cell
# outside its tree and on a negative slack.
RESET_LAYOUT    ?= $(B)/final.odb
RESET_SPEF_SLOW ?= $(B)/parasitics_slow.spef
RESET_SPEF_FAST ?= $(B)/parasitics_fast.spef
RESET_REPORT    ?= $(B)/reset_trees.rpt
reset-trees: | $(LOGS)
	@rm -f $(RESET_REPORT) $(RESET_REPORT).slow $(RESET_REPORT).fast
	@for corner in slow fast; do \
	  case $$corner in slow) spef=$(RESET_SPEF_SLOW);; fast) spef=$(RESET_SPEF_FAST);; esac; \
	  LAYOUT=$(RESET_LAYOUT) SPEF=$$spef CORNER=$$corner TABLE=$(RESET_REPORT).$$corner \
	    $(PNR_RUN) scripts/reset_tree_report.tcl > $(LOGS)/reset_trees_$$corner.log 2>&1 \
	    || { tail -3 $(LOGS)/reset_trees_$$corner.log; echo "reset-trees: failed at the $$corner corner"; exit 1; }; \
	done
	@TABLES="$(RESET_REPORT).slow $(RESET_REPORT).fast" REPORT=$(RESET_REPORT) tclsh scripts/reset_tree_report.tcl \
	  || { test -s $(RESET_REPORT) && cat $(RESET_REPORT); echo "reset-trees: failed"; exit 1; }
	@cat $(RESET_REPORT)

# Trial global route and slacks at both corners
route-estimate: $(B)/placed.odb
	LAYOUT=$(B)/placed.odb $(PNR_RUN) scripts/route_estimate.tcl > $(LOGS)/route_estimate.log 2>&1 || { tail -20 $(LOGS)/route_estimate.log; exit 1; }
	@cat $(B)/route_estimate.rpt

.PHONY: path-classes congestion-map fill-timing

# Gcells over capacity in the first global route, drawn over the regions
CONGESTION_MAP ?= doc/images/congestion.png
congestion-map: $(B)/routed.odb
	python3 scripts/congestion_map.py $(B)/groute_congestion_first.rpt $(B)/regions.rpt $(B)/outline.rpt $(CONGESTION_MAP)

# The same gcells by x and half of the die, with the units and regions of
# the nets through them; the first global route lists the nets of the
# clock-tree layout
.PHONY: congestion-nets
congestion-nets: $(B)/cts.odb | $(LOGS)
	@test -s $(B)/groute_congestion_first.rpt || { echo "congestion-nets: no $(B)/groute_congestion_first.rpt, run the route stage"; exit 1; }
	LAYOUT=$(B)/cts.odb CONGESTION=$(B)/groute_congestion_first.rpt REPORT=$(B)/congestion_nets.rpt \
	  $(PNR_RUN) scripts/congestion_nets.tcl > $(LOGS)/congestion_nets.log 2>&1 || { tail -20 $(LOGS)/congestion_nets.log; exit 1; }
	@head -40 $(B)/congestion_nets.rpt

# Classes of the worst sign-off endpoints, on the parasitics that sign-off
# extracted, one mode and corner in each session
path-classes: $(B)/final.odb
	@mkdir -p $(B)/path_classes
	@rm -f $(B)/path_classes.rpt $(B)/path_classes/*
	@for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) spef=slow_1p08V_125C;; fast) spef=fast_1p32V_m40C;; esac; \
	  LAYOUT=$(B)/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef CORNER=$$corner MODE=$$mode \
	    REPORT=$(B)/path_classes/$${mode}_$$corner.rpt $(PNR_RUN) scripts/path_classes.tcl \
	    > $(LOGS)/path_classes_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/path_classes_$${mode}_$$corner.log; echo "path-classes: $$mode $$corner failed"; exit 1; }; \
	done; done
	@cat $(B)/path_classes/func_slow.rpt $(B)/path_classes/func_fast.rpt \
	  $(B)/path_classes/shift_slow.rpt $(B)/path_classes/shift_fast.rpt > $(B)/path_classes.rpt
	@grep -h "worst endpoints" $(B)/path_classes/*.rpt

# Setup and hold of every endpoint with the GDS's metal fill in the
# extraction, grounded and floating, against the extraction without it
FILL_GDS ?= $(B)/final.gds
fill-timing: $(B)/final.odb $(FILL_GDS) | $(LOGS)
	@rm -f $(B)/fill_shapes.txt $(B)/fill_timing.rpt $(B)/fill_timing.tsv $(B)/fill_timing_nets.tsv
	$(PYTHON_EXE) scripts/fill_shapes.py $(FILL_GDS) $(B)/fill_shapes.txt > $(LOGS)/fill_shapes.log 2>&1 || { cat $(LOGS)/fill_shapes.log; exit 1; }
	LAYOUT=$(B)/final.odb FILL_SHAPES=$(B)/fill_shapes.txt REPORT=$(B)/fill_timing.rpt PYTHON_EXE=$(PYTHON_EXE) \
	  $(PNR_RUN) scripts/fill_timing.tcl > $(LOGS)/fill_timing.log 2>&1 || { tail -20 $(LOGS)/fill_timing.log; exit 1; }
	@test -s $(B)/fill_timing.rpt || { echo "fill-timing: no report written"; exit 1; }
	@cat $(B)/fill_timing.rpt

# Constraints and placement against the sign-off limits, before routing

flow-ci: place check-floorplan loop-slack

clean:
	rm -rf $(B)

# Hand-off views and the full sign-off run, which use the stage macros
include views.mk
include signoff.mk
