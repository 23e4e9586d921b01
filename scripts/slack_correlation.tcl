# ------------------------------------------------------------------
# slack_correlation.tcl
# Endpoint slacks, flow parasitics against sign-off's
# ------------------------------------------------------------------
# LAYOUT names the final database, SIGNOFF_SPEF the parasitics folder of a
# sign-off run, TABLE the output. RC_VIEW is corner for the flow's
# parasitics of each corner, single for one extraction in every scene,
# estimate for the estimates of a new global route.

source flow/settings.tcl
source flow/common.tcl
source flow/modes.tcl

set layout     $::env(LAYOUT)
set spef_dir   $::env(SIGNOFF_SPEF)
set table      $::env(TABLE)
set rc_view    $::env(RC_VIEW)
set count      100
set scenes     {func_slow func_fast shift_slow shift_fast}
set spef_files [list slow $spef_dir/slow_1p08V_125C.spef fast $spef_dir/fast_1p32V_m40C.spef]

foreach file [concat $layout [dict values $spef_files]] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
if {$rc_view ni {corner single estimate}} {
  error "RC_VIEW must be corner, single or estimate, not $rc_view"
}

read_db $layout
set ::clock_tree_built 1
load_modes

proc signoff_parasitics {} {
  global spef_files
  dict for {corner file} $spef_files {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $file
    }
  }
}

proc flow_parasitics {} {
  global rc_view rcx_rules build_dir route_adjustments
  if {$rc_view eq "corner"} {
    corner_parasitics
  } elseif {$rc_view eq "estimate"} {
    limit_routing_layers
    foreach {layers adjustment} $route_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $build_dir/parasitics_single.spef
    read_spef $build_dir/parasitics_single.spef
    file delete $build_dir/parasitics_single.spef
  }
}

# Ports and pins by name; a top-level port has no instance part
proc endpoints {names} {
  set objects {}
  foreach name $names {
    lappend objects {*}[expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  }
  return $objects
}

# Drivers that sign-off's files leave without parasitics
# A net that a file lacks keeps what was read before, so every driver of a
# load must be in the files; the unread input ports have none.
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no count of partly annotated drivers in the annotation report"
  }
  if {$partial} {
    error "$partial drivers are only partly in the sign-off parasitics"
  }
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects [endpoints [list $name]]] -filter "direction==input"]
    if {[llength $loads]} {
      error "$name drives [llength $loads] loads and has no sign-off parasitics"
    }
  }
}

# Worst slack of each endpoint among the given pins, or of the whole scene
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

# Pins nearest their slew limit at the slow corner
proc slew_pins {count} {
  with_output_to_variable text {
    report_check_types -max_slew -scenes func_slow -max_count $count -digits 4 -no_line_splits
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line -> name slew]} {
      lappend pins $name
    }
  }
  return $pins
}

proc pin_slews {pins} {
  set slews {}
  foreach name $pins {
    dict set slews $name [get_property [get_pins $name] slew_max]
  }
  return $slews
}

# ------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------

signoff_parasitics
check_annotation
set chosen {}
foreach scene $scenes {
  foreach {check side} {setup max hold min} {
    set worst [lrange [endpoint_slacks $scene $side] 0 [expr {2 * $count - 1}]]
    dict set chosen $scene $check [dict create {*}$worst]
  }
}
set slew_list [slew_pins $count]
if {![llength $slew_list]} {
  error "no slew check was reported"
}
set signoff_slews [pin_slews $slew_list]

# ------------------------------------------------------------------
# Flow parasitics
# ------------------------------------------------------------------

flow_parasitics
set rows {}
foreach scene $scenes {
  foreach {check side} {setup max hold min} {
    set reference [dict get $chosen $scene $check]
    set names [lrange [dict keys $reference] 0 [expr {$count - 1}]]
    set flow [endpoint_slacks $scene $side [endpoints $names]]
    foreach name $names {
      set value [expr {[dict exists $flow $name] ? [format %.4f [dict get $flow $name]] : "none"}]
      lappend rows [list $check $scene $name [format %.4f [dict get $reference $name]] $value]
    }
  }
}
set flow_slews [pin_slews $slew_list]
foreach name $slew_list {
  lappend rows [list slew func_slow $name [format %.4f [dict get $signoff_slews $name]] [format %.4f [dict get $flow_slews $name]]]
}

set handle [open $table w]
puts $handle [join {check scene endpoint signoff flow} "\t"]
foreach row $rows {
  puts $handle [join $row "\t"]
}
close $handle

# ------------------------------------------------------------------
# Paths of the largest differences, in both views
# ------------------------------------------------------------------

set largest {}
foreach row $rows {
  lassign $row check scene name reference value
  if {$check eq "slew" || $value eq "none"} {
    continue
  }
  set difference [expr {abs($value - $reference)}]
  if {![dict exists $largest $check,$scene] || $difference > [lindex [dict get $largest $check,$scene] 0]} {
    dict set largest $check,$scene [list $difference $check $scene $name]
  }
}
set largest [dict values $largest]
set paths [file rootname $table]_paths.rpt
file delete $paths
foreach view {flow signoff} {
  if {$view eq "signoff"} {
    signoff_parasitics
  }
  foreach entry $largest {
    lassign $entry difference check scene name
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set handle [open $paths a]
    puts $handle "\n$view parasitics, $check at $scene, $name"
    close $handle
    report_checks -path_delay $side -scenes $scene -to [endpoints [list $name]] -fields {capacitance slew} -digits 4 >> $paths
  }
}
