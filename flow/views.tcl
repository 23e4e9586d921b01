# ------------------------------------------------------------------
# views.tcl
# Hand-off views of the final layout at one corner
# ------------------------------------------------------------------
# With several corners loaded, the fast model takes the slow delays, so
# each corner is written in a session of its own (VIEW_CORNER). The slow
# session also writes the views that no corner changes.

source flow/settings.tcl
source flow/common.tcl

set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
set stem      $views_dir/$design_top
if {![info exists ${corner}_libs]} {
  error "the settings name no libraries for the corner $corner"
}
file mkdir $views_dir

read_db $build_dir/final.odb
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# Functional constraints
# The ports get no driving cell, since a model writer may count its delay
# into every arc; the block that takes the model drives the ports itself.
set ::clock_tree_built 1
set ::port_drivers 0
read_sdc $func_sdc

# Parasitics
# The kit's extraction rules hold one model, and sign-off spreads the wire
# capacitance by 12% up at the slow corner and down at the fast one. The
# views take the same spread, by the capacitance unit of the SPEF.
set rc_spread {slow 1.12 fast 0.88 typ 1.0}
set_extraction_rules_file $rcx_rules
extract_parasitics
write_spef $build_dir/views_nominal_$corner.spef
set handle [open $build_dir/views_nominal_$corner.spef r]
set text [read $handle]
close $handle
set unit "*C_UNIT [dict get $rc_spread $corner] PF"
if {![regsub {\*C_UNIT 1 PF} $text $unit text]} {
  error "no capacitance unit of 1 PF in the extracted SPEF"
}
set handle [open ${stem}_$corner.spef w]
puts -nonewline $handle $text
close $handle
file delete $build_dir/views_nominal_$corner.spef
read_spef ${stem}_$corner.spef

# Timing model
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top ${stem}_$corner.lib

# Slacks of the session
# The report stays beside the views, not among them, since it names the
# installed libraries.
set report [open $build_dir/views_$corner.rpt w]
puts $report [format "%-12s %s" "corner" $corner]
puts $report [format "%-12s %s" "libraries" [set ${corner}_libs]]
puts $report [format "%-12s %8.3f" "setup" [worst_slack -max]]
puts $report [format "%-12s %8.3f" "hold" [worst_slack -min]]
close $report

# ------------------------------------------------------------------
# Views without a corner
# ------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stem.lef
  write_verilog $stem.v
  write_verilog -include_pwr_gnd ${stem}_pg.v

  # Constraints of each mode as sign-off reads them, port drivers included
  set ::port_drivers 1
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  write_sdc -mode func ${stem}_func.sdc
  write_sdc -mode shift ${stem}_shift.sdc
}
