# ------------------------------------------------------------------
# reset_tree_report.tcl
# Reset trees of a routed layout at one corner, and the report
# ------------------------------------------------------------------
# With LAYOUT, SPEF, CORNER (slow or fast) and TABLE it times one corner
# in the layout tool and writes that corner's table. With TABLES (both
# corners' tables) and REPORT it runs in plain tclsh and writes the report.
# Either way it stops with a non-zero exit where a figure cannot be had,
# and the second also where a reset carries a buffer or inverter outside
# its tree, or where a recovery or removal slack is negative.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "reset_tree_report: $name is not set"
  }
  return $::env($name)
}

set checks {recovery_func recovery_shift removal_func removal_shift}

# ------------------------------------------------------------------
# Report from both corners' tables
# ------------------------------------------------------------------

if {[info exists ::env(TABLES)]} {
  set output [need REPORT]
  set sources {}
  set rows {}
  set audits {}
  set outside {}
  set number {-?[0-9]+\.[0-9]+}
  set slack "($number|-)"
  foreach file [need TABLES] {
    if {![file isfile $file]} {
      error "reset_tree_report: no table $file"
    }
    set handle [open $file r]
    set corner ""
    set ended 0
    set count 0
    foreach line [split [string trimright [read $handle] "\n"] "\n"] {
      if {$corner eq "" && [regexp {^corner\t(slow|fast)\t(\S+)\t(\S+)$} $line -> corner layout spef]} {
        dict set sources $corner "$layout, $spef"
      } elseif {$corner ne "" && [regexp {^audit\t(\d+)\t(\d+)\t(\d+)\t(\d+)$} $line -> pins bare cells foreign]} {
        dict set audits $corner [list $pins $bare $cells $foreign]
      } elseif {$corner ne "" && [regexp {^outside\t(.+)$} $line -> entry]} {
        dict set outside $entry 1
      } elseif {$corner ne "" && [regexp "^tree\\t(\\S+)\\t(\\d+)\\t(\\d+)\\t(\\d+)\\t(\\d+)\\t(\\d+)\\t($number)\\t($number)\\t($number)\\t$slack\\t$slack\\t$slack\\t$slack\$" $line -> \
                  tree loads cells ahead series foreign insertion first slew rf rs mf ms]} {
        dict set rows $tree $corner [list $loads $cells $ahead $series $foreign $insertion $first $slew $rf $rs $mf $ms]
        incr count
      } elseif {$corner ne "" && [regexp {^end\t(\d+)$} $line -> total]} {
        if {$total != $count} {
          error "reset_tree_report: $file ends at $total trees after $count rows"
        }
        set ended 1
      } else {
        error "reset_tree_report: unparsed line in $file: $line"
      }
    }
    close $handle
    if {!$ended || ![dict exists $audits $corner]} {
      error "reset_tree_report: $file is incomplete"
    }
  }
  foreach corner {slow fast} {
    if {![dict exists $sources $corner]} {
      error "reset_tree_report: no table of the $corner corner"
    }
  }
  if {![dict size $rows]} {
    error "reset_tree_report: no trees in the tables"
  }

  # Tree table
  set handle [open $output w]
  puts $handle "Reset trees"
  foreach corner {slow fast} {
    puts $handle [format "  %-5s %s" $corner [dict get $sources $corner]]
  }
  lassign [dict get $audits slow] pins bare cells foreign
  puts $handle [format "  %d RESET_B pins, %d of them tied, %d tree cells passed, %d buffers, inverters or resets outside a tree" \
    $pins $bare $cells $foreign]
  puts $handle ""
  puts $handle "  ahead: repeaters between the source (synchronizer or port) and the tree's root cell"
  puts $handle "  series: repeaters from the source to the farthest load, root cell included"
  puts $handle "  insertion, first: latest and earliest arrival at the loads after the root cell's input,"
  puts $handle "  functional mode, late paths; spread is their difference. slew: worst transition at the"
  puts $handle "  tree's cell inputs and loads. Slacks of recovery and removal in the functional (func)"
  puts $handle "  and shift modes; - where the constraints time no such check."
  puts $handle ""
  set header [format "%-12s %5s %5s %5s %6s %7s" tree loads cells ahead series outside]
  foreach corner {slow fast} {
    append header [format " | %-4s %6s %6s %6s %5s %8s %8s %8s %8s" $corner insert first spread slew rec_func rec_shft rem_func rem_shft]
  }
  puts $handle $header
  puts $handle [string repeat - [string length $header]]
  set failures {}
  foreach tree [lsort [dict keys $rows]] {
    foreach corner {slow fast} {
      if {![dict exists $rows $tree $corner]} {
        error "reset_tree_report: tree $tree has no row at the $corner corner"
      }
    }
    lassign [dict get $rows $tree slow] loads cells ahead series foreign
    set line [format "%-12s %5d %5d %5d %6d %7d" $tree $loads $cells $ahead $series $foreign]
    if {$foreign} {
      lappend failures "tree $tree holds $foreign buffers or inverters not of its own"
    }
    foreach corner {slow fast} {
      lassign [dict get $rows $tree $corner] - - - - - insertion first slew rf rs mf ms
      append line [format " | %-4s %6.3f %6.3f %6.3f %5.3f" "" $insertion $first [expr {$insertion - $first}] $slew]
      foreach check $checks value [list $rf $rs $mf $ms] {
        if {$value eq "-"} {
          append line [format " %8s" -]
        } else {
          append line [format " %8.3f" $value]
        }
        if {$value ne "-" && $value < 0} {
          lappend failures "tree $tree $check [format %.3f $value] ns at the $corner corner"
        }
      }
      foreach kind {recovery removal} pair [list [list $rf $rs] [list $mf $ms]] {
        if {[lsearch -exact $pair -] >= 0 && [lsort -unique $pair] eq "-"} {
          lappend failures "tree $tree has no $kind check at the $corner corner"
        }
      }
    }
    puts $handle $line
  }
  foreach corner {slow fast} {
    if {[lindex [dict get $audits $corner] 3]} {
      lappend failures "[lindex [dict get $audits $corner] 3] buffers or inverters on reset nets outside a tree ($corner session)"
    }
  }
  foreach entry [lrange [lsort [dict keys $outside]] 0 19] {
    puts $handle "  outside a tree: $entry"
  }
  puts $handle ""
  if {[llength $failures]} {
    foreach failure [lsort -unique $failures] {
      puts $handle "FAIL $failure"
    }
  } else {
    puts $handle "PASS [dict size $rows] trees: no repeater outside its tree, recovery and removal met at both corners"
  }
  close $handle
  if {[llength $failures]} {
    error "reset_tree_report: [llength [lsort -unique $failures]] failures, see $output"
  }
  return
}

