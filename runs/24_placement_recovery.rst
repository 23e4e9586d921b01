.. ------------------------------------------------------------------
.. 24_placement_recovery.rst
.. Cells added at placement: runs p0 to p8
.. ------------------------------------------------------------------

========================================
Cells added at placement: runs p0 to p8
========================================

Release 1.4 must place 10% fewer standard cells than release 1.3 (the
census's placed column without SRAMs and spares, 67,462, so at most
60,716), its final column must fall by at least as much, and the
standard-cell area of the final layout must fall by 5%. This record traces the
cells that placement adds in release 1.3 to their causes, and gives the
runs that removed what no limit asks for. Every run started from
synthesis, on one machine at 4 threads for the flow, each in a build
folder of its own. The runs are listed in the following table.

.. list-table:: Runs p0 to p8
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``p0``
     - release 1.3's flow at 4 threads, to the GDS
     - ``0a4e8d6``
     - the same census, timing and area as ``cl8`` at 8 threads
   * - ``p1``
     - placer inverter trees taken out, the flow's own tie sharing,
       crosstalk cures off, setup repair on failing paths, to the GDS
     - ``3331f34``
     - 63,572 placed; setup +0.733 ns, 9 tracks
   * - ``p2``
     - ``p1`` with ties at their pins and no tie sharing of the flow's
       own, to the GDS, scratch copy
     - ``3331f34`` with two settings changed
     - 63,560 placed; setup +0.615 ns, 3 tracks
   * - ``p3``
     - ``p2`` with buffer pruning off in repair, placement only,
       scratch copy
     - not committed
     - 63,560 placed, no change
   * - ``p4``
     - ``p2`` with the placer's own repairs left out of the netlist,
       placement only, scratch copy
     - not committed
     - 65,170 placed, since synthesis's buffers stay
   * - ``p5``
     - ``p2`` with the full setup repair at placement, to the GDS,
       scratch copy
     - not committed
     - 66,048 placed; setup +0.576 ns, 14 tracks
   * - ``p6``
     - ``make gds THREADS=4`` with the settings of ``p2``, census,
       repair trees, update loop, equivalence, sign-off slack and
       electrical
     - ``529cebc``
     - as ``p2``; sign-off setup +0.642 ns; not taken (Section 2)
   * - ``p7``
     - ``p6`` with the crosstalk cures on, to the GDS
     - ``529cebc`` with the cures' setting removed
     - 63,763 placed; setup -0.725 ns at placement, +0.612 ns final
   * - ``p8``
     - ``p7`` with the full setup repair at placement, to the GDS;
       sign-off slack and electrical
     - ``fcb4127``
     - 65,952 placed; setup +0.598 ns, 4 tracks; chosen

1. Causes in release 1.3
========================

Release 1.3's placement (run ``cl8``) holds 68,044 cells, 15,300 more
than synthesis gave. The census counts 15,528 repair buffers, 442 repair
gates and 1,368 ties among them. The placement log gives the steps that
made them::

   [INFO RSZ-0026] Removed 9047 buffers.
   [INFO RSZ-0034] Found 2212 slew violations.
   [INFO RSZ-0035] Found 1689 fanout violations.
   [INFO RSZ-0038] Inserted 7477 buffers in 3964 nets.
   [INFO RSZ-9972] Found 140 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0094] Found 12 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1705 buffers.
   [INFO RSZ-0051] Resized 8645 instances: 6095 up, 0 up match, 2550 down, 0 VT

The repairs account for about 9,200 of the 15,528 buffers. The rest are
inverters named ``rebuffer`` with numbers below that of the first repair
buffer (20271). The timing-driven placer buffers with pairs of inverters
as well as with buffers, and the flow took out only its buffers
(``sg13g2_buf_*``), so 6,432 of its inverters stayed, with 47,084 um2 of
cell area, and repair then buffered the same nets again behind them.

``make repair-trees`` (``scripts/repair_trees.tcl``) walks every tree of
added buffers and inverters from its netlist driver to its loads, and
names a cause by the loads: the scan enable (SCE pins), SRAM inputs,
more loads than the Liberty's fan-out limit of 8, a net longer than
600 um (half perimeter of driver and loads), and short nets of 8 loads or
fewer, which are buffered for timing or behind weak drivers. On
``cl8``'s placement it gave the counts below, split by the step that
made the cells (placer inverters by their numbers, repair of slew,
capacitance and fan-out by their names, the rest from setup repair,
rebuilt logic and hold).

============== ====== ====== ======== ======= ==============
Cause          Nets   Cells  Placer   Design  Setup, logic
                             invert.  repair  and hold
