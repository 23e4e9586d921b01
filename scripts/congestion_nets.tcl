# ------------------------------------------------------------------
# congestion_nets.tcl
# Overflow of a global route by place and by net class
# ------------------------------------------------------------------
# LAYOUT names the database whose nets the congestion file lists (the
# clock-tree layout for the first global route), CONGESTION the file and
# REPORT the report. BIN is the width of the x bins in um.

source flow/settings.tcl
source flow/common.tcl

read_db $::env(LAYOUT)
set block [ord::get_db_block]
set bin 50.0
if {[info exists ::env(BIN)]} {
  set bin $::env(BIN)
}

# Congestion entries
set handle [open $::env(CONGESTION) r]
set text [read $handle]
close $handle
set entries {}
foreach {- direction nets excess x1 y1 x2 y2} [regexp -all -inline \
    {violation type: (\w+) congestion\s+srcs: ([^\n]*)\n\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
  lappend entries [list $direction [regsub -all {net:} $nets {}] $excess [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}
set listed [regexp -all {violation type:} $text]
if {$listed != [llength $entries]} {
  error "[llength $entries] of $listed congestion entries read"
}

# Place of a cell: its group, or sram for a macro, or free
proc cell_place {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  return free
}

# Unit of a cell, the first level of its name; repair's cells at the top
# are looked through to the cells that they drive or that drive them
proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

proc net_ends {net direction depth} {
  set ends {}
  foreach iterm [$net getITerms] {
    set wanted [expr {$direction eq "out" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {!$wanted} {
      continue
    }
    set inst [$iterm getInst]
    set unit [unit_of $inst]
    if {$unit ne ""} {
      dict set ends "$unit@[cell_place $inst]" 1
    } elseif {$depth > 0} {
      foreach other [$inst getITerms] {
        set next_wanted [expr {$direction eq "out" ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {$next_wanted && [$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
          foreach end [net_ends [$other getNet] $direction [expr {$depth - 1}]] {
            dict set ends $end 1
          }
        }
      }
    } else {
      dict set ends "top@[cell_place $inst]" 1
    }
  }
  return [dict keys $ends]
}

# Class of a net: units and places of its driver and loads
set classes {}
proc net_class {name} {
  global block classes
  if {[dict exists $classes $name]} {
    return [dict get $classes $name]
  }
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    set class "unknown"
  } elseif {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
    set class "clock"
  } else {
    set from [lsort [net_ends $net in 40]]
    set to [lsort [net_ends $net out 40]]
    set class "[join $from ,] -> [join [lrange $to 0 3] ,][expr {[llength $to] > 4 ? ",..." : ""}]"
  }
  dict set classes $name $class
  return $class
}

# Overflow by x bin and half, horizontal and vertical
set core [$block getCoreArea]
set middle_y [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
set by_bin {}
set by_class {}
set total 0
foreach entry $entries {
  lassign $entry direction nets excess x y
  set key [list [expr {int(floor($x / $bin) * $bin)}] [expr {$y < $middle_y ? "south" : "north"}]]
  if {![dict exists $by_bin $key]} {
    dict set by_bin $key {}
    dict set by_class $key {}
  }
  dict update by_bin $key counts {
    dict incr counts $direction $excess
  }
  incr total $excess
  set share [expr {double($excess) / [llength $nets]}]
  foreach name $nets {
    set class [net_class $name]
    dict update by_class $key weights {
      dict set weights $class [expr {([dict exists $weights $class] ? [dict get $weights $class] : 0.0) + $share}]
    }
  }
}
set keys [lsort -integer -index 0 [dict keys $by_bin]]

set report [open $::env(REPORT) w]
puts $report "Congestion entries [llength $entries], tracks over capacity $total"
puts $report ""
puts $report [format "%8s %-6s %10s %10s" "x (um)" half horizontal vertical]
foreach key $keys {
  set counts [dict get $by_bin $key]
  puts $report [format "%8d %-6s %10d %10d" {*}$key \
    [expr {[dict exists $counts Horizontal] ? [dict get $counts Horizontal] : 0}] \
    [expr {[dict exists $counts Vertical] ? [dict get $counts Vertical] : 0}]]
}

# Net classes of each bin, weighted by their share of the bin's overflow
foreach key $keys {
  set sum [tcl::mathop::+ {*}[dict values [dict get $by_bin $key]]]
  if {$sum < 5} {
    continue
  }
  puts $report ""
  puts $report [format "%d um %s, %d tracks" {*}$key $sum]
  set ranked [lsort -real -decreasing -stride 2 -index 1 [dict get $by_class $key]]
  foreach {class weight} [lrange $ranked 0 29] {
    puts $report [format "  %6.2f  %s" $weight $class]
  }
}
close $report
