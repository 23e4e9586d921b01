# ------------------------------------------------------------------
# fill_timing.tcl
# Endpoint slack with and without the GDS's metal fill
# ------------------------------------------------------------------
# LAYOUT names the final database, FILL_SHAPES the filler rectangles that
# scripts/fill_shapes.py read from the filled GDS, REPORT the output; a
# table of every endpoint compared and one of every net's capacitance go
# beside it. The fill is extracted twice in the session's copy of the
# layout: as one grounded special net, which bounds its capacitance from
# above, and as one floating net for each filler, folded into the signal
# nets by scripts/fill_series.py.

source flow/settings.tcl
source flow/common.tcl
source flow/modes.tcl

foreach name {LAYOUT FILL_SHAPES REPORT PYTHON_EXE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set layout      $::env(LAYOUT)
set fill_shapes $::env(FILL_SHAPES)
set report      $::env(REPORT)
set table       [file rootname $report].tsv
set net_table   [file rootname $report]_nets.tsv
foreach file [list $layout $fill_shapes] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}
set count       100
set scenes      {func_slow func_fast}
set fill_net    metal_fill
set fill_prefix metal_fill_

# Fill allowance within routed_setup_margin (0.05 ns and 0.50 ns for the
# fill) and the setup target with grounded fill; the step fails where the
# measurement misses either
set setup_target   0.05
set fill_allowance [expr {$routed_setup_margin - $setup_target}]
set trace_count    5

read_db $layout
set ::clock_tree_built 1
load_modes

# Total capacitance of each net in a SPEF of 1 PF units, by net name
# without the SPEF's escapes, as the timer names it
proc spef_totals {file} {
  set handle [open $file r]
  set names {}
  set totals {}
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> key value]} {
      dict set totals [expr {[dict exists $names $key] ? [dict get $names $key] : $key}] $value
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key [string map {\\ ""} $name]
    }
  }
  close $handle
  if {![dict size $totals]} {
    error "no net capacitance in $file"
  }
  return $totals
}

# Extraction with the flow's rules into a SPEF of nominal capacitance
proc nominal_extraction {label args} {
  global build_dir rcx_rules
  extract_parasitics -ext_model_file $rcx_rules {*}$args
  set nominal $build_dir/fill_timing_$label.spef
  write_spef $nominal
  return $nominal
}

# The same scaled to each corner as the flow does, read into its scene;
# returns the nominal capacitance of each net
proc read_corner_parasitics {nominal} {
  global rc_corner_scale
  foreach {corner factor} $rc_corner_scale {
    set spef [file rootname $nominal]_$corner.spef
    scale_spef_capacitance $nominal $spef $factor
    read_spef -corner func_$corner $spef
    file delete $spef
  }
  set totals [spef_totals $nominal]
  file delete $nominal
  return $totals
}

