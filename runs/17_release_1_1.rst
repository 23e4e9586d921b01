.. ------------------------------------------------------------------
.. 17_release_1_1.rst
.. Release 1.1: runs cl3, c2, cl4, c3, c4, cl5, dn2, rl2 and cl6
.. ------------------------------------------------------------------

===========
Release 1.1
===========

Release 1.1 is the layout of the power grid derived from its budget
(specification, Section 12.3) and of the SRAM strips of run ``s3``
(record *Runs g1 to g6, s1 to s8 and cl2*). This record gives the
sign-off runs that led to it and the two faults that they found. All
ran on one machine at 8 threads for the flow.

.. list-table:: Runs of release 1.1
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``cl3``
     - ``make signoff`` with ``--record``, clean checkout, ``-j 6``
     - ``07cadab``
     - stopped: electrical check failed (slew, 33 pins)
   * - ``c2``
     - flow to GDS and ``make fill-timing``, working tree
     - ``faa2e59``
     - no slew violation in the flow's final report; setup with fill +0.175 ns
   * - ``cl4``
     - ``make signoff`` with ``--record``, clean checkout, ``-j 6``
     - ``faa2e59``
     - SIGNOFF PASS (29 passed); ``make signoff`` failed its target check: scan chain 7 began 798 um from the west edge
   * - ``c3``
     - chains stitched again at placement, working tree
     - not committed
     - setup -1.774 ns at the slow corner, stopped after the flow
   * - ``c4``
     - scan ECO on ``cl4``'s routed database, working tree
     - ``9aafeb5``
     - setup +0.571 ns, hold +0.068 ns (flow), targets 15 of 15
   * - ``cl5``
     - ``make signoff`` with ``--record``, clean checkout, ``-j 8``
     - ``9aafeb5``
     - SIGNOFF PASS (29 passed); ``make signoff`` 9 of 9 steps
   * - ``dn2``
     - the decks with ``[decks] density`` on, ``--only drc``, on ``cl5``'s GDS
     - ``9aafeb5``
     - TM2.c alone among the density rules
   * - ``rl2``
     - ``make signoff`` with ``--release``, clean checkout
     - ``a5e9bbb``
     - SIGNOFF PASS (30 passed, record 18 of 18); ``make signoff`` 9 of 9 steps
   * - ``cl6``
     - ``make signoff`` with ``--record``, clean checkout
     - ``a5e9bbb``
     - SIGNOFF PASS (29 checks passed, 5 not applicable); ``make signoff`` 9 of 9 steps; record unchanged

1. Run cl3: a slew buffer moved out of its strip
================================================

``cl3`` is ``make signoff`` from a clean checkout of ``07cadab``, the
flow of run ``c1`` (record *Runs g1 to g6, s1 to s8 and cl2*, Section
4), which keeps the clock leaf buffer of ``cl2`` beside its registers.
The flow rebuilt ``c1``'s route: router overflow 238 tracks at the first
global route (Metal2 12, Metal3 193, Metal4 3, Metal5 30), setup +0.426
ns before the repairs on extracted wires and +0.596 ns after them. The
sign-off command's clocks check passed (16 of 16), with the clock slew
at the typical corner 68.9 ps. Its electrical check failed:

::

   FAIL  electrical   15 of 19 items passed, 307 s
           fail slew/func/slow_1p08V_125C: 33 pins over; worst load_slew42849/A 1.357 ns (at most 0.6),
                u_dump_path.gen_ram[0].capture_data_q[4]$_DFF_PN0_/SCD 1.342 ns (at most 0.6)

Every other check that ended passed: slack (42 of 42), clocks, power,
lvs (10 of 10), routing, ir (2 of 2, 0.26%), gatesim, mutants and the
rest. The run was stopped in its DRC, since the verdict could not be a
pass.

