# ------------------------------------------------------------------
# clock_structure.tcl
# Designed clock structure: trunk, branches and taps from the floorplan
# ------------------------------------------------------------------
# Sourced by cts.tcl when clock_structure is "designed". Every object is
# found by query: the clock ports, their sinks, the regions of the
# floorplan, the SRAMs and the unit prefixes of the clock section.
#
#   port --trunk--> hub node --west spine--> lane and strip branches
#                       |    --east spine--> lane and strip branches
#                       +--> hub tiles, middle strips
#   trunk node nearest a trunk unit (fe_decim, host_if) --> its branch
#
# Each branch ends in a tap buffer at the centre of its sinks: the
# registers, SRAM clock pins and clock gates of one region (a lane, a tile
# of the hub, a pin strip with its SRAM, a trunk unit), gates and plain
# registers on taps of their own. Registers and gates outside every region
# join the nearest tap of their kind. The tree builder then builds the
# leaf clusters under the tap nets and the gates' output nets only, and
# its roots are split to the fan-out limit. Last, taps of registers are
# padded with buffers before their tap buffer, and the gates on taps of
# gates before their clock pins, until the registers of each arrive
# together at the slow corner: balanced by delay, not by length.

namespace eval ck {
  variable made  {}
  variable wires {}
  variable taps  {}
  variable count 0
}

# Plain name of an instance
proc ck::plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc ck::centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ck::region_centre {name} {
  set region [[ord::get_db_block] findRegion $name]
  set box [lindex [$region getBoundaries] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ck::region_span {name} {
  set region [[ord::get_db_block] findRegion $name]
  set box [lindex [$region getBoundaries] 0]
  return [list [microns [$box xMin]] [microns [$box xMax]]]
}

# A clock buffer of the structure at x, y (microns) on net in; returns its
# output net
proc ck::buffer {cell kind x y in} {
  variable made
  variable wires
  variable count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  incr count
  set name "ck_${kind}_$count"
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_clk"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in
  [$inst findITerm X] connect $out
  set box [$inst getBBox]
  $inst setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  lappend made $inst
  lappend wires $out
  return $out
}

# Buffers along an L-shaped way from one point to another, horizontal
# first, no further apart than step; the last stands at the end. Returns
# the output net of the last one, or in if the way is shorter than a cell.
proc ck::chain {cell kind from to in step} {
  lassign $from x1 y1
  lassign $to x2 y2
  set dx [expr {abs($x2 - $x1)}]
  set dy [expr {abs($y2 - $y1)}]
  set length [expr {$dx + $dy}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set net $in
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $dx} {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * $along}]
      set y $y1
    } else {
      set x $x2
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($along - $dx)}]
    }
    set net [buffer $cell $kind $x $y $net]
  }
  return $net
}

# Region of a clock sink, as the report names it: the pin strip of an
# SRAM, the group of a register or gate, a trunk unit by its prefixes, or
# rest
proc ck::sink_region {inst} {
  global strip_prefix clock_trunk_units
  set name [plain $inst]
  if {[[$inst getMaster] isBlock]} {
    regexp {([^.]+)\.u_macro$} $name -> wrapper
    return $strip_prefix$wrapper
  }
  if {[$inst getGroup] ne "NULL"} {
    return [[$inst getGroup] getName]
  }
  foreach {unit prefixes} $clock_trunk_units {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        return $unit
      }
    }
  }
  return rest
}

proc ck::is_gate {inst} {
  global clock_gate_cell
  return [expr {[[$inst getMaster] getName] eq $clock_gate_cell}]
}

