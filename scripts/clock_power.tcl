# ------------------------------------------------------------------
# clock_power.tcl
# Clock tree power on a workload's activity
# ------------------------------------------------------------------
# Environment:
#   LAYOUT      database of any stage from the tree on
#   ACTIVITY    activity file of a sign-off power run (activity/activity.tcl)
#   PARASITICS  placement, global_routing, extraction (routed layouts, with
#               the kit's rules unscaled, as at the typical corner) or a
#               SPEF file of the typical corner
#   REPORT      file written
# An estimate for judging trees between runs, at the typical corner. Pins
# take the workload's activity by name. Every net of a clock tree takes
# the activity of its root instead, the clock port or the output of the
# clock gate above it, since tree buffers are renamed and regrouped by
# each build. Pins that are still unnamed take the activity of their net
# or, behind a buffer or inverter, of its input. The script stops with an
# error if an input is missing, if a tree root has no workload activity
# or if a clock reaches no pin.

source flow/settings.tcl
source flow/common.tcl

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_power: $name is not set"
  }
  return $::env($name)
}

set layout     [need LAYOUT]
set activity   [need ACTIVITY]
set parasitics [need PARASITICS]
set output     [need REPORT]
foreach file [list $layout $activity] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "clock_power: $file is missing or empty"
  }
}

# Typical corner
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib
read_db $layout
source $rc_file
kit_via_resistance
if {$parasitics in {placement global_routing}} {
  estimate_parasitics -$parasitics
} elseif {$parasitics eq "extraction"} {
  # The extraction reaches the timer only through a SPEF, as in the flow
  extract_parasitics -ext_model_file $rcx_rules
  set spef [file rootname $output].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {[file isfile $parasitics]} {
  read_spef $parasitics
} else {
  error "clock_power: PARASITICS is $parasitics, not placement, global_routing, extraction or a SPEF file"
}

# Workload activity by pin name
# The file's own loop calls a timer command that the layout tool lacks,
# so its table is read line by line. Densities are per second, and the
# timer takes them per nanosecond.
set named [dict create]
set handle [open $activity r]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set named [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $handle
if {[dict size $named] == 0} {
  error "clock_power: no activity read from $activity"
}

proc pin_key {pin} {
  return [string map {\\ {} / .} [get_full_name $pin]]
}

proc iterm_key {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"
}

proc iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tree walk
# Each tree cell gets its root (port or gate), whether a gate lies above
# it, and whether it drives a sink (leaf) or only other tree cells (inner).
proc output_iterm {inst} {
  return [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
}

proc walk {port} {
  global clock_gate_cell
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_power: no port $port"
  }
  set cells {}
  set sinks 0
  set queue [list [list [$bterm getNet] $port 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net root gated
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $clock_gate_cell && [[$term getMTerm] getName] eq "CLK"} {
        set gate_name [string map {\\ {}} [$inst getName]]
        dict set cells $inst [list gate $root $gated]
        lappend queue [list [[$inst findITerm GCLK] getNet] "$gate_name.GCLK" 1]
      } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        set out [[output_iterm $inst] getNet]
        set leaf 0
        foreach load [$out getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_master [[[$load getInst] getMaster] getName]
          if {![regexp {^sg13g2_(buf|inv)_\d+$} $load_master]} {
            set leaf 1
          }
        }
        dict set cells $inst [list [expr {$leaf ? "leaf" : "inner"}] $root $gated]
        lappend queue [list $out $root $gated]
      } else {
        incr sinks
      }
    }
  }
  if {$sinks == 0} {
    error "clock_power: $port reaches no clock pin"
  }
  return $cells
}

set tree [dict create]
foreach port {clk hclk} {
  set tree [dict merge $tree [walk $port]]
}

# Activities
# Named pins first, then every pin of a tree cell from its root, then the
# rest through nets and repeaters until nothing changes
set given [dict create]
foreach pin [get_pins -hierarchical *] {
  set key [pin_key $pin]
  if {[dict exists $named $key]} {
    dict set given $key [dict get $named $key]
  }
}
set from_root 0
dict for {inst entry} $tree {
  lassign $entry kind root gated
  if {![dict exists $named $root]} {
    error "clock_power: tree root $root has no workload activity"
  }
  set value [dict get $named $root]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    dict set given [iterm_key $iterm] $value
    incr from_root
  }
}

