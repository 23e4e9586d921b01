# ------------------------------------------------------------------
# route.tcl
# Routing of the ECO's touched nets alone
# ------------------------------------------------------------------
# The router rips up neighbours and clock trunks to clear its own
# violations, whatever their wire type. Every net that the change leaves
# alone is therefore held as special wiring, shape for shape, so that only
# the touched nets are routed. The session starts from the connected DEF,
# and its DEF serves only for the touched nets' wiring, which
# eco/splice.py takes into the final DEF.

source flow/settings.tcl
source flow/common.tcl
source eco/settings.tcl

load_design_views
read_def $build_dir/connected.def
set block [ord::get_db_block]

set touched {}
set handle [open $build_dir/eco_nets.txt r]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [split $line "\t"] name pins
  if {$pins ne "unloaded"} {
    dict set touched $name 1
  }
}
close $handle

# ------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------
# A via's shape gives its box, and the via's own box gives the offset of
# its origin.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held, $held_shapes shapes"

# ------------------------------------------------------------------
# Route
# ------------------------------------------------------------------
set_thread_count $eco_threads
set_routing_layers -signal $eco_route_layers
global_route -verbose
detailed_route -output_drc $build_dir/eco_route_drc.rpt -verbose 1

set unrouted {}
dict for {name flag} $touched {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "touched nets left unrouted: $unrouted"
}

# The held wiring goes before the DEF is written: it is not needed there,
# and the DEF writer refuses the router's odd-sized patches as special
# wires.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $build_dir/eco_routed_scratch.def
