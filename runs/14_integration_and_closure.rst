.. ------------------------------------------------------------------
.. 14_integration_and_closure.rst
.. Runs it1 to ex6 and cl1: merged flow and closure sign-off
.. ------------------------------------------------------------------

=============================================================
Runs it1 to ex6 and cl1: merged flow and closure sign-off
=============================================================

The changes of the records *Runs ck1 to ck3*, *Run rc1*, *Runs pc1 to
pc19*, the spare cells and *Run fd1* were each tried on the flow of
``sc9``. The runs below put them together, one at a time, on the flow at
8 threads, and each went on to the sign-off command's slack, electrical
and clock checks. The last of them, with the settings that the earlier
ones chose, is the closure run ``cl1``.

1. SRAM timing views
====================

The flow platform's copies of the SRAM Liberty give the ``A_DOUT`` load
limit as ``6.4e-14`` in a library of pF units, which reads as zero, and
sign-off had listed the pins under ``[[timing.macro_pin]]``, so their
load went unchecked. Sign-off now names the kit's own views under
``[[macro]]`` and the flow reads the same files. With the limit read
right, synthesis of the frozen RTL gives 52,704 cells in place of
53,460, which start at 52.0% in the frozen outline (specification,
Section 14). The worst ``A_DOUT`` load at sign-off is 44.3 fF of 64, at
``corr_ram0``'s bit 19.

2. Merged flow
==============

Runs ``it1`` to ``it6`` add the branches in turn. The table gives the
sign-off command's worst setup slack (slow corner) and hold slack (fast
corner), and the router's own overflow at the first global route where
the flow reported it.

.. list-table:: Merged flow at sign-off
   :header-rows: 1

   * - Run
     - Flow
     - Setup (ns)
     - Hold (ns)
     - Router overflow
   * - ``sc9``
     - signed-off flow
     - +0.137
     - +0.135
     - 3,227
   * - ``it1``
     - SRAM views, corner parasitics, builder's trees
     - +0.353
     - +0.073
     - not reported
   * - ``it2``
     - ``it1`` with the designed clock structure
     - +0.315
     - +0.069
     - not reported
   * - ``it3``
     - ``it2`` with spare cells, path and congestion changes
     - +0.152
     - +0.051
     - 3,591
   * - ``it4``
     - ``it3`` with the builder's trees
     - +0.154
     - +0.067
     - 1,336
   * - ``it5``
     - ``it4`` with reset trees
     - +0.135
     - +0.068
     - 1,308
   * - ``it6``
     - ``it5`` with the designed clock structure
     - +0.189
     - +0.069
     - 3,317

Hold at the fast corner fell from +0.135 to about +0.07 ns by design:
the routed hold margin now comes from the residual of the parasitic
correlation (record *Run rc1*), and hold delay cells fell from 1,979 to
788.

``it3`` and ``it4`` failed one item of the target check: chains 5 and 7
began at ``host_if`` flops up to 815 um from the west edge, against the
westmost lane column (234 um). Two causes were found in the layout.

- The hub region of the congestion changes, planned at a density of
  0.49, was 2,368 um wide and took the spare room of the lane columns.
  ``host_if`` has no region, and its flops were placed along the halo of
  the north SRAM row, some of them at the east end of the die.
- The stitch took a band's ``hclk`` flops first in the band's
  out-and-back order, so a band whose ``hclk`` flops lay in its lower
  half started at their east end.

