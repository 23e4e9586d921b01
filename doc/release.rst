.. ------------------------------------------------------------------
.. release.rst
.. Releases of the acquisition engine
.. ------------------------------------------------------------------

========
Releases
========

Each release of ``gnss_acq`` is named by its commit on ``main``, from
which ``make signoff`` rebuilds the block and its hand-off views. No
build output is committed: the views are rebuilt from the release commit
and listed with their checksums in the manifest that ``make views``
writes (integration notes, Section 1).

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off
   * - 1.6
     - ``5d5dd71``
     - SIGNOFF PASS, run ``mc2`` (``--record``, at ``8f81f56``); ``mr1`` (``--release``)
   * - 1.5
     - ``3200da8``
     - SIGNOFF PASS, run ``hc1`` (``--record``, at ``f2dd839``); ``hr1`` (``--release``)
   * - 1.4
     - ``1b208fe``
     - SIGNOFF PASS, run ``rc3`` (``--record``, at ``db316bc``); ``rl5`` (``--release``)
   * - 1.3
     - ``d3226ca``
     - SIGNOFF PASS, runs ``cl8`` (``--record``, at ``5dc6bbb``) and ``rl4`` (``--release``)
   * - 1.2
     - ``80d62bf``
     - SIGNOFF PASS of both configurations, runs ``ec1`` (``--record``, at ``167c935``), ``cl7`` (``--record``, at ``430ed0c``) and ``rl3`` (``--release``)
   * - 1.1
     - ``a5e9bbb``
     - SIGNOFF PASS, runs ``cl5`` (``--record``, at ``9aafeb5``), ``rl2`` (``--release``) and ``cl6`` (``--record``)
   * - 1.0
     - ``15e638a``
     - SIGNOFF PASS, runs ``cl1`` (``--record``, at ``1d7d128``) and ``rl1`` (``--release``)

1. Release 1.6
==============

Release 1.6 is commit ``5d5dd71`` on ``main``. It is revision 3 at
the 150 MHz grade with one mend of the fit: a block that ended before a
fit clear keeps its block end, its copy, ``FIT_COPY_BLOCK``,
``FIT_COPY`` and its ``FIT_MISSED`` count (specification, Section 8.3).
The registers, ``ID`` (0x4741_0603), the outline, the signal pins, the
supply pins and the port budgets are release 1.5's, and the block was
laid out again. Firmware that clears the fit sees the copy that the
specification gives; the chip's clock, timing and power budgets see the
figures below (integration notes, Section 7.1).

1.1 Changes from release 1.5
----------------------------

- Fit block end at a clear. Where the last millisecond of a block was
  not tracked, ``fll`` ends the block at the second epoch step after
  it. A clear that took effect at that step dropped the block end, so
  the block lost its copy and, under ``HOLD``, its ``FIT_MISSED``
  count. The block end now runs ahead of the clear's job and keeps the
  old block length in a register of its own. The frequency-lock unit's
  bench has four directed cases of it, which fail with 48 errors on
  release 1.5's RTL (run record *Fit block end at a clear*, Section 1).
- Clock pads of late registers. Where the repair on extracted wires
  leaves a register's input under the routed setup margin, and the
  register's own paths and hold have room, the route stage gives its
  clock pin a pad buffer of its own (specification, Section 12.5). The
  layout has 13 such pads.
- Metal fill. Metal2 and Metal3 fillers keep 0.80 um from drawn shapes,
  because fill beside and under a long Metal3 wire of the front end's
  decimated valid took 0.594 ns of setup from the sample ring's epoch
  counters, over the fill allowance (specification, Section 12.5; run
  record *Fit block end at a clear*, Section 8).
- Documents. The specification says when a block's copy is made and how
  a clear at that step is ordered, that the frequency-lock loop's
  accuracy and settling time are not specified, from which edge
  ``fe_valid`` is taken after ``rst_n`` rises, and which search
  registers must not change during a search. The interface
  specification gives ``HOLD`` at bit 1 of ``FIT_CONTROL``, the order of
  the peak candidates within a dump cycle and the saved half after a
  compute reset. The integration notes give ``clk`` at 150 MHz.
- Checks and records. The cell census classes the clock pads as clock
  tree cells. Runs ``m1`` to ``m10``, ``mc1``, ``mc2``, ``dn8``,
  ``dn9`` and ``mr1``.

1.2 Sign-off
------------

``make signoff`` with ``--record`` from a clean checkout of ``8f81f56``
beside the lock folder (run ``mc2``) passed all eleven of its steps,
with SIGNOFF PASS (29 checks passed, 5 not applicable; the lock check 3
of 3), in 8,093 s, at 8 threads for the flow and for the sign-off
command. Its final DEF is that of run ``mc1`` byte for byte, and its
recorded figures equal ``mc1``'s (``runs/signoff.csv`` did not change).
Its GDS carries the fill of Section 1.1, with which ``make fill-timing``
found a largest setup change of 0.475 ns, within the allowance of
0.50 ns. At the release commit, ``make signoff`` from a clean checkout
with ``--release`` (run ``mr1``) passed all eleven steps, with SIGNOFF
PASS (30 checks passed, the record's 18 figures within their bounds,
the lock check 3 of 3), and rebuilt ``mc2``'s final DEF byte for byte;
CI at that commit passed 9 of 9 steps in 1,737 s (run ``ci21``). The
main figures are given in the following table beside release 1.5's.

.. list-table:: Sign-off figures, release 1.5 and release 1.6
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.5 (``hc1``)
     - 1.6 (``mc2``)
     - Cause
   * - setup slack, ``clk``, slow corner
     - at least 0.55 ns
     - +0.562 ns
     - +0.573 ns
     - 13 late registers with a clock pad of their own
   * - hold slack, fast / slow corner
     - at least 0.05 ns
     - +0.069 / +0.200 ns
     - +0.067 / +0.195 ns
     - hold repaired to the flow's margins
   * - worst setup with grounded fill; largest change
     - at least 0.05 ns; at most 0.50 ns
     - +0.299 ns; 0.482 ns
     - +0.360 ns; 0.475 ns
     - Metal2 and Metal3 fillers at 0.80 um
   * - update loop, setup slow / hold fast
     - reported; no repair buffer on its worst path
     - +0.644 / +0.170 ns, 4 repair buffers
     - +0.623 / +0.173 ns, 5 repair buffers
     - the read multiplexers' wires span the register file (open)
   * - power, workload run, typical corner
     - at most 29.5 mW
     - 28.18 mW
     - 28.09 mW
     - placement of the new netlist
   * - final cells, standard-cell area
     - at most 5% above release 1.4's
     - 73,089, 1,440,500 um2
     - 71,982, 1,438,470 um2
     - fewer repair and hold cells on the new placement
   * - static IR drop, worst rail
     - at most 0.5%
     - 0.47% (VSS)
     - 0.37% (VDD)
     - placement of the new netlist
   * - first global route overflow
     - at most 4 tracks
     - 6
     - 8
     - the fit's new flops and the placement they gave (open)
   * - recovery slow / removal fast
     - at least 0
     - +2.550 / +0.474 ns
     - +2.748 / +0.390 ns
     - trees of up to 12 cells in series

