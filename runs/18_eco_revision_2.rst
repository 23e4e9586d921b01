.. ------------------------------------------------------------------
.. 18_eco_revision_2.rst
.. ECO of revision 2: runs e1 to e4, ec1, dn3, cl7 and rl3
.. ------------------------------------------------------------------

====================
ECO of revision 2
====================

Release 1.2 is revision 2 of the block (specification, Sections 3.5 and
14.1): Q's sign bit is inverted ahead of the front-end port register,
and ``ID`` reads revision 2. It is made as a metal-only ECO with the
placed spare gates on release 1.1's routed database, which make rebuilds
from the release's frozen RTL and scripts (final DEF SHA-256
``4aedcd8e``). This record gives the change, the ECO stage, what failed
on the way, and the sign-off of both configurations. All runs were made
on one machine at 8 threads for the flow.

.. list-table:: Runs of release 1.2
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``e1``
     - ECO stage, first version, working tree
     - not committed
     - routed with no violation; setup +0.285 ns in the flow's timing
   * - ``e2``
     - inputs from buffered copies, Metal5 allowed, working tree
     - not committed
     - setup +0.549 ns in the flow's timing; sign-off electrical check
       failed (slew, 2 pins); first frozen check failed
   * - ``e3``
     - gates placed by one home per piece of logic, working tree
     - not committed
     - slew 0.81 ns on a D net, setup +0.192 ns in the flow's timing
   * - ``e4``
     - gate positions relaxed between the registers they join
     - ``167c935``
     - setup +0.533 ns in the flow's timing, no slew violation
   * - ``ec1``
     - ``make eco-signoff`` with ``--record``, working tree at ``167c935``
     - ``167c935``
     - SIGNOFF PASS (30 passed); 9 of 9 steps
   * - ``dn3``
     - the decks with ``[decks] density`` on, ``--only drc``, on
       ``ec1``'s GDS
     - ``167c935``
     - TM2.c alone among the density rules
   * - ``cl7``
     - ``make signoff`` with ``--record``, clean checkout, both
       configurations
     - ``430ed0c``
     - SIGNOFF PASS for both configurations (29 and 30 passed); 10 of
       10 steps; record unchanged
   * - ``rl3``
     - ``make signoff`` with ``--release``, clean checkout, both
       configurations
     - ``80d62bf``
     - SIGNOFF PASS for both configurations (30 and 31 passed, records
       18 of 18 each); 10 of 10 steps

1. The change as patches
========================

The released RTL, model, bench and case images stay as release 1.1 has
them, and ``rtl/`` is under the lock. ``eco/patches`` holds the change
in four patches (RTL, model, case generator, bench), which
``eco/source.py`` applies with no fuzz to a copy in ``build/eco/source``
before the case generator writes that copy's images. The copy's design
description, with its paths from the repository root and the bench's
case folder as a plusarg, is the ECO configuration's design. A patch
that does not apply stops the build, as a copy of the RTL patch with one
context line changed showed::

   patching file rtl/fe_decim.sv
   Hunk #1 FAILED at 104.
   1 out of 1 hunk FAILED -- saving rejects to file rtl/fe_decim.sv.rej
   source: /tmp/bad_rtl.patch does not apply
   make: *** [eco/eco.mk:42: /tmp/eco_bad/design.json] Error 1

The new front end's samples are the old ones with Q's sign bit inverted,
so the regenerated images keep every expected result of release 1.1 and
change only the stimulus words. The patched bench and images on release
1.1's RTL fail every top-level run: all five on ``ID`` (``ID 47410601,
expected 4741_xx02``), and ``workload``, ``fit`` and ``directed`` on the
correlation sums, for example::

   ERROR at 1170.153 us: tracking sums of ms 0: 32 words differ, first channel 0 word 0:
         got ffe70015ffc5ffd1, expected 028cfe410272fee7
   ERROR at 1170.153 us: ms 0 channel 0: tap 3 (584) above the prompt (474)

