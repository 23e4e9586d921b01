# ------------------------------------------------------------------
# place.tcl
# Global placement, repair and legal placement
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $build_dir/pdn.odb
set netlist_cells [cell_names]
load_libraries slow
load_constraints $func_sdc
limit_routing_layers

# Padding of the read multiplexers
set padded {}
foreach inst [instances_under $padded_prefix] {
  set master [[$inst getMaster] getName]
  foreach pattern $padded_masters {
    if {[string match $pattern $master]} {
      lappend padded [$inst getName]
      break
    }
  }
}
if {![llength $padded]} {
  error "no cells of $padded_masters under $padded_prefix to pad"
}
set_placement_padding -instances $padded -left $padding_sites -right $padding_sites
puts "Cells padded by $padding_sites sites each side: [llength $padded]"

# Global placement
set options [list -density $place_density -random_seed $place_seed]
if {$timing_driven} {
  lappend options -timing_driven
}
if {$routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options

# Buffers of the timing-driven placement
# The placer keeps the buffers that it timed with. Those of no group were
# held out of every region, some hundreds of microns from their pins (an
# SRAM output ran 550 um into the channel and back to its capture register).
# All are taken out, and repair buffers the nets again from the final places.
set placer_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $netlist_cells [$inst getName]] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
    lappend placer_buffers [$inst getName]
  }
}
if {[llength $placer_buffers]} {
  remove_buffers {*}$placer_buffers
}

# Inverters of the timing-driven placement
# The placer buffers with pairs of inverters too, which the removal above
# leaves in place: 6,432 of them stood in release 1.3's placement, over
# half on nets of 600 um and more, with repair buffers added behind them.
# Each tree of added inverters is taken out from its netlist driver. Loads
# of the driver's own polarity join its net, and the others share the
# first inverter of the tree, so repair buffers every net from the final
# places. A tree that reaches a port or a held cell is left alone.
proc added_inverter {inst kept} {
  return [expr {![dict exists $kept [$inst getName]] && [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]}]
}

proc collapse_inverter_trees {kept} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [added_inverter [$driver getInst] $kept]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [added_inverter [$iterm getInst] $kept]} {
        lappend roots $net
        break
      }
    }
  }

  set removed 0
  set trees 0
  foreach root $roots {
    set same {}
    set inverted {}
    set inverters {}
    set first ""
    set held 0
    set queue [list [list $root 0]]
    while {[llength $queue]} {
      set queue [lassign $queue entry]
      lassign $entry net parity
      if {$net ne $root && [llength [$net getBTerms]]} {
        set held 1
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![added_inverter $inst $kept]} {
          if {$parity} {
            lappend inverted $iterm
          } else {
            lappend same $iterm
          }
          continue
        }
        if {[$inst isDoNotTouch] || [$inst isFixed]} {
          set held 1
        }
        if {$net eq $root && $first eq ""} {
          set first $inst
        }
        lappend inverters $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {!$parity}]]
        }
      }
    }
    if {$held} {
      continue
    }

    foreach iterm $same {
      if {[$iterm getNet] ne $root} {
        $iterm disconnect
        $iterm connect $root
      }
    }
    set keep [expr {[llength $inverted] ? $first : ""}]
    if {$keep ne ""} {
      set keep_net [[$keep findITerm Y] getNet]
      foreach iterm $inverted {
        if {[$iterm getNet] ne $keep_net} {
          $iterm disconnect
          $iterm connect $keep_net
        }
      }
    }
    set outputs {}
    foreach inst $inverters {
      if {$inst eq $keep} {
        continue
      }
      lappend outputs [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net $outputs {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    incr trees
  }
  return [list $trees $removed]
}

lassign [collapse_inverter_trees $netlist_cells] trees removed
puts "Placer inverter trees taken out: $trees, inverters removed: $removed"

# Nearest place to a point outside the regions of other groups, looked
# for across each region edge and then across the next one
proc free_place {x y group} {
  set boxes {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[lindex [$region getGroups] 0] eq $group} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set step [dbu 1.0]
  set places [list [list $x $y]]
  for {set round 0} {$round < 3} {incr round} {
    set best {}
    set next {}
    foreach place $places {
      lassign $place px py
      set inside {}
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$px >= $x1 && $px < $x2 && $py >= $y1 && $py < $y2} {
          set inside $box
          break
        }
      }
      if {$inside eq ""} {
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
          set best [list $px $py $distance]
        }
        continue
      }
      lassign $inside x1 y1 x2 y2
      lappend next [list [expr {$x1 - $step}] $py] [list [expr {$x2 + $step}] $py] \
        [list $px [expr {$y1 - $step}]] [list $px [expr {$y2 + $step}]]
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
    set places $next
  }
  error "no place outside the regions near [microns $x] [microns $y] um"
}

