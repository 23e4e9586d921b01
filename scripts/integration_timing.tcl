# ------------------------------------------------------------------
# integration_timing.tcl
# Port budgets timed on the views, in a scratch top or flat
# ------------------------------------------------------------------
# The top side reads the reference latencies that the block side of the
# same corner writes, so the block side runs first.

source flow/settings.tcl

set side    $::env(SIDE)
set corner  $::env(VIEW_CORNER)
set views   $::env(VIEWS)
set scratch $::env(SCRATCH)
set block   $design_top
file mkdir $scratch

# Port groups, as the block's constraints name them
set port_groups {
  frontend_in  {fe_data[*] fe_valid temp_code[*]}
  frontend_out {trim_word[*]}
  ahb_in       {hsel htrans[*] hwrite hsize[*] hburst[*] hprot[*] haddr[*] hwdata[*] hready}
  ahb_reset    {hresetn}
  ahb_out      {hreadyout hresp hrdata[*] irq}
}

proc group_slack {ports direction delay} {
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {![llength $paths]} {
    error "no $delay path [expr {$direction eq "in" ? "from" : "to"}] [get_full_name [lindex $ports 0]]"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

if {$side eq "top"} {
  # ------------------------------------------------------------------
  # Scratch top
  # ------------------------------------------------------------------
  read_liberty $views/${block}_$corner.lib

  set ports {}
  set iterator [[sta::find_liberty_cell $block] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend ports [list [$port name] $direction $range]
  }
  $iterator finish

  set top $scratch/chip_top.v
  set handle [open $top w]
  puts $handle "module chip_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
  foreach port $ports {
    lassign $port name direction range
    puts $handle "  $direction $range$name;"
  }
  puts $handle "  $block u_block ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design chip_top

  # Clocks at the block's pins, with the block's periods, uncertainty and
  # derates. The model's arcs are written without the derates, so the top
  # keeps them: without, the outputs read 0.04 to 0.17 ns better than flat.
  set handle [open $func_sdc r]
  set text [read $handle]
  close $handle
  set sdc_mode func
  foreach name {clk_period hclk_period} {
    if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> $name]} {
      error "$func_sdc sets no $name"
    }
  }
  source constraints/clocks.sdc
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set ::port_drivers 1
  source constraints/boundary.sdc

  # Budgets of the block's constraints, counted first from the clock edge at
  # the block's pins. Then the chip's registers are taken to be clocked as
  # late as the block's reference register (early or late, as each check
  # uses it): each clock reaches the block that much ahead of the edge that
  # the port delays count from. The latencies come from flat timing of the
  # same views (SIDE block), which must have run first.
  set latency_file $scratch/block_latency_$corner.tsv
  if {![file exists $latency_file]} {
    error "no $latency_file: run the block side of this corner first"
  }
  set handle [open $latency_file r]
  set latencies {}
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] clock reference early late
    dict set latencies $clock [list $early $late]
  }
  close $handle

  set report [open $scratch/top_$corner.tsv w]
  foreach {count delays} {pin {max min} registers max registers min} {
    if {$count eq "pin"} {
      proc at_mean_arrival {clock} {
        return [list -clock $clock]
      }
      set_clock_latency -source 0.0 [all_clocks]
    } else {
      proc at_mean_arrival {clock} {
        return [list -clock $clock -source_latency_included]
      }
      dict for {clock arrival} $latencies {
        set_clock_latency -source [expr {-[lindex $arrival [expr {$delays eq "max"}]]}] [get_clocks $clock]
      }
    }
    source constraints/frontend.sdc
    source constraints/ahb.sdc
    foreach {group patterns} $port_groups {
      set direction [expr {[string match *_out $group] ? "out" : "in"}]
      set objects [get_ports $patterns]
      foreach delay $delays {
        puts $report [join [list $corner $count $group $delay [format %.4f [group_slack $objects $direction $delay]]] "\t"]
      }
    }
    foreach delay $delays {
      report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
        > $scratch/top_${corner}_${count}_$delay.rpt
    }
  }
  close $report

  # Latency to the block's registers, as the model gives it
  report_clock_latency -include_internal_latency -digits 3 > $scratch/top_${corner}_latency.rpt
} else {
  # ------------------------------------------------------------------
  # Block, flat from its views
  # ------------------------------------------------------------------
  # SPEF names other parasitics of the same layout, for a cross-check
  set spef $views/${block}_$corner.spef
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
  }
  read_verilog $views/$block.v
  link_design $block
  read_spef $spef
  read_sdc $views/${block}_func.sdc

  set report [open $scratch/block_$corner.tsv w]
  foreach {group patterns} $port_groups {
    set direction [expr {[string match *_out $group] ? "out" : "in"}]
    set objects [get_ports $patterns]
    foreach delay {max min} {
      puts $report [join [list $corner block $group $delay [format %.4f [group_slack $objects $direction $delay]]] "\t"]
    }
  }
  foreach delay {max min} {
    puts $report [join [list $corner block all $delay [format %.4f [worst_slack -$delay]]] "\t"]
  }
  close $report

  # Early and late arrival at the reference register of each clock's budgets
  set handle [open $views/${block}_func.sdc r]
  set references {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin] && ![dict exists $references $clock]} {
      dict set references $clock $pin
    }
  }
  close $handle
  set latency [open $scratch/block_latency_$corner.tsv w]
  foreach clock {clk hclk} {
    if {![dict exists $references $clock]} {
      error "no reference register of $clock in the functional SDC"
    }
    set pin [dict get $references $clock]
    with_output_to_variable arrival [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $arrival -> early late]} {
      error "no rising arrival of $clock at $pin"
    }
    puts $latency [join [list $clock $pin $early $late] "\t"]
  }
  close $latency
  report_clock_latency -digits 3 > $scratch/block_${corner}_latency.rpt
}
