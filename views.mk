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
VIEW_FILES   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(VIEW_NAME)_$(corner).lib $(VIEWS)/$(VIEW_NAME)_$(corner).spef) \
                $(VIEW_SHARED)

check_views   = python3 checks/targets_check.py views --views $(VIEWS) --name $(VIEW_NAME) --def $(B)/final.def \
                --corners "$(VIEW_CORNERS)" --modes "$(VIEW_MODES)" --timer "$(TIMER_RUN)"

.PHONY: views check-views

views check-views: THREADS = $(VIEW_THREADS)

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stage_inputs,views_$(corner),$(VIEW_INPUTS),$(PNR) -version)))

$(VIEWS)/$(VIEW_NAME)_%.lib: $(B)/views_%.inputs
	$(call stage_run,views_$*,$@,VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl)

$(VIEWS)/$(VIEW_NAME)_%.spef: $(VIEWS)/$(VIEW_NAME)_%.lib ;

$(VIEW_SHARED): $(VIEWS)/$(VIEW_NAME)_slow.lib ;

# ------------------------------------------------------------------
# Read back
# ------------------------------------------------------------------
# The abstract against the die and ports of the final DEF, and each model
# in a fresh timer session, where the fast one must give the shorter arc

views: $(VIEW_FILES)
	$(check_views)

check-views:
	$(check_views)

.DEFAULT_GOAL := $(views_default_goal)
