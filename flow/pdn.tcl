# ------------------------------------------------------------------
# pdn.tcl
# Rails, tap columns, block supply pins and SRAM grids
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $build_dir/scan.odb
set block [ord::get_db_block]

add_supply_connections
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Tap columns
# ------------------------------------------------------------------
# The middle band's regions, west to east
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_x2 [microns [$core xMax]]
set band {}
foreach region [$block getRegions] {
  set name [$region getName]
  if {![llength [lmap pattern $tap_regions {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend band [list [microns [$box xMin]] [microns [$box xMax]] $name]
  }
}
set band [lsort -real -index 0 $band]
if {[llength $band] < 2} {
  error "no regions of the middle band match $tap_regions"
}

# One column in each free column between lanes and at the core ends. The
# hub's edges take the columns of the channels instead.
set pair_width [expr {2.0 * $top_width + $top_spacing}]
set columns {}
set west [list $core_x1 core]
foreach entry [concat $band [list [list $core_x2 $core_x2 core]]] {
  lassign $entry x1 x2 name
  lassign $west gap_x1 west_name
  if {$west_name ne "hub" && $name ne "hub"} {
    if {$x1 - $gap_x1 < 2.0 * $pair_width} {
      error "the free column [format %.1f-%.1f $gap_x1 $x1] um has no room for a strap pair"
    }
    lappend columns [expr {($gap_x1 + $x1) / 2.0}]
  }
  set west [list $x2 $name]
}

# Two columns in each channel between SRAMs: one at its middle, and one
# just inside its outer end, where its rails end. The inner ends border the
# middle SRAMs, whose pin strips carry the sample ring's traffic to the hub
# centre, and a column there overflowed the global route.
set srams [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]
}]]
set die_centre [expr {($core_x1 + $core_x2) / 2.0}]
set inset [expr {$sram_halo_x + $pair_width / 2.0 + 1.0}]
set channel_columns {}
foreach first [lrange $srams 0 end-1] second [lrange $srams 1 end] {
  lassign $first - first_x2 first_y
  lassign $second second_x1 - second_y
  if {abs($first_y - $second_y) > 1.0 || $second_x1 <= $first_x2} {
    continue
  }
  set middle [expr {($first_x2 + $second_x1) / 2.0}]
  if {$middle < $die_centre} {
    lappend channel_columns $middle [expr {$first_x2 + $inset}]
  } else {
    lappend channel_columns $middle [expr {$second_x1 - $inset}]
  }
}
set channel_columns [lsort -real -unique $channel_columns]
if {![llength $channel_columns]} {
  error "no channels found between the SRAMs of a row"
}
set columns [concat $columns $channel_columns $hub_tap_columns]
set columns [lsort -real $columns]

# Supply pins held
set derived $columns
if {[llength $columns] != [llength $frozen_tap_columns]} {
  error "[llength $columns] tap columns found, [llength $frozen_tap_columns] supply pin columns frozen"
}
set columns [lmap column $columns frozen [lsort -real $frozen_tap_columns] {
  if {abs($column - $frozen) > $tap_column_tolerance} {
    error [format "tap column at %.2f um is %.2f um from its supply pin column at %.2f um" $column [expr {$column - $frozen}] $frozen]
  }
  set frozen
}]

# Region of the middle band under each column, to show a column that
# stands across a lane
set band_middle [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]
proc column_region {x} {
  global block pair_width band_middle
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[microns [$box yMin]] < $band_middle && [microns [$box yMax]] > $band_middle
          && $x + $pair_width / 2.0 > [microns [$box xMin]] && $x - $pair_width / 2.0 < [microns [$box xMax]]} {
        return [$region getName]
      }
    }
  }
  return free
}

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# Each column holds a VSS strap and a VDD strap, centred on the column.
# Metal5 runs parallel to the rails and cannot tap them, so the straps
# reach the Metal1 rails through stacks of few cuts, on the routing tracks,
# to take as few signal tracks as the current allows.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid core_grid -layer $rail_layer -width $rail_width -followpins
set report [open $build_dir/pdn_columns.rpt w]
puts $report [format "%-8s %10s %10s %12s  %s" column "x (um)" "pitch (um)" "derived (um)" region]
set previous $core_x1
set index 0
foreach column $columns found $derived {
  set first [expr {$column - $pair_width / 2.0 + $top_width / 2.0}]
  set offset [expr {round(($first - $core_x1) / $mfg_grid) * $mfg_grid}]
  add_pdn_stripe -grid core_grid -layer $top_layer -width $top_width -spacing $top_spacing \
    -pitch [expr {$core_x2 - $core_x1}] -offset $offset -number_of_straps 1
  puts $report [format "%-8d %10.3f %10.3f %12.3f  %s" [incr index] $column [expr {$column - $previous}] \
    $found [column_region $column]]
  set previous $column
}
close $report
add_pdn_connect -grid core_grid -layers [list $rail_layer $top_layer] \
  -max_columns $tap_cuts -ongrid $tap_track_layers

# SRAM grids
# The SRAM supplies stand upright on Metal4, so Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram_grid -layers [list $strap_layer $top_layer]

pdngen

# Taps left out
# Each stack takes horizontal tracks at its rail, so where the traffic
# across a column overflows, the rails of a span are tapped from the
# neighbouring columns alone; the TopMetal1 straps, the supply pins, stay.
foreach skip $tap_skips {
  lassign $skip x y1 y2
  set stacks {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        # Vias and their landing shapes, not the rails or the straps
        if {![$sbox isVia] && ([[$sbox getTechLayer] getName] in [list $rail_layer $top_layer]
                               || [microns [$sbox getDX]] > $pair_width)} {
          continue
        }
        set box_x [microns [expr {([$sbox xMin] + [$sbox xMax]) / 2}]]
        set box_y [microns [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
        if {abs($box_x - $x) < $pair_width / 2.0 && $box_y >= $y1 && $box_y <= $y2} {
          lappend stacks $sbox
        }
      }
    }
  }
  if {![llength $stacks]} {
    error "no tap stacks at $x um from $y1 to $y2 um"
  }
  foreach sbox $stacks {
    odb::dbSBox_destroy $sbox
  }
  puts "Shapes of tap stacks left out at $x um from $y1 to $y2 um: [llength $stacks]"
}

# Every shape of each supply joins the block pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
