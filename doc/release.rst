.. ------------------------------------------------------------------
.. release.rst
.. Release 1.0 of the acquisition engine
.. ------------------------------------------------------------------

===========
Release 1.0
===========

Release 1.0 of ``gnss_acq`` is commit ``15e638a`` on ``main``. It holds the frozen RTL (commit ``87715ae``), the testbench,
the constraints and the layout flow, from which ``make signoff`` builds
the routed block and its hand-off views and signs them off. No build
output is committed: the views are rebuilt from the release commit and
listed with their checksums in the manifest that ``make views`` writes.

1. Contents
===========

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

2. Sign-off of the release
==========================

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

3. Known limitations and open items
===================================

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
  a unit bench, which run outside the sign-off bench (README, section
  Verification).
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