1.3 Open items
--------------

- The update loop's worst path runs through five repair buffers on the
  register file's read multiplexers (``signoff/pending``,
  ``update_loop_slack``), as in release 1.5, where three attempts
  without an RTL change of the read structure failed.
- The first global route overflows by 8 tracks against 4
  (``congestion_nets``).
- ``ID`` is release 1.5's, so firmware cannot tell the mended fit from
  release 1.5's by ``ID``.
- The kit's density rules stay out of the sign-off configuration,
  because TM2.c needs 25% on TopMetal2, which the block leaves to the
  chip. Run apart on the GDS of ``m9``, whose fill is the release's
  (run ``dn9``), the density deck flagged TM2.c alone, with Metal2 at
  40.75% and Metal3 at 38.40%. ``dn9`` was stopped after that deck,
  since the record run checks the others.

2. Release 1.5
==============

Release 1.5 is commit ``3200da8`` on ``main``. It is the 150 MHz speed
grade of revision 3: ``clk`` runs at 6.666 ns in the functional mode,
and the RTL, the testbench, its case images, ``ID`` (0x4741_0603), the
registers, the outline, the signal pins, the supply pins and the port
budgets are release 1.4's. ``design.json``, the functional constraints
and the locked limits give the new period. Firmware sees no change; the
chip's clock, timing and power budgets see the figures below
(integration notes, Section 7.2).

2.1 Changes from release 1.4
----------------------------

- Speed grade. ``clk`` at 150 MHz with the repairs of the flow working
  to the same margins; the grade's path classes, their ceilings and the
  planned fixes are in the specification, Section 15, and its review in
  the design review, Section 6 (findings B1 to B4).
- Reset trees. Stages of 250 um of wire and more are sized to 0.20 ns
  at their far end, so that switching neighbours can move fewer of
  them: the repairs' count of tree nets at risk fell from 44 to 1 on
  extracted wires (run record *Release 1.5*, Section 5).
- Metal fill. Metal4 and Metal5 fillers keep 1.05 um from drawn shapes,
  and ``make fill-timing`` compares every endpoint and fails under
  0.05 ns of setup with grounded fill or over the fill allowance (run
  record *Run h_fill*).
- Checks and records. ``scripts/grade_classes.tcl`` times each path
  class of the grade; the update loop report gives the repair buffers,
  latencies, pessimism credit and skew of its worst path and counts the
  code step's carry as an end; the unit bench ``front_end_tb`` runs the
  front end at the 150 MHz cadence and at 8 cycles a sample. Runs
  ``h0`` to ``h9``, ``h_reset``, ``h_reset_hold``, ``h_fill``, ``hc1``,
  ``dn7`` and ``hr1``.

2.2 Sign-off
------------

``make signoff`` with ``--record`` from a clean checkout of ``f2dd839``
beside the lock folder (run ``hc1``) passed all eleven of its steps, with SIGNOFF PASS (29 checks passed, 5 not applicable; the lock check 3 of 3), in 5,003 s beside CI and the density run. Its figures are the record
of release 1.5 (``runs/signoff.csv``), and its final DEF is that of the
trial ``h8`` byte for byte. The density rules, run apart on ``hc1``'s
GDS (run ``dn7``), flagged TM2.c alone (run record *Release 1.5*, Section 10). At the release commit, ``make signoff`` from a
clean checkout with ``--release`` (run ``hr1``) passed all eleven steps, with SIGNOFF PASS (30 checks passed, the record's 18 figures within their bounds, the lock check 3 of 3), and rebuilt ``hc1``'s final DEF byte for byte; CI at that commit passed 9 of 9 steps in 850 s (run ``ci17``). The main figures
are given in the following table beside release 1.4's.

.. list-table:: Sign-off figures, release 1.4 and release 1.5
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.4 (``rc3``, 140 MHz)
     - 1.5 (``hc1``, 150 MHz)
     - Cause
   * - setup slack, ``clk``, slow corner
     - at least 0.55 ns
     - +0.648 ns
     - +0.562 ns
     - period 0.476 ns shorter; the repairs close every class to the
       routed margin, the worst at an SRAM read of ``u_corr_ram0``
   * - hold slack, fast / slow corner
     - at least 0.05 ns
     - +0.062 / +0.201 ns
     - +0.069 / +0.200 ns
     - hold repaired to the flow's margins
   * - worst setup with grounded fill, slow corner
     - at least 0.05 ns over every endpoint
     - +0.160 ns (100 worst endpoints)
     - +0.299 ns over 40,678 endpoints
     - fillers on Metal4 and Metal5 at 1.05 um
   * - update loop, setup slow / hold fast
     - reported; no repair buffer on its worst path
     - +0.791 / +0.121 ns, 3 repair buffers
     - +0.644 / +0.170 ns, 4 repair buffers
     - the read multiplexers' wires span the register file (open)
   * - power, workload run, typical corner
     - at most 29.5 mW
     - 26.21 mW
     - 28.18 mW
     - 7.1% more cycles a second; 28.08 mW at release 1.4's energy a cycle
   * - final cells, standard-cell area
     - at most 5% above release 1.4's
     - 72,999, 1,433,127 um2
     - 73,089, 1,435,279 um2
     - repairs at the shorter period and the stronger reset trees
   * - static IR drop, worst rail
     - at most 0.5%
     - 0.316% (VDD)
     - 0.47% (VSS)
     - a clock leaf in the rows where two tap columns carry no stacks
   * - reset-tree nets at risk, extracted wires
     - fewer
     - 44
     - 1
     - long stages sized to 0.20 ns at their far end
   * - first global route overflow
     - at most 4 tracks
     - 4
     - 6
     - added repair cells at the shorter period and the larger tree cells (open)
   * - recovery slow / removal fast
     - at least 0
     - +3.081 / +0.441 ns
     - +2.550 / +0.474 ns
     - trees of up to 13 cells in series

2.3 Open items
--------------

- The update loop's worst path runs through four repair buffers on the
  register file's read multiplexers (``signoff/pending``,
  ``update_loop_slack``). Kept synthesis buffers, held nets and capture
  pads were tried (runs ``h3``, ``h4``, ``h9``); without an RTL change
  of the read structure the multiplexers' wires need repeaters at
  6.666 ns. Its skew without derates is +0.027 ns in favour of the
  loop, by placement rather than by design.
