.. ------------------------------------------------------------------
.. 23_release_1_3.rst
.. Release 1.3: runs i1, i2, so2, ci9, cl8, dn4, rl4 and ci10
.. ------------------------------------------------------------------

===========
Release 1.3
===========

Release 1.3 joins four pieces of work on revision 3's RTL: the designed
reset trees (record *Reset trees*), the scan chain ends, spares, final
checks and cell census (record *Scan chain ends, spares, final checks
and cell census*), the floorplan and grid for the first global route
(record *Runs o1 to o23: the first global route of revision 3*) and the
tests of revision 3 (record *Revision 3 tests*). This record gives the
runs that joined them and signed the result off. All ran on one machine,
the flow at 8 threads.

.. list-table:: Runs of release 1.3
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``i1``
     - flow to GDS, reset trees with scan ends, spares and census, on
       release 1.1's floorplan, working tree
     - ``594353b``
     - 171 tracks at the first global route; setup +0.632 ns, hold
       +0.086 ns (flow); reset trees and census passed
   * - ``i2``
     - ``i1`` with the new floorplan and grid, working tree
     - ``ecd6a08``
     - first stopped at placement (32 tiles for 36 spare clusters); with
       the spare fix 11 tracks, setup +0.681 ns, hold +0.082 ns (flow)
   * - ``so2``
     - sign-off ``--only slack,electrical,clocks`` on ``i2``
     - ``ecd6a08``
     - 3 of 3 passed; setup +0.754 ns, hold +0.078 ns
   * - ``ci9``
     - ``.ci/run`` with an empty HOME, clean clone
     - ``5dc6bbb``
     - 9 of 9 steps in 1,303 s, beside ``cl8`` and ``dn4``
   * - ``cl8``
     - ``make signoff`` with ``--record``, clean checkout, ``-j 6``
     - ``5dc6bbb``
     - SIGNOFF PASS (28 passed, 6 not applicable); ``make signoff`` 11 of 11 steps; final DEF equal to ``i2``'s
   * - ``dn4``
     - the decks with ``[decks] density`` on, ``--only drc``, on
       ``cl8``'s GDS, ``-j 2``
     - ``5dc6bbb``
     - TM2.c alone among the density rules (6,428 s)
   * - ``rl4``
     - ``make signoff`` with ``--release``, clean checkout
     - ``d3226ca``
     - SIGNOFF PASS (29 passed, record 18 of 18); ``make signoff`` 11 of 11 steps; final DEF equal to ``cl8``'s
   * - ``ci10``
     - ``.ci/run`` with an empty HOME, clean clone
     - ``d3226ca``
     - 9 of 9 steps in 1,301 s, beside ``rl4``

1. Revision 3 on release 1.1's flow
===================================

Revision 3's netlist on release 1.1's flow (run ``o1``, the same
layout as ``bench1``) overflowed by 344 tracks at the first global route,
against 274 for release 1.1, and the flow read setup +0.569 ns and hold
+0.037 ns at the fast corner. Its views' LEF differed from release 1.2's
in the supply pins. ``make lef-compare`` against the LEF of release
1.2, built again from ``80d62bf`` on this machine, reported::

   supply pins           2          2   shapes 26 and 26, 2 pins changed
   DIFFERENCE VDD: shapes differs
   DIFFERENCE VSS: shapes differs

Six tap columns had moved by up to 0.52 um, because the columns between
lanes are found from the lane regions, which move by a few sites when
the netlist changes. The columns are the block's supply pins, so the
grid now gives each column found from the floorplan the place that it
had in release 1.1, within 2 um, and stops otherwise (``63d9aa0``;
specification, Section 12.3). The power-grid stage then wrote the same
TopMetal1 straps as release 1.2, and a tolerance of 0.1 um stopped it
(``tap column at 269.73 um is 0.31 um from its supply pin column``).

2. Runs i1 and i2: the pieces joined
====================================

``i1`` joined the reset trees with the scan, spare and census work on
release 1.1's floorplan. The reset trees leave out nets that a tie cell
drives, so the tree on the tied ``RESET_B`` pins of the 111 flops
without a reset, which broke the slew limit in run ``t4``, is not
built. The first global route overflowed by 171 tracks, and the flow's
final report read setup +0.632 ns and hold +0.086 ns. ``make
reset-trees`` passed with the worst recovery slack +2.728 ns
(``sample_bcast``) at the slow corner on the flow's parasitics.