# Port or pin by name; a top-level port has no instance part
proc endpoint {name} {
  return [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
}

# Every timed endpoint of a check, worst first: slack, arrival at the
# launching output, data arrival, capture clock arrival (ns) and the
# startpoint. The path limit lies above the design's endpoint count, so
# no group can be cut short.
proc endpoint_times {scene side} {
  set limit [expr {[sta::endpoint_count] + 1}]
  set ends [find_timing_paths -path_delay $side -scenes $scene -endpoint_path_count 1 \
    -group_path_count $limit -sort_by_slack]
  set groups {}
  set times {}
  foreach end $ends {
    dict incr groups [$end path_group_name]
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {[dict exists $times $name] && [lindex [dict get $times $name] 0] <= $slack} {
      continue
    }
    set start [[$end path] start_path]
    dict set times $name [list $slack [expr {[$start arrival] * 1e9}] \
      [expr {[$end data_arrival_time] * 1e9}] [expr {[$end target_clk_arrival] * 1e9}] \
      [get_full_name [$start pin]]]
  }
  dict for {group number} $groups {
    if {$number >= $limit} {
      error "$scene $side: path group $group reached the path limit of $limit"
    }
  }
  if {![dict size $times]} {
    error "$scene has no timed $side endpoint"
  }
  return [lsort -stride 2 -real -index {1 0} $times]
}

# Capacitance against the bare extraction: totals, nets that gained or
# lost, and the net that gained most
proc capacitance_change {view totals} {
  global bare
  set gained 0
  set lost 0
  set sum_bare 0.0
  set sum_view 0.0
  set largest_net ""
  set largest_gain 0.0
  dict for {name value} $bare {
    if {![dict exists $totals $name]} {
      error "net $name is missing from the extraction with $view fill"
    }
    set gain [expr {[dict get $totals $name] - $value}]
    set sum_bare [expr {$sum_bare + $value}]
    set sum_view [expr {$sum_view + [dict get $totals $name]}]
    if {$gain > 1e-6} {
      incr gained
    } elseif {$gain < -1e-6} {
      incr lost
    }
    if {$gain > $largest_gain} {
      set largest_gain $gain
      set largest_net $name
    }
  }
  if {!$gained || $sum_view <= $sum_bare} {
    error "the extraction did not change with $view fill: $gained nets gained, total\
      [format %.3f $sum_bare] pF without and [format %.3f $sum_view] pF with"
  }
  return [list $gained $lost $sum_bare $sum_view $largest_gain $largest_net]
}

# Every endpoint again; one table row each, the summary of the worst
# endpoints and that of all of them for each check
proc compare_endpoints {view} {
  global scenes count chosen timed rows summary totals_of fill_allowance
  foreach scene $scenes {
    foreach {check side} {setup max hold min} {
      set reference [dict get $chosen $scene $check]
      set with [endpoint_times $scene $side]
      if {[dict size $with] < [dict size $reference]} {
        error "$scene $check: [dict size $with] endpoints with $view fill, [dict size $reference] without"
      }
      set scene_without [lindex [dict get $reference [lindex [dict keys $reference] 0]] 0]
      set scene_with [lindex [dict get $with [lindex [dict keys $with] 0]] 0]
      set changes {}
      set within 0
      set largest_within ""
      set largest_within_at ""
      dict for {name values} $reference {
        if {![dict exists $with $name]} {
          error "$check endpoint $name of $scene has no path with $view fill"
        }
        set without [lindex $values 0]
        set slack [lindex [dict get $with $name] 0]
        set change [expr {$slack - $without}]
        lappend changes $change
        lappend rows [list $view $scene $check $name [format %.4f $without] [format %.4f $slack] [format %.4f $change]]
        if {$without <= $scene_without + $fill_allowance} {
          incr within
          if {$largest_within eq "" || $change < $largest_within} {
            set largest_within $change
            set largest_within_at $name
          }
        }
      }
      dict set timed $view $scene $check $with

      # Worst endpoints
      set names [lrange [dict keys $reference] 0 [expr {$count - 1}]]
      set worst_changes [lrange $changes 0 [expr {$count - 1}]]
      set worst [lindex $names 0]
      set largest [lindex [lsort -real -increasing $worst_changes] 0]
      set largest_at [lindex $names [lsearch -exact -real $worst_changes $largest]]
      set mean [expr {[::tcl::mathop::+ {*}$worst_changes] / [llength $worst_changes]}]
      dict set summary $view $scene $check [list [llength $names] $worst [lindex [dict get $reference $worst] 0] \
        [lindex [dict get $with $worst] 0] $mean $largest $largest_at $scene_with]

      # All endpoints
      set largest_all [lindex [lsort -real -increasing $changes] 0]
      set largest_all_at [lindex [dict keys $reference] [lsearch -exact -real $changes $largest_all]]
      set mean_all [expr {[::tcl::mathop::+ {*}$changes] / [llength $changes]}]
      dict set totals_of $view $scene $check [list [llength $changes] [dict size $with] $within $mean_all \
        $largest_all $largest_within $scene_without $scene_with $largest_all_at $largest_within_at]
    }
  }
}

# Parts of the setup change of the endpoints that lost most, and the nets
# of their paths that gained most capacitance with the fill
proc trace_paths {view scene totals} {
  global bare chosen timed trace_count rc_corner_scale
  set factor [dict get $rc_corner_scale [lindex [split $scene _] end]]
  set reference [dict get $chosen $scene setup]
  set with [dict get $timed $view $scene setup]
  set changes {}
  dict for {name values} $reference {
    lappend changes [list $name [expr {[lindex [dict get $with $name] 0] - [lindex $values 0]}]]
  }
  set traced {}
  foreach item [lrange [lsort -real -increasing -index 1 $changes] 0 [expr {$trace_count - 1}]] {
    lassign $item name change
    lassign [dict get $reference $name] slack launch data capture start
    lassign [dict get $with $name] slack_with launch_with data_with capture_with start_with
    set launch_change [expr {$launch_with - $launch}]
    set data_change [expr {($data_with - $launch_with) - ($data - $launch)}]
    set capture_change [expr {$capture_with - $capture}]
    set other [expr {$change - ($capture_change - $launch_change - $data_change)}]

    # Nets of the data path, the launch clock path and the capture clock
    # path; a net of both clock paths is common to them
    set end [lindex [find_timing_paths -path_delay max -scenes $scene -to [endpoint $name] \
      -endpoint_path_count 1 -group_path_count 1 -sort_by_slack] 0]
    set pins [[$end path] pins]
    set split [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start_with]
    if {$split < 0} {
      error "the setup path to $name does not pass its startpoint $start_with"
    }
    set capture_pins {}
    if {[$end target_clk_path] ne "NULL"} {
      set capture_pins [[$end target_clk_path] pins]
    }
    set parts [dict create data [lrange $pins 0 $split] launch [lrange $pins [expr {$split + 1}] end] \
      capture $capture_pins]
    set part_nets {}
    dict for {part part_pins} $parts {
      set names {}
      foreach pin $part_pins {
        if {[$pin net] ne "NULL"} {
          lappend names [get_full_name [$pin net]]
        }
      }
      dict set part_nets $part [lsort -unique $names]
    }
    set nets {}
    dict for {part part_names} $part_nets {
      foreach net_name $part_names {
        if {[dict exists $nets $net_name]} {
          continue
        }
        if {![dict exists $bare $net_name]} {
          error "net $net_name of the path to $name is not in the extraction"
        }
        set net_part $part
        if {$part ne "data" && $net_name in [dict get $part_nets launch] && $net_name in [dict get $part_nets capture]} {
          set net_part common
        }
        set gain [expr {([dict get $totals $net_name] - [dict get $bare $net_name]) * $factor * 1000.0}]
        set net [get_nets $net_name]
        set driver port
        foreach net_pin [get_pins -quiet -of_objects $net] {
          if {[$net_pin is_driver]} {
            set driver [get_property [get_property $net_pin instance] ref_name]
          }
        }
        set wire [[sta::sta_to_db_net $net] getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
        dict set nets $net_name [list $net_name $net_part $gain $driver $length]
      }
    }
    set top {}
    foreach part {launch data capture common} {
      set members [lsearch -all -inline -exact -index 1 [dict values $nets] $part]
      if {[llength $members]} {
        set sum [::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]
        lappend top [list $part $sum {*}[lindex [lsort -real -decreasing -index 2 $members] 0]]
      }
    }
    lappend traced [list $name $change $launch_change $data_change $capture_change $other \
      [expr {$start_with ne $start}] $top]
  }
  return $traced
}

# ------------------------------------------------------------------
# Without fill
# ------------------------------------------------------------------

set bare [read_corner_parasitics [nominal_extraction bare]]
set chosen {}
foreach scene $scenes {
  foreach {check side} {setup max hold min} {
    set worst [endpoint_times $scene $side]
    if {[dict size $worst] < $count} {
      error "$scene has fewer than $count $check endpoints"
    }
    dict set chosen $scene $check $worst
  }
}

# ------------------------------------------------------------------
# Filler shapes
# ------------------------------------------------------------------

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set die     [$block getDieArea]
set shapes  {}
set added   {}
set outside 0
set handle  [open $fill_shapes r]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) (\d+)$} $line -> name x1 y1 x2 y2 filler]} {
    error "unparsed line in $fill_shapes: $line"
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "$name in $fill_shapes is no metal layer of the technology"
  }
  set box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  lassign $box left bottom right top
  if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax]} {
    incr outside
  }
  lappend shapes [list $filler $layer {*}$box]
  dict incr added $name
}
close $handle
if {![llength $shapes]} {
  error "no filler shape was read from $fill_shapes"
}
if {$outside} {
  error "$outside filler shapes of $fill_shapes lie outside the die"
}