- The first global route overflows by 6 tracks against 4
  (``congestion_nets``).
- The grid budget after the tree (design review A3), computed by
  ``scripts/grid_budget.py`` on this layout, gives 0.594% in the rows
  without stacks; sign-off's static drop reads 0.47% there.
- Sign-off's SRAM read class lies 0.012 ns above the routed margin; the
  grade class script reads 0.015 ns less at the same endpoint.

3. Release 1.4
==============

Release 1.4 is commit ``1b208fe`` on ``main``. It is
a layout release of revision 3 for lower power: the RTL, the testbench,
its case images, ``design.json`` and ``ID`` (0x4741_0603) are release
1.3's, and so are the outline, the signal pins, the supply pins and the
limits. Only the layout scripts and their settings changed; synthesis
is release 1.3's.
Firmware and the chip's floorplan see no change; the chip's timing and
power budgets see the figures below (integration notes, Section 7.3).

3.1 Changes from release 1.3
----------------------------

- Power and area budget. ``make power-budget`` tables sign-off's power
  and the standard-cell area by kind, unit, clock-tree level and clock
  of each register; the specification's Section 12.7 holds release
  1.3's budget, the planned savings S1 to S6 and the targets of this
  release, which the design review's Section 5 worked over before any
  layout run (findings A1 to A4).
- Clock trees. The trees are built of ``sg13g2_buf_2`` and
  ``sg13g2_buf_4`` with an ``sg13g2_buf_16`` at each root, aimed at
  0.20 ns of slew at the slow corner, in place of trees of ``buf_8`` and
  ``buf_16`` leaves aimed at the libraries' default (run records
  *Clock trees sized to their budgets* and *Release 1.4*, Section 5).
  The route stage sizes the tree buffers behind any register clock pin
  over 0.135 ns at the typical corner, where sign-off's clock-slew limit
  is read (``flow/clock_sizing.tcl``; 6 buffers in this layout).
- Placement. The placer's inverter pairs are taken out of the netlist
  buffering, ties stand at their pins (1,272), and the repair keeps its
  buffering against switching neighbours (finding A1; run record
  *Placement recovery*).
- Records and tools. Runs ``p0`` to ``p8``, ``k1`` to ``k3``, ``sy1`` to
  ``sy6``, ``nd1``, ``ld1``, ``ld2``, ``lp1``, ``sp1``, ``sp2``, ``fa``
  to ``fe``, ``g0`` to ``g2``, ``rc1``, ``rc2``, ``t1``, ``t2``,
  ``rc3``, ``dn6`` and ``rl5``; new make targets ``power-budget``,
  ``repair-trees``, ``clock-power`` and ``hold-cells``. CI runs its
  simulations beside the sign-off and layout steps.

3.2 Sign-off
------------

``make signoff`` with ``--record`` from a clean checkout of ``db316bc``
beside the lock folder (run ``rc3``) passed all eleven of its steps, with
SIGNOFF PASS (29 checks passed, 5 not applicable; the lock
check 3 of 3), and its figures are the record of release 1.4
(``runs/signoff.csv``). Its final DEF is that of the trial ``t2`` byte
for byte. The first run of the release, ``rc1``, had failed the clock
slew at 8 pins (161.95 ps against 150 ps); the sizing of the tree
buffers at the route stage mended it (run record *Release 1.4*,
Sections 6 and 7). The density rules, run apart on ``rc3``'s GDS (run
``dn6``), are recorded in the run record *Release 1.4*, Section 8. At
the release commit, ``make signoff`` from a clean checkout with
``--release`` (run ``rl5``) passed all eleven steps, with SIGNOFF PASS
(30 checks passed, the record's 18 figures within their bounds, the
lock check 3 of 3), and rebuilt ``rc3``'s final DEF byte for byte; CI
at that commit passed 9 of 9 steps in 641 s (run ``ci14``). The main figures are given in the
following table beside release 1.3's.

