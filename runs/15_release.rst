.. ------------------------------------------------------------------
.. 15_release.rst
.. Run rl1: release 1.0
.. ------------------------------------------------------------------

====================
Run rl1: release 1.0
====================

``rl1`` is ``make signoff`` from a clean checkout of commit ``15e638a``
(commit ``15e638a``), at 8 threads, with the sign-off command's
``--release`` in place of ``--record`` (``-j 10``). The release commit
differs from that of ``cl1`` (``1d7d128``) in documents, the path-class
script and the fill, which now covers Metal5 over the SRAMs. The flow
rebuilt the final DEF of ``cl1`` byte for byte.

1. Result
=========

Every step passed, and the sign-off command's verdict was SIGNOFF PASS,
with the record check comparing 18 figures with ``runs/signoff.csv`` of
``cl1``, each within its bound. The steps are listed with their run
times.

::

   flow         PASS    322 s
   views        PASS     39 s
   signoff      PASS    808 s
   targets      PASS     11 s
   outline      PASS      2 s
   scan-sim     PASS      4 s
   reset-x-sim  PASS      1 s

Lines of the sign-off report follow, with its note on the decks.

::

   PASS  slack        42 of 42 items passed, 211 s
   PASS  lvs          10 of 10 items passed, 666 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The figures equal those of ``cl1``: setup +0.732 ns at the slow corner,
hold +0.243 ns slow and +0.079 ns fast, 29.8 mW, IR drop 0.079%.

2. Decks
========

At a release the sign-off command leaves the kit's extra DRC rules out
for a block of over 10,000 cells, as its note says, so this run checked
the main deck alone on the new fill. The extra rules passed with no
marker on ``cl1``'s layout and its earlier fill, and on this run's GDS
in the run of Section 3. The density rules are
not in the configuration (integration notes, Section 9). A run of the
decks with density on, on this run's GDS (``signoff run`` with
``[decks] density``, ``--only drc``), is recorded in Section 3.

3. Density
==========

The kit's density deck, run by the sign-off command on this run's GDS
with ``[decks] density`` on, gave the global densities of the following
table. It flagged TM2.c alone (one marker, the global TopMetal2
density) and no window of any layer.

.. list-table:: Density of the release GDS, %
   :header-rows: 1

   * - Layer
     - Minimum
     - Maximum
     - Measured
   * - Activ
     - 35
     - 55
     - 37.76
   * - GatPoly
     - 15
     - none
     - 22.04
   * - Metal1
     - 35
     - 60
     - 49.13
   * - Metal2
     - 35
     - 60
     - 45.40
   * - Metal3
     - 35
     - 60
     - 38.59
   * - Metal4
     - 35
     - 60
     - 46.01
   * - Metal5
     - 35
     - 60
     - 40.45
   * - TopMetal1
     - 25
     - 70
     - 31.53
   * - TopMetal2
     - 25
     - 70
     - 0.00

Metal5 rose from 31.99% on ``cl1``'s GDS, where M5.j failed, to 40.45%
with the fill over the SRAMs. TopMetal2 is left to the chip.
The same run took the main deck and the kit's extra rules on this GDS
(3,378 s), and TM2.c was the only marker of all of them:

::

   FAIL  drc          3 of 4 items passed, 3378 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.92, 470.61) in gnss_acq

The release's fill therefore passes the extra rules as well, which the
release run itself leaves out.
