.. ------------------------------------------------------------------
.. README.rst
.. Layout runs and their figures
.. ------------------------------------------------------------------

===========
Layout runs
===========

Each layout run has a record here, numbered in order, and a row in
``runs.csv``. Every run starts from synthesis and ends at the placed
layout unless its stage says otherwise.

The columns of ``runs.csv`` are given below.

============  ==========================================================
Column        Meaning
============  ==========================================================
run           Build folder under ``build/``
stage         Last stage reached
wns_ns        Worst setup slack of any path group, slow corner, ideal
              clocks, 5% derates and 0.2 ns uncertainty
tns_ns        Total negative setup slack, same conditions
hold_ns       Worst hold slack, fast corner, ideal clocks, before any
              hold repair
overflow      Congested gcells in a trial global route of the placed
              layout (``make route-estimate``)
drc           Routing rule violations; n/a until the layout is routed
area_um2      Cell and SRAM area
placed_cells  Standard cells after legal placement
============  ==========================================================

``trial6`` is the run before this series and is listed as the
starting point only.

The runs ``be1.1`` onwards go past placement, one after the other in
``build/be1``. Their slacks are the flow's on extracted wires of the
last stage reached (global routes for ``be1.1``), with propagated
clocks; ``hold_ns`` is then the worst fast-corner hold after repair,
``overflow`` counts the gcells over the capacity that the layer
adjustments leave, and ``drc`` the router's violations. Cells are
counted without fill, and ``n/a`` marks a figure that was not kept.

The runs ``sc1`` to ``sc9`` are read the same way. They are the builds
of their record, which went on to the sign-off command's electrical, slack
and clock checks; their sign-off figures are in that record.

The runs ``sp1`` to ``sp3`` are read the same way and have no record of
their own. Each adds the spare cells to the flow of its day: ``sp1`` to
that of ``sc9``, ``sp2`` to the flow with the parasitics of each corner
of ``rc1``, and ``sp3`` to that flow with the designed clock structure.
The sign-off command's structure, equivalence, slack, electrical,
placement, routing, antenna, grid and LVS checks passed on all three.
Setup slack at the slow corner was +0.227, +0.340 and +0.364 ns, and
hold slack at the fast corner +0.115, +0.078 and +0.062 ns.

The runs ``pc1`` onwards are read the same way, and ``overflow`` there
counts the gcells of the first global route's congestion file. A run
stopped at global route (``groute``) gives the slacks of that route,
before repair, and its hold slack at the fast corner before hold repair.

``signoff.csv`` holds the main figures of each full sign-off run that
was recorded, as the sign-off command writes them.

From ``rc1`` on, the flow's slacks after the detailed route are read on
the parasitics of each corner (specification, Section 12.5); the earlier
runs read one extraction at every corner.

The runs ``ck1`` to ``ck3`` (record *Runs ck1 to ck3: a designed clock
structure against the builder's trees*) are read the same way, with
``area_um2`` the final report's design area; ``ck1`` is the builder's
layout of ``sc9`` rebuilt, ``ck2`` and ``ck3`` the designed structure.

The runs ``it1`` to ``it6``, ``ex1`` to ``ex6`` and ``cl1`` (record
*Runs it1 to ex6 and cl1: merged flow and closure sign-off*) are read
the same way, with ``overflow`` the gcells of the first global route's
congestion file; the router's own overflow is in the record. They ran
in ``build/int1`` and onwards and in scratch checkouts, all at 8
threads, and ``cl1`` in a clean checkout.

``rl1`` (record *Run rl1: release 1.0*) is the release run at commit
``15e638a``, read the same way; it rebuilt ``cl1``'s final DEF unchanged.

The runs ``g1`` to ``g6`` and ``s1`` to ``s8`` (record *Runs g1 to g6,
s1 to s8 and cl2: grid from its budget, strips and overflow*) and ``cl2``
are read the same way, except that ``overflow`` is the router's own
overflow in tracks at the first global route. Their build folders were
lost with the machine that ran them, so only the figures that the record
gives are listed, and ``n/a`` marks the rest; ``s8`` and ``cl2`` were run
again on a new machine. ``cl2`` is the clean-checkout sign-off run of
``s3`` at commit ``4310fae``, which failed the clock slew limit (record,
Section 4).

The runs ``cl3`` to ``cl6``, ``c2`` to ``c4``, ``dn2`` and ``rl2`` (record
*Release 1.1*) are read the same way as ``cl2``, with ``wns_ns`` and
``hold_ns`` from the flow's final report (``final_timing.rpt``: setup at
the slow corner, hold at the fast one) and ``area_um2`` its design area.
The row of ``c1`` gives the figures of ``cl3``, which rebuilt the same
flow at the same thread count with the same first global route; ``c1``'s
own build was lost with the machine, and its earlier row held the setup
read before the repairs on extracted wires. ``c3`` was stopped after the
flow, and its build was overwritten, so its area is not given.

