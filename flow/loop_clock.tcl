# ------------------------------------------------------------------
# loop_clock.tcl
# Capture clocks of the NCO update loop
# ------------------------------------------------------------------

namespace eval lc {
  variable count 0
}

# Clock pins of the registers whose names match any of the patterns
proc lc::clock_pins {patterns} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set term [$inst findITerm CLK]
        if {$term ne "NULL"} {
          lappend pins $term
        }
        break
      }
    }
  }
  if {![llength $pins]} {
    error "no register matches $patterns"
  }
  return $pins
}

proc lc::arrival {term} {
  return [get_property [get_pins [[$term getInst] getName]/CLK] arrival_max_rise]
}

proc lc::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A pad between a leaf net and some of its clock pins, at their centre
proc lc::pad {cell terms} {
  variable count
  set block [ord::get_db_block]
  incr count
  set name "ck_loop_pad_$count"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set out [odb::dbNet_create $block "${name}_clk"]
  $out setSigType CLOCK
  set feed [[lindex $terms 0] getNet]
  set xs {}
  set ys {}
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $term disconnect
    $term connect $out
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm X] connect $out
  $inst setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Pads the capture registers' leaves that come early against the loop's
# latest launch, in rounds, at the slow corner on placement estimates,
# until none is early by more than the tolerance. A leaf takes as many
# pads as cover its lead, so that it ends at or after the latest launch.
# The delay of a pad is measured in each round after the first. Returns
# the pads added.
proc lc::balance {launch_patterns capture_patterns cell pad_delay tolerance rounds handle} {
  set launches [clock_pins $launch_patterns]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set target [tcl::mathfunc::max {*}[lmap term $launches {arrival $term}]]

    # Capture pins by their leaf net
    set leaves {}
    foreach term [clock_pins $capture_patterns] {
      dict lappend leaves [[$term getNet] getName] $term
    }
    set pads {}
    set worst 0.0
    dict for {net terms} $leaves {
      set early [expr {$target - [mean [lmap term $terms {arrival $term}]]}]
      set worst [expr {max($worst, $early)}]
      set number [expr {int(ceil($early / $pad_delay))}]
      puts $handle [format "round %d  %-40s %3d pins %6.3f ns early %d pads" $round $net [llength $terms] $early \
        [expr {$early > $tolerance ? $number : 0}]]
      if {$early > $tolerance && $number > 0} {
        lappend pads $terms $number $early
      }
    }
    puts $handle [format "round %d  latest launch %.3f ns, capture leaves %d, most early %.3f ns, pad delay %.3f ns" \
      $round $target [dict size $leaves] $worst $pad_delay]
    if {![llength $pads]} {
      break
    }

    # Pads, then the measured delay of one
    set before {}
    foreach {terms number early} $pads {
      set first [lindex $terms 0]
      lappend before [list $first $number [arrival $first]]
      for {set index 0} {$index < $number} {incr index} {
        pad $cell $terms
        incr added
      }
    }
    estimate_parasitics -placement
    set delays {}
    foreach item $before {
      lassign $item term number arrival
      lappend delays [expr {([arrival $term] - $arrival) / $number}]
    }
    set pad_delay [tcl::mathfunc::max {*}$delays]
  }
  return $added
}
