# ------------------------------------------------------------------
# scan_eco.tcl
# ECO on the routed database: a chain that begins with its hclk segment
# ------------------------------------------------------------------
# Sourced by flow/finish.tcl on the routed database, ahead of the fill
# cells. The stitching at placement enters a band's hclk segment where the
# clk flops' outward run reaches the segment's westmost flop. Where that
# flop lies at the west edge while the segment's own outward run starts far
# east of it, the chain begins with the hclk segment, at that start: in the
# release 1.1 layout chain 7 began 798 um from the west edge, against the
# target of the first lane column (checks/targets_check.py, scan chain ends
# west). Stitching the chain again at placement moved the reset trees'
# buffers and cost 1.8 ns of recovery slack, so the chain is mended here.
#
# For such a chain, the clk flops of its outward run that lie west of the
# hclk segment's first flop are moved ahead of the segment, through a
# lockup latch of their own, so that both ends of the chain lie at the west
# edge and the chain changes clock twice, as the others that hold hclk
# flops do. The latch that ended the hclk segment now drives the first clk
# flop east of the segment's start, through a buffer, since the two lie
# hundreds of microns apart. The order read from the placement's chain
# report is written again into scan_chains_final.tsv, and the touched nets
# are routed again.

# Fan-out limit of the kit's cells (Liberty max_fanout), and the delay cell
# ahead of an added lockup latch and of a chain's new first flop
set scan_eco_fanout     8
set scan_eco_delay_cell sg13g2_dlygate4sd1_1

proc read_chain_rows {file} {
  set handle [open $file r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines 0] ne [join {chain position instance kind clock} "\t"]} {
    error "$file: unexpected header [lindex $lines 0]"
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "$file: line without five fields: $line"
    }
    lappend rows $fields
  }
  return $rows
}

proc chain_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "scan element $name is not in the database"
  }
  return $inst
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Chains whose first element is an hclk flop and that change to clk flops
# later; returns the rows of each chain by chain number
proc chains_by_number {rows} {
  set chains [dict create]
  foreach row $rows {
    dict lappend chains [lindex $row 0] $row
  }
  return $chains
}

