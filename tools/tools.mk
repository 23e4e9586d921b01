# ------------------------------------------------------------------
# tools.mk
# Tool commands and their fixed options
# ------------------------------------------------------------------

THREADS ?= 8

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, timing of a saved layout
PNR          = laypnr
PNR_RUN      = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Pictures (the layout tool draws none)
VIEWER       = openroad
VIEWER_RUN   = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -threads $(THREADS)
