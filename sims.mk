# ------------------------------------------------------------------
# sims.mk
# Scan shift and reset simulations of the netlists
# ------------------------------------------------------------------
# The netlists and the chain report are read as the flow left them and
# never rebuilt here, so a missing one fails the target.

sims_default_goal := $(.DEFAULT_GOAL)

SIMS_OUT      ?= build/sims
SIMS_THREADS  ?= 4
SCAN_NETLIST  ?= $(BUILD_DIR)/final.v
SCAN_CHAINS   ?= $(BUILD_DIR)/scan_chains_final.tsv
RESET_NETLIST ?= $(BUILD_DIR)/final.v

.PHONY: scan-sim reset-x-sim

scan-sim reset-x-sim: THREADS = $(SIMS_THREADS)

# ------------------------------------------------------------------
# Scan shift of every chain
# ------------------------------------------------------------------

scan-sim:
	THREADS=$(THREADS) tools/scan_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIMS_OUT)/scan

# ------------------------------------------------------------------
# Outputs known after reset, RTL and netlist
# ------------------------------------------------------------------
# Both runs go ahead even if the first fails.

reset-x-sim:
	@status=0; \
	THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) tools/reset_x_sim.sh rtl $(SIMS_OUT)/reset_x_rtl || status=1; \
	THREADS=$(THREADS) tools/reset_x_sim.sh $(RESET_NETLIST) $(SIMS_OUT)/reset_x_netlist || status=1; \
	exit $$status

.DEFAULT_GOAL := $(sims_default_goal)
