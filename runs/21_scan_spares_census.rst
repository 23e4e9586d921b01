.. ------------------------------------------------------------------
.. 21_scan_spares_census.rst
.. Scan chain ends, spares, final checks and census: runs t1 to t6
.. ------------------------------------------------------------------

=======================================================
Scan chain ends, spares, final checks and cell census
=======================================================

Release 1.1 mended the head of scan chain 7 on the routed database and
placed 296 spare gates in 37 clusters against the 288 in 36 that the
specification plans. This record gives the runs that put the chain
order and the spares right at placement, the finish stage's own checks
of the lockup latches' clock slew and of the electrical limits, and the
census of the final layout's cells by kind. All runs were made on one
machine at 4 threads for the flow, on revision 3 of the RTL except
``t3``.

.. list-table:: Runs t1 to t6
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``t1``
     - placement with a cluster for every tile of at least 15% of its
       place's fullest tile, working tree
     - not committed
     - 296 spare gates in 37 clusters, 4 lockup latches
   * - ``t2``
     - flow to the routed layout and a first finish, segment entered at
       its west end and the 36 fullest tiles, working tree
     - not committed
     - 288 gates in 36 clusters; setup +0.250 ns, hold +0.070 ns; the
       finish stage stopped on its own check (Section 3)
   * - ``t3``
     - release 1.1 rebuilt from ``a5e9bbb`` in a scratch folder, to the
       final layout
     - ``a5e9bbb``
     - final DEF SHA-256 ``4aedcd8e``, release 1.1's; census stopped on
       two cells of the scan ECO (Section 4)
   * - ``t4``
     - ``make gds THREADS=4``, ``make scan-sim``, ``make cell-census``,
       the target check and ``signoff run --only slack,electrical``
     - ``f6f79d9``
     - GDS written, scan shift passed, targets 15 of 15; sign-off slack
       passed (42 of 42), electrical failed (4 pins of slew)
   * - ``t5``
     - ``make gds THREADS=4`` with the finish check on nets behind tie
       cells
     - ``891ebb8``
     - the finish stage stopped on the same 4 pins
   * - ``t6``
     - scratch copy of ``891ebb8`` with the tied reset pins left out of
       the reset trees, the same steps as ``t4``
     - not committed
     - sign-off slack (42 of 42) and electrical (19 of 19) passed;
       setup +0.558 ns, hold +0.085 ns

1. Chain ends at placement
==========================

In release 1.1 the stitching entered a band's ``hclk`` segment where the
``clk`` flops' outward run passed the segment's westmost flop, and ran
the segment in its own out-and-back order. In chain 7 one host flop
stood at 11 um and no ``clk`` flop lay west of it, so the chain began
with the segment, whose order started at its upper half's westmost
flop, 798 um from the edge. Restitching at placement had cost 1.8 ns of
recovery slack there (run ``c3``), so the chain was mended on the routed
database by ``flow/scan_eco.tcl``.

The segment is now reversed wherever its order would start east of where
it ends, so it is always entered at its west end, and the chain leaves
its ``clk`` run at the last flop west of that end. The stitch then
checks both ends of every chain against the east edge of the westmost
lane column and stops with an error on any beyond it. The ECO script is
removed, and the finish stage only copies the chain report to
``scan_chains_final.tsv``. In ``t2`` and ``t4`` the placement log read::

   Scan chain 7: hclk segment entered at its west end
   Scan chains: 8, lengths 1669 1669 1669 1669 1669 1669 1669 1669, lockup latches 4

With revision 3 the placer put the ``hclk`` flops of the bands of
chains 5 to 7 near the west edge, and band 4 holds none, so the chains
have four lockup latches (six in release 1.1). The target check of the
final layout (``checks/targets_check.py layout``) passed 15 of 15::

   PASS scan chain ends west           farthest end 45.1 um from the west edge, limit 269.7 um
   PASS scan lockup latches            4 clock changes, 4 lockup latches
   PASS scan ends off first stages     12 chain and segment ends checked