Of the 33 pins, 30 lie on ten nets, each driven by a register
``u_dump_path.gen_ram[0].capture_data_q[*]`` (``sg13g2_sdfrbpq_1``) in
the pin strip of ``corr_ram0`` at x 42 to 153 um, whose loads are the
next register of its scan chain, beside it, and a buffer that the
design repair had added (``load_slew*``). Read in ``laypnr`` on the
final database, ``load_slew42849`` stood at x 808.8 um in the hub, 765
um east of its driver, because its own load lay in the hub: the rule of
``c1`` (``join_regions``: a cell in a strip that drives cells outside it
joins its loads' group) had moved it into the hub, and the register's
size-1 output then drove the whole wire. The flow's own final report
(``final_timing.rpt``) listed the same 34 pins; the flow reports slew
and does not stop on it, and its repair rounds on extracted wires did
not take them up. The three other pins are a sample-ring address
register's net whose buffer was legalized 410 um east of its strip.

The rule was changed at ``faa2e59``: a cell in a strip joins its loads'
group only where that group's region comes within 50 um of it
(``strip_join_distance``); farther away it stays in the strip when a
register of the strip drives it, and leaves the strip otherwise. The
clock leaf buffer of ``cl2``, under its registers at the hub's first row,
still joins the hub.

2. Run c2: the routed layout
============================

``c2`` is the flow at ``faa2e59`` in the working tree's build folder,
from the same synthesis, floorplan and grid. Its first global route
overflowed by 274 tracks (Metal2 28, Metal3 215, Metal4 3, Metal5 28)
in 236 gcell edges, at a setup slack of -0.483 ns at the first global
route (-0.085 ns in ``cl3``) and +0.632 ns after the repair on global
routes, and the detailed route ended with no violation. The flow's final report
read setup +0.593 ns at the slow corner and hold +0.068 ns at the fast
one, with no pin over the slew limit (34 in ``cl3``).

``make fill-timing`` on ``c2``'s filled GDS gave the table below for the
worst 100 endpoints of each check, against the same extraction without
the fill (specification, Section 12.5).

::

   fill      scene      check  endpoints   without      with      mean   largest scene_with
   grounded  func_slow  setup        100    0.5930    0.4816   -0.1663   -0.4982    0.1747
   grounded  func_slow  hold         100    0.2186    0.3157    0.0132   -0.0389    0.2323
   grounded  func_fast  setup        100    3.1372    3.1265   -0.0354   -0.0922    3.0866
   grounded  func_fast  hold         100    0.0681    0.0720    0.0015   -0.0126    0.0668
   floating  func_slow  setup        100    0.5930    0.4861   -0.1505   -0.4230    0.2499
   floating  func_fast  hold         100    0.0681    0.0718    0.0015   -0.0102    0.0694

The grounded fill adds 9.34% to the capacitance of all nets. The
largest change of setup, 0.498 ns at ``u_sample_ring.complete_ms[25]``,
is within the fill allowance of 0.50 ns, by 2 ps, and the worst setup
slack with grounded fill is +0.175 ns. On ``cl3``'s layout the same step
gave +0.359 ns and a largest change of 0.337 ns. The allowance was set
from run ``g6``'s 0.482 ns; a layout whose change exceeds it still fails
only where the slack with fill is negative, which is what ``make
fill-timing`` checks.

The congestion map of the first global route is
``doc/images/congestion_c2.png`` (``make congestion-map
CONGESTION_MAP=doc/images/congestion_c2.png``; yellow to red, 1 to 5
tracks over in a gcell). The overflow lies at the east end of the west
SRAMs' strips by the west channel's mouth (x about 810 um), at the east
ends of the middle SRAMs' strips (x 1870 to 2290 um, north and south),
and along the tap column at 2020 um in the north half of the band, the
places of ``s3`` (record *Runs g1 to g6, s1 to s8 and cl2*, Section 3).

3. Run cl4: the scan chains' west ends
======================================

``cl4`` is ``make signoff`` (``THREADS=8``, ``SIGNOFF_THREADS=6``, with
``--record``) from a clean checkout of ``faa2e59``. It rebuilt ``c2``'s
final DEF byte for byte (SHA-256 ``2a298fd6``), and the sign-off command
passed:

::

   PASS  electrical   19 of 19 items passed, 310 s
   PASS  slack        42 of 42 items passed, 332 s
   PASS  drc          3 of 3 items passed, 4128 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` failed all the same, in its target check of the final
layout:

::

   FAIL scan chain ends west           farthest end 797.8 um from the west edge, limit 269.4 um;
                                       chain 7 u_host_if.u_host_bus.hrdata[10]$_DFF_PN0_ at 797.8 um
   PASS scan lockup latches            5 clock changes, 5 lockup latches

Chain 7 began with its ``hclk`` segment. The stitching at placement
enters a band's ``hclk`` segment where the ``clk`` flops' outward run
reaches the segment's westmost flop, and one host flop of that band,
``command_wdata[22]``, stood at x 10.6 um, at the west edge, while the
others lay from 539 um east. No ``clk`` flop lies west of 10.6 um, so
the segment came first, and its own outward run began at its upper
half's westmost flop, ``hrdata[10]`` at 797.8 um. The chain changed clock
once, not twice as Section 12.4 of the specification plans. The check
failed in the same way on ``cl3``'s build (``07cadab``), run afterwards;
the earlier runs of this release were not taken to the target check.

4. Runs c3 and c4: mending chain 7
==================================

``c3`` changed the stitching at placement to enter the segment at the
first flop of its own outward run. The chains then had six lockup
latches, but the new
scan nets moved the placement: after the hold repair on global routes,
the design repair ahead of detailed routing made the sample ring's
reset tree a chain of about 70 buffers from ``u_reset_sync_sample_ring``
to ``gen_bank[1].capture_value[*]``, by way of the channel east of the
south middle SRAM and back, and its final report read setup -1.774 ns at
the slow corner, on that recovery path. The change was not committed.

``c4`` mends the chain on the routed database instead
(``flow/scan_eco.tcl``, sourced by the finish stage, specification,
Section 12.4), from ``cl4``'s routed layout in the working tree: the 171
``clk`` flops of chain 7's outward run that lie west of 797.8 um come
first, then a new lockup latch ``scan_lockup_7_1``, then the ``hclk``
segment, its latch ``scan_lockup_7_0`` and a buffer to the rest of the
chain. Eight nets were routed again, with no violation. The first try
took the latch's gate from the leaf of the last west flop, which put 9
pins on that leaf against the fan-out limit of 8, and drove the long
wire from the old latch through a buffer halfway, which left 0.63 ns of
slew at the latch's output. The ECO now takes the nearest leaf with
room and puts the buffer a quarter of the way from the latch; the
latch's hold at the fast corner was then +0.044 ns, under the routed
hold margin, so its data passes a delay cell (``sg13g2_dlygate4sd1_1``).
The final report read setup +0.571 ns at the slow corner (+0.593 ns in
``c2``: the latch's gate adds a pin to a clock leaf that launches the
worst path) and hold +0.068 ns at the fast corner, with no pin over a
limit. The target check passed 15 of 15, with both ends of every chain
within 46.6 um of the west edge and 6 lockup latches, and ``make
scan-sim`` shifted through all eight chains of the final netlist.

5. Run cl5: sign-off of the release layout
==========================================

``cl5`` is ``make signoff`` (``THREADS=8``, ``SIGNOFF_THREADS=8``, with
``--record``) from a clean checkout of ``9aafeb5``.

Every step passed, and the sign-off command's verdict was SIGNOFF PASS.
The steps are listed with their run times.

::

   flow         PASS    382 s
   views        PASS     42 s
   signoff      PASS   4146 s
   targets      PASS     10 s
   current      PASS      3 s
   fill-timing  PASS     57 s
   outline      PASS      3 s
   scan-sim     PASS      5 s
   reset-x-sim  PASS      1 s

Lines of the sign-off report follow.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4139 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow rebuilt ``c4``'s final DEF byte for byte (SHA-256 ``4aedcd8e``).
``make fill-timing`` gave a worst setup of +0.175 ns with grounded fill
at the slow corner (+0.250 ns floating), a largest change of 0.498 ns at
``u_sample_ring.complete_ms[25]``, within the fill allowance of 0.50 ns,
and hold +0.067 ns at the fast corner with fill; the grounded fill adds
9.34% to the capacitance of all nets. ``make current-density`` read at
most 16.5% of the Metal1 rail limit and 6.6% of a cut's. ``make
loop-slack-routed`` on the run's parasitics read the update loop at
setup +0.904 ns (slow) and hold +0.220 ns (fast).

The figures beside release 1.0's (run ``cl1``, re-run in ``rl1``) are
given in the following table. Slacks are the worst of the sign-off
command's timing tables for each mode and corner, the clock slew the
worst at a register's clock pin at the typical corner.

.. list-table:: Sign-off figures, release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - ``cl1`` (1.0)
     - ``cl5`` (1.1)
   * - setup, slow corner (ns)
     - +0.732
     - +0.588
   * - hold, slow / fast corner (ns)
     - +0.243 / +0.079
     - +0.210 / +0.066
   * - scan shift setup, slow corner (ns)
     - +16.87
     - +17.23
   * - worst slew, slow corner (ns, limit 0.6)
     - 0.565
     - 0.529
   * - clock slew, typical corner (ps, limit 150)
     - 68.4
     - 115.4
   * - static IR drop (%, limit 3, design target 0.5)
     - 0.079
     - 0.24
   * - power, workload, typical corner (mW)
     - 29.8
     - 30.2 mW
   * - router overflow at the first global route (tracks)
     - 2,317
     - 274
   * - detailed route violations / DRC markers / LVS
     - 0 / 0 / clean
     - 0 / 0 / clean
   * - worst setup with grounded fill (ns)
     - not measured
     - +0.175 ns
   * - scan chains / lockup latches
     - 8 / 6
     - 8 / 6

Setup falls by 0.14 ns and hold at the fast corner by 0.013 ns. The
worst setup endpoint is ``u_dump_path.held_value[4]``, from the peak
magnitude register ``gen_half_peak[1].mag1_q[14]``, as in ``cl4``
(+0.610 ns there), and also the worst endpoint with fill; the ECO's
latch gate adds a pin to a clock leaf that launches it. The worst hold
endpoint is the read enable of ``sample_ram1``, at +0.066 ns. Both stand
above the flow's routed margins, 0.55 ns of setup (0.05 ns plus the fill
allowance) and 0.05 ns of hold, where its repairs on extracted wires
stop: the flow repairs to a margin and no further, and release 1.0's
layout ended further above its margin of then. Why this layout's dump
path ends 0.14 ns lower than release 1.0's was not traced further. The
IR drop rises from 0.079% to 0.24% with 13 tap columns in place of a
strap pair every 75.6 um, which is the trade for 2,043 fewer tracks of
overflow; it stays within the design target of 0.5%. The worst clock
slew, 115.4 ps at the typical corner, is at the gate of the ECO's latch
``scan_lockup_7_1``, 90 um from its leaf buffer, within the limit of
150 ps; without the ECO (``cl4``) it was 97.5 ps, at host registers
whose leaf spans 330 um.

6. Run dn2: density
===================

``dn2`` is the sign-off command with the release configuration's
``[decks] density`` set to true in a copy outside the repository,
``--only drc``, on ``cl5``'s GDS. The density deck gave the global
densities of the table below and flagged TM2.c alone (one marker, the
global TopMetal2 density, which the block leaves to the chip), and no
window of any layer.

.. list-table:: Density of release 1.1, % (run ``dn2``)
   :header-rows: 1

   * - Layer
     - Minimum
     - Release 1.0 (``rl1``)
     - Release 1.1 (``dn2``)
   * - Activ
     - 35
     - 37.76
     - 37.76
   * - GatPoly
     - 15
     - 22.04
     - 22.04
   * - Metal1
     - 35
     - 49.13
     - 49.17
   * - Metal2
     - 35
     - 45.40
     - 46.49
   * - Metal3
     - 35
     - 38.59
     - 40.12
   * - Metal4
     - 35
     - 46.01
     - 47.06
   * - Metal5
     - 35
     - 40.45
     - 44.02
   * - TopMetal1
     - 25
     - 31.53
     - 36.09
   * - TopMetal2
     - 25
     - 0.00
     - 0.00

TopMetal1 rose from 31.53% to 36.09%: with 13 strap pairs in place of
99 straps, more of the layer is free, and the fill takes it. The fill
rules and the fill script are unchanged.

7. Release runs rl2 and cl6
===========================

The release commit ``a5e9bbb`` adds ``cl5``'s record and the documents
to ``9aafeb5``. Two clean checkouts of it ran ``make signoff`` at 8
threads with ``SIGNOFF_THREADS=6``, side by side, with ``make ci`` from a
third (9 of 9 steps, 1,277 s). Both rebuilt ``cl5``'s final DEF byte for
byte (SHA-256 ``4aedcd8e``).

``rl2`` ran with ``--release`` (``SIGNOFF_RECORD=--release``). Every
step passed:

::

   flow         PASS    302 s
   views        PASS     48 s
   signoff      PASS   1544 s
   targets      PASS     11 s
   current      PASS      2 s
   fill-timing  PASS     47 s
   outline      PASS      2 s
   scan-sim     PASS      5 s
   reset-x-sim  PASS      1 s

   PASS  slack        42 of 42 items passed, 369 s
   PASS  lvs          10 of 10 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 1284 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1538 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules passed on the same layout in ``cl5``. The views check
passed 19 of 19 items on views built from the clean tree at ``a5e9bbb``.
The mutant check counted six survivors, mutant 99 again judged
equivalent, as in ``cl3`` and ``cl4``.

``cl6`` ran with ``--record``. Every step passed (flow 320 s, views
55 s, signoff 4,123 s, targets, current, fill-timing, outline, scan-sim
and reset-x-sim), with SIGNOFF PASS (29 passed; not applicable: frozen,
rebuilt, levels, faults, record), DRC with the extra rules 3 of 3 items
(4,116 s), and ``runs/signoff.csv`` as it wrote it equal to the
committed record of ``cl5``, byte for byte. Mutant 99 was judged
equivalent again.

``dn2``, run on ``cl5``'s GDS before the release commit beside the
release runs, ran the density deck with the main deck and the extra
rules (9,288 s) and failed TM2.c alone:

::

   FAIL  drc          3 of 4 items passed, 9288 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.92, 470.61) in gnss_acq

Every other rule of the decks passed on the release GDS, the density
rules of Activ, GatPoly and Metal1 to TopMetal1 among them.

8. Global route
===============

The first global route of the release overflows by 274 tracks, not 0.
Seventeen layouts of grid, strips and buffer placement were judged at
global route for this release (runs ``g1`` to ``g6``, ``s1`` to ``s8``,
``cl2``, ``c1`` and ``c2``). The best figure was 95 tracks (``s4``, deeper
strips), at a routed setup of +0.124 ns, which the fill allowance does
not cover; the release keeps 274, 8.5 times fewer than release 1.0's
2,317, and the detailed route ends clean. What limits it is given in
the record *Runs g1 to g6, s1 to s8 and cl2*, Section 3: the ends of
the middle SRAMs' strips need more rows, which the middle band can only
give at the cost of the reset trees' recovery slack. A placed reset
distribution was not tried.
