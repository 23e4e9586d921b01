.. ------------------------------------------------------------------
.. 26_release_1_4.rst
.. Release 1.4: trials, joined runs and sign-off
.. ------------------------------------------------------------------

===========
Release 1.4
===========

Release 1.4 is a layout release of revision 3. The RTL, the testbench,
its case images and ``design.json`` stay at release 1.3's content, and
the savings of the power and area budget (specification, Section 12.7)
come from synthesis options, the layout scripts and their settings. The
placement and clock-tree work has records of its own (*Placement
recovery* and *Clock trees sized to their budgets*). This record gives
the trials that decided the other savings, the runs that joined the
work and the sign-off runs. All ran on one machine.

1. Clock gates from synthesis (S6)
==================================

Synthesis was asked for clock gates on enable registers in six trial
builds of the frozen RTL (runs ``sy1`` to ``sy6``), each with the
project's script changed in one or two places and nothing else run.
Every build reported that it found nothing to gate.

.. list-table:: Trial builds with clock gating
   :header-rows: 1

   * - Run
     - Change to the synthesis script
     - Gates
     - Cells
   * - ``sy1``
     - at least 3 bits a gate, registers not held
     - none: no enable can be taken
     - 50,428
   * - ``sy2``
     - module borders not kept
     - none: 4 bits in small sets
     - 51,623
   * - ``sy3``
     - register policy free, registers not held
     - none: no enable can be taken
     - 50,348
   * - ``sy4``
     - ``sy2`` and ``sy3`` together
     - none: 3 bits in small sets
     - 49,229
   * - ``sy5``
     - ``sy3`` with a weight on power
     - none: no enable can be taken
     - 49,983
   * - ``sy6``
     - ``sy4`` with a weight on power
     - none: 3 bits in small sets
     - 49,004

Outside the RTL's 220 instantiated clock gates, synthesis found three
or four register bits with an enable, in sets too small to gate. The
1,473 registers on ungated clocks (specification, Section 12.7) have
no enable that synthesis can take, so S6 saves nothing, as the budget
expected. The builds without held registers are smaller
because synthesis then merges the duplicated broadcast, lane-select and
read-channel registers that the floorplan places apart, and drops the
constant ones that the register-list comparison of sign-off needs, so
none of them was taken further.

2. Spacing of the reset trees' long nets
=========================================

Finding A1 of the design review (Section 5) asks for a wider spacing on
the reset trees' nets, which the repairs may not buffer. A rule of twice
the layers' spacing was given to the tree nets at placement and judged
on release 1.3's tree layout (run ``nd1``, global route and the repair
of global routes) and on a full layout (run ``ld1``).

.. list-table:: Reset nets at risk and the first global route
   :header-rows: 1

   * - Layout
     - Nets with the rule
     - Overflow, tracks
     - At risk, global repair
     - At risk, repair on extracted wires
   * - ``cl8``
     - 0
     - 11
     - 47
     - 56
   * - ``nd1``, every tree net
     - 2,021
     - 20
     - 18
     - not routed
   * - ``nd1``, nets of 200 um and more
     - 220
     - 11
     - 16
     - not routed
   * - ``nd1``, nets of 100 um and more
     - 460
     - 8
     - 16
     - not routed
   * - ``ld1``, nets of 100 um and more, full flow
     - 457
     - 12
     - 19
     - 58

The rule improves only the estimate on global routes. On extracted wires
the repair still counted 58 reset nets that a switching neighbour could
flip (``cl8``: 56), at up to 0.71 of the supply (``cl8``: 0.74), and the
first global route overflowed one track more. The rule was taken out
again. The reset nets at risk are a hazard of release 1.3's layout as
well; they stay open in the design review's table and the release notes.

3. Power recovery after the global route (S5)
==============================================

