# ------------------------------------------------------------------
# update_loop_slack.tcl
# Worst slack of the NCO update loop alone
# ------------------------------------------------------------------
# LAYOUT names a database (.odb) or a DEF; SPEF_SLOW and SPEF_FAST, if set,
# hold the parasitics of each corner, SPEF those of both, else wires are
# estimated from the placement. REPORT
# names the output, by default update_loop.rpt beside the layout. Set
# CLOCK_TREE_BUILT=1 on a layout with a clock tree, so that clocks are
# propagated and port budgets follow the tree.

source flow/settings.tcl
source flow/common.tcl

set layout $::env(LAYOUT)
set report [file join [file dirname $layout] update_loop.rpt]
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}

if {[file extension $layout] eq ".odb"} {
  read_db $layout
  load_libraries {slow fast}
} else {
  load_libraries {slow fast}
  load_design_views
  read_def $layout
}
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
load_constraints $func_sdc
limit_routing_layers

if {[info exists ::env(SPEF_SLOW)] && [info exists ::env(SPEF_FAST)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} elseif {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Registers of the loop
# The loop runs from the register file's write registers and entries through
# the read multiplexers and the adders of the update back into the write
# registers, so both ends lie in these two modules.
set loop_modules {u_nco_rf. u_nco_update.}
proc in_loop {name} {
  global loop_modules
  set name [string map {\\ {}} $name]
  foreach prefix $loop_modules {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}

set starts {}
foreach pin [all_registers -clock_pins] {
  if {[in_loop [get_full_name $pin]]} {
    lappend starts $pin
  }
}
# The loop closes at the register file's write registers and entries and at
# the code step's carry, so the other registers of the update (staged
# rates, Gold states) are no ends.
set ends {}
foreach pin [all_registers -data_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {([string match {u_nco_rf.*} $name] || [string match {u_nco_update.gold_step*} $name]) && [regexp {/D$} $name]} {
    lappend ends $pin
  }
}
if {![llength $starts] || ![llength $ends]} {
  error "no registers of the update loop under $loop_modules"
}

# Worst slack at each corner
set out [open $report w]
puts $out [format "%-8s %-6s %10s   %s" corner check slack endpoint]
set failed 0
set worst_paths {}
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $out [format "%-8s %-6s %10s   %s" $corner $check none "no timed path"]
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $out [format "%-8s %-6s %10.3f   %s" $corner $check $slack $endpoint]
    dict set worst_paths $corner $check $path
  }
}
puts $out ""
puts $out "[llength $starts] start and [llength $ends] end registers"

# Repair buffers on the worst setup paths
# Cells that the repairs add carry these name prefixes (scripts/cell_census.py).
set repair_prefixes {rebuffer load_slew fanout max_cap max_length split wire long_wire}
foreach corner {slow fast} {
  if {![dict exists $worst_paths $corner setup]} {
    continue
  }
  set found {}
  foreach pin [[[dict get $worst_paths $corner setup] path] pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    foreach prefix $repair_prefixes {
      if {[string match $prefix* $cell] && $cell ni $found} {
        lappend found $cell
      }
    }
  }
  puts $out [format "%-8s repair buffers on the worst setup path: %d %s" $corner [llength $found] [join $found " "]]
}
close $out

# Clock latency at both ends of the worst setup path
set early_derate 0.95
set late_derate  1.05
foreach corner {slow fast} {
  with_output_to_variable text {
    report_checks -from $starts -to $ends -path_delay max -scenes $corner -digits 3
  }
  set latencies [regexp -all -inline {(\d+\.\d+) +\d+\.\d+ +clock network delay} $text]
  if {[llength $latencies] != 4} {
    error "no launch and capture latency in the loop's $corner report"
  }
  set launch [lindex $latencies 1]
  set capture [lindex $latencies 3]
  if {![regexp {(-?\d+\.\d+) +\d+\.\d+ +clock reconvergence pessimism} $text -> credit]} {
    set credit 0.0
  }

  # The setup check takes the launch clock late and the capture clock
  # early; without the derates the two ends differ by the tree's skew alone.
  set skew [expr {$capture / $early_derate - $launch / $late_derate}]
  set out [open $report a]
  puts $out [format "%-8s launch latency %.3f ns, capture latency %.3f ns, pessimism credit %.3f ns, skew without derates %+.3f ns" \
    $corner $launch $capture $credit $skew]
  close $out
}

report_checks -from $starts -to $ends -path_delay max -scenes slow -digits 3 >> $report
report_checks -from $starts -to $ends -path_delay min -scenes fast -digits 3 >> $report

if {$failed} {
  error "the update loop has no timed path at some corner"
}