# Taps of one clock: dict of key -> list of sink iterms
proc ck::group_sinks {net} {
  global clock_hub_tiles
  lassign [region_span hub] hub_x1 hub_x2
  set groups {}
  set rest {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set region [sink_region $inst]
    if {$region eq "rest"} {
      lappend rest $term
      continue
    }
    set key $region
    if {$region eq "hub"} {
      lassign [centre $inst] x y
      set tile [expr {min($clock_hub_tiles - 1, max(0, int(($x - $hub_x1) / ($hub_x2 - $hub_x1) * $clock_hub_tiles)))}]
      append key "_$tile"
    }
    append key [expr {[is_gate $inst] ? "/gates" : "/registers"}]
    dict lappend groups $key $term
  }
  # Registers and gates outside every region join the nearest tap of
  # their kind
  set centres {}
  dict for {key terms} $groups {
    dict set centres $key [terms_centre $terms]
  }
  foreach term $rest {
    lassign [centre [$term getInst]] x y
    set kind [expr {[is_gate [$term getInst]] ? "gates" : "registers"}]
    set best ""
    set best_distance 1e12
    dict for {key place} $centres {
      if {![string match */$kind $key] && [llength [dict keys $centres */$kind]]} {
        continue
      }
      lassign $place tx ty
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    dict lappend groups $best $term
  }
  return $groups
}

proc ck::terms_centre {terms} {
  set sx 0.0
  set sy 0.0
  foreach term $terms {
    lassign [centre [$term getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $terms]}] [expr {$sy / [llength $terms]}]]
}

# Nodes along a line at y, from x1 towards x2, step apart; each node is
# {x y net}, the first one driven by in
proc ck::spine {cell kind x1 x2 y in step} {
  set nodes {}
  set length [expr {abs($x2 - $x1)}]
  set stages [expr {int(ceil($length / $step))}]
  set net $in
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x1 + ($x2 - $x1) * $stage / $stages}]
    set net [buffer $cell $kind $x $y $net]
    lappend nodes [list $x $y $net]
  }
  return $nodes
}

# Drive branches from a node: up to the splitter fan-out straight from its
# net, else through splitters beside it, each driving that many
proc ck::fan_out {node branches cell} {
  global clock_splitter_fanout
  lassign $node x y net
  set direct [expr {[llength $branches] <= $clock_splitter_fanout}]
  set sources {}
  if {$direct} {
    foreach branch $branches {
      lappend sources $net
    }
  } else {
    set splitters {}
    for {set i 0} {$i < [llength $branches]} {incr i $clock_splitter_fanout} {
      lappend splitters [buffer $cell split $x $y $net]
    }
    for {set i 0} {$i < [llength $branches]} {incr i} {
      lappend sources [lindex $splitters [expr {$i / $clock_splitter_fanout}]]
    }
  }
  return $sources
}

