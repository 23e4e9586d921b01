# ------------------------------------------------------------------
# finish.tcl
# Fill cells, final database, DEF and netlist
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/modes.tcl

read_db $build_dir/routed.odb
set ::clock_tree_built 1
load_modes
limit_routing_layers

# Scan chains
# The order of placement is final; the copy keeps the name that the scan
# simulation, the target check and the views read.
file copy -force $build_dir/scan_chains.tsv $build_dir/scan_chains_final.tsv

# Fill cells
# Plain fill cells only: the decap cells break the Metal1 spacing rule M1.b
# once streamed.
filler_placement $fill_cells
add_supply_connections
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Final views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Timing on extracted wires
corner_parasitics
set report $build_dir/final_timing.rpt
set handle [open $report w]
scene_slacks $handle "final"
puts $handle [format "%-16s %d" "cells" [llength [[ord::get_db_block] getInsts]]]
close $handle
report_design_area >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
