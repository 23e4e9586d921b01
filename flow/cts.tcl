# ------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair after the tree
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/modes.tcl

read_db $build_dir/placed.odb
set netlist_cells [cell_names]
load_modes
limit_routing_layers

# Group of the loads of a net, if they share one
proc load_group {inst net} {
  set groups {}
  foreach term [$net getITerms] {
    if {[$term getInst] ne $inst} {
      dict set groups [[$term getInst] getGroup] 1
    }
  }
  return [expr {[dict size $groups] == 1 ? [lindex [dict keys $groups] 0] : "NULL"}]
}

# Centre of the loads of a net, less half the cell's size
proc load_centre {inst net} {
  set x 0
  set y 0
  set count 0
  foreach term [$net getITerms] {
    if {[$term getInst] eq $inst} {
      continue
    }
    set box [[$term getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {$x / $count - [$box getDX] / 2}] [expr {$y / $count - [$box getDY] / 2}]]
}

# Clock gates at their loads
# Placement leaves a gate where its enable logic pulls it, up to hundreds of
# microns from its registers, and the gate's weak output then adds 0.5 ns
# to the whole gated branch and breaks the slew limit. Each gate goes to
# the centre of its loads, before the tree and again after it. A gate whose
# registers all lie in one region joins its group, or legalization holds it
# outside the region, as far as 400 um from them.
proc move_clock_gates {} {
  global clock_gate_cell
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
      continue
    }
    set net   [[$inst findITerm GCLK] getNet]
    set place [load_centre $inst $net]
    if {![llength $place]} {
      continue
    }
    set group [load_group $inst $net]
    if {$group ne "NULL" && $group ne [$inst getGroup]} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      $group addInst $inst
    }
    $inst setLocation {*}$place
    incr moved
  }
  return $moved
}

# Regions lifted for the tree
# The tree builder keeps its cells out of every region, since they join no
# group: gated trees in the hub were built from the strips' edge, with
# leaves 400 um from their registers, 1.4 ns of skew and 1.3 ns slews. The
# regions are taken off while the tree is built and put back after, and
# each tree cell then takes the group of its place.
proc lift_regions {} {
  set saved {}
  foreach region [[ord::get_db_block] getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set groups {}
    foreach group [$region getGroups] {
      set members [$group getInsts]
      foreach inst $members {
        $group removeInst $inst
      }
      lappend groups [list [$group getName] $members]
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
  }
  return $saved
}

proc restore_regions {saved} {
  foreach entry $saved {
    lassign $entry name type boxes groups
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    foreach group_entry $groups {
      lassign $group_entry group_name members
      set group [odb::dbGroup_create $region $group_name]
      foreach inst $members {
        $group addInst $inst
      }
    }
  }
}

puts "Clock gates moved to their registers: [move_clock_gates]"
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Designed structure, while the regions still name the sinks' places
if {$clock_structure eq "designed"} {
  source flow/clock_structure.tcl
  foreach port {clk hclk} {
    puts "Trunk nodes of $port: [ck::build $port]"
  }
  puts "Taps: [dict size $ck::taps], structure cells: [llength $ck::made]"
}
set regions [lift_regions]

# Clock trees
# Both trees start at their ports on the west edge. The cells' fan-out limit
# of 8 holds on clock nets too, so sink clusters are no larger. Tree cells
# drive part of their load limit only, as a reserve for routed wires.
# With the designed structure (clock_structure designed) the trunk,
# branches and taps are built first, by flow/clock_structure.tcl, and the
# builder builds only the leaf clusters under the tap nets and the gates'
# output nets.
set_cts_config -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -apply_ndr $cts_ndr \
  -sink_buffer_max_cap_derate $cts_cap_derate -root_buf $cts_root_buffer
if {$clock_structure eq "designed"} {
  set leaf_nets [ck::leaf_nets]
  puts "Nets for the tree builder: [llength $leaf_nets]"
  clock_tree_synthesis -clk_nets $leaf_nets -max_skew $cts_max_skew -max_slew $cts_max_slew -no_inverters
  puts "Tree roots split to the fan-out limit: [ck::split_roots $leaf_nets $cts_cluster_size]"
} elseif {$clock_structure eq "builder"} {
  clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -no_inverters
} else {
  error "clock_structure is $clock_structure: builder or designed"
}
report_cts -out_file $build_dir/cts.rpt

puts "Clock gates moved to their first tree cells: [move_clock_gates]"
restore_regions $regions
puts "Added cells given the group of their place: [join_regions $netlist_cells]"

# First tree cells behind the gates
# A gate is held in its region, and the cell that it drives may lie
# outside it, so a gate's output wire broke the slew limit. Each cell on a
# gate's output joins the gate's group and is put beside the gate.
proc tree_cells_to_gates {kept} {
  global clock_gate_cell
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
      continue
    }
    set group [$inst getGroup]
    lassign [$inst getLocation] x y
    foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
      set load [$term getInst]
      if {$load eq $inst || [dict exists $kept [$load getName]]} {
        continue
      }
      if {[$load getGroup] ne "NULL"} {
        [$load getGroup] removeInst $load
      }
      if {$group ne "NULL"} {
        $group addInst $load
      }
      $load setLocation $x $y
      incr moved
    }
  }
  return $moved
}
puts "Tree cells put beside their gates: [tree_cells_to_gates $netlist_cells]"
detailed_placement -max_displacement $max_displacement

