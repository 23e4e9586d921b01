# ------------------------------------------------------------------
# reset_tree.tcl
# Reset buffer trees placed by query, and their check
# ------------------------------------------------------------------

namespace eval rt {
  variable made    {}
  variable wires   {}
  variable counts  {}
  variable tables  {}
  variable figures {}
}

proc rt::plain {name} {
  return [string map {\\ {}} $name]
}

proc rt::centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc rt::output {inst} {
  return [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
}

# ------------------------------------------------------------------
# Buffers and inverters
# ------------------------------------------------------------------
# By the Liberty function, so that delay cells count too

proc rt::repeater {master} {
  variable kinds
  set name [$master getName]
  if {![info exists kinds($name)]} {
    set kinds($name) ""
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell]} {
      if {[get_property [lindex $cell 0] is_buffer]} {
        set kinds($name) buffer
      } elseif {[get_property [lindex $cell 0] is_inverter]} {
        set kinds($name) inverter
      }
    }
  }
  return $kinds($name)
}

# ------------------------------------------------------------------
# Reset roots
# ------------------------------------------------------------------
# A root is the first driver behind a RESET_B pin that is no buffer or
# inverter: a synchronizer's output, a port, or a tie cell, which needs no
# tree. Returns a dict from tree name to its root net and whether a port
# drives it.

proc rt::root_of {net} {
  set hops 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $net $hops]
    }
    set inst [$driver getInst]
    if {[repeater [$inst getMaster]] eq ""} {
      return [list $net $hops]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "reset tree: [$inst getName] has no input net"
    }
    incr hops
  }
}

proc rt::tree_name {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {![llength $bterms]} {
      error "reset tree: [$net getName] has neither driver nor port"
    }
    return [[lindex $bterms 0] getName]
  }
  set path [plain [[$driver getInst] getName]]
  set path [string range $path 0 [expr {[string last . $path] - 1}]]
  regsub -all {u_reset_sync_?} $path {} path
  regsub -all {gen_} $path {} path
  regsub -all {[^A-Za-z0-9]+} $path _ path
  return [string trim $path _]
}

proc rt::roots {} {
  set roots {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        set resets 1
        break
      }
    }
    if {!$resets} {
      continue
    }
    set root [lindex [root_of $net] 0]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
      continue
    }
    set name [tree_name $root]
    if {[dict exists $roots $name] && [dict get $roots $name net] ne $root} {
      error "reset tree: two roots take the name $name"
    }
    dict set roots $name [dict create net $root port [expr {$driver eq "NULL"}]]
  }
  return $roots
}

# Loads behind a root through buffers and inverters, and the repeaters
# passed; every load must see the root's own polarity
proc rt::cone {net} {
  set loads {}
  set repeaters {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater [$inst getMaster]]
      if {$kind eq ""} {
        if {$parity} {
          error "reset tree: [$inst getName]/[[$iterm getMTerm] getName] sees [$net getName] inverted"
        }
        lappend loads $iterm
        continue
      }
      lappend repeaters $inst
      set next [[output $inst] getNet]
      if {$next ne "NULL"} {
        if {[llength [$next getBTerms]]} {
          error "reset tree: [$inst getName] drives a port"
        }
        lappend queue [list $next [expr {$kind eq "inverter" ? !$parity : $parity}]]
      }
    }
  }
  return [list $loads $repeaters]
}

# ------------------------------------------------------------------
# Kit figures
# ------------------------------------------------------------------
# Output transition tables of the tree cells from the slow Liberty, the
# signal wire's resistance and capacitance from the kit's wire settings
# with the slow corner's capacitance scale, and the Liberty fan-out limit.

