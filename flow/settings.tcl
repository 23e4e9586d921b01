# ------------------------------------------------------------------
# settings.tcl
# Layout settings of gnss_acq, by stage
# ------------------------------------------------------------------
# Plain Tcl only: the floorplan check reads this file with tclsh.

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------
set design_top      gnss_acq
set build_dir       build/gnss_acq
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set synth_netlist   $build_dir/synth.v
set func_sdc        constraints/func.sdc
set shift_sdc       constraints/shift.sdc

# Views of the kit as the flow platform packages them, the same files that
# sign-off reads. The SRAM timing views are the kit's own: the platform's
# copies give the read-data load limit of 64 fF in farads (6.4e-14) in a
# library of pF units, where it reads as zero.
set platform_dir    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_master     RM_IHPSG13_1P_256x64_c2_bm_bist

set tech_lef        $platform_dir/lef/sg13g2_tech.lef
set cell_lef        $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef        $platform_dir/lef/$sram_master.lef
set slow_libs       [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $sram_lib_dir/${sram_master}_slow_1p08V_125C.lib]
set fast_libs       [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $sram_lib_dir/${sram_master}_fast_1p32V_m55C.lib]
# Typical corner: sign-off's clock-slew limit is read there (flow/clock_sizing.tcl)
set typ_libs        [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $sram_lib_dir/${sram_master}_typ_1p20V_25C.lib]
set rc_file         $platform_dir/setRC.tcl

set site            CoreSite
set row_height      3.78
set site_width      0.48
set mfg_grid        0.005

# Scan twins of the flip-flops that synthesis may use
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Cells that the layout steps must not add
set dont_use_cells {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
  sg13g2_sdfbbp_1
  sg13g2_ebufn_*
  sg13g2_einvn_*
}

# Scan chains, stitched after global placement; a chain that passes from
# hclk flops to clk flops does so through a lockup latch
set scan_chain_count  8
set scan_clocks       {clk hclk}
set scan_lockup_clock hclk
set scan_lockup_cell  sg13g2_dllrq_1
# Chain ends lie west of the middle of these two regions
set scan_end_regions  {lane_0 lane_1}

set tie_low         {sg13g2_tielo L_LO}
set tie_high        {sg13g2_tiehi L_HI}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Core = (cells + SRAMs) / utilization, with each flip-flop counted at the
# area of its scan twin, since the swap follows before any placement.
set target_utilization 0.52
set die_aspect_ratio   4.0
set core_margin_x      10.08
set core_margin_y      11.34

# Outline fixed at RTL freeze, as scripts/outline.py computes it from the
# frozen netlist: the cells that enter placement (the scan swap takes out
# 27 of synthesis's) and the SRAMs at 52%
set frozen_rows        243
set frozen_sites       7816

# Routing tracks, on the cells' grid
set track_x_pitch   0.48
set track_y_pitch   0.42
set signal_layers   Metal2-Metal5
set top_signal      Metal5

# SRAM rows, west to east
set north_row {
  u_dump_path.u_corr_ram0.u_macro
  u_sample_ring.u_sample_ram3.u_macro
  u_dump_path.u_corr_ram1.u_macro
}
set south_row {
  u_sample_ring.u_sample_ram0.u_macro
  u_sample_ring.u_sample_ram1.u_macro
  u_sample_ring.u_sample_ram2.u_macro
}
set north_orient    R0
set south_orient    MX

# Keep-out round each SRAM: along the row, and on the pin side
set sram_halo_x     20.0
set sram_halo_y     20.0

# Soft blockage over each channel between SRAMs, from the core edge inwards
set channel_blockage_depth 118.78

# SRAM pin strips
# The registers on each SRAM's data, address and control pins, with the
# buffers and the read-enable gate between, are held in a strip along the
# SRAM's pin edge, just beyond its halo. The strip is as deep as they need
# at the strip density, in whole rows; lanes and hub start beyond it.
set sram_pin_buses      {A_DOUT A_DIN A_ADDR A_MEN A_WEN A_REN}
set strip_prefix        pins_
set strip_density       0.50
# An added cell in a strip whose loads all lie in one other group joins
# that group only where the group's region comes within this distance
# (um), so that the legalizer moves it a few rows at most; farther away it
# stays beside a driver in the strip (flow/common.tcl, join_regions)
set strip_join_distance 50.0
# Free rows between each SRAM's last strip region and the band's regions,
# by row. The north row's middle and east strips have free rows beyond
# them already, since the west SRAM's front region sets the band's top.
set strip_gutter_rows   {north 0 south 2}

