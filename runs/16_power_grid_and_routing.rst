.. ------------------------------------------------------------------
.. 16_power_grid_and_routing.rst
.. Runs g1 to g6, s1 to s8 and cl2: grid from its budget, strips and overflow
.. ------------------------------------------------------------------

================================================================================
Runs g1 to g6, s1 to s8 and cl2: grid from its budget, strips and overflow
================================================================================

Release 1.0's core grid had TopMetal1 straps of 2.2 um every 75.6 um for
each net, tapping every rail through stacks of five cuts a layer. Its
static drop was 0.079%, against a limit of 3%, and its first global route
overflowed by 2,317 tracks (Metal3 1,510, Metal5 621, Metal2 173, Metal4
13), in north-south stripes along the straps over the hub. The runs
below size the grid from its current (specification, Section 12.3) and
then take the rest of the overflow to its cause. Each started from the
frozen netlist and the release's floorplan, at 8 threads or less, and
was judged at the first global route on the router's own overflow,
with the layer adjustments unchanged (Metal2 0.65, Metal3 0.50, Metal4
and Metal5 0.15). A run that went on to detailed routing is given with
the flow's slack on extracted wires after the last repair.

1. Grid
=======

``scripts/grid_budget.py`` computes the worst static rail drop of a tap
layout from the cells' power and places. On the layout and power of
release 1.0 (run ``rl1``) it gave 0.082% for the release's straps, where
sign-off had measured 0.079%. The design target is 0.5%. The runs are
listed in the following table.

.. list-table:: Grid runs, router overflow at the first global route
   :header-rows: 1

   * - Run
     - Tap columns
     - Cuts
     - Overflow (Metal2/3/4/5)
     - Slack at global route (ns)
   * - ``rl1``
     - straps every 75.6 um for each net
     - 5
     - 2,317 (173/1,510/13/621)
     - +0.241
   * - ``g1``
     - between lanes, beside the hub, and four in the hub every 442 um
     - 2
     - 657 (42/506/7/102)
     - -0.760
   * - ``g2``
     - between lanes, both ends of each channel, 1660 um
     - 2
     - 757 (66/532/13/146)
     - +0.072
   * - ``g3``
     - ``g2`` with 1140, 2000 and 2620 um
     - 2
     - 621 (47/455/8/111)
     - +0.295
   * - ``g4``
     - between lanes, the middle and outer end of each channel, 1400,
       1700 and 1950 um
     - 2
     - 567 (58/426/10/73)
     - +0.038
   * - ``g5``
     - ``g4``
     - 3
     - 577 (52/465/4/56)
     - +0.084
   * - ``g6``
     - ``g4`` with 2020 um for 1950 um
     - 3
     - 440 (43/330/6/61)
     - +0.049