Run ``ld2`` repeated ``ld1`` with the repair's power recovery after the
global repair, to a setup margin of 0.6 ns on global routes. It resized
517 cells, 386 of them up and 131 down, and sign-off's power check on
the finished layout read 29.877 mW against 29.875 mW for ``ld1``
(``signoff run --only power``, 3.5 minutes each). Setup at the flow's
routed repair fell from +0.643 to +0.602 ns. The step was not taken.

4. Clock trees for the power target (S1)
========================================

The record *Clock trees sized to their budgets* traces the trees of
release 1.3 to the tree builder's own slew aim of 83.6 ps, which put
clusters of eight registers on ``buf_8`` and ``buf_16``, and aims the
builder at 0.16 ns at the slow corner instead. That tree (run ``k3``)
read 28.31 mW at sign-off, short of the 26.9 mW target. The ungated
trees' leaf buffers and the registers' clock pins that they drive are
most of the remaining clock power, so the trials below narrow the
buffers that the builder may use. Each ran from synthesis to GDS at 4
threads, and sign-off's power check (``signoff run --only power``, 3.5
minutes) measured it. The clock-power estimate of ``make clock-power``
judged two trees at the tree stage first, on one placement: at 0.15 ns
with ``buf_2`` to ``buf_8`` (``kc1``) the clock network read 8.14 mW,
and at 0.20 ns with ``buf_2`` and ``buf_4`` (``kc2``) 7.09 mW, against
10.39 mW for release 1.3's settings on the same placement.

.. list-table:: Trees to GDS, with sign-off's power (mW) and the flow's
   figures
   :header-rows: 1

   * - Run
     - Placement
     - Tree: aim, cells
     - clk latency, slow (ns)
     - Power
     - Hold cells
     - Std-cell area (um2)
     - Setup (ns)
   * - ``fa``
     - shared ties
     - 0.20 ns, ``buf_2``, ``buf_4``
     - 2.57 to 3.07
     - 26.39
     - 2,483
     - 1,419,855
     - +0.595
   * - ``fb``
     - shared ties
     - 0.15 ns, ``buf_2`` to ``buf_8``
     - not read
     - 26.90
     - not read
     - not read
     - +0.586
   * - ``fe``
     - shared ties
     - 0.20 ns, ``buf_8`` inside the tree, ``buf_2`` at the sinks
     - 1.92 to 2.42
     - 28.63
     - 1,535
     - 1,439,432
     - +0.570
   * - ``g0``
     - ties at their pins
     - 0.20 ns, ``buf_2``, ``buf_4``
     - 2.88 to 3.27
     - 26.56
     - 4,260
     - 1,442,932
     - +0.902
   * - ``g1``
     - ties at their pins
     - 0.20 ns, ``buf_2`` to ``buf_8``
     - 2.19 to 2.64
     - 26.96
     - 1,492
     - 1,411,788
     - +0.617
   * - ``g2``
     - ties at their pins
     - 0.20 ns, ``buf_2``, ``buf_4``, ``buf_16`` at each root
     - 2.52 to 2.91
     - 26.20
     - 2,534
     - 1,432,921
     - +0.572

The ungated leaves of ``buf_2`` and ``buf_4`` save the most, and the
hold cells follow the latency of the tree. With the 5% derates, the part
of two registers' clock paths that they do not share grows with the
latency, and the hold repair after the tree pads every path that the
difference leaves under its 0.10 ns margin, most of them the scan paths
from one register to the next. ``g0`` and ``fa`` differ only in where the
ties stand, yet ``g0``'s trunk came out 0.3 ns slower and took 5,040
hold buffers in all, against 2,482 for ``fa``. A ``buf_16`` at the root
of each tree (``g2``) shortens the trunks without putting larger cells
into the ungated leaves, and it met the power target with the most to
spare, so it was taken. ``buf_8`` inside the trees (``fe``, ``g1``)
kept the latency and the hold cells lowest but cost 0.4 to 2.4 mW.
Setup is the flow's own reading after the repair on extracted wires.
``fa``'s layout passed sign-off's slack, electrical and clocks checks:
setup +0.651 ns, hold +0.080 ns, typical clock slew 124.2 ps, worst slew
0.479 ns and clk port skew 0.314 ns against a limit of 0.5 ns.

