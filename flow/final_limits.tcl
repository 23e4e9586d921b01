# ------------------------------------------------------------------
# final_limits.tcl
# Stop on slew, capacitance and fan-out violators
# ------------------------------------------------------------------
# Sourced by finish.tcl once every scene has its parasitics. The final
# database is already written and can be read after a stop, but make
# deletes it, so the stages after it do not run.

set limit_rows {}
set violators  {}
set unread     {}
foreach scene {func_slow func_fast shift_slow shift_fast} {

  # Worst pin of each limit
  # The list of violators is empty on a clean layout, so the worst pins
  # show that every limit was checked in the scene.
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -digits 3 -scenes $scene
  }
  set section ""
  set seen {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack verdict] && $section ne ""} {
      lappend limit_rows [format "%-11s %-12s %-48s %8s %8s %8s %s" $scene $section $pin $limit $value $slack $verdict]
      lappend seen $section
      if {$verdict eq "VIOLATED"} {
        lappend violators "$scene $section $pin"
      }
    } elseif {![regexp {^$|^Pin\s+Limit\s|^-+$} $line]} {
      lappend unread "$scene: $line"
    }
  }
  foreach section {slew capacitance fanout} {
    if {$section ni $seen} {
      lappend unread "$scene: no worst pin for max $section"
    }
  }

  # Every violator
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 -scenes $scene
  }
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {[regexp {\(VIOLATED\)$} $line]} {
      lappend violators "$scene $section [lindex $line 0]"
    } elseif {![regexp {^$|^Pin\s+Limit\s|^-+$} $line]} {
      lappend unread "$scene: $line"
    }
  }
}
set violators [lsort -unique $violators]

set handle [open $build_dir/final_limits.rpt w]
puts $handle [format "%-11s %-12s %-48s %8s %8s %8s" scene limit "worst pin" limit value slack]
foreach row $limit_rows {
  puts $handle $row
}
puts $handle "violators [llength $violators]"
foreach line $violators {
  puts $handle "  $line"
}
close $handle

if {[llength $unread]} {
  error "report_check_types gave lines that the finish stage cannot read, first: [lindex $unread 0]"
}
if {[llength $violators]} {
  error "[llength $violators] pins over their slew, capacitance or fan-out limit, first: [lindex $violators 0]"
}
puts "Slew, capacitance and fan-out: no violator in any scene"