# ------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/reset_tree.tcl

set layout [need LAYOUT]
set spef   [need SPEF]
set corner [need CORNER]
set table  [need TABLE]
foreach file [list $layout $spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "reset_tree_report: $file is missing or empty"
  }
}
set libraries [dict create slow $slow_libs fast $fast_libs]
if {![dict exists $libraries $corner]} {
  error "reset_tree_report: CORNER is $corner, not slow or fast"
}
file delete $table

# Layout, one corner's libraries and parasitics, both modes with
# propagated clocks, as sign-off times them
set libs [dict get $libraries $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
source $rc_file
kit_via_resistance
define_scene func_$corner  -mode func  -liberty $libs
define_scene shift_$corner -mode shift -liberty $libs
foreach scene [list func_$corner shift_$corner] {
  read_spef -corner $scene $spef
}

# Loads, cells and depth behind a root cell
proc walk {net depth tree} {
  upvar loads loads cells cells foreign foreign series series inputs inputs
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[rt::repeater [$inst getMaster]] eq ""} {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend loads [rt::plain [$inst getName]]/RESET_B
        set series [expr {max($series, $depth)}]
      }
      continue
    }
    incr cells
    lappend inputs [rt::plain [$inst getName]]/[[$iterm getMTerm] getName]
    if {![rt::member $inst $tree]} {
      incr foreign
    }
    walk [[rt::output $inst] getNet] [expr {$depth + 1}] $tree
  }
}

