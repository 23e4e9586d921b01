.. ------------------------------------------------------------------
.. 20_global_route.rst
.. Runs o1 to o23: the first global route of revision 3
.. ------------------------------------------------------------------

====================================================
Runs o1 to o23: the first global route of revision 3
====================================================

Release 1.1's floorplan, built again from the revision 3 netlist (run
``o1``, the flow of ``cb5f0fe``), overflows by 344 tracks at its first
global route. The runs below read that route's congestion by layer and
by the nets through it, name the causes, and change the floorplan and the
grid where they lie. The outline, the signal pins, the supply pins and
the layer adjustments of the router (Metal2 0.65, Metal3 0.50, Metal4 and
Metal5 0.15) are the same in every run. Each run is the flow from
synthesis at ``THREADS=4`` in a build folder of its own, from a copy of
the scripts of its step, and is judged on the router's own overflow at
the first global route. Most runs went on through the route stage, which
goes on to the detailed route whenever the router accepts its route.

The runs are listed in the following table. Slacks are the flow's worst
setup slack at the slow corner after legal placement (ideal clocks), at
the first global route and after the route stage's last repair (the final
report where the finish stage ran), and the worst hold slack at the fast
corner after that repair.

.. list-table:: Runs o1 to o23, router overflow at the first global route
   :header-rows: 1

   * - Run
     - Change
     - Overflow (Metal2/3/4/5)
     - Setup, placed / global route / routed (ns)
     - Hold (ns)
   * - ``o1``
     - release 1.1's floorplan on revision 3
     - 344 (10/303/2/29)
     - +0.295 / +0.233 / +0.569
     - +0.082
   * - ``o2``
     - the unfinished working tree that this series found
     - 107 (1/87/0/19)
     - +0.127 / +0.448 / +0.555
     - +0.069
   * - ``o3``
     - ``o2`` with release 1.1's tap columns
     - 90 (3/75/0/12)
     - -0.146 / -1.216 / stopped
     - n/a
   * - ``o4``
     - ``o3``, hub at 0.58
     - 68 (2/57/0/9)
     - +0.224 / -0.062 / -0.880
     - +0.073
   * - ``o5``
     - ``o4``, two free rows beyond every strip
     - 60 (0/51/0/9)
     - +0.560 / +0.532 / +0.681
     - +0.078
   * - ``o6``
     - ``o4``, no stacks at 2020 um from 560 to 800 um
     - 78 (5/70/0/3)
     - +0.511 / -0.148 / +0.261
     - +0.077
   * - ``o7``
     - ``o5``, no stacks at 2020 and 528.91 um
     - stopped at the grid
     - n/a
     - n/a
   * - ``o8``
     - ``o5``, host_if at the north-west mouth
     - 47 (1/29/1/16)
     - +0.566 / +0.474 / +0.579
     - +0.079
   * - ``o9``
     - ``o8``, no stacks at 528.91, 818.76 and 1700 um from 620 to 810 um
     - 18 (1/11/0/6)
     - +0.657 / +0.481 / +0.599
     - +0.065
   * - ``o10``
     - ``o9``, no stacks at 1400 um from 737 to 810 um
     - 24 (0/18/0/6)
     - +0.534 / +0.434 / +0.649
     - +0.068
   * - ``o11``
     - ``o9``, hub at 0.595
     - 23 (0/17/0/6)
     - +0.819 / +0.407 / +0.740
     - +0.079
   * - ``o12``
     - ``o9``, free rows beyond the south strips only, hub at 0.588
     - 21 (1/14/0/6)
     - +0.668 / +0.762 / +0.576
     - +0.078
   * - ``o13``
     - ``o12``, 30% density over three columns
     - 23 (0/11/0/12)
     - +0.862 / +0.616 / +0.585
     - +0.080
   * - ``o14``
     - ``o12``, no cells over three columns
     - 15 (0/8/0/7)
     - +0.624 / +0.469 / +0.573
     - +0.087
   * - ``o15``
     - ``o14``, the box at 2020 um up through the middle strip, and no
       cells where the west strip ends
     - 11 (2/6/0/3)
     - +0.891 / +0.486 / +0.606
     - +0.069
   * - ``o16``
     - ``o15`` without the box at the west strip's end
     - 14 (0/12/0/2)
     - +0.523 / +0.492 / +0.592
     - +0.075
   * - ``o17``
     - ``o15``, larger boxes
     - 14 (0/12/0/2)
     - +0.592 / +0.625 / +0.590
     - +0.082
   * - ``o18``
     - ``o15``, front regions at 0.40, hub at 0.592
     - 12 (0/11/0/1)
     - +0.688 / +0.388 / +0.575
     - +0.090
   * - ``o19``
     - ``o15``, 50% density over the hub's north 95 um
     - 78 (38/31/7/2)
     - +0.060 / +0.078 / stopped
     - n/a
   * - ``o20``
     - ``o19``, front regions at 0.40, hub at 0.592
     - 77 (32/36/4/5)
     - -0.145 / +0.279 / -0.298
     - +0.068
   * - ``o21``
     - ``o15`` with placement seed 2
     - 25 (1/13/0/11)
     - +0.554 / +0.451 / +0.791
     - +0.061
   * - ``o22``
     - ``main`` at ``17c203c``: ``o15`` with the designed reset trees
     - 11 (0/7/0/4)
     - +0.963 / +0.416 / +0.681
     - +0.082
   * - ``o23``
     - ``o22``, strips at 0.40, hub at 0.608, lanes at 0.62
     - 15 (0/10/0/5)
     - +0.445 / +0.699 / +0.658
     - +0.067