proc rt::numbers {text} {
  return [lmap value [split [string map {\\ {} \" {} \n { }} $text] ,] {string trim $value}]
}

proc rt::read_kit {} {
  global slow_libs rc_file rc_corner_scale reset_tree_cells reset_tree_slew_limit repair_slew_margin
  global reset_tree_hold_length reset_tree_hold_slew
  variable tables
  variable figures
  set handle [open [lindex $slow_libs 0] r]
  set text [read $handle]
  close $handle
  if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} $text -> fanout]} {
    error "reset tree: no default_max_fanout in [lindex $slow_libs 0]"
  }
  foreach cell $reset_tree_cells {
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
      error "reset tree: $cell is not in [lindex $slow_libs 0]"
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    set input [string range $body [string first "pin (A)" $body] end]
    set output [string range $body [string first "pin (X)" $body] [string first "pin (A)" $body]]
    if {![regexp {\ycapacitance\s*:\s*([0-9.eE+-]+)} $input -> capacitance]} {
      error "reset tree: no input capacitance of $cell"
    }
    set arcs {}
    foreach kind {rise_transition fall_transition} {
      set pattern [string cat $kind {\s*\([^)]*\)\s*\{\s*index_1\s*\(([^)]*)\);\s*index_2\s*\(([^)]*)\);\s*values\s*\(([^)]*)\);}]
      if {![regexp $pattern $output -> slews loads values]} {
        error "reset tree: no $kind table of $cell"
      }
      set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {numbers $row}]
      lappend arcs [list [numbers $slews] [numbers $loads] $rows]
    }
    dict set tables $cell [dict create capacitance $capacitance arcs $arcs]
  }

  set handle [open $rc_file r]
  set rc [read $handle]
  close $handle
  if {![regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $rc -> resistance capacitance]} {
    error "reset tree: no signal wire in $rc_file"
  }
  set reset_pin 0.0
  foreach pin [get_lib_pins -quiet */*/RESET_B] {
    set reset_pin [expr {max($reset_pin, [get_property $pin capacitance])}]
  }
  if {$reset_pin <= 0.0} {
    error "reset tree: no RESET_B pin in the libraries"
  }
  set slew [expr {$reset_tree_slew_limit * (1.0 - $repair_slew_margin / 100.0)}]
  if {$reset_tree_hold_slew > $slew} {
    error "reset tree: the hold slew $reset_tree_hold_slew ns is above the design slew [format %.3f $slew] ns"
  }
  set figures [dict create fanout [expr {int($fanout)}] slew $slew reset_pin $reset_pin \
    resistance $resistance capacitance [expr {$capacitance * [dict get $rc_corner_scale slow]}] \
    hold_length $reset_tree_hold_length hold_slew $reset_tree_hold_slew]

  # Largest load of each cell within the slew, and the trunk step: the
  # longest wire at whose end the trunk cell still meets the slew of its
  # stage while it drives three such wires into inputs of its own kind,
  # the spine onward and a branch to each side. Synchronizers are placed
  # by the step at the design slew.
  foreach cell $reset_tree_cells {
    set low 0.0
    set high 10.0
    for {set i 0} {$i < 50} {incr i} {
      set middle [expr {($low + $high) / 2}]
      if {[cell_slew $cell $middle] <= $slew} {
        set low $middle
      } else {
        set high $middle
      }
    }
    dict set tables $cell load $low
  }
  global reset_tree_trunk_cell
  set pin [dict get $tables $reset_tree_trunk_cell capacitance]
  foreach {name held} {synchronizer_step 0 step 1} {
    set low 0.0
    set high 10000.0
    for {set i 0} {$i < 50} {incr i} {
      set middle [expr {($low + $high) / 2}]
      set aim [expr {$held ? [limit [expr {3 * $middle}]] : $slew}]
      if {[stage_slew $reset_tree_trunk_cell [expr {3 * ([dict get $figures capacitance] * $middle + $pin)}] $middle] <= $aim} {
        set low $middle
      } else {
        set high $middle
      }
    }
    dict set figures $name [expr {floor($low)}]
  }
  return $figures
}

# Slew at the far end of a stage with this much wire (um). A long stage
# couples half or more of its load to the signal wires beside it, and its
# driver holds the far end through a time constant of that end's slew
# over ln 9. Such stages are held to the tighter slew, so that an edge on
# a neighbour moves them less.
proc rt::limit {wire} {
  return [expr {$wire >= [figure hold_length] ? [figure hold_slew] : [figure slew]}]
}

# Bilinear in input slew and load, carried on past the table's edges
proc rt::lookup {arc slew load} {
  lassign $arc slews loads rows
  set i [expr {[llength $slews] - 2}]
  for {set k 0} {$k < [llength $slews] - 1} {incr k} {
    if {$slew <= [lindex $slews [expr {$k + 1}]]} {
      set i $k
      break
    }
  }
  set j [expr {[llength $loads] - 2}]
  for {set k 0} {$k < [llength $loads] - 1} {incr k} {
    if {$load <= [lindex $loads [expr {$k + 1}]]} {
      set j $k
      break
    }
  }
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set c0 [lindex $loads $j]
  set c1 [lindex $loads [expr {$j + 1}]]
  set fs [expr {($slew - $s0) / ($s1 - $s0)}]
  set fc [expr {($load - $c0) / ($c1 - $c0)}]
  set v00 [lindex $rows $i $j]
  set v01 [lindex $rows $i [expr {$j + 1}]]
  set v10 [lindex $rows [expr {$i + 1}] $j]
  set v11 [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $fs) * ((1 - $fc) * $v00 + $fc * $v01) + $fs * ((1 - $fc) * $v10 + $fc * $v11)}]
}

# Output slew of a cell at a load (pF), its input at the design slew
proc rt::cell_slew {cell load} {
  variable tables
  variable figures
  set worst 0.0
  foreach arc [dict get $tables $cell arcs] {
    set worst [expr {max($worst, [lookup $arc [dict get $figures slew] $load])}]
  }
  return $worst
}

# Slew at the far end of a stage: the cell's own plus the wire's
# distributed RC step (ln 9 times its Elmore delay). The two are added,
# not taken in quadrature, which read up to 0.13 ns below sign-off on
# stages of 500 um or more behind a small cell.
proc rt::stage_slew {cell load far} {
  variable figures
  set wire [expr {log(9.0) * 0.5 * [dict get $figures resistance] * [dict get $figures capacitance] * $far * $far}]
  return [expr {[cell_slew $cell $load] + $wire}]
}

# Longest single wire into a load (pF) at whose end the cell meets the slew
proc rt::reach {cell pins} {
  variable figures
  set low 0.0
  set high 10000.0
  for {set i 0} {$i < 50} {incr i} {
    set middle [expr {($low + $high) / 2}]
    if {[stage_slew $cell [expr {[dict get $figures capacitance] * $middle + $pins}] $middle] <= [dict get $figures slew]} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $low
}

# Wire of a stage: half perimeter of the pins' box with the driver, times
# the usual Steiner factor for its pin count
proc rt::estimate {x y pins} {
  variable figures
  set factors {1 1 1 1 1.0828 1.1536 1.2206 1.2823 1.3385 1.3991 1.4493 1.4974}
  set x1 $x
  set x2 $x
  set y1 $y
  set y2 $y
  set load 0.0
  set far 0.0
  foreach pin $pins {
    lassign $pin px py capacitance
    set x1 [expr {min($x1, $px)}]
    set x2 [expr {max($x2, $px)}]
    set y1 [expr {min($y1, $py)}]
    set y2 [expr {max($y2, $py)}]
    set load [expr {$load + $capacitance}]
    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
  }
  set count [expr {[llength $pins] + 1}]
  set factor [expr {$count < [llength $factors] ? [lindex $factors $count] : 1.5}]
  set wire [expr {($x2 - $x1 + $y2 - $y1) * $factor}]
  return [list [expr {$load + $wire * [dict get $figures capacitance]}] $far $wire]
}

# Smallest tree cell that drives the pins from x, y within the slew
proc rt::size_for {x y pins} {
  global reset_tree_cells
  variable tables
  lassign [estimate $x $y $pins] load far wire
  if {$far > [figure step] + 1.0} {
    return ""
  }
  set aim [limit $wire]
  foreach cell $reset_tree_cells {
    if {$load <= [dict get $tables $cell load] && [stage_slew $cell $load $far] <= $aim} {
      return $cell
    }
  }
  return ""
}

proc rt::figure {name} {
  variable figures
  return [dict get $figures $name]
}

# ------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------

proc rt::buffer {tree kind cell x y} {
  variable made
  variable wires
  variable counts
  set block [ord::get_db_block]
  if {$kind eq "root"} {
    set name "reset_tree_${tree}_root"
  } else {
    dict incr counts "$tree $kind"
    set name "reset_tree_${tree}_${kind}_[expr {[dict get $counts "$tree $kind"] - 1}]"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  set box [$inst getBBox]
  $inst setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
  $inst setPlacementStatus PLACED
  lappend made $inst
  lappend wires $net
  return $inst
}

# An item is {x y capacitance iterm}: a load pin or a tree cell's input
proc rt::item {inst} {
  variable tables
  lassign [centre $inst] x y
  return [list $x $y [dict get $tables [[$inst getMaster] getName] capacitance] [$inst findITerm A]]
}

proc rt::attach {inst items} {
  set net [[$inst findITerm X] getNet]
  foreach item $items {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $net
  }
}

proc rt::box_centre {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------
# Items are cut across the longer side of their box into as many groups
# as the fan-out limit needs, and a group is halved again until one tree
# cell at its centre drives it within the slew. Each group of two or more
# gets a buffer; the buffers are grouped again, level by level, until no
# two groups join.

proc rt::split_items {items} {
  set count [llength $items]
  if {$count == 1} {
    return [list $items]
  }
  set fanout [figure fanout]
  if {$count <= $fanout} {
    lassign [box_centre $items] x y
    if {[size_for $x $y $items] ne ""} {
      return [list $items]
    }
    set middle [expr {$count / 2}]
  } else {
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set middle [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [split_items [lrange $sorted 0 [expr {$middle - 1}]]] \
                 [split_items [lrange $sorted $middle end]]]
}

proc rt::cluster {tree items level_name} {
  upvar $level_name level
  while {[llength $items] > 1} {
    set groups [split_items $items]
    if {[llength $groups] == [llength $items]} {
      break
    }
    set next {}
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      lassign [box_centre $group] x y
      set inst [buffer $tree $level [size_for $x $y $group] $x $y]
      attach $inst $group
      lappend next [item $inst]
    }
    set items $next
    incr level
  }
  return $items
}

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------
# From a buffer at the source, a spine runs west and east along the
# source's row to the farthest taps, its buffers at most a step apart.
# Each tap hangs on the spine buffer nearest it along x, through a chain
# of branch buffers at most a step apart where it lies further than a
# step. A driver takes its nearest items while the fan-out limit and the
# trunk cell's drive allow, and passes the rest to a splitter beside it.

proc rt::chain {tree from to} {
  global reset_tree_trunk_cell
  lassign $from x1 y1
  lassign $to x2 y2
  set dx [expr {abs($x2 - $x1)}]
  set length [expr {$dx + abs($y2 - $y1)}]
  set stages [expr {int(ceil($length / [figure step]))}]
  set first ""
  set last ""
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $dx} {
      set x [expr {$x1 + ($x2 > $x1 ? 1 : -1) * $along}]
      set y $y1
    } else {
      set x $x2
      set y [expr {$y1 + ($y2 > $y1 ? 1 : -1) * ($along - $dx)}]
    }
    set inst [buffer $tree branch $reset_tree_trunk_cell $x $y]
    if {$last eq ""} {
      set first $inst
    } else {
      attach $last [list [item $inst]]
    }
    set last $inst
  }
  return [list $first $last]
}

# Whether the trunk cell at x, y drives the items within the slew
proc rt::drives {x y items fanout} {
  global reset_tree_trunk_cell
  variable tables
  if {[llength $items] > $fanout} {
    return 0
  }
  lassign [estimate $x $y $items] load far wire
  return [expr {$load <= [dict get $tables $reset_tree_trunk_cell load]
                && [stage_slew $reset_tree_trunk_cell $load $far] <= [limit $wire]}]
}

proc rt::drive {tree driver items} {
  global reset_tree_trunk_cell
  lassign [centre $driver] x y
  set items [lsort -real -index 4 [lmap item $items {
    linsert $item end [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
  }]]
  set items [lmap item $items {lrange $item 0 3}]
  if {[drives $x $y $items [figure fanout]]} {
    attach $driver $items
    return
  }
  set direct {}
  foreach item $items {
    if {![drives $x $y [concat $direct [list $item]] [expr {[figure fanout] - 1}]]} {
      break
    }
    lappend direct $item
  }
  if {![llength $direct]} {
    error "reset tree $tree: [$driver getName] drives none of its items within the slew"
  }
  set rest [lrange $items [llength $direct] end]
  if {[llength $rest]} {
    set splitter [buffer $tree split $reset_tree_trunk_cell $x $y]
    drive $tree $splitter $rest
    lappend direct [item $splitter]
  }
  attach $driver $direct
}

proc rt::trunk {tree source taps} {
  global reset_tree_trunk_cell
  lassign $source sx sy root_net
  set step [figure step]
  set root [buffer $tree root $reset_tree_trunk_cell $sx $sy]
  [$root findITerm A] connect $root_net

  # Spines
  set nodes [list [list $sx $root]]
  foreach side {-1 1} {
    set far $sx
    foreach tap $taps {
      set tx [lindex $tap 0]
      if {$side * ($tx - $sx) > $step / 2 && $side * ($tx - $far) > 0} {
        set far $tx
      }
    }
    if {$far == $sx} {
      continue
    }
    set stages [expr {int(ceil(abs($far - $sx) / $step))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {$sx + ($far - $sx) * $stage / $stages}]
      lappend nodes [list $x [buffer $tree trunk $reset_tree_trunk_cell $x $sy] $side]
    }
  }

  # Items of each node: the next spine buffer and its taps
  set loads {}
  set previous [dict create -1 $root 1 $root]
  foreach node [lrange $nodes 1 end] {
    lassign $node x inst side
    dict lappend loads [dict get $previous $side] [item $inst]
    dict set previous $side $inst
  }
  foreach tap $taps {
    lassign $tap tx ty
    set best $root
    set distance [expr {abs($tx - $sx)}]
    foreach node [lrange $nodes 1 end] {
      lassign $node x inst side
      if {abs($tx - $x) < $distance} {
        set best $inst
        set distance [expr {abs($tx - $x)}]
      }
    }
    lassign [centre $best] nx ny
    if {abs($tx - $nx) + abs($ty - $ny) > $step} {
      lassign [chain $tree [list $nx $ny] [list $tx $ty]] first last
      attach $last [list $tap]
      set tap [item $first]
    }
    dict lappend loads $best $tap
  }
  foreach node $nodes {
    set inst [lindex $node 1]
    if {[dict exists $loads $inst]} {
      drive $tree $inst [dict get $loads $inst]
    }
  }
  return $root
}

# ------------------------------------------------------------------
# Sizing
# ------------------------------------------------------------------
# From the loads up, each tree cell becomes the smallest that drives its
# net within the slew; the trunk cell drives every trunk and branch stage
# by the step's derivation, so a stage that no cell drives is an error.

proc rt::pin_capacitance {iterm} {
  variable tables
  variable pin_caps
  set master [[[$iterm getInst] getMaster] getName]
  if {[dict exists $tables $master]} {
    return [dict get $tables $master capacitance]
  }
  set key $master/[[$iterm getMTerm] getName]
  if {![info exists pin_caps($key)]} {
    set pin [get_lib_pins -quiet */$key]
    if {![llength $pin]} {
      error "reset tree: no Liberty pin $key"
    }
    set pin_caps($key) [get_property [lindex $pin 0] capacitance]
  }
  return $pin_caps($key)
}