============== ====== ====== ======== ======= ==============
Fan-out over 8 1,215  5,811  2,314    3,370   127
Long net       1,240  4,812  2,684    1,072   1,056
Short net      1,634  1,838  380      947     511
Scan enable    1      2,915  1,047    1,868   0
SRAM inputs    204    230    7        192     31
============== ====== ====== ======== ======= ==============

The scan enable's tree runs 42 cells deep to its 13,572 pins, where a
tree of the fan-out limit needs about 1,940 cells. The 230 cells on
SRAM inputs hold the crosstalk cures of 140 nets into or over the SRAMs,
which no limit of the specification asks for. Each of the 1,368 ties
drives one pin, because the tie separation of 5 um keeps repair from
letting pins share a tie. Setup repair sized mostly repair buffers: of
the netlist's cells only 992 differ from synthesis after placement,
with 2,337 um2 more area.

2. Fixes
========

After the placer's buffers are taken out, each tree of its added
inverters is taken out as well, from the netlist driver. Loads of the
driver's polarity join its net, and the others share the tree's first
inverter; a tree that reaches a port or a held cell is left. In ``p1``
1,880 trees lost 6,628 inverters, and no inverter behind a tie cell was
left to fold. In ``p1`` to ``p6`` the layout tool's own
settings (a file under ``tools/``) also turned its crosstalk cures off
and limited setup repair at placement to the cells of failing paths.
Both were taken out again for ``p7`` and ``p8``. The cures stay on
ahead of reset pins and into the SRAMs, and their counts in the stage
logs may not rise above ``cl8``'s. Setup repair on failing paths alone
moved the repair to the tree stage (Section 3), so the final count fell
less than the placed one, which the release does not accept.

Ties were first shared by the flow's own step, which cut them from
1,368 to 262 (up to 8 pins within 40 um). Repair then split them again
behind new ties and buffers (1,026 added, 1,288 ties left), the same
count that ties standing at their pins gave in ``p2`` with no sharing
of the flow's own. The step was taken out, and ties stand at their pins
(separation 0); in ``p6`` 1,273 ties hold the 1,368 tied pins, up to
8 on one.

3. Figures
==========

The main figures of each run that reached the GDS are given below.
Placed and final counts are the census's columns without the SRAMs and
the 576 spare cells. Cell area is the LEF area of the final layout's
standard cells, SRAMs, spares and fill left out. Setup is the flow's,
at the slow corner, after placement (ideal clocks), at the first global
route before repair and at the final layout. Worst slew and overflow are
those of the final limits report and of the first global route.

================== ========= ========= ========= ========= ========= =========
Figure             p0        p1        p2, p6    p5        p7        p8
================== ========= ========= ========= ========= ========= =========
placed cells       67,462    62,996    62,984    65,472    63,187    65,376
final cells        73,411    71,056    70,327    71,232    70,478    70,678
repair buffers,    15,528    11,206    11,209    13,485    11,411    13,600
placed
repair buffers,    17,016    15,198    14,933    15,644    15,107    14,925
final
ties               1,368     1,288     1,273     1,273     1,272     1,272
hold cells, final  1,988     1,146     905       1,116     1,052     1,351
cell area, final   1,448,521 1,436,281 1,428,528 1,431,289 1,433,400 1,431,424
(um2)
setup, placement   +0.963    +0.121    +0.121    +0.763    -0.725    +0.584
setup, global      +0.416    +0.562    +0.529    +0.464    +0.496    +0.647
route
setup, final       +0.681    +0.733    +0.615    +0.576    +0.612    +0.598
hold, final, fast  +0.082    +0.074    +0.081    +0.068    +0.074    +0.087
worst slew (ns)    0.541     0.501     0.537     0.391     0.373     0.372
overflow (tracks)  11        9         3         14        5         4
================== ========= ========= ========= ========= ========= =========

Slacks are in ns. The crosstalk cures' counts in ``p8``'s stage logs
are those of ``cl8`` or fewer: reset nets at risk 83 at placement, 85
after the tree (87) and 43 after routing (47), and 2 SRAM inputs over
their slew aim after the tree (2).

``p6`` rebuilt ``p2``'s layout with the same figures. ``make
repair-trees`` on ``p6``'s placement reads::

   fan-out over 8     1219   5306   load_slew buffer 4393, rebuffer inverter 570, fanout buffer 343
   long net           1243   2408   load_slew buffer 2287, rebuffer inverter 120, max_cap buffer 1
   short net          1173   1208   load_slew buffer 895, rebuffer inverter 206, fanout buffer 107
   scan enable           1   2238   max_cap buffer 2238
   SRAM inputs          48     50   load_slew buffer 46, rebuffer inverter 3, hold buffer 1
   ties 1273, tied pins 1368, most pins on one tie 8 (spares left out)