# The whole structure of one clock port
proc ck::build {port} {
  global clock_trunk_cell clock_branch_cell clock_tap_cell clock_trunk_step clock_trunk_units
  variable taps
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lassign $pin px py
  lassign [region_centre hub] hx hy

  # Taps and their places
  set groups [group_sinks $net]
  set trunk_units [dict keys $clock_trunk_units]
  set trunk_taps {}
  set hub_taps {}
  set west_taps {}
  set east_taps {}
  dict for {key terms} $groups {
    lassign [terms_centre $terms] tx ty
    set region [lindex [split $key /] 0]
    set entry [list $key $tx $ty $terms]
    if {$region in $trunk_units} {
      lappend trunk_taps $entry
    } elseif {abs($tx - $hx) < $clock_trunk_step} {
      lappend hub_taps $entry
    } elseif {$tx < $hx} {
      lappend west_taps $entry
    } else {
      lappend east_taps $entry
    }
  }

  # Sinks leave the port net for their taps' nets (made below)
  foreach key [dict keys $groups] {
    foreach term [dict get $groups $key] {
      $term disconnect
    }
  }

  # Trunk from the port along its row; it reaches the hub only if any
  # branch leaves there
  set trunk_end $hx
  if {![llength $hub_taps] && ![llength $west_taps] && ![llength $east_taps]} {
    set trunk_end [tcl::mathfunc::max {*}[lmap entry $trunk_taps {lindex $entry 1}]]
  }
  # The first buffer stands at the pin: the port's own drive is weak
  global core_margin_x
  set root_x [expr {$px + $core_margin_x + 5.0}]
  set trunk [list [list $root_x $py [buffer $clock_trunk_cell trunk $root_x $py $net]]]
  lappend trunk {*}[spine $clock_trunk_cell trunk $root_x $trunk_end $py [lindex $trunk 0 2] $clock_trunk_step]
  set hub_node [lindex $trunk end]

  # Spines west and east from the hub node
  set node_branches {}
  set west {}
  set east {}
  if {[llength $west_taps]} {
    set x_end [tcl::mathfunc::min {*}[lmap entry $west_taps {lindex $entry 1}]]
    set west [spine $clock_trunk_cell spine [lindex $hub_node 0] $x_end $hy [lindex $hub_node 2] $clock_trunk_step]
  }
  if {[llength $east_taps]} {
    set x_end [tcl::mathfunc::max {*}[lmap entry $east_taps {lindex $entry 1}]]
    set east [spine $clock_trunk_cell spine [lindex $hub_node 0] $x_end $hy [lindex $hub_node 2] $clock_trunk_step]
  }

  # Each tap hangs on the node nearest it along x
  foreach {list nodes} [list $trunk_taps $trunk $hub_taps [list $hub_node] $west_taps $west $east_taps $east] {
    foreach entry $list {
      set tx [lindex $entry 1]
      set best 0
      for {set i 0} {$i < [llength $nodes]} {incr i} {
        if {abs([lindex $nodes $i 0] - $tx) < abs([lindex $nodes $best 0] - $tx)} {
          set best $i
        }
      }
      dict lappend node_branches [lindex $nodes $best] $entry
    }
  }

  # Branches: a chain from the node to the tap, the tap buffer last
  dict for {node entries} $node_branches {
    set sources [fan_out $node $entries $clock_trunk_cell]
    foreach entry $entries source $sources {
      lassign $entry key tx ty terms
      lassign $node nx ny
      set feed $source
      if {abs($tx - $nx) + abs($ty - $ny) > $clock_trunk_step} {
        set feed [chain $clock_branch_cell branch [list $nx $ny] [list $tx $ty] $source $clock_trunk_step]
      }
      set tap_net [buffer $clock_tap_cell tap $tx $ty $feed]
      foreach term $terms {
        $term connect $tap_net
      }
      dict set taps "$port:$key" [list net [$tap_net getName] clock $port sinks [llength $terms]]
    }
  }
  return [llength $trunk]
}

# Nets for the tree builder: the tap nets and the output nets of the gates
# on them
proc ck::leaf_nets {} {
  variable taps
  set nets {}
  set block [ord::get_db_block]
  dict for {key tap} $taps {
    set net [$block findNet [dict get $tap net]]
    lappend nets [$net getName]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[is_gate $inst]} {
        lappend nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
  }
  return $nets
}

# Fan-out of the builder's roots
# The builder keeps the fan-out limit below a root but not at it: a tap
# with 92 sinks drove 13 leaf buffers. Loads of a tap or gate over the
# limit are split, by place along x, among buffers at their centres.
proc ck::split_roots {nets limit} {
  global clock_branch_cell
  set block [ord::get_db_block]
  set split 0
  foreach name $nets {
    set net [$block findNet $name]
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        lappend loads [list [lindex [centre [$term getInst]] 0] $term]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set loads [lsort -real -index 0 $loads]
    set groups [expr {int(ceil(double([llength $loads]) / $limit))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    for {set i 0} {$i < [llength $loads]} {incr i $size} {
      set terms [lmap entry [lrange $loads $i [expr {$i + $size - 1}]] {lindex $entry 1}]
      lassign [terms_centre $terms] x y
      foreach term $terms {
        $term disconnect
      }
      set out [buffer $clock_branch_cell root $x $y $net]
      foreach term $terms {
        $term connect $out
      }
    }
    incr split
  }
  return $split
}

# Clock pins of registers and SRAMs below a net, through buffers and gates
proc ck::leaves {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[is_gate $inst]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend found "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $found
}

proc ck::mean_arrival {pins} {
  set sum 0.0
  set n 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr n
    }
  }
  return [expr {$n ? $sum / $n : 0.0}]
}

