.. ------------------------------------------------------------------
.. 29_fit_block_end.rst
.. Fit block end at a clear: mend, layout and sign-off
.. ------------------------------------------------------------------

==========================
Fit block end at a clear
==========================

Release 1.6 is release 1.5 with one mend of the fit in
``fll``: a block that ended before a clear keeps its block end. The RTL
change adds a 4-bit register and changes the order of the sequencer's
jobs, so the block was laid out again with release 1.5's flow at
6.666 ns. This record gives the fault, the layouts that closed timing
again, the sign-off run ``mc1``, which the project's own fill-timing step
failed, the fill that mended it and the record run ``mc2``. All runs ran on one machine at 8 threads unless stated.

1. Fault and mend
=================

Where the last millisecond ``e`` of a block is not tracked, or its last
pass comes too late, ``fll`` ends the block at the epoch step of
``e + 2``. That block end was gated by the clear, and a clear also
cleared a pending block-end request, so a clear that took effect at the
step of ``e + 2`` dropped the block end. The block then lost its copy,
``FIT_COPY_BLOCK``, ``FIT_COPY`` and, under hold, its ``FIT_MISSED``
count, and the points of a block whose copy had been skipped under hold
never reached the copy before the clear erased the live sums. The
reference model processes millisecond ``e`` between the steps of
``e + 1`` and ``e + 2``, so it ends such a block before the clear.

The block end now starts at that step too and runs ahead of the
clear's job, which then zeroes the live sums. The block end keeps the
old block length in a register of its own (``job_shift``), because the
clear loads the new one in the same step, and the block's point flags
are kept until its job is done. The frequency-lock unit's bench ends
such a block in its reference before the clear and has four directed
cases (specification, Section 8.3). With the previous RTL it failed::

   ERROR: clear at the fallback step FIT_COPY_BLOCK 12, expected 13
   ERROR: 1 ms blocks, clear at the fallback step FIT_COPY_BLOCK 3, expected 4
   ERROR: 2 ms blocks, clear at the fallback step FIT_COPY_BLOCK 1, expected 2
   ERROR: clear at the fallback step under hold FIT_MISSED 2, expected 3
   ERROR: clear at the fallback step after the hold copy sum 0 is 8, expected 16
   BENCH FAIL: 48 errors

With the mend it passed at 8 lanes and, run by hand with
``NUM_LANES`` = 6, at 6 lanes. The bench's earlier case of a clear at
the fallback step had expected the lost copy and now expects it kept.

2. First layout (run m1)
========================

Release 1.5's flow on the mended RTL placed 65,958 cells against
``hc1``'s 65,964 and ended at +0.515 ns of setup in the flow, against
``hc1``'s +0.552 ns and the routed margin of 0.55 ns; hold stayed at
+0.066 ns. The 13 registers under the margin lie on the dump path's
peak search, which runs 21 logic levels from the eastern half's peak
registers into the peak registers and ``corr_ram0``'s write registers,
with the launch clock up to 0.35 ns later than the capture clock, and
one on an SRAM read::

   u_dump_path.held_tap[2]$_DFFE_PN0P_/D                  9.028  8.513  0.515 (MET)
   u_dump_path.held_lane[1]$_DFFE_PN0P_/D                 9.043  8.514  0.529 (MET)
   u_dump_path.held_value[15]$_DFFE_PN0P_/D               9.017  8.487  0.530 (MET)
   u_dump_path.gen_ram[0].wdata_q[12]$_DFF_PN0_/D         9.023  8.491  0.532 (MET)
   u_dump_path.gen_ram[1].capture_data_q[30]$_DFF_PN0_/D  8.950  8.418  0.532 (MET)

The repair on extracted wires stopped on its pricing of area against
period (RSZ-9933: 1% of the period worth 2.9% of area, 90.6% of the
core free). The first global route overflowed by 8 tracks (Metal3 6,
Metal5 2), against ``hc1``'s 6.

3. Price of the period (runs m2 to m4)
======================================

``set_opt_config -area_per_period 10`` ahead of the repair on extracted
wires (``m2``) took the worst setup to +0.521 ns, and the repair again
stopped on its pricing. ``repair_routed_timing -all_gains`` alone
(``m3``) was stopped in the route stage once ``m4`` (both settings)
gave ``m2``'s +0.521 ns. Sizing no longer paid on these paths, so
neither setting was kept.

