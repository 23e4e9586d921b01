# ------------------------------------------------------------------
# floorplan.tcl
# Outline, SRAM rows, regions and pins
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

load_design_views
load_libraries slow
read_verilog $synth_netlist
link_design $design_top
load_constraints $func_sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Cell and SRAM area, flip-flops at their scan twins' area
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area 0.0
set netlist_cell_area 0.0
set sram_area 0.0
set cell_count 0
set flop_count 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    lappend srams $inst
    continue
  }
  incr cell_count
  set area [master_area $master]
  set netlist_cell_area [expr {$netlist_cell_area + $area}]
  if {[dict exists $scan_twins [$master getName]]} {
    set area [master_area [$db findMaster [dict get $scan_twins [$master getName]]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# Die at the aspect ratio, core inset by the margins:
# (ratio * H - 2mx) * (H - 2my) = core area, solved for the die height H
set core_target [expr {($cell_area + $sram_area) / $target_utilization}]
set mx $core_margin_x
set my $core_margin_y
set r  $die_aspect_ratio
set b  [expr {-2.0 * ($mx + $r * $my)}]
set c  [expr {4.0 * $mx * $my - $core_target}]
set die_height_target [expr {(-$b + sqrt($b * $b - 4.0 * $r * $c)) / (2.0 * $r)}]

set computed_rows  [expr {int(round(($die_height_target - 2.0 * $my) / $row_height))}]
set computed_sites [expr {int(round(($r * $die_height_target - 2.0 * $mx) / $site_width))}]

# The frozen outline stands from RTL freeze on; the one computed from this
# netlist is reported beside it
set rows  $computed_rows
set sites $computed_sites
if {[info exists frozen_rows]} {
  set rows  $frozen_rows
  set sites $frozen_sites
}
set die_x2  [expr {$sites * $site_width + 2.0 * $mx}]
set die_y2  [expr {$rows * $row_height + 2.0 * $my}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_x2 $die_y2] \
  -core_area [list $mx $my [expr {$die_x2 - $mx}] [expr {$die_y2 - $my}]]

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area_um2 [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

set report [open $build_dir/outline.rpt w]
puts $report [format "%-28s %12d" "standard cells" $cell_count]
puts $report [format "%-28s %12d" "flip-flops" $flop_count]
puts $report [format "%-28s %12d" "SRAMs" [llength $srams]]
puts $report [format "%-28s %12.1f" "cell area, netlist (um2)" $netlist_cell_area]
puts $report [format "%-28s %12.1f" "cell area, scan (um2)" $cell_area]
puts $report [format "%-28s %12.1f" "SRAM area (um2)" $sram_area]
puts $report [format "%-28s %12.3f" "target utilization" $target_utilization]
puts $report [format "%-28s %12.1f" "core target (um2)" $core_target]
puts $report [format "%-28s %12d" "rows" $rows]
puts $report [format "%-28s %12d" "sites per row" $sites]
puts $report [format "%-28s %12d" "rows, this netlist" $computed_rows]
puts $report [format "%-28s %12d" "sites, this netlist" $computed_sites]
puts $report [format "%-28s %12.3f" "die width (um)" $die_width]
puts $report [format "%-28s %12.3f" "die height (um)" $die_height]
puts $report [format "%-28s %12.4f" "die aspect ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %12.3f %.3f %.3f %.3f" "core box (um)" $core_x1 $core_y1 $core_x2 $core_y2]
puts $report [format "%-28s %12.1f" "core area (um2)" $core_area_um2]
puts $report [format "%-28s %12.4f" "utilization, scan" [expr {($cell_area + $sram_area) / $core_area_um2}]]
puts $report [format "%-28s %12.4f" "utilization, netlist" [expr {($netlist_cell_area + $sram_area) / $core_area_um2}]]
close $report

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------

# The kit's default tracks miss the cells' pin grid, so the lower five
# layers get the site width across and the pin pitch along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
limit_routing_layers

# ------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------

proc on_grid {value} {
  global mfg_grid
  return [expr {round($value / $mfg_grid) * $mfg_grid}]
}

set placed {}
proc place_row {names orient y} {
  global block core_x1 core_x2 placed
  set insts {}
  set total 0.0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "SRAM $name is not in the netlist"
    }
    lappend insts $inst
    set total [expr {$total + [microns [[$inst getMaster] getWidth]]}]
  }
  set gap [expr {($core_x2 - $core_x1 - $total) / ([llength $insts] - 1)}]
  if {$gap < 0} {
    error "SRAM row does not fit the core width"
  }
  set x $core_x1
  foreach inst $insts {
    set width [microns [[$inst getMaster] getWidth]]
    place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
    set x [expr {$x + $width + $gap}]
  }
  return $gap
}

set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set north_gap [place_row $north_row $north_orient [expr {$core_y2 - $sram_height}]]
set south_gap [place_row $south_row $south_orient $core_y1]

set report [open $build_dir/outline.rpt a]
puts $report [format "%-28s %12.3f" "north channels (um)" $north_gap]
puts $report [format "%-28s %12.3f" "south channels (um)" $south_gap]
close $report

foreach inst $srams {
  if {$inst ni $placed} {
    error "macro [$inst getName] has no place in the SRAM rows"
  }
}

# Keep-outs
# Rows are cut round each SRAM, and the halo is recorded on the instance.
cut_rows -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
foreach inst $srams {
  odb::dbBox_create $inst [dbu $sram_halo_x] [dbu $sram_halo_y] [dbu $sram_halo_x] [dbu $sram_halo_y]
}

# Channels
# The placer would fill the gaps between SRAMs with logic and leave the
# routes from the pins no room at the channel mouths, so each channel is
# closed to global placement by a soft blockage.
proc row_channels {names} {
  global block
  set spans {}
  set insts [lmap name $names {$block findInst $name}]
  foreach left [lrange $insts 0 end-1] right [lrange $insts 1 end] {
    lappend spans [list [microns [[$left getBBox] xMax]] [microns [[$right getBBox] xMin]]]
  }
  return $spans
}
set north_channels [row_channels $north_row]
set south_channels [row_channels $south_row]

foreach span $north_channels {
  lassign $span x1 x2
  create_blockage -soft -region [list $x1 [expr {$core_y2 - $channel_blockage_depth}] $x2 $core_y2]
}
foreach span $south_channels {
  lassign $span x1 x2
  create_blockage -soft -region [list $x1 $core_y1 $x2 [expr {$core_y1 + $channel_blockage_depth}]]
}

# Crowded gcells
# Boxes where the traffic to the hub fills the horizontal tracks are kept
# free of cells, so that the cells' own wires do not add to it there.
foreach box $cell_free_boxes {
  create_blockage -region $box
}

# ------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------

# Middle band between the SRAM rows and their halos
set band_y1 [expr {$core_y1 + $sram_height + $sram_halo_y}]
set band_y2 [expr {$core_y2 - $sram_height - $sram_halo_y}]
set centre  [expr {($core_x1 + $core_x2) / 2.0}]

# Area of a group of cells, flip-flops at their scan twins' area
proc group_area {insts} {
  global db scan_twins
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

set region_report [open $build_dir/regions.rpt w]
proc add_region {name x1 y1 x2 y2 insts} {
  global block region_report
  if {![llength $insts]} {
    error "region $name has no cells"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts $region_report [format "%-18s %10.3f %10.3f %10.3f %10.3f %8d %12.1f" \
    $name $x1 $y1 $x2 $y2 [llength $insts] [group_area $insts]]
}

# SRAM pin strips
proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}
proc pin_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set wanted [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$wanted && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Read data runs through buffers and inverters to its capture registers.
# Anything else on the way is listed and left out.
set unregistered {}
proc cells_after {net} {
  global unregistered
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found $inst
      foreach next [pin_nets $inst out] {
        lappend found {*}[cells_after $next]
      }
    } else {
      lappend unregistered [$inst getName]
    }
  }
  return $found
}

# An input comes from a register through buffers and inverters, and through
# at most one gate (the wrapper's read enable).
proc cells_before {net gates} {
  global unregistered
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_repeater $inst] || $gates > 0} {
      lappend found $inst
      set left [expr {[is_repeater $inst] ? $gates : $gates - 1}]
      foreach next [pin_nets $inst in] {
        lappend found {*}[cells_before $next $left]
      }
    } else {
      lappend unregistered [$inst getName]
    }
  }
  return $found
}