# Units of balance: a tap of registers, padded before its tap buffer, or
# each clock gate behind a tap of gates, padded before its clock pin
proc ck::units {} {
  variable taps
  set block [ord::get_db_block]
  set units {}
  dict for {key tap} $taps {
    set net [$block findNet [dict get $tap net]]
    if {![string match */gates $key]} {
      set tap_inst [[$net getFirstOutput] getInst]
      lappend units [list $key [dict get $tap clock] [$tap_inst findITerm A] [leaves $net]]
      continue
    }
    # Gates below the tap, through the builder's buffers
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach term [$current getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[is_gate $inst]} {
          set gated [[$inst findITerm GCLK] getNet]
          lappend units [list "$key [plain $inst]" [dict get $tap clock] $term [leaves $gated]]
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return $units
}

# Pads the units that come early: buffers before their input pin, by the
# mean arrival of their registers at the slow corner against the latest
# unit's. The delay of a pad is taken as the largest seen in the rounds
# before, so that no unit passes the latest. Returns the largest
# difference before this round's pads and their count; with apply 0 it
# only measures.
proc ck::balance {round handle {apply 1}} {
  global clock_pad_cell clock_pad_delay clock_balance_tolerance
  variable pad_delay
  variable last_means
  variable last_pads
  if {![info exists pad_delay]} {
    set pad_delay $clock_pad_delay
    set last_means {}
    set last_pads {}
  }
  estimate_parasitics -placement
  set means {}
  set units [units]
  foreach unit $units {
    lassign $unit key clock pin pins
    dict set means $key [mean_arrival $pins]
  }
  # Delay of one pad, as the last round's pads gave it
  set seen {}
  dict for {key pads} $last_pads {
    if {$pads > 0 && [dict exists $means $key]} {
      lappend seen [expr {([dict get $means $key] - [dict get $last_means $key]) / $pads}]
    }
  }
  if {[llength $seen]} {
    set pad_delay [tcl::mathfunc::max {*}$seen]
  }
  puts $handle [format "round %d  pad delay %.3f ns" $round $pad_delay]
  set added 0
  set spread 0.0
  set last_means $means
  set last_pads {}
  foreach port {clk hclk} {
    set mine [lmap unit $units {expr {[lindex $unit 1] eq $port ? $unit : [continue]}}]
    if {![llength $mine]} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap unit $mine {dict get $means [lindex $unit 0]}]]
    foreach unit $mine {
      lassign $unit key clock pin pins
      set early [expr {$latest - [dict get $means $key]}]
      set spread [expr {max($spread, $early)}]
      set pads [expr {int(floor($early / $pad_delay))}]
      if {!$apply || $early < $clock_balance_tolerance} {
        set pads 0
      }
      puts $handle [format "round %d  %-64s %4d pins %7.3f ns %6.3f early %2d pads" $round $key [llength $pins] [dict get $means $key] $early $pads]
      dict set last_pads $key $pads
      lassign [centre [$pin getInst]] x y
      for {set i 0} {$i < $pads} {incr i} {
        set feed [$pin getNet]
        $pin disconnect
        $pin connect [buffer $clock_pad_cell pad $x $y $feed]
        incr added
      }
    }
  }
  puts $handle [format "round %d  largest difference %.3f ns, pads added %d" $round $spread $added]
  flush $handle
  return [list $spread $added]
}

# The structure's cells and the nets between them are left as they are by
# the repairs after the tree
proc ck::keep {} {
  variable made
  variable wires
  variable taps
  set tap_nets [lmap tap [dict values $taps] {dict get $tap net}]
  foreach inst $made {
    set_dont_touch [get_cells [plain $inst]]
  }
  foreach net $wires {
    if {[$net getName] ni $tap_nets} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  return [llength $made]
}

# Double width and spacing on the trunk and spine nets
proc ck::trunk_rule {} {
  variable wires
  create_ndr -name clock_trunk -width *2 -spacing *2
  set ruled 0
  foreach net $wires {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {^ck_(trunk|spine|split|branch)_} [$driver getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr ruled
    }
  }
  return $ruled
}
