# ------------------------------------------------------------------
# final_limits.tcl
# Stop on slew, capacitance and fan-out violators
# ------------------------------------------------------------------
# Sourced by finish.tcl once every scene has its parasitics. The final
# database is already written and can be read after a stop, but make
# deletes it, so the stages after it do not run.

# Worst pin of each limit and every violator, in each scene
# The list of violators is empty on a clean layout, so the worst pins
# show that every limit was checked.
proc check_limits {pass} {
  global limit_rows violators unread
  foreach scene {func_slow func_fast shift_slow shift_fast} {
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
      if {$section ne "" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pin limit value slack verdict]} {
        lappend limit_rows [format "%-10s %-11s %-12s %-48s %8s %8s %8s %s" $pass $scene $section $pin $limit $value $slack $verdict]
        lappend seen $section
        if {$verdict eq "VIOLATED"} {
          lappend violators "$scene $section $pin"
        }
      } elseif {![regexp {^$|^Pin\s+Limit\s|^-+$} $line]} {
        lappend unread "$pass $scene: $line"
      }
    }
    foreach section {slew capacitance fanout} {
      if {$section ni $seen} {
        lappend unread "$pass $scene: no worst pin for max $section"
      }
    }

    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 -scenes $scene
    }
    set section ""
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
        continue
      }
      if {$section ne "" && [regexp {\(VIOLATED\)$} $line]} {
        lappend violators "$scene $section [lindex $line 0]"
      } elseif {![regexp {^$|^Pin\s+Limit\s|^-+$} $line]} {
        lappend unread "$pass $scene: $line"
      }
    }
  }
}

set limit_rows {}
set violators  {}
set unread     {}
check_limits constants

# Nets behind tie cells
# The timer gives a net that a tie cell holds constant no slew, and the
# repairs leave it alone, but sign-off times it: a reset tree built on the
# tied reset pins read 0.90 ns there. The tie outputs are let rise, and
# then fall, for a second and a third pass.
set tie_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach tie [list $tie_low $tie_high] {
    lassign $tie master pin
    if {[[$inst getMaster] getName] eq $master && [[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend tie_pins "[$inst getName]/$pin"
    }
  }
}
if {![llength $tie_pins]} {
  error "no connected tie cell of $tie_low or $tie_high"
}
foreach edge {rise fall} {
  foreach mode {func shift} {
    set_mode $mode
    set_case_analysis $edge [get_pins $tie_pins]
  }
  check_limits "ties $edge"
}
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_pins $tie_pins]
}
set_mode func
set violators [lsort -unique $violators]

set handle [open $build_dir/final_limits.rpt w]
puts $handle [format "%-10s %-11s %-12s %-48s %8s %8s %8s" pass scene limit "worst pin" limit value slack]
foreach row $limit_rows {
  puts $handle $row
}
puts $handle "tie outputs let switch [llength $tie_pins]"
puts $handle "violators [llength $violators]"
foreach line $violators {
  puts $handle "  $line"
}
close $handle

if {[llength $unread]} {
  error "report_check_types gave lines that the finish stage cannot read, first: [lindex $unread 0]"
}
if {[llength $violators]} {
  set pins [lsort -unique [lmap line $violators {lindex $line 2}]]
  error "[llength $pins] pins over their slew, capacitance or fan-out limit, first: [lindex $violators 0]"
}
puts "Slew, capacitance and fan-out: no violator in any scene"