The worst recovery paths of ``it3`` and ``it4`` ran from the sample
ring's reset synchronizer through 50 single-fanout buffers, from the hub
to the south SRAM row and back north. Repair had buffered the reset net
of about 1,900 loads as a chain along them. From ``it5`` on, each reset
net of 64 flop resets or more gets a buffer tree before repair (groups
of at most 8, by halving the loads' box), and the worst recovery path of
``it5`` read +0.668 ns in the flow, against +0.141 ns.

3. Hub density, scan order and response registers
=================================================

Runs ``ex1`` to ``ex6`` start from ``it5``. The table gives the same
figures and the target check.

.. list-table:: Hub, scan and response registers at sign-off
   :header-rows: 1

   * - Run
     - Change from ``it5``
     - Setup (ns)
     - Hold (ns)
     - Router overflow
     - Target check
   * - ``ex1``
     - hub density 0.55
     - +0.492
     - +0.062
     - 1,090
     - 14 of 15
   * - ``ex2``
     - hub density 0.60
     - +0.663
     - +0.078
     - 1,924
     - 14 of 15
   * - ``ex3``
     - ``ex1`` with ``host_if``'s scan segment inside its chain
     - +0.169
     - +0.066
     - 992
     - 15 of 15
   * - ``ex4``
     - ``ex3`` with the designed clock structure
     - +0.082
     - +0.077
     - 3,861
     - 15 of 15
   * - ``ex5``
     - ``ex3`` with the response registers in the hub
     - +0.362
     - +0.061
     - 2,350
     - 14 of 15
   * - ``ex6``
     - ``ex5`` with their multiplexers in the hub, stages kept in a band
     - +0.732
     - +0.079
     - 2,317
     - 15 of 15

The hub is kept at 0.55, which gives the lanes their spare room back
with less overflow than 0.60. ``host_if`` sits at the mouth of the
north-west channel, by its AHB-Lite pins about 800 um from the west
edge, so its ``hclk`` flops now form one segment that the chain enters
where its outward run of ``clk`` flops reaches them. Such a chain
changes clock twice, each time through a lockup latch (4 in all in
``ex3``), and both ends stay within 49 um of the west edge.

In every run from ``ex1`` on, the worst setup path at sign-off ran from
the east correlation SRAM's capture registers to the host's response
registers beside ``host_if``, about 2,800 um in one ``clk`` cycle, and
its slack moved between +0.17 and +0.66 ns with the placement. With the
response registers in the hub (``ex5``) the path is halved, and the
response crosses to ``hclk`` from there, within its 7.142 ns bound. The
change costs overflow, and it is kept for the setup margin. The
multiplexers in front of the response registers had stayed beside
``host_if``, so the read data still went to the north-west and back.
In ``ex6`` they join the hub with the registers (1,061 cells), and the
worst setup slack at sign-off is +0.732 ns.

``ex5`` ended one scan segment on a synchronizer's first stage. A band
cut had fallen between the two stages of ``host_bus``'s reset-flag
synchronizer, so that band's ``hclk`` segment was the first stage alone.
From ``ex6`` on, a synchronizer's second stage joins the band of its
first stage (3 moved), and a segment that would end on a first stage
ends on the last flop that belongs to no synchronizer.

The designed clock structure lost to the builder's trees in both pairs
of the merged flow that decided it (``it4`` against ``it3`` by 2 ps,
``ex3`` against ``ex4`` by 87 ps), with two to four times the router's
overflow, so the builder's trees are the default. ``it5`` and ``it6``
went the other way, by 54 ps. The structure stays available through
the flow's ``clock_structure`` setting.

4. Congestion
=============

The router's overflow at the first global route of ``cl1`` is 2,317
tracks (Metal3 1,510, Metal5 621, Metal2 173, Metal4 13) in 1,564
gcells, against 3,227 at ``sc9``, and the detailed route ends with no
violation. The congestion map (``make congestion-map``) shows the
overflow as north-south stripes over the hub between x 2,050 and
2,300 um, 75.6 um apart: the columns of the TopMetal1 straps, whose via
stacks down to the Metal1 rails take Metal2 to Metal5 tracks at every
rail, over the register file's read multiplexers. Run ``ex7`` is
``cl1``'s flow with the straps at twice the pitch (151.2 um for each
net). The router's overflow fell to 861 tracks (Metal3 628) in 644
gcells, and the flow's routed setup slack read +0.600 ns against
+0.705 ns. ``ex7`` ran to the routed layout only; its IR drop and
sign-off were not run, and it is not in the release, whose layout had
been recorded by then. Global route therefore still overflows.

5. Closure run
==============

``cl1`` is ``make signoff`` at commit ``1d7d128`` from a clean
checkout, with the settings of ``ex6``, at 8 threads and with
``--record`` (``-j 10``). It rebuilt the layout of ``ex6`` exactly, and
every step passed, with SIGNOFF PASS. The steps are listed with their
run times.

::

   flow         PASS    316 s
   views        PASS     38 s
   signoff      PASS   3657 s
   targets      PASS     11 s
   outline      PASS      2 s
   scan-sim     PASS      4 s
   reset-x-sim  PASS      1 s

Lines of the sign-off report follow.

::

   PASS  slack        42 of 42 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 370 s
   PASS  drc          3 of 3 items passed, 3651 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures against the signed-off run ``sc9`` are given in the
following table.

.. list-table:: Sign-off figures, sc9 and cl1
   :header-rows: 1

   * - Figure
     - ``sc9``
     - ``cl1``
   * - setup, slow corner (ns)
     - +0.137
     - +0.732
   * - hold, slow / fast corner (ns)
     - +0.371 / +0.135
     - +0.243 / +0.079
   * - shift setup, slow corner (ns)
     - +18.19
     - +16.87
   * - update loop, setup slow / hold fast (ns)
     - +0.496 / +0.201
     - +0.928 / +0.231
   * - mean ``clk`` arrival, slow corner (ns)
     - 2.33
     - 2.49
   * - worst slew (ns, limit 0.6)
     - 0.532
     - 0.565
   * - router overflow at the first global route (tracks)
     - 3,227
     - 2,317
   * - IR drop (%)
     - 0.067
     - 0.079
   * - power, workload (mW)
     - 30.1
     - 29.8
   * - cells: synthesized / placed / routed
     - 53,460 / 72,089 / 82,271
     - 52,704 / 73,382 / 80,461
   * - DRC markers / LVS
     - 0 / clean
     - 0 / clean

Hold falls by design, as Section 2 says. The shift setup slack falls
because the chains that hold ``host_if``'s segment now run out to it
and back, which no limit near 40 ns reaches. The kit's density rules,
run apart on ``cl1``'s GDS with the rest of the decks (``signoff run``
with ``[decks] density`` on, ``--only drc``, 3,480 s), failed M5.j
(Metal5 at 31.99%, minimum 35%) and TM2.c (TopMetal2 at 0%, left to the
chip), and passed every other rule. The fill now covers Metal5 over the
SRAMs, which draw nothing on it, and gives Metal5 40.45% on ``cl1``'s
merged layout (own measurement of the filled GDS, the layer's drawn and
filler shapes merged over the die). The release run checks that fill.
