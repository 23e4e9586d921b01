# ------------------------------------------------------------------
# route.tcl
# Global route, antenna repair and detailed route
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/modes.tcl

read_db $build_dir/cts.odb
set netlist_cells [cell_names]
set ::clock_tree_built 1
load_modes typical
source flow/clock_sizing.tcl
limit_routing_layers

# Congested gcells and tracks over capacity in a congestion report
proc congestion {file} {
  set edges 0
  set excess 0
  if {[file exists $file]} {
    set handle [open $file r]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
        incr edges
        incr excess [expr {$usage - $capacity}]
      }
    }
    close $handle
  }
  return [list $edges $excess]
}

# Router's own overflow, per layer and in total, from the last final
# congestion report in a global route's messages
proc router_overflow {text} {
  set layers {}
  set table 0
  foreach line [split $text "\n"] {
    if {[string match "*Final congestion report*" $line]} {
      set layers {}
      set table 1
    } elseif {$table && [regexp {^(\S+)\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> layer total]} {
      dict set layers $layer $total
      if {$layer eq "Total"} {
        set table 0
      }
    }
  }
  if {![dict exists $layers Total]} {
    error "the global route printed no final congestion report"
  }
  return $layers
}

set report [open $build_dir/route_timing.rpt w]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_file $build_dir/groute_congestion.rpt
file delete $congestion_file

# Overflow
# The layer adjustments hold back capacity from the router's count; a
# route is refused only where the wires want more than the free tracks.
set overflow [catch {tee -variable groute_text [list global_route -verbose -congestion_report_file $congestion_file]} message]
if {$overflow} {
  puts "Global route refused: $message"
  tee -variable groute_text [list global_route -verbose -allow_congestion -congestion_report_file $congestion_file]
}
lassign [congestion $congestion_file] edges excess
set router [router_overflow $groute_text]

# The repairs' incremental routes write the congestion file again, so the
# first route's is kept for the congestion map
set first_congestion $build_dir/groute_congestion_first.rpt
file delete $first_congestion
if {[file exists $congestion_file]} {
  file copy $congestion_file $first_congestion
}
set by_layer [join [lmap {layer total} $router {expr {$layer eq "Total" || $total == 0 ? [continue] : "$layer $total"}}] ", "]
puts $report [format "%-16s congested gcells %d, tracks over adjusted capacity %d, overflow %s, router overflow %d (%s)" \
  "global route" $edges $excess [expr {$overflow ? "yes" : "none"}] [dict get $router Total] \
  [expr {$by_layer eq "" ? "no layer" : $by_layer}]]

estimate_parasitics -global_routing
scene_slacks $report "global route"

# A global route with overflow or far from setup is not worth the detailed
# route: the stage stops with the global route saved for a look.
if {$overflow || [worst_slack -max -scene func_slow] < $groute_least_slack} {
  save_stage groute
  close $report
  error "global route not fit for detailed routing, see $build_dir/route_timing.rpt"
}

# Repair on the global routes
# The repairs from here on work to a slew limit below the SDC's.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $routed_max_slew [current_design]
}
set_mode func
global_route -start_incremental
repair_design -case_ports -slew_margin $repair_slew_margin -max_wire_length $repair_wire_length
repair_timing -setup -setup_margin $groute_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $groute_hold_margin
repair_design -case_ports -slew_margin $repair_slew_margin -max_wire_length $repair_wire_length
puts "Buffers and inverters that drove nothing, removed: [remove_unloaded_repeaters]"
puts "Added cells given the group of their place: [join_regions $netlist_cells]"
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
estimate_parasitics -global_routing
scene_slacks $report "global repair"
save_stage groute

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
add_supply_connections
check_placement -verbose
puts $report [format "%-16s %d nets" "antennas left" [check_antennas]]

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set route_args [list -droute_end_iter $droute_end_iter -droute_time_limit $droute_time_limit]
detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_args -verbose 1
set_extraction_rules_file $rcx_rules
cs::typical_scene
corner_parasitics
scene_slacks $report "detailed route"

# Limits on extracted wires
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $extracted_max_slew [current_design]
}
set_mode func

# Clock nets on extracted wires
# The clock and routed repairs extract by themselves, with one set of
# parasitics for every scene, so they get the slow corner's capacitance.
set repair_extraction [list -ext_model_file [scaled_rules [dict get $rc_corner_scale slow] $build_dir/rules_slow.rules]]
repair_clock_tree -max_slew $routed_clock_slew -rounds 3 -route_args $route_args -extract_args $repair_extraction
corner_parasitics
scene_slacks $report "clock repair"

# Places of every cell, so that the wires of the cells that legalization
# moves can be taken up and routed again
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Legal placement after an ECO, and the nets of every cell that moved or
# was sized routed again; global_route -start_incremental is open
proc route_again {before sized} {
  global netlist_cells max_displacement build_dir route_args
  puts "Added cells given the group of their place: [join_regions $netlist_cells]"
  detailed_placement -max_displacement $max_displacement
  set rerouted {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation] && $name ni $sized} {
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
  puts "Nets routed again: [dict size $rerouted]"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_drc.rpt {*}$route_args -verbose 1
}