The ends of the chains are given in the following table (x of the
flop's origin, um).

.. list-table:: Chain ends, run ``t4`` against release 1.1 (``t3``)
   :header-rows: 1

   * - Chain
     - First, ``t4``
     - Last, ``t4``
     - Clocks, ``t4``
     - First, 1.1
     - Last, 1.1
     - Clocks, 1.1
   * - 0 to 3
     - 10.1 to 13.9
     - 10.1 to 12.0
     - clk
     - 10.1 to 13.4
     - 10.1
     - clk
   * - 4
     - 16.3
     - 10.1
     - clk
     - 14.4
     - 10.1
     - clk, hclk, clk
   * - 5
     - 17.8
     - 10.1
     - hclk, clk
     - 10.1
     - 12.0
     - hclk, clk
   * - 6
     - 10.1
     - 10.1
     - hclk, clk
     - 10.1
     - 10.1
     - hclk, clk
   * - 7
     - 10.1
     - 45.1
     - clk, hclk, clk
     - 10.1
     - 46.6
     - clk, hclk, clk

The check was seen to fail once. A copy of ``t4``'s placed database with
every scan flop west of 300 um moved 800 um east was given to the
stitch, which stopped ahead of any change::

   Error: run.tcl, 21 scan chain ends beyond 269.7 um: chain 7 u_dump_path.gen_ram[0].wdata_q[23]$_DFF_PN0_
          at 300.5 um, chain 7 gen_lane[1].u_corr_lane.dump_word[34]$_DFF_PN0_ at 304.8 um, ...

``make scan-sim`` shifted through every chain of ``t4``'s final
netlist::

   scan-sim: 13352 flops and 4 lockup latches in 8 chains, lengths 1669 1669 1669 1669 1669 1669 1669 1669
   13356 chain elements read 16 times each, 13480 scan_out bits checked
   scan-sim: PASS build/gnss_acq/final.v in 2 s

The latches are sinks of the clock trees from placement on. The finish
stage writes their gate slew in each scene to ``scan_lockup.rpt``, as
the following lines of ``t4`` show (ns).

::

   latch                clock driver                                  func_slow  func_fast shift_slow shift_fast
   scan_lockup_7_0      clkbuf_leaf_0_u_dump_path__0132_/X               0.0352     0.0155     0.0352     0.0155
   scan_lockup_7_1      clkbuf_leaf_3_u_host_if_u_host_bus__004_/X       0.0477     0.0197     0.0477     0.0197
   scan_lockup_6_0      clkbuf_leaf_0_u_host_if_u_host_bus__006_/X       0.0394     0.0169     0.0394     0.0169
   scan_lockup_5_0      clkbuf_leaf_3_hclk/X                             0.0345     0.0149     0.0345     0.0149
   worst lockup latch clock slew 0.0477 ns at scan_lockup_7_1/GATE_N, func_slow
   worst register clock slew     0.2659 ns at gen_lane[4].u_corr_lane.term_i[2]$_DFF_PN0_/CLK, any scene

The flow has no typical corner, where sign-off's clock slew bar of 150
ps applies, and the sign-off clocks check was not run. A session that
read ``t4``'s final DEF with the typical Liberty and sign-off's typical
parasitics gave 22.0 to 29.1 ps at the four latches
(``scan_lockup_7_1`` the worst), and 22 to 31 ps on ``t6``. The same
session read 175.6 ps at ``u_host_if.u_host_regs.gen_pred_rate[7].u_pred_rate.q[27]$_DFF_PN0_/CLK``
on ``t4``, over the bar, and 73.9 ps as the worst register clock pin of
``t6``.

2. Spares
=========

The spare stage gave one cluster to each tile of at least 50 cells.
``host_if``'s cells lie thinly along the north halo, and in release 1.1
a tenth tile of 58 cells took a cluster (37 clusters, 296 gates). The
first rule tried, ``t1``, asked for 15% of the place's fullest tile
instead, and again took ten of ``host_if``'s 22 tiles::

   Spare clusters of host_if    10 of 22 tiles, least 43 cells of 286
   Spare gates: 296 in 37 clusters

Any threshold follows the placement in this way. The count is now a
setting (``spare_clusters``, 36), and the tiles of all places are ranked
by the cells that they hold, the fullest taking one cluster each; the
stage stops if a place gets none. In ``t2`` and ``t4``::

   Spare clusters of host_if     9 of 18 tiles, cells of its tiles 286 271 215 201 191 191 100 91 86 58 28 21 ...
   Spare clusters of fe_decim    1 of  1 tiles, cells of its tiles 340
   Spare clusters: fewest cells in a chosen tile 86, most in a tile left out 58
   Spare gates: 288 in 36 clusters

Every lane took two clusters and the hub 14, as in release 1.0, and the
specification's Section 12.6 lists them.

3. Electrical limits at the final stage
=======================================

The finish stage wrote ``report_check_types -violators`` into its report
but did not stop on it. It now runs ``report_check_types`` for slew,
capacitance and fan-out in each of the four scenes twice: once for the
worst pin of each limit, which must be present, and once with
``-violators`` (``flow/final_limits.tcl``). Any violator, any line that
it cannot read and any limit without a worst pin stop the stage. In
``t2`` the first version, which required a ``max slew`` title in the
list of violators, stopped::

   Error: finish.tcl, 96 report_check_types gave lines that the finish stage cannot read, first: func_slow: no max slew section

The list of violators is empty on a clean layout, so the worst pins now
show that each limit was checked. On ``t4`` this version passed, with
these lines of ``final_limits.rpt``::

   scene       limit        worst pin                                           limit    value    slack
   func_slow   slew         rebuffer8107/A                                      0.600    0.492    0.108 MET
   func_slow   fanout       gen_lane[0].u_corr_lane._1164_/Y                        8        8        0 MET
   func_slow   capacitance  u_dump_path.u_corr_ram0.u_macro/A_DOUT[33]          0.064    0.041    0.023 MET
   func_fast   slew         u_sample_ring.u_sample_ram1.u_macro/A_DIN[32]       0.380    0.140    0.240 MET
   violators 0

It was seen to fail once: on ``t2``'s final database with the same
parasitics and the slew limit set to 0.45 ns in both modes, it stopped
on 30 pins, first ``func_slow slew load_slew25933/A``.

Sign-off's electrical check then failed on ``t4`` where the stage had
passed::

   FAIL  electrical   17 of 19 items passed, 197 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst reset_tree_18_0_7/A 0.9024 ns (at most 0.6),
                reset_tree_18_0_6/A 0.9019 ns (at most 0.6)

The 111 flops without a reset in the RTL have their ``RESET_B`` pins
tied high, and the reset tree stage of ``place.tcl`` counts that tied
net among the reset nets of 64 loads or more, so tree 18 is a tree of
buffers over a constant. The timer holds the constant through the
buffers and gives them no slew, so no repair touched them, and
``reset_tree_18_1_0`` (``sg13g2_buf_1``, resized down) drives 0.135 pF of
wire to loads spread over 534 um. Read in the flow, its output had no
slew and its far loads 0.042 ns, from the wire alone. The check now runs a second and a third pass with every tie
output (1,555 in ``t4``) let rise and then fall by case analysis, which
reads the same 4 pins at 0.902 ns as sign-off. With it, ``t5``
(``make gds`` at ``891ebb8``) stopped in the finish stage::

   Error: finish.tcl, 98 4 pins over their slew, capacitance or fan-out limit, first: func_slow slew fanout39823/A

The reset trees are built apart from this work, so the tied net was left
in them here. In the scratch run ``t6`` the reset tree stage skipped any
net driven by a tie cell (18 trees, 2,823 buffers, against 19 and
2,841); all three passes found no violator, the worst slew being 0.518
ns at ``rebuffer33978/A`` (sign-off 0.530 ns at ``rebuffer33076/A``).

4. Cell census
==============

``make cell-census`` (``scripts/cell_census.py``) counts the cells of
the synthesized netlist, the placed layout and the final layout by kind
(specification, Section 13). Release 1.1's build was rebuilt for it in
``t3`` from ``a5e9bbb``, at 4 threads against the 8 of its release run,
and its final DEF matched the release's byte for byte (SHA-256
``4aedcd8e``). The census of that layout stopped, because two cells of
the scan ECO have names that the present flow does not give::

   cell census: 2 cells of final of no known kind, first scan_eco_buffer_7 (sg13g2_buf_4, buffer);
                scan_lockup_7_1_delay (sg13g2_dlygate4sd1_1, buffer)
   cell census: FAIL, cells of unknown kind

