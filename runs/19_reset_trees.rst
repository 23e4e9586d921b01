.. ------------------------------------------------------------------
.. 19_reset_trees.rst
.. Reset trees: runs r0 to r6
.. ------------------------------------------------------------------

===========
Reset trees
===========

Every reset of flip-flops now reaches its loads through a buffer tree
that the placement stage builds and that the repairs leave alone
(specification, Section 12.2.1). In release 1.1 repair buffered the
reset nets as chains along their loads, and the recovery slack of the
sample ring's reset moved by about 2 ns when the placement changed
(run ``c3``, record *Release 1.1*, Section 4). This record gives the
runs that built and judged the trees, the sign-off of the final layout
and the checks seen to fail. The flow ran on one machine at 4 threads,
on revision 3 of the RTL.

.. list-table:: Runs of the reset trees
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``r0``
     - ``make reset-trees`` on release 1.1's final layout
     - ``e492e25`` (report)
     - fails: 4,099 repair buffers on reset nets, worst recovery
       +0.629 ns through 40 cells in series
   * - ``r1``
     - trees at placement, bypass multiplexers on the open net ahead of
       the ``rst_n`` tree, working tree
     - not committed
     - placement only; ``rst_n`` to a multiplexer through 40 repair
       buffers, slack +0.231 ns on its 7.142 ns bound
   * - ``r2``
     - multiplexers in the ``rst_n`` tree, flow to GDS, sign-off
       ``--only slack,electrical``
     - ``ae76cf4``
     - PASS (2 of 2); hold +0.017 ns at a scan input;
       ``make fill-timing`` failed (hold -0.023 ns)
   * - ``r3``
     - ``r2`` with a delay cell at the scan ECO's new chain start,
       finish stage again, sign-off ``--only slack,electrical``
     - ``7dc3dcd``
     - PASS (2 of 2); setup +0.604 ns, hold +0.080 ns; four tree
       stages at 0.41 to 0.50 ns of slew
   * - ``r4``
     - ``r3``'s flow with placement seed 2, in ``build/r4``
     - not committed
     - routed; finish stopped in the scan ECO
   * - ``r5``
     - stage slew as a sum, flow to GDS, sign-off
       ``--only slack,electrical``, ``make fill-timing``
     - ``7369efc``
     - PASS (2 of 2); setup +0.601 ns, hold +0.057 ns, recovery
       +2.411 ns, removal +0.295 ns; tree slews 0.358 ns at most
   * - ``r6``
     - ``r5``'s flow with placement seed 2, in ``build/r6``
     - not committed
     - routed; worst recovery +2.819 ns

1. Run r0: release 1.1 read by the same report
==============================================

``r0`` read a database of release 1.1's final layout, built from a
checkout of ``80d62bf``, whose DEF read back has release 1.1's SHA-256
(``4aedcd8e``, as the ECO stage checks), with the flow's parasitics of
that build. It has no root cells, so the report takes each reset from
its source, and every repeater lies outside a tree. The report fails,
as it must::

   13354 RESET_B pins, 117 of them tied, 4099 tree cells passed, 4099 buffers, inverters or resets outside a tree
   FAIL tree sample_ring holds 340 buffers or inverters not of its own
   FAIL tree rst_n holds 59 buffers or inverters not of its own

Its per-tree figures stand beside those of ``r5`` in Section 5.

2. Run r1: the bypass multiplexers on an open net
=================================================

The first layout kept the ``RESET_B`` pins alone in the ``rst_n`` tree
and left the 17 bypass multiplexers on the net ahead of the root cell,
so that hold repair could reach them. Repair buffered that net as a
chain across the core, and the path from ``rst_n`` to the multiplexer of
lane 5 became the worst of the placed layout::

   Startpoint: rst_n (input port)
   Endpoint: gen_lane[5].u_reset_sync._02_/A1 (internal path endpoint)
        1    0.016    0.069    0.177    0.251 ^ load_slew23275/X (sg13g2_buf_2)
        ...  (40 buffers)
                      0.061    0.003    6.911 ^ gen_lane[5].u_reset_sync._02_/A1 (sg13g2_mux2_1)
                                        0.231   slack (MET)

Every load of a reset now goes into its tree, the multiplexers too. The
path is 3.93 ns at placement in ``r2``, and the nets left open to hold
repair are those into each root cell (specification, Section 12.2.1).

3. Runs r2 and r3: the scan input of chain 5
============================================