5. Other trials
===============

Run ``lp1`` placed with the setup repair kept to failing paths, which
the record *Placement recovery* also tried: the repair at placement
changed no cell and left 13 endpoints at -0.693 ns, and the tree
stage's repair then resized 9,014 cells. Runs ``sp1`` and ``sp2`` gave
the repairs leave to spend slack on area and power, without and with
that restriction. After the tree they had 0.1% less design area than
``lp1`` at a setup slack of +0.413 and +0.366 ns, against
+0.968 ns, so the setting was not taken. Run ``ld2`` is in Section 3.

Run ``fc`` is ``g0`` built from a working copy before the placement
work was joined, and its layout is the same. Run ``fd`` added to ``fc`` a
lower price of speed in area for the repairs (0.3% of area for 1% of
the period, against 1.2%): 26.61 mW, 3,280 hold cells and a standard-cell
area of 1,429,076 um2, against 26.56 mW, 4,260 and 1,442,932 um2. The
hold cells again moved more than the setting could, so it was not
taken.

6. First sign-off run
=====================

Run ``rc1`` is ``make signoff`` with ``--record`` from a clean checkout
of ``b53675c``, beside the lock folder, so that the lock check ran (3 of
3 passed). Its final DEF is byte for byte that of ``g2``. The sign-off
command ended with SIGNOFF FAIL, 28 checks passed and one failed:

::

   FAIL  clocks       14 of 16 items passed, 1033 s
         fail slew/func/typ_1p20V_25C: 161.95 ps (at most 150),
         u_dump_path.gen_half_peak[1].mag1_q[14]$_DFFE_PN0P_/CLK; 8 of 13354 pins over

Of the project's own steps, nine passed and ``fill-timing`` failed
because the disk filled up while it wrote its floating extraction
(``RCX-0171: No space left on device``), so the fill's effect on this
layout is unmeasured. The scratch builds of the trials were removed
after it. The run's figures against ``cl8`` are given below.

.. list-table:: Sign-off figures of ``rc1`` and ``cl8``
   :header-rows: 1

   * - Figure
     - ``cl8``
     - ``rc1``
   * - power, workload, typical corner
     - 29.88 mW
     - 26.19 mW
   * - clock network, sequential, combinational
     - 10.24, 16.07, 3.54 mW
     - 6.73, 15.88, 3.56 mW
   * - setup, slow corner
     - +0.754 ns
     - +0.630 ns
   * - hold, fast and slow corners
     - +0.078, +0.215 ns
     - +0.061, +0.200 ns
   * - recovery, slow corner; removal in shift, fast corner
     - +3.106, +0.263 ns
     - +3.133, +0.340 ns
   * - clock slew, typical corner
     - 63.7 ps
     - 161.95 ps (8 pins over 150 ps)
   * - clk latency, slow corner; skew; port skew
     - 2.457, 0.247, 0.099 ns
     - 2.801, 0.479, 0.148 ns
   * - worst slew
     - 0.545 ns
     - 0.417 ns
   * - static drop
     - 0.325%
     - 0.316%
   * - first global route overflow
     - 11 tracks
     - 4 tracks
   * - placed and final cells, SRAMs and spares left out
     - 67,462 and 73,411
     - 65,376 and 72,980
   * - standard-cell area of the final layout
     - 1,448,521 um2
     - 1,432,921 um2
   * - hold cells, clock-tree cells, ties
     - 1,988, 2,453, 1,368
     - 2,534, 2,671, 1,272
   * - mutants, coverage
     - 90%, 85%; 99.19%, 98.47%
     - the same