``i2`` added the floorplan and grid of run ``o15``. Placement stopped::

   Error: place.tcl, 165 32 tiles hold cells, 36 spare clusters planned

The new floorplan gives ``host_if``'s registers to the hub and its bus
logic a region at the north mouth, so the cells under ``u_host_if.``
fill few tiles, and at 320 um only 32 tiles of all places held cells.
At 280 um ``host_if`` got no cluster among the 36 fullest tiles. Each
place now takes its own fullest tile first and the fullest of the rest
follow (``ecd6a08``; specification, Section 12.6): 288 gates in 36
clusters, 23 of them in the hub. The flow then ran to the GDS with 11
tracks of overflow at the first global route (Metal3 7, Metal5 4),
setup +0.681 ns and hold +0.082 ns in its final report, and no router
violation. The sign-off command's slack, electrical and clock checks on
it (run ``so2``) passed, with setup +0.754 ns at the slow corner, hold
+0.078 ns at the fast corner and a clock slew of 63.7 ps.

3. Run cl8: sign-off
====================

``cl8`` is ``make signoff THREADS=8 SIGNOFF_THREADS=6`` with
``--record`` in a fresh clone of ``5dc6bbb`` with an empty build folder.
Every step passed::

   flow         PASS    216 s
   views        PASS     34 s
   signoff      PASS   3090 s
   targets      PASS      9 s
   current      PASS      2 s
   fill-timing  PASS     44 s
   reset-trees  PASS      8 s
   census       PASS      2 s
   outline      PASS      2 s
   scan-sim     PASS      4 s
   reset-x-sim  PASS      1 s
   SIGNOFF PASS gnss_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its final DEF (SHA-256 ``52bd6049``) equals ``i2``'s, so the flow
repeats at 8 threads from a clean checkout. The lock is not applicable
in a clone outside the project's own folder. The record took 16
figures. The reset-tree report and the cell census are steps of
``make signoff`` from this release on.

The main figures are given in the following table beside release 1.1's,
with the cause of each change.

.. list-table:: Sign-off figures of cl8 against release 1.1 (cl5)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.3
     - Cause
   * - setup, slow corner
     - +0.588 ns
     - +0.754 ns
     - worst path in the dump path's peak search, from
       ``lane_hot[2]`` to ``mag0_q[15]``
   * - hold, fast corner
     - +0.066 ns
     - +0.078 ns
     - worst at the input port ``hwdata[5]``; the worst internal
       endpoints are SRAM inputs, at the flow's hold margin
   * - grounded fill, worst setup
     - +0.175 ns
     - +0.560 ns
     - largest change 0.312 ns (``u_dump_path.host_pending``)
   * - update loop, setup slow / hold fast
     - +0.904 / +0.220 ns
     - +0.797 / +0.223 ns
     - the path from ``u_nco_update.read_channel`` passes two slew
       buffers of the repair (0.313 and 0.274 ns) on the register
       file's read decode before the carrier adder
   * - worst slew
     - 0.529 ns
     - 0.545 ns
     - input ``B1`` of a gate that the setup repair rebuilt
       (``remap31320``, south of the middle band at x 2,002 um), fed by
       a slew buffer over a long wire; the flow repairs slew on extracted
       wires to 0.57 ns
   * - clock slew
     - 115.4 ps
     - 63.7 ps
     - the tree's worst pin, ``u_sample_bcast.hub_load_state[139]``
   * - IR drop
     - 0.24%
     - 0.325%
     - worst at a lane cell at (699, 635) um, between the columns at
       528.91 and 818.76 um, which have no stacks from 620 to 810 um
   * - power
     - 30.2 mW
     - 29.9 mW
     - 6.41 m of signal wire against 8.29 m
   * - port-register skew, ``clk`` / ``hclk``
     - 0.165 / 0.021 ns
     - 0.099 / 0.025 ns
     - slow corner, functional mode

``make loop-slack-routed`` on ``cl8``'s parasitics gave::

   corner   check       slack   endpoint
   slow     setup       0.797   u_nco_rf.write_data_q[0][30]$_DFF_PN0_/D
   slow     hold        0.628   u_nco_rf.gen_entry[1].value[2]$_DFF_PN0_/D
   fast     setup       4.481   u_nco_rf.write_data_q[0][30]$_DFF_PN0_/D
   fast     hold        0.223   u_nco_rf.gen_entry[17].value[31]$_DFF_PN0_/D

