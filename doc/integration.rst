.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the macro into the chip
.. ------------------------------------------------------------------

=====================================================================
gnss_acq integration notes
=====================================================================

1. Views
========

The block is delivered as a hard macro. ``make views`` builds the views
from the final routed database and its GDS (the ``make gds`` target)
into ``build/gnss_acq/views``, one folder that holds every file of the
hand-off and nothing else. The files are listed in the following table.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``gnss_acq.gds``
     - GDS of the block, SRAMs and cells included, a copy of
       ``build/gnss_acq/final.gds``
   * - abstract
     - ``gnss_acq.lef``
     - outline, pins, obstructions on Metal1 to TopMetal1
   * - timing, slow
     - ``gnss_acq_slow.lib``
     - 1.08 V, 125 C, from a session with the slow corner alone
   * - timing, fast
     - ``gnss_acq_fast.lib``
     - 1.32 V, -40 C, from a session with the fast corner alone
   * - netlist
     - ``gnss_acq.v``, ``gnss_acq_pg.v``
     - the sign-off netlist with scan, without and with supply pins
   * - parasitics
     - ``gnss_acq_slow.spef``, ``gnss_acq_fast.spef``
     - extracted from the final layout, wire capacitance scaled by 1.12
       at the slow corner and by 0.88 at the fast one, as sign-off
       scales it
   * - constraints
     - ``gnss_acq_func.sdc``, ``gnss_acq_shift.sdc``
     - the block's constraints by mode, every value written out
   * - scan order
     - ``gnss_acq_scan_chains.tsv``
     - one row for each flop or lockup latch from ``scan_in`` to
       ``scan_out``, a copy of ``build/gnss_acq/scan_chains.tsv``
   * - manifest
     - ``MANIFEST.tsv``
     - size, SHA-256 and building commit of every other file

Each timing view is written in a session of its own, because with
several corners loaded the fast view would take the slow corner's
clock-to-output and hide hold misses at the chip level. The views are
written from constraints without the port driving cells, since the
model writer would count a driver into every arc. The chip adds its
own drivers once, in its constraints.

1.1 Manifest
------------

Each rule of ``views.mk`` that writes a view records at once the file's
SHA-256 and the commit checked out (``git rev-parse HEAD``), with the
tree marked ``dirty`` if ``git status`` shows changes. The manifest is
written by ``scripts/views_manifest.py`` from these records, with the
columns given below. It is not written if a file of the folder has no
record or has changed since its record.

.. list-table:: Columns of the manifest
   :header-rows: 1

   * - Column
     - Contents
   * - ``file``
     - name within the views folder
   * - ``bytes``
     - size
   * - ``sha256``
     - SHA-256 of the content
   * - ``commit``
     - commit that built the file
   * - ``tree``
     - ``clean``, or ``dirty`` where the tree had uncommitted changes

The view check (``checks/targets_check.py views``, run by ``make views``
and ``make check-views``) reads the views back. Beyond the abstract,
models, parasitics and netlists, it checks that every file is listed
with its size and SHA-256, that every file of the folder and every
expected view is listed, and that every commit is in the repository. It
also fails any view that names a path of the build machine (under
``/opt``, ``/usr`` or another system folder) and any SDC that sources or
reads another file, and it wants a delay, a case value or a bound on
every data port of each mode. A copy of the views with one digit of a
LEF pin rectangle changed fails the manifest item (``gnss_acq.lef
SHA-256 2a12256488bd, listed fa821a718484``). A copy with a ``source``
line appended to the functional SDC fails the manifest and the
stand-alone items.

The views of the current layout (run ``sc9``, final DEF with SHA-256
``dcc64d01``, the DEF that the sign-off run read) were built at commit
``29b3a36`` from a clean tree, and the check passed 19 of 19 items.

1.2 Constraints
---------------

The constraints of the block read the sign-off helper, whose
``at_mean_arrival`` counts each port budget from the clock arrival at
the register nearest the mean arrival of the block's registers. The
SDC views hold its result and source nothing. Each budget is written as
a delay against a ``-reference_pin`` on that register, and the clocks,
uncertainties, derates, case values, exceptions, driving cells, loads
and the slew limit are written as values. The reference registers
belong to this layout, so new views must be written after every change
of the layout.

The layout tool picks the reference registers with its own delays, so
they are not the ones that sign-off picks. Their arrivals are given in
the following table for the slow corner, as the mean of early and late
arrival, from flat timing of the views (Section 4.2) and from the
timing output of the repeat sign-off run at commit ``755397b`` (run
record *Run sc9: full sign-off of the routed block*, Section 1).

