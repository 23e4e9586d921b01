# ------------------------------------------------------------------
# connect.tcl
# Revision 2 connections on release 1.1's spare gates
# ------------------------------------------------------------------
# Reads release 1.1's final database, connects the spares that
# eco/settings.tcl lists, takes the wires off every net whose pins change,
# and writes the connected layout with the list of those nets. No cell is
# added, moved, resized or removed.

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl

file mkdir $build_dir

# ------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------
read_db $eco_start_dir/final.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set readback $build_dir/start_readback.def
write_def $readback
set start_sum [lindex [exec sha256sum $readback] 0]
file delete $readback
if {$start_sum ne $eco_start_sha256} {
  error "the start layout $eco_start_dir/final.odb is not release 1.1's final layout (DEF SHA-256 $start_sum)"
}
puts "Start layout: release 1.1, DEF SHA-256 $start_sum"

# ------------------------------------------------------------------
# Registers and spares
# ------------------------------------------------------------------
# Synthesis names a register's cell after the RTL register with a suffix
# that begins with $_ (as in data_q[1]$_DFF_PN0_); its reset tie shares
# the name with a further suffix.
proc register_cell {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string first "${name}\$_" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# A spare is free while every input is on its own tie net
set free_spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $spare_prefix $name] != 0 || [string match *_tie $name]} {
    continue
  }
  set tie_net [$block findNet ${name}_tie_net]
  if {$tie_net eq "NULL"} {
    error "spare $name has no tie net"
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
      set free 0
    }
  }
  if {!$free} {
    continue
  }
  if {![regexp {^sg13g2_(.+)_\d+$} [[$inst getMaster] getName] -> kind]} {
    error "spare $name has an unknown master"
  }
  dict lappend free_spares $kind $inst
}
foreach kind [dict keys $eco_kind_pins] {
  puts [format "Free spares: %-6s %d" $kind [llength [dict get $free_spares $kind]]]
}

# ------------------------------------------------------------------
# Gates on spares
# ------------------------------------------------------------------
# Each gate is given a position first: the median of the registers that
# it reads or feeds, the drivers of the D nets that it takes over, and
# the positions of the gates that share a new net with it, found by a
# few rounds of relaxation. Each then takes the free spare of its kind
# nearest to its position, so that new nets stay short and long wires
# are driven by registers and their buffers. A register's output offers
# its Q net and every copy of it behind plain buffers, since a weak
# flip-flop that drives a further long wire slows every path through it,
# and each input reads the copy nearest to its spare.
set signal_taps {}
set touched {}
set tapped {}
set used {}

