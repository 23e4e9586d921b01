# ------------------------------------------------------------------
# path_classes.tcl
# Classes of the worst sign-off endpoints
# ------------------------------------------------------------------
# LAYOUT names the routed database (.odb) or DEF, SPEF the parasitics that
# sign-off extracted for CORNER (slow or fast), MODE the constraints (func
# or shift) and REPORT the output.

source flow/settings.tcl
source flow/common.tcl

# The layout tool starts with no package path, so the system shell's is
# taken for tcllib's JSON reader.
if {[catch {package require json}]} {
  lappend auto_path {*}[exec tclsh << {puts $auto_path}]
  package require json
}

foreach name {LAYOUT SPEF CORNER MODE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set layout $::env(LAYOUT)
set spef   $::env(SPEF)
set corner $::env(CORNER)
set mode   $::env(MODE)
foreach file [list $layout $spef constraints/$mode.sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}
if {$corner ni {slow fast}} {
  error "corner $corner is neither slow nor fast"
}
set endpoint_count 50

# Session as sign-off loads it
source scripts/signoff_session.tcl

# ------------------------------------------------------------------
# Names and path figures
# ------------------------------------------------------------------

# Group of a pin: its register with the bit indices and the synthesis
# suffix taken off, an SRAM's or a gate's pin bus, or a port's bus
proc pin_group {pin} {
  set pin [string map {\\ {}} $pin]
  if {![regexp {^(.*)/([^/]+)$} $pin -> instance port]} {
    regsub {(\[\d+\])+$} $pin {} bus
    return $bus
  }
  regsub {\$_.*$} $instance {} register
  if {$register ne $instance} {
    regsub {(\[\d+\])+$} $register {} register
    return $register
  }
  regsub {(\[\d+\])+$} $port {} bus
  return $instance/$bus
}

proc is_repeater {cell} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $cell]
}

proc is_macro {cell} {
  global sram_master
  return [string equal $cell $sram_master]
}

proc point_value {point key} {
  if {[dict exists $point $key]} {
    return [dict get $point $key]
  }
  return [expr {$key in {source_clock_path target_clock_path} ? {} : 0.0}]
}

# Clock latency along a clock path, its last arrival less its first
proc latency {points} {
  if {![llength $points]} {
    return 0.0
  }
  return [expr {[point_value [lindex $points end] arrival] - [point_value [lindex $points 0] arrival]}]
}

# Figures of one path, in ns and um
proc path_figures {check} {
  set source [dict get $check source_path]
  set launch [point_value $check source_clock_path]
  set capture [point_value $check target_clock_path]
  set launch_latency [latency $launch]
  set capture_latency [latency $capture]
  set clock_arrival [expr {[llength $launch] ? [point_value [lindex $launch end] arrival] : 0.0}]

  set first [lindex $source 0]
  set start_cell [point_value $first cell]
  set start_out [expr {[is_macro $start_cell] ? [point_value $first arrival] - $clock_arrival : 0.0}]

  set logic 0
  set repeaters 0
  set branching 0
  set logic_delay 0.0
  set repeater_delay 0.0
  set wire 0.0
  set slew 0.0
  set previous {}
  foreach point $source {
    set slew [expr {max($slew, [point_value $point slew])}]
    if {[llength $previous]} {
      set delay [expr {[point_value $point arrival] - [point_value $previous arrival]}]
      set same [expr {[point_value $point instance] eq [point_value $previous instance]}]
      if {$same && [point_value $point instance] ne ""} {
        if {[is_repeater [point_value $point cell]]} {
          incr repeaters
          set repeater_delay [expr {$repeater_delay + $delay}]
          if {[point_value $point fanout] > 1} {
            incr branching
          }
        } elseif {![is_macro [point_value $point cell]]} {
          incr logic
          set logic_delay [expr {$logic_delay + $delay}]
        }
      } else {
        set wire [expr {$wire + 1e6 * (abs([point_value $point x] - [point_value $previous x]) \
          + abs([point_value $point y] - [point_value $previous y]))}]
      }
    }
    set previous $point
  }
  set last [lindex $source end]
  set reach [expr {1e6 * (abs([point_value $last x] - [point_value $first x]) \
    + abs([point_value $last y] - [point_value $first y]))}]

  return [dict create \
    slack [expr {1e9 * [dict get $check slack]}] \
    arrival [expr {1e9 * [dict get $check data_arrival_time]}] \
    data_delay [expr {1e9 * ([dict get $check data_arrival_time] - $clock_arrival)}] \
    skew [expr {1e9 * ($capture_latency - $launch_latency)}] \
    start_out [expr {1e9 * $start_out}] \
    logic $logic logic_delay [expr {1e9 * $logic_delay}] \
    repeaters $repeaters branching $branching repeater_delay [expr {1e9 * $repeater_delay}] \
    wire $wire reach $reach slew [expr {1e9 * $slew}]]
}

