.. ------------------------------------------------------------------
.. 27_fill_timing.rst
.. Run h_fill: fill timing over every endpoint
.. ------------------------------------------------------------------

============================================
Run h_fill: fill timing over every endpoint
============================================

Run ``h_fill`` times the metal fill of the 150 MHz layout of run
``h1`` (clk at 6.666 ns) and tries two ways of filling it. Its build
folder holds hard links to that layout, so the flow's stages were not
run again. Only ``scripts/fill_gds.py`` and the recipe of
``make fill-timing`` ran, each called as the Makefile does, at
4 threads. Without fill the flow reads setup +0.566 ns at the slow
corner and hold +0.073 ns at the fast one.

1. Every endpoint compared
==========================

``make fill-timing`` compared the 100 worst endpoints of each check,
which on this layout reach +0.717 ns of setup. Fill can bring an
endpoint from further behind down to the worst, so the check now times
every endpoint of each check with and without fill: 40,678 setup and
40,542 hold endpoints in each functional scene, found with a path limit
above the design's endpoint count of 54,275. It stops where an endpoint
has no path with fill, or where fewer endpoints are found with fill. The
report keeps its earlier sections, which read the same on this layout as
those of the earlier script, and adds the comparison over all endpoints,
the setup target and the parts of the five largest setup changes:

::

   fill      scene      check  endpoints with_fill    within      mean   largest largest_in   without scene_with
   grounded  func_slow  setup      40678     40678       729   -0.1156   -0.5915   -0.5670    0.5662    0.2068
   Setup at the slow corner with grounded fill, over all 40678 endpoints
   worst slack               0.2068 ns, target at least 0.05 ns, met
   largest change            0.5915 ns
   allowance needed            0.60 ns, 0.50 ns kept, not covered

Among the 100 worst endpoints the largest change is still 0.446 ns, at
``u_dump_path.gen_ram[1].wdata_q[61]``. Over all of them it is
0.592 ns, and 0.567 ns among the 729 endpoints within the 0.50 ns
allowance of the worst (``u_sample_bcast.gen_half[1].u_load_gate``).
The worst setup with grounded fill stays +0.207 ns, because the
endpoints that lose most start with +2.55 to +2.78 ns. Hold at the
fast corner loses up to 0.0745 ns (0.033 ns among the 100 worst), more
than the routed hold margin of 0.05 ns, and keeps +0.057 ns.

2. Cause
========

The five largest setup changes were traced on the JSON timing reports of
the same paths without fill and with grounded fill. Each change is split
in the following table, in ns, into its clock part (capture arrival less
launch arrival at the register clock pins, with clock reconvergence),
its data part (from the launch clock pin to the endpoint) and the change
of setup time. The last two rows are the largest changes within the
allowance and among the 100 worst.

.. list-table:: Largest setup changes with grounded fill, func_slow
   :header-rows: 1

   * - Endpoint
     - Slack without
     - Change
     - Clock
     - Data
     - Setup time
   * - ``u_sample_ring.gen_bank[3].gen_byte[6].byte_value[7]``
     - +2.764
     - -0.591
     - -0.360
     - -0.225
     - -0.007
   * - ``gen_lane[4].u_corr_lane.u_acc_gate.u_cell/GATE``
     - +2.552
     - -0.591
     - -0.197
     - -0.381
     - -0.013
   * - ``u_sample_ring.gen_bank[3].gen_byte[5].byte_value[7]``
     - +2.765
     - -0.590
     - -0.358
     - -0.225
     - -0.007
   * - ``gen_lane[1].u_corr_lane.u_acc_gate.u_cell/GATE``
     - +2.778
     - -0.589
     - -0.120
     - -0.458
     - -0.012
   * - ``u_sample_ring.gen_bank[3].gen_byte[7].byte_value[7]``
     - +2.767
     - -0.588
     - -0.356
     - -0.225
     - -0.007
   * - ``u_sample_bcast.gen_half[1].u_load_gate.u_cell/GATE``
     - +0.884
     - -0.567
     - -0.177
     - -0.376
     - -0.014
   * - ``u_dump_path.gen_ram[1].wdata_q[61]``
     - +0.653
     - -0.447
     - -0.056
     - -0.376
     - -0.015

The sample ring's bytes are launched from ``u_fe_decim`` at the west
edge, and the clock gates' enables come from registers deep in the
tree, while each capture pin hangs on another branch. The launch clock
gains 0.666 ns on the byte paths and the capture clock 0.292 ns, of
which only 0.144 ns lies on the common trunk. The nets that gained most
are given in the following table (wire capacitance at the slow corner,
fF).