proc mend_chain {chain rows} {
  global scan_lockup_cell long_wire_buffer scan_eco_fanout scan_eco_delay_cell
  set block [ord::get_db_block]
  set first [lindex $rows 0]
  if {[lindex $first 3] ne "flop" || [lindex $first 4] ne "hclk"} {
    return [list $rows {}]
  }
  # The hclk segment runs to the first lockup latch; the clk flops follow
  set latch_at [lsearch -index 3 $rows lockup]
  if {$latch_at < 0} {
    return [list $rows {}]
  }
  set host    [lrange $rows 0 [expr {$latch_at - 1}]]
  set latch   [lindex $rows $latch_at]
  set compute [lrange $rows [expr {$latch_at + 1}] end]
  if {[lsearch -index 3 $compute lockup] >= 0 || [lsearch -not -index 4 $compute clk] >= 0} {
    return [list $rows {}]
  }
  set entry_x [inst_x [chain_inst [lindex $host 0 2]]]
  set split 0
  while {$split < [llength $compute] / 2 && [inst_x [chain_inst [lindex $compute $split 2]]] < $entry_x} {
    incr split
  }
  # No run may end on a synchronizer's first stage
  while {$split > 0 && [string match {*.stage1*} [lindex $compute [expr {$split - 1}] 2]]} {
    incr split -1
  }
  if {$split == 0} {
    return [list $rows {}]
  }

  set host_first  [chain_inst [lindex $host 0 2]]
  set west_first  [chain_inst [lindex $compute 0 2]]
  set west_last   [chain_inst [lindex $compute [expr {$split - 1}] 2]]
  set east_first  [chain_inst [lindex $compute $split 2]]
  set old_latch   [chain_inst [lindex $latch 2]]

  set from_port  [[$host_first findITerm SCD] getNet]
  set from_latch [[$west_first findITerm SCD] getNet]
  set from_west  [[$east_first findITerm SCD] getNet]
  foreach net [list $from_port $from_latch $from_west] {
    if {$net eq "NULL"} {
      error "chain $chain: a scan input to be moved has no net"
    }
  }
  set touched [list $from_port $from_latch $from_west]

  # The chain's first clk flop takes the scan input through a delay cell.
  # Hold on the scan input was repaired for the hclk flop that it fed, so
  # the new clk path is unrepaired: chain 5 of run r2 read -0.011 ns at the
  # fast corner on it without the cell.
  [$west_first findITerm SCD] disconnect
  set input_delay [odb::dbInst_create $block [[ord::get_db] findMaster $scan_eco_delay_cell] "scan_eco_input_delay_$chain"]
  lassign [$west_first getLocation] x y
  $input_delay setLocation $x $y
  $input_delay setPlacementStatus PLACED
  set delayed_input [odb::dbNet_create $block "scan_eco_input_$chain"]
  [$input_delay findITerm A] connect $from_port
  [$input_delay findITerm X] connect $delayed_input
  [$west_first findITerm SCD] connect $delayed_input
  lappend touched $delayed_input

  # A lockup latch after the last clk flop of the west run, transparent
  # while clk is low, into the hclk segment
  set index 0
  while {[$block findInst "scan_lockup_${chain}_$index"] ne "NULL"} {
    incr index
  }
  set latch_name "scan_lockup_${chain}_$index"
  set master [[ord::get_db] findMaster $scan_lockup_cell]
  set new_latch [odb::dbInst_create $block $master $latch_name]
  lassign [$west_last getLocation] x y
  $new_latch setLocation $x $y
  $new_latch setPlacementStatus PLACED
  set tie_net [[$old_latch findITerm RESET_B] getNet]
  [$new_latch findITerm RESET_B] connect $tie_net
  # Its gate takes the clk leaf of a flop of the west run that has room
  # under the fan-out limit, the nearest to the run's last flop; any leaf of
  # clk serves, since the latch is open for the half period while clk is low
  set gate_net NULL
  set nearest ""
  foreach row [lrange $compute 0 [expr {$split - 1}]] {
    set flop [chain_inst [lindex $row 2]]
    set net [[$flop findITerm CLK] getNet]
    if {[llength [$net getITerms]] - 1 >= $scan_eco_fanout} {
      continue
    }
    set distance [expr {abs([inst_x $flop] - [inst_x $west_last])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set gate_net $net
    }
  }
  if {$gate_net eq "NULL"} {
    error "chain $chain: no clk leaf of the west run has room for a lockup latch"
  }
  [$new_latch findITerm GATE_N] connect $gate_net
  # The leaf may run later than the west flop's own, so the latch's data
  # comes through a delay cell, which keeps its hold slack at the fast
  # corner clear of the routed hold margin (0.044 ns without it)
  [$east_first findITerm SCD] disconnect
  set delay_master [[ord::get_db] findMaster $scan_eco_delay_cell]
  set delay [odb::dbInst_create $block $delay_master "${latch_name}_delay"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block "${latch_name}_d"]
  [$delay findITerm A] connect $from_west
  [$delay findITerm X] connect $delayed
  [$new_latch findITerm D] connect $delayed
  lappend touched $delayed
  set latch_q [odb::dbNet_create $block "${latch_name}_q"]
  [$new_latch findITerm Q] connect $latch_q
  [$host_first findITerm SCD] disconnect
  [$host_first findITerm SCD] connect $latch_q
  lappend touched $latch_q $tie_net $gate_net

  # The old latch drives the first clk flop east of the segment's start,
  # through a buffer a quarter of the way from the latch, so that the latch
  # drives the short part of the wire
  set buffer_master [[ord::get_db] findMaster $long_wire_buffer]
  set buffer [odb::dbInst_create $block $buffer_master "scan_eco_buffer_$chain"]
  set box1 [$old_latch getBBox]
  set box2 [$east_first getBBox]
  $buffer setLocation [expr {(3 * [$box1 xMin] + [$box2 xMin]) / 4}] [expr {(3 * [$box1 yMin] + [$box2 yMin]) / 4}]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "scan_eco_net_$chain"]
  [$buffer findITerm A] connect $from_latch
  [$buffer findITerm X] connect $buffered
  [$east_first findITerm SCD] connect $buffered
  add_supply_connections
  lappend touched $buffered

  set order [concat [lrange $compute 0 [expr {$split - 1}]] \
    [list [list $chain 0 $latch_name lockup clk]] $host [list $latch] [lrange $compute $split end]]
  set renumbered {}
  set position 0
  foreach row $order {
    lappend renumbered [list $chain $position [lindex $row 2] [lindex $row 3] [lindex $row 4]]
    incr position
  }
  puts "Scan chain $chain: $split clk flops moved ahead of its hclk segment, latch $latch_name added"
  return [list $renumbered $touched]
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

set chain_rows [read_chain_rows $build_dir/scan_chains.tsv]
set chains [chains_by_number $chain_rows]
set final_rows {}
set touched {}
set before [cell_places]
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental
dict for {chain rows} $chains {
  lassign [mend_chain $chain $rows] rows nets
  set final_rows [concat $final_rows $rows]
  set touched [concat $touched $nets]
}
if {[llength $touched]} {
  detailed_placement -max_displacement $max_displacement
  set rerouted [dict create]
  foreach net $touched {
    dict set rerouted [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets routed again after the scan ECO: [dict size $rerouted]"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt \
    -droute_end_iter $droute_end_iter -droute_time_limit $droute_time_limit -verbose 1
} else {
  global_route -end_incremental
  puts "Nets routed again after the scan ECO: 0"
  close [open $build_dir/eco_drc.rpt w]
}

set handle [open $build_dir/eco_drc.rpt r]
set eco_violations [regexp -all {violation type} [read $handle]]
close $handle
if {$eco_violations} {
  error "the scan ECO's detailed route left $eco_violations violations, see $build_dir/eco_drc.rpt"
}

set handle [open $build_dir/scan_chains_final.tsv w]
puts $handle [join {chain position instance kind clock} "\t"]
foreach row $final_rows {
  puts $handle [join $row "\t"]
}
close $handle