# Cause of a path, by the first rule that holds
# Repeaters of which a third or more drive other loads too are a buffer
# tree strung along the path; repeaters that only carry a long wire count
# under the wire.
proc path_cause {figures side} {
  dict with figures {}
  set chain [expr {$repeaters >= 12 && 3 * $branching >= $repeaters}]
  if {$side eq "max"} {
    if {$chain} {
      return "buffer chain"
    }
    if {$start_out > 0.0 && $start_out >= 0.5 * $data_delay} {
      return "SRAM clock to output"
    }
    if {$wire >= 1000.0} {
      return "wire length"
    }
    if {$skew <= -0.3} {
      return "skew"
    }
    if {$slew >= 0.4} {
      return "slew"
    }
    return "logic depth"
  }
  if {$skew >= 0.2} {
    return "skew"
  }
  if {$chain} {
    return "buffer chain"
  }
  return "short path"
}

# ------------------------------------------------------------------
# Worst endpoints and their classes
# ------------------------------------------------------------------

set out [open $::env(REPORT) w]
puts $out "Path classes, mode $mode, corner $corner"
puts $out "Layout $layout"
puts $out "Parasitics $spef"
puts $out ""

set failed 0
foreach {side check_name} {max setup min hold} {
  set json_file [file rootname $::env(REPORT)]_$check_name.json
  report_checks -path_delay $side -group_path_count $endpoint_count -endpoint_path_count 1 \
    -sort_by_slack -format json -fields {slew capacitance fanout} > $json_file
  set handle [open $json_file r]
  set text [read $handle]
  close $handle
  # Messages of the timer may come ahead of the report
  set text [string range $text [string first "\{" $text] end]
  set checks [dict get [json::json2dict $text] checks]
  set checks [lrange [lsort -real -increasing -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
  }}} $checks] 0 [expr {$endpoint_count - 1}]]
  if {![llength $checks]} {
    error "no $check_name paths in mode $mode at corner $corner"
  }

  set classes {}
  foreach check $checks {
    set figures [path_figures $check]
    set key [list [pin_group [dict get $check startpoint]] [pin_group [dict get $check endpoint]]]
    set cause [path_cause $figures $side]
    if {![dict exists $classes $key]} {
      dict set classes $key [dict create count 0 worst $figures cause $cause causes {}]
    }
    dict with classes $key {
      incr count
      if {[dict get $figures slack] < [dict get $worst slack]} {
        set worst $figures
        set cause $cause
      }
      dict incr causes $cause
    }
  }

  set worst_slack [dict get [path_figures [lindex $checks 0]] slack]
  puts $out [format "%s, %d worst endpoints, %d classes, worst slack %.3f ns" \
    $check_name [llength $checks] [dict size $classes] $worst_slack]
  puts $out [format "%-48s %-48s %5s %8s %8s %6s %6s %7s %7s %7s %6s  %s" \
    from to count slack arrival logic bufs wire_um reach_um skew slew cause]
  foreach key [lsort -command {apply {{a b} {
    upvar classes classes
    set x [dict get $classes $a worst slack]
    set y [dict get $classes $b worst slack]
    expr {$x < $y ? -1 : $x > $y}
  }}} [dict keys $classes]] {
    set class [dict get $classes $key]
    set worst [dict get $class worst]
    set mixed [expr {[dict size [dict get $class causes]] > 1 ? " (mixed)" : ""}]
    puts $out [format "%-48s %-48s %5d %8.3f %8.3f %6d %6d %7.0f %7.0f %7.3f %6.3f  %s%s" \
      [lindex $key 0] [lindex $key 1] [dict get $class count] [dict get $worst slack] \
      [dict get $worst arrival] [dict get $worst logic] [dict get $worst repeaters] \
      [dict get $worst wire] [dict get $worst reach] [dict get $worst skew] [dict get $worst slew] [dict get $class cause] $mixed]
  }
  puts $out ""
}
close $out
