.. ------------------------------------------------------------------
.. 25_clock_trees.rst
.. Runs k1 to k3: clock trees sized to their slew limit
.. ------------------------------------------------------------------

==============================================
Runs k1 to k3: clock trees sized to their slew
==============================================

The clock network of release 1.3 (run ``cl8``) draws 10.24 mW of the
block's 29.88 mW at sign-off, and its ungated part 7.45 mW, while the
clock slew at the register clock pins is 63.7 ps against a limit of
150 ps at the typical corner. These runs let the tree builder use that
slew. Each started from ``cl8``'s placed layout (``placed.odb`` and the
files of the stages before it, copied into the build folder, with
``make -o`` on the placed layout), at 4 threads.

.. list-table:: Runs k1 to k3
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``k1``
     - tree stage with a slew aim of 0.16 ns at the slow corner
     - ``df90732`` (working tree before it)
     - clock power estimate 9.09 mW against 10.51 mW; 929 hold cells
       after the tree against 1,927
   * - ``k2``
     - ``k1`` with hold margins of 0.05 ns after the tree and on global
       routes, and 0.10 ns kept at the SRAM inputs by a hold uncertainty
       on their clock pins
     - not committed
     - 944 hold cells after the tree; left out (Section 4)
   * - ``k3``
     - ``k1``'s settings to GDS in ``build/gnss_acq``, then
       ``signoff run --only slack,electrical,clocks --out build/so_k``
     - ``df90732``
     - 3 of 3 passed; clock slew 102.1 ps, setup +0.663 ns, hold
       +0.064 ns; 1,105 hold cells
   * - ``k3p``
     - ``signoff run --only power -j 4 --out build/so_kp`` on ``k3``
     - ``df90732``
     - 1 of 1 passed; 28.31 mW, clock network 8.79 mW

1. Cause
========

The stage log of ``cl8`` tells which bound sized the leaves::

  [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a
  slew of 83.6 ps at the registers (the libraries' pace and -load_ratio;
  -max_slew sets another) and drive 8 pin(s) at most (-sink_clustering_size).

The aim came from the libraries, not from the constraints' 0.6 ns limit
or the cap derate. A buffer of 4 driving eight registers over 60 um or
more reads about 0.09 ns at the slow corner, so such clusters got
buffers of 8 (85 ungated leaves, 807 gated ones). The buffers of 16
among the ungated leaves drive clock gates from levels 6 to 8 of the
tree, over spans of 200 to 800 um, often beside further tree buffers.
The registers' clock pin energy is flat within 3% from 0.02 to 0.33 ns
of slew in the typical Liberty, so slower edges cost the registers
nothing. The flow now gives the builder ``-max_slew`` from
``cts_max_slew`` (0.16 ns, read at the slow corner). The tree stage also
reports the worst slew and the arrivals at the register clock pins.

2. Clock power estimate
=======================

``make clock-power`` (``scripts/clock_power.tcl``) prices the tree cells
at the typical corner on the workload activity of a sign-off run. Pins
take the activity by name. Every pin of a tree cell takes the activity
of its root instead, the clock port or the output of the clock gate
above it, because tree cells are renamed with each tree; gated branches
therefore switch as their gate's output did on the workload. Pins still
without a value take their net's, or the input's of a buffer, inverter
or delay cell before them. It was seen to stop on an activity file
without the table and on one without the gates' outputs.

The calibration on ``cl8``'s layout against sign-off's clock group of
10.24 mW is given below.

.. list-table:: Clock power estimate on cl8
   :header-rows: 1

   * - Layout and parasitics
     - Clock network (mW)
     - Against sign-off
     - Clock slew, typical (ps)
   * - final, sign-off's typical SPEF
     - 10.237
     - -0.05%
     - 63.9 (sign-off 63.7)
   * - final, flow's extraction
     - 10.322
     - +0.8%
     - 66.3
   * - routed, global-route estimates
     - 10.486
     - +2.4%
     - not read
   * - tree stage, placement estimates
     - 10.513
     - +2.6%
     - 72.9

The estimate's whole-design figure (23.8 mW with sign-off's SPEF) is not
sign-off's 29.88 mW: the layout tool's timer reads the registers'
internal power about a third lower. It serves for the clock network only.

3. Trees
========

The tree of ``k1`` and ``k3`` is the same at the tree stage. The figures
below are from the stage reports, the power estimate and, for ``k3``,
sign-off.