set from_net 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    set value ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $given [iterm_key $driver]]} {
      set value [dict get $given [iterm_key $driver]]
    } else {
      foreach iterm $iterms {
        if {[dict exists $given [iterm_key $iterm]]} {
          set value [dict get $given [iterm_key $iterm]]
          break
        }
      }
    }
    if {$value eq ""} {
      continue
    }
    foreach iterm $iterms {
      set key [iterm_key $iterm]
      if {![dict exists $given $key]} {
        dict set given $key $value
        incr from_net
        set changed 1
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master -> kind]} {
          set out [output_iterm $inst]
          if {![dict exists $given [iterm_key $out]]} {
            lassign $value density duty
            if {$kind eq "inv"} {
              set duty [expr {1.0 - $duty}]
            }
            dict set given [iterm_key $out] [list $density $duty]
            incr from_net
          }
        }
      }
    }
  }
}

set from_workload [expr {[dict size $given] - $from_root - $from_net}]
set groups [dict create]
set left 0
foreach pin [get_pins -hierarchical *] {
  set key [pin_key $pin]
  if {[dict exists $given $key]} {
    dict lappend groups [dict get $given $key] $pin
  } elseif {[get_property $pin direction] ne "internal"} {
    incr left
  }
}
dict for {value pins} $groups {
  lassign $value density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}

# Power of the tree cells by class
set classes {
  {ungated inner} {ungated leaf} {gated inner} {gated leaf} {gate}
}
foreach class $classes {
  dict set sums $class {0 0.0 0.0 0.0}
  dict set masters $class {}
}
set scene [sta::cmd_scene]
dict for {inst entry} $tree {
  lassign $entry kind root gated
  set class [expr {$kind eq "gate" ? "gate" : "[expr {$gated ? "gated" : "ungated"}] $kind"}]
  lassign [sta::instance_power [get_cells [$inst getName]] $scene] internal switching leakage power
  lassign [dict get $sums $class] count sum_internal sum_switching sum_power
  dict set sums $class [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] [expr {$sum_power + $power}]]
  set counts [dict get $masters $class]
  dict incr counts [[$inst getMaster] getName]
  dict set masters $class $counts
}

# Whole design, for reference
lassign [sta::design_power $scene] design_internal design_switching design_leakage design_total

# Slew and arrival at register clock pins, typical corner
# The constraints are read only now, after the power, which sign-off
# takes without them. Arrivals are without the derates, as sign-off
# gives them.
set ::clock_tree_built 1
read_sdc $func_sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set pin_lines {}
foreach clock {clk hclk} {
  set worst {"" 0.0}
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 1]} {
      set worst [list [get_full_name $pin] $slew]
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    error "clock_power: no register clock pin on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend pin_lines [format "%-5s %5d pins  slew %5.1f ps at %s  arrival %.3f / %.3f / %.3f ns" $clock [llength $arrivals] \
    [expr {[lindex $worst 1] * 1e3}] [lindex $worst 0] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}

set handle [open $output w]
puts $handle "Clock power on the workload, typical corner"
puts $handle "layout      $layout"
puts $handle "activity    $activity"
puts $handle "parasitics  $parasitics"
puts $handle [format "pins        %d by name, %d of tree cells from their roots, %d through nets and repeaters, %d left to the timer" \
  $from_workload $from_root $from_net $left]
puts $handle ""
puts $handle [format "%-14s %6s %9s %9s %9s  %s" class cells "int mW" "sw mW" "total mW" masters]
set total {0 0.0 0.0 0.0}
foreach class $classes {
  lassign [dict get $sums $class] count internal switching power
  set mix {}
  foreach master [lsort -dictionary [dict keys [dict get $masters $class]]] {
    lappend mix "[string map {sg13g2_ {}} $master] [dict get $masters $class $master]"
  }
  puts $handle [format "%-14s %6d %9.3f %9.3f %9.3f  %s" $class $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$power * 1e3}] [join $mix ", "]]
  lassign $total all_count all_internal all_switching all_power
  set total [list [expr {$all_count + $count}] [expr {$all_internal + $internal}] \
    [expr {$all_switching + $switching}] [expr {$all_power + $power}]]
}
lassign $total count internal switching power
puts $handle [format "%-14s %6d %9.3f %9.3f %9.3f" "clock network" $count \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$power * 1e3}]]
puts $handle [format "%-14s %6s %9.3f %9.3f %9.3f  leakage %.3f" design "" \
  [expr {$design_internal * 1e3}] [expr {$design_switching * 1e3}] [expr {$design_total * 1e3}] [expr {$design_leakage * 1e3}]]
puts $handle ""
puts $handle "Register clock pins, typical corner (arrival least / mean / most)"
foreach line $pin_lines {
  puts $handle $line
}
close $handle
puts "clock_power: wrote $output"