The directed unit check of the mixer (``fe_decim_codes_tb``) fails at
each of its 2,129 inputs on release 1.1's RTL and passes on revision 2.

2. The ECO stage
================

The stage (``eco/eco.mk``, with ``LAYOUT_SOURCE=eco``) runs four
sessions on release 1.1's ``final.odb``:

1. ``eco/connect.tcl`` writes the loaded database's DEF and stops unless
   its SHA-256 is release 1.1's. It finds the registers by their RTL
   names and the spares by their prefix and tie nets, places the 13
   gates of ``eco/settings.tcl`` on free spares, moves the spares'
   inputs off their ties, and takes the wires off every net whose pins
   change.
2. ``eco/route.tcl`` reads the connected DEF, turns every other routed
   net into special wiring shape for shape (80,865 nets, 1,477,878
   shapes), and routes the touched nets alone, with no violation in
   4 s.
3. ``eco/splice.py`` puts the touched nets' wiring into the connected
   DEF, so that every other line stays release 1.1's.
4. ``eco/finish.tcl`` reads the final DEF, checks placement and
   antennas (no violation), and writes the database, the netlists and
   the timing reports.

Both refusals were seen once. Pointed at the ECO's own database, the
first session stopped::

   Error: connect.tcl, 29 the start layout build/gnss_acq_eco/final.odb is not release 1.1's
          final layout (DEF SHA-256 b76491a7058c263bdc68b26999cbbfbeeab68c38b16357b92f1b8e6e09aab44d)

and given a list that names a net the DEF lacks, the splice stopped
with ``splice: touched net no_such_net is not in the connected DEF``.

The GDS is streamed from the final DEF as for the release, and
``eco/fill_gds.py`` adds release 1.1's fillers less every filler within
a layer's filler spacing of metal that the ECO added, filling nothing
anew. The spares used are given in the following table
(``eco_spares.tsv``).

.. list-table:: Spares of revision 2 (run ``e4``)
   :header-rows: 1

   * - Gate
     - Spare
     - At (um)
     - Inputs
   * - Q sign inverter
     - ``spare_lane_0_0_inv_2``
     - 123.4, 319.4
     - hold buffer net ``net41394`` on ``fe_data[1]``
   * - ``access_addr[1:0]`` zero
     - ``spare_host_if_4_nor2_2``
     - 777.1, 633.2
     - ``access_addr[0]``, ``[1]``
   * - ``access_addr[3:2]`` zero
     - ``spare_host_if_4_nor2_1``
     - 773.8, 633.2
     - ``access_addr[2]``, a buffered copy of ``[3]``
   * - ``access_addr[5:4]`` zero
     - ``spare_lane_2_1_nor2_1``
     - 655.2, 584.0
     - buffered copies of ``access_addr[4]``, ``[5]``
   * - ``state[2]``, ``state[0]`` zero
     - ``spare_host_if_1_nor2_1``
     - 770.9, 508.4
     - ``state[2]``, a buffered copy of ``state[0]``
   * - ``access_addr[3:0]`` not zero
     - ``spare_host_if_4_nand2_2``
     - 770.4, 633.2
     - the two NOR2 above
   * - upper bits not zero
     - ``spare_host_if_4_nand2_1``
     - 767.0, 633.2
     - the two NOR2 above
   * - offset zero, state ends zero
     - ``spare_host_if_1_nor2_2``
     - 773.8, 504.6
     - the two NAND2 above
   * - ID read, low
     - ``spare_hub_7_nand2_1``
     - 975.8, 606.7
     - the NOR2 above, ``state[1]``
   * - ID read
     - ``spare_hub_7_inv_1``
     - 976.8, 610.5
     - the NAND2 above
   * - ``ID`` bit 0 cleared
     - ``spare_hub_7_mux2_1``
     - 992.4, 610.5
     - old D net of ``response_data[0]``, its tie, ID read
   * - ``ID`` bit 1 old value, low
     - ``spare_hub_7_inv_2``
     - 980.6, 610.5
     - old D net of ``response_data[1]``
   * - ``ID`` bit 1 set
     - ``spare_hub_7_nand2_2``
     - 982.6, 606.7
     - the inverter above, ID read low

