# ------------------------------------------------------------------
# func.sdc
# Functional mode, clk and hclk asynchronous
# ------------------------------------------------------------------

set sdc_mode    func
set clk_period  6.666
set hclk_period 20.0

source constraints/clocks.sdc

# Test controls
# Scan mode is off in functional operation, so the compute reset comes from
# its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is low, so every scan flop loads its functional data and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/limits.sdc
source /opt/signoff/sdc.tcl

source constraints/frontend.sdc
source constraints/ahb.sdc
source constraints/resets.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