# Area of the tie cells that the SRAM's tied pins get, one each, beside the
# pin; they join the strip after placement
proc sram_tie_area {sram} {
  global tie_low tie_high
  set masters [list [lindex $tie_low 0] [lindex $tie_high 0]]
  set area 0.0
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $masters} {
        set area [expr {$area + [master_area [[$driver getInst] getMaster]]}]
      }
    }
  }
  return $area
}

proc sram_pin_cells {sram} {
  global sram_pin_buses
  set cells {}
  foreach iterm [$sram getITerms] {
    regsub {\[\d+\]$} [[$iterm getMTerm] getName] {} bus
    set net [$iterm getNet]
    if {$bus ni $sram_pin_buses || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend cells {*}[cells_after $net]
    } else {
      lappend cells {*}[cells_before $net 1]
    }
  }
  return [lsort -unique $cells]
}

proc row_edge {y direction} {
  global core_y1 row_height
  set rows [expr {($y - $core_y1) / $row_height}]
  set rows [expr {$direction eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
  return [expr {$core_y1 + $rows * $row_height}]
}

# Logic in front of registers, back to the nearest registers, within a
# prefix; clock, reset and scan pins are not followed
proc cells_in_front {registers prefix} {
  set found {}
  set nets {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK RESET_B SET_B}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $found $inst] || [is_register $inst] || [[$inst getMaster] isBlock]
          || ![string equal -length [string length $prefix] $prefix $name]} {
        continue
      }
      dict set found $inst 1
      lappend nets {*}[pin_nets $inst in]
    }
  }
  return [dict keys $found]
}