.. list-table:: Sign-off figures, release 1.3 and release 1.4
   :header-rows: 1

   * - Figure
     - Limit or target
     - 1.3 (``cl8``)
     - 1.4 (``rc3``)
     - Cause
   * - power, workload run, typical corner
     - at most 26.9 mW
     - 29.88 mW
     - 26.21 mW
     - clock network 10.24 to 6.75 mW: trees of ``buf_2`` and ``buf_4``
   * - setup slack, ``clk``, slow corner
     - at least 0.55 ns
     - +0.754 ns
     - +0.648 ns
     - not traced path by path; above the routed margin
   * - hold slack, slow / fast corner
     - at least 0.05 ns
     - +0.215 / +0.078 ns
     - +0.201 / +0.062 ns
     - hold repaired to the flow's margins (0.10 ns after the tree, 0.05 ns routed)
   * - worst setup with grounded fill, slow corner
     - 0
     - +0.560 ns
     - +0.160 ns
     - grounded fill costs up to 0.490 ns (allowance 0.50 ns)
   * - scan shift setup / hold
     - 0
     - +17.02 / +0.078 ns
     - +17.02 / +0.062 ns
     - as hold
   * - update loop, setup slow / hold fast
     - reported
     - +0.797 / +0.223 ns
     - +0.791 / +0.121 ns
     - three repair buffers on the register file's decode remain
   * - worst slew, slow corner
     - 0.6 ns
     - 0.545 ns
     - 0.376 ns
     - ``rc1``'s worst, 0.417 ns at a clock gate's clock input, hangs on ``clkbuf_leaf_115_clk``, which is now sized
   * - clock slew, typical corner
     - 150 ps
     - 63.7 ps
     - 120.3 ps
     - trees aimed at 0.20 ns slow
   * - clock latency ``clk``, slow corner, mean
     - reported
     - 2.457 ns
     - 2.800 ns
     - smaller tree buffers
   * - static IR drop
     - 3% (design target 0.5%)
     - 0.325%
     - 0.316%
     - worst at ``clkbuf_5_2__f_clk``, (822, 703) um, in the rows without stacks
   * - router overflow, first global route
     - at most 11 tracks (target 0)
     - 11
     - 4
     - single tracks in the same hub rows; the fall is not traced
   * - worst recovery slack of the reset trees, slow corner
     - 0
     - +3.108 ns
     - +3.081 ns
     - 
   * - mutants caught, all / control
     - 85% / 70%
     - 90% / 85%
     - 90% / 85%
     - same RTL and bench
   * - coverage, lines / branches
     - 90% / 90%
     - 99.19% / 98.47%
     - 99.19% / 98.47%
     - same RTL and bench
   * - DRC markers / LVS
     - 0 / clean
     - 0 / clean
     - 0 / clean
     - 
   * - cells: synthesized / placed / final, SRAMs, spares and fill left out
     - placed at most 60,716
     - 52,744 / 67,462 / 73,411
     - 52,744 / 65,376 / 72,999
     - placer inverters out; repair buffering of fan-out and long nets stays
   * - standard-cell area of the final layout
     - at most 1,376,094 um2
     - 1,448,521 um2
     - 1,433,127 um2 (-1.1%)
     - registers hold 59% of the area; more hold cells
   * - hold cells / clock-tree cells / ties
     - reported
     - 1,988 / 2,453 / 1,368
     - 2,552 / 2,671 / 1,272
     - hold cells follow the later clock arrival through the 5% derates

3.3 Known limitations and open items
------------------------------------

