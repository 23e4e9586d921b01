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

# Reset trees as built
source flow/reset_tree.tcl
rt::check finish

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

# Lockup latches
# Clock slew at each latch's gate, with the worst register clock pin of
# the block beside it
set lockup_report $build_dir/scan_lockup.rpt
set handle [open $lockup_report w]
set scenes {func_slow func_fast shift_slow shift_fast}
puts $handle [format "%-20s %-44s %10s %10s %10s %10s" latch "clock driver" {*}$scenes]
set worst {"" "" 0.0}
set latches 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $scan_lockup_cell} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/GATE_N]
  set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
  set slews {}
  foreach scene $scenes {
    with_output_to_variable text {
      report_slews -scenes $scene -digits 4 $pin
    }
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_low rise_high fall_low fall_high]} {
      error "no slew read at $name/GATE_N in $scene: $text"
    }
    set slew [expr {max($rise_high, $fall_high)}]
    lappend slews [format %.4f $slew]
    if {$slew > [lindex $worst 2]} {
      set worst [list $name/GATE_N $scene $slew]
    }
  }
  puts $handle [format "%-20s %-44s %10s %10s %10s %10s" $name $driver {*}$slews]
  incr latches
}
if {!$latches} {
  error "no lockup latch $scan_lockup_cell in the final database"
}
set block_worst {"" 0.0}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $block_worst 1]} {
    set block_worst [list [get_full_name $pin] $slew]
  }
}
puts $handle [format "worst lockup latch clock slew %.4f ns at %s, %s" [lindex $worst 2] [lindex $worst 0] [lindex $worst 1]]
puts $handle [format "worst register clock slew     %.4f ns at %s, any scene" [lindex $block_worst 1] [lindex $block_worst 0]]
close $handle
puts [format "Lockup latches: %d, worst clock slew %.4f ns at %s" $latches [lindex $worst 2] [lindex $worst 0]]

# Electrical limits
source flow/final_limits.tcl
