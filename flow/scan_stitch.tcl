# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location after global placement
# ------------------------------------------------------------------
# Sourced by place.tcl between global placement and repair, so that the
# repair buffers the chain wires and the scan_en tree.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------
# Scan flops and their clock domains
# ------------------------------------------------------------------
# A clock pin is traced back through clock gates and buffers to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

set scan_masters [lsort -unique [dict values $scan_twins]]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} {
    error "[$inst getName]: clock traced to '$clock', not to a scan clock"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y $clock]
}

# ------------------------------------------------------------------
# Order
# ------------------------------------------------------------------
# The flops are cut by height into as many bands of equal count as there
# are chains. A chain runs east along the upper half of its band and back
# west along the lower half, so it starts and ends at the west edge. The
# north band takes the chain whose ports lie furthest north. A band's hclk
# flops form a segment of their own.
set chain_count [llength [get_ports {scan_in[*]}]]
if {$chain_count != $scan_chain_count} {
  error "$chain_count scan inputs, $scan_chain_count chains expected"
}

set port_rows {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    error "scan_in\[$chain\] has no pin"
  }
  lappend port_rows [list $chain $y]
}
set chains_north_first {}
foreach row [lsort -integer -decreasing -index 1 $port_rows] {
  lappend chains_north_first [lindex $row 0]
}

# Synchronizers
# Each second stage follows its own first stage, so a first stage feeds
# nothing but its own chain neighbour, and no segment ends on a first stage.
proc instance_name {flop} {
  return [string map {\\ {}} [[lindex $flop 0] getName]]
}

proc keep_synchronizers {segment} {
  set names {}
  set seconds {}
  foreach flop $segment {
    set name [instance_name $flop]
    dict set names $name 1
    if {[string match {*.stage2*} $name]} {
      dict set seconds $name $flop
    }
  }
  set result {}
  foreach flop $segment {
    set name [instance_name $flop]
    if {[string match {*.stage2*} $name] && [dict exists $names [string map {.stage2 .stage1} $name]]} {
      continue
    }
    lappend result $flop
    set partner [string map {.stage1 .stage2} $name]
    if {[string match {*.stage1*} $name] && [dict exists $seconds $partner]} {
      lappend result [dict get $seconds $partner]
    }
  }
  # A segment that would end on a first stage ends on the last flop that
  # belongs to no synchronizer instead
  if {[llength $result] > 1 && [string match {*.stage1*} [instance_name [lindex $result end]]]} {
    for {set index [expr {[llength $result] - 2}]} {$index >= 0} {incr index -1} {
      set name [instance_name [lindex $result $index]]
      if {![string match {*.stage1*} $name] && ![string match {*.stage2*} $name]} {
        set result [concat [lreplace $result $index $index] [list [lindex $result $index]]]
        break
      }
    }
  }
  return $result
}

# Out along the upper half of a set of flops and back along the lower half
proc out_and_back {members} {
  set members [lsort -integer -decreasing -index 2 $members]
  set middle  [expr {[llength $members] / 2}]
  set outward [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$middle - 1}]]]
  set inward  [lsort -integer -decreasing -index 1 [lrange $members $middle end]]
  return [concat $outward $inward]
}

set by_height [lsort -integer -decreasing -index 2 $flops]
set total     [llength $by_height]
set bands     {}
set band_of   [dict create]
for {set band 0} {$band < $chain_count} {incr band} {
  set first [expr {($total * $band) / $chain_count}]
  set last  [expr {($total * ($band + 1)) / $chain_count - 1}]
  set members [lrange $by_height $first $last]
  foreach flop $members {
    dict set band_of [instance_name $flop] $band
  }
  lappend bands $members
}

# A synchronizer's second stage joins the band of its first stage, so that
# no band holds a first stage without the stage after it
set moved 0
for {set band 0} {$band < $chain_count} {incr band} {
  foreach flop [lindex $bands $band] {
    set partner [string map {.stage1 .stage2} [instance_name $flop]]
    if {![string match {*.stage1*} [instance_name $flop]] || ![dict exists $band_of $partner]} {
      continue
    }
    set other [dict get $band_of $partner]
    if {$other == $band} {
      continue
    }
    set others [lindex $bands $other]
    set index [lsearch -exact [lmap item $others {instance_name $item}] $partner]
    lset bands $band [concat [lindex $bands $band] [list [lindex $others $index]]]
    lset bands $other [lreplace $others $index $index]
    dict set band_of $partner $band
    incr moved
  }
}
puts "Synchronizer second stages moved to their first stage's band: $moved"

