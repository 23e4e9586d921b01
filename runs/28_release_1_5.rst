.. ------------------------------------------------------------------
.. 28_release_1_5.rst
.. Release 1.5: the 150 MHz grade, trials and sign-off
.. ------------------------------------------------------------------

===========
Release 1.5
===========

Release 1.5 is the 150 MHz speed grade of revision 3. ``clk`` runs at
6.666 ns in the functional mode, the testbench and its case images stay
at release 1.3's content, and the RTL is release 1.4's. This record
gives the runs that derived the grade, the trials on the update loop,
the SRAM reads and the reset trees, and the sign-off runs. The fill
work has a record of its own (*Run h_fill: fill timing over every
endpoint*). All runs ran on one machine at 8 threads unless stated, and
the flow gave the same layout at 4 threads (``h_reset`` against
``h1``).

1. Release 1.4's layout at 6.666 ns (run h0)
=============================================

Release 1.4's flow was run again from its commit (``f8decea``), and its
final DEF matched run ``rc3``'s figures (flow setup +0.582 ns, hold
+0.062 ns, 4 tracks). The sign-off command then timed it with the new
limits (``--only slack,clocks``), and ``scripts/grade_classes.tcl`` gave
the worst slack of each path class on sign-off's parasitics. Slack and
clocks passed at 6.666 ns, with the worst setup at +0.172 ns from
``lane_hot`` to ``mag0_q`` of the dump path's peak search. The classes
and the ceilings that they set are in the specification, Section 15.1.

2. First layout at 6.666 ns (run h1)
====================================

The flow of release 1.4 with only the period changed gave the figures
below at sign-off (``--only slack,clocks,electrical,power``). The
repairs at the shorter period closed every class to the routed margin,
and the first global route rose from 4 to 8 tracks.

.. list-table:: Release 1.4's flow at 6.666 ns
   :header-rows: 1

   * - Figure
     - ``h1``
   * - setup, hold at sign-off
     - +0.575 ns, +0.067 ns
   * - power on the workload
     - 28.04 mW
   * - worst setup with grounded fill, 100 worst endpoints
     - +0.207 ns
   * - update loop, slow corner
     - +0.651 ns, 7 repair buffers on the worst path, skew without
       derates -0.059 ns
   * - final cells, area (spares, SRAMs and fill left out)
     - 73,193, 1,436,032 um2
   * - first global route
     - 8 tracks (Metal3 7, Metal5 1)

3. Review
=========

The plan of the grade (specification, Section 15) was reviewed from
``h0`` and ``h1``; its findings B1 to B4 are in the design review,
Section 6. A first pad step for the loop's capture clocks had been run
to the tree (run ``h2``) when the review started, and that layout was
stopped there.

4. Update loop and SRAM read trials (runs h3 to h9)
====================================================

Four changes were tried together and apart: synthesis's buffers of
``nco_rf`` and ``nco_update`` kept through placement (the timing-driven
placement took out 1,377 of their 3,230, and the repairs buffered the
decode again), the loop's capture leaves padded to its latest launch
(``flow/loop_clock.tcl``), the SRAM capture registers put at their
read-data pins with those nets held, and the SRAM clock pins moved ahead
of their leaf buffers. The figures are given in the following table
(sign-off's slack check where run, else the flow's final report).

.. list-table:: Loop and SRAM read trials
   :header-rows: 1

   * - Run
     - Changes
     - Setup, hold
     - Loop: repair buffers, skew
     - Overflow
   * - ``h3``
     - kept buffers, pads, capture registers at pins
     - +0.539, +0.057 (sign-off)
     - 2, +0.343 ns
     - 8
   * - ``h4``
     - ``h3`` with the loop's nets held
     - -0.938 at placement
     - stopped
     - not routed
   * - ``h5``
     - ``h3`` with the held reset trees
     - +0.490, +0.041 (flow)
     - not read
     - 19
   * - ``h6``
     - ``h5`` with the SRAM clock pins moved
     - +0.204, +0.046 (flow)
     - not read
     - 12
   * - ``h7``
     - ``h3`` with the SRAM clock pins moved
     - +0.310, +0.002 (flow)
     - not read
     - 11
   * - ``h9``
     - ``h8`` with kept buffers and pads
     - +0.590, +0.071 (sign-off)
     - 2, +0.202 ns
     - 10