- Targets of the release missed. The placed cells (65,376 against at
  most 60,716), the final cells (72,999, 412 fewer than ``cl8`` against
  2,086 fewer placed) and the standard-cell area (1.1% below release
  1.3's against 5%) are missed after three attempts each; they stand in
  ``signoff/pending`` with what limits them (specification, Section
  12.7.3; run records *Placement recovery* and *Release 1.4*).
- Global route overflows. The first global route overflows by 4 tracks
  (Metal3 3, Metal5 1), against 11 in release 1.3; the target is 0. The
  detailed route ends clean. The row stands in ``signoff/pending``.
- Fill in the timing. Grounded fill costs up to 0.490 ns of setup, at
  the edge of the 0.50 ns allowance; the worst setup with fill is
  +0.160 ns (release 1.3: 0.312 ns and +0.560 ns).
- Update loop. Its setup slack stays at +0.791 ns (release 1.3:
  +0.797 ns): the worst path still passes three repair buffers on the
  register file's decode (0.48 ns), and launches 0.42 ns later than it
  captures. The design review's request to place or size that decode
  so that the loop does not pay for repair is not met.
- SRAM clock pins. At the fast corner each SRAM clock pin now arrives
  0.08 to 0.12 ns before the mean of its pin strip's registers, 0.001 to
  0.069 ns later against them than in release 1.3 (design review,
  finding A2, asked for no later); the SRAM inputs hold +0.062 ns at
  sign-off, above the routed margin of 0.05 ns.
- Clock latency. The mean ``clk`` latency at the slow corner rose from
  2.457 to 2.800 ns; the chip's clock tree must deliver ``clk`` that
  much earlier against its own registers (integration notes,
  Section 3.1).
- Density of TopMetal2, tests and bench run time stand as in release
  1.3 (Section 4.3).


4. Release 1.3
==============

Release 1.3 is commit ``d3226ca`` on ``main``. It is revision 3 of
the block, a full-layer release: the RTL takes revision 2's negation of
Q into a register field, ``FE_SENSE``, which selects Q negated ahead of
the mixer and after it, so that one block serves each of the four front
ends of the specification's Section 3.5. Its reset value is revision
2's setting, so firmware written for release 1.2 runs unchanged with
release 1.2's front end, and ``ID`` reads 0x4741_0603. The outline, the
pins, the supply pins and the limits are those of release 1.2.

4.1 Changes from release 1.2
----------------------------

- Function. ``FE_SENSE`` at 0x038 (bits 1:0, reset value 1), copied
  into the compute domain beside the mixer (specification, Section 3.5;
  interface specification, Section 4). ``ID`` bits 7:0 read 3. The RTL
  changed after freeze for design review case E1, which the field
  closes (design review, Section 4), and is frozen again at this
  release.
- Tests. The case generator makes stimulus for each of the four front
  ends; the bench has two new runs (``sense`` and ``negated``), and the
  ``fe_decim`` unit bench is checked against the model in every setting
  (verification, Section 1; run record *Revision 3 tests*).
- Reset trees. Each synchronized reset reaches its loads through a
  buffer tree placed and sized by the flow (fan-out 8, slew 0.39 ns),
  which repair leaves alone; every stage from placement on stops on a
  buffer on a reset net outside its tree, and ``make reset-trees``
  reports each tree at both corners (specification, Section 12.2.1;
  run record *Reset trees*).
- Floorplan and grid. Free units have places of their own, the south
  strips have a gutter, boxes over three tap columns in the hub's north
  rows are kept free of cells, and three column spans go without tap
  stacks; the TopMetal1 straps, the supply pins, keep release 1.1's
  places (specification, Sections 12.1 and 12.3; run record *Runs o1 to
  o21*).
- Scan, spares and checks. Chains are ordered at placement so that every
  chain ends at the west edge, with no scan change on the routed
  database; the spares are placed again in full, 288 gates in 36
  clusters; the finish stage stops on its own slew, capacitance or
  fan-out violations, and reports the clock slew at the lockup latches
  (specification, Sections 12.4 and 12.6; run record *Scan chain ends,
  spares, final checks and cell census*).
- Build. The revision 2 ECO's sources, make rules, CI step and sign-off
  configuration are removed, since its change stands in the RTL.
  Release 1.2 stays buildable from ``80d62bf``.
- Records. Runs ``r0`` to ``r6``, ``o1`` to ``o21``, ``t1`` to ``t6``,
  ``bench1`` to ``bench11``, ``b1``, ``i1``, ``i2``, ``cl8``, ``dn4``
  and ``rl4`` (run record *Release 1.3*).

4.2 Sign-off
------------

``make signoff`` with ``--record`` from a clean checkout of ``5dc6bbb``
(run ``cl8``) passed all eleven of its steps, with SIGNOFF PASS (28
checks passed, 6 not applicable), and its figures are the record of
release 1.3 (``runs/signoff.csv``). Its final DEF equals that of the
working tree's run ``i2`` byte for byte. The release commit differs from
``5dc6bbb`` in documents and that record only. The density rules, run
apart on ``cl8``'s GDS (run ``dn4``), flagged TM2.c alone. At the
release commit ``d3226ca``, ``make signoff`` from a clean checkout with
``--release`` (run ``rl4``) passed all eleven steps, with SIGNOFF PASS
(29 checks passed, the record's 18 figures within their bounds), and
rebuilt ``cl8``'s final DEF byte for byte. The main
figures are given in the following table beside those of releases 1.1
and 1.2.

.. list-table:: Sign-off figures, release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1 (``cl5``)
     - 1.2 (``ec1``)
     - 1.3 (``cl8``)
   * - setup slack, ``clk``, slow corner
     - 0
     - +0.588 ns
     - +0.528 ns
     - +0.754 ns
   * - hold slack, slow / fast corner
     - 0
     - +0.210 / +0.066 ns
     - +0.210 / +0.066 ns
     - +0.215 / +0.078 ns
   * - worst setup with grounded fill, slow corner
     - 0
     - +0.175 ns
     - +0.175 ns
     - +0.560 ns
   * - scan shift setup / hold
     - 0
     - +17.23 / +0.066 ns
     - +17.23 / +0.066 ns
     - +17.02 / +0.078 ns
   * - update loop, setup slow / hold fast
     - reported
     - +0.904 / +0.220 ns
     - +0.904 / +0.220 ns
     - +0.797 / +0.223 ns
   * - worst slew, slow corner
     - 0.6 ns
     - 0.529 ns
     - 0.529 ns
     - 0.545 ns
   * - clock slew, typical corner
     - 150 ps
     - 115.4 ps
     - 115.4 ps
     - 63.7 ps
   * - static IR drop
     - 3% (design target 0.5%)
     - 0.24%
     - 0.24%
     - 0.325%
   * - power, workload run, typical corner
     - reported
     - 30.2 mW
     - 30.2 mW
     - 29.9 mW
   * - router overflow, first global route
     - 0 tracks
     - 274
     - 274 (release 1.1's layout)
     - 11
   * - worst recovery slack of the reset trees, slow corner
     - 0
     - +0.629 ns (``r0``)
     - as 1.1
     - +3.108 ns
   * - mutants caught, all / control
     - 85% / 70%
     - 90% / 80%
     - 90% / 85%
     - 90% / 85%
   * - coverage, lines / branches
     - 90% / 90%
     - 99.1% / 98.3% (``cl1``)
     - 99.1% / 98.3%
     - 99.19% / 98.47%
   * - DRC markers / LVS
     - 0 / clean
     - 0 / clean
     - 0 / clean
     - 0 / clean
   * - density rules apart
     - TM2.c left to the chip
     - TM2.c alone (``dn2``)
     - TM2.c alone (``dn3``)
     - TM2.c alone (``dn4``)
   * - cells: synthesized / placed / routed
     - reported
     - 52,704 / 73,378 / 80,724
     - as 1.1
     - 52,744 / 68,038 / 73,987
   * - spare gates / clusters
     - reported
     - 296 / 37
     - 296 / 37
     - 288 / 36

4.3 Known limitations and open items
------------------------------------

The items of release 1.2 (Section 5.3) that a full-layer release
could mend are closed: the reset trees are designed, the flow stops on
its own slew, capacitance and fan-out violations, the front end's sense
is selected by ``FE_SENSE`` (design review, case E1), and no chain is
mended on the routed database. The following stand.

- Global route overflows. The first global route overflows by 11
  tracks (Metal3 7, Metal5 4), one each in 11 gcells of the hub's north
  rows, against 274 in release 1.1; the target is 0. The same scripts
  gave 25 tracks at another placement seed (run ``o21``). The detailed
  route ends clean. The row stands in ``signoff/pending`` (run record
  *Runs o1 to o23*).
- IR drop. The static drop rose from 0.24% to 0.325%, because three
  tap columns have no stacks over the hub's north rows, within the
  design target of 0.5%. No check here measures the dynamic drop.
- The update loop's setup slack fell from +0.904 to +0.797 ns, and the
  worst slew rose from 0.529 to 0.545 ns, both within their limits
  (run record *Release 1.3*, Section 3).
- Density of TopMetal2. The chip must bring TopMetal2 over the block to
  25% (integration notes, Section 9).
- Fill in the timing. The views and the sign-off extraction see no fill;
  grounded fill costs up to 0.312 ns of setup, within the 0.50 ns
  allowance, and the worst setup with fill is +0.560 ns.
- Tests. No bench run on the RTL follows the procedure for a change of
  sense with tracked channels; the model's tests cover it (design
  review, case F3). The front-end copy's reset value cannot be seen by
  any stimulus (verification, Section 4).
- The bench takes 81 s on the RTL, over the 40 s after which the
  sign-off command notes that its gate-level and mutant checks slow down.


5. Release 1.2
==============

Release 1.2 is commit ``80d62bf`` on ``main``. It is revision 2 of the
block, for a front end with high-side
local-oscillator injection, whose spectrum is inverted (specification,
Section 3.5). It is release 1.1's layout with a metal-only ECO on its
spare gates (specification, Section 14.1). Revision 1 (release 1.1)
suits the low-side front end, and revision 2 (release 1.2) the
high-side one; firmware tells them apart by ``ID`` bits 7:0.

5.1 Changes from release 1.1
----------------------------

- Function. Q's sign bit (``fe_data[1]``) is inverted ahead of the
  front-end port register, which conjugates every sample ahead of the
  mixer, and ``ID`` reads 0x4741_0602. The inversion is fixed. Register
  map, ports, pins, port budgets and throughput are unchanged.
- Sources. The released RTL, model, bench, constraints and flow are
  those of release 1.1, so that make still builds its layout. The
  change is held as four patches in ``eco/patches``, which the build
  applies to a copy (``make eco-source``).
- Layout. The ECO stage (``eco/``, ``make eco``) starts from release
  1.1's final layout, checked by its DEF checksum, joins 13 spare gates
  and routes the 26 nets whose pins change, holding every other wire.
  No cell is added, moved, resized or removed. Release 1.1's fill is
  kept, less 414 fillers beside the new wires.
- Sign-off. ``signoff/gnss_acq_eco.toml`` signs off the ECO with the
  release's limits, modes and crossings, a ``[frozen]`` table on release
  1.1's final DEF and goals of no cell added, removed, moved or resized
  and at most 38 nets rerouted. ``make signoff`` signs off release 1.1
  and then the ECO with the same steps, and CI checks the ECO's sources
  beside the release's.
- Views. Built from the ECO's database. The LEF equals release 1.1's
  but for the order of its pins (integration notes, Section 1.1).
- Records. Runs ``e1`` to ``e4``, ``ec1``, ``dn3``, ``cl7`` and ``rl3``
  (run record *ECO of revision 2*).

5.2 Sign-off
------------

``make eco-signoff`` with ``--record`` in the working tree at
``167c935`` (run ``ec1``, only documents differing) passed every step on
the ECO with SIGNOFF PASS (30 checks passed, 4 not applicable), and its
figures are the ECO's record (``runs/signoff.csv``). ``make signoff``
from a clean checkout of ``430ed0c`` (run ``cl7``) passed all nine steps
of release 1.1 with SIGNOFF PASS and its record unchanged, rebuilt
release 1.1's final DEF byte for byte, and then passed all nine steps
of the ECO with SIGNOFF PASS (30 checks passed), the record unchanged
and ``ec1``'s final DEF rebuilt byte for byte. The density rules, run
apart on the ECO's GDS (run ``dn3``), flagged TM2.c alone. At the
release commit ``80d62bf``, ``make signoff`` from a clean checkout with
``--release`` (run ``rl3``) passed all ten steps, with SIGNOFF PASS for
release 1.1 (30 checks passed) and for the ECO (31 passed), each
record's 18 figures within their bounds, and rebuilt both final DEFs
byte for byte. The main
figures are given in the following table beside release 1.1's. Each difference comes from
the touched nets (run record *ECO of revision 2*, Section 8).

.. list-table:: Sign-off figures, release 1.1 and release 1.2
   :header-rows: 1

   * - Figure
     - Limit
     - 1.1 (``cl5``)
     - 1.2 (``ec1``)
   * - setup slack, ``clk``, slow corner
     - 0
     - +0.588 ns
     - +0.528 ns
   * - hold slack, slow / fast corner
     - 0
     - +0.210 / +0.066 ns
     - +0.210 / +0.066 ns
   * - worst setup with grounded fill, slow corner
     - 0
     - +0.175 ns
     - +0.175 ns
   * - scan shift setup / hold
     - 0
     - +17.23 / +0.066 ns
     - +17.23 / +0.066 ns
   * - update loop, setup slow / hold fast
     - reported
     - +0.904 / +0.220 ns
     - +0.904 / +0.220 ns
   * - worst slew, slow corner
     - 0.6 ns
     - 0.529 ns
     - 0.529 ns
   * - clock slew, typical corner
     - 150 ps
     - 115.4 ps
     - 115.4 ps
   * - static IR drop
     - 3% (design target 0.5%)
     - 0.24%
     - 0.24%
   * - power, workload run, typical corner
     - reported
     - 30.2 mW
     - 30.2 mW
   * - mutants caught, all / control
     - 85% / 70%
     - 90% / 80%
     - 90% / 85%
   * - coverage, lines / branches
     - 90% / 90%
     - 99.1% / 98.3% (``cl1``)
     - 99.1% / 98.3%
   * - DRC markers (extra rules on) / LVS
     - 0 / clean
     - 0 / clean
     - 0 / clean
   * - density rules apart
     - TM2.c left to the chip
     - TM2.c alone
     - TM2.c alone (``dn3``)
   * - cells added / removed / moved / resized, nets rerouted
     - 0 / 0 / 0 / 0, at most 38
     - not applicable
     - 0 / 0 / 0 / 0, 38

5.3 Known limitations and open items
------------------------------------

The items of release 1.1 (Section 6.3) stand: the first global route
overflows by 274 tracks, the reset trees are serial buffer chains,
TopMetal2's density is left to the chip, and the flow does not stop on
slew in its own report. They need a change of the base layers and are
left to a full-layer release. Release 1.2 adds the following.

- The front end's output. The change takes the new front end's samples
  as its statement gives them, the conjugate of the old front end's (IF
  at -fs/4, every Doppler shift of the opposite sign). A high-side front
  end whose Doppler keeps its sign would need the mixer turned the other
  way instead (design review, case E1). The port frequency of a known
  carrier should be confirmed on the chip.
- Setup at the slow corner falls by 0.060 ns, to +0.528 ns at
  ``response_data[26]``, because a decode gate loads the output of
  ``access_addr[0]``. That is below the flow's routed setup margin of
  0.55 ns (0.05 ns and the fill allowance), to which the ECO does not
  repair. With grounded fill the block's worst setup stays +0.175 ns,
  and the 100 worst endpoints without fill keep at least +0.41 ns with
  it (``make fill-timing``).
- The LEF of release 1.2 lists the supply pins first, since the ECO's
  database is read from its DEF; its content equals release 1.1's.
- CI runs the ECO's source checks, the patched model's tests, the
  changed unit benches and the rule checkers in the patched copy. The
  eight-lane bench (``bench_lanes.sh``) runs on release 1.1's sources
  only; on the patched copy it passed once by hand, outside CI.
- Mutants. The survivors are release 1.1's six (4, 17, 30, 90, 91 and
  97), which the rule checkers and unit benches catch, and mutant 99
  was judged equivalent in ``ec1``. No survivor lies in the patched
  lines.