# Cones of the SRAMs that take them; a cell in front of both SRAMs stays
# free
set cones {}
set cone_count {}
foreach name $strip_cone_srams {
  set registers {}
  foreach cell [sram_pin_cells [$block findInst $name]] {
    if {[is_register $cell]} {
      lappend registers $cell
    }
  }
  set cone [cells_in_front $registers $strip_cone_prefix]
  dict set cones $name $cone
  foreach cell $cone {
    dict incr cone_count $cell
  }
}

# Each strip spans its SRAM and reaches into the band from the halo's edge.
# The logic in front of a strip's registers lies in a region of the same
# width beyond it, so that the strip keeps to its depth.
set region_y1 $band_y1
set region_y2 $band_y2
foreach name [concat $north_row $south_row] {
  set sram  [$block findInst $name]
  set box   [$sram getBBox]
  set x1    [microns [$box xMin]]
  set x2    [microns [$box xMax]]
  regexp {([^.]+)\.u_macro$} $name -> wrapper
  set parts [list $strip_prefix$wrapper [sram_pin_cells $sram]]
  if {[dict exists $cones $name]} {
    set own [lmap cell [dict get $cones $name] {expr {[dict get $cone_count $cell] == 1 ? $cell : [continue]}}]
    puts "Cells in front of the registers of $name: [llength $own]"
    lappend parts $front_prefix$wrapper $own
  }
  set edge [expr {$name in $north_row ? $band_y2 : $band_y1}]
  set ties [dict create $strip_prefix$wrapper [sram_tie_area $sram]]
  foreach {region cells} $parts {
    set tie_area [expr {[dict exists $ties $region] ? [dict get $ties $region] : 0.0}]
    set depth [expr {([group_area $cells] + $tie_area) / $strip_density / ($x2 - $x1)}]
    if {$name in $north_row} {
      set y2 $edge
      set y1 [row_edge [expr {$y2 - $depth}] down]
      set edge $y1
      set region_y2 [expr {min($region_y2, $y1)}]
    } else {
      set y1 $edge
      set y2 [row_edge [expr {$y1 + $depth}] up]
      set edge $y2
      set region_y1 [expr {max($region_y1, $y2)}]
    }
    add_region $region $x1 $y1 $x2 $y2 $cells
  }

  # Gutter
  # Rows of no region between the strip's last region and the band's, for
  # the cells that the repairs add between the strip and its SRAM. Those
  # cells join no group, so they are kept out of every region: with the
  # band flush against the south strips, the hold buffers of the south
  # middle SRAM's data pins were put beyond both ends of its strip, and
  # their wires ran back along the SRAM edge, up to 1,700 um for a pin 52 um
  # from its register.
  set row [expr {$name in $north_row ? "north" : "south"}]
  set gutter [expr {[dict get $strip_gutter_rows $row] * $row_height}]
  if {$row eq "north"} {
    set region_y2 [expr {min($region_y2, $edge - $gutter)}]
  } else {
    set region_y1 [expr {max($region_y1, $edge + $gutter)}]
  }
}
if {[llength $unregistered]} {
  puts $region_report "SRAM pins without a register: [lsort -unique $unregistered]"
}

