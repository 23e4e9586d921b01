.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the macro into the chip
.. ------------------------------------------------------------------

=====================================================================
gnss_acq integration notes
=====================================================================

1. Views
========

The block is delivered as a hard macro. The views are built by
``make views`` from the final routed database and are listed in the
following table.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``build/gnss_acq/final.gds``
     - GDS of the block, SRAMs and cells included (``make gds``)
   * - abstract
     - ``build/gnss_acq/views/gnss_acq.lef``
     - outline, pins, obstructions on Metal1 to TopMetal1
   * - timing, slow
     - ``build/gnss_acq/views/gnss_acq_slow.lib``
     - 1.08 V, 125 C, from a session with the slow corner alone
   * - timing, fast
     - ``build/gnss_acq/views/gnss_acq_fast.lib``
     - 1.32 V, -40 C, from a session with the fast corner alone
   * - netlist
     - ``build/gnss_acq/views/gnss_acq.v``, ``gnss_acq_pg.v``
     - the sign-off netlist with scan, without and with supply pins
   * - parasitics
     - ``build/gnss_acq/views/gnss_acq_slow.spef``, ``gnss_acq_fast.spef``
     - extracted from the final layout, one file for each corner
   * - constraints
     - ``build/gnss_acq/views/gnss_acq_func.sdc``, ``gnss_acq_shift.sdc``
     - the block's constraints by mode as the timer reads them; the
       sources are ``constraints/func.sdc`` and ``constraints/shift.sdc``

Each timing view is written in a session of its own, because with
several corners loaded the fast view would take the slow corner's
clock-to-output and hide hold misses at the chip level. The views are
written from constraints without the port driving cells.

2. Placement in the chip
========================

The block is a 4:1 strip, long edges north and south, meant to sit
between the front end's digital logic (south) and the processor
subsystem (north). The front-end, temperature and trim pins are on the
south edge, AHB-Lite and ``irq`` on the north edge, and clocks, resets
and scan on the west edge. The pin order along each edge follows the
bus order of the interface specification.

TopMetal2 is free over the whole block for the chip's own routing and
power. The block's supply pins are its TopMetal1 straps, ``VDD`` and
``VSS``, which the chip joins from TopMetal2 with vias along their
length. No signal of the block uses a layer above Metal5. The block draws no
metal or active fill, so the chip's fill must bring its area to the
kit's density rules.

3. Clocks and resets
====================

``clk`` and ``hclk`` each enter on one west pin and drive the block's
own trees. The chip must deliver ``clk`` at 140 MHz and ``hclk`` at
50 MHz, asynchronous to each other, and in scan shift both at 25 MHz
from one source. The clock latency inside the block, from pin to
register, is given by the timing views.

``rst_n`` may be asserted at any time. It is released inside the block
by a two-flop synchronizer. ``hresetn`` must be released synchronously
to ``hclk``, as AHB-Lite requires, and is used without a synchronizer.
``scan_mode`` must change only while ``rst_n`` is low, because it
selects the reset source ahead of the reset synchronizer.

4. Port timing
==============

The block's port budgets are those of the specification's sign-off
limits: 2.5 ns outside the block for the front-end, temperature and
trim ports on ``clk``, and 9 ns outside for AHB-Lite and ``irq`` on
``hclk``, both counted from the mean clock arrival at the block's
registers. Every input is registered at its port, and every output
comes from a register, so the chip sees one register and a buffer
behind each pin. The timing views give the figures at each corner.

5. Power
========

The static IR-drop limit inside the block is 3% per rail, this
block's share of the chip's budget, measured from the TopMetal1 pins.
The chip's own grid down to those pins must stay within the rest of
the chip's budget, because the two drops add.

6. Test
=======

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,668
or 1,669 flops each. In ``scan_mode`` the compute reset comes straight
from ``rst_n``. A chain that passes from ``hclk`` flops to ``clk`` flops
does so through a lockup latch. The flow writes the chain order into
``build/gnss_acq/scan_chains.tsv``, one row for each flop or latch from
``scan_in`` to ``scan_out``, which is the input for pattern generation.
``make scan-sim`` shifts patterns through every chain of the final
netlist.

7. Changes after RTL freeze
===========================

The RTL and the outline were frozen at the commits that the
specification's Section 14 names. A later change is made as an ECO: a
script on the frozen design's routed database, with any RTL or test
change as a patch that the build applies to a copy, so that ``make``
still rebuilds the frozen database from the committed files. Each ECO
has its own sign-off configuration with the same limits.

8. Metal density and fill
=========================

The block carries its own fill on Activ, Metal1 to Metal5 and
TopMetal1. The GDS stage (``make gds``) streams the routed block to
``merged.gds`` and then adds the kit's filler shapes (datatype 22) to
its top cell, which gives ``final.gds`` (``scripts/fill_gds.py``). The
free area of each layer is cut into fillers on a fixed grid, at most
5 um square (8 um on TopMetal1). Each filler keeps the rules' spacing
from the drawn shapes and pins of its layer, 0.42 um on Metal1 to
Metal5 (MFil.c) and 3 um on TopMetal1 (TM1Fil.c), and the same spacing
from the block's edge. Activ fillers keep 1.1 um from every cell
outline (AFil.c), so none lies over a cell. No filler lies over an
SRAM. The fillers are floating.

The densities were measured with the kit's density rules over the
block's outline (3771.84 x 941.22 um), globally and in the 18 windows
of 800 x 800 um that a 400 um step gives. They are listed in the
following table, each limit as global and window value.

.. list-table:: Density by layer, % (run ``fd1``)
   :header-rows: 1

   * - Layer
     - Minimum
     - Maximum
     - Without fill
     - Lowest window without fill
     - With fill
   * - Activ
     - 35 / 25
     - 55 / 65
     - 34.06
     - no window under 25
     - 37.81
   * - GatPoly
     - 15 / none
     - none
     - 21.92
     - not ruled
     - 21.92
   * - Metal1
     - 35 / 25
     - 60 / 75
     - 28.27
     - no window under 25
     - 49.07
   * - Metal2
     - 35 / 25
     - 60 / 75
     - 12.58
     - 8.83
     - 45.97
   * - Metal3
     - 35 / 25
     - 60 / 75
     - 20.70
     - 17.62
     - 40.52
   * - Metal4
     - 35 / 25
     - 60 / 75
     - 14.87
     - 10.82
     - 51.11
   * - Metal5
     - 35 / 25
     - 60 / 75
     - 19.37
     - 15.32
     - 35.40
   * - TopMetal1
     - 25 / none
     - 70 / none
     - 5.64
     - not ruled
     - 31.53
   * - TopMetal2
     - 25 / none
     - 70 / none
     - 0.00
     - not ruled
     - 0.00 (not filled)

With fill no window of Activ or of Metal1 to Metal5 lies outside its
limits, and TM2.c is the only density rule that the block breaks.
GatPoly is above its minimum without fill. TopMetal2 carries nothing of
the block, so the chip must bring it to the minimum of TM2.c (25%) with
its own routing, grid and fill, over the block too. Chip fill around the
block must keep its own spacing rules to the block's shapes at the
edge.

The timing views and the parasitics are extracted from the routed
database, which holds no fill, so they leave out the capacitance of the
fillers to the wires beside them.