proc rt::resize {tree root} {
  variable tables
  set order {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry inst depth
    lappend order [list $inst $depth]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match reset_tree_* [$load getName]]} {
        lappend queue [list $load [expr {$depth + 1}]]
      }
    }
  }
  set deepest 0
  set longest 0.0
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set inst [lindex $entry 0]
    set deepest [expr {max($deepest, [lindex $entry 1] + 1)}]
    lassign [centre $inst] x y
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      lassign [centre $load] px py
      lappend pins [list $px $py [pin_capacitance $iterm]]
    }
    set cell [size_for $x $y $pins]
    if {$cell eq ""} {
      error "reset tree $tree: no tree cell drives [$inst getName] within [format %.3f [limit [lindex [estimate $x $y $pins] 2]]] ns"
    }
    set longest [expr {max($longest, [lindex [estimate $x $y $pins] 1])}]
    if {$cell ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
  }
  return [list [llength $order] $deepest $longest]
}

# ------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------
# A synchronizer whose farthest load lies more than a trunk step away goes
# to the centre of its loads' box, where that load is nearest, or the
# nearest place outside the regions of other groups (place_free). The
# others keep the placer's place, which a tree reaches without a trunk.

proc rt::centre_synchronizers {place_free} {
  read_kit
  set moved {}
  dict for {tree root} [roots] {
    if {[dict get $root port]} {
      continue
    }
    set net [dict get $root net]
    set path [plain [[[$net getFirstOutput] getInst] getName]]
    set prefix [string range $path 0 [string last . $path]]
    set cells [instances_under $prefix]
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach iterm [lindex [cone $net] 0] {
      if {[$iterm getInst] in $cells} {
        continue
      }
      lassign [centre [$iterm getInst]] x y
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
    if {$x2 < $x1} {
      error "reset tree $tree: the synchronizer $prefix has no loads"
    }
    lassign [centre [[$net getFirstOutput] getInst]] sx sy
    set far [expr {max(abs($sx - $x1), abs($x2 - $sx)) + max(abs($sy - $y1), abs($y2 - $sy))}]
    if {$far <= [figure synchronizer_step]} {
      continue
    }
    lassign [$place_free [dbu [expr {($x1 + $x2) / 2}]] [dbu [expr {($y1 + $y2) / 2}]] [[lindex $cells 0] getGroup]] x y
    foreach inst $cells {
      $inst setLocation $x $y
    }
    lappend moved [format "%s %.1f %.1f" $tree [microns $x] [microns $y]]
  }
  return $moved
}

# ------------------------------------------------------------------
# All trees
# ------------------------------------------------------------------
# Buffers and inverters already on a reset (synthesis's, the placer's)
# are taken out first, and the loads joined to the root net. Every load
# of a reset goes into its tree, the bypass multiplexers on rst_n too:
# left on the open net ahead of the root cell, they were reached through
# a chain of 40 repair buffers.

proc rt::build_all {handle} {
  global core_margin_x reset_tree_cells
  variable made
  variable wires
  variable tables
  set figures [read_kit]
  puts $handle [format "Reset trees: slew %.3f ns, %.3f ns on stages of %.0f um of wire or more, wire %.4f fF/um and %.3f ohm/um, fan-out %d, step %.0f um, RESET_B %.2f fF" \
    [figure slew] [figure hold_slew] [figure hold_length] [expr {[figure capacitance] * 1000}] [expr {[figure resistance] * 1000}] \
    [figure fanout] [figure step] [expr {[figure reset_pin] * 1000}]]
  foreach cell $reset_tree_cells {
    set input [dict get $tables $cell capacitance]
    puts $handle [format "  %-14s input %.2f fF, load %.0f fF, wire %.0f um into its own input, %.0f um into eight reset pins" \
      $cell [expr {$input * 1000}] [expr {[dict get $tables $cell load] * 1000}] \
      [reach $cell $input] [reach $cell [expr {8 * [dict get $figures reset_pin]}]]]
  }
  set block [ord::get_db_block]
  set roots [roots]
  dict for {tree root} $roots {
    set net [dict get $root net]
    lassign [cone $net] loads repeaters
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    foreach inst $repeaters {
      set out [[output $inst] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
    }

    # Source: the synchronizer's output, or the port's pin
    if {[dict get $root port]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set sx [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] + $core_margin_x + 5.0}]
      set sy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lassign [centre [[$net getFirstOutput] getInst]] sx sy
    }

    # Clusters in each region, then across regions
    set by_region {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      lassign [centre $inst] x y
      set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
      dict lappend by_region $group [list $x $y [pin_capacitance $iterm] $iterm]
    }
    set top 0
    set taps {}
    dict for {group items} $by_region {
      set level 0
      lappend taps {*}[cluster $tree $items level]
      set top [expr {max($top, $level)}]
    }
    set taps [cluster $tree $taps top]

    set root_inst [trunk $tree [list $sx $sy $net] $taps]
    lassign [resize $tree $root_inst] cells depth longest
    puts $handle [format "Reset tree %-14s %5d loads, %4d buffers, %2d in series, %4d taps, farthest pin of a stage %.0f um, %d repeaters removed" \
      $tree [llength $loads] $cells $depth [llength $taps] $longest [llength $repeaters]]
  }
  return [dict size $roots]
}