The change touches 38 nets: 13 new nets, 12 nets that gain or lose a
pin (five register outputs and four buffered copies that the decode
reads, and the three old D nets), the tie net that keeps the MUX2's
second input low, and the 12 tie nets of spares whose inputs all left
them. The first 26 are routed again; the 12 tie nets keep their tie
cell and lose their wire. The frozen check counts the same 38
(``nets_rerouted``), which is the goal of the ECO configuration. The
new wires are 5,551 um long (Metal2 457, Metal3 2,570, Metal4 1,225,
Metal5 1,299) with 294 vias, and 414 fillers gave way to them (Metal2
84, Metal3 158, Metal4 143, Metal5 29; ``eco_fill.rpt``).

3. Runs e1 to e4 and the first frozen check
===========================================

``e1`` placed each gate on the spare of least summed distance to what
it joins, read the registers' Q nets directly, and routed on Metal2 to
Metal4. It routed without violation, but the flow's timing fell from
+0.571 ns (release 1.1, same extraction) to +0.285 ns at
``response_data[26]``. The path started at ``access_addr[4]``, whose
``sg13g2_sdfrbpq_1`` output now also drove 220 um to a spare: its slew
rose to 0.354 ns and its delay by 0.18 ns, and the rest of the path lost
as much again. In ``e2`` each input reads the nearest copy of its
register behind plain buffers, and the routes may use Metal5, as the
release's do. The flow's setup came back to +0.549 ns.

The sign-off command on ``e2`` passed equivalence (``equiv``, ``rtl``),
structure, crossings, slack and the layout checks, and failed two
things. The electrical check found two pins over the slew limit::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_host_if_5_nand2_1/A 0.643 ns (at most 0.6),
        spare_host_if_4_nor2_2/Y 0.6413 ns (at most 0.6)

The least-distance choice had put the two halves of the address decode
350 um apart, so a NOR2 drove the wire between them. And the first
frozen check, with ``layers`` naming the layers that the ECO touches,
failed nine layer items (Metal1 to Metal5, Via1 to Via4): the command
holds each layer named there to its start. The list now names the
layers that must not change (TopVia1, TopMetal1, TopVia2, TopMetal2).
The same run counted 12 cells removed, though placement and base layers
were unchanged: the ties of fully used spares had been left without a
net, and the netlist that the check reads drops such a cell. The ties
now keep their net, with no load and no wire, which the structure check
accepts.

``e3`` placed each piece of connected logic around one home, the median
of the registers it joins. The output gates then stood 200 um from the
response registers, and the old D net's ``sg13g2_nand2_1`` drove the
distance: slew 0.81 ns and setup +0.192 ns in the flow's report. ``e4``
gives each gate its own position, the median of the registers and
drivers it joins and of the gates that share a new net with it, found
by 20 rounds of relaxation, and then the nearest free spare. The decode
sits by the host registers, the output gates by the response registers,
and the flow's report has no slew violation and a setup of +0.533 ns.

4. Run ec1: sign-off of the ECO
===============================

``ec1`` is ``make eco-signoff`` (``THREADS=8``, ``SIGNOFF_THREADS=6``,
with ``--record``) in the working tree at ``167c935``, whose ECO stage
is ``e4``; only documents differed from the commit. It ran the steps of
``make signoff`` on the ECO: the ECO's layout and GDS, the views, the
sign-off command on ``signoff/gnss_acq_eco.toml``, and the project's own
scripts on the ECO's netlist and GDS. Every step passed, and the
verdict was SIGNOFF PASS.

::

   flow         PASS     20 s
   views        PASS     39 s
   signoff      PASS   4382 s
   targets      PASS     10 s
   current      PASS      2 s
   fill-timing  PASS     50 s
   outline      PASS      2 s
   scan-sim     PASS      5 s
   reset-x-sim  PASS      1 s

Lines of the sign-off report follow.

