.. ------------------------------------------------------------------
.. 11_parasitic_correlation.rst
.. Run rc1: parasitics of each corner in the flow
.. ------------------------------------------------------------------

===============================================
Run rc1: parasitics of each corner in the flow
===============================================

The flow read about 12% less wire capacitance than sign-off at the slow
corner, so it carried a routed setup margin of 0.5 ns, a routed hold
margin of 0.15 ns and a routed slew limit of 0.52 ns (record *Runs sc1 to
sc9: scan chains, slew and setup at sign-off*, Section 3). This run gave
the routed steps sign-off's parasitics of each corner and set the margins
from what remained. ``rc1`` ran the flow to GDS (``make THREADS=4 gds``)
at commit ``0a07ac1`` in its own build folder, then the sign-off command
with ``--only slack,electrical,clocks`` on the result. The layout before
the change is that of ``sc9``, with the parasitics of its full sign-off
run.

1. Cause
========

Sign-off extracts once with the kit's rules, which hold one model, and
with the via resistance of the technology LEF (Cont 22, Via1 to Via4 20,
TopVia1 4, TopVia2 2.2 ohm). Each corner's SPEF is that extraction with
its capacitance unit set to 1.12 pF at the slow corner, 1 at the typical
and 0.88 at the fast one. The flow used the same rules and, after its via
resistance step, the same via values (read back from the database: equal
for all seven cut layers), but gave one extraction at a capacitance unit
of 1 to every scene.

The router's extraction takes no corner (its corner options have no
effect), and the timer gets a corner's own parasitics only from a SPEF
file. The clock-tree repair and the routed repair extract by themselves
and hand the result to every scene, which replaces whatever SPEF was read
before: after the SPEF of each corner was read, one extraction put the
slow-corner setup slack back from +0.112 to +0.569 ns.

2. Change
=========

After the detailed route, and in the finish stage, the flow extracts
once, writes the SPEF, makes the copy of each corner with sign-off's
capacitance unit and reads it into the functional and shift scenes of
that corner. The clock-tree repair and the routed repair are given the
kit's rules with every capacitance table scaled by 1.12 (resistance tables
kept), written into the build folder. On the layout of ``sc9`` these rules
gave the same slow-corner slacks as the slow SPEF (+0.112 ns setup,
+0.377 ns hold) and a fast-corner hold slack of +0.135 ns against +0.138 ns
with the fast SPEF.

Two steps still cannot take parasitics by corner, and stand-ins serve:

- The clock-tree repair and the routed repair time every scene with the
  slow corner's capacitance, so fast-corner setup and hold are read with
  1.12 in place of 0.88.
- The repairs on global routes work on estimates, which carry no corner.

3. Correlation
==============