# The logic in front of the correlation SRAMs' input registers (the dump
# word, peak and FLL multiplexers), back to the nearest registers and within
# the dump path, lies in a region of its own just beyond each strip, at the
# strip density. Left free, the multiplexers of the west SRAM were placed by
# those of the east one, and the lane words ran 5,300 um to reach registers
# 700 um away.
set strip_cone_srams    {u_dump_path.u_corr_ram0.u_macro u_dump_path.u_corr_ram1.u_macro}
set strip_cone_prefix   u_dump_path.
set front_prefix        front_

# Lanes: one region each, centred on equal columns either side of the hub.
# A region is as wide as its cells need at the region density, and the hub
# column as wide as its region and a lane gap on each side. The prefix takes
# in the lane's own reset synchronizer.
set lane_prefix         {gen_lane[%d].}
set lane_gap            20.0
set region_density      0.60

# The hub is planned at a lower density than the lanes: at 0.60, repair
# buffers filled it to 0.65, past the placer's target, and left no room to
# spread the register file, over which the global route overflowed. At
# 0.49 the hub took the lane columns' spare room, and host_if, which has no
# region, was spread along the north SRAM halo up to the east end; the
# router's overflow was 1,308 tracks and sign-off setup +0.135 ns, against
# 1,090 and +0.492 ns at 0.55 and 1,924 and +0.663 ns at 0.60. With the
# host's configuration registers in the hub and the south gutter's two
# rows off its height, 0.588 keeps the hub as wide as it was at 0.55
# without them, so the lanes keep their columns and the tap columns found
# between them stay within the tolerance of their supply pins. At 0.55
# the lanes moved out by up to 50 um, and setup missed by 1.2 ns at global
# route (run o3).
set hub_density         0.588

# Hub at the centre, between the middle SRAMs, with the reset synchronizer
# of each of its units and the first stage of the broadcast. The
# broadcast's half stages have regions of their own beside the hub.
# The dump path's logic outside its SRAMs' regions (sequencer, peak search,
# read select) and its reset synchronizer stand in the hub too. Left free,
# they sat by the east SRAM, and the west SRAM's read data ran 4,800 um to
# the FLL. The host's response registers, which take read data from both
# correlation SRAMs, stand there as well: beside host_if the east SRAM's
# read data crossed 2,800 um in one clk cycle and was the worst setup path
# at sign-off (+0.169 ns, against +0.362 ns in the hub).
set hub_prefixes {
  u_nco_rf. u_nco_update. u_epoch_store. u_pass_ctrl. u_fll. u_trim_eval.
  u_reset_sync_nco_rf. u_reset_sync_nco_update. u_reset_sync_epoch_store.
  u_reset_sync_pass_ctrl. u_reset_sync_fll. u_reset_sync_trim_eval.
  u_reset_sync_dump_path. u_reset_sync_sample_bcast. u_reset_sync_host_if.
  u_dump_path.
  u_host_if.u_host_regs.response_data
  u_sample_bcast.hub_ u_sample_bcast.u_hub_load_gate.
}

# Half stages of the broadcast, each in a column of its own between the
# hub and the lanes that it loads. Left free, 136 of the 163 cells of the
# west half stood east of the centre, and its wires to the west lanes
# crossed the whole hub.
set bcast_half_prefix   {u_sample_bcast.gen_half[%d].}

# Logic in front of hub registers of another unit, back to the nearest
# registers within a prefix, joins the hub with them: the response
# multiplexers left beside host_if sent the east SRAM's read data from
# the hub to the north-west and back. The sample ring's read multiplexers
# in front of the pass control, free, stood in the channel mouths beyond
# the middle strips' east ends, and the middle SRAMs' capture words ran
# along their strips to reach them.
set hub_cones {
  u_host_if.u_host_regs.response_data u_host_if.u_host_regs.
  u_pass_ctrl.                        u_sample_ring.
}