The scan chains are 8 of 1,669 flops with 2 lockup latches, both in
chain 7, whose gate slew is at most 0.035 ns (``scan_lockup.rpt``); the
farthest chain end lies 49.9 um from the west edge. ``make
integration-timing`` on the views found every port row within 3.8 ps of
flat timing.

4. Reset trees against release 1.1
===================================

The worst recovery slack of the reset trees is given in the following
table for every layout of this record and of the record *Reset trees*,
beside release 1.1's. Release 1.1's chains of repair buffers moved it
from +0.64 to -1.77 ns with the placement (run ``c3``); the designed
trees keep it between +2.41 and +3.42 ns on every layout, and +3.108 ns in ``cl8``.

.. list-table:: Worst recovery slack of the reset trees, slow corner
   :header-rows: 1

   * - Layout
     - Parasitics
     - Worst recovery (ns)
     - Tree
   * - release 1.1 (``r0``)
     - sign-off's
     - +0.629
     - ``rst_n``, 40 cells in series
   * - release 1.1, chains stitched again (``c3``)
     - flow's
     - -1.774
     - the sample ring's
   * - ``r5``
     - sign-off's
     - +2.411
     - ``sample_bcast``
   * - ``o22``
     - flow's, after the route
     - +3.10
     - (record *Runs o1 to o23*)
   * - ``o23``, run ``s4``'s deeper strips
     - flow's, after the route
     - +3.42
     - (record *Runs o1 to o23*)
   * - ``i1``
     - flow's
     - +2.728
     - ``sample_bcast``
   * - ``i2``
     - flow's
     - +3.101
     - ``dump_path``
   * - ``cl8``
     - sign-off's
     - +3.108
     - ``dump_path``, 7 cells in series

With the trees designed, run ``s4``'s deeper strips no longer cost
recovery (``o23``), but they gave 15 tracks of overflow against 11, so
the floorplan keeps the strips at 0.50.

5. Cells by kind
================

``make cell-census`` classes every cell of the synthesized netlist, the
placed layout and the final layout. The counts of ``cl8`` are given in
the following table beside release 1.1's final layout, which run
``t3`` rebuilt from ``a5e9bbb`` byte for byte (record *Scan chain ends,
spares, final checks and cell census*, Section 4).

.. list-table:: Cells by kind, cl8 against release 1.1
   :header-rows: 1

   * - Kind
     - Synthesized
     - Placed
     - Final
     - Final, release 1.1
   * - registers
     - 13,352
     - 13,352
     - 13,352
     - 13,348
   * - lockup latches
     - 0
     - 2
     - 2
     - 6
   * - clock gates
     - 220
     - 220
     - 220
     - 220
   * - logic
     - 29,714
     - 29,371
     - 29,193
     - 28,530
   * - netlist buffers
     - 9,450
     - 5,010
     - 4,972
     - 4,863
   * - SRAM macros
     - 6
     - 6
     - 6
     - 6
   * - ties
     - 2
     - 1,368
     - 1,368
     - 1,371
   * - port buffers
     - 0
     - 143
     - 143
     - 144
   * - repair buffers
     - 0
     - 15,528
     - 17,016
     - 22,944
   * - repair gates
     - 0
     - 442
     - 683
     - 1,647
   * - hold delay cells
     - 0
     - 5
     - 1,988
     - 1,566
   * - clock tree
     - 0
     - 0
     - 2,453
     - 2,664
   * - reset trees
     - 0
     - 2,021
     - 2,021
     - 2,821 (release 1.1's placement built a tree on each large reset
       net, and the repairs then added chains in series)
   * - spare gates
     - 0
     - 288
     - 288
     - 296
   * - spare ties
     - 0
     - 288
     - 288
     - 296
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
   * - netlist cells removed
     - 0
     - 4,785
     - 5,001
     - 5,743
   * - cells without fill
     - 52,744
     - 68,044
     - 73,993
     - 80,722 and 2 unclassed
   * - fill
     - 0
     - 0
     - 125,950
     - 125,139

Placement adds 20,085 cells to the synthesized netlist and removes
4,785. Most are repair buffers: the timing-driven global placement
adds buffers and inverters of its own, and ``place.tcl`` removes its
buffers but keeps its inverters, then ``repair_design`` buffers long
and heavily loaded nets. The reset trees add 2,021 buffers, the tie
repair gives each tied pin a tie of its own (1,366 more), the spares add
576 cells, the ports 143 buffers and the stitch 2 lockup latches. The
final layout holds about 5,900 fewer repair buffers than release 1.1's,
and sign-off reads 6.41 m of signal wire against 8.29 m, since the units
that had no region now lie beside their loads (run record *Runs o1 to
o23*).