4. Late registers' clock pads (run m5)
======================================

Every register under the margin in ``m1`` had room on its other side:
its own paths kept 1.0 to 5.4 ns of setup, hold at its data input 0.34
to 1.75 ns at the fast corner and at its scan input 0.14 to 0.34 ns in
shift. The route stage now gives such a register's clock pin a
``sg13g2_buf_2`` of its own (specification, Section 12.5). In ``m5``
13 registers got one, setup at their inputs rose by about 0.13 ns and
hold at them fell by 0.055 ns at the fast corner, the lowest scan-input
hold among them at +0.082 ns. The flow read the figures below.

.. list-table:: Flow figures before and after the pads
   :header-rows: 1

   * - Figure
     - ``m1``
     - ``m5``
   * - setup, slow corner
     - +0.515 ns
     - +0.554 ns
   * - hold, fast corner
     - +0.066 ns
     - +0.066 ns
   * - design area (cells and SRAMs)
     - 1,997,436 um2
     - 1,997,554 um2
   * - first global route
     - 8 tracks
     - 8 tracks

5. Record run (run mc1)
=======================

Run ``mc1`` is ``make signoff`` with ``--record`` from a clean checkout
of ``74dedcc`` beside the lock folder, at 8 threads for the flow and 4
for the sign-off command, beside CI (``ci19``) and the density run
(``dn8``). Its final DEF is ``m5``'s byte for byte. The sign-off command
passed, and two of the project's steps failed::

   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_pass_cycles=2058 bench_dump_cycles=15 bench_host_read_cycles_per_pass=233 ...
     power_mw=28.09 period_ns=6.666 setup_slack_ns=0.57263 hold_slack_ns=0.066872
   fill-timing  FAIL    120 s
   census       FAIL      7 s
   signoff: 9 passed, 2 failed

The main figures against release 1.5's record are given in the
following table, from the sign-off command and the project's scripts on
the final layout.

.. list-table:: Record runs of release 1.5 and of the fit's mend
   :header-rows: 1

   * - Figure
     - ``hc1``
     - ``mc1``
   * - setup, hold (fast), hold (slow)
     - +0.562, +0.069, +0.200 ns
     - +0.573, +0.067, +0.195 ns
   * - worst setup, its endpoint
     - SRAM read of ``u_corr_ram0``
     - SRAM read of ``u_corr_ram1`` (``capture_data_q[29]``)
   * - worst setup with grounded fill; largest change
     - +0.299 ns; 0.482 ns
     - +0.291 ns; 0.594 ns (over 40,690 endpoints)
   * - update loop, setup slow / hold fast; repair buffers
     - +0.644 / +0.170 ns; 4
     - +0.623 / +0.173 ns; 5
   * - clock slew (typical), worst slew, port skew ``clk`` (slow)
     - 117.3 ps, 0.477 ns, 0.105 ns
     - 127.6 ps, 0.526 ns, 0.140 ns
   * - clock latency, mean at the slow corner
     - 2.882 ns
     - 2.912 ns
   * - static drop, worst rail
     - 0.47% (VSS)
     - 0.37% (VDD), VSS 0.34%
   * - power, workload, typical corner
     - 28.18 mW
     - 28.09 mW
   * - recovery slow, removal fast (functional, shift)
     - +2.550, +0.474, +0.238 ns
     - +2.748, +0.390, +0.224 ns
   * - final cells (spares, SRAMs, fill left out); hold cells, clock tree cells
     - 73,089; 2,269, 2,676
     - 71,982; 2,567, 2,857
   * - first global route
     - 6 tracks
     - 8 tracks
   * - pass, dump, host read cost per pass
     - 2,058, 15 cycles, 233 ``hclk`` cycles
     - 2,058, 15 cycles, 233 ``hclk`` cycles
   * - mutants, coverage
     - 90%, 85%; 99.19%, 98.47%
     - 90%, 80%; 99.19%, 98.46%