# Worst slack at the pins in one scene, or - where nothing is timed
proc worst_slack {pins delay scene} {
  set worst ""
  foreach end [find_timing_paths -to $pins -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$slack eq "" || [string is double -strict $slack] == 0} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

set handle [open $table.new w]
puts $handle "corner\t$corner\t$layout\t$spef"
set audit [rt::audit]
puts $handle [format "audit\t%d\t%d\t%d\t%d" [dict get $audit pins] [dict get $audit bare] \
  [dict get $audit cells] [llength [dict get $audit foreign]]]
foreach entry [dict get $audit foreign] {
  puts $handle "outside\t$entry"
}

# Trees by their root cells. A layout without them (release 1.1's) is
# read by the sources of its resets, and every repeater then lies outside
# a tree.
set trees {}
foreach inst [[ord::get_db_block] getInsts] {
  set tree [rt::tree_of $inst]
  if {$tree ne ""} {
    dict set trees $tree [dict create root $inst net [[rt::output $inst] getNet] \
      start [rt::plain [$inst getName]]/A]
  }
}
if {![dict size $trees]} {
  puts "No reset tree root cells in $layout: trees taken from the resets' sources"
  dict for {tree source} [rt::roots] {
    set net [dict get $source net]
    if {[dict get $source port]} {
      set start [[lindex [$net getBTerms] 0] getName]
    } else {
      set driver [$net getFirstOutput]
      set start [rt::plain [[$driver getInst] getName]]/[[$driver getMTerm] getName]
    }
    dict set trees $tree [dict create root "" net $net start $start]
  }
}
if {![dict size $trees]} {
  error "reset_tree_report: no resets found in $layout"
}
dict for {tree entry} $trees {
  set root [dict get $entry root]
  set loads {}
  set inputs {}
  set cells [expr {$root ne ""}]
  set foreign [expr {$root ne "" && ![rt::member $root $tree]}]
  set series $cells
  walk [dict get $entry net] $cells $tree
  if {![llength $loads]} {
    error "reset_tree_report: tree $tree has no RESET_B loads"
  }
  set pins [get_pins $loads]

  # Repeaters ahead of the root cell
  set ahead 0
  if {$root ne ""} {
    set net [[$root findITerm A] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [rt::repeater [[$driver getInst] getMaster]] ne ""} {
      incr ahead
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }

  # Arrivals after the root cell's input, or the source, on each load's
  # late path
  set start_pin [dict get $entry start]
  set ends [find_timing_paths -to $pins -path_delay max -scenes func_$corner \
    -endpoint_path_count 1 -group_path_count [llength $loads]]
  set first ""
  set insertion ""
  set timed 0
  foreach end $ends {
    set start ""
    set arrival ""
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $start_pin} {
        set start [get_property $point arrival]
      }
      set arrival [get_property $point arrival]
    }
    if {$start eq ""} {
      continue
    }
    incr timed
    set delay [expr {$arrival - $start}]
    set insertion [expr {$insertion eq "" ? $delay : max($insertion, $delay)}]
    set first [expr {$first eq "" ? $delay : min($first, $delay)}]
  }
  if {$timed < [llength $loads]} {
    error "reset_tree_report: tree $tree has [llength $loads] loads and $timed late paths through $start_pin"
  }

  # Worst transition at the tree's input pins and loads
  set slew 0.0
  foreach pin [concat [get_pins $loads] [get_pins $inputs]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }

  set slacks {}
  foreach delay {max min} {
    foreach mode {func shift} {
      lappend slacks [worst_slack $pins $delay ${mode}_$corner]
    }
  }
  puts $handle [format "tree\t%s\t%d\t%d\t%d\t%d\t%d\t%.4f\t%.4f\t%.4f\t%s\t%s\t%s\t%s" \
    $tree [llength $loads] $cells $ahead [expr {$ahead + $series}] $foreign $insertion $first $slew {*}$slacks]
}
puts $handle "end\t[dict size $trees]"
close $handle
file rename -force $table.new $table