# ------------------------------------------------------------------
# Fill as one grounded special net
# ------------------------------------------------------------------

set net  [odb::dbNet_create $block $fill_net]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]
foreach shape $shapes {
  odb::dbSBox_create $wire {*}[lrange $shape 1 end] STRIPE
}
if {[llength [$wire getWires]] != [llength $shapes]} {
  error "the fill net holds [llength [$wire getWires]] shapes, not the [llength $shapes] read"
}

set rows {}
set summary {}
set totals_of {}
set timed {}
set totals(grounded) [read_corner_parasitics [nominal_extraction grounded]]
set change(grounded) [capacitance_change grounded $totals(grounded)]
compare_endpoints grounded
set traced [trace_paths grounded func_slow $totals(grounded)]
odb::dbNet_destroy $net

# ------------------------------------------------------------------
# Fill as floating nets, one to each filler
# ------------------------------------------------------------------
# The extraction skips a net without terminals, so each filler net gets a
# port with a pin on its first rectangle. The timer never sees them: the
# nets go again before the parasitics are read.

set port_count [llength [$block getBTerms]]
set encoder [odb::dbWireEncoder]
set current ""
set fill_nets {}
foreach shape $shapes {
  lassign $shape filler layer left bottom right top
  if {$filler ne $current} {
    if {$current ne ""} {
      $encoder end
    }
    set current $filler
    set net [odb::dbNet_create $block $fill_prefix$filler]
    set pin [odb::dbBPin_create [odb::dbBTerm_create $net $fill_prefix$filler]]
    odb::dbBox_create $pin $layer $left $bottom $right $top
    $pin setPlacementStatus PLACED
    lappend fill_nets $net
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $left $bottom
    set origin [list $left $bottom]
  }
  lassign $origin x y
  $encoder addRect [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$top - $y}]
}
$encoder end