The LEF equals release 1.5's in size, signal pins and supply pins
(``scripts/lef_compare.py`` against the LEF of release 1.5's commit
rebuilt in run ``r15``, whose flow gave ``hc1``'s figures), and
integration timing on the views put no port row over 20 ps from flat
timing. The scan chains were stitched again around the fit's four new
flops and hold 1,669 or 1,670 flops each. The mutant check drew a new
survivor of the control set at ``rtl/fll.sv:937`` (mutant 97: the test
``channel >= pass_end`` stuck at 1 in the logic of ``es_fll_ch``, so
that register keeps its reset value), because the lines of ``fll``
moved. Applied by hand to a copy of the RTL it fails the ``fll`` unit
bench from the first staged rate::

   ERROR: ms 1 rate ch 1 01240000, expected ch 1 01241111
   BENCH FAIL: 52846 errors

6. Fill timing (run mc1)
========================

``make fill-timing`` failed on the allowance, not on slack::

   grounded  func_slow  setup  40690  40690  732  -0.0692  -0.5937  -0.3651  0.5542  0.2908  u_sample_ring.ms_sample[9]$_DFFE_PN0P_/D
   Error: fill_timing.tcl, 583 fill takes up to 0.5937 ns from a setup endpoint, more than the allowance of 0.50 ns in the routed setup margin

The five largest changes lie on the sample ring's registers, whose
launch clock comes over ``clknet_2_0_0_clk`` (1,703 um, ``sg13g2_buf_4``)
and capture clock over ``clknet_2_1_0_clk`` (1,399 um, ``sg13g2_buf_4``),
and the fill adds 85 and 60 ps to their arrivals, with 144 ps on the
data net ``net22857`` (604 um). This is the cause found on release 1.5's
first layout (run record *Run h_fill*), and the wider Metal4 and Metal5
spacing no longer keeps it under the allowance on this layout. With the
fill every setup endpoint keeps +0.291 ns, but the allowance is the
assumption of the routed margin, so the item stands open in
``signoff/pending`` and the layout is not signed off.

Run ``m6`` filled a copy of ``mc1``'s layout with Metal4 and Metal5
fillers 1.50 um from drawn shapes and ran ``make fill-timing`` alone.
The largest change fell only to 0.559 ns at the same endpoint, of which
0.485 ns is on the data path from the launching register (0.253 ns on
the launch clock, 0.180 ns on the capture clock), so the data wires of
the sample ring's enables, which cross the die, take most of the
change, and the spacing of two layers is no fix. The trial is not in
the flow.

7. Cell census (run mc1)
========================

The census failed on the 13 clock pads of the route stage, whose
``late_clock`` names its rules did not know::

   cell census: 13 cells of final of no known kind, first late_clock41471 (sg13g2_buf_2, buffer); ...
   cell census: FAIL, cells of unknown kind

The pads are clock tree cells, and the census now classes them so. Run
again on ``mc1``'s layout after that change, it classed every cell:
71,982 cells with spares, SRAMs and fill left out.

8. Fill on Metal2 and Metal3 (runs m7 to m10)
=============================================

The five largest changes of ``mc1`` start at the front end's decimated
valid (``u_fe_decim.dec_valid``), which steps the sample ring's epoch
counters and ring position, and the slack of those paths without fill
is 1.35 to 2.55 ns. The data part of the largest change is 0.505 ns, and
144 fF of the nets' gain lies on that data path. Its largest gain is
``net22857`` (``load_slew22857``, ``sg13g2_buf_4``), which runs 545 um
on Metal3 at y = 135 um, in the open rows above the south SRAMs, and
grew from 56.6 to 111.8 fF with fill. The Metal4 and Metal5 spacing of
``m6`` left it at 111.0 fF, so the gain comes from the fillers of
Metal2 and Metal3 beside and under the wire.

Runs ``m7`` to ``m10`` filled copies of ``mc1``'s layout with wider
Metal2 and Metal3 spacing and ran ``make fill-timing`` alone. The
density is the fillers' area in each GDS added to the drawn area that
the density rules read on ``mc1``'s GDS (``dn8``).

.. list-table:: Metal2 and Metal3 fill spacing on mc1's layout
   :header-rows: 1

   * - Run
     - Metal2, Metal3
     - Largest setup change
     - Worst setup with fill
     - Density, Metal2 and Metal3
   * - ``mc1``
     - 0.42, 0.42 um
     - 0.594 ns
     - +0.291 ns
     - 49.1%, 45.8%
   * - ``m8``
     - 0.42, 1.05 um
     - 0.503 ns
     - +0.349 ns
     - 49.1%, 35.6%
   * - ``m10``
     - 0.70, 0.90 um
     - 0.473 ns
     - +0.363 ns
     - 42.3%, 36.7%
   * - ``m9``
     - 0.80, 0.80 um
     - 0.475 ns
     - +0.360 ns
     - 40.7%, 38.4%
   * - ``m7``
     - 1.05, 1.05 um
     - 0.446 ns
     - +0.378 ns
     - 36.0%, 35.6%

``m9`` reported the allowance covered::

   allowance needed            0.48 ns, 0.50 ns kept, covered

Hold with fill kept +0.066 ns at the fast corner and +0.156 ns at the
slow one. At 1.05 um both layers come within 1% of the 35% of M2.j and
M3.j, so the fill script keeps 0.80 um on both. The layout is
unchanged, so the flow's figures are ``mc1``'s. Run ``dn9`` ran the
sign-off command with ``[decks] density`` set to true in a scratch copy
of the configuration (``--only drc -j 2``) on ``m9``'s GDS. Its density
deck flagged TM2.c alone, the TopMetal2 density that the block leaves
to the chip, and read Metal2 at 40.75% and Metal3 at 38.40% (Metal1
49.64%, Metal4 42.21%, Metal5 43.49%). The run was stopped after that
deck, since the record run checks the other decks.

9. Record run (run mc2)
=======================

Run ``mc2`` is ``make signoff`` with ``--record`` from a clean checkout
of ``8f81f56`` beside the lock folder, at 8 threads for the flow and
for the sign-off command, with ``dn9`` beside it for its first 45
minutes. It passed all eleven steps in 8,093 s, and its final DEF is
``mc1``'s byte for byte::

   PASS  drc          3 of 3 items passed, 7127 s
   PASS  mutants      2 of 2 items passed, 3790 s
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fill-timing  PASS    128 s
   census       PASS      7 s
   signoff: 11 passed, 0 failed

The recorded figures equal ``mc1``'s, so ``runs/signoff.csv`` did not
change, and every figure of the table in Section 5 holds for ``mc2``
but the fill. Its fill is ``m9``'s, filler for filler, and ``make
fill-timing`` gave::

   grounded  func_slow  setup      40690     40690       732   -0.0531   -0.4747   -0.3126    0.5542    0.3602  u_sample_ring.ms_sample[9]$_DFFE_PN0P_/D
   allowance needed            0.48 ns, 0.50 ns kept, covered

The update loop on ``mc2``'s sign-off parasitics (``scripts/update_loop_slack.tcl``
run by hand) reads ``mc1``'s figures: +0.623 ns at the slow corner
with 5 repair buffers on the worst path, +0.173 ns of hold at the fast
corner. The mutant survivors are ``mc1``'s seven (90%, 80%), and
coverage is 99.19% of lines and 98.46% of branches. The census classed
every cell.

10. Release run (run mr1)
=========================

Run ``mr1`` is ``make signoff`` with ``--release`` from a clean
checkout of the release commit ``5d5dd71`` beside the lock folder, at
8 threads for the flow and for the sign-off command. It passed all
eleven steps in 4,207 s, and its final DEF equals ``mc2``'s byte for
byte::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: 11 passed, 0 failed

As a release of over 10,000 cells it ran the kit's main DRC rules and
not the extra ones, which ``mc2`` ran. The views' manifest names
``5d5dd71`` and lists 11 files, every expected view present, and
``make fill-timing`` again reported the allowance covered. CI at the
release commit (run ``ci21``, from a clean clone with an empty HOME)
passed 9 of 9 steps, ``make ci`` in 1,737 s, beside ``mr1``.

11. Not done
============

- No release was made from ``mc1``: its fill missed the allowance, and
  the sign-off run was not repeated after the census rules changed.
- The update loop's repair buffers and the first global route's 8
  tracks stay open (``signoff/pending``).
- The density runs ``dn8`` and ``dn9`` ran the density deck alone to
  its end; neither gave a verdict of the whole DRC check, which the
  record run gives without density.