# A region is as wide as its cells need at the region density, centred on
# a column of the band inside the strips. Regions are closed to other
# cells, so the rest of each column stays free for them.
proc region_width {insts density} {
  global region_y1 region_y2
  return [expr {[group_area $insts] / $density / ($region_y2 - $region_y1)}]
}

proc make_region {name centre limit insts density} {
  global region_y1 region_y2
  set width [region_width $insts $density]
  if {$width > $limit} {
    error "region $name needs [format %.1f $width] um of a [format %.1f $limit] um column"
  }
  set x1 [on_grid [expr {$centre - $width / 2.0}]]
  set x2 [on_grid [expr {$centre + $width / 2.0}]]
  add_region $name $x1 $region_y1 $x2 $region_y2 $insts
}

# Hub at the centre, in a column as wide as it needs and the lane gap
# Cells that a strip holds stay there, and SRAMs have their rows
set hub_members {}
foreach prefix $hub_prefixes {
  foreach inst [instances_under $prefix] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lappend hub_members $inst
    }
  }
}
foreach {register_prefix cone_prefix} $hub_cones {
  set registers [lmap inst [instances_under $register_prefix] {expr {[is_register $inst] ? $inst : [continue]}}]
  foreach inst [cells_in_front $registers $cone_prefix] {
    if {[$inst getGroup] eq "NULL" && $inst ni $hub_members} {
      lappend hub_members $inst
    }
  }
}

# Registers that only hub cells read join the hub
set in_hub [dict create]
foreach inst $hub_members {
  dict set in_hub $inst 1
}
set hub_read 0
foreach prefix $hub_read_prefixes {
  foreach inst [instances_under $prefix] {
    if {![is_register $inst] || [$inst getGroup] ne "NULL" || [dict exists $in_hub $inst]} {
      continue
    }
    set loads 0
    set outside 0
    foreach net [pin_nets $inst out] {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} {
          continue
        }
        incr loads
        if {![dict exists $in_hub $load]} {
          incr outside
        }
      }
    }
    if {$loads && !$outside} {
      lappend hub_members $inst
      incr hub_read
    }
  }
}
puts "Registers read by the hub alone, joined to it: $hub_read"
set hub_column [expr {[region_width $hub_members $hub_density] + 2.0 * $lane_gap}]
make_region hub $centre $hub_column $hub_members $hub_density

# Lanes, counted in the netlist
set lane_count 0
while {[llength [instances_under [format $lane_prefix $lane_count]]]} {
  incr lane_count
}
if {$lane_count < 2 || $lane_count % 2} {
  error "$lane_count lanes under [format $lane_prefix N]; an even number is needed"
}

# Lanes in equal columns, the first half west of the hub
set half [expr {$lane_count / 2}]
set column [expr {($centre - $hub_column / 2.0 - $core_x1) / $half}]
for {set k 0} {$k < $lane_count} {incr k} {
  if {$k < $half} {
    set middle [expr {$core_x1 + ($k + 0.5) * $column}]
  } else {
    set middle [expr {$centre + $hub_column / 2.0 + ($k - $half + 0.5) * $column}]
  }
  make_region lane_$k $middle [expr {$column - $lane_gap}] [instances_under [format $lane_prefix $k]] $region_density
}

# Broadcast halves
# Each half stage fills the free column between the hub and the lanes that
# its registers load, less a quarter of a lane gap on each side, so that
# the repair buffers of its wires to the lanes find room in it.
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set hub_x1 [microns [$hub_box xMin]]
set hub_x2 [microns [$hub_box xMax]]
set half 0
while {[llength [set members [instances_under [format $bcast_half_prefix $half]]]]} {
  set fed {}
  foreach inst $members {
    foreach net [pin_nets $inst out] {
      foreach iterm [$net getITerms] {
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL" && [string match lane_* [$group getName]]} {
          dict set fed [$group getName] 1
        }
      }
    }
  }
  if {![dict size $fed]} {
    error "broadcast half $half loads no lane"
  }
  set west_lanes 0
  set edges {}
  foreach name [dict keys $fed] {
    set box [lindex [[$block findRegion $name] getBoundaries] 0]
    if {[$box xMax] <= [$hub_box xMin]} {
      incr west_lanes
      lappend edges [microns [$box xMax]]
    } else {
      lappend edges [microns [$box xMin]]
    }
  }
  if {$west_lanes == [dict size $fed]} {
    set gap [list [tcl::mathfunc::max {*}$edges] $hub_x1]
  } elseif {$west_lanes == 0} {
    set gap [list $hub_x2 [tcl::mathfunc::min {*}$edges]]
  } else {
    error "broadcast half $half loads lanes on both sides of the hub"
  }
  lassign $gap x1 x2
  set width [expr {$x2 - $x1 - $lane_gap / 2.0}]
  if {[region_width $members $region_density] > $width} {
    error "region bcast_$half needs [format %.1f [region_width $members $region_density]] um of a [format %.1f $width] um column"
  }
  add_region bcast_$half [on_grid [expr {$x1 + $lane_gap / 4.0}]] $region_y1 [on_grid [expr {$x2 - $lane_gap / 4.0}]] $region_y2 $members
  incr half
}