``r2`` built 19 trees with 2,023 cells for 13,241 reset pins, and every
stage's check passed, for example::

   Reset check at route: 13356 RESET_B pins (115 of them tied), 2023 tree cells, none outside its tree

The sign-off command passed ``slack`` and ``electrical`` with a hold
slack of +0.017 ns at the fast corner, from ``scan_in[5]`` to
``u_host_if.u_host_regs.access_wdata[8]`` (``SCD``). On this placement
the scan ECO of the finish stage mends chain 5, and it gave the scan
input to a ``clk`` flop whose input wire had been repaired only for the
``hclk`` flop that it fed before. The flow read -0.011 ns there, and
``make fill-timing`` stopped on it with grounded fill (-0.023 ns). The
ECO now puts a delay cell (``sg13g2_dlygate4sd1_1``) at the chain's new
first flop. ``r3`` ran the finish stage again with it, and sign-off
read a hold slack of +0.080 ns, setup +0.604 ns and recovery
+2.067 ns.

4. Run r5: slew of the long stages
==================================

On ``r3`` with sign-off's parasitics, four of the 2,023 tree nets had a
slew above the design slew of 0.39 ns, all of them long stages behind a
small cell, for which the sizing's estimate on the final placement is
0.355 to 0.385 ns:

.. list-table:: Tree nets of r3 above the design slew, slow corner
   :header-rows: 1

   * - Driver
     - Cell
     - Routed wire (um)
     - Estimate (ns)
     - Sign-off (ns)
   * - ``reset_tree_sample_bcast_root``
     - ``sg13g2_buf_4``
     - 1,102
     - 0.370
     - 0.498
   * - ``reset_tree_sample_ring_2_3``
     - ``sg13g2_buf_2``
     - 584
     - 0.385
     - 0.430
   * - ``reset_tree_host_if_trunk_2``
     - ``sg13g2_buf_2``
     - 573
     - 0.362
     - 0.429
   * - ``reset_tree_dump_path_2_1``
     - ``sg13g2_buf_4``
     - 1,034
     - 0.355
     - 0.410

The wire estimate held: over the 789 tree nets longer than 100 um the
routed length was 0.986 times the estimate on average, and over all
2,023 nets the sign-off slew was 0.925 times the estimated one. The error lay in
taking the cell's slew and the wire's step in quadrature, which reads
low where the wire's part is large. The sizing now adds them; over
``r3``'s nets the sum fell below sign-off's slew on 174 nets, by
0.030 ns at most. The trunk step fell from 845 to
671 um, and ``epoch_store``'s tree gained a level.

``r5`` ran the flow again from placement with the sum. The trees hold
2,035 cells, and their worst slew at sign-off's slow corner is 0.358 ns
(``sample_bcast``). The first global route overflowed by 301 tracks
(release 1.1: 274), and the detailed route ended with no violation.
Hold repair added no cell ahead of any root cell, so no tree has a
delay cell at its root. ``make fill-timing`` passed, with setup
+0.342 ns and hold +0.070 ns with grounded fill.

The sign-off figures of ``r5`` are given against release 1.1's and
``r3``'s in the following table; those of release 1.1 marked ``r0``
are the report's on the flow's parasitics of that layout.

.. list-table:: Sign-off of r5 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``r3``
     - ``r5``
   * - Setup, slow corner (ns)
     - +0.588
     - +0.604
     - +0.601
   * - Hold, fast corner (ns)
     - +0.066
     - +0.080
     - +0.057
   * - Recovery, slow corner (ns)
     - +0.629 (``r0``)
     - +2.067
     - +2.411
   * - Removal, fast corner, functional mode (ns)
     - +0.468 (``r0``)
     - +0.527
     - +0.509
   * - Removal, fast corner, shift mode (ns)
     - +0.127 (``r0``)
     - +0.394
     - +0.295
   * - Setup with grounded fill (ns)
     - +0.175
     - +0.431
     - +0.342
   * - Worst slew of a reset tree net, slow corner (ns)
     - not read
     - 0.498
     - 0.358

The hold slack of ``r5`` lies 0.009 ns below release 1.1's, at
``u_sample_ring.u_sample_ram0.u_macro/A_DIN[50]``, an SRAM input that no
reset crosses, where repair stopped at the routed hold margin of
0.05 ns (specification, Section 12.5). ``r3``'s placement left that
input +0.080 ns. The worst recovery path runs from
``u_reset_sync_sample_bcast.u_sync.stage2`` to
``u_sample_bcast.hub_load_state[147]``, and the worst removal path in
shift mode from ``rst_n`` to the second stage of lane 2's
synchronizer.