.. list-table:: Nets of these paths that gained most with grounded fill
   :header-rows: 1

   * - Net
     - Part
     - Driver
     - Length (um), by layer
     - Without
     - Gain
   * - ``clknet_0_clk``
     - common
     - ``sg13g2_buf_16``
     - 2,108: Metal5 1,816, Metal4 290
     - 236.0
     - +105.3 (45%)
   * - ``clknet_1_0_0_clk``
     - common
     - ``sg13g2_buf_16``
     - 1,859: Metal5 1,551, Metal4 303
     - 247.0
     - +53.0 (21%)
   * - ``clknet_2_0_0_clk``
     - launch of the bytes
     - ``sg13g2_buf_2``
     - 948: Metal5 842, Metal4 103
     - 107.8
     - +51.5 (48%)
   * - ``clknet_3_0_0_clk``
     - launch of the bytes
     - ``sg13g2_buf_4``
     - 620: Metal5 322, Metal4 278
     - 60.3
     - +56.0 (93%)
   * - ``clknet_6_17__f_clk``
     - launch of ``gen_lane[4]``
     - ``sg13g2_buf_4``
     - 1,105: Metal4 562, Metal5 534
     - 129.9
     - +67.1 (52%)
   * - ``clknet_3_4_0_clk``
     - capture of ``gen_lane[4]``
     - ``sg13g2_buf_4``
     - 1,223: Metal5 858, Metal4 361
     - 141.7
     - +60.7 (43%)
   * - ``net30840``
     - data of ``gen_lane[4]``
     - ``sg13g2_buf_4``
     - 610: Metal5 405, Metal4 161
     - 69.3
     - +40.3 (58%)
   * - ``net32888``
     - data of ``u_load_gate``
     - ``sg13g2_inv_2``
     - 351: Metal5 214, Metal4 125
     - 47.4
     - +23.9 (51%)
   * - ``net32972``
     - data of ``wdata_q[61]``
     - ``sg13g2_inv_2``
     - 470: Metal3 407
     - 74.7
     - +19.6 (26%)

On ``clknet_2_0_0_clk`` the slew rose from 0.372 to 0.533 ns and its
stage gained 0.140 ns. The cause is long clock and repaired wires on
Metal4 and Metal5, driven by ``sg13g2_buf_2`` and ``sg13g2_buf_4``,
beside fillers at the rule spacing of 0.42 um, on clock branches that
launch and capture do not share. Grounded fill of single layers shows
where the capacitance comes from: on these clock nets the Metal4 and
Metal5 fillers gave 42 to 85% of the gain and the TopMetal1 fillers
most of the rest, and on ``clknet_0_clk`` the Metal5 fillers alone gave
74 of the 105 fF. The kit's extraction rules give a Metal5 wire
84 fF/mm per side with a neighbour at 0.42 um, 52 fF/mm at 1.05 um and
37 fF/mm at 2.52 um, the widest spacing of the table (Metal 5 OVER 0).

3. Fill spacing and clock nets
==============================

Two changes were tried on this layout, each filled from ``merged.gds``
into a GDS of its own and timed by the new check. B keeps Metal4 and
Metal5 fillers 1.05 um from drawn shapes, which leaves about a third of
the lateral gain. C adds, to B, 2.1 um between fillers and the wires of
the DEF's 2,865 clock nets on their own layer and a 1.05 um keep-out
round those wires on the layers above and below. D is C without the
keep-out on the neighbouring layers, run to tell the two parts of C
apart. The results are given in the following table (slow corner, ns).

.. list-table:: Fill variants on the 150 MHz layout
   :header-rows: 1

   * - Figure
     - A: rule spacing
     - B: 1.05 um on Metal4, Metal5
     - C: B and clock keep-out
     - D: B and clock spacing
   * - worst setup, grounded
     - +0.207
     - +0.319
     - +0.364
     - +0.339
   * - worst setup, floating
     - +0.262
     - +0.345
     - +0.385
     - +0.357
   * - largest setup change, grounded
     - -0.592
     - -0.422
     - -0.305
     - -0.379
   * - the same within the allowance
     - -0.567
     - -0.378
     - -0.289
     - -0.334
   * - largest setup change, floating
     - -0.526
     - -0.402
     - -0.294
     - -0.362
   * - largest fast hold change, grounded
     - -0.0745
     - -0.0408
     - -0.0101
     - -0.0357
   * - worst fast hold, grounded
     - +0.057
     - +0.071
     - +0.084
     - +0.077
   * - capacitance added, grounded
     - 158.5 pF (14.5%)
     - 118.8 pF (10.9%)
     - 85.6 pF (7.9%)
     - 104.0 pF (9.5%)
   * - capacitance added, floating
     - 140.9 pF (12.9%)
     - 111.1 pF (10.2%)
     - 80.3 pF (7.4%)
     - 97.7 pF (9.0%)
   * - gain of ``clknet_0_clk``
     - 105.3 fF
     - 52.2 fF
     - 13.8 fF
     - 41.0 fF

