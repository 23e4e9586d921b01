# ------------------------------------------------------------------
# signoff_session.tcl
# Timing session of one mode and corner, as sign-off loads it
# ------------------------------------------------------------------
# Sourced with layout, spef, corner and mode set. One corner and one mode
# are timed in each session, as sign-off times them.

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  load_design_views
  read_def $layout
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Every driver with a load must take its wires from the SPEF, or the
# slacks are those of bare pins. Ports that the block leaves unused and
# open outputs of spare gates drive nothing and carry no parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no annotation count in: $annotation"
}
set bare {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set term [[ord::get_db_block] findBTerm $name]
  if {$term ne "NULL" && [llength [[$term getNet] getITerms]] == 0} {
    continue
  }
  if {$term eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    set inst [[ord::get_db_block] findInst $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] == 1
                             && [llength [[$iterm getNet] getBTerms]] == 0)} {
      continue
    }
  }
  lappend bare $name
}
if {[llength $bare]} {
  error "[llength $bare] drivers have no parasitics from $spef, such as [lindex $bare 0]"
}
