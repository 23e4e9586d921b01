# ------------------------------------------------------------------
# spare_cells.tcl
# Spare gates for metal-only changes
# ------------------------------------------------------------------
# Sourced by place.tcl after the scan stitch, so that repair and legal
# placement see the spares; place.tcl fixes them and writes their list
# once they are legal.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Places
# ------------------------------------------------------------------
# Each place is a box and the cells that fill it: a lane or the hub by its
# region and group, host_if and fe_decim by their prefix.
proc microns_of {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

set places {}
foreach region [$block getRegions] {
  set name [$region getName]
  set wanted 0
  foreach pattern $spare_regions {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set points {}
  foreach inst [[lindex [$region getGroups] 0] getInsts] {
    lappend points [microns_of $inst]
  }
  lappend places [list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $points]
}

# The outer 5% of a module's cells on each side are left out of its box:
# the placer strands a few of them hundreds of microns from the rest.
foreach {name prefix} $spare_modules {
  set points {}
  foreach inst [instances_under $prefix] {
    lappend points [microns_of $inst]
  }
  set count [llength $points]
  if {!$count} {
    error "no cells under $prefix for the spares of $name"
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set low  [expr {$count / 20}]
  set high [expr {$count - 1 - $count / 20}]
  lappend places [list $name [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $points]
}

set place_names [lmap place $places {lindex $place 0}]
foreach pattern $spare_regions {
  if {![llength [lsearch -all -glob $place_names $pattern]]} {
    error "no placement region matches $pattern for the spares"
  }
}

# ------------------------------------------------------------------
# Cluster spots
# ------------------------------------------------------------------
# A place is cut into tiles of at most the pitch on each side. The tiles
# of all places are ranked by the cells that they hold, and the fullest
# take one cluster each, at the median of their cells, up to the planned
# count. A least count of cells per tile let the count follow the
# placement: one host_if tile of 58 cells more gave release 1.1 37
# clusters.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set tiles {}
foreach place $places {
  lassign $place name x1 y1 x2 y2 points
  set columns [expr {max(1, int(ceil(($x2 - $x1) / $spare_pitch)))}]
  set rows    [expr {max(1, int(ceil(($y2 - $y1) / $spare_pitch)))}]
  set width   [expr {($x2 - $x1) / $columns}]
  set height  [expr {($y2 - $y1) / $rows}]
  set members {}
  foreach point $points {
    lassign $point x y
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
      continue
    }
    set column [expr {min($columns - 1, int(($x - $x1) / $width))}]
    set row    [expr {min($rows - 1, int(($y - $y1) / $height))}]
    dict lappend members "$row $column" $point
  }
  dict for {key points} $members {
    lappend tiles [list $name $key [llength $points] $points]
  }
}
if {[llength $tiles] < $spare_clusters} {
  error "[llength $tiles] tiles hold cells, $spare_clusters spare clusters planned"
}

# Each place first takes its own fullest tile, since a module packed
# into few tiles (host_if beside the hub) would otherwise get none.
set ranked [lsort -integer -decreasing -index 2 $tiles]
set chosen {}
set left_out {}
foreach tile $ranked {
  if {[lsearch -exact -index 0 $chosen [lindex $tile 0]] < 0} {
    lappend chosen $tile
  }
}
foreach tile $ranked {
  if {$tile in $chosen} {
    continue
  }
  if {[llength $chosen] < $spare_clusters} {
    lappend chosen $tile
  } else {
    lappend left_out $tile
  }
}
set spots {}
set taken [dict create]
foreach tile [lsort -dictionary -index 1 [lsort -dictionary -index 0 $chosen]] {
  lassign $tile name key count points
  if {![dict exists $taken $name]} {
    dict set taken $name 0
  }
  set x [median [lmap point $points {lindex $point 0}]]
  set y [median [lmap point $points {lindex $point 1}]]
  lappend spots [list $name [dict get $taken $name] $x $y]
  dict incr taken $name
}
foreach place $places {
  set name [lindex $place 0]
  if {![dict exists $taken $name]} {
    error "no spare cluster in $name among the $spare_clusters fullest tiles"
  }
  set counts [lsort -integer -decreasing [lmap tile $tiles {
    if {[lindex $tile 0] ne $name} continue
    lindex $tile 2
  }]]
  puts [format "Spare clusters of %-10s %2d of %2d tiles, cells of its tiles %s" \
    $name [dict get $taken $name] [llength $counts] [join $counts " "]]
}
puts "Spare clusters: fewest cells in a chosen tile [tcl::mathfunc::min {*}[lmap tile $chosen {lindex $tile 2}]], most in a tile left out [lindex $left_out 0 2]"

# ------------------------------------------------------------------
# Spares and their ties
# ------------------------------------------------------------------
# Each gate gets a tie-low cell of its own in the row above, with a net
# named after the gate. The legalizer then takes both to free sites. The
# net's name differs from the tie's, since the sign-off netlist reader
# refuses a cell and a net of one name.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

proc put_on_row {inst x y} {
  set row [row_at $x $y]
  if {$row eq "NULL"} {
    error "no row at [microns $x] [microns $y] for [$inst getName]"
  }
  lassign [$row getOrigin] row_x row_y
  set site [$row getSpacing]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_x + (($x - $row_x) / $site) * $site}] $row_y
  $inst setPlacementStatus PLACED
}

lassign $tie_low tie_name tie_pin
set tie_master [$db findMaster $tie_name]
if {$tie_master eq "NULL"} {
  error "no tie cell $tie_name"
}
set row_height_dbu [dbu $row_height]

set gates {}
foreach {master_name count} $spare_cluster {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend gates $master_name
  }
}
set masters [lmap master_name $gates {$db findMaster $master_name}]
if {"NULL" in $masters} {
  error "a spare cell of $spare_cluster is not in the library"
}
set span 0
foreach master $masters {
  incr span [$master getWidth]
}