6. Release 1.1
==============

Release 1.1 is commit ``a5e9bbb`` on ``main``. The RTL is unchanged from release 1.0
(frozen at ``87715ae``); the layout, its flow and the documents changed.

6.1 Changes from release 1.0
----------------------------

- Power grid. The core grid is sized from its static-drop budget
  (specification, Section 12.3): 13 columns of TopMetal1 strap pairs at
  places chosen from the floorplan, each tapping the Metal1 rails through
  stacks of three cuts a layer, in place of straps every 75.6 um with
  stacks of five cuts. The design target for the static drop is 0.5%.
  The block's supply pins are these 13 strap pairs (integration notes,
  Section 2.2), so a chip grid drawn for release 1.0 must be redrawn.
- SRAM pin strips keep their own cells: ties of an SRAM's constant pins
  join its strip, and buffers that the layout adds in a strip join the
  group of their loads only where that group's region lies within 50 um
  (``flow/common.tcl``, ``join_regions``).
- Scan. Chain 7 is mended on the routed database so that both its ends
  lie at the west edge, with a sixth lockup latch (specification,
  Section 12.4); the final chain order is ``scan_chains_final.tsv``.
- Fill in the timing. ``make fill-timing``, a step of ``make signoff``,
  extracts the layout with the GDS's fill and fails on negative slack;
  the routed setup margin holds a fill allowance of 0.50 ns
  (specification, Section 12.5).