The worst slew of release 1.3, 0.545 ns at a gate that the setup repair
rebuilt, is gone: the worst pin is now a clock gate's clock input at
0.417 ns. The 8 pins over the clock-slew limit hang on one gated leaf
of ``buf_2`` in the dump path's peak search. Run ``rc2`` rebuilt the
route stage with a limit of 0.17 ns for the clock repair on extracted
wires in place of 0.45 ns. Its round reported the worst clock slew of
the layout at 0.202 ns at the slow corner before and after, changed 7
clock cells and only moved hold, so the setting was put back. Sizing
the leaf drivers of these pins, at the tree stage or by an ECO on the
routed database, is the next step, and release 1.4 is not signed off.
The update loop's routed slack (``make loop-slack-routed``) was not
read for ``rc1``.

The density rules apart (run ``dn5``) started on ``rc1``'s GDS and were
stopped with the run ``rc2``, before they finished. CI ran beside
``rc1`` from a clean clone of ``1fb1156`` with an empty HOME (run
``ci12``): 9 of 9 steps passed in 708 s, the simulations in two groups
beside the sign-off and layout steps (``ci11`` at ``9efb036``: 480 s on
a quieter machine).

7. Clock drivers sized on extracted wires
=========================================

Sign-off's clock-slew limit is read at the typical corner, which the
flow did not time. The 8 pins of ``rc1`` over it were read again on
``rc1``'s signed layout (its DEF, the typical libraries and sign-off's
typical SPEF). All hang on ``clkbuf_leaf_222_clk``, a leaf of ``buf_2``
of the ungated ``clk`` tree with 8 loads over 249 by 49 um, whose input
reached 0.416 ns at the slow corner: its parent,
``clkbuf_leaf_115_clk``, is a ``buf_2`` with 6 loads over 501 by 98 um.
Below the limit, at 0.134 to 0.150 ns, stood three more leaves of
``buf_2``, one of them under a ``buf_2`` parent with 0.36 ns at its
output and a span of 263 by 363 um. The tree builder aims at 0.20 ns
slow on its estimates; routed, these branches reached 0.22 to 0.27 ns
slow, and the typical slew there is 0.61 of the slow one. The tighter
clock repair of ``rc2`` changed 7 clock cells and left the worst pin
where it was; that repair judges each round by its clock's worst slack
(its own help text), not by the slew.

The route stage now sizes the tree buffers against the limit itself
(``flow/clock_sizing.tcl``). After the clock repair it adds a scene of
the functional mode with the typical libraries, which the nominal
extraction feeds, walks from each register clock pin over a bound of
0.135 ns there to its tree buffer and on up while that buffer's input
is over too, gives each one found the next larger buffer, legalizes,
routes the touched nets again and extracts. The repair on extracted
wires then works with the new arrivals, and a second pass after it
sizes what that repair took over the bound again.

.. list-table:: Clock sizing on ``g2``'s clock trees (``g2`` and ``rc1`` share their layout)
   :header-rows: 1

   * - Run
     - What changed
     - Buffers sized
     - Worst clock pin, flow, typical
     - Setup / hold, flow, after the routed repair
   * - ``g2``
     - none
     - 0
     - 0.167 ns
     - +0.572 / +0.061 ns
   * - ``t1``
     - sizing, typical libraries read last
     - 6 (as ``t2``, with leaf 243 and ``clkbuf_6_16__f_clk`` for 237 and ``clkbuf_6_15__f_clk``)
     - 0.130 ns
     - +0.571 / +0.062 ns, slow hold +0.085 ns
   * - ``t2``
     - sizing, typical libraries read between slow and fast
     - 6 (leaves 222, 116, 249, 237, parents 115, ``clkbuf_6_15__f_clk``)
     - 0.126 ns
     - +0.582 / +0.062 ns, slow hold +0.200 ns