proc buffered_copies {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Taps of a signal, each {net x y}, with the place of the net's driver
proc signal_taps {signal} {
  global signal_taps block
  if {[dict exists $signal_taps $signal]} {
    return [dict get $signal_taps $signal]
  }
  if {[regexp {^Q:(.+)$} $signal -> register]} {
    set taps {}
    foreach net [buffered_copies [[[register_cell $register] findITerm Q] getNet]] {
      lappend taps [list $net {*}[location [driver_of $net]]]
    }
  } elseif {[regexp {^D:(.+)$} $signal -> register]} {
    set taps [list [list [[[register_cell $register] findITerm D] getNet]]]
  } else {
    set taps [list [list [odb::dbNet_create $block eco_$signal]]]
  }
  dict set signal_taps $signal $taps
  return $taps
}

proc nearest_tap {taps x y} {
  set best [lindex $taps 0 0]
  set best_distance ""
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    if {$tap_x eq ""} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set load_points {}
foreach {register signal} $eco_loads {
  dict lappend load_points $signal [location [register_cell $register]]
}

# Positions
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set fixed_points {}
set neighbours {}
set readers {}
foreach {gate kind inputs output} $eco_gates {
  set points {}
  foreach {pin signal} $inputs {
    if {[regexp {^([QD]):(.+)$} $signal -> port register]} {
      set inst [register_cell $register]
      lappend points [location $inst]
      if {$port eq "D"} {
        lappend points [location [driver_of [[$inst findITerm D] getNet]]]
      }
    } elseif {$signal ne "tie"} {
      dict lappend readers $signal $gate
    }
  }
  if {[dict exists $load_points $output]} {
    lappend points {*}[dict get $load_points $output]
  }
  dict set fixed_points $gate $points
  dict set neighbours $gate {}
}
foreach {gate kind inputs output} $eco_gates {
  if {[dict exists $readers $output]} {
    foreach reader [dict get $readers $output] {
      dict lappend neighbours $gate $reader
      dict lappend neighbours $reader $gate
    }
  }
}

set position {}
set all_points [concat {*}[dict values $fixed_points]]
set centre [list [median [lmap point $all_points {lindex $point 0}]] [median [lmap point $all_points {lindex $point 1}]]]
dict for {gate points} $fixed_points {
  dict set position $gate [expr {[llength $points] ? [lindex $points 0] : $centre}]
}
for {set round 0} {$round < 20} {incr round} {
  dict for {gate points} $fixed_points {
    foreach neighbour [dict get $neighbours $gate] {
      lappend points [dict get $position $neighbour]
    }
    dict set position $gate [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
  }
}

set report [open $build_dir/eco_spares.tsv w]
puts $report [join {gate kind spare x_um y_um inputs output} "\t"]
foreach {gate kind inputs output} $eco_gates {
  lassign [dict get $eco_kind_pins $kind] input_pins output_pin
  if {[lsort [dict keys $inputs]] ne [lsort $input_pins]} {
    error "gate $gate does not name each input of a $kind once"
  }

  lassign [dict get $position $gate] home_x home_y
  set best ""
  set best_cost ""
  foreach spare [dict get $free_spares $kind] {
    lassign [location $spare] x y
    set cost [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free $kind spare for $gate"
  }
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
  lassign [location $best] spare_x spare_y

  # Inputs off the tie, onto their signals
  set tie_net [$block findNet [$best getName]_tie_net]
  $best setDoNotTouch 0
  $tie_net setDoNotTouch 0
  dict set touched [$tie_net getName] 1
  foreach {pin signal} $inputs {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $tie_net} {
      error "pin $pin of [$best getName] is not on its tie net"
    }
    if {$signal ne "tie"} {
      set net [nearest_tap [signal_taps $signal] $spare_x $spare_y]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] 1
      dict lappend tapped $gate $pin=[$net getName]
    }
  }
  set output_net [lindex [signal_taps $output] 0 0]
  [$best findITerm $output_pin] connect $output_net
  dict set touched [$output_net getName] 1
  dict set signal_taps $output [list [list $output_net $spare_x $spare_y]]

  puts $report [join [list $gate $kind [$best getName] [format %.2f [microns $spare_x]] [format %.2f [microns $spare_y]] \
    [join [dict get $tapped $gate] " "] [$output_net getName]] "\t"]
  puts [format "Gate %-13s %-5s %s at (%.1f, %.1f) um" $gate $kind [$best getName] [microns $spare_x] [microns $spare_y]]
  lappend used $best
}
close $report

# Registers onto their new D nets
foreach {register signal} $eco_loads {
  set iterm [[register_cell $register] findITerm D]
  $iterm disconnect
  $iterm connect [lindex [signal_taps $signal] 0 0]
}

# A tie whose spare no longer reads it keeps its net, which then has no
# load and no wire. Left without a net, the tie drops out of the netlist
# that sign-off's frozen check reads, which counts it as removed.

# ------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------
set handle [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set pins [llength [$net getITerms]]
  if {$pins < 2} {
    puts $handle "$name\tunloaded"
  } else {
    puts $handle "$name\t$pins"
  }
}
close $handle
puts "Touched nets: [dict size $touched]"

write_db  $build_dir/connected.odb
write_def $build_dir/connected.def