In B the largest changes are still clock gate enables, which gain
0.36 ns up to the launching output against 0.22 ns on the capture clock. In C the clock
parts fall to 0.04 to 0.10 ns, and the data path's long wires remain
(``net16813``, ``net32972``, ``net30840``).

Density was measured with KLayout on each filled GDS, merged over the
hierarchy as the kit's density deck does (drawing, filler and, on Activ,
datatype 20, less the slits), globally and in windows of 800 um stepped
by 400 um with windows at the top and right edges. The limits are the
values of the kit's ``sg13g2_tech_default.json`` for M1.j, M1.k,
Mn.j, Mn.k, MFil.h, MFil.k, AFil.g to AFil.g3, TM1.c and TM1.d. The
densities are given in the following table, in percent, the global
figure first and the lowest window after the slash.

.. list-table:: Density with each fill
   :header-rows: 1

   * - Layer
     - Limits
     - A
     - B
     - C
     - D
   * - Activ
     - 35 to 55 / 25
     - 37.52 / 35.66
     - 37.52 / 35.66
     - 37.52 / 35.66
     - 37.52 / 35.66
   * - Metal1
     - 35 to 60 / 25
     - 49.59 / 47.35
     - 49.59 / 47.35
     - 49.09 / 46.69
     - 49.59 / 47.35
   * - Metal2
     - 35 to 60 / 25
     - 48.85 / 43.09
     - 48.85 / 43.09
     - 43.07 / 34.39
     - 43.67 / 35.35
   * - Metal3
     - 35 to 60 / 25
     - 46.26 / 39.19
     - 46.26 / 39.19
     - 41.31 / 31.42
     - 43.67 / 35.37
   * - Metal4
     - 35 to 60 / 25
     - 53.47 / 44.59
     - 42.45 / 32.12
     - 37.70 / 26.10
     - 40.19 / 29.18
   * - Metal5
     - 35 to 60 / 25
     - 53.14 / 41.19
     - 43.52 / 32.38
     - 41.71 / 31.08
     - 42.58 / 31.65
   * - TopMetal1
     - 25 to 70
     - 36.09
     - 36.09
     - 27.21
     - 36.09

Every variant meets every limit measured. The highest window of A is
60.31% on Metal5, under the 75% of MFil.k. C leaves 2.7% on the global
Metal4 minimum, 1.1% on its lowest window and 2.2% on TopMetal1, too
little for a later layout, so B is taken into ``scripts/fill_gds.py``
and C is not. B keeps the fill allowance of 0.50 ns above the largest
change, and the flow's setup margin stays 0.55 ns.

4. Checks seen to fail
======================

The new check was run once on each of four bad inputs, and each stopped
with exit 1:

::

   unparsed line: Error: fill_timing.tcl, 350 unparsed line in build/gnss_acq/scratch/fail/bad_shapes.txt: Metal3 12.5 x 14.0 16.0 77
   path limit 100: Error: path_limit.tcl, 322 func_slow max: path group clk reached the path limit of 100
   one endpoint dropped with fill: Error: drop_endpoint.tcl, 381 func_slow setup: 40677 endpoints with grounded fill, 40678 without
   one endpoint renamed with fill: Error: rename_endpoint.tcl, 382 setup endpoint u_host_if.u_host_bus.command_wdata[27]$_DFF_P_/SCD of func_slow has no path with grounded fill

The last three are copies of the script, each with one line changed. The
density measurement, run on ``merged.gds`` without fill, reported 79
limits broken and exited 1 (Metal2 11.76% global, lowest window 8.22%).

5. Run times
============

At 4 threads, with other work on the machine, the fill took 96 s (B),
102 s (C) and 108 s (D). ``fill_shapes.py`` took 5 to 10 s and the
check 55 to 81 s, against 63 s for the earlier script on the same layout. Each
density measurement took about 2 min 15 s.

6. Not run
==========

The kit's density deck (about two hours) and the sign-off DRC and LVS
were not run on any new GDS, so the filler width and space rules of B
are unchecked by the deck; B only removes fillers, and the fill step
still drops every filler under its width or space. The density figures
above are this run's own measurement and were not compared with the
deck on the same GDS. ``final.gds`` of this build is ``h1``'s, filled
at the rule spacing, and the next ``make gds`` fills again with B.
Sizing the long clock branches up, which would lower the clock part at
its source, was not tried, since it changes the layout.