``o15`` is the layout that release 1.3 keeps: 11 tracks, against 344 on release
1.1's floorplan and 274 in release 1.1 itself. No run reached 0. The
same scripts with the placer's seed 2 (``o21``, not kept) overflowed by
25 tracks, in the same places, so the last 10 to 25 tracks move with the
placement.

1. The congestion of release 1.1's floorplan
=============================================

``make congestion-nets`` (``scripts/congestion_nets.tcl``) sorts the
gcells of the first route's congestion file into bins of 50 um in x for
each half of the die, horizontal (Metal3 and Metal5) and vertical
(Metal2 and Metal4), and weighs every net through a gcell by its share of
the gcell's excess, named by the units and regions of its driver and
loads, looked through the buffers that repair added. In ``o1`` all but 11
of the 344 tracks are horizontal, and 303 of them are on Metal3. The
largest bins follow.

::

     x (um) half   horizontal   vertical
        800 north          27          1
       2000 north          11          0
       2200 north          58          0
       2250 north         115          6
       2250 south          62          4
       2600 north          19          0

   2250 um north, 121 tracks
      13.18  u_dump_path@pins_u_corr_ram1 -> u_dump_path@hub
       9.12  u_host_if@free -> u_fll@hub,u_host_if@hub
       9.08  u_host_if@free -> u_host_if@free
       8.25  u_sample_ring@pins_u_sample_ram3 -> u_sample_ring@free

Three causes were found in these bins and in the places of the cells
that no region holds.

* The hold buffers of the south middle SRAM's data pins stood beyond
  both ends of its strip. The repairs add cells of no group, which the
  placement steps keep out of every region, and the band's regions were
  flush against the south strips, so the nearest free rows lay in the
  channel mouths. In ``o1``, ``A_DIN[45]`` ran from its register at x
  2052 um through buffers at 2316 and 2300 um, beyond the strip's end at
  2278 um, back to its pin at 2072 um, and 82 of the cells in the mouth
  east of the strip were on such nets. In ``o4`` the same bit ran from
  2020 um through 1888, 1434 and 2312 um to 2072 um, 1,700 um of wire
  for a pin 52 um from its register.
