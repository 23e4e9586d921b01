# ------------------------------------------------------------------
# finish.tcl
# ECO database, netlist and timing of the changed paths
# ------------------------------------------------------------------
# Reads the spliced final DEF, which is the ECO's layout of record, and
# writes the database and netlists that the views and simulations take.

source flow/settings.tcl
source flow/common.tcl
source flow/modes.tcl
source eco/settings.tcl

load_design_views
read_def $build_dir/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
load_modes
limit_routing_layers

# Layout checks
check_placement -verbose
check_antennas -report_file $build_dir/eco_antennas.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets} {
  error "$antenna_nets antenna violations after the ECO route"
}

# Final views
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------
corner_parasitics
set report $build_dir/final_timing.rpt
set handle [open $report w]
scene_slacks $handle "eco"
puts $handle [format "%-16s %d" "cells" [llength [$block getInsts]]]
close $handle
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Paths through the connected spares, setup at the slow corner and hold at
# the fast one
set spares {}
set handle [open $build_dir/eco_spares.tsv r]
gets $handle
while {[gets $handle line] >= 0} {
  lappend spares [lindex [split $line "\t"] 2]
}
close $handle
set paths $build_dir/eco_paths.rpt
set handle [open $paths w]
puts $handle [format "%-26s %10s %10s" spare setup_ns hold_ns]
foreach spare $spares {
  set pins [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -scene func_slow] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -through $pins -path_delay min -scene func_fast] 0] slack]
  puts $handle [format "%-26s %10.3f %10.3f" $spare $setup $hold]
}
close $handle
foreach spare $spares {
  report_checks -through [get_pins -of_objects [get_cells $spare] -filter "direction == output"] \
    -path_delay max -scenes func_slow -format full_clock_expanded -digits 3 >> $paths
}