set order [dict create]
for {set band 0} {$band < $chain_count} {incr band} {
  set members [lindex $bands $band]

  # The hclk flops of a band (host_if, at the mouth of the north-west
  # channel) are taken as one segment where the clk flops' outward run
  # reaches them, so that both ends of the chain stay at the west edge; the
  # chain then changes clock twice, each time through a lockup latch.
  set host {}
  set compute {}
  foreach flop $members {
    if {[lindex $flop 3] eq $scan_lockup_clock} {
      lappend host $flop
    } else {
      lappend compute $flop
    }
  }
  set compute [keep_synchronizers [out_and_back $compute]]
  if {![llength $host]} {
    dict set order [lindex $chains_north_first $band] [list $compute]
    continue
  }
  # The segment is entered at its west end. In its own out-and-back order
  # it can start far east: in release 1.1 one host flop of chain 7 stood at
  # the west edge, no clk flop lay west of it, and the chain began with the
  # segment's far end, 798 um from the edge.
  set host [out_and_back $host]
  if {[lindex $host end 1] < [lindex $host 0 1]} {
    set host [lreverse $host]
    puts "Scan chain [lindex $chains_north_first $band]: hclk segment entered at its west end"
  }
  set split 0
  while {$split < [llength $compute] / 2 && [lindex $compute $split 1] < [lindex $host 0 1]} {
    incr split
  }
  while {$split > 0 && [string match {*.stage1*} [instance_name [lindex $compute [expr {$split - 1}]]]]} {
    incr split -1
  }
  dict set order [lindex $chains_north_first $band] \
    [list [lrange $compute 0 [expr {$split - 1}]] $host [lrange $compute $split end]]
}

# Chain ends
# Every chain must start and end within the westmost lane column, whose east
# edge lies midway between the first two lane regions. The stage stops here
# rather than leave a far end to the routed database.
set lane_boxes {}
foreach name $scan_end_regions {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "no region $name for the scan chain ends"
  }
  lappend lane_boxes [lindex [$region getBoundaries] 0]
}
set end_limit [expr {([[lindex $lane_boxes 0] xMax] + [[lindex $lane_boxes 1] xMin]) / 2}]
set far_ends {}
dict for {chain segments} $order {
  set members [concat {*}$segments]
  foreach flop [list [lindex $members 0] [lindex $members end]] {
    if {[lindex $flop 1] > $end_limit} {
      lappend far_ends "chain $chain [instance_name $flop] at [format %.1f [microns [lindex $flop 1]]] um"
    }
  }
}
if {[llength $far_ends]} {
  error "scan chain ends beyond [format %.1f [microns $end_limit]] um: [join $far_ends {, }]"
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master    [$db findMaster [lindex $tie_high 0]]
if {$lockup_master eq "NULL" || $tie_master eq "NULL"} {
  error "no lockup latch $scan_lockup_cell or tie cell [lindex $tie_high 0]"
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set lockup_tie ""
set report_rows {}
set lockups 0
dict for {chain segments} $order {
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    error "no net on scan_in\[$chain\]"
  }
  set position 0
  set last_flop ""
  set latch_index 0
  foreach segment $segments {
    set segment [keep_synchronizers $segment]
    if {![llength $segment]} {
      continue
    }

    # Lockup latch, transparent while the launching clock is low
    if {$last_flop ne "" && [lindex $last_flop 3] ne [lindex $segment 0 3]} {
      set last [lindex $last_flop 0]
      set latch_name "scan_lockup_${chain}_$latch_index"
      incr latch_index
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      lassign [$last getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      if {$lockup_tie eq ""} {
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set lockup_tie [odb::dbNet_create $block scan_lockup_tie_net]
        [$tie findITerm [lindex $tie_high 1]] connect $lockup_tie
      }
      [$latch findITerm RESET_B] connect $lockup_tie
      [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous
      lappend report_rows [list $chain $position $latch_name lockup [lindex $last_flop 3]]
      incr position
      incr lockups
    }

    foreach flop $segment {
      set inst [lindex $flop 0]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [output_net $inst]
      lappend report_rows [list $chain $position [instance_name $flop] flop [lindex $flop 3]]
      incr position
      set last_flop $flop
    }
  }

  # The RTL ties each scan output low through a buffer, which now takes the
  # chain's last flop.
  set out_net [$block findNet "scan_out\[$chain\]"]
  set drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "scan_out\[$chain\] has [llength $drivers] drivers, one expected"
  }
  set buffer [[lindex $drivers 0] getInst]
  set input [$buffer findITerm A]
  if {$input eq "NULL"} {
    error "scan_out\[$chain\] is driven by [[$buffer getMaster] getName], not a buffer"
  }
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# ------------------------------------------------------------------
# Chain report
# ------------------------------------------------------------------
set handle [open $build_dir/scan_chains.tsv w]
puts $handle [join {chain position instance kind clock} "\t"]
foreach row $report_rows {
  puts $handle [join $row "\t"]
}
close $handle

set lengths {}
foreach row $report_rows {
  if {[lindex $row 3] eq "flop"} {
    dict incr lengths [lindex $row 0]
  }
}
puts "Scan chains: [dict size $lengths], lengths [dict values $lengths], lockup latches $lockups"