* Cells of no region stood in the channel mouths and between the
  lanes: 1,281 cells of ``host_if`` (configuration registers among them,
  up to x 3,700 um), 623 of the sample ring (its read multiplexers), and
  the broadcast halves (136 of the 163 cells of the west half east of
  the centre). Their wires to the hub passed the strips' ends.
* Where the hub's north rows cross a tap column, the stacks leave 19 or
  20 of a gcell's horizontal tracks against 22 to 24 elsewhere. The dump
  path's logic at the hub's west end (x 800 to 1,200 um) takes the read
  data of both correlation SRAMs (250 loads of the east SRAM's strip lie
  there in ``o1``, the multiplexers in front of the FLL's and the host's
  read registers) and writes both, so that traffic runs along those rows
  past every column.

2. Working tree, supply pins and hub width (o2 to o4)
=====================================================

The working tree found at the start of this series (``o2``) put the
host's configuration registers that only hub cells read into the hub,
the sample ring's read multiplexers in front of the pass control with
them, each broadcast half into the free column between the hub and its
lanes, and moved the hub's tap columns to 1405.7, 1885.92 and 2366.16
um. It overflowed by 107 tracks, but the wider hub had moved the tap
columns between lanes by up to 39 um and the hub's by up to 346 um, and
the columns are the block's supply pins, so it was not kept. With
release 1.1's columns (``o3``) it overflowed by 90 tracks, two columns
stood across lanes, the sample ring's reset recovery missed by 0.146 ns
at placement, and setup missed by 1.216 ns at global route, where the
route stage stops. At 0.58 (``o4``) the
hub kept its width with the added registers, the lanes their columns,
and the overflow fell to 68 tracks; the route ended at -0.880 ns, on the
recovery path from ``u_reset_sync_fe_decim`` to ``u_fe_decim.dec_valid``,
strung through about 60 buffers by the repair on global routes. The
frozen columns of the grid took the release's places in every run from
``o3`` on; in ``o3`` to ``o10`` from a list in the settings, from
``o11`` on by the rule of the power-grid stage (specification, Section
12.3): each column found from the floorplan must lie within 2 um of its
supply pin.

3. Gutter, mouth and stack spans (o5 to o10)
=============================================

Two free rows beyond each strip (``o5``) gave the repairs' buffers a
place beside the pins. The south overflow fell from 15 tracks to 2, and
setup at global route rose to +0.532 ns. ``host_if``'s bus logic, free,
still spread along the hub's north edge from the north-west mouth to
the north-east one; a region for it at the north-west mouth (``o8``),
with the host's reset synchronizer in the hub beside most of its unit,
took the bin at 2020 um from 30 tracks to 6.

What was left lay at tap columns in the hub's north rows. Leaving out
the stacks of a column there costs drop on the rails that lose their
tap. The drop was computed with ``scripts/grid_budget.py`` on each
layout's cells, with the power of a vectorless estimate (activity 0.1)
scaled to the 29.8 mW of the workload, since the sign-off power run does
not run on revision 3 (Section 9). On ``o15``'s placement it gives
0.330% for the 13 columns with all stacks, the same with the three spans
of ``o9`` left out, 0.439% with 1144.12 um as well and 0.789% with 2020
um. The spans at 528.91, 818.76 and 1700 um from 620 to 810 um were
therefore kept (``o9``, 18 tracks) and 2020 um keeps its stacks. The
first try (``o7``) left the Metal5 landing shapes of the stacks behind,
and the grid stage stopped:

::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 7 part(s) with 0 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The script now takes out the landing shapes with the vias. ``o6`` (2020
um without stacks, before the gutter and the mouth) moved the overflow to
the columns beside it.

4. Lanes held (o11, o12)
========================

With the gutter on both rows the band was 15.1 um lower, the hub wider,
and the columns between lanes were found up to 19.6 um from their supply
pins, which ``main``'s rule does not allow. ``o11`` holds the hub's width
at 0.595, ``o12`` keeps the gutter on the south row alone, since the
north row's middle and east strips already have free rows beyond them,
and holds the width at 0.588. Both found every column within 1.5 um. The
pdn stage's column report of ``o15`` follows.