``make slack-correlation`` times the final layout in the router twice,
on the flow's parasitics and on the SPEF files of a sign-off run, and
compares each of the 100 worst setup and hold endpoints of every scene
(chosen on sign-off's parasitics) and the 100 pins nearest the slew limit
at the slow corner. Both timings use the flow's constraints, in which
``scan_en`` is left free. The router's timing with sign-off's SPEF gave
the worst figures of sign-off's own report within 0.002 ns: +0.1409
against +0.1423 ns setup at the slow corner, +0.0703 against +0.0702 ns
hold at the fast corner, 0.5609 against 0.5609 ns slew (``rc1``).

The differences, flow less sign-off, are given in the following table.
``sc9`` with one extraction is the flow before the change (script run
with ``RC_VIEW=single``), ``sc9`` with corner parasitics is the same
layout timed as the flow now does, and ``rc1`` is the new layout.

==================  ====================  ====================  ====================
Check, scene        sc9, one extraction   sc9, corner           rc1, corner
                    mean / sd / max       mean / sd / max       mean / sd / max
==================  ====================  ====================  ====================
setup, func slow    +0.232 0.110 +0.433   -0.045 0.028 +0.013   -0.043 0.026 +0.013
setup, shift slow   +0.303 0.010 +0.325   -0.100 0.005 -0.085   -0.095 0.014 -0.002
setup, func fast    -0.066 0.052 -0.005   -0.007 0.013 +0.014   -0.007 0.012 +0.014
hold, func slow     -0.001 0.009 +0.016   +0.005 0.006 +0.025   +0.009 0.007 +0.022
hold, func fast     +0.008 0.007 +0.028   +0.002 0.002 +0.010   +0.002 0.002 +0.007
slew, slow (min)    -0.047 0.007 -0.067   -0.002 0.005 -0.015   -0.003 0.005 -0.015
==================  ====================  ====================  ====================

Values are in ns over 100 endpoints each. The last value of each column
is the largest difference in the flow's favour, for slew the most
negative, where the flow reads less. The shift scenes at hold equal the functional ones, because the
flow's constraints time the same paths in both.

The largest differences and their causes:

- Before, setup at the slow corner, +0.433 ns at
  ``u_dump_path.gen_ram[0].wdata_q[32]``: the dump path from the lanes to
  ``corr_ram0`` runs through long wires, which carry 12% more capacitance
  at sign-off.
- Before, slew, 0.067 ns less at ``load_slew39928/A`` (0.450 against
  0.518 ns): a long wire, for the same reason.
- Before, hold at the fast corner, +0.028 ns at an SRAM data input
  (``u_sample_ring.u_sample_ram3.u_macro/A_DIN[56]``): sign-off's 12% less
  capacitance makes the data path faster.
- After, setup at the slow corner, 0.103 ns worse in the flow at
  ``u_fll.fll_wdata[56]``: on the path from ``u_fll.sum_index[0]``
  (+0.4627 ns in the flow, +0.5772 ns at sign-off) the data arrive
  0.112 ns later over 34 stages, about 3 ps a stage. The flow's
  extraction gives the short nets about 3% more capacitance than
  sign-off's; over the nets of ``sc9`` it gave 1% more in all.
- After, the reset tree (shift, recovery at ``u_sample_ring`` registers)
  reads 0.10 ns worse in the flow over a chain of 50 buffers, for the same
  reason.
- After, hold at the fast corner, 0.007 ns better in the flow at
  ``u_dump_path.u_corr_ram0.u_macro/A_DIN[53]``, and slew 0.015 ns less
  at ``load_slew39915/A``. These are the residuals that the margins cover.

4. Margins
==========

The margins were set from the ``sc9`` corner column before the build and
held on ``rc1``; their derivation is in the specification, Section 12.5.
Setup and hold margins went to 0.05 ns, and the slew limit on extracted
wires to 0.57 ns. The slew limit of the global-route repairs (0.52 ns)
and the repair slew margin (35%) were kept. On the estimates of a new
global route of ``rc1`` (``make slack-correlation RC_VIEW=estimate``)
the flow read slew at the 100 pins 0.179 ns below sign-off on average
and 0.286 ns below at worst (0.275 against 0.561 ns at
``load_slew40106/A``), and setup up to 1.69 ns better, so those repairs
still need both. The estimates take the via resistance of the
platform's wire settings, a tenth of the LEF's, and no corner.

5. Figures
==========

The figures before and after are given in the following table. Sign-off
figures are from the full run of ``sc9`` and from ``build/so_rc`` for
``rc1``.

==============================================  ==========  ==========
Figure                                          sc9         rc1
==============================================  ==========  ==========
flow setup slack after routed repair (ns)       +0.569      +0.121
flow hold slack, fast corner (ns)               +0.146      +0.073
sign-off setup slack, func, slow (ns)           +0.137      +0.142
sign-off hold slack, func, slow (ns)            +0.371      +0.234
sign-off hold slack, func, fast (ns)            +0.135      +0.070
sign-off setup slack, shift, slow (ns)          +18.19      +18.71
sign-off worst slew, slow corner (ns)           0.532       0.561
sign-off clock slew, typical corner (ps)        67.9        69.0
cells after routing, without fill               82,271      78,358
hold delay cells (``sg13g2_dlygate4sd3_1``)     1,979       788
cell and SRAM area (um2)                        2,091,308   2,053,528
long-wire buffers                               1           0
route stage run time (s)                        74          112
==============================================  ==========  ==========

The flow's slacks of ``sc9`` are on one extraction, those of ``rc1`` on
the parasitics of each corner. A second build after the comments of the
settings were changed gave a routed and a final DEF equal byte for byte
to those of ``rc1``. The sign-off report of ``rc1``:

::

   PASS  electrical   19 of 19 items passed, 123 s
           note: 384 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        42 of 42 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 234 s
   figures: period_ns=7.142 setup_slack_ns=0.14232 hold_slack_ns=0.070169

On ``rc1`` the target check passed 15 of 15 items, and the update loop
reported alone (``make loop-slack-routed`` with the parasitics of
``build/so_rc``) has +0.497 ns of setup slack at the slow corner and
+0.201 ns of hold slack at the fast corner (+0.496 and +0.201 ns on
``sc9``).

6. Checks of the correlation script
===================================

The script was seen to fail on bad inputs, each with exit code 1 (2 from
make): a missing layout, a missing sign-off parasitics folder (``make
slack-correlation CORRELATION_SPEF=build/so_missing/parasitics``), a
slow-corner SPEF with one net of two loads taken out (the driver is
named), a missing table, a table with one flow slack replaced by
``none`` (an endpoint that the flow did not time), and a table without
its hold rows (an empty list). Sign-off's files leave 8 drivers without
parasitics, the unread inputs ``hburst``, ``hprot`` and ``htrans[0]``,
which drive no load.

7. Not checked
==============

Only the sign-off command's slack, electrical and clock checks, the
target check and the update-loop report ran on ``rc1``. The full
sign-off (DRC, LVS, gate simulation, mutants and the rest) was not run. The typical corner has no scene in the flow and was
not correlated. The estimates were correlated on a new global route of
the final layout, not on the global route that the flow repaired.
The routed repair prices most nets roughly (selective extraction) and
read a hold slack of +0.089 ns where the corner parasitics read +0.073 ns
at the fast corner. The hand-off views keep their own capacitance spread,
which equals the one used here.
