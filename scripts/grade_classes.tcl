# ------------------------------------------------------------------
# grade_classes.tcl
# Worst slack of each path class of the speed grade
# ------------------------------------------------------------------
# LAYOUT names the routed database (.odb) or DEF, SPEF the parasitics that
# sign-off extracted for CORNER (slow or fast), REPORT the output. Each
# class is timed over all its endpoints in the functional mode; a path can
# fall in several classes.

source flow/settings.tcl
source flow/common.tcl

foreach name {LAYOUT SPEF CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set layout $::env(LAYOUT)
set spef   $::env(SPEF)
set corner $::env(CORNER)
set mode   func
foreach file [list $layout $spef constraints/$mode.sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}
if {$corner ni {slow fast}} {
  error "corner $corner is neither slow nor fast"
}

# Session as sign-off loads it
source scripts/signoff_session.tcl

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != 6} {
  error "[llength $srams] SRAMs found, not 6"
}
set registers [all_registers -cells]

proc cells {args} {
  set found [get_cells $args]
  if {![llength $found]} {
    error "no cell matches $args"
  }
  return $found
}

proc pins {pattern} {
  set found [get_pins -filter "direction == input" $pattern]
  if {![llength $found]} {
    error "no pin matches $args"
  }
  return $found
}

# Name, then the options of the path search
set classes [list \
  "SRAM read"              [list -from $srams] \
  "SRAM inputs"            [list -to $srams] \
  "update loop"            [list -from [cells u_nco_rf.* u_nco_update.*] -to [cells u_nco_rf.* u_nco_update.*]] \
  "dump peak search"       [list -to [cells u_dump_path.gen_half_peak*]] \
  "dump path, other"       [list -from [cells u_dump_path.*] -to [cells u_dump_path.gen_ram* u_dump_path.held*]] \
  "sample broadcast"       [list -from [cells u_sample_bcast.*]] \
  "into the broadcast"     [list -to [cells u_sample_bcast.*]] \
  "lanes"                  [list -from [cells gen_lane*] -to [cells gen_lane*]] \
  "clock gate enables"     [list -to [pins */GATE]] \
  "reset trees"            [list -path_group asynchronous] \
  "host interface"         [list -from [cells u_host_if.*]] \
  "into the host interface" [list -to [cells u_host_if.*]] \
  "input ports"            [list -from [all_inputs]] \
  "output ports"           [list -to [all_outputs]] \
  "all paths"              {} \
]

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set out [open $::env(REPORT) w]
puts $out "Path classes of the speed grade, mode $mode, corner $corner"
puts $out "Layout     $layout"
puts $out "Parasitics $spef"
puts $out "Clock clk  [get_property [get_clocks clk] period] ns"
puts $out ""
puts $out [format "%-24s %-5s %8s %8s %8s %8s %8s  %s" class check slack start capture path below startpoint]
set margin $::routed_setup_margin
puts $out [format "%-24s %-5s %8s %8s %8s %8s %8s  %s" "" "" ns ns ns ns $margin endpoint]

foreach {name options} $classes {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "class $name has no $check path at corner $corner"
    }
    set worst [lindex $ends 0]
    set below 0
    foreach end $ends {
      if {[$end slack] * 1e9 < $margin} {
        incr below
      }
    }
    set start_path [[$worst path] start_path]
    set start [get_full_name [$start_path pin]]
    set launch [expr {[$start_path arrival] * 1e9}]
    set capture [expr {[$worst target_clk_delay] * 1e9}]
    set data [expr {[$worst data_arrival_time] * 1e9 - $launch}]
    puts $out [format "%-24s %-5s %8.3f %8.3f %8.3f %8.3f %8d  %s" $name $check [expr {[$worst slack] * 1e9}] \
      $launch $capture $data [expr {$side eq "max" ? $below : 0}] $start]
    puts $out [format "%-24s %-5s %8s %8s %8s %8s %8s  %s" "" "" "" "" "" "" "" [get_full_name [$worst pin]]]
  }
}
puts $out ""

# Clock arrivals
set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {![llength $arrivals]} {
  error "no register clock pin of clk"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $out [format "Register clock pins of clk: %d, arrival mean %.3f ns, least %.3f ns, most %.3f ns" \
  [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end]]
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/A_CLK]
  puts $out [format "  %-40s A_CLK %.3f ns" [get_full_name $sram] [get_property $pin arrival_max_rise]]
}
puts $out ""
puts $out "start: arrival at the worst path's startpoint (launch latency and clock to output); capture:"
puts $out "capture clock latency; path: arrival at the endpoint less start; below: endpoints of the class"
puts $out "under the routed setup margin"
close $out