::

   PASS  bench        9 of 9 items passed, 177 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       11 of 11 items passed, 334 s
   PASS  slack        42 of 42 items passed, 284 s
   PASS  electrical   19 of 19 items passed, 278 s
   PASS  gatesim      10 of 10 items passed, 780 s
   PASS  mutants      2 of 2 items passed, 2229 s
   PASS  drc          3 of 3 items passed, 4374 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnss_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check printed nothing for the used spares, so the
configuration's ``[frozen]`` table has no ``except`` entry. It found no
change of ports, pins, pin order, outline,
placement, base layers or clock tree, nothing on TopVia1, TopMetal1,
TopVia2 or TopMetal2, and counted 0 cells added, removed, moved or
resized and 38 nets rerouted. Equivalence with the resynthesized patched
RTL (52,739 cells) and with the patched RTL passed register by register.
The bench passed on the patched RTL, and on the synthesized and the
final netlist from three random starts and all ones. Coverage was 99.1%
of lines and 98.3% of branches, and the mutant check caught 90% of 30
and 85% of 20; the survivors are release 1.1's six (4, 17, 30, 90, 91,
97), and mutant 99 was judged equivalent. ``make fill-timing`` gave a
worst setup of +0.175 ns with grounded fill and a largest change of
0.498 ns, at release 1.1's endpoint ``u_sample_ring.complete_ms[25]``;
``make loop-slack-routed`` on the run's parasitics read the update loop
at setup +0.904 ns (slow) and hold +0.220 ns (fast), as in release 1.1.
The scan shift simulation passed through all eight chains of the ECO's
netlist, and the four-state run found no output unknown after reset on
the patched RTL and the ECO's netlist. The final DEF has the SHA-256
``75468d7d``.

5. Run dn3: density
===================

``dn3`` is the sign-off command with ``[decks] density`` set to true in
a copy of the shared settings outside the repository, ``--only drc``,
on ``ec1``'s GDS and DEF (8,371 s at ``-j 2``). It flagged TM2.c alone,
the global TopMetal2 density, which the block leaves to the chip, and
no window of any layer::

   FAIL  drc          3 of 4 items passed, 8371 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.92, 470.61) in gnss_acq

The global densities moved by at most 0.04 points from release 1.1's
(run ``dn2``): Metal2 46.47% (46.49%), Metal3 40.10% (40.12%), Metal4
47.02% (47.06%), Metal5 44.01% (44.02%), the rest unchanged
(integration notes, Section 9).

6. Run cl7: sign-off of both configurations from a clean checkout
=================================================================

``cl7`` is ``make signoff`` (``THREADS=8``, ``SIGNOFF_THREADS=4``, with
``--record``) from a clean checkout of ``430ed0c``, whose ECO stage is
that of ``ec1``. It built release 1.1 from its sources and signed it
off, then applied the patches to a fresh copy, ran the ECO stage on the
release layout it had just built and signed off the ECO. Every step of
both passed, ten in all:

::

   flow         PASS    316 s
   views        PASS     44 s
   signoff      PASS   4167 s
   targets      PASS     11 s
   current      PASS      2 s
   fill-timing  PASS     48 s
   outline      PASS      2 s
   scan-sim     PASS      4 s
   reset-x-sim  PASS      1 s
   eco          PASS   4110 s
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: 10 passed, 0 failed

The ECO's own steps, in its make, were:

::

   flow         PASS    155 s
   views        PASS     41 s
   signoff      PASS   3835 s
   targets      PASS     11 s
   current      PASS      2 s
   fill-timing  PASS     55 s
   outline      PASS      2 s
   scan-sim     PASS      4 s
   reset-x-sim  PASS      2 s
   SIGNOFF PASS gnss_acq_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release layout's final DEF was release 1.1's byte for byte
(``4aedcd8e``), and the ECO's that of ``ec1`` (``75468d7d``). Both
configurations wrote the record that the repository holds, unchanged:
release 1.1's rows as in run ``cl5`` and the ECO's as in ``ec1``. The
GDS files differ from ``ec1``'s in their bytes, which were not compared
further; the sign-off command's DRC and LVS checks matched each GDS to
its DEF.