# Constraints with the tree
reload_modes
estimate_parasitics -placement

# Designed structure: taps padded to the latest, then kept as they are
if {$clock_structure eq "designed"} {
  set handle [open $build_dir/cts_taps.rpt w]
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    lassign [ck::balance $round $handle] spread added
    if {!$added} {
      break
    }
  }
  lassign [ck::balance $round $handle 0] spread added
  close $handle
  puts "Tap difference after padding: [format %.3f $spread] ns"
  puts "Trunk and branch nets with the trunk rule: [ck::trunk_rule]"
  puts "Structure cells kept: [ck::keep]"
  puts "Added cells given the group of their place: [join_regions $netlist_cells]"
  detailed_placement -max_displacement $max_displacement
  estimate_parasitics -placement
}
set report [open $build_dir/cts_timing.rpt w]
scene_slacks $report "tree"

# SRAM clock pins
# Each SRAM clock pin hangs on a leaf of the register tree, with its
# arrival listed.
set handle [open $build_dir/cts_sram_clocks.rpt w]
foreach name [concat $north_row $south_row] {
  set term [[[ord::get_db_block] findInst $name] findITerm A_CLK]
  set leaf [[$term getNet] getName]
  set sinks [expr {[llength [[$term getNet] getITerms]] - 1}]
  set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  puts $handle [format "%-40s %-24s %3d sinks  %8.3f ns" $name $leaf $sinks $arrival]
}
close $handle

# Slew, capacitance and fan-out behind the tree
repair_design -case_ports -slew_margin $repair_slew_margin -max_wire_length $repair_wire_length

# Setup, then hold in both modes at both corners
# Hold is repaired to 0.1 ns: the SRAM input pins keep nothing at sign-off
# with less.
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
repair_design -case_ports -slew_margin $repair_slew_margin -max_wire_length $repair_wire_length

# Legal placement
add_supply_connections
puts "Buffers and inverters that drove nothing, removed: [remove_unloaded_repeaters]"
puts "Added cells given the group of their place: [join_regions $netlist_cells]"
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# Report
estimate_parasitics -placement
scene_slacks $report "repaired"
puts $report [format "%-16s %d" "cells" [llength [[ord::get_db_block] getInsts]]]
close $report
set report $build_dir/cts_timing.rpt
report_design_area >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Register clock pins: worst slew and arrivals over the scenes
set handle [open $report a]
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
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $handle [format "clock pins %-5s %5d  slew %.3f ns at %s  arrival %.3f / %.3f / %.3f ns" $clock [llength $arrivals] \
    [lindex $worst 1] [lindex $worst 0] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $handle

# Reset trees as built
source flow/reset_tree.tcl
rt::check cts

save_stage cts