The runs ``e1`` to ``e4`` are the ECO of revision 2 on release 1.1's
routed layout (record *ECO of revision 2*). Their slacks are the ECO
stage's own report on the flow's extraction; ``overflow`` is that of
release 1.1's first global route, since the ECO routes only its touched
nets, and ``placed_cells`` release 1.1's, since the ECO adds no cell.
``ec1`` gives the sign-off command's slacks of ``e4``'s layout.

The runs ``r1`` to ``r6`` (record *Reset trees*) are read the same way as
``cl2``, with ``wns_ns`` and ``hold_ns`` from the flow's final report
(``final_timing.rpt``) for a run that reached the GDS and from the route
stage's last line for one that stopped after routing, and ``area_um2``
the final report's design area. ``r1`` stopped after placement, so its
``wns_ns`` is the placement report's and its hold was not read.
``placed_cells`` is the placement report's count. ``r0`` is a reading of
release 1.1's layout by the reset tree report and has no row.

The runs ``t1`` to ``t6`` (record *Scan chain ends, spares, final checks
and cell census*) are read the same way as ``cl2``, with ``wns_ns`` and
``hold_ns`` from the flow's final report and ``area_um2`` its design
area, on revision 3 of the RTL at 4 threads. ``t1`` stopped at
placement. ``t2`` and ``t5`` stopped in the finish stage, on its own
checks, after writing the final layout. ``t3`` is release 1.1 rebuilt
from ``a5e9bbb`` in a scratch folder, and ``t6`` a scratch copy of
``t5``'s sources with the tied reset pins left out of the reset trees.
``placed_cells`` counts the SRAMs, as the cell census does.

The runs ``o1`` to ``o23`` (record *Runs o1 to o23: the first global
route of revision 3*) are built from revision 3's netlist at 4 threads,
each in a build folder of its own, and are read the same way as ``cl2``:
``overflow`` is the router's own overflow in tracks at the first global
route. A run whose route stage went on to the detailed route gives the
slacks after its last repair (stage ``route``), one that reached the
finish stage those of its final report (``finish``, with its design
area), and one stopped at global route those of that route
(``groute``). ``o7`` stopped at the grid stage.

``bench1`` (record *Revision 3 tests*) is a build of revision 3 at two
threads, made for the netlists of the gate-level runs, and is read the
same way as ``cl2``, with ``wns_ns`` and ``hold_ns`` from the flow's
final report and ``area_um2`` its design area. No sign-off of its layout
was run.

The runs ``i1``, ``i2``, ``cl8`` and ``rl4`` (record *Release 1.3*) are read the
same way as ``cl2``, at 8 threads, with ``wns_ns`` and ``hold_ns`` from
the flow's final report, ``area_um2`` its design area and
``placed_cells`` the placement stage's cells with the SRAMs. ``cl8``
rebuilt ``i2``'s final DEF byte for byte, and its sign-off figures are
the record of release 1.3 (``signoff.csv``).

The runs ``p0`` to ``p8`` (record *Cells added at placement: runs p0 to
p8*) are read the same way as ``cl2``, at 4 threads, with ``wns_ns`` and
``hold_ns`` from the flow's final report, ``area_um2`` its design area
and ``placed_cells`` the census's placed column with the SRAMs. ``p3``
and ``p4`` stopped at placement: their ``wns_ns`` is the placement
report's and ``area_um2`` its design area. ``p2`` to ``p5`` ran in
scratch copies.
The runs ``k1`` to ``k3`` (record *Runs k1 to k3: clock trees sized to
their slew*) start from ``cl8``'s placed layout at 4 threads. ``k1`` and
``k2`` stopped after the tree stage, and give its slacks after repair
(``hold_ns`` at the fast corner). ``k3`` is read the same way as
``cl8``, with ``overflow`` the router's own at the first global route.

``h_fill`` (record *Run h_fill: fill timing over every endpoint*) holds
hard links to the layout of ``h1`` and ran only the fill and
``make fill-timing`` on it, so its row holds no figure of its own.

``h0`` is release 1.4's flow rebuilt from its commit and timed by the
sign-off command at 6.666 ns, so its ``wns_ns`` is sign-off's at that
period and the rest are ``rc3``'s. ``h2`` stopped after the tree and
``h4`` after placement, with the placement's slack. ``r14`` (release 1.4's
views rebuilt from ``1b208fe``) and ``dn7`` (density rules on ``hc1``'s
GDS) have no row.

The runs ``m1`` to ``m5`` and ``mc1`` (record *Fit block end at a clear*) are read
the same way as ``hc1``, at 8 threads, with ``wns_ns`` and ``hold_ns``
from the flow's final report and ``area_um2`` its design area. ``m2``
to ``m5`` started from copies of ``m1``'s build folder and ran again
from the stage whose inputs changed. ``m3`` was stopped in the route
stage, so its row holds only the figures of the stages before.
``mc1`` and the record run ``mc2`` rebuilt ``m5``'s final DEF byte for byte. ``m6`` to ``m10`` are copies of
``mc1``'s layout filled again with other fill spacing, so their rows hold
``mc1``'s figures. ``r15`` (release 1.5's views rebuilt from ``3200da8``)
and ``dn8`` and ``dn9`` (density rules on the GDS of ``mc1`` and ``m9``)
have no row.