.. list-table:: Reference registers, slow corner
   :header-rows: 1

   * - Clock
     - Views
     - Arrival (ns)
     - Sign-off
     - Arrival (ns)
   * - ``clk``
     - ``u_nco_rf.gen_entry[19].value[24]``
     - 2.335
     - ``u_nco_update.gen_gold[2].value[7]``
     - 2.333
   * - ``hclk``
     - ``u_host_if.u_host_bus.command_wdata[5]``
     - 1.030
     - ``u_host_if.u_host_bus.command_wdata[7]``
     - 1.023

The ``hclk`` register of the views arrives 7 ps later than sign-off's,
5 ps of it from the parasitics: with the sign-off run's SPEF it arrives
at 1.025 ns.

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
length. No signal of the block uses a layer above Metal5. The block
carries its own fill on Activ, Metal1 to Metal5 and TopMetal1, and the
chip's fill must bring TopMetal2 over the block to the kit's density
rules (Section 9).

2.1 Signal pins
---------------

The pin tables below are generated by ``scripts/pin_table.py`` (``make
pin-table``) from the final DEF, ``build/gnss_acq/final.def`` of run
``sc9``, into a file of their own that this section includes. Every
signal pin is a 0.2 um wide rectangle that reaches 0.72 um into the die
from its edge.

.. include:: integration_pins.rst

2.2 Supply pins
---------------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 2.2 um wide, which
run north and south over the height of the core at a pitch of 75.6 um
for each net, the two nets interleaved 37.8 um apart. The straps of a
net are the shapes of one pin, and the chip should feed every one of
them, because the IR-drop limit of Section 5 is counted from these
pins. The chip joins them from TopMetal2 straps that cross the block
east and west, with TopVia2 cuts wherever a TopMetal2 strap crosses a
TopMetal1 strap of its own net. In OpenROAD this is a macro grid on the
block's instance that holds only a connection between TopMetal2 and
TopMetal1 (``add_pdn_connect``), and no straps of its own below
TopMetal2. Nothing of the block is drawn on TopMetal2, so the chip's
straps may run anywhere over it, and the chip's IR drop down to the
TopMetal1 pins counts against the chip's own budget (Section 5).

3. Clocks and resets
====================

``clk`` and ``hclk`` each enter on one west pin and drive the block's
own trees. The chip must deliver ``clk`` at 140 MHz and ``hclk`` at
50 MHz, asynchronous to each other, and in scan shift both at 25 MHz
from one source. The clock latency inside the block, from pin to
register, is given in Section 3.1.

``rst_n`` may be asserted at any time. It is released inside the block
by a two-flop synchronizer. ``hresetn`` must be released synchronously
to ``hclk``, as AHB-Lite requires, and is used without a synchronizer.
``scan_mode`` must change only while ``rst_n`` is low, because it
selects the reset source ahead of the reset synchronizer.

3.1 Clock latency
-----------------

Both trees start at the block's clock pins, so every register of the
block is clocked later than the pin by the latency of its branch. The
latencies are given below for each corner, with a ``sg13g2_buf_2`` on
the clock pin and the derates of 0.95 and 1.05, from three sources: the
clock-tree paths of the timing model, which a chip's tree builder and
timer read as the block's insertion delay; flat timing of the views'
netlist and SPEF, over every register and SRAM clock pin; and the
reference register that the port budgets count from (Section 1.2),
early and late. The figures come from ``make integration-timing`` at
commit ``83f00b0`` on the views of Section 1.1.

.. list-table:: Clock latency from pin to register (ns)
   :header-rows: 1

   * - Corner
     - Clock
     - Model, min to max
     - Flat, min to max
     - Reference, early to late
     - Reference, mean
   * - slow
     - ``clk``
     - 1.858 to 2.624
     - 1.844 to 2.842
     - 2.218 to 2.451
     - 2.335
   * - slow
     - ``hclk``
     - 0.855 to 0.930
     - 0.928 to 1.106
     - 0.978 to 1.081
     - 1.030
   * - fast
     - ``clk``
     - 0.810 to 1.188
     - 0.802 to 1.284
     - 0.972 to 1.074
     - 1.023
   * - fast
     - ``hclk``
     - 0.361 to 0.392
     - 0.389 to 0.462
     - 0.415 to 0.459
     - 0.437

