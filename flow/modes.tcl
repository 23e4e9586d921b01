# ------------------------------------------------------------------
# modes.tcl
# Functional and shift modes at both corners
# ------------------------------------------------------------------

# Scenes
# Shift times clk and hclk together from one tester source, so the paths
# between them and from the reset ports need hold repair there too.
# With "typical", the typical libraries are read too, for a scene that the
# route stage adds (flow/clock_sizing.tcl); libraries can only be read
# before the first scene. They are read between the slow and the fast
# ones: a cell in several libraries takes its pins from the first and,
# where no scene names a library, its delays from the last, which stays
# the fast one as without them.
proc load_modes {{libraries {}}} {
  global slow_libs fast_libs typ_libs func_sdc shift_sdc rc_file dont_use_cells
  foreach lib [concat $slow_libs [expr {$libraries eq "typical" ? $typ_libs : {}}] $fast_libs] {
    read_liberty $lib
  }
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  source $rc_file
  kit_via_resistance
  set_dont_use $dont_use_cells
  define_scene func_slow  -mode func  -liberty $slow_libs
  define_scene func_fast  -mode func  -liberty $fast_libs
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  free_scan_enable
}

# Constraints again, once the tree stands
proc reload_modes {} {
  global func_sdc shift_sdc
  set ::clock_tree_built 1
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  free_scan_enable
}

# Scan enable
# Both modes hold scan_en constant, and the timer gives a constant net no
# slew, so repair left its tree with slews of 4 ns and setup repair shrank
# its buffers. The layout steps leave it free, which also times the chains
# in the functional mode.
proc free_scan_enable {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
}

# Worst slacks of every scene on one line
proc scene_slacks {handle step} {
  set line [format "%-16s" $step]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    append line [format "  %s %7.3f/%7.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  append line [format "  tns %8.3f" [total_negative_slack -max]]
  puts $handle $line
  flush $handle
}