.. list-table:: Trees of cl8 and k3
   :header-rows: 1

   * - Figure
     - ``cl8``
     - ``k3``
   * - tree buffers (buf_16 / buf_8 / buf_4 / buf_2)
     - 2,453 (146 / 1,208 / 868 / 231)
     - 2,391 (92 / 825 / 522 / 952)
   * - ungated inner, leaf buffers
     - 101, 301
     - 59, 240
   * - clock power estimate, tree stage (mW)
     - 10.51
     - 9.09
   * - clock power estimate, final, flow's extraction (mW)
     - 10.32
     - 8.87
   * - clock network, sign-off (mW)
     - 10.24
     - 8.79 (``k3p``)
   * - total power, sign-off (mW)
     - 29.88
     - 28.31 (``k3p``)
   * - of it ungated, estimate (mW)
     - 7.50
     - 6.35
   * - clock slew, slow corner, tree stage (ns)
     - 0.100
     - 0.179 (an SRAM clock pin)
   * - clock slew, typical, sign-off (ps)
     - 63.7
     - 102.1
   * - clk arrival, slow, sign-off (ns)
     - 2.457
     - 2.251
   * - skew, sign-off (ns)
     - 0.247
     - 0.202
   * - port skew clk / hclk, slow, sign-off (ns)
     - 0.099 / 0.025
     - 0.102 / 0.013
   * - hold cells after the tree / final
     - 1,927 / 1,988
     - 929 / 1,105
   * - setup, slow, after the tree (ns)
     - +0.745
     - +0.942
   * - first global route overflow (tracks)
     - 11
     - 9
   * - setup slow / hold fast, sign-off (ns)
     - +0.754 / +0.078
     - +0.663 / +0.064
   * - hold slow, sign-off (ns)
     - +0.215
     - +0.229
   * - worst slew, sign-off (ns)
     - 0.545
     - 0.512
   * - design area, final report (um2)
     - 2,012,829
     - 2,000,490

On the flow's extraction the SRAM inputs of ``k3`` read hold at the
fast corner of +0.070 ns at worst, with 2 pins under 0.1 ns, against
+0.082 ns and 34 pins in ``cl8``; sign-off reads +0.064 ns at an SRAM
data pin, above the routed margin of 0.05 ns but below ``cl8``'s
+0.078 ns. Tree buffers of 8 and 16 within 14 um of the columns left
without tap stacks, in the rows from 620 to 810 um, number 4 against 9
in ``cl8``; the static drop was not computed.

At the detailed route the clock repair (``repair_clock_tree``) read
``slew 165.6 ps`` at the slow corner and undid its one round. The hold
cells fell mainly on the scan inputs: 1,091 cells in ``cl8``, 263 in
``k3`` (``make hold-cells``). The final census has 939 more repair
buffers than ``cl8`` (17,955 against 17,016), so the cells without
fill are 73,984 against 73,993; their cause was not traced.

4. Hold cells
=============

``make hold-cells`` (``scripts/hold_cells.tcl``) classes the hold cells
of a layout by the endpoint and source of each chain, with the hold
slack of those endpoints. It was seen to stop on a missing SPEF. On
``cl8`` 1,091 of the 1,988 cells sit on register-to-scan-input paths
(1,102 endpoints, worst +0.114 ns at the fast corner), 556 on register
to SRAM input (327 endpoints, worst +0.082 ns) and 27 on port inputs.
On ``cl8``'s tree-stage layout, 867 of the 1,086 scan inputs with hold
cells had met hold by 0.05 to 0.10 ns before the repair, so they were
padded only for the margin of 0.10 ns after the tree. Run ``k2``
repaired after the tree to 0.05 ns, with 0.10 ns kept at the SRAM
inputs, and added 944 cells against ``k1``'s 929: on the new tree the
margin no longer decided the count. It was not taken to global route or
sign-off and is left out; the margins stay as in ``cl8``.

5. Not done
===========

- The estimate read 8.87 mW on the flow's extraction of ``k3``, and
  sign-off 8.79 mW, within the calibration of Section 2.
- The full sign-off of ``k3`` was not run, only its slack, electrical and
  clock checks.
- The static drop on the tree-stage layout (``scripts/grid_budget.py``)
  and the arrival of the SRAM clock pins against their pin-strip
  registers were not read.
- Slew aims other than 0.16 ns, a cell of its own for the leaves and the
  flops of size 2 (1,165 in ``k3``) were not tried.