Its table was written all the same, with those two cells out of every
row, and stands beside ``t4``'s below (``CENSUS_BESIDE``). The census
also failed, with exit status 1, on a copy of ``t4``'s final DEF with
one buffer added under a name of no class (``probe_cell_0``), and on a
copy with one reset tree buffer renamed (``rst_tree_0_0_0``).

.. list-table:: Cells by kind, run ``t4`` against release 1.1 (``t3``)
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
     - 4
     - 4
     - 6
   * - clock gates
     - 220
     - 220
     - 220
     - 220
   * - logic
     - 29,714
     - 29,284
     - 29,161
     - 28,530
   * - netlist buffers
     - 9,450
     - 4,970
     - 4,947
     - 4,863
   * - SRAM macros
     - 6
     - 6
     - 6
     - 6
   * - ties
     - 2
     - 1,267
     - 1,267
     - 1,371
   * - port buffers
     - 0
     - 144
     - 144
     - 144
   * - repair buffers
     - 0
     - 20,168
     - 22,500
     - 22,944
   * - repair gates
     - 0
     - 586
     - 751
     - 1,647
   * - hold delay cells
     - 0
     - 3
     - 1,660
     - 1,566
   * - clock tree
     - 0
     - 0
     - 2,584
     - 2,664
   * - reset trees
     - 0
     - 2,841
     - 2,841
     - 2,821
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
     - 4,912
     - 5,058
     - 5,743
   * - cells without fill
     - 52,744
     - 73,421
     - 80,013
     - 80,722 and 2 unclassed
   * - fill
     - 0
     - 0
     - 125,976
     - 125,139