::

   column       x (um) pitch (um) derived (um)  region
   1            27.545     17.465       26.895  free
   3           528.910    259.485      529.145  free
   8          2020.000    320.000     2020.000  hub
   13         3744.345    241.950     3745.133  free

5. Boxes free of cells (o13 to o20)
===================================

At 21 tracks every gcell left was one or two tracks over. A box of two
gcells with no cells over the columns at 1144.12, 1400 and 2020 um in
the hub's north rows (``o14``) took the overflow to 15 tracks, and with
the box at 2020 um reaching up through the middle strip and one more
where the west correlation SRAM's strip and front region end beside the
hub (``o15``) to 11. A density limit of 30% in the same boxes
(``o13``) changed nothing. Larger boxes (``o17``) and deeper front regions
(``o18``) stayed within 14 and 12 tracks. A limit of 50% over the hub's
north 95 um (``o19``, ``o20``) pushed the cells into the rows below and
raised the vertical overflow to 38 tracks on Metal2; ``o19`` was stopped
after its global route.

6. What limits the overflow
===========================

Each round of the router takes about two thirds of the overflow off,
and the router ends its rounds by itself. For ``o15`` the rounds went as
follows (tracks over the adjusted capacity, with the edges that lack a
real track in parentheses).

::

   first routes 50,502 (3,274), then 3,445 (10), 891 (7), 229 (6), 73 (1), 25 (0), 11 (0)

A global route of ``o15``'s clock-tree layout alone with
``-congestion_iterations 100`` stopped at the same round with the same 11
tracks, so more rounds are not to be had. The 11 gcells lie in the rows
from 680 to 810 um, along the west correlation SRAM's front region (x
525 to 569 um), at the hub's west edge, at 1144.12 and 2020 um, and
beside the hub's north edge; each is one track over, the traffic of
section 1 along those rows. With the placer's seed 2 (``o21``) the same
scripts left 25 tracks, 11 of them at 2020 um and 5 along the west
front region, so the figure is not a margin. Zero needs less of that
traffic where the rows cross the stacks, which the hub's present
arrangement does not give:
the dump path's read multiplexers sit in front of the FLL's and the
host's registers at the hub's west end, and in the middle they would put
both SRAMs' words on the same rows. That was reasoned, not run.

7. The chosen layout (o15)
==========================

``o15`` reached the finish stage with no router violation. The same
flow from the scripts of ``o15``'s commit in ``build/`` rebuilt its final DEF byte
for byte (SHA-256 ``9e7d74d1``) and made its GDS. The sign-off command's
slack and electrical checks passed on that DEF (``signoff run
signoff/gnss_acq.toml --only slack,electrical``), and so did its layout
checks (``--only grid,routing,placement,antenna,macros,clocks,parasitics,corners``):

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=7.142 setup_slack_ns=0.62342 hold_slack_ns=0.065901

   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed

On its GDS, ``--only lvs,drc`` passed with the kit's extra rules:

::

   PASS  lvs          10 of 10 items passed, 931 s
   PASS  drc          3 of 3 items passed, 3028 s
           note: density was not checked

Its figures beside release 1.1's are given in the following table.