The chip must clock its registers at the block's ports as late as the
block's reference register, so its tree delivers ``clk`` to the block's
pin about 2.34 ns ahead of those registers at the slow corner and
1.02 ns ahead at the fast one (``hclk`` 1.03 and 0.44 ns). The
latency of ``clk`` changes by 1.31 ns between the corners, which the
chip's own tree must follow to within the port margins of Section 4.2,
so the chip is timed at both corners with the models.

The model's clock-tree paths do not span the flat latencies. Their
latest arrival lies 0.22 ns (``clk``, slow) before the latest flat one,
a register of ``u_host_if.u_host_regs``, and for ``hclk`` both ends
lie below the flat ones. Which sinks the model writer counts was not
established. A chip tree balanced to the middle of the model's range
clocks its registers 0.09 ns (``clk``) and 0.14 ns (``hclk``) ahead of
the reference register at the slow corner, and 0.02 and 0.06 ns at the
fast one, which input hold and output setup at the ports then lose. The
hold margins of Section 4.2 cover that at both corners.

4. Port timing
==============

4.1 Budgets
-----------

The block's port budgets are those of the specification's sign-off
limits, and each is the time that the chip may take outside the block.
They are counted from the clock arrival at the block's reference
register (Section 1.2): an input may arrive up to the budget after that
arrival, and an output is captured one period after it, less the
budget. Hold is checked with no time outside. Every input is registered
at its port, and every output comes from a register, so the chip sees
one register behind each pin with only buffers between. The budgets of
the functional mode are given in the following table.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Outside (ns)
     - Setup uncertainty (ns)
     - Inside (ns)
   * - ``fe_data``, ``fe_valid``, ``temp_code`` in, ``trim_word`` out
     - ``clk``
     - 7.142
     - 2.5
     - 0.2
     - 4.442
   * - AHB-Lite in (``hresetn`` included), ``hreadyout``, ``hresp``,
       ``hrdata``, ``irq`` out
     - ``hclk``
     - 20.0
     - 9.0
     - 0.6
     - 10.4
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 7.142
     - 2.5
     - 0.2
     - 4.442

The time inside is the period less the budget and the setup
uncertainty, and it holds the block's port register and buffers, with
the skew between the reference register and the port register, at the
5% derates. The hold uncertainty is 0.05 ns on both clocks. ``rst_n``
has no budget: its wire to the reset synchronizers is bounded to one
``clk`` period, and in scan shift every port has 10 ns outside at
40 ns. The block was timed with a ``sg13g2_buf_2`` on every input and
20 fF on every output, as the sign-off limits give them, so the chip's
own drivers and loads are timed with the models.

4.2 Boundary timing from the views
----------------------------------

``make integration-timing`` times the budgets on the views, one corner
a session, in OpenSTA. For the chip's side, a session reads the kit's
cells and the corner's timing model, builds a scratch top that
instantiates the block with every port wired to a top port of the same
name, and applies the block's clocks, uncertainty, derates, drivers,
loads and the budgets of ``constraints/frontend.sdc`` and
``constraints/ahb.sdc``. The timer needs no LEF. The budgets are
counted twice: from the clock edge at the block's pin (at pin), and
from the reference register (top), by a clock source latency of minus
its late arrival for setup and minus its early arrival for hold, which
the port delays leave out. For the block's side, a session of its own
reads the views' netlist, SPEF and functional SDC and times the same
ports flat. The target fails a row where top and flat differ by more
than 20 ps. It was seen to fail on a table with one slack changed by
40 ps.

The worst slack of each port group is given in the following table
(``make integration-timing`` at commit ``83f00b0``, views of
Section 1.1). The sign-off column times the block flat in the same way
with the sign-off run's own parasitics of each corner (the block side of
``scripts/integration_timing.tcl`` with ``SPEF`` set to them, at commit
``6d0c854``), from the repeat sign-off at commit ``755397b`` (run record
*Run sc9: full sign-off of the routed block*). With them the worst
slacks of the whole block equal the sign-off run's, setup +0.137 ns and
hold +0.371 ns at the slow corner and hold +0.135 ns at the fast one,
and fast setup reads +3.331 ns against +3.337 ns.

