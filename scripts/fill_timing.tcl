# ------------------------------------------------------------------
# fill_timing.tcl
# Worst endpoints with and without the GDS's metal fill
# ------------------------------------------------------------------
# LAYOUT names the final database, FILL_SHAPES the filler rectangles that
# scripts/fill_shapes.py read from the filled GDS, REPORT the output; a
# table of every endpoint compared goes beside it. The fill is extracted
# twice in the session's copy of the layout: as one grounded special net,
# which bounds its capacitance from above, and as one floating net for
# each filler, folded into the signal nets by scripts/fill_series.py.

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
foreach file [list $layout $fill_shapes] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}
set count       100
set scenes      {func_slow func_fast}
set fill_net    metal_fill
set fill_prefix metal_fill_

read_db $layout
set ::clock_tree_built 1
load_modes

# Total capacitance of each net in a SPEF of 1 PF units, by net name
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
      dict set names $key $name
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

# Ports and pins by name; a top-level port has no instance part
proc endpoints {names} {
  set objects {}
  foreach name $names {
    lappend objects {*}[expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  }
  return $objects
}

# Worst slack of each endpoint, worst first, among the given pins or of
# the whole scene
proc endpoint_slacks {scene side {pins {}}} {
  set options [list -path_delay $side -scenes $scene -endpoint_path_count 1 -group_path_count 100000 -sort_by_slack]
  if {[llength $pins]} {
    lappend options -to $pins
  }
  set slacks {}
  foreach end [find_timing_paths {*}$options] {
    set name [get_full_name [$end pin]]
    if {![dict exists $slacks $name]} {
      dict set slacks $name [expr {[$end slack] * 1e9}]
    }
  }
  return $slacks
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

# The chosen endpoints again; one table row each, one summary per check
proc compare_endpoints {view} {
  global scenes count chosen rows summary
  foreach scene $scenes {
    foreach {check side} {setup max hold min} {
      set reference [dict get $chosen $scene $check]
      set names [lrange [dict keys $reference] 0 [expr {$count - 1}]]
      set with [endpoint_slacks $scene $side [endpoints $names]]
      set changes {}
      foreach name $names {
        if {![dict exists $with $name]} {
          error "$check endpoint $name of $scene has no path with $view fill"
        }
        set change [expr {[dict get $with $name] - [dict get $reference $name]}]
        lappend changes $change
        lappend rows [list $view $scene $check $name [format %.4f [dict get $reference $name]] \
          [format %.4f [dict get $with $name]] [format %.4f $change]]
      }
      set worst [lindex $names 0]
      set largest [lindex [lsort -real -increasing $changes] 0]
      set largest_at [lindex $names [lsearch -exact -real $changes $largest]]
      set mean [expr {[::tcl::mathop::+ {*}$changes] / [llength $changes]}]
      set scene_worst [lindex [dict values [endpoint_slacks $scene $side]] 0]
      dict set summary $view $scene $check [list [llength $names] $worst [dict get $reference $worst] \
        [dict get $with $worst] $mean $largest $largest_at $scene_worst]
    }
  }
}

# ------------------------------------------------------------------
# Without fill
# ------------------------------------------------------------------

set bare [read_corner_parasitics [nominal_extraction bare]]
set chosen {}
foreach scene $scenes {
  foreach {check side} {setup max hold min} {
    set worst [endpoint_slacks $scene $side]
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
set change(grounded) [capacitance_change grounded [read_corner_parasitics [nominal_extraction grounded]]]
compare_endpoints grounded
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
set change(floating) [capacitance_change floating [read_corner_parasitics $series]]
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