# Reset synchronizers in the middle of their loads
source flow/reset_tree.tcl
foreach line [rt::centre_synchronizers free_place] {
  puts "Synchronizer of $line um"
}

# Constants behind the placer's inverters
# The placer also leaves inverter chains on nets that synthesis ties to a
# constant, such as the fixed address bits of a register-file write port.
# The timer gives a constant no slew, but sign-off reads 1.3 ns on them, so
# each such inverter becomes a tie cell of the opposite level.
set tie_levels [dict create [lindex $tie_low 0] 0 [lindex $tie_high 0] 1]
set tie_cells  [dict create 0 $tie_low 1 $tie_high]
set block [ord::get_db_block]
set folded 0
set found 1
while {$found} {
  set found 0
  set inverters {}
  foreach inst [$block getInsts] {
    if {![dict exists $netlist_cells [$inst getName]] && [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]} {
      lappend inverters $inst
    }
  }
  foreach inst $inverters {
    set input_net [[$inst findITerm A] getNet]
    set level ""
    foreach iterm [$input_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [dict exists $tie_levels [$master getName]]} {
        set level [dict get $tie_levels [$master getName]]
        set tie [$iterm getInst]
      }
    }
    if {$level eq ""} {
      continue
    }
    lassign [dict get $tie_cells [expr {1 - $level}]] master_name pin
    set output [$inst findITerm Y]
    set output_net [$output getNet]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set constant [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "${name}_constant"]
    $constant setLocation $x $y
    $constant setPlacementStatus PLACED
    [$constant findITerm $pin] connect $output_net
    if {[llength [$input_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $input_net
    }
    incr folded
    set found 1
  }
}
puts "Inverters behind tie cells folded into tie cells: $folded"
puts "Buffers and inverters that drove nothing, removed: [remove_unloaded_repeaters]"

# Scan chains
source flow/scan_stitch.tcl

# Spare gates
source flow/spare_cells.tcl

estimate_parasitics -placement

# Reset trees
puts "Reset trees: [rt::build_all stdout]"
puts "Reset tree cells and nets held: [rt::keep]"

# Ports
# Test controls are held by case analysis, which port buffering skips, so
# scan_en and scan_mode get their first buffer by hand; repair then builds
# the trees behind them.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_port_net
}

# Ties
# Ties stand at their pins, so that repair may let pins close together
# share one within the limits of the tie's net; at any separation above
# zero each pin keeps a tie of its own (1,368 in release 1.3).
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]

# Slew, capacitance and fan-out
repair_design -case_ports

# Setup
# Clocks are ideal here, so only setup is repaired; hold waits for the tree.
# Buffer removal is left out: it moved the cells that it kept across region
# edges, such as a lane's input inverter by 2,200 um to the broadcast
# register, and legalization then put them back behind unbuffered wires.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

add_supply_connections

# Legal placement
puts "Added cells given the group of their place: [join_regions $netlist_cells]"
detailed_placement -max_displacement $max_displacement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
fix_spares $build_dir/spare_cells.tsv

# Report
# Clocks are still ideal; the slow corner carries the derates and the
# uncertainty of the constraints.
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
}
set handle [open $report w]
puts $handle "Placed cells [dict get $counts cells], macros [dict get $counts macros]"
close $handle
report_design_area >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -sort_by_slack -digits 3 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

rt::check place
save_stage placed