.. list-table:: Worst slack of each port group (ns)
   :header-rows: 1

   * - Corner
     - Ports
     - Check
     - At pin
     - Top
     - Flat
     - Sign-off
     - Top - flat (ps)
   * - slow
     - front end in
     - setup
     - 4.911
     - 2.459
     - 2.459
     - 2.456
     - +0.6
   * - slow
     - front end in
     - hold
     - -1.740
     - 0.477
     - 0.479
     - 0.481
     - -1.5
   * - slow
     - ``trim_word`` out
     - setup
     - 0.764
     - 3.216
     - 3.220
     - 3.226
     - -3.7
   * - slow
     - ``trim_word`` out
     - hold
     - 2.982
     - 0.764
     - 0.761
     - 0.755
     - +3.1
   * - slow
     - AHB-Lite in
     - setup
     - 6.996
     - 5.915
     - 5.912
     - 5.960
     - +3.0
   * - slow
     - AHB-Lite in
     - hold
     - -0.333
     - 0.646
     - 0.649
     - 0.651
     - -3.7
   * - slow
     - ``hresetn``
     - setup
     - 9.034
     - 7.953
     - 7.950
     - 7.984
     - +2.7
   * - slow
     - ``hresetn``
     - hold
     - -0.390
     - 0.589
     - 0.592
     - 0.589
     - -3.1
   * - slow
     - AHB-Lite out
     - setup
     - 7.391
     - 8.473
     - 8.478
     - 8.473
     - -5.6
   * - slow
     - AHB-Lite out
     - hold
     - 1.816
     - 0.837
     - 0.833
     - 0.833
     - +4.0
   * - fast
     - front end in
     - setup
     - 4.789
     - 3.715
     - 3.714
     - 3.710
     - +0.7
   * - fast
     - front end in
     - hold
     - -0.811
     - 0.161
     - 0.161
     - 0.165
     - -0.7
   * - fast
     - ``trim_word`` out
     - setup
     - 2.881
     - 3.955
     - 3.956
     - 3.960
     - -1.4
   * - fast
     - ``trim_word`` out
     - hold
     - 1.255
     - 0.283
     - 0.282
     - 0.279
     - +1.0
   * - fast
     - AHB-Lite in
     - setup
     - 9.156
     - 8.697
     - 8.695
     - 8.709
     - +2.3
   * - fast
     - AHB-Lite in
     - hold
     - -0.202
     - 0.213
     - 0.216
     - 0.218
     - -3.1
   * - fast
     - ``hresetn``
     - setup
     - 9.906
     - 9.447
     - 9.444
     - 9.454
     - +2.7
   * - fast
     - ``hresetn``
     - hold
     - -0.223
     - 0.192
     - 0.195
     - 0.195
     - -3.0
   * - fast
     - AHB-Lite out
     - setup
     - 9.247
     - 9.706
     - 9.710
     - 9.707
     - -3.9
   * - fast
     - AHB-Lite out
     - hold
     - 0.707
     - 0.292
     - 0.289
     - 0.289
     - +3.0

The models give the flat figures to within 6 ps at both corners, with
the driving cell left out of the views and added once at the top
(Section 1). The model's arcs carry no derates, so the chip must derate
them as its own cells. A copy of the script with the derates set to 1.0
at the top, run at commit ``6d0c854``, read the outputs 0.10 to 0.17 ns
better than flat at the slow corner and 0.04 to 0.07 ns at the fast
one.

Flat timing on the views differs from the sign-off parasitics by more
than 20 ps in two rows, both at the slow corner: AHB-Lite inputs by
48 ps and ``hresetn`` by 34 ps, and the worst setup slack of the whole
block is +0.114 ns against +0.137 ns. The netlist and constraints are
the same, so the difference is the parasitics. The views' SPEF is the
layout tool's extraction with sign-off's capacitance spread, and it
puts more delay on the long address paths (``haddr[3]`` to
``u_host_if.u_host_bus.hrdata[0]`` arrives 53 ps later) than sign-off's
own extraction. The views are pessimistic there, with more than 5.9 ns
of slack left.

The at-pin column shows what the chip sees if it counts the budgets
from its clock edge at the block's pin. The front-end inputs then miss
hold by 1.74 ns at the slow corner and the AHB-Lite inputs by 0.33 ns,
and ``trim_word`` keeps 0.76 ns of setup, because the block's registers
are clocked one reference latency later (Section 3.1). The budgets hold
only when the chip's registers are clocked with the block's reference
register.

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
=======

The block holds 256 spare gates for metal-only changes, in 32 clusters
over the lanes, the hub, ``host_if`` and ``fe_decim``, as the
specification's Section 12.6 describes. The placement stage lists them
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
=======
9. Metal density and fill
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
