# ------------------------------------------------------------------
# clock_report.tcl
# Clock trees of the routed block at one corner: insertion delay and skew
# at every register and SRAM clock pin, by region, with the tree's cells,
# wire and power
# ------------------------------------------------------------------
# Environment:
#   LAYOUT  routed database (final.odb)
#   SPEF    parasitics of the corner (sign-off's, or the flow's extraction)
#   CORNER  slow, fast or typ
#   REPORT  file written
# Every clock pin is found by walking the nets from the clock ports through
# the tree's buffers and the clock gates to the pins of registers, latches
# and SRAMs. The script stops with an error, and a non-zero exit, if an
# input is missing, if a clock reaches no pin, or if a pin has no arrival.

source flow/settings.tcl
source flow/common.tcl

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_report: $name is not set"
  }
  return $::env($name)
}

set layout [need LAYOUT]
set spef   [need SPEF]
set corner [need CORNER]
set output [need REPORT]
foreach file [list $layout $spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "clock_report: $file is missing or empty"
  }
}
set libraries [dict create \
  slow $slow_libs \
  fast $fast_libs \
  typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]]
if {![dict exists $libraries $corner]} {
  error "clock_report: CORNER is $corner, not slow, fast or typ"
}

# Layout, one corner's libraries and parasitics, the functional mode with
# propagated clocks, as sign-off times it
foreach lib [dict get $libraries $corner] {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_file
kit_via_resistance
read_spef $spef
# Insertion delay without the SDC's on-chip-variation derates, as sign-off
# gives its arrival figures
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set block [ord::get_db_block]

# Region of a clock pin's cell: the pin strip of an SRAM (its clock pin is
# also listed alone), the region of its group, a unit by the prefixes of
# the clock section, or rest
proc region_of {inst} {
  global strip_prefix clock_trunk_units
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    regexp {([^.]+)\.u_macro$} $name -> wrapper
    return $strip_prefix$wrapper
  }
  if {[$inst getGroup] ne "NULL"} {
    return [[$inst getGroup] getName]
  }
  foreach {unit prefixes} $clock_trunk_units {
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        return $unit
      }
    }
  }
  return rest
}

# Walk of one clock: its pins, tree buffers, gates and nets
proc walk {port} {
  global clock_gate_cell
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock_report: no port $port"
  }
  set pins {}
  set buffers 0
  set gates 0
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $clock_gate_cell && [[$term getMTerm] getName] eq "CLK"} {
        incr gates
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        incr buffers
        set out [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        lappend queue [$out getNet]
      } else {
        lappend pins $term
      }
    }
  }
  return [list $pins $buffers $gates $nets]
}

proc stats {values} {
  set n [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $n $low [expr {$sum / $n}] $high [expr {$high - $low}]]
}

# Routed length of a net, from its wire's segments
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}

# Drivers that the parasitics leave out; a tree net among them means the
# SPEF is not this layout's
set annotation_file [file rootname $output].annotation
report_parasitic_annotation -report_unannotated > $annotation_file
set unannotated {}
set annotation_handle [open $annotation_file r]
foreach line [split [read $annotation_handle] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}
close $annotation_handle

set handle [open $output w]
puts $handle "Clock report, corner $corner"
puts $handle "layout     $layout"
puts $handle "parasitics $spef"
puts $handle ""
set power_clocks {}
foreach port {clk hclk} {
  lassign [walk $port] terms buffers gates nets
  if {![llength $terms]} {
    error "clock_report: $port reaches no clock pin"
  }
  set arrivals {}
  set sram_lines {}
  set missing {}
  set srams 0
  foreach term $terms {
    set inst [$term getInst]
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set pin [get_pins -quiet $name]
    set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : ""}]
    if {![string is double -strict $arrival] || $arrival eq ""} {
      lappend missing $name
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr srams
      lappend sram_lines [format "%-5s SRAM clock pin %-40s %8.3f" $port [string map {\\ {}} $name] $arrival]
    }
    dict lappend arrivals [region_of $inst] $arrival
    dict lappend arrivals "all" $arrival
  }
  if {[llength $missing]} {
    error "clock_report: $port: [llength $missing] clock pins without an arrival, first [lindex $missing 0]"
  }
  set length 0
  foreach net $nets {
    incr length [wire_length $net]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      if {[dict exists $unannotated [string map {\\ {}} $name]] || [dict exists $unannotated $name]} {
        error "clock_report: $port: tree net [$net getName] has no parasitics in $spef"
      }
    }
  }
  if {$length == 0} {
    error "clock_report: $port: the tree has no routed wire"
  }
  lassign [stats [dict get $arrivals all]] n low mean high skew
  puts $handle [format "%-5s pins %5d (SRAM %d)  buffers %4d  gates %3d  nets %4d  wire %.0f um" \
    $port $n $srams $buffers $gates [llength $nets] [microns $length]]
  puts $handle [format "%-5s insertion delay  min %.3f  mean %.3f  max %.3f ns  skew %.3f ns" $port $low $mean $high $skew]
  puts $handle [format "%-5s %-22s %6s %8s %8s %8s %8s" $port region pins min mean max skew]
  foreach region [lsort [dict keys $arrivals]] {
    if {$region eq "all"} {
      continue
    }
    lassign [stats [dict get $arrivals $region]] n low mean high skew
    puts $handle [format "%-5s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $port $region $n $low $mean $high $skew]
  }
  foreach line $sram_lines {
    puts $handle $line
  }
  puts $handle ""
  dict set power_clocks $port $nets
}

# Clock power at this corner: the clock group of the power report, with
# each clock at its own period (two transitions a period on every tree
# net, gates taken as always open) and data nets at the timer's default
# activity of 0.1 a period, which the clock group does not take in
set power_file [file rootname $output].power
report_power -digits 4 > $power_file
set power_handle [open $power_file r]
set clock_power ""
foreach line [split [read $power_handle] "\n"] {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set clock_power [list $internal $switching $leakage $total]
  }
}
close $power_handle
if {![llength $clock_power]} {
  error "clock_report: the power report has no clock group ($power_file)"
}
lassign $clock_power internal switching leakage total
puts $handle [format "clock power %.3f mW (internal %.3f, switching %.3f, leakage %.5f) at %s;" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $corner]
puts $handle "  clocks at their periods, tree nets two transitions a period, gates open, data at 0.1"
close $handle
puts "clock_report: wrote $output"
