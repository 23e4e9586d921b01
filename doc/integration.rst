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

8. Spare cells
==============

The block holds 248 spare gates for metal-only changes, in 31 clusters
over the lanes, the hub, ``host_if`` and ``fe_decim``, as the
specification's Section 12.5 describes. The placement stage lists them
in ``build/gnss_acq/spare_cells.tsv``, one row for each gate, with the
columns given in the following table.

.. list-table:: Spare cell list
   :header-rows: 1

   * - Column
     - Contents
   * - name
     - instance, ``spare_<place>_<cluster>_<kind>_<n>`` (for example
       ``spare_hub_3_nand2_1``)
   * - kind
     - cell, such as ``sg13g2_nand2_2``
   * - x, y
     - lower-left corner in um, as in the final layout
   * - place
     - ``lane_0`` to ``lane_5``, ``hub``, ``host_if`` or ``fe_decim``

The inputs of each spare are held low by a tie cell of its own,
``<name>_tie``, over the net ``<name>_tie_net``. The output (``Y``, or
``X`` for the multiplexer and the buffer) is left open. To use a spare,
a change cuts the gate's inputs from its tie net and joins them and the
output to the new nets, in metal and vias alone. The tie cell stays in
place with its output open. The gates of a cluster lie within 35 um
of each other, so a change that needs several gates takes them from the
cluster nearest to its logic.

Spares and their ties are fixed and under dont_touch, so an ECO's repair
leaves the unused ones as they are. The database refuses to disconnect
a pin of a dont_touch net, so an ECO script lifts the mark from the
gate, its tie cell and its tie net (``unset_dont_touch``) before it
rewires them.