- Current density. ``make current-density`` holds the currents of the
  sign-off's drop analysis to the technology LEF's limits.
- Records. Runs ``g1`` to ``g6``, ``s1`` to ``s8``, ``cl2`` to ``cl6``,
  ``c1`` to ``c4``, ``dn2`` and ``rl2`` (run records *Runs g1 to g6, s1 to
  s8 and cl2* and *Release 1.1*).

6.2 Sign-off
------------

The released layout is that of run ``cl5``: ``make signoff`` from a clean
checkout of commit ``9aafeb5``, with ``--record``, passed all nine of its
steps with SIGNOFF PASS (29 checks passed, 5 not applicable), and its figures are the record
of release 1.1 (``runs/signoff.csv``). The release commit differs from
``9aafeb5`` in documents and that record only. At the release commit
``a5e9bbb``, ``make signoff`` from a clean checkout passed all nine steps
with ``--release`` (run ``rl2``, SIGNOFF PASS, 30 checks passed, the
record's 18 figures within their bounds) and again with ``--record``
(run ``cl6``, SIGNOFF PASS, 29 checks passed, 5 not applicable, the record unchanged); both
rebuilt ``cl5``'s final DEF byte for byte. They are recorded in the
commit after it (run record *Release 1.1*, Section 7). The main figures are given in the
following table beside release 1.0's.

.. list-table:: Sign-off figures, release 1.0 and release 1.1
   :header-rows: 1

   * - Figure
     - Limit
     - 1.0 (``cl1``)
     - 1.1 (``cl5``)
   * - setup slack, ``clk``, slow corner
     - 0
     - +0.732 ns
     - +0.588 ns
   * - hold slack, slow / fast corner
     - 0
     - +0.243 / +0.079 ns
     - +0.210 / +0.066 ns
   * - worst setup with grounded fill, slow corner
     - 0
     - not measured
     - +0.175 ns
   * - scan shift setup / hold
     - 0
     - +16.87 / +0.079 ns
     - +17.23 / +0.066 ns
   * - update loop, setup slow / hold fast
     - reported
     - +0.928 / +0.231 ns
     - +0.904 / +0.220 ns
   * - worst slew, slow corner
     - 0.6 ns
     - 0.565 ns
     - 0.529 ns
   * - clock slew, typical corner
     - 150 ps
     - 68.4 ps
     - 115.4 ps
   * - static IR drop
     - 3% (design target 0.5%)
     - 0.079%
     - 0.24%
   * - power, workload run, typical corner
     - reported
     - 29.8 mW
     - 30.2 mW
   * - router overflow, first global route
     - 0 tracks
     - 2,317
     - 274
   * - mutants caught, all / control
     - 85% / 70%
     - 90% / 85%
     - 90% / 80%
   * - DRC markers (extra rules on) / LVS
     - 0 / clean
     - 0 / clean
     - 0 / clean
   * - density rules apart
     - TM2.c left to the chip
     - TM2.c alone
     - TM2.c alone
   * - die area
     - 3,550,200 um2
     - 3,550,131 um2
     - 3,550,131 um2
   * - cells: synthesized / placed / routed
     - reported
     - 52,704 / 73,382 / 80,461
     - 52,704 / 73,378 / 80,724

6.3 Known limitations and open items
------------------------------------

The items of release 1.0 (Section 7.3) stand, except where this list
changes them.

- Global route overflows. The first global route overflows by 274
  tracks (Metal2 28, Metal3 215, Metal4 3, Metal5 28), 8.5 times fewer
  than release 1.0's 2,317, and the detailed route ends clean. The target
  is 0. Seventeen layouts were judged for it; the best, 95 tracks, cost
  the reset trees' recovery slack. The rest lies at the ends of the
  middle SRAMs' pin strips and along two tap columns (run records *Runs
  g1 to g6, s1 to s8 and cl2*, Section 3, and *Release 1.1*, Section 8).
- Reset trees. The sample ring's and dump path's resets reach their
  registers through chains of up to about 70 repair buffers in series,
  whose recovery slack moves by up to 2 ns when the placement changes
  (run ``c3``). A placed reset distribution was not tried.
- Fill in the timing. The views and the sign-off extraction still see
  no fill. Measured apart, grounded fill costs up to 0.50 ns of setup,
  the size of the fill allowance, and the worst setup with fill is
  +0.175 ns (run ``cl5``); a chip that times the block from its views
  must keep that allowance.
- IR drop and dynamic drop. The static drop rose from 0.079% to
  0.24% with the 13 tap columns, within the design target of 0.5%. No
  check here measures the dynamic drop.
- Density of TopMetal2. TM2.c alone fails when the density rules run
  apart (run ``dn2``); the chip must bring TopMetal2 over the block to
  25% (integration notes, Section 9).
- Survivors. In run ``cl5`` the sign-off command counted mutant 99
  (``u_nco_update.read_cycle`` never reset) a survivor, which it had
  judged equivalent in ``cl3`` and ``cl4``; the mutant behaves as the
  design after every reset, so no test can catch it (verification,
  Section 4). The bars are met, at 90% and 80%.
- The flow reports pins over the slew limit in its final report and does
  not stop on them; the sign-off command's electrical check is the gate
  (run ``cl3``).
- Integration notes. The clock-latency, reference-register and port
  tables of the integration notes (Sections 1.2, 3.1 and 4.2) keep
  release 1.0's figures; release 1.1's boundary timing report is given
  beside them.