6. Views and the LEF against release 1.2
========================================

The views were built by ``cl8``'s ``views`` step and passed their own
check (19 of 19). ``make lef-compare`` held the LEF to release 1.2's,
which was built again from ``80d62bf`` on this machine (its ECO's views
folder)::

   Item              first     second
   size (um)    3771.84x941.22 3771.84x941.22
   signal pins         155        155   shapes 155 and 155, 0 pins changed
   supply pins           2          2   shapes 26 and 26, 0 pins changed
   lef_compare: size, signal pins and supply pins equal

The script compares each pin's direction, use and every rectangle. It
was seen to fail on copies of release 1.2's LEF with one rectangle, the
size or a supply pin's use changed, and to stop on a polygon and on a
missing file. Release 1.2's own LEF lists the supply pins first; the
script does not depend on the order.

7. Run dn4: density
===================

``dn4`` is the sign-off command with ``[decks] density`` set to true in
a copy of the configuration outside the repository, ``--only drc``, on
``cl8``'s GDS and DEF (6,428 s at ``-j 2``, beside ``cl8`` and ``ci9``).
It flagged TM2.c alone, the global TopMetal2 density, which the block
leaves to the chip::

   FAIL  drc          3 of 4 items passed, 6428 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.92, 470.61) in gnss_acq

The global densities that the deck reported are given in the following
table beside release 1.2's (run ``dn3``).

.. list-table:: Global density, percent
   :header-rows: 1

   * - Layer
     - Minimum
     - Release 1.2 (``dn3``)
     - Release 1.3 (``dn4``)
   * - Activ
     - 35
     - 37.76
     - 37.61
   * - GatPoly
     - 15
     - 22.04
     - 22.34
   * - Metal1
     - 35
     - 49.17
     - 49.54
   * - Metal2
     - 35
     - 46.47
     - 48.44
   * - Metal3
     - 35
     - 40.10
     - 44.74
   * - Metal4
     - 35
     - 47.02
     - 51.41
   * - Metal5
     - 35
     - 44.01
     - 51.11
   * - TopMetal1
     - 25
     - 36.09
     - 36.09
   * - TopMetal2
     - 25
     - 0.00
     - 0.00

8. Run rl4: release
===================

``rl4`` is ``make signoff THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_RECORD=--release`` in a fresh clone of the release commit
``d3226ca``, which differs from ``5dc6bbb`` in documents and the
record only. Every step passed::

   flow         PASS    214 s
   views        PASS     34 s
   signoff      PASS   1517 s
   targets      PASS     10 s
   current      PASS      1 s
   fill-timing  PASS     44 s
   reset-trees  PASS      9 s
   census       PASS      2 s
   outline      PASS      2 s
   scan-sim     PASS      4 s
   reset-x-sim  PASS      1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its final DEF (SHA-256 ``52bd6049``) equals ``cl8``'s. With
``--release`` the sign-off command runs the kit's main DRC deck alone
(705 s, against 3,085 s with the extra rules in ``cl8``), and the
machine carried only CI beside it, so the sign-off step took 1,517 s
against 3,090 s. CI at the release commit
(``ci10``) passed 9 of 9 steps in 1,301 s beside it.

9. Not done and not checked
===========================

- The first global route still overflows by 11 tracks
  (``signoff/pending``).
- The update loop's setup, the worst slew and the static drop are worse
  than release 1.1's, within their limits, for the causes of Section 3.
- The lock check is not applicable in a clone outside the project's
  folder; ``signoff lock`` in the working tree passed.
- CI ran beside ``cl8`` and ``dn4`` on the same machine, so its 1,303 s
  are longer than on an idle one.
- The density rules ran apart (``dn4``), not in ``make signoff``.
- At the slow corner sign-off counts the AHB-Lite budgets from
  ``scan_lockup_7_1/GATE_N``, the ``hclk`` clock pin nearest the mean
  arrival, while the views count from a register; both passed, and the
  integration notes give the views' registers (Section 1.2).
- The ``hclk`` tree is about 0.2 ns faster than release 1.2's at the
  slow corner (mean 1.118 against 1.320 ns), and the AHB-Lite input hold
  slack at the fast corner is +0.078 ns (integration notes, Section
  4.2).