In ``t1`` the global repair's fast hold already read 0.099 ns in place
of 0.100 ns, and the detailed route started from another layout: a
cell that several libraries hold takes its delays from the last one
read where no scene names a library, and that had become the typical
one. In ``t2`` the typical libraries are read between the slow and the
fast ones, and every row of the route report up to the clock repair is
``g2``'s to the last digit. Without the typical scene, a calibration on
``g2``'s routed database gave the same worst slacks in all four scenes
as with it. The flow reads the worst pin 5 ps higher than sign-off
(0.167 against 0.162 ns), so the bound keeps 15 ps for the later
repairs.

``signoff run signoff/gnss_acq.toml --only clocks,slack,electrical,power
-j 8`` on ``t2``'s layout::

   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        42 of 42 items passed, 103 s
   FAIL  clocks       16 of 17 items passed, 212 s
           fail pending/*: nothing fails under the pending row gnss_acq:clocks: remove the row
   PASS  power        4 of 4 items passed, 249 s
   figures: power_mw=26.215 period_ns=7.142 setup_slack_ns=0.64841 hold_slack_ns=0.06178

The clock slew read 120.3 ps, worst at
``u_dump_path.gen_half_dump[1].lane_hot[2]``, 0 of 13,354 pins over;
the clocks check failed only because the pending row of the clock slew
still stood, and the row was removed. Power rose by 0.02 mW to
26.215 mW, the clock network's by 0.02 mW to 6.745 mW; the mean ``clk``
arrival at the slow corner stayed at 2.800 ns.

8. Record run and density
=========================

Run ``rc3`` is ``make signoff`` with ``--record`` from a clean checkout
of ``db316bc`` under the work folder, beside the lock folder, with
``THREADS=8`` and ``SIGNOFF_THREADS=6`` (``build/`` a link to an empty
folder). All eleven steps passed::

   flow         PASS    247 s
   views        PASS     35 s
   signoff      PASS   4381 s
   targets      PASS      9 s
   current      PASS      2 s
   fill-timing  PASS     45 s
   reset-trees  PASS      9 s
   census       PASS      2 s
   outline      PASS      2 s
   scan-sim     PASS      5 s
   reset-x-sim  PASS      1 s
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock check passed 3 of 3 items, and the record of
``runs/signoff.csv`` was written from this run. The final DEF equals
``t2``'s byte for byte, so every sign-off figure of Section 7 stands:
power 26.215 mW, setup +0.648 ns, hold +0.062 ns fast and +0.201 ns
slow, clock slew 120.3 ps, worst slew 0.376 ns at ``rebuffer34306/A``,
static drop 0.316% (3.79 mV on VDD at ``clkbuf_5_2__f_clk``, 0.267% on
VSS), DRC 0 markers of 862 rules, LVS 10 of 10, mutants 90% and 85%
with release 1.3's six survivors, coverage 99.19% and 98.47%, gate
simulation of all seven runs on both netlists from four starts. The
project's own steps and the make targets run on the same build after
it read as follows.

.. list-table:: Project checks of ``rc3``
   :header-rows: 1

   * - Check
     - ``cl8``
     - ``rc3``
   * - ``make fill-timing``: worst setup with grounded fill, largest change
     - +0.560 ns, 0.312 ns
     - +0.160 ns, 0.490 ns (at ``u_dump_path.gen_half_peak[1].mag0_q[12]``; the largest change at a byte gate's ``GATE`` pin of the sample ring)
   * - ``make reset-trees``: worst recovery slow, removal fast, removal in shift
     - +3.108, +0.470, +0.244 ns
     - +3.081, +0.441, +0.341 ns; 19 trees, no repeater outside a tree
   * - ``make cell-census``: synthesized, placed, final (SRAMs, spares and fill left out)
     - 52,744, 67,462, 73,411
     - 52,744, 65,376, 72,999; hold cells 2,552, clock tree 2,671, repair buffers 15,949 and gates 1,079 in the final column
   * - ``make power-budget``: standard-cell area of the final layout
     - 1,448,521 um2
     - 1,433,127 um2 (-1.1%)
   * - ``make loop-slack-routed``: setup slow, hold fast
     - +0.797, +0.223 ns
     - +0.791, +0.121 ns
   * - ``make integration-timing``: rows over 20 ps, largest difference
     - 0, 3.8 ps
     - 0, 7.8 ps
   * - ``make lef-compare`` against ``rl4``'s LEF
     - (against release 1.2's) equal
     - size, 155 signal pins and 2 supply pins equal, 0 pins changed
   * - target check, scan chain ends
     - 49.9 um from the west edge
     - 51.8 um; ``scan_chains_final.tsv`` equal to ``cl8``'s byte for byte
   * - ``make clock-report``: ``clk`` pins at the slow corner, min / mean / max
     - 2.116 / 2.457 / 2.587 ns
     - 2.529 / 2.800 / 2.993 ns

The update loop's worst path runs from
``u_nco_rf.write_addr_q[0][3]`` through three repair buffers on the
register file's decode (``load_slew29837``, ``fanout38204``,
``load_slew29838``, 0.48 ns) into the carrier adder, and launches at
2.987 ns against a capture at 2.565 ns; the decode was neither placed
nor sized for the loop in this release. At the fast corner each SRAM
clock pin arrives 0.082 to 0.116 ns before the mean of its pin strip's
registers (``cl8``: 0.105 to 0.151 ns), later against them by 0.001 to
0.069 ns (design review, finding A2).

Run ``dn6`` is the sign-off command with ``[decks] density`` set to
true in a copy of the configuration outside the repository, ``--only
drc -j 2``, on ``rc3``'s GDS and DEF (6,797 s, beside ``rc3`` and
``ci13``). It flagged TM2.c alone, the global TopMetal2 density that
the block leaves to the chip::

   FAIL  drc          3 of 4 items passed, 6797 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.92, 470.61) in gnss_acq

The global densities, in percent against their minimum: Activ 37.51
(35), GatPoly 22.42 (15), Metal1 49.63 (35), Metal2 48.96 (35), Metal3
46.12 (35), Metal4 52.83 (35), Metal5 52.63 (35), TopMetal1 36.09 (25),
TopMetal2 0.00 (25).

CI ran from a clean clone of ``db316bc`` with an empty HOME beside
``rc3`` (run ``ci13``): 9 of 9 steps passed in 597 s.

9. Release run
==============

Run ``rl5`` is ``make signoff`` with ``--release`` from a clean checkout
of the release commit ``1b208fe`` under the work folder, beside the lock
folder, with the same thread counts as ``rc3``. All eleven steps passed::

   flow         PASS    393 s
   views        PASS     45 s
   signoff      PASS   1640 s
   targets      PASS     11 s
   current      PASS      2 s
   fill-timing  PASS     60 s
   reset-trees  PASS     12 s
   census       PASS      3 s
   outline      PASS      3 s
   scan-sim     PASS      6 s
   reset-x-sim  PASS      2 s
   SIGNOFF PASS gnss_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 18 of 18 items, the lock check 3 of 3. The
final DEF equals ``rc3``'s byte for byte (the GDS differs in its header's
time stamp), and the sign-off figures are ``rc3``'s: 26.215 mW, setup
+0.64841 ns, hold +0.06178 ns, clock slew 120.3 ps, static drop 0.316%.
Its views, with a manifest that names ``1b208fe`` and marks every file
``clean``, are the release's views. The sign-off step took 1,640 s
against 4,381 s in ``rc3``, which shared the machine with ``dn6``,
``ci13`` and the make targets of Section 8.

CI ran from a clean clone of ``1b208fe`` with an empty HOME beside
``rl5`` (run ``ci14``): 9 of 9 steps passed in 641 s.