set spare_list {}
foreach spot $spots {
  lassign $spot place index x y
  set cursor [expr {[dbu $x] - $span / 2}]
  set y_dbu  [dbu $y]

  set kinds {}
  foreach master_name $gates master $masters {
    regexp {^sg13g2_(.+)_\d+$} $master_name -> kind
    dict incr kinds $kind
    set name "${spare_prefix}${place}_${index}_${kind}_[dict get $kinds $kind]"
    set gate [odb::dbInst_create $block $master $name]
    set tie  [odb::dbInst_create $block $tie_master ${name}_tie]
    set net  [odb::dbNet_create $block ${name}_tie_net]
    put_on_row $gate $cursor $y_dbu
    put_on_row $tie $cursor [expr {$y_dbu + $row_height_dbu}]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    set_dont_touch [get_cells [list $name ${name}_tie]]
    set_dont_touch [get_nets ${name}_tie_net]
    lappend spare_list [list $name $master_name $place]
    incr cursor [$master getWidth]
  }
}
puts "Spare gates: [llength $spare_list] in [llength $spots] clusters"

# ------------------------------------------------------------------
# List
# ------------------------------------------------------------------
# Once legal, the spares and their ties are fixed: later legalization
# moved some of them, and the list must hold for the final layout. It gives the lower-left corner of each spare in microns.
proc fix_spares {file} {
  global spare_list
  set block [ord::get_db_block]
  set handle [open $file w]
  puts $handle [join {name kind x y place} "\t"]
  foreach spare $spare_list {
    lassign $spare name master_name place
    set inst [$block findInst $name]
    set tie  [$block findInst ${name}_tie]
    if {$inst eq "NULL" || $tie eq "NULL"} {
      close $handle
      error "spare $name or its tie is gone"
    }
    $inst setPlacementStatus FIRM
    $tie setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $handle [join [list $name $master_name [format %.3f [microns $x]] [format %.3f [microns $y]] $place] "\t"]
  }
  close $handle
}