# Clock drivers against sign-off's clock-slew limit, at the typical corner
# (flow/clock_sizing.tcl), before the repair on extracted wires, which then
# sees the clock arrivals that the sized buffers give
set before [cell_places]
global_route -start_incremental
set sized [cs::size $routed_clock_pin_slew 4]
puts "Clock buffers sized: [llength $sized]"
if {[llength $sized]} {
  route_again $before $sized
  corner_parasitics
} else {
  global_route -end_incremental
}
lassign [cs::worst] pin slew
puts $report [format "%-16s %d buffers, worst register clock pin %.3f ns typical at %s" "clock sizing" [llength $sized] $slew $pin]
scene_slacks $report "clock sizing"

# Repair on extracted wires
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args $repair_extraction \
  -design_args [list -case_ports -slew_margin $repair_slew_margin] -route_args $route_args

# Long wires over the slew limit
# Repair on routes sizes a driver but splits no wire, and a scan_en branch
# of 900 um stayed at 0.54 ns here and 0.62 ns at sign-off. Each load that
# still misses the limit gets a buffer of its own halfway from its driver,
# and the touched nets are routed again.
proc pin_place {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc split_slow_wires {} {
  global long_wire_buffer
  with_output_to_variable text { report_check_types -max_slew -violators -scene func_slow }
  set loads {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    } else {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
        lappend loads $load
      }
    }
  }
  set count 0
  foreach load [lsort -unique $loads] {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [pin_place $driver] x1 y1
    lassign [pin_place $load] x2 y2
    insert_buffer -load_pins $load -buffer_cell $long_wire_buffer \
      -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -buffer_name long_wire -net_name long_wire
    incr count
  }
  return $count
}

# Late registers of a near miss
# The repair on extracted wires can leave a few registers short of the
# routed margin on long paths across the die, where sizing no longer pays.
# Where such a register's own paths and its hold have room, its clock pin
# gets a pad buffer of its own, so that its clock comes later by about
# clock_pad_delay at the slow corner and clock_pad_delay_fast at the fast
# one. The setup room asked for covers the slow delay twice, since the
# register may also launch into another register that is delayed.
proc path_slack {args} {
  with_output_to_variable text { report_checks {*}$args -format end -digits 3 }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc delay_late_registers {} {
  global routed_setup_margin routed_hold_margin clock_pad_cell clock_pad_delay clock_pad_delay_fast
  with_output_to_variable text {
    report_checks -path_delay max -scenes func_slow -group_path_count 200 -format end -digits 3 \
      -slack_max $routed_setup_margin
  }
  set registers {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/D \(} $line -> register] && [llength [get_pins -quiet $register/CLK]]} {
      lappend registers $register
    }
  }
  set delayed 0
  foreach register [lsort -unique $registers] {
    set clock_pin [get_pins $register/CLK]
    set after [path_slack -path_delay max -from $clock_pin -scenes func_slow]
    set hold  [path_slack -path_delay min -to [get_pins $register/D] -scenes func_fast]
    set shift [path_slack -path_delay min -to [get_pins $register/SCD] -scenes shift_fast]
    set room [expr {$after ne "" && $after >= $routed_setup_margin + 2 * $clock_pad_delay &&
                    $hold ne "" && $hold >= $routed_hold_margin + $clock_pad_delay_fast &&
                    $shift ne "" && $shift >= $routed_hold_margin + $clock_pad_delay_fast}]
    puts [format "late register %s: after %s, hold %s, shift hold %s, %s" $register $after $hold $shift \
      [expr {$room ? "delayed" : "left"}]]
    if {$room} {
      insert_buffer -load_pins $clock_pin -buffer_cell $clock_pad_cell -location [pin_place $clock_pin] \
        -buffer_name late_clock -net_name late_clock
      incr delayed
    }
  }
  return $delayed
}

# Long wires, late registers, and clock pins that the repair on extracted
# wires took over the clock-slew bound again
corner_parasitics
set before [cell_places]
global_route -start_incremental
set split [split_slow_wires]
puts "Loads given a buffer of their own on long wires: $split"
set delayed [delay_late_registers]
puts "Late registers given a clock pad of their own: $delayed"
set resized [cs::size $routed_clock_pin_slew 4]
puts "Clock buffers sized after the repair: [llength $resized]"
if {$split || $delayed || [llength $resized]} {
  route_again $before $resized
} else {
  global_route -end_incremental
}
add_supply_connections

# Reset trees as built
source flow/reset_tree.tcl
rt::check route
save_stage routed

set violations 0
set handle [open $build_dir/route_drc.rpt r]
foreach line [split [read $handle] "\n"] {
  if {[string match "*violation type*" $line]} {
    incr violations
  }
}
close $handle
puts $report [format "%-16s %d" "router violations" $violations]
puts $report [format "%-16s %d nets" "antennas" [check_antennas -report_file $build_dir/route_antennas.rpt]]

# Timing on extracted wires
corner_parasitics
scene_slacks $report "routed repair"
lassign [cs::worst] pin slew
puts $report [format "%-16s %d buffers sized after the repair, worst register clock pin %.3f ns typical at %s" \
  "clock slew" [llength $resized] $slew $pin]
puts $report [format "%-16s %d registers given a clock pad" "late registers" $delayed]
close $report

set report $build_dir/route_timing.rpt
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -sort_by_slack -digits 3 -fields {slew capacitance fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
