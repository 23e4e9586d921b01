# ------------------------------------------------------------------
# common.tcl
# Libraries, corners and constraints shared by the stages
# ------------------------------------------------------------------

# Slow corner alone, or slow and fast
proc load_libraries {{corners slow}} {
  global slow_libs fast_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $slow_libs {
      read_liberty $lib
    }
  }
}

proc load_design_views {} {
  global tech_lef cell_lef sram_lef
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
}

proc load_constraints {sdc_file} {
  global rc_file dont_use_cells
  read_sdc $sdc_file
  source $rc_file
  kit_via_resistance
  set_dont_use $dont_use_cells
}

# Via resistance of the technology LEF
# The platform's wire settings give every via a tenth of the kit's
# resistance, which sign-off's extraction takes from the LEF. On long
# routed nets the flow then read half of sign-off's slew, so the LEF's
# values are put back.
proc kit_via_resistance {} {
  global tech_lef
  set handle [open $tech_lef r]
  set layer ""
  set cut 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
}

# Signals and clocks stay on Metal5 and below
proc limit_routing_layers {} {
  global signal_layers
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc add_supply_connections {} {
  global sram_master
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$} -power
  add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$} -ground
  global_connect
}

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances whose name begins with a prefix; the netlist escapes the
# brackets of generate blocks, which the prefix leaves plain
proc instances_under {prefix} {
  set found {}
  set length [string length $prefix]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length $length $prefix $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Names of the cells that a stage starts with
proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Distance in database units from a point to the nearest box of a
# group's region; a group without a region is taken as out of reach
proc group_distance {group x y} {
  set nearest ""
  foreach region [[ord::get_db_block] getRegions] {
    if {$group ni [$region getGroups]} {
      continue
    }
    foreach box [$region getBoundaries] {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$nearest eq "" || $dx + $dy < $nearest} {
        set nearest [expr {$dx + $dy}]
      }
    }
  }
  return [expr {$nearest eq "" ? 1e12 : $nearest}]
}

# Regions for added cells
# Buffers and ties that the layout steps add either belong to no group or
# take their driver's, wherever they stand, and the legalizer then moves
# them into or out of regions by hundreds of microns. Each added cell takes
# the group of the region that holds it, and the pin-side halo of an SRAM
# counts as part of its strip. Cells of the netlist (those in kept) keep
# the groups that the floorplan gave them.
proc join_regions {kept} {
  global north_row south_row strip_prefix sram_halo_y tie_low tie_high strip_join_distance
  set block [ord::get_db_block]
  set areas {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend areas [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach name [concat $north_row $south_row] {
    regexp {([^.]+)\.u_macro$} $name -> wrapper
    set group [$block findGroup $strip_prefix$wrapper]
    set box [[$block findInst $name] getBBox]
    if {$name in $north_row} {
      set y1 [expr {[$box yMin] - [dbu $sram_halo_y]}]
      set y2 [$box yMin]
    } else {
      set y1 [$box yMax]
      set y2 [expr {[$box yMax] + [dbu $sram_halo_y]}]
    }
    lappend areas [list $group [$box xMin] $y1 [$box xMax] $y2]
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $kept [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target NULL
    foreach area $areas {
      lassign $area group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set target $group
        break
      }
    }
    # A tie cell takes its load's name, so it takes its load's group too:
    # beside a free reset synchronizer at a region's edge it had joined the
    # region. A tie of an SRAM pin joins that SRAM's strip: left free, the
    # 206 ties of the south middle SRAM were pushed out of its full strip
    # to both ends, and their wires back along the SRAM overflowed the
    # global route there.
    foreach tie [list $tie_low $tie_high] {
      lassign $tie master pin
      if {[[$inst getMaster] getName] eq $master && [set net [[$inst findITerm $pin] getNet]] ne "NULL"} {
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {$load eq $inst} {
            continue
          }
          if {[[$load getMaster] isBlock] && [regexp {([^.]+)\.u_macro$} [$load getName] -> wrapper]} {
            set target [$block findGroup $strip_prefix$wrapper]
          } else {
            set target [$load getGroup]
          }
          break
        }
      }
    }
    # An added cell in a pin strip that drives cells outside the strip
    # belongs to the wire that passes it, not to the SRAM: in the strip of
    # the south middle SRAM such buffers of long nets filled the rows to 76%
    # and the first global route overflowed at the strip's ends. It joins
    # the group of its loads where they all share one, and no group
    # otherwise. A clock leaf buffer that the tree builder put in the strip
    # under its eight registers in the hub's first row, left without a
    # group, was legalized 500 um away, beyond the strip's end, and its
    # wire broke the clock slew limit.
    #
    # The loads' group is taken only where its region comes within
    # strip_join_distance of the cell. A buffer on the far end of a strip
    # register's wire, whose loads lay in the hub 765 um away, was moved
    # into the hub, and the register's size-1 output then drove the whole
    # wire (1.36 ns of slew against 0.6). Where the loads' region is far,
    # or the loads have no group, a cell that a register of the strip
    # drives stays in the strip beside it, and any other leaves it.
    if {$target ne "NULL" && [string match $strip_prefix* [$target getName]]} {
      set groups {}
      set driven_from_strip 0
      foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {[$iterm isInputSignal]} {
          foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [[$source getInst] getGroup] eq $target} {
              set driven_from_strip 1
            }
          }
          continue
        }
        if {![$iterm isOutputSignal]} {
          continue
        }
        foreach load_iterm [$net getITerms] {
          set load [$load_iterm getInst]
          if {$load ne $inst && ![[$load getMaster] isBlock]} {
            dict set groups [$load getGroup] 1
          }
        }
      }
      if {[dict size $groups] > 0 && $target ni [dict keys $groups]} {
        set loads_group [expr {[dict size $groups] == 1 ? [lindex [dict keys $groups] 0] : "NULL"}]
        if {$loads_group ne "NULL" && [group_distance $loads_group $x $y] <= [dbu $strip_join_distance]} {
          set target $loads_group
        } elseif {!$driven_from_strip} {
          set target NULL
        }
      } elseif {[dict size $groups] > 1 && !$driven_from_strip} {
        set target NULL
      }
    }
    set current [$inst getGroup]
    if {$current eq $target} {
      continue
    }
    if {$current ne "NULL"} {
      $current removeInst $inst
    }
    if {$target ne "NULL"} {
      $target addInst $inst
    }
    incr moved
  }
  return $moved
}