Each column of stacks takes one Metal3 track and two or three Metal5
tracks at each rail, so it stands across the east-west wires. In ``g1``
the column at 2107 um overflowed along its whole length, and in ``g2``
and ``g3`` the column at 2302 um, at the inner end of the east channel,
was the worst of the block (372 of 621 tracks within 40 um of it). Both
lie in the band from 2040 to 2330 um, where the wires between the update
loop, the register file and the south middle SRAM's strip fill the
middle band, and ``g4`` keeps every column out of it. ``g1`` stopped at
global route on a reset recovery path (see Section 3). The cut count
changed nothing measurable (``g4`` against ``g5``), so the budget
decides it. In ``g4`` the column at 1950 um took 113 tracks in the
north half, where more wires cross than at 2020 um (995 against 1,107
nets crossing there, counted from the pins' extent), and the clock
trunk's buffers at 1945 to 2000 um keep the drop within the target from
either place.

``g6`` went on to sign-off's slack, electrical, clock, grid, routing,
power and IR checks, which passed: setup +0.593 ns at the slow corner,
hold +0.069 ns at the fast corner, clock slew 70.8 ps, static drop
0.247% (2.96 mV). ``make current-density`` read at most 17.1% of
Metal1's current limit and 5.8% of a via cut's. ``make fill-timing``
read a largest setup change of 0.482 ns with grounded fill, at the dump
path's write data, and a worst setup slack with fill of +0.194 ns; the
routed setup margin was raised from 0.45 to 0.55 ns for it.

2. Strips
=========

The overflow left in ``g6`` lay at the ends of the two middle SRAMs'
pin strips: 93 tracks within 40 um of their east ends (both rows), and
at the west end of the south one. The wires there ran back along the
SRAM's edge: the 206 tie cells of the south middle SRAM's constant pins
(bit mask, BIST inputs, delay select) stood beyond the SRAM's ends in
the channels, none of them over its length, where every other SRAM kept
193 to 203 of its ties. Its strip also held 284 repair buffers of wires
that pass along it, at a routed density of 0.76 against 0.58 to 0.64
for the others. The runs are listed in the following table.

.. list-table:: Strip runs, router overflow at the first global route
   :header-rows: 1

   * - Run
     - Change on ``g6``
     - Overflow (Metal2/3/4/5)
     - Slack at global route / routed (ns)
   * - ``s1``
     - a buffer added in a strip joins it only if it drives nothing
       outside it
     - 415 (65/302/8/40)
     - -0.061 / not kept
   * - ``s2``
     - strips sized at a density of 0.40 in place of 0.50
     - 294 (98/170/11/15)
     - -0.012 / not kept
   * - ``s3``
     - ``s1``, and SRAM ties join their SRAM's strip, which is sized
       for them
     - 219 (14/169/5/31)
     - -0.158 / +0.597
   * - ``s4``
     - ``s3`` with strips at 0.40
     - 95 (33/51/5/6)
     - -0.386 / +0.124
   * - ``s5``
     - ``s3`` with strips at 0.45
     - 136 (46/78/1/11)
     - -0.515 / stopped
   * - ``s6``
     - ``s3``, and no stacks at 818.8 um from 560 to 767 um or at
       2020 um from 620 to 767 um
     - 194 (12/168/2/12)
     - -0.009 / +0.325
   * - ``s7``
     - ``s6``, and each SRAM clock pin one tree level up
     - 219 (8/200/1/10)
     - +0.076 / not kept

In ``s3`` every SRAM keeps all 206 ties over its length, and the router
violations after detailed routing were 0. With grounded fill its worst
setup slack was +0.394 ns (``make fill-timing``). Deeper strips (``s2``,
``s4``, ``s5``) took the rest of the overflow at the strips' ends, down
to 95 tracks, but they take two rows a strip from the middle band, and
the recovery paths of the sample ring's and dump path's resets then lost
up to 0.4 ns (Section 3). ``s6`` left out the stacks of two columns in
the north half of the middle band, with a computed drop of 0.466%; it
took 25 tracks off ``s3`` and lost 0.27 ns of routed setup, at the
sample ring's byte-gate enables. ``s7`` moved each SRAM's clock pin
onto the net that fed its own leaf buffer, which made the SRAM clocks
0.08 to 0.12 ns earlier, but the south middle SRAM still held 161 hold
buffers in its strip, against 10 to 54 for the others, and the overflow
did not fall. The flow keeps ``s3``.

3. What limits the overflow
===========================

The layout of ``s3`` keeps 219 tracks of overflow at the first global
route, 10.6 times fewer than release 1.0's, and none after detailed
routing. They lie at the east ends of the middle SRAMs' strips (93
tracks), along the columns at 818.8 and 2020 um in the north half of
the middle band (79 tracks) and in single gcells elsewhere. The strips'
ends need more rows in the middle SRAMs' strips, which the floorplan
gives every strip alike, and the middle band then loses rows for the
reset trees. Those trees run from each synchronizer through chains of
up to 49 repair buffers in series (the sample ring's, in ``s4``), most of
them single-fanout buffers a few tens of microns apart, so their
recovery paths lose slack whenever the band gets denser. A reset
distribution with placed trunk buffers, like the designed clock
structure, would free that margin, and was not tried.

``s8`` (``s3`` with the strips of the two middle SRAMs alone at a
density of 0.40) overflowed by 525 tracks (Metal2 13, Metal3 471,
Metal4 1, Metal5 40), at a slack of +0.278 ns at global route; 436 of
them lay between 2000 and 2400 um, at the east ends of the two deeper
strips, so a deeper strip there alone moves the crowding along the
strip's end rather than taking it away. It was stopped after global
route.

4. Sign-off of ``s3`` (run ``cl2``)
===================================

``cl2`` is ``make signoff`` (``THREADS=8``, ``SIGNOFF_THREADS=10``, with
``--record``) from a clean checkout of commit ``4310fae``, the flow of
``s3``. The flow rebuilt ``s3``'s route: router overflow 219 tracks at
the first global route (Metal2 14, Metal3 169, Metal4 5, Metal5 31),
setup -0.158 ns at global route. The flow and views steps passed
(views 19 of 19). The sign-off command's clocks check failed:

::

   FAIL  clocks       14 of 16 items passed, 707 s
         fail slew/func/typ_1p20V_25C: 155.59 ps (at most 150),
              u_pass_ctrl.word_next[32]$_DFF_PN0_/CLK; 8 of 13353 pins over

Its slack (42 of 42), coverage, exceptions, constrained, sdc, gatesim,
power, rtl, routing, ir (2 of 2, ``VDD`` and ``VSS`` over their 13 pin
shapes), lvs (10 of 10) and mutants checks passed; the run was not
waited for beyond those, since the verdict cannot be a pass.

The eight pins are the registers ``u_pass_ctrl.word_next[32..42]`` in
the hub's first row (y 173.9 um, x 1811 to 1929 um), driven by the leaf
buffer ``clkbuf_leaf_4_u_pass_ctrl__0013_`` (``sg13g2_buf_4``), which
stood at x 2400 um, 500 um east of them: a wire of 0.104 pF against
0.024 pF of pins, read in ``laypnr`` on the sign-off command's typical
SPEF. After the tree, the buffer stood at x 2368 um, y 162.5 um, with no
group: the tree builder had put it under its registers, inside the south
middle SRAM's pin strip, where the rule of ``s1`` (a cell in a strip that
drives cells outside it joins no group) left it free, and an ungrouped
cell can stand in neither the strip nor the hub, so legalization took it
to the nearest free rows, beyond the strip's east end.

The flow now gives such a cell the group of its loads where they all
share one (``join_regions``, ``flow/common.tcl``), and no group only where
its loads lie in several. Run ``c1`` is that flow, at 8 threads in
``build/``: the leaf buffer stands at x 1883 um, y 173.9 um, in the
hub's first row beside its registers. Its first global route overflowed
by 238 tracks (Metal2 12, Metal3 193, Metal4 3, Metal5 30), at -0.085 ns
of setup. The setup of +0.426 ns first given here for its detailed route
was the flow's reading before its repair rounds on extracted wires; run
``cl3`` (record *Release 1.1*) rebuilt the same flow at the same thread
count, read +0.426 ns there too, and ended the route at +0.596 ns, with
+0.630 ns at the slow corner and hold +0.082 ns at the fast one in the
final report. Its sign-off is in that record.

5. Figures
==========

The congestion map of the ``s3`` layout is ``doc/images/congestion_s3.png``
(``make congestion-map CONGESTION_MAP=doc/images/congestion_s3.png`` on the build of ``cl2``; yellow to red, 1 to 5 tracks over in a gcell).