Placement adds 25,589 cells to the synthesized netlist and removes
4,912, for 20,677 more. The cause was read from the placement log and
from a session that stopped after the global placement of ``t4``'s
grid database:

- The timing-driven global placement takes out 4,403 of synthesis's
  9,423 buffers and inverters that enter placement, and adds 16,670 of
  its own (9,210 buffers and 7,460 inverters, named ``rebuffer``).
  ``place.tcl`` then removes the placer's buffers (``RSZ-0026 Removed
  9210 buffers``) but not its inverters, so 7,460 of the placer's
  inverters stay in the layout.
- ``repair_design`` inserts 9,748 buffers on 5,370 nets (``load_slew``,
  ``fanout``, ``max_cap``), and the setup repair 3,456 more, with 363
  cones of logic rebuilt (586 ``remap`` gates in all).
- The reset trees add 2,841 buffers, and ``repair_tie_fanout`` gives
  every tied pin a tie of its own (1,267 ties inserted).
- The spares add 288 gates and 288 ties, the ports 144 buffers and the
  stitch 4 lockup latches.

From placement to the final layout the tree builder adds 2,584 clock
buffers, the hold repair 1,657 cells and the repairs after the tree
2,332 more repair buffers.

5. The final layout and sign-off
================================

``t4`` is ``make gds THREADS=4`` at ``f6f79d9``. Its final DEF (SHA-256
``b10a3eef``) equals the one that ``t2`` wrote, since the flow's sources
did not change between them. ``signoff run signoff/gnss_acq.toml --only
slack,electrical -j 4 --out build/signoff/t4`` on its final DEF gave::

   FAIL  electrical   17 of 19 items passed, 197 s
   PASS  slack        42 of 42 items passed, 197 s
   figures: period_ns=7.142 setup_slack_ns=0.25097 hold_slack_ns=0.070547

