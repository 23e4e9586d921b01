# ------------------------------------------------------------------
# repair_trees.tcl
# Added buffers and ties of a layout by cause
# ------------------------------------------------------------------
# LAYOUT names the database, NETLIST the synthesized netlist and REPORT
# the output; LONG_SPAN (um, default 600) parts long nets from short ones.

source flow/settings.tcl
source flow/common.tcl

foreach name {LAYOUT NETLIST REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "repair trees: $name is not set"
  }
}
set long_span 600.0
if {[info exists ::env(LONG_SPAN)]} {
  set long_span $::env(LONG_SPAN)
}
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# Cells of the synthesized netlist
set netlist {}
set handle [open $::env(NETLIST) r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name]
      && $master ni {module input output wire assign}} {
    dict set netlist [string map {\\ {}} $name] 1
  }
}
close $handle
if {![dict size $netlist]} {
  error "repair trees: no cell in $::env(NETLIST)"
}

# Buffers and inverters that repair or the placer added; the flow's own
# trees, ports and spares are counted apart by the census
proc added {inst} {
  global netlist spare_prefix
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $netlist $name] || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pattern [list ${spare_prefix}* reset_tree_* input* output* *_port_buffer*] {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc maker {inst} {
  set prefix [regsub {\d.*$} [string map {\\ {}} [$inst getName]] {}]
  set kind [expr {[string match *inv* [[$inst getMaster] getName]] ? "inverter" : "buffer"}]
  return "$prefix $kind"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Trees behind each driver that is not itself added
set causes {}
set makers {}
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [added [$driver getInst]]} {
    continue
  }
  if {$driver eq "NULL" && ![llength [$net getBTerms]]} {
    continue
  }
  set cells {}
  set loads 0
  set kinds {}
  set xs {}
  set ys {}
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[added $inst]} {
        lappend cells $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      }
      incr loads
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        dict set kinds sram 1
      } elseif {$pin eq "RESET_B"} {
        dict set kinds reset 1
      } elseif {$pin eq "SCE"} {
        dict set kinds scan 1
      }
    }
    incr loads [llength [$current getBTerms]]
  }
  if {![llength $cells]} {
    continue
  }
  set span [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  if {[dict exists $kinds scan]} {
    set cause "scan enable"
  } elseif {[dict exists $kinds reset]} {
    set cause "reset pins"
  } elseif {[dict exists $kinds sram]} {
    set cause "SRAM inputs"
  } elseif {$loads > 8} {
    set cause "fan-out over 8"
  } elseif {$span > $long_span} {
    set cause "long net"
  } else {
    set cause "short net"
  }
  dict incr nets $cause
  foreach inst $cells {
    dict incr causes $cause
    dict incr makers [list $cause [maker $inst]]
  }
}

# Ties and their loads
set ties 0
set tied 0
set most 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]
      || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set net [output_net $inst]
  set count [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  incr ties
  incr tied $count
  set most [expr {max($most, $count)}]
}

set report [open $::env(REPORT) w]
puts $report [format "%-16s %6s %6s   %s" cause nets cells "cells by name and kind"]
set total 0
foreach cause {"fan-out over 8" "long net" "short net" "scan enable" "SRAM inputs" "reset pins"} {
  if {![dict exists $causes $cause]} {
    puts $report [format "%-16s %6d %6d" $cause 0 0]
    continue
  }
  set parts {}
  dict for {key count} $makers {
    if {[lindex $key 0] eq $cause} {
      lappend parts [list [lindex $key 1] $count]
    }
  }
  set parts [lmap part [lsort -integer -decreasing -index 1 $parts] {join $part " "}]
  puts $report [format "%-16s %6d %6d   %s" $cause [dict get $nets $cause] [dict get $causes $cause] [join $parts ", "]]
  incr total [dict get $causes $cause]
}
puts $report [format "%-16s %6s %6d" total "" $total]
puts $report [format "ties %d, tied pins %d, most pins on one tie %d (spares left out)" $ties $tied $most]
close $report