Repair at placement now adds 10,310 buffers in 3,603 nets (7,477 in
``cl8``), since the nets behind the placer's inverters are buffered from
their drivers: 2,833 more than before, against 6,628 inverters taken out.
Long nets take 2,408 cells in place of 4,812.

Setup repair on failing paths left +0.121 ns at placement, below the
tree stage's aim of 0.25 ns, and the tree stage's full repair then added
2,452 buffers and resized 10,289 cells. The work moved rather than went
away. With the full repair at placement (``p5``) placement kept 2,488
cells more, the final count was about the same, and the first global
route overflowed by 14 tracks, over the 11 allowed, so ``p5`` was not
taken. Hold cells fell from 1,988 to 905 in ``p6``, a side effect that
was not traced.

4. Targets
==========

``p8`` is the chosen layout. Its placed column fell by 2,086 cells
(3.1%) and its final column by 2,733, so nothing was left to later
stages, and its final standard-cell area by 17,097 um2 (1.2%). The
placed column (65,376) misses the release target of 10% below
``cl8`` by about 4,700 cells, and the area misses -5%, to which the
clock-tree work adds its own part. The rest lies in the
repair of slew and fan-out, which builds chains of single-drive
buffers (4,393 on fan-out nets), and in the scan enable's 2,238 buffers
of drive 1. Neither pruning of the buffer choice (``p3``) nor leaving
the netlist alone in placement (``p4``) helped.

5. Update loop
==============

Release 1.3's routed loop (``make loop-slack-routed``, sign-off's
parasitics) has +0.797 ns. Its worst path passes two placer inverters
behind ``u_nco_update.read_channel[0][2]`` (``rebuffer2872``,
``rebuffer15865``, 0.354 ns) and two repair buffers in series on the
read decode net of ``u_nco_rf._06710_`` (an inverter of drive 2 with 22
and-or loads over 240 by 180 um): ``load_slew25743`` (buf_1) into
``load_slew25744`` (buf_2), 0.587 ns. With the flow's own parasitics
(``scripts/update_loop_slack.tcl`` on the final database) ``cl8`` reads
+0.720 ns and ``p6`` +0.824 ns, and ``p6``'s worst loop path has no
repair buffer on its decode net. ``p8``'s loop was not read. A trial that set the repair buffers of
every chained decode net side by side, on ``cl8``'s placement in memory,
took the worst slack there from +0.963 to +0.228 ns after the slew
repair, because the decoders then drove the buffers' wires themselves;
it was not kept.

6. Sign-off and checks
======================

``signoff run signoff/gnss_acq.toml --only slack,electrical`` on
``p6``'s final layout passed both checks, setup +0.642 ns at the slow
corner (``cl8``: +0.754 ns) and hold +0.082 ns at the fast one
(+0.078 ns)::

   PASS  electrical   19 of 19 items passed, 89 s
   PASS  slack        42 of 42 items passed, 90 s

The same run on ``p8``'s layout passed both checks with setup
+0.659 ns and hold +0.084 ns::

   PASS  electrical   19 of 19 items passed, 87 s
   PASS  slack        42 of 42 items passed, 88 s

Both runs were partial, so neither layout is signed off.

``make equiv`` proved ``p6``'s placed netlist, with the placer's
inverter trees taken out, equal to the RTL (scan enable and scan mode
held at 0, registers free)::

   Verdict: EQUIVALENT (exit 0)

``scripts/repair_trees.tcl`` was seen to fail on a netlist without
cells (``repair trees: no cell in ...``, exit 1).

7. Not checked
==============

- Recovery and removal of the reset trees, scan shift, gate simulation,
  the clock report, power and equivalence were not run on ``p8``; its
  placement differs from ``p6``'s in the crosstalk cures and the setup
  repair, not in the inverter trees.
- Metal fill timing (``make fill-timing``) was not run. Sign-off's
  setup of +0.659 ns on ``p8`` keeps 0.109 ns over the routed margin of
  0.55 ns, against 0.204 ns in ``cl8``.
- The other sign-off checks (clocks, power, IR drop, routing, LVS and
  the rest) were not run on ``p6`` or ``p8``.
- The causes of the fewer hold cells and of ``p1``'s and ``p2``'s
  different route results, which differ only where the ties stand, were
  not traced.
