.. ------------------------------------------------------------------
.. 13_metal_density.rst
.. Run fd1: metal density and fill of the block
.. ------------------------------------------------------------------

=============================================
Run fd1: metal density and fill of the block
=============================================

Run ``fd1`` is the routed block of ``sc9`` (record *Run sc9: full
sign-off of the routed block*) with the block's own fill. Only the GDS
stage ran again: ``make gds`` streamed the unchanged final DEF to
``merged.gds`` and ``scripts/fill_gds.py`` filled it into
``final.gds``, at 3 threads in ``build/gnss_acq``. The routed database,
its timing and its cells are those of ``sc9``, so the row of ``fd1`` in
``runs.csv`` holds no figure of its own.

1. Density without fill
=======================

The sign-off run of ``sc9`` had not checked density, because the block
drew no fill. The kit's density deck (``run_drc.py --density_only``,
3 threads) on the unfilled GDS, over the block's outline, found the
block under the global minimum on Activ, Metal1 to Metal5, TopMetal1
and TopMetal2. Every one of the 18 windows of 800 x 800 um on Metal2
and Metal4, and 16 and 14 of them on Metal3 and Metal5, fell under the
window minimum of 25% (lowest 8.83% on Metal2):

::

   Activ      Density % = 34.06%  [Min = 35.00%,  Max = 55.00%]
   Metal2     Density % = 12.58%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.64%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M5.j', 'AFil.g', 'TM2.c', 'M1.j', 'M2.j',
     'M5Fil.h', 'M3Fil.h', 'M3.j', 'TM1.c', 'M4Fil.h', 'M4.j', 'M2Fil.h'}

Rows of cells fill the core around the SRAMs, and filler cells take
35% of the die, so Activ fill can only go into the core margins and the
SRAM halos, where no cell stands.

2. Fill
=======

The fill step cuts the free area of each layer into fillers on a grid
of 5.6 um (12 um on TopMetal1, 6 um on Activ), in tiles of about
400 um. The free area is the die less the layer's drawn shapes and
pins, the SRAM outlines and, for Activ, every cell outline, each grown
by its rule's spacing, and it is opened by half the least filler width.
A second grid, offset by half a pitch, takes up what the first grid's
cuts leave. Each layer runs in a process of its own, and the whole
step takes 92 s at 3 threads.

The first fill broke the extra rules' filler width and space rules
5,393 times (M2Fil.a1 2,000, M2Fil.b 1,766, fewer on the other layers),
in run ``build/so_density_try1``. The opening had kept stepped fillers
only 0.71 um wide on the diagonal, and had split narrow free strips into
pieces 0.1 um apart. The fill now drops every filler that fails its
width or space, measured as the decks do, which cost 0.9% of the die
on Metal2 and less elsewhere. That sign-off run was stopped, and the
run below is on the corrected fill.

3. Result
=========

The densities before and after fill are given in the following table,
in percent, the global figure first and the lowest window after the
slash. The unfilled figures come from the kit's density deck on
``merged.gds``, the filled ones from the sign-off run's density deck on
``final.gds``. That deck reports a window only when it breaks a limit,
so a window figure is given only where the unfilled layer broke one.

===========  ==============  ==============  ==============  ==========
Layer        Minimum         Maximum         Without fill    With fill
===========  ==============  ==============  ==============  ==========
Activ        35 / 25         55 / 65         34.06           37.81
GatPoly      15              none            21.92           21.92
Metal1       35 / 25         60 / 75         28.27           49.07
Metal2       35 / 25         60 / 75         12.58 / 8.83    45.97
Metal3       35 / 25         60 / 75         20.70 / 17.62   40.52
Metal4       35 / 25         60 / 75         14.87 / 10.82   51.11
Metal5       35 / 25         60 / 75         19.37 / 15.32   35.40
TopMetal1    25              70              5.64            31.53
TopMetal2    25              70              0.00            0.00
===========  ==============  ==============  ==============  ==========

With fill the density deck reported TM2.c alone, and no window outside
its limits:

::

   Metal5     Density % = 35.40%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The sign-off command then ran DRC on the filled GDS with the density
rules on and the extra rules as configured (``signoff run ... --only
drc -j 3 --out build/so_density``, 3298 s). The GDS still matched the
database, and of the 862 rules of the main and extra decks none found a
marker, the filler rules included. The check fails on TM2.c alone:

::

   FAIL  drc          3 of 4 items passed, 3298 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1885.92, 470.61) in gnss_acq
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

4. Open items and checks not run
================================

TopMetal2 is left to the chip, so the sign-off DRC of the block alone
fails TM2.c with density on, and the block is not signed off with this
configuration. Metal5 passes its minimum by 0.4% only. The lowest window
of each layer with fill was not measured, since the deck writes no
figure for a window within its limits. The sign-off timing was not run
again: its parasitics come from the routed database, which holds no
fill, so the fillers' coupling to the wires is not in any slack.

LVS on the filled GDS (``--only lvs -j 2 --out build/so_lvs``) passed,
so no filler joins two nets or opens one:

::

   PASS  lvs          10 of 10 items passed, 484 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)

