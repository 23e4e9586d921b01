# ------------------------------------------------------------------
# reset_foreign_buffer.tcl
# Bad input for the reset tree checks
# ------------------------------------------------------------------
# LAYOUT names a database, COPY the copy written. One buffer that belongs
# to no tree is put between the first leaf net of a reset tree and one of
# its RESET_B pins, the copy is saved, and the stages' check is run on it,
# which must stop the session.

source flow/settings.tcl
source flow/common.tcl
source flow/reset_tree.tcl

foreach name {LAYOUT COPY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
load_libraries slow
read_db $::env(LAYOUT)
set block [ord::get_db_block]

# First tree net that drives a RESET_B pin
set target ""
foreach net [$block getNets] {
  if {![string match reset_tree_*_net [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      set target $iterm
      break
    }
  }
  if {$target ne ""} {
    break
  }
}
if {$target eq ""} {
  error "no reset tree net drives a RESET_B pin in $::env(LAYOUT)"
}

# Buffer beside the load
# The tree net is held by dont_touch, which the database enforces, so the
# hold is lifted for the edit and put back.
set net    [$target getNet]
$net setDoNotTouch 0
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] foreign_reset_buffer]
set output [odb::dbNet_create $block foreign_reset_net]
lassign [[$target getInst] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
$target disconnect
$target connect $output
$net setDoNotTouch 1
puts "Buffer foreign_reset_buffer put on [$net getName] ahead of [[$target getInst] getName]/RESET_B"
write_db $::env(COPY)

rt::check copy