From a clean working tree at ``972b8bb``, whose flow differs from
``7369efc``'s in comments alone, ``make gds`` ran again from synthesis
and rebuilt ``r5``'s placed and final DEF byte for byte (final DEF
SHA-256 ``bd2e15b6``).

5. The trees of r5
==================

``make reset-trees`` on ``r5`` with sign-off's parasitics passed::

   13357 RESET_B pins, 116 of them tied, 2035 tree cells passed, 0 buffers, inverters or resets outside a tree
   PASS 19 trees: no repeater outside its tree, recovery and removal met at both corners

Its worst slacks agree with sign-off's within 0.002 ns (recovery
+2.413 ns, removal +0.507 and +0.294 ns); on ``r3`` the removal in shift
mode read 0.026 ns below sign-off's. The main figures of each tree are
given in the following table, beside those of release 1.1 (``r0``).
Cells in series count from the source to the farthest load, recovery is
at the slow corner in the functional mode (for ``rst_n`` its bound of
one period from the port), and removal at the fast corner in the shift
mode.

.. list-table:: Trees of r5 (sign-off's parasitics) and of release 1.1 (r0)
   :header-rows: 1

   * - Tree
     - Cells in series, 1.1 / r5
     - Insertion at slow corner (ns), 1.1 / r5
     - Recovery (ns), 1.1 / r5
     - Removal (ns), 1.1 / r5
   * - ``sample_ring``
     - 43 / 8
     - 5.41 / 2.80
     - +0.638 / +2.926
     - +2.651 / +1.026
   * - ``sample_bcast``
     - 29 / 8
     - 4.89 / 3.29
     - +0.969 / +2.413
     - +2.367 / +1.276
   * - ``dump_path``
     - 30 / 7
     - 4.75 / 2.64
     - +1.028 / +3.214
     - +2.474 / +1.653
   * - ``fe_decim``
     - 31 / 7
     - 4.84 / 2.37
     - +0.675 / +3.491
     - +0.602 / +1.005
   * - ``host_if``
     - 25 / 7
     - 4.06 / 2.73
     - +1.858 / +2.413
     - +2.684 / +1.407
   * - ``epoch_store``
     - 11 / 6
     - 2.41 / 2.07
     - +3.294 / +3.650
     - +1.799 / +1.619
   * - ``lane_0`` to ``lane_5``
     - 7 to 9 / 5
     - 1.57 to 2.02 / 1.40 to 1.53
     - +3.780 / +4.424 at worst
     - +0.557 / +0.833 at worst
   * - ``rst_n``
     - 40 / 10
     - 6.23 / 2.88
     - +0.629 / +3.915
     - +0.127 / +0.294
   * - ``hresetn``
     - 18 / 5
     - 2.94 / 1.62
     - +7.021 / +8.337
     - +0.468 / +0.507

The spread of arrivals at the loads at the slow corner is 0.10 to
0.32 ns for the trees with no trunk, 0.41 to 1.59 ns for those with
one, and 1.80 ns for ``rst_n``, whose loads are the synchronizers
across the core. Removal in the functional mode is +0.507 ns at worst
(``hresetn``). No removal came near the -0.17 to -0.11 ns estimated for
held trees (design review, Section 4, case F4). The tightest, ``rst_n``
in shift mode, is 0.07 to 0.10 ns lower in ``r5`` than in ``r3``,
because its tree is faster (insertion 1.13 against 1.30 ns at the fast
corner).

6. Runs r4 and r6: another placement
====================================

``r4`` and ``r6`` ran the flows of ``r3`` and ``r5`` in build folders
of their own with the placement seed set to 2 in a working copy of the
settings, to the routed layout, which ``make reset-trees`` read with the
flow's parasitics. From ``r5`` to ``r6`` the worst recovery moved from
+2.414 to +2.819 ns and each tree's by 0.40 ns or less, except
``host_if`` (+0.67 ns, to +3.08 ns) and ``rst_n``'s bound (+1.00 ns, to
+4.92 ns), both upward. From ``r3`` to ``r4`` each tree moved by
0.46 ns or less. The recovery slack of every layout judged is given in
the following table beside release 1.1's.

