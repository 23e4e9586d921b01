.. ------------------------------------------------------------------
.. 09_full_signoff.rst
.. Run sc9: full sign-off of the routed block
.. ------------------------------------------------------------------

============================================
Run sc9: full sign-off of the routed block
============================================

``make signoff`` ran at commit ``f492bc0`` in ``build/gnss_acq``, with
the layout of ``sc9`` (record *Runs sc1 to sc9: scan chains, slew and
setup at sign-off*), which it rebuilt from the committed files and found
unchanged. It ran the flow to GDS, the hand-off views, the sign-off
command in full with ``--record`` (``-j 10``, output in
``build/signoff/full``), the target check, the outline script and both
simulations. The flow ran at 8 threads, as for every run of that record.

1. Result
=========

Every step passed, and the sign-off command's verdict was SIGNOFF PASS.
The steps of ``make signoff`` are listed with their run times.

::

   flow         PASS     82 s
   views        PASS     22 s
   signoff      PASS   3699 s
   targets      PASS     11 s
   outline      PASS      2 s
   scan-sim     PASS      4 s
   reset-x-sim  PASS      1 s

Lines of the sign-off report follow, with some of its notes.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  bench        8 of 8 items passed, 61 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  crossings    7 of 7 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  macros       7 of 7 items passed, 144 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  corners      12 of 12 items passed, 158 s
   PASS  slack        42 of 42 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  exceptions   3 of 3 items passed, 260 s
   PASS  constrained  19 of 19 items passed, 260 s
   PASS  clocks       16 of 16 items passed, 260 s
   PASS  sdc          21 of 21 items passed, 263 s
   PASS  rtl          6 of 6 items passed, 299 s
   PASS  gatesim      8 of 8 items passed, 377 s
   PASS  power        4 of 4 items passed, 483 s
   PASS  routing      6 of 6 items passed, 520 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  ir           2 of 2 items passed, 605 s
   PASS  lvs          10 of 10 items passed, 638 s
   PASS  mutants      2 of 2 items passed, 775 s
   PASS  drc          3 of 3 items passed, 3692 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gnss_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran the kit's main deck and its extra rules (862 rules) and
found no marker. The main figures of the report are given in the
following table.

==============================================  ==================
Figure                                          Value
==============================================  ==================
setup slack, func, slow corner (ns)             +0.137
hold slack, func, slow corner (ns)              +0.371
hold slack, func, fast corner (ns)              +0.135
setup slack, shift, slow corner (ns)            +18.19
hold slack, shift, fast corner (ns)             +0.135
worst slew, slow corner (ns)                    0.532 (limit 0.6)
clock slew, typical corner (ps)                 67.9 (limit 150)
port-register skew, clk, slow corner (ns)       0.140 (limit 0.5)
synthesized cells                               53,460
cells after routing, without fill               82,271
registers                                       13,348
die (um)                                        3771.84 x 941.22
utilization after routing (%)                   60.7
wire length (m)                                 7.77
router violations, DRC markers                  0, 0
power, workload run, typical corner (mW)        30.06
static IR drop, VDD and VSS (%)                 0.066, 0.067
mutants caught, all and control (%)             90, 85
coverage, lines and branches (%)                99.1, 98.3
bench pass cycles, dump cycles                  2,058, 15
host read cost per pass (hclk cycles)           256
==============================================  ==================

The update loop, reported alone by ``make loop-slack-routed`` on this
layout with the sign-off run's parasitics of each corner, has +0.496 ns
of setup slack at the slow corner and +0.201 ns of hold slack at the
fast corner (+0.638 ns hold slow, +4.358 ns setup fast). The target
check passed 15 of 15 items (starting utilization 52.1%, aspect ratio
4.007, chains of 1,668 and 1,669 flops ending at most 275 um from the
west edge), and the scan shift passed all eight chains of the final
netlist.

A second ``make signoff`` at commit ``755397b``, after changes to the
views script, the update-loop report and the documents only, ran without
``--record``. It rebuilt the same layout, and the sign-off command gave
SIGNOFF PASS again, with the record check among the 30 that passed:

::

   PASS  drc          3 of 3 items passed, 3574 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gnss_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main figures equal those of the first run.

2. Compared with the first sign-off
===================================

The changes since the record *Run gnss_acq: first sign-off of the routed
block* are given in the record of the runs sc1 to sc9 and the commits
between. The figures of both full runs are compared below.

======================  ===============  ===============
Figure                  d73af03          f492bc0
======================  ===============  ===============
verdict                 SIGNOFF FAIL     SIGNOFF PASS
setup slack (ns)        +0.253           +0.137
hold slack, fast (ns)   +0.129           +0.135
slew pins over limit    17               0
clock slew (ps)         154.7            67.9
scan chains             not stitched     8, 2 lockups
mutants, all (%)        70               90
DRC                     not finished     0 markers
======================  ===============  ===============

3. Not checked
==============

The sign-off command did not check metal density, since the block draws
no metal fill; the integration notes leave fill to the chip. The
typical corner has no hand-off view, because the flow loads the slow
and fast libraries only. The clock trees are the tree builder's
within the flow's bounds (clusters of eight, a skew bound of 0.35 ns,
gates at their registers); no trunk to the hub is drawn by hand. The scan shift simulation has no delays, so
the shift timing rests on the sign-off command's shift mode. The
mutants that survive are listed in the README with the reason that no
port shows them.