``t6`` ran the same steps in its scratch copy (final DEF ``f9749ae7``),
with ``--out`` in a folder of its own::

   PASS  electrical   19 of 19 items passed, 220 s
   PASS  slack        42 of 42 items passed, 221 s
   figures: period_ns=7.142 setup_slack_ns=0.55817 hold_slack_ns=0.084752

Both verdicts are SIGNOFF PARTIAL or FAIL, since the other checks were
not run. The scan shift simulation and the target check (15 of 15)
passed on both layouts, and the census of ``t6`` classed every cell. The
figures are given in the following table beside release 1.1's (run
record *Release 1.1*).

.. list-table:: Runs ``t4`` and ``t6`` against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (``c4``, ``cl5``)
     - ``t4``
     - ``t6``
   * - router overflow, first global route
     - 274 tracks
     - 381 tracks
     - 293 tracks
   * - setup, slow corner, sign-off
     - +0.588 ns
     - +0.251 ns
     - +0.558 ns
   * - hold, fast corner, sign-off
     - +0.066 ns
     - +0.071 ns
     - +0.085 ns
   * - slew, sign-off, slow corner
     - within 0.6 ns
     - 0.902 ns, 4 pins over
     - 0.530 ns
   * - lockup latches
     - 6, one added on the routed database
     - 4
     - 4
   * - worst lockup latch clock slew, slow corner
     - not reported
     - 47.7 ps
     - 50.3 ps
   * - farthest chain end from the west edge
     - 46.6 um
     - 45.1 um
     - 46.1 um
   * - spare gates
     - 296 in 37 clusters
     - 288 in 36 clusters
     - 288 in 36 clusters
   * - cells without fill
     - 80,724
     - 80,013
     - 79,614

Setup in ``t4`` is limited by the recovery of
``u_sample_ring.gen_bank[1].capture_value[*]`` through the sample
ring's reset tree (+0.250 ns in the flow), and the worst data path has
+0.386 ns. In ``t6``, whose flow differs only in the 18 buffers of the
tied tree, the worst setup is +0.560 ns in the flow. How far each
layout's reset trees and routing move setup is left to the work on those
stages.

6. What failed or was not checked
=================================

- The flow of ``t5`` stops in the finish stage on the tied reset tree,
  so ``make gds`` at its commit (``7f4fd63``) writes no GDS. ``t6``
  shows the cause. The designed reset trees, joined in run ``i1``
  (record *Release 1.3*), leave out nets that a tie cell drives.
- Only the slack and electrical groups of the sign-off command were run,
  not the whole configuration, and ``make fill-timing`` was not run.
  Setup in ``t4`` (+0.251 ns) is short of the 0.55 ns to which the
  repair on extracted wires works for the fill allowance.
- The first global route overflows (381 tracks in ``t4``, 293 in
  ``t6``), against the target of none.
- The sign-off bar on clock slew is at the typical corner, which the
  flow does not time, so the lockup latch report gives the slow and fast
  corners. Read apart at the typical corner, ``t4`` has a register clock
  pin at 175.6 ps, over the bar of 150 ps, which would fail sign-off's
  clocks check; ``t6`` reads 73.9 ps. No stage of the flow stops on it.
- The placer's 7,460 inverters that survive the removal of its buffers
  (Section 4) were found here and not changed, since the placement
  script's repair is outside this work.
- The integration notes still describe release 1.1's chains (six lockup
  latches, one added on the routed database) and its 37 clusters.
- The census classes the cells that the flow adds by name. A step that
  names its cells anew fails the census until its pattern is added, as
  release 1.1's scan ECO cells did.