7. Release 1.0
==============

Release 1.0 of ``gnss_acq`` is commit ``15e638a`` on ``main``. It holds the frozen RTL (commit ``87715ae``), the testbench,
the constraints and the layout flow, from which ``make signoff`` builds
the routed block and its hand-off views and signs them off. No build
output is committed: the views are rebuilt from the release commit and
listed with their checksums in the manifest that ``make views`` writes.

7.1 Contents
------------

The release contains the items in the following table.

.. list-table:: Contents
   :header-rows: 1

   * - Item
     - Where
   * - RTL, 24 modules, ``NUM_LANES`` = 6
     - ``rtl/``, ``design.json``
   * - Reference model and its tests
     - ``model/``
   * - Top-level testbench (5 runs), unit benches, rule checkers, scan
       and reset simulations
     - ``tb/``, ``tests/``
   * - Constraints by mode (``func``, ``shift``)
     - ``constraints/``
   * - Synthesis, floorplan, scan, power grid, placement, clock tree,
       routing, fill and views
     - ``tools/``, ``flow/``, ``scripts/``, ``Makefile``
   * - Sign-off configuration, limits and pending list
     - ``signoff/``
   * - Specification, interface specification, design review,
       integration notes
     - ``doc/``
   * - Run records and the recorded sign-off figures
     - ``runs/``

The hand-off views are GDS, LEF, slow- and fast-corner Liberty, the
sign-off netlist with and without supply pins, SPEF for each corner, SDC
for each mode, the scan chain order and the manifest (integration notes,
Section 1).

7.2 Sign-off of the release
---------------------------

The released layout is that of run ``cl1`` (commit ``1d7d128``), which
the release commit rebuilds unchanged, apart from the fill of Metal5
over the SRAMs. ``make signoff`` at ``1d7d128`` from a clean checkout
passed all seven of its steps, with SIGNOFF PASS and ``--record`` (run
record *Runs it1 to ex6 and cl1: merged flow and closure sign-off*).
The release run ``rl1`` repeated ``make signoff`` from a clean checkout
of commit ``15e638a`` with ``--release``, which compares the figures with that
record. It passed all seven steps, with SIGNOFF PASS (30 checks passed,
the record's 18 figures among them, each equal to ``cl1``'s), and is
recorded in the commit after it (run record *Run rl1: release
1.0*). At a release the sign-off command runs the kit's main DRC deck
alone for a block of this size. The extra rules passed on ``cl1`` and,
in a run apart, on the release GDS. The main figures
of ``cl1`` are given in the following table.

.. list-table:: Sign-off figures of run cl1
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - setup slack, ``clk``, slow corner
     - 0
     - +0.732 ns
   * - hold slack, slow / fast corner
     - 0
     - +0.243 / +0.079 ns
   * - scan shift setup / hold
     - 0
     - +16.87 / +0.079 ns
   * - update loop, setup slow / hold fast
     - reported
     - +0.928 / +0.231 ns
   * - worst slew, slow corner
     - 0.6 ns
     - 0.565 ns
   * - clock slew, typical corner
     - 150 ps
     - 68.4 ps
   * - static IR drop
     - 3%
     - 0.079%
   * - power, workload run, typical corner
     - reported
     - 29.8 mW
   * - pass period / dump latency
     - 2,080 / 20 cycles
     - 2,058 / 15 cycles
   * - mutants caught, all / control
     - 85% / 70%
     - 90% / 85%
   * - line / branch coverage
     - 90%
     - 99.1% / 98.3%
   * - DRC markers (extra rules on, density rules apart) / LVS
     - 0 / clean
     - 0 / clean
   * - die area
     - 3,550,200 um2
     - 3,550,131 um2
   * - synthesized cells without buffers and ties
     - 93,000
     - 48,863 (52,704 with them, 73,382 placed, 80,461 routed)

7.3 Known limitations and open items
------------------------------------

The release is open on the points below. Each is also stated where it
arises, in the specification, the integration notes or a run record.

- Global route overflows. The first global route of the release layout
  has 2,317 tracks of overflow in 1,564 gcells, against 3,227 at the
  previous sign-off, and the detailed route ends clean. The overflow lies
  in the columns of the TopMetal1 straps over the register file, whose
  via stacks take routing tracks at every rail. With the straps at twice
  the pitch the overflow fell to 861 tracks (run ``ex7``), which was not
  signed off and is not in this release (record *Runs it1 to ex6 and
  cl1*, Section 4).
- Density of TopMetal2. The block fills Activ and Metal1 to TopMetal1,
  and TopMetal2 is left to the chip. The kit's density rule TM2.c, which
  needs 25% on TopMetal2, cannot be met by the block alone, and the
  sign-off command runs the density rules only as a whole, so the
  release configuration leaves them out. Run apart on the release GDS,
  they flag TM2.c alone, with Metal5 at 40.45% once it is filled over
  the SRAMs (run record *Run rl1: release 1.0*). The chip must bring
  TopMetal2 over the block to the rule (integration notes, Section 9).
- Fill is not in the parasitics. The timing views and the sign-off
  extraction read the routed database, which holds no fill, so the
  capacitance of the fillers to the wires beside them is left out.
- Clock trees. The trees are the tree builder's, bounded by the flow's
  settings, with the clock gates at their registers. A designed trunk
  and branch structure is in the flow, and it signed off with less
  setup margin and more overflow on the merged flow (record *Runs ck1
  to ck3* and *Runs it1 to ex6 and cl1*).
- Survivors. Six mutants survive the sign-off command's mutant check,
  which the bars allow. Each fails a rule checker bound into the RTL or
  a unit bench, which run outside the sign-off bench (verification,
  Section 4).
- Bench. The directed run's PRN searches test one code offset each, the
  spare-word check cannot see a write of the value that a word started
  with, and the slot release with ``CONTROL.TRACK`` at 0 is not reached
  by the top-level bench (``pass_ctrl``, one line).
- Views. The clock-tree paths of the timing models do not span the flat
  latencies of the block (integration notes, Section 3.1), and no view
  is written for the typical corner.
- Scan. The shift simulation runs without delays, so a missing lockup
  latch is caught by its netlist check and not by the shift.
- Hold margin. Hold at the fast corner keeps about 0.08 ns, by design:
  the routed hold margin comes from the correlation of the flow's
  parasitics with sign-off's (specification, Section 12.5).