7. Run rl3: the release run
===========================

``rl3`` is ``make signoff`` (``THREADS=8``, ``SIGNOFF_THREADS=6``, with
``--release``) from a clean checkout of the release commit ``80d62bf``,
which differs from ``430ed0c`` in documents and the record. Every step
of both configurations passed, and both final DEFs were rebuilt byte
for byte (``4aedcd8e`` and ``75468d7d``).

::

   flow         PASS    302 s
   views        PASS     48 s
   signoff      PASS   1222 s
   targets      PASS     12 s
   current      PASS      2 s
   fill-timing  PASS     53 s
   outline      PASS      2 s
   scan-sim     PASS      5 s
   reset-x-sim  PASS      1 s
   eco          PASS   1598 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: 10 passed, 0 failed

8. Figures against release 1.1
==============================

The figures of the ECO beside release 1.1's are given in the following
table. Slacks are the worst of the sign-off command's timing tables for
each mode and corner.

.. list-table:: Sign-off figures, release 1.1 and the ECO
   :header-rows: 1

   * - Figure
     - ``cl5`` (1.1)
     - ``ec1`` (1.2)
   * - setup, func, slow / typical / fast corner (ns)
     - +0.588 / +2.565 / +3.079
     - +0.528 / +2.565 / +3.079
   * - hold, func, slow / typical / fast corner (ns)
     - +0.210 / +0.120 / +0.066
     - +0.210 / +0.120 / +0.066
   * - setup / hold, shift, slow corner (ns)
     - +17.23 / +0.210
     - +17.23 / +0.210
   * - update loop, setup slow / hold fast (ns)
     - +0.904 / +0.220
     - +0.904 / +0.220
   * - worst slew, slow corner (ns, limit 0.6)
     - 0.529
     - 0.529
   * - clock slew, typical corner (ps, limit 150)
     - 115.4
     - 115.4
   * - static IR drop, VDD (%)
     - 0.24
     - 0.24
   * - power, workload, typical corner (mW)
     - 30.2
     - 30.2
   * - worst setup with grounded fill (ns) / largest change (ns)
     - +0.175 / 0.498
     - +0.175 / 0.498
   * - DRC markers, extra rules on / LVS
     - 0 / clean
     - 0 / clean
   * - density rules apart
     - TM2.c alone (``dn2``)
     - TM2.c alone (``dn3``)
   * - wire length (um)
     - 8,286,630
     - 8,288,508
   * - synthesized cells
     - 52,704
     - 52,739 (patched RTL)

Only setup at the slow corner moves. Its worst endpoint is now
``u_host_if.u_host_regs.response_data[26]``, from ``access_addr[0]``,
whose output net ``_0036_`` is a touched net: the ECO's NOR2 adds its
pin and the net was routed again with it, and the path's slack falls
from +0.663 ns to +0.528 ns. Release 1.1's worst endpoint,
``u_dump_path.held_value[4]``, keeps its +0.588 ns. The paths through
the spares themselves have ample slack: ``fe_data[1]`` to ``data_q[1]``
+2.612 ns setup and +0.298 ns hold, the ID bits +0.815 ns and +1.315 ns
(the flow's extraction, ``eco_paths.rpt``). The hold, shift, loop, slew,
clock, drop and power figures do not move at the precision shown, since
the touched nets carry no clock, scan or update-loop path and add 1,878
um of wire to 8.29 m. The synthesized netlist of the patched RTL has 35
more cells than release 1.1's, for the inverter and the ID constants;
the layout's netlist has the same cells as release 1.1's.

9. Not checked
==============

- The ECO's own timing report lists the paths through the spares only,
  so the other paths from the tapped registers show in the full
  report and in sign-off alone.
- The front end's output is taken as stated (design review, case E1);
  no measurement of the new front end was available.
- The eight-lane bench was run on the patched copy once by hand and is
  not part of CI for the ECO.
- Freed room where the touched nets' old wires lay is not filled again.