# Units at a channel mouth
# A unit of no other region that works with the pins of a channel lies at
# its mouth, between the SRAMs' halos and from the band's regions to the
# channel's blockage.
foreach {prefix row index} $mouth_units {
  set members [lmap inst [instances_under $prefix] {
    expr {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  set channels [expr {$row eq "north" ? $north_channels : $south_channels}]
  if {$index >= [llength $channels]} {
    error "no $row channel $index for $prefix"
  }
  lassign [lindex $channels $index] x1 x2
  set x1 [on_grid [expr {$x1 + $sram_halo_x}]]
  set x2 [on_grid [expr {$x2 - $sram_halo_x}]]
  if {$row eq "north"} {
    set y1 $region_y2
    set y2 [row_edge [expr {$core_y2 - $channel_blockage_depth}] down]
  } else {
    set y1 [row_edge [expr {$core_y1 + $channel_blockage_depth}] up]
    set y2 $region_y1
  }
  set need [expr {[group_area $members] / $region_density}]
  if {$need > ($x2 - $x1) * ($y2 - $y1)} {
    error "the $row mouth $index has [format %.0f [expr {($x2 - $x1) * ($y2 - $y1)}]] um2, $prefix needs [format %.0f $need]"
  }
  regsub -all {[^a-z0-9_]} [string trimleft $prefix u_] {} unit
  add_region mouth_$unit $x1 $y1 $x2 $y2 $members
}
close $region_report

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# Ports of each edge, in the order of the settings, bus bits ascending
set assigned {}
proc edge_ports {patterns} {
  global block assigned
  set names [lmap term [$block getBTerms] {$term getName}]
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      regsub {\[\d+\]$} $name {} base
      if {[string match $pattern $base] && $name ni $assigned} {
        lappend matched $name
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    set matched [lsort -dictionary $matched]
    lappend ports {*}$matched
    lappend assigned {*}$matched
  }
  return $ports
}

# Pins in a row centred on a span of the edge, one every few tracks
proc place_edge {ports edge layer from to} {
  global die_width die_height track_x_pitch track_y_pitch pin_pitch_tracks
  set step [expr {$edge eq "west" ? $track_y_pitch : $track_x_pitch}]
  set pitch [expr {$pin_pitch_tracks * $step}]
  set length [expr {([llength $ports] - 1) * $pitch}]
  if {$length > $to - $from} {
    error "[llength $ports] pins do not fit the $edge edge between $from and $to"
  }
  set start [expr {round((($from + $to - $length) / 2.0) / $step) * $step}]
  set position $start
  foreach port $ports {
    switch $edge {
      west  { set location [list 0.0 $position] }
      north { set location [list $position $die_height] }
      south { set location [list $position 0.0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Clocks, resets and scan enter the middle band from the west
place_edge [edge_ports $west_pins] west $west_pin_layer $band_y1 $band_y2

# AHB-Lite and interrupt through the north-west channel
lassign [lindex $north_channels 0] x1 x2
place_edge [edge_ports $north_pins] north $north_pin_layer $x1 $x2

# Front end, temperature and trim through the south-west channel
lassign [lindex $south_channels 0] x1 x2
place_edge [edge_ports $south_pins] south $south_pin_layer $x1 $x2

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getName] ni $assigned} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without an edge: $unplaced"
}

# ------------------------------------------------------------------
# Supplies and save
# ------------------------------------------------------------------

add_supply_connections
save_stage floorplan