# Registers under these prefixes that hub cells alone read join the hub.
# The host's configuration registers, free, spread into the free columns
# between the east lanes and along the hub's north edge, and their wires
# back to the FLL, the pass control and the trim crossed the hub's north
# half. The host's reset synchronizer then follows the most of its unit
# into the hub.
set hub_read_prefixes {u_host_if.u_host_regs.}

# Units at a channel mouth: prefix, row and channel from the west. Left
# free, host_if's bus logic spread along the hub's north edge from the
# north-west mouth to the north-east one, and its write data crossed the
# tap column at 2020 um.
set mouth_units {u_host_if. north 0}

# Boxes kept free of cells (um): two gcells over the tap columns at 1144,
# 1400 and 2020 um in the hub's north rows, whose stacks take three or four
# of the 23 horizontal tracks of a gcell under the traffic between the
# correlation SRAMs and the hub's west end, and the rows where the west
# SRAM's strip and front region end beside the hub, through which all of
# their traffic to the hub passes. A density limit of 30% in place of no
# cells left the overflow where it was (run o13).
set cell_free_boxes {
  {1136.92 620 1151.32 745}
  {1392.80 620 1407.20 745}
  {2012.80 620 2027.20 791}
  {770.00  700 813.00  791}
}

# Pins: edge, layer and order of the groups along the edge
set west_pins {
  clk hclk rst_n hresetn scan_mode scan_en scan_in* scan_out*
}
set north_pins {
  hsel htrans* hwrite hsize* hburst* hprot* haddr* hwdata* hready hreadyout hresp hrdata* irq
}
set south_pins {
  fe_data* fe_valid temp_code* trim_word*
}
set west_pin_layer      Metal3
set north_pin_layer     Metal4
set south_pin_layer     Metal4
set pin_pitch_tracks    4

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
# Metal1 rails under TopMetal1 straps, which are the block's supply pins.
# The straps stand in pairs (VDD and VSS) in tap columns: one in each free
# column of the middle band (at the core ends, between lanes, beside the
# hub) and as many more in the hub as keep tap columns at most tap_pitch
# apart. Each strap taps the rails of its net by a via stack of tap_cuts
# cuts a layer, aligned to the routing tracks. Metal5 carries straps over
# the SRAMs only. Section 12.3 of the specification derives the pitch, the
# width and the cuts from the block's current.
set rail_layer      Metal1
set rail_width      0.44
set strap_layer     Metal5
set top_layer       TopMetal1
set top_width       2.2
set top_spacing     2.0
set tap_regions     {hub lane_*}
set hub_tap_columns {1400 1700 2020}

# Centres of the tap columns in release 1.1, which are the supply pins that
# the chip's grid meets. Each column found from the floorplan takes the
# nearest of them, within the tolerance, so that a netlist that moves a
# lane region by a few sites leaves the supply pins in place.
set frozen_tap_columns   {27.545 269.425 528.91 818.76 1144.12 1400 1700 2020 2627.72 2953.08 3242.81 3502.395 3744.345}
set tap_column_tolerance 2.0
set tap_cuts        3
# Spans of a column left without stacks: x, then y from and to (um). The
# dump path's logic at the hub's west end takes the read data of both
# correlation SRAMs along the hub's north rows, and the global route
# overflowed by a track or two where those rows cross a column. The rails
# of these spans are fed from the neighbouring columns, and the computed
# worst drop stays where it was (0.33% on run o15's cells). The hub's
# north rows left without stacks at 1144 or 2020 um as well raised it to
# 0.44% or 0.79%.
set tap_skips       {{528.91 620 810} {818.76 620 810} {1700 620 810}}
set tap_track_layers {Metal2 Metal3 Metal4 Metal5}
set sram_strap_width  2.2
set sram_strap_pitch  30.0
set sram_strap_offset 8.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
set place_density      0.62
set place_seed         1
set timing_driven      1
set routability_driven 1
set tie_separation     0.0
set port_buffer        sg13g2_buf_4
set max_displacement   200
set setup_margin       0.05

# Reset trees (flow/reset_tree.tcl)
# Cells are sized from the slow Liberty so that the far end of every stage
# keeps the constraints' slew limit less repair_slew_margin. buf_1 drives
# eight reset pins over only 93 um of wire, so the smallest cell is buf_2.
set reset_tree_cells      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_trunk_cell sg13g2_buf_16
set reset_tree_slew_limit 0.6

