# ------------------------------------------------------------------
# clock_sizing.tcl
# Clock drivers sized on extracted wires, at the typical corner
# ------------------------------------------------------------------
# Sign-off bounds the slew at register clock pins at the typical corner
# (150 ps), where the flow times the slow and fast corners only. The tree
# builder aims at 0.20 ns slow (cts_max_slew) on its estimates, and a few
# leaves of buf_2 that drive long spans, or hang on a parent that does,
# end near 0.27 ns slow when routed; typical slew is about 0.61 of slow
# there. Run rc1 failed at 161.95 ps at the 8 pins of one leaf, under a
# buf_2 parent with a 501 um span and 0.416 ns of slew at the slow corner.
#
# cs::typical_scene adds a scene of the functional mode with the typical
# libraries (read by load_modes typical); corner_parasitics gives it the
# nominal extraction. The scene adds no check that the slow and fast scenes
# do not already bound: on rc1's layout every scene's worst setup and hold
# read the same with it as without it. cs::size walks from every register
# clock pin over the bound, at that scene, to the tree buffer that drives
# it, and on up through every tree buffer whose input is over the bound
# too; each one found takes the next larger buffer of the chain. Rounds
# repeat, on the same wires, until no pin is over or nothing is left to
# size. Clock gates and ports are not sized. The caller legalizes the
# placement and routes the touched nets again.

namespace eval cs {
  variable scene clock_typ
  variable next {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
}

# The scene; from here on corner_parasitics (flow/common.tcl) reads the
# nominal extraction into it
proc cs::typical_scene {} {
  global typ_libs
  variable scene
  variable defined
  define_scene $scene -mode func -liberty $typ_libs
  set defined 1
}

# Worst slew of a pin at the typical scene. A pin whose worst slew over
# all scenes (the slow corner's) is within the bound is within it at the
# typical corner too, and is not read again.
proc cs::slew {pin {bound 0.0}} {
  variable scene
  set slew [get_property $pin slew_max]
  if {$slew <= $bound} {
    return $slew
  }
  with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
  # One line: the pin, then "^ min:max v min:max"
  set values {}
  if {[regexp {\^\s+([0-9.]+):([0-9.]+)\s+v\s+([0-9.]+):([0-9.]+)\s*$} [string trim $text] -> a b c d]} {
    set values [list $a $b $c $d]
  }
  if {![llength $values]} {
    error "clock sizing: no slews read for [get_full_name $pin] from: $text"
  }
  return [tcl::mathfunc::max {*}$values]
}

# Register and SRAM clock pins over the bound, worst first
proc cs::pins_over {bound} {
  set over {}
  foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [cs::slew $pin $bound]
      if {$slew > $bound} {
        lappend over [list $pin $slew]
      }
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Tree buffer that drives a pin's net, or empty
proc cs::tree_driver {pin} {
  variable next
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return {}
  }
  set inst [[sta::sta_to_db_pin $drivers] getInst]
  if {[dict exists $next [[$inst getMaster] getName]]} {
    return $inst
  }
  return {}
}

# One round: the buffers to size for the pins over the bound
proc cs::round {bound} {
  variable next
  set found {}
  foreach entry [cs::pins_over $bound] {
    set inst [cs::tree_driver [lindex $entry 0]]
    while {$inst ne ""} {
      dict set found [$inst getName] $inst
      set input [get_pins [$inst getName]/A]
      if {[cs::slew $input $bound] <= $bound} {
        break
      }
      set inst [cs::tree_driver $input]
    }
  }
  set sized {}
  dict for {name inst} $found {
    set master [[$inst getMaster] getName]
    set larger [dict get $next $master]
    if {$larger eq $master} {
      continue
    }
    replace_cell $inst $larger
    lappend sized [list $name $master $larger]
  }
  return $sized
}

# Rounds until no pin is over the bound or no buffer can grow; the log
# lists every buffer sized. Returns the names of the sized buffers.
proc cs::size {bound rounds} {
  set names {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set over [cs::pins_over $bound]
    if {![llength $over]} {
      puts [format "Clock sizing round %d: no clock pin over %.3f ns at the typical corner" $round $bound]
      break
    }
    lassign [lindex $over 0] worst slew
    puts [format "Clock sizing round %d: %d clock pins over %.3f ns, worst %.3f ns at %s" \
      $round [llength $over] $bound $slew [get_full_name $worst]]
    set sized [cs::round $bound]
    if {![llength $sized]} {
      puts "Clock sizing round $round: no tree buffer left to size"
      break
    }
    foreach entry $sized {
      puts "  sized [lindex $entry 0] [lindex $entry 1] -> [lindex $entry 2]"
      lappend names [lindex $entry 0]
    }
  }
  return [lsort -unique $names]
}

# Worst register clock pin slew at the typical scene, for the reports
proc cs::worst {} {
  set worst {"" 0.0}
  foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set slew [cs::slew $pin]
      if {$slew > [lindex $worst 1]} {
        set worst [list [get_full_name $pin] $slew]
      }
    }
  }
  return $worst
}
