# ------------------------------------------------------------------
# hold_cells.tcl
# Hold cells by endpoint class, with hold slack
# ------------------------------------------------------------------
# Environment:
#   LAYOUT     routed or final database
#   SPEF_SLOW  parasitics of the slow corner
#   SPEF_FAST  parasitics of the fast corner
#   REPORT     file written
# A hold cell is one that repair named hold*. Each chain of them is
# followed forward to the pins that it feeds and back to the pin that
# drives it, past buffers. Endpoints are classed as SRAM inputs, scan
# inputs (SCD), other register inputs, logic or output ports, sources as
# input ports, registers, SRAMs or logic. Each class gets its count of cells and endpoints and the
# worst and median hold slack at both corners in both modes. The script
# stops with an error if an input is missing.

source flow/settings.tcl
source flow/common.tcl
source flow/modes.tcl

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_cells: $name is not set"
  }
  return $::env($name)
}

set layout    [need LAYOUT]
set spef_slow [need SPEF_SLOW]
set spef_fast [need SPEF_FAST]
set output    [need REPORT]
foreach file [list $layout $spef_slow $spef_fast] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hold_cells: $file is missing or empty"
  }
}

read_db $layout
load_modes
reload_modes
foreach {corner spef} [list slow $spef_slow fast $spef_fast] {
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner $spef
  }
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Endpoints of a chain, past hold cells
proc chain_ends {inst} {
  set ends {}
  set cells 0
  set queue [list $inst]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    if {[dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    incr cells
    set net [output_net $cell]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold $load]} {
        lappend queue $load
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return [list $cells $ends]
}

# Source of a chain, back past hold cells and buffers
proc chain_source {inst} {
  while {1} {
    set net [input_net $inst]
    if {$net eq "NULL"} {
      return none
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_hold $inst] || [regexp {^sg13g2_buf_\d+$} $master]} {
      continue
    }
    if {[regexp {^sg13g2_s?df} $master]} {
      return register
    }
    if {[[$inst getMaster] isBlock]} {
      return SRAM
    }
    return logic
  }
}

proc end_class {end} {
  if {[string match "*dbBTerm*" $end]} {
    return "output port"
  }
  set inst [$end getInst]
  if {[[$inst getMaster] isBlock]} {
    return "SRAM input"
  }
  set pin [[$end getMTerm] getName]
  if {$pin eq "SCD"} {
    return "scan input"
  }
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    return "register $pin"
  }
  return "logic"
}

proc end_pin {end} {
  if {[string match "*dbBTerm*" $end]} {
    return [get_ports [$end getName]]
  }
  return [get_pins "[[$end getInst] getName]/[[$end getMTerm] getName]"]
}

# Chain heads: hold cells whose input is not driven by another hold cell
set classes [dict create]
set masters [dict create]
set done [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  dict incr masters [[$inst getMaster] getName]
  set net [input_net $inst]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  lassign [chain_ends $inst] cells ends
  set source [chain_source $inst]
  set ending [expr {[llength $ends] ? [end_class [lindex $ends 0]] : "none"}]
  set class "$source to $ending"
  dict update classes $class entry {
    if {![info exists entry]} {
      set entry [dict create cells 0 ends {}]
    }
    dict incr entry cells $cells
    foreach end $ends {
      dict lappend entry ends $end
    }
  }
}

# Hold slack of a pin in one scene: the least over clock edges of the
# early values that report_slack prints before each colon. A pin that
# no hold check reaches in the scene (a false path) gives none.
proc hold_slack {pin scene} {
  with_output_to_variable text { report_slack -scene $scene -digits 4 $pin }
  set slacks {}
  foreach {-> value} [regexp -all -inline {[rf] (-?[0-9.]+):} $text] {
    lappend slacks $value
  }
  if {![llength $slacks]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set scenes {func_fast func_slow shift_fast shift_slow}
set handle [open $output w]
puts $handle "Hold cells by endpoint class"
puts $handle "layout  $layout"
set mix {}
set total 0
foreach master [lsort [dict keys $masters]] {
  lappend mix "[string map {sg13g2_ {}} $master] [dict get $masters $master]"
  incr total [dict get $masters $master]
}
puts $handle "cells   $total ([join $mix ", "])"
puts $handle ""
puts $handle "Hold slack (ns) at the endpoints of each class, worst / median"
set line [format "%-34s %6s %6s" class cells ends]
foreach scene $scenes {
  append line [format " %17s" $scene]
}
puts $handle $line
foreach class [lsort [dict keys $classes]] {
  set ends [lsort -unique [dict get $classes $class ends]]
  set line [format "%-34s %6d %6d" $class [dict get $classes $class cells] [llength $ends]]
  foreach scene $scenes {
    set slacks {}
    foreach end $ends {
      set slack [hold_slack [end_pin $end] $scene]
      if {$slack ne ""} {
        lappend slacks $slack
      }
    }
    if {[llength $slacks]} {
      append line [format " %8.3f/%8.3f" [tcl::mathfunc::min {*}$slacks] [median $slacks]]
    } else {
      append line [format " %17s" "no check"]
    }
  }
  puts $handle $line
}
close $handle
puts "hold_cells: wrote $output"