set floating [nominal_extraction floating]
foreach net $fill_nets {
  odb::dbNet_destroy $net
}
if {[llength [$block getBTerms]] != $port_count} {
  error "the filler ports were not all removed"
}
set series $build_dir/fill_timing_series.spef
set folding [exec $::env(PYTHON_EXE) scripts/fill_series.py $fill_prefix $floating $series 2>@ stderr]
puts $folding
file delete $floating
if {![regexp {(\d+) fillers, (\d+) couplings} $folding -> filler_count coupling_count] || !$coupling_count} {
  error "no coupling of a signal net to a filler: $folding"
}
set totals(floating) [read_corner_parasitics $series]
set change(floating) [capacitance_change floating $totals(floating)]
compare_endpoints floating

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set handle [open $table w]
puts $handle [join {fill scene check endpoint without with change} "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle

set slow_scale [dict get $rc_corner_scale slow]
set handle [open $net_table w]
puts $handle [join {net without_fF grounded_fF floating_fF} "\t"]
dict for {name value} $bare {
  set line [list $name]
  foreach total [list $value [dict get $totals(grounded) $name] [dict get $totals(floating) $name]] {
    lappend line [format %.3f [expr {$total * $slow_scale * 1000.0}]]
  }
  puts $handle [join $line "\t"]
}
close $handle

set views {
  grounded "one grounded special net, an upper bound"
  floating "a floating net to each filler, in series to ground"
}
set handle [open $report w]
puts $handle "Metal fill and timing, functional mode"
puts $handle ""
puts $handle [format "%-14s %s" layout $layout]
puts $handle [format "%-14s %s" "fill shapes" $fill_shapes]
puts $handle [format "%-14s %s" rules $rcx_rules]
puts $handle [format "%-14s %s" rectangles [join [lmap {name number} $added {format "%s %d" $name $number}] ", "]]
puts $handle [format "%-14s %d" nets [dict size $bare]]
puts $handle [format "%-14s %d signal-to-filler couplings to %d fillers" couplings $coupling_count $filler_count]
dict for {view text} $views {
  puts $handle [format "%-14s %s" $view $text]
}
puts $handle [format "%-14s %.2f ns of the routed setup margin" allowance $fill_allowance]
puts $handle ""
puts $handle "Capacitance of all nets at each corner's scaling"
puts $handle [format "%-9s %-6s %5s %6s %11s %11s %10s %7s %11s  %s" fill corner scale gained without_pF with_pF \
  added_pF added_% largest_fF "net of the largest"]
dict for {view text} $views {
  lassign $change($view) gained lost sum_bare sum_view largest_gain largest_net
  foreach {corner factor} $rc_corner_scale {
    puts $handle [format "%-9s %-6s %5.2f %6d %11.3f %11.3f %10.3f %7.2f %11.2f  %s" $view $corner $factor $gained \
      [expr {$sum_bare * $factor}] [expr {$sum_view * $factor}] [expr {($sum_view - $sum_bare) * $factor}] \
      [expr {100.0 * ($sum_view - $sum_bare) / $sum_bare}] [expr {$largest_gain * $factor * 1000.0}] $largest_net]
  }
}
puts $handle ""
puts $handle "Slack (ns) of the $count worst endpoints of each check without fill, the same endpoints with fill"
puts $handle [format "%-9s %-10s %-6s %9s %9s %9s %9s %9s %9s  %s" fill scene check endpoints without with mean \
  largest scene_with "worst endpoint, then that of the largest change"]
dict for {view scenes_of} $summary {
  dict for {scene checks} $scenes_of {
    dict for {check values} $checks {
      lassign $values number worst without with mean largest largest_at scene_worst
      puts $handle [format "%-9s %-10s %-6s %9d %9.4f %9.4f %9.4f %9.4f %9.4f  %s" $view $scene $check $number \
        $without $with $mean $largest $scene_worst $worst]
      puts $handle [format "%-9s %-10s %-6s %9s %9s %9s %9s %9s %9s  %s" "" "" "" "" "" "" "" "" "" $largest_at]
    }
  }
}
puts $handle ""
puts $handle "without: slack of the worst endpoint without fill; with: the same endpoint with fill; mean and"
puts $handle "largest: change of slack over the endpoints; scene_with: worst slack of the scene with fill"

puts $handle ""
puts $handle "Slack (ns) of every timed endpoint of each check, without fill and with fill"
puts $handle [format "%-9s %-10s %-6s %9s %9s %9s %9s %9s %9s %9s %9s  %s" fill scene check endpoints with_fill \
  within mean largest largest_in without scene_with "endpoint of the largest change, then that within the allowance"]
dict for {view scenes_of} $totals_of {
  dict for {scene checks} $scenes_of {
    dict for {check values} $checks {
      lassign $values number number_with within mean largest largest_within without with largest_at within_at
      puts $handle [format "%-9s %-10s %-6s %9d %9d %9d %9.4f %9.4f %9.4f %9.4f %9.4f  %s" $view $scene $check \
        $number $number_with $within $mean $largest $largest_within $without $with $largest_at]
      puts $handle [format "%-9s %-10s %-6s %9s %9s %9s %9s %9s %9s %9s %9s  %s" "" "" "" "" "" "" "" "" "" "" "" $within_at]
    }
  }
}
puts $handle ""
puts $handle "endpoints: endpoints without fill, all compared; with_fill: endpoints found with fill; within: those"
puts $handle "whose slack without fill lies within the allowance of the worst; mean, largest and largest_in: change"
puts $handle "of slack over all of them and over those within; without, scene_with: worst slack of the scene"

# Setup target
# Every endpoint is compared, so the largest setup change is the fill
# allowance that the routed setup margin needs.
lassign [dict get $totals_of grounded func_slow setup] number number_with within mean largest
set scene_with [lindex [dict get $totals_of grounded func_slow setup] 7]
set needed [expr {ceil(max(0.0, -$largest) * 100.0 - 1e-6) / 100.0}]
puts $handle ""
puts $handle "Setup at the slow corner with grounded fill, over all $number endpoints"
puts $handle [format "%-22s %9.4f ns, target at least %.2f ns, %s" "worst slack" $scene_with $setup_target \
  [expr {$scene_with >= $setup_target ? "met" : "missed"}]]
puts $handle [format "%-22s %9.4f ns" "largest change" [expr {-$largest}]]
puts $handle [format "%-22s %9.2f ns, %.2f ns kept, %s" "allowance needed" $needed $fill_allowance \
  [expr {$needed <= $fill_allowance ? "covered" : "not covered"}]]

puts $handle ""
puts $handle "Setup paths of the $trace_count largest changes with grounded fill, func_slow: change of slack and of"
puts $handle "its parts (ns), then for each part of the path the capacitance that its nets gained (fF, slow"
puts $handle "corner) and the net that gained most"
puts $handle [format "%-9s %9s %9s %9s %9s %9s  %s" "" change launch data capture other endpoint]
foreach item $traced {
  lassign $item name setup_change launch_change data_change capture_change other moved top
  puts $handle [format "%-9s %9.4f %9.4f %9.4f %9.4f %9.4f  %s%s" "" $setup_change $launch_change $data_change \
    $capture_change $other $name [expr {$moved ? " (other startpoint with fill)" : ""}]]
  foreach entry $top {
    lassign $entry part sum net_name - gain driver length
    puts $handle [format "%-9s %9s %9.2f %9.2f %9.1f %-16s  %s" "" $part $sum $gain $length $driver $net_name]
  }
}
puts $handle ""
puts $handle "launch: change of the arrival at the launching register's output, its clock path included; data:"
puts $handle "from there to the endpoint; capture: of the capture clock arrival; other: setup time and clock"
puts $handle "reconvergence; change = capture - launch - data + other. Part lines: the part's nets in all, the"
puts $handle "net of the largest gain, its routed length (um), driver and name; common: nets of both clock paths."
close $handle

# Slack with fill
# The target is met only where every check stays positive with the fill
# at its upper bound.
set negative {}
dict for {scene checks} [dict get $summary grounded] {
  dict for {check values} $checks {
    set scene_worst [lindex $values 7]
    if {$scene_worst < 0.0} {
      lappend negative [format "%s %s %.4f" $scene $check $scene_worst]
    }
  }
}
if {[llength $negative]} {
  error "slack with grounded fill is negative: [join $negative {, }]"
}

# Setup target and allowance
if {$scene_with < $setup_target} {
  error "worst setup with grounded fill [format %.4f $scene_with] ns is under the target of $setup_target ns"
}
if {$needed > $fill_allowance} {
  error "fill takes up to [format %.4f [expr {-$largest}]] ns from a setup endpoint, more than the allowance of\
    [format %.2f $fill_allowance] ns in the routed setup margin"
}