# The repairs leave the trees' cells and nets as they are. The net into
# each root cell is not held, so hold repair can still delay a tree as a
# whole (removal at the fast corner).
proc rt::keep {} {
  variable made
  variable wires
  foreach inst $made {
    set_dont_touch [get_cells [plain [$inst getName]]]
  }
  foreach net $wires {
    set_dont_touch [get_nets [plain [$net getName]]]
  }
  return [expr {[llength $made] + [llength $wires]}]
}

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------
# From every RESET_B pin back to its root cell, each buffer or inverter
# passed must be a cell of that root's tree, by name, and held by
# dont_touch. A reset that reaches its pins with no root cell has no tree
# and fails too, unless a tie cell drives it. Cells ahead of a root cell
# are not checked.

proc rt::tree_of {inst} {
  if {[regexp {^reset_tree_(.+)_root$} [$inst getName]  -> tree]} {
    return $tree
  }
  return ""
}

proc rt::member {inst tree} {
  return [expr {[regexp "^reset_tree_${tree}_(root|(trunk|branch|split)_\\d+|\\d+_\\d+)\$" [$inst getName]]
                && [$inst isDoNotTouch]}]
}

proc rt::audit {} {
  set foreign {}
  set seen {}
  set pins 0
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {!$resets} {
      continue
    }
    incr pins $resets
    set passed {}
    set tree ""
    set current $net
    while {1} {
      set driver [$current getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[repeater [$inst getMaster]] eq ""} {
        break
      }
      lappend passed $inst
      set tree [tree_of $inst]
      if {$tree ne ""} {
        break
      }
      set current [[$inst findITerm A] getNet]
    }
    if {![llength $passed]} {
      set driver [$net getFirstOutput]
      set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {$master in [list [lindex $::tie_low 0] [lindex $::tie_high 0]]} {
        incr bare $resets
      } else {
        lappend foreign [format "%s (%d RESET_B pins with no tree)" [$net getName] $resets]
      }
      continue
    }
    foreach inst $passed {
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {$tree eq "" || ![member $inst $tree]} {
        lappend foreign [format "%s (%s, %s)" $name [[$inst getMaster] getName] \
          [expr {$tree eq "" ? "no tree" : "tree $tree"}]]
      }
    }
  }
  return [dict create pins $pins bare $bare cells [dict size $seen] foreign $foreign]
}

proc rt::check {stage} {
  set audit [audit]
  if {![dict get $audit pins]} {
    error "reset check at $stage: no RESET_B pin found"
  }
  set foreign [dict get $audit foreign]
  if {[llength $foreign]} {
    puts "Reset check at $stage: [llength $foreign] buffers or inverters outside their trees"
    foreach entry [lrange $foreign 0 19] {
      puts "  $entry"
    }
    error "reset check at $stage: [llength $foreign] cells on reset nets outside their trees"
  }
  puts [format "Reset check at %s: %d RESET_B pins (%d of them tied), %d tree cells, none outside its tree" \
    $stage [dict get $audit pins] [dict get $audit bare] [dict get $audit cells]]
}