.. list-table:: Worst recovery slack of each layout, slow corner
   :header-rows: 1

   * - Layout
     - Recovery (ns)
     - Read with
   * - release 1.1 (``r0``)
     - +0.629 (``rst_n``), +0.638 (``sample_ring``)
     - flow's parasitics
   * - release 1.1's flow, chains stitched again (``c3``)
     - -1.774 (``sample_ring``)
     - flow's final report
   * - ``r1``, placed
     - +2.842
     - placement estimates, ideal clocks
   * - ``r2``, placed
     - +2.854
     - placement estimates, ideal clocks
   * - ``r3``, final
     - +2.067 (``sample_bcast``)
     - sign-off
   * - ``r4``, routed
     - +2.550 (``sample_bcast``)
     - flow's parasitics
   * - ``r5``, placed
     - +3.090
     - placement estimates, ideal clocks
   * - ``r5``, final
     - +2.411 (``sample_bcast``)
     - sign-off
   * - ``r6``, routed
     - +2.819 (``sample_bcast``)
     - flow's parasitics

Release 1.1's sample ring went from +0.64 to -1.77 ns with one change
of the scan stitching; the designed trees kept every layout judged
between +2.07 and +2.82 ns after routing. ``r6``'s setup slack after
routing was +0.166 ns, at ``u_sample_ring.gen_bank[1].capture_value``,
which takes SRAM read data and holds no reset path. The finish stage of
``r4`` stopped in the scan ECO::

   Scan chain 7: 185 clk flops moved ahead of its hclk segment, latch scan_lockup_7_1 added
   Error: finish.tcl, 16 chain 5: no clk leaf of the west run has room for a lockup latch

The ECO needs a ``clk`` leaf with room under the fan-out limit among the
flops that it moves, and that placement left none on chain 5.

7. Checks seen to fail
======================

The stages' check was run on a copy of ``r2``'s placed database and on a
copy of its final database, each with one buffer (``sg13g2_buf_2``)
put by ``scripts/reset_foreign_buffer.tcl`` between a leaf net of
lane 1's tree and one ``RESET_B`` pin. Both sessions stopped::

   Reset check at copy: 1 buffers or inverters outside their trees
     foreign_reset_buffer (sg13g2_buf_2, tree lane_1)
   Error: reset_foreign_buffer.tcl, 61 reset check at copy: 1 cells on reset nets outside their trees

The clock tree stage, run on a copy of ``r5``'s placed database with
the same buffer (``BUILD_DIR`` pointing at the copy's folder), built the
clock trees, repaired timing, which made the buffer an ``sg13g2_buf_1``,
and then stopped ahead of saving its database::

   Reset check at cts: 1 buffers or inverters outside their trees
     foreign_reset_buffer (sg13g2_buf_1, tree lane_1)
   Error: cts.tcl, 267 reset check at cts: 1 cells on reset nets outside their trees

``make reset-trees`` on the final copy failed in the same way
(``FAIL tree lane_1 holds 1 buffers or inverters not of its own``), and
on release 1.1's layout (Section 1). Its merge step, given a copy of the
fast corner's table with ``rst_n``'s removal in shift mode set to
-0.050 ns, failed with ``FAIL tree rst_n removal_shift -0.050 ns at the
fast corner``. The tree nets' dont_touch is kept in the database: the
first try to connect the buffer stopped with ``ODB-0373 Attempt to
connect iterm to dont_touch net``, so the script lifts and restores it.

8. What failed or was not checked
=================================

- The hold slack of ``r5`` (+0.057 ns) does not hold release 1.1's
  +0.066 ns (Section 4).
- ``make fill-timing`` on ``r2`` failed on hold with grounded fill, which
  the delay cell of ``r3`` mended.
- The scan ECO stopped on ``r4``'s placement (Section 6). Its need for a
  free ``clk`` leaf is a limit of the ECO, not of the trees, and is left
  open; ``r6``'s placement was not taken past routing.
- Only ``slack`` and ``electrical`` of the sign-off command were run on
  every final layout. ``power`` and ``ir`` were started on ``r5`` with
  their own folder and could not run: the workload bench on the final
  netlist stopped at its first check of the ``ID`` register, which it
  still expects at revision 1 (``ERROR at 0.473 us: ID 47410603,
  expected 4741_xx01``). Release 1.1's 30.2 mW and 0.24% drop are
  therefore not compared. DRC, LVS and the other checks were not run.
- The first global route overflows by 301 tracks against release 1.1's
  274; the trees were not judged on overflow.
- The net that gains the most capacitance from grounded fill in ``r3``
  was a tree net of ``host_if`` (85 fF at the slow corner); the trees'
  slews with fill were not read.
- ``make reset-trees`` reads both modes of one corner in one session,
  where sign-off reads each mode in its own; the two agreed within
  0.026 ns on ``r3`` and 0.002 ns on ``r5``.