# Buffers and inverters that drive nothing, taken out until none is left;
# the tie folding and the scan swap leave some behind. Spares are kept.
proc remove_unloaded_repeaters {} {
  global spare_prefix
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    set unloaded {}
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
          || [string match ${spare_prefix}* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      set net [$output getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend unloaded [list $inst $net]
      }
    }
    foreach entry $unloaded {
      lassign $entry inst net
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Parasitics of each corner
# The kit's extraction rules hold one model. Sign-off scales the
# capacitance of its one extraction by the SPEF's capacitance unit, 1.12 at
# the slow corner and 0.88 at the fast one; the flow extracts once and reads
# the same scaled copies into the scenes of each corner.
proc scale_spef_capacitance {source target factor} {
  set input [open $source r]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
      puts $output "*C_UNIT $factor PF"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "$source has no capacitance unit of 1 PF"
  }
}

# A typical scene, where the route stage has added one (flow/clock_sizing.tcl),
# gets the nominal extraction, as sign-off's typical corner does.
proc corner_parasitics {} {
  global build_dir rcx_rules rc_corner_scale
  extract_parasitics -ext_model_file $rcx_rules
  set nominal $build_dir/parasitics_nominal.spef
  write_spef $nominal
  foreach {corner factor} $rc_corner_scale {
    set spef $build_dir/parasitics_$corner.spef
    scale_spef_capacitance $nominal $spef $factor
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $spef
    }
  }
  if {[info exists ::cs::scene] && [info exists ::cs::defined]} {
    read_spef -corner $::cs::scene $nominal
  }
  file delete $nominal
}

# Extraction rules with every capacitance of the kit's rules scaled
# A repair that extracts by itself hands one extraction to every scene, so
# it gets the slow corner's capacitance: setup there then reads as at
# sign-off, and hold at the fast corner read within 0.003 ns of that
# corner's own parasitics. Resistance tables (RESOVER) are kept.
proc scaled_rules {factor target} {
  global rcx_rules
  set input [open $rcx_rules r]
  set output [open $target w]
  set table ""
  set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
  while {[gets $input line] >= 0} {
    if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> kind]} {
      set table $kind
    } elseif {$table ne "RESOVER" && [regexp "^($number) ($number) ($number) ($number)\$" $line -> distance coupling fringe resistance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
  return $target
}