The kept buffers cut the repair buffers on the loop's worst path from 7
to 2, and the pads turned its skew in its favour, at the cost of
hold cells (4,102 in ``h3``, 3,017 in ``h9``, against 2,269 in ``h8``)
and 0.3 to 0.4 mW. Holding the loop's nets as well left the loop short
by 0.938 ns at placement, because the read multiplexers' wires span the
register file and need repeaters at 6.666 ns. The SRAM read did not
gain from the capture registers at their pins (+0.538 ns in ``h3``,
+0.560 ns in ``h1``). Moving the SRAM clock pins put them on nets of
seven sinks, where the route stage's clock sizing upsized the shared
driver (0.141 ns at ``u_corr_ram0``'s clock pin in ``h7``); the other
leaves then arrived earlier, and the repair on extracted wires ended at
+0.204 and +0.310 ns. The trial was committed and taken out again
(``ffc0634``, ``7e78357``). The loop's repair buffers stay open in
``signoff/pending``.

5. Reset trees against switching neighbours (runs h_reset, h_reset_hold, h8)
============================================================================

The repairs warn of tree nets that a switching neighbour could move
(RSZ-9971) and name only the worst. On ``h1``'s layout they counted 44
on extracted wires. Curing or resizing the named net and repairing
again named 25 tree nets in turn, at 0.64 to 0.68 of the supply; the
other 18 were not named. The named nets are single stages of 320 to
1,450 um, 94% of their wire on Metal4 and Metal5, sized to the design
slew of 0.39 ns alone, so 11 of them were ``buf_2`` and 8 ``buf_4``.
They run beside the dump path's peak and capture words, the FLL's write
data and ``host_if`` in the hub's north rows, beside the sample ring's
capture words along the south strips, and beside the broadcast's lane
nets in the east lanes. Upsizing the 25 named drivers to ``buf_16`` in
one session took the count from 44 to 17.

Stages of 250 um and more are now sized to 0.20 ns at their far end,
and the trunk step follows that slew (``reset_tree_hold_length``,
``reset_tree_hold_slew``). A control that resized every long stage's
driver to ``buf_2`` brought the warning back (137 at placement, 108 on
extracted wires), so its absence is read as none.

.. list-table:: Reset nets at risk, before and after
   :header-rows: 1

   * - Figure
     - ``h_reset`` (``h1``'s flow, 4 threads)
     - ``h_reset_hold``, ``h8``
   * - at risk at placement, after the tree, at the global route
     - 85, 87, 36
     - 0, 1 (``_2249_``, no tree net), 1
   * - at risk on extracted wires
     - 44
     - 1 (``reset_tree_sample_ring_trunk_2_net``, 0.65)
   * - first global route
     - 8 tracks
     - 6 tracks (Metal3 4, Metal5 2)
   * - flow setup, hold
     - +0.566, +0.073 ns
     - +0.552, +0.072 ns
   * - tree cells, area
     - 2,019, 19,302 um2
     - 2,057, 21,428 um2
   * - longest tree, worst recovery, worst removal (fast)
     - 9 cells, +2.755 ns, +0.315 ns
     - 13 cells, +2.525 ns, +0.239 ns

``h8`` is release 1.4's flow at 6.666 ns with this change alone. It gave
``h_reset_hold``'s layout at 8 threads, and sign-off read setup
+0.562 ns, hold +0.069 ns and 28.18 mW. With the fill of Metal4 and
Metal5 at 1.05 um, ``make fill-timing`` over every endpoint read the
worst setup with grounded fill at +0.299 ns and the largest change at
0.482 ns, within the 0.50 ns allowance. ``h8``'s flow is the one that
was signed off.

6. Grid budget after the tree
=============================

``scripts/grid_budget.py`` on ``h8``'s final layout with its sign-off
cell power (three cuts a stack, the 13 tap columns and their three
skipped spans) computed 0.594% (VDD 7.12 mV, VSS 6.90 mV) at (776,
665) um, in the rows from 620 to 810 um where the columns at 528.91 and
818.76 um have no stacks. On ``h1``'s layout it computed 0.616%. The
model feeds the rails at the tap columns only, with the TopMetal1
straps ideal, and reads more than sign-off's static drop of the same
layouts (Section 7), so sign-off's figure stands against the design
target of 0.5%.

7. Record run (run hc1)
=======================

Run ``hc1`` is ``make signoff`` with ``--record`` from a clean checkout
of ``f2dd839`` beside the lock folder, at 8 threads for the flow and 4
for the sign-off command. It passed all eleven steps in 5,003 s, beside
CI (``ci16``) and the density run (``dn7``), and its final DEF is
``h8``'s byte for byte::

   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_pass_cycles=2058 bench_dump_cycles=15 bench_host_read_cycles_per_pass=233 ...
     power_mw=28.179 period_ns=6.666 setup_slack_ns=0.56205 hold_slack_ns=0.068582
   signoff: 11 passed, 0 failed

The main figures against release 1.4's record are given in the
following table, from the sign-off command and the project's scripts on
the final layout.

.. list-table:: Record runs of release 1.4 and release 1.5
   :header-rows: 1

   * - Figure
     - ``rc3`` (7.142 ns)
     - ``hc1`` (6.666 ns)
   * - setup, hold (fast), hold (slow)
     - +0.648, +0.062, +0.201 ns
     - +0.562, +0.069, +0.200 ns
   * - worst setup with grounded fill; largest change
     - +0.160 ns; 0.490 ns (100 worst endpoints)
     - +0.299 ns; 0.482 ns (40,678 endpoints)
   * - update loop, setup slow / hold fast
     - +0.791 / +0.121 ns
     - +0.644 / +0.170 ns
   * - clock slew (typical), worst slew, port skew ``clk``
     - 120.3 ps, 0.376 ns, 0.147 ns
     - 117.3 ps, 0.477 ns, 0.105 ns
   * - clock latency, mean at the slow corner
     - 2.800 ns
     - 2.882 ns
   * - static drop, worst rail
     - 0.316% (VDD)
     - 0.47% (VSS, 5.68 mV), VDD 0.36%
   * - power, workload, typical corner
     - 26.21 mW
     - 28.18 mW
   * - recovery slow, removal fast (functional, shift)
     - +3.081, +0.441, +0.341 ns
     - +2.550, +0.474, +0.238 ns
   * - final cells, standard-cell area (spares, SRAMs, fill left out)
     - 72,999, 1,433,127 um2
     - 73,089, 1,435,279 um2
   * - hold cells, clock tree cells, reset tree cells
     - 2,552, 2,671, 2,021
     - 2,269, 2,676, 2,057
   * - first global route
     - 4 tracks
     - 6 tracks
   * - pass, dump, host read cost per pass
     - 2,058, 15 cycles, 256 ``hclk`` cycles
     - 2,058, 15 cycles, 233 ``hclk`` cycles
   * - mutants, coverage
     - 90%, 85%; 99.19%, 98.47%
     - 90%, 85%; 99.19%, 98.47%

The host's read cost per pass falls from 256 to 233 ``hclk`` cycles,
because a pass of 2,058 cycles lasts 13.72 us at 150 MHz and the bench
counts the fabric cycles that it spends reading within one pass.
Integration timing on the views put every port row within 8.7 ps of
flat timing, and the LEF equals release 1.4's in size, signal pins and
supply pins (``scripts/lef_compare.py`` against the LEF of release
1.4's commit rebuilt in run ``r14``)::

   size (um)    3771.84x941.22 3771.84x941.22
   signal pins         155        155   shapes 155 and 155, 0 pins changed
   supply pins           2          2   shapes 26 and 26, 0 pins changed
   lef_compare: size, signal pins and supply pins equal

The worst static drop is on VSS at the clock leaf ``clkbuf_leaf_98_clk``
at (778, 662) um, in the rows where the tap columns at 528.91 and
818.76 um carry no stacks; it stays under the design target of 0.5%.
The grade class script reads the SRAM read 0.015 ns below sign-off's
figure at the same endpoint (+0.547 against +0.562 ns); the cause was
not traced.

8. First global route (run h10)
===============================

``make congestion-nets`` on ``hc1``'s tree-stage layout placed five of
its six overflowed gcells at x 400 to 450 um in the rows from 756 to
806 um, below the west correlation SRAM, where the SRAM's pin strip, its
front region and the dump words of lanes 1 and 2 meet (nets between
the strip and the SRAM 0.60 of the worst gcell's tracks, front to strip
0.56, lanes to the front region 0.40), and the sixth in the hub at
1,300 um. Run ``h10`` kept cells out of a box over the five gcells
(396 to 454 um, 745 to 812 um). The first global route fell to 5 tracks
(Metal3 5), which moved beside the box (374, 562 and 626 um), and the
flow's final setup fell to +0.332 ns, so the box was left out. The
overflow stays open with 6 tracks.

9. Release run (run hr1)
========================

Run ``hr1`` is ``make signoff`` with ``--release`` from a clean
checkout of the release commit ``3200da8`` beside the lock folder. It
passed all eleven steps in 3,395 s, and its final DEF equals ``hc1``'s
byte for byte::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 11 passed, 0 failed

The views' manifest names ``3200da8`` and lists 11 files, every
expected view present. CI at the release commit (run ``ci17``, from a
clean clone with an empty HOME) passed 9 of 9 steps, ``make ci`` in
849 s, beside ``hr1``.

10. Density rules apart (run dn7)
=================================

Run ``dn7`` is the sign-off command with ``[decks] density`` set to true
in a scratch copy of the configuration, ``--only drc -j 2``, on
``hc1``'s GDS and DEF (8,179 s, beside ``hc1``, ``ci16``, ``hr1`` and
``ci17``). It flagged TM2.c alone, the global TopMetal2 density that the
block leaves to the chip, as on release 1.4 (run ``dn6``)::

   FAIL  drc          3 of 4 items passed, 8179 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.92, 470.61) in gnss_acq

The wider fill spacing on Metal4 and Metal5 broke no density rule of
those layers.

11. Not done
============

- The update loop's repair buffers and the first global route's 6
  tracks stay open (``signoff/pending``); the overflow had one attempt
  of its own in this release (``h10``).
- The cause of the 0.015 ns between the grade class script and
  sign-off at the worst SRAM read was not traced.
- The 18 reset-tree nets at risk that the repairs did not name on
  ``h1``'s layout were not identified; on the release layout one is
  counted.