# Stages with this much wire or more (um) keep the hold slew (ns) at their
# far end, so that their drivers hold them against switching neighbours.
# Sized to the design slew alone, such stages took the smallest cell that
# met it, and the repairs counted 44 tree nets open to a flip on extracted
# wires (run h_reset), each of those that they named 320 um long or more
# and at 0.23 ns or more. At 0.20 ns they counted one (run h_reset_hold).
set reset_tree_hold_length 250
set reset_tree_hold_slew   0.20

# Read multiplexers of the register file get room on each side: its four
# read ports put four and-or gates on every entry bit, and their wires
# overflowed Metal3 and Metal5 across the file. At 12 sites the global
# repair strung the sample ring's reset through 60 buffers round the file.
set padded_prefix      u_nco_rf.
set padded_masters     {sg13g2_a22oi_* sg13g2_a221oi_* sg13g2_nand4_*}
set padding_sites      8

# Spare gates: clusters of the mix below, one in each of the fullest tiles
# of at most the pitch on a side, over the lane and hub regions and the
# modules below. With host_if's registers in the hub, 320 um left only 32
# tiles with cells.
set spare_prefix       spare_
set spare_cluster      {sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1 sg13g2_buf_2 1}
set spare_clusters     36
set spare_regions      {lane_* hub}
set spare_modules      {host_if u_host_if. fe_decim u_fe_decim.}
set spare_pitch        280

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------
# Sink clusters stay within the fan-out limit of 8. A cluster diameter of
# 60 um doubled the clock buffers (5,200) and the congestion. Skew is
# bounded, since the tree builder otherwise spends it on setup and the hold
# repair pays; under 0.33 ns its own routing reserve takes all of the limit.
set clock_gate_cell         sg13g2_slgcp_1
# The tree is built of buf_2 and buf_4 alone, with a buf_16 at the root
# of each tree, since the registers' clock pins and the ungated leaves
# draw most of the block's power. On the same placement (runs g0 to g2)
# sign-off's power check read 26.56 mW with buf_2 and buf_4 alone, at a
# clk latency of 2.9 to 3.3 ns that took 5,040 hold buffers through the
# 5% derates, 26.96 mW with buf_8 allowed (2.2 to 2.6 ns, 1,491 hold
# buffers), and 26.20 mW with the root buffer (2.5 to 2.9 ns, 2,533).
set cts_buffers             {sg13g2_buf_2 sg13g2_buf_4}
set cts_root_buffer         sg13g2_buf_16
set cts_cluster_size        8
set cts_ndr                 root_only
set cts_max_skew            0.35
set cts_cap_derate          0.7
set cts_setup_margin        0.25
set cts_hold_margin         0.10
set cts_hold_buffer_percent 30

# Slew that the tree builder aims at on register clock pins (ns), read at
# the slow corner. Left to the libraries it aimed at 83.6 ps and drove
# clusters of eight with buf_8 and buf_16, although the registers' clock
# pin energy is flat in slew and sign-off's limit is 150 ps at the
# typical corner, which reads about 0.65 of the slow corner's slew. At
# 0.20 ns the typical slew at sign-off was 124.2 ps (run fa).
set cts_max_slew            0.20