.. list-table:: Release 1.1 and o15
   :header-rows: 1

   * - Figure
     - Release 1.1 (``cl5``)
     - ``o15``
   * - router overflow at the first global route (tracks)
     - 274
     - 11
   * - setup, slow corner, sign-off (ns)
     - +0.588
     - +0.623
   * - hold, fast corner, sign-off (ns)
     - +0.0661
     - +0.0659
   * - setup / hold in the flow's final report (ns)
     - +0.571 / +0.068
     - +0.606 / +0.069
   * - router violations
     - 0
     - 0
   * - static drop computed by ``scripts/grid_budget.py`` (%)
     - 0.336 (``rl1``'s cells and workload power)
     - 0.330 (vectorless power, scaled)

Hold is 0.2 ps below release 1.1's recorded 0.066122 ns. The worst hold
endpoint is the address pin ``A_ADDR[2]`` of ``sample_ram2``, from
``u_sample_ring.mem_addr[2][2]``, where release 1.1's was the read enable
of ``sample_ram1``. Both are SRAM inputs, which the hold repair pads only
up to its routed margin of 0.05 ns on the flow's extraction, so the
endpoint that ends nearest the margin changes with every layout.

The PINS section and die area of ``o15``'s final DEF are those of
release 1.1's floorplan, rebuilt to the grid stage from ``a5e9bbb``, byte
for byte, the supply pins among them. ``make check-floorplan`` passed
1,182 of 1,182. The map of its first global route is below.

.. figure:: ../doc/images/congestion_o15.png

   Router's overflow per gcell in the first global route of run ``o15``,
   over the regions (grey) and SRAM strips (blue), drawn by ``make
   congestion-map``.

8. Reset trees and deeper strips (o22, o23)
===========================================

The designed reset trees reached ``main`` while this series ran, merged
with its floorplan (``17c203c``). ``o22`` is that flow: 11 tracks again
(Metal3 7, Metal5 4), and the worst recovery slack +3.170 ns at placement
and +3.101 ns after the route, where release 1.1's recovery paths were
within a few tenths of a nanosecond of their limit. ``o23`` takes run
``s4``'s deeper strips (all strips at 0.40 in place of 0.50) onto it. The
strips took 18.9 um off the band, so the hub and the lanes had to be
denser to hold the tap columns within 2 um of their supply pins: at the
densities of ``o22`` the grid stage stopped with ``tap column at 22.11 um
is -5.44 um from its supply pin column``, with the hub at 0.608 alone
with ``-2.38 um``, and with the lanes at 0.62 as well it ran. The worst
recovery slack was then +3.574 ns at placement and +3.424 ns after the
route, so with the reset trees the deeper strips no longer cost
recovery. They no longer gain either: the overflow was 15 tracks, in the
same north rows, against 11.

9. Not done and not checked
===========================

* The first global route still overflows by 11 tracks; the figure and its
  cause are in the pending list under ``congestion_nets``, the script that reads it by place.
* The sign-off ir and power checks could not run: the workload bench
  stops on the final netlist with ``ERROR at 0.473 us: ID 47410603,
  expected 4741_xx01``, since the bench still expects revision 1's ID.
  The static drop is therefore the computation of Section 3 only, on a
  vectorless power estimate, and release 1.1's measured 0.24% is not
  confirmed for this grid.
* ``o22`` and ``o23`` were taken to the route stage only, with no
  sign-off check. ``o4``'s recovery loss was traced to the repair's
  buffer chain only.
* Of sign-off's checks, only those of Section 7 were run on ``o15``; the
  bench, gate-level, equivalence, structure, power, ir, sdc and record
  checks and a full ``make signoff`` were not, and the density rules were
  not run.
* ``make congestion-nets`` classes a net by the units of its ends and
  the regions they stand in; a net that it cannot find is counted as
  ``unknown`` (none were in these runs).

The checks of this series were seen to fail on bad input:
``congestion-nets`` stopped with ``17 of 18 congestion entries read`` on
a file with one bbox line changed; the grid stage stopped with ``no tap
stacks at 100 um from 620 to 810 um`` on a span off every column; the
floorplan stopped with ``no north channel 5 for u_host_if.`` and with
``the north mouth 0 has 19932 um2, u_host_if. needs 38737`` on a mouth
shortened by a deeper channel blockage. ``main``'s rule stopped the grid
stage with ``tap column at 23.77 um is -3.78 um from its supply pin
column at 27.55 um`` on the gutter of both rows at a hub of 0.58.