# Structure of the clocks: "designed", a trunk from each port to the hub,
# branches to a tap in each region, taps padded to one arrival and the
# builder under the taps alone (flow/clock_structure.tcl); or "builder",
# the tree builder's trees from the ports. At sign-off, designed (run ck3)
# gave setup +0.142 ns slow, hold +0.138 ns fast, a mean clk arrival of
# 2.58 ns with 0.30 ns between all its clock pins, and 23.7 mW of clock
# power at typical by the clock report's vectorless count; builder (ck1,
# the layout of sc9) +0.137 ns, +0.135 ns, 2.33 ns, 0.76 ns and 14.6 mW.
# Designed wins on setup by 5 ps only, and costs 1,163 pad buffers (run
# record "Runs ck1 to ck3"). CLOCK_STRUCTURE in the environment overrides
# the setting, and the tree stage counts it among its inputs.
set clock_structure         builder
if {[info exists ::env(CLOCK_STRUCTURE)]} {
  set clock_structure $::env(CLOCK_STRUCTURE)
}
# Trunk and branch buffers stand no further apart than the step (um)
set clock_trunk_step        600.0
set clock_trunk_cell        sg13g2_buf_16
set clock_branch_cell       sg13g2_buf_8
set clock_tap_cell          sg13g2_buf_16
# Branches that one trunk node or splitter drives; a node with more gets
# splitters of the trunk cell
set clock_splitter_fanout   4
# Tiles of the hub along x, each with a tap for its gates and one for its
# registers
set clock_hub_tiles         4
# Units near the west edge, outside every region, whose branches leave the
# trunk where it passes them, by unit prefix
set clock_trunk_units {
  fe_decim {u_fe_decim. u_reset_sync_fe_decim.}
  host_if  {u_host_if. u_reset_sync_host_if.}
}
# Taps of registers, and gates on taps of gates, that come earlier than
# the latest by more than the tolerance get pad buffers, the pad delay
# (ns, slow corner) taken at first and then measured, over up to the rounds.
# The route stage pads late registers with the same cell, and asks their
# hold for the pad's delay at the fast corner, 0.055 ns on the 13 pads of
# run m5.
set clock_pad_cell          sg13g2_buf_2
set clock_pad_delay         0.10
set clock_pad_delay_fast    0.06
set clock_balance_tolerance 0.04
set clock_balance_rounds    4

# Slew kept in hand by every repair after the tree, in percent of the limit.
# On extracted wires the residual to sign-off is 3% of the limit, but the
# same margin steers the repairs on global-route estimates, where sign-off
# read up to twice the estimated slew.
set repair_slew_margin      35
# Longest unbuffered wire: at 500 um repair cut 5,100 wires and lost 1 ns
# of setup, and at 900 um 0.4 ns.
set repair_wire_length      1500

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------
# Capacity kept back on each layer: most on Metal2, which the cells' pins
# crowd, and little above Metal3
set route_adjustments {
  Metal2        0.65
  Metal3        0.50
  Metal4-Metal5 0.15
}

# A global route is taken on to detailed routing only without overflow and
# within this setup slack
set groute_least_slack   -0.5
set groute_setup_margin  0.25
set groute_hold_margin   0.10

# ------------------------------------------------------------------
# Antennas and detailed routing
# ------------------------------------------------------------------
set antenna_diode        sg13g2_antennanp
set antenna_ratio_margin 30
set droute_end_iter      64
set droute_time_limit    5400
set rcx_rules            $platform_dir/rcx_patterns.rules

# Wire capacitance of each corner over the one model of the rules, as
# sign-off scales its SPEF
set rc_corner_scale      {slow 1.12 fast 0.88}

# Margins of the repair on extracted wires, which times with the slow
# corner's capacitance. Over the 100 worst endpoints of each scene the flow
# read setup at most 0.013 ns and hold at most 0.010 ns better than
# sign-off, so 0.05 ns covers both with room for the spread. Setup also
# keeps 0.50 ns for the metal fill, which no extraction of the flow or of
# sign-off sees: taken as grounded, the fill cost one endpoint 0.377 ns on
# the release 1.0 layout and 0.482 ns on the first layout of the tap
# columns (make fill-timing).
set routed_setup_margin  0.55
set routed_hold_margin   0.05
set routed_clock_slew    0.45

# Slew bound on register clock pins at the typical corner on extracted
# wires (ns), to which the route stage sizes tree buffers
# (flow/clock_sizing.tcl). Sign-off's limit is 150 ps there; on rc1's
# layout the flow read 0.167 ns at the pin where sign-off read 0.162 ns,
# and the bound keeps 15 ps for the wires that the later repairs change.
set routed_clock_pin_slew 0.135

# Slew limit of the repairs on global routes, below the SDC's 0.6 ns: their
# estimates carry no corner and read up to 0.29 ns less slew than sign-off.
set routed_max_slew      0.52

# Slew limit on extracted wires: with the corner parasitics the flow read
# at most 0.015 ns less slew than sign-off, and the limit keeps twice that.
set extracted_max_slew   0.57
set long_wire_buffer     sg13g2_buf_4

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cell_gds             $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds             $platform_dir/gds/$sram_master.gds
set layer_map            $platform_dir/sg13g2.map

# ------------------------------------------------------------------
# Cell census
# ------------------------------------------------------------------
# Names of the reset trees' buffers, as placement gives them
set census_reset_trees   {reset_tree_*}

