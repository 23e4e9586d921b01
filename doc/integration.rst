.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the macro into the chip
.. ------------------------------------------------------------------

=====================================================================
gnss_acq integration notes
=====================================================================

These notes describe release 1.2 of ``gnss_acq``, which is revision 2 of
the block, made as a metal-only ECO on the routed layout of release 1.1
(Section 7.1). Revision 2 must be paired with the high-side injection
front end, whose spectrum is inverted, and it reads 2 in ``ID`` bits
7:0. Pins, pin shapes, supply pins, port budgets and the outline are
those of release 1.1. The chip must take the new views of Section 1,
because the timing models, netlists, parasitics and SDC change with the
ECO.

1. Views
========

The block is delivered as a hard macro. ``make views`` builds the views
from the final routed database and its GDS (the ``make gds`` target)
into the ``views`` folder of the build, one folder that holds every file
of the hand-off and nothing else. For release 1.2 the make variables of
the ECO's layout (``LAYOUT_SOURCE=eco BUILD_DIR=build/gnss_acq_eco
DESIGN_JSON=build/eco/design.json``) point the same rules at the ECO's
database, and the views are written into ``build/gnss_acq_eco/views``.
The files are listed in the following table.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``gnss_acq.gds``
     - GDS of the block, SRAMs and cells included, a copy of the
       build's ``final.gds``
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
       ``scan_out``, a copy of the build's ``scan_chains_final.tsv``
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
every data port of each mode. It was seen to fail on two copies of the
views of run ``cl1``, one with a digit of a LEF pin rectangle changed
and one with a ``source`` line appended to the functional SDC.

The views of release 1.2 are those of run ``ec1``, written by its
``make eco-signoff`` at commit ``167c935`` from the ECO's final DEF
(SHA-256 ``75468d7d``). The working tree held uncommitted documents at
the time, so the manifest marks every file ``dirty``. ``make
check-views`` on them passed 19 of 19 items. Release 1.1's views were
built from its final DEF (SHA-256 ``4aedcd8e``) by runs ``cl5``, ``rl2``
and ``cl6``. The views of the two releases compare as given in the
following table.

.. list-table:: Views of release 1.2 against release 1.1 (run ``ec1``)
   :header-rows: 1

   * - View
     - Release 1.2
   * - ``gnss_acq.gds``
     - the ECO's new wires on Metal2 to Metal5, and 414 fewer fillers
       beside them (Section 9)
   * - ``gnss_acq.lef``
     - the same header, pin shapes and obstructions, with ``VDD`` and
       ``VSS`` first among the pins
   * - ``gnss_acq.v``, ``gnss_acq_pg.v``
     - the same 205,863 instances, with 13 spare gates and 3 registers
       connected anew, 13 new wires and the declarations in another
       order
   * - ``gnss_acq_slow.lib``, ``gnss_acq_fast.lib``
     - new arcs, the same pins
   * - ``gnss_acq_slow.spef``, ``gnss_acq_fast.spef``
     - extracted from the ECO's layout
   * - ``gnss_acq_func.sdc``, ``gnss_acq_shift.sdc``
     - other reference registers (Section 1.2), every other line equal
   * - ``gnss_acq_scan_chains.tsv``
     - equal, byte for byte

The two LEF files were compared pin by pin. They hold the same 157 pins
with 181 rectangles, the same 12 lines of obstructions and the same
header, and differ only in the order of the pins. The ECO's database is
read from its DEF, which lists ``VDD`` and ``VSS`` first, while the
flow's database adds them last. The PINS sections of the two final DEFs
are equal byte for byte.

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

The layout tool picks the views' reference registers at the slow corner
with its own delays, and the views keep them at both corners. Sign-off
picks again in each corner's session with its own parasitics, so the
two need not agree. The registers of the slow corner are given in the
following table, with the mean of early and late arrival. The views'
arrivals come from flat timing of the views (Section 4.2). Sign-off's
registers are those of the timing output of run ``ec1``, timed flat on
the views' netlist and SDC with run ``ec1``'s parasitics.

.. list-table:: Reference registers, slow corner (run ``ec1``)
   :header-rows: 1

   * - Clock
     - Views
     - Arrival (ns)
     - Sign-off
     - Arrival (ns)
   * - ``clk``
     - ``u_epoch_store.gen_slot[0].gen_channel[6].value[76]``
     - 2.501
     - ``u_fll.trim_term[3]``
     - 2.503
   * - ``hclk``
     - ``u_host_if.u_host_bus.command_addr[1]``
     - 1.320
     - ``u_host_if.u_host_bus.command_wdata[4]``
     - 1.320

The budgets of the views and of sign-off thus start within 2 ps of each
other. At the fast corner sign-off picks
``u_nco_update.rf_rdata[17]`` and ``u_host_if.u_host_bus.hrdata[9]``.

Release 1.1's views counted from
``u_epoch_store.gen_slot[1].gen_channel[3].value[139]`` and
``u_host_if.u_host_bus.command_wdata[18]``. The ECO's new wires change
the extracted capacitance of 2,363 nets in the views' slow SPEF, clock
nets among them (up to 13 fF more on a net of the host interface's
trees).
In flat timing of the two releases' views at the slow corner, the mean
arrival moved from 2.4997 to 2.5011 ns for ``clk`` and from 1.3188 to
1.3207 ns for ``hclk``. With 254 ``clk`` registers within 1 ps of the
mean, such a shift changes which register is nearest, and release 1.1's
``hclk`` register now lies 2.3 ps from the mean. The origin of the
budgets moved by 1.5 ps (``clk``) and 2.1 ps (``hclk``) at the slow
corner. At the fast corner the new ``hclk`` register arrives 19 to 21 ps
later than the old one, which moves the AHB-Lite rows of Section 4.2 by
17 to 21 ps.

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
pin-table``) from the final DEF of release 1.1, into a file of their own
that this section includes. The final DEF of release 1.2 gives the same
tables. Every signal pin is a 0.2 um wide rectangle that reaches 0.72 um
into the die from its edge.

.. include:: integration_pins.rst

2.2 Supply pins
---------------

``VDD`` and ``VSS`` are the block's TopMetal1 straps, 2.2 um wide, which
run north and south over the height of the core. They stand in 13
columns, each a pair of one ``VSS`` and one ``VDD`` strap 2.0 um apart,
at the places that the power grid's derivation chose from the floorplan
(specification, Section 12.3): x = 27.5, 269.4, 528.9, 818.8, 1144.1,
1400, 1700, 2020, 2627.7, 2953.1, 3242.8, 3502.4 and 3744.4 um, the
centre of each pair. The pitch therefore varies, from 241.9 to 607.7
um; the table of Section 2.1 gives the first and last strap of each
net. The ECO leaves TopMetal1 as it was, so the straps of release 1.2
are those of release 1.1.

The straps of a net are the shapes of one pin, and the chip should feed
every one of them, because the IR-drop limit of Section 5 is counted
from these pins. The chip joins them from TopMetal2 straps that cross
the block east and west, with TopVia2 cuts wherever a TopMetal2 strap
crosses a TopMetal1 strap of its own net. In OpenROAD this is a macro
grid on the block's instance that holds only a connection between
TopMetal2 and TopMetal1 (``add_pdn_connect``), and no straps of its own
below TopMetal2. Nothing of the block is drawn on TopMetal2, so the
chip's straps may run anywhere over it, and the chip's IR drop down to
the TopMetal1 pins counts against the chip's own budget (Section 5).
With 13 columns, each TopMetal2 strap of the chip meets each net 13
times across the block. The block's current follows from the power of
Section 5 at 1.2 V. Release 1.2's 30.2 mW (run ``ec1``) gives 25.2 mA
a rail, 1.9 mA a column on average.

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
latencies are given below for each corner from four sources. Three
come from ``make integration-timing`` on the views of Section 1.1, with
a ``sg13g2_buf_2`` on the clock pin and the derates of 0.95 and 1.05.
The model columns give the clock-tree paths of the timing model, which a
chip's tree builder and timer read as the block's insertion delay. The
flat columns time the views' netlist and SPEF over every register and
SRAM clock pin, and the reference columns give the register that the
port budgets count from (Section 1.2), early and late. The fourth
source is ``make clock-report`` on the final database with run
``ec1``'s parasitics, over the clock pins of every register, latch and
SRAM, without derates, as sign-off gives its arrival figures.

.. list-table:: Clock latency from pin to register, ns (run ``ec1``)
   :header-rows: 1

   * - Corner
     - Clock
     - Model, min to max
     - Flat, min to max
     - Reference, early to late
     - Reference, mean
     - Sign-off parasitics, min / mean / max
   * - slow
     - ``clk``
     - 1.923 to 2.721
     - 1.965 to 3.008
     - 2.376 to 2.626
     - 2.501
     - 2.074 / 2.504 / 2.878
   * - slow
     - ``hclk``
     - 1.177 to 1.218
     - 1.233 to 1.406
     - 1.254 to 1.386
     - 1.320
     - 1.300 / 1.323 / 1.342
   * - fast
     - ``clk``
     - 0.880 to 1.209
     - 0.889 to 1.329
     - 1.034 to 1.143
     - 1.089
     - 0.935 / 1.100 / 1.269
   * - fast
     - ``hclk``
     - 0.489 to 0.528
     - 0.508 to 0.602
     - 0.527 to 0.582
     - 0.554
     - 0.534 / 0.554 / 0.575

The chip must clock its registers at the block's ports as late as the
block's reference register, so its tree delivers ``clk`` to the block's
pin about 2.50 ns ahead of those registers at the slow corner and
1.09 ns ahead at the fast one (``hclk`` 1.32 and 0.55 ns). The latency
of ``clk`` changes by 1.412 ns between the corners, which the chip's own
tree must follow to within the port margins of Section 4.2, so the chip
is timed at both corners with the models. The model and flat figures
are within 1 ps of those of release 1.1's views, and the reference
figures differ with the reference registers (Section 1.2).

The model's clock-tree paths do not span the flat latencies. For both
clocks at both corners, both ends of the model's range lie below the
flat ones. The latest model arrival lies 0.287 ns (``clk``, slow)
before the latest flat one, ``u_sample_ring.mem_addr[1][0]``. Which
sinks the model writer counts was not established. A chip tree balanced
to the middle of the model's range clocks its registers 0.18 ns
(``clk``) and 0.12 ns (``hclk``) ahead of the reference register at the
slow corner, and 0.04 and 0.05 ns at the fast one, which input hold and
output setup at the ports then lose. The hold margins of Section 4.2
cover that at both corners.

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

The worst slack of each port group is given in the following table,
from ``make integration-timing`` on the views of Section 1.1. The column
of sign-off parasitics times the block flat in the same way with the
parasitics that run ``ec1`` extracted for each corner (the block side
of ``scripts/integration_timing.tcl`` with ``SPEF`` set to them).

.. list-table:: Worst slack of each port group, ns (run ``ec1``)
   :header-rows: 1

   * - Corner
     - Ports
     - Check
     - At pin
     - Top
     - Flat
     - Sign-off parasitics
     - Top - flat (ps)
   * - slow
     - front end in
     - setup
     - 5.186
     - 2.559
     - 2.556
     - 2.549
     - +3.2
   * - slow
     - front end in
     - hold
     - -1.822
     - 0.554
     - 0.558
     - 0.559
     - -4.6
   * - slow
     - ``trim_word`` out
     - setup
     - 0.607
     - 3.233
     - 3.239
     - 3.239
     - -6.0
   * - slow
     - ``trim_word`` out
     - hold
     - 2.925
     - 0.549
     - 0.544
     - 0.534
     - +5.0
   * - slow
     - AHB-Lite in
     - setup
     - 6.112
     - 4.725
     - 4.723
     - 4.736
     - +1.9
   * - slow
     - AHB-Lite in
     - hold
     - -0.868
     - 0.386
     - 0.390
     - 0.386
     - -3.2
   * - slow
     - ``hresetn``
     - setup
     - 8.403
     - 7.017
     - 7.016
     - 7.037
     - +1.1
   * - slow
     - ``hresetn``
     - hold
     - 0.032
     - 1.287
     - 1.289
     - 1.275
     - -2.3
   * - slow
     - AHB-Lite out
     - setup
     - 7.228
     - 8.614
     - 8.619
     - 8.630
     - -4.5
   * - slow
     - AHB-Lite out
     - hold
     - 1.820
     - 0.565
     - 0.562
     - 0.565
     - +3.5
   * - fast
     - front end in
     - setup
     - 4.886
     - 3.742
     - 3.740
     - 3.736
     - +2.4
   * - fast
     - front end in
     - hold
     - -0.885
     - 0.149
     - 0.152
     - 0.155
     - -2.8
   * - fast
     - ``trim_word`` out
     - setup
     - 2.823
     - 3.966
     - 3.971
     - 3.971
     - -4.2
   * - fast
     - ``trim_word`` out
     - hold
     - 1.253
     - 0.219
     - 0.216
     - 0.211
     - +3.0
   * - fast
     - AHB-Lite in
     - setup
     - 8.876
     - 8.294
     - 8.292
     - 8.294
     - +2.0
   * - fast
     - AHB-Lite in
     - hold
     - -0.401
     - 0.126
     - 0.128
     - 0.127
     - -2.3
   * - fast
     - ``hresetn``
     - setup
     - 9.632
     - 9.050
     - 9.049
     - 9.055
     - +1.4
   * - fast
     - ``hresetn``
     - hold
     - -0.059
     - 0.467
     - 0.469
     - 0.466
     - -2.0
   * - fast
     - AHB-Lite out
     - setup
     - 9.139
     - 9.720
     - 9.723
     - 9.729
     - -2.6
   * - fast
     - AHB-Lite out
     - hold
     - 0.726
     - 0.200
     - 0.198
     - 0.199
     - +2.1

The models give the flat figures to within 6.0 ps at both corners, with
the driving cell left out of the views and added once at the top
(Section 1). The model's arcs carry no derates, so the chip must derate
them as its own cells. Flat timing on the views and on the sign-off
parasitics agree to within 13 ps in every row but the ``hresetn`` rows
at the slow corner, where the views read setup 21 ps worse and hold
14 ps better, with more than 1.2 ns of slack left.

Against release 1.1, the front-end inputs lost 0.335 ns of setup at the
slow corner and 0.112 ns at the fast one. The worst of them is
``fe_data[1]``, which now passes revision 2's inverter on a spare gate
(specification, Section 14.1). The AHB-Lite rows at the fast corner
moved by 17 to 21 ps with the reference register (Section 1.2), and
every other row is within 6 ps of release 1.1's. The worst slacks of
the whole block, flat on the views, are setup +0.533 ns and hold
+0.218 ns at the slow corner and setup +3.077 ns and hold +0.068 ns at
the fast one (+0.528, +0.210, +3.079 and +0.066 ns with the sign-off
parasitics). The worst setup path runs inside the host interface, from
``u_host_if.u_host_regs.access_addr[0]`` to ``response_data[26]``, and
lost 0.147 ns against release 1.1's views, because the ECO's decode
gates load the address register's output. Sign-off of run ``ec1`` read
setup +0.528 ns at the slow corner and hold
+0.066 ns at the fast one.

The at-pin column shows what the chip sees if it counts the budgets
from its clock edge at the block's pin. The front-end inputs then miss
hold by 1.82 ns at the slow corner and 0.89 ns at the fast one, the
AHB-Lite inputs by 0.87 and 0.40 ns, and ``hresetn`` by 0.06 ns at the
fast corner, while ``trim_word`` keeps 0.61 ns of setup at the slow
corner, because the block's registers are clocked one reference latency
later (Section 3.1). The budgets hold only when the chip's registers
are clocked with the block's reference register.

5. Power
========

The static IR-drop limit inside the block is 3% per rail, this
block's share of the chip's budget, measured from the TopMetal1 pins.
The chip's own grid down to those pins must stay within the rest of
the chip's budget, because the two drops add. The block's grid is
designed to a static drop of 0.5% (specification, Section 12.3), so
that 2.5% of the limit is left for the dynamic drop, which no check of
the block measures, and for the chip's share from TopMetal2 down. The
sign-off run of release 1.2 read 0.24% (2.88 mV on VDD) at the typical
corner on the workload's activity (run ``ec1``), against 0.24% in
release 1.1 (run ``cl5``).

The block draws 30.2 mW on the workload at the typical
corner (run ``ec1``), from a 1.2 V supply, against 30.2 mW in release
1.1 (run ``cl5``). The chip's grid should bring each rail to the 13
strap columns of Section 2.2 with its own drop within its share.

6. Test
=======

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,668
or 1,669 flops each. In ``scan_mode`` the compute reset comes straight
from ``rst_n``. Every change of clock along a chain passes through a
lockup latch, clocked with the flops ahead of it. Chains 4 to 7 hold
the ``hclk`` flops. Chains 4 and 7 pass from ``clk`` to ``hclk`` flops
and back, with two latches each, and chains 5 and 6 begin with ``hclk``
flops and pass to ``clk`` once, with one latch each, which gives six
lockup latches in all. The second latch of chain 7
(``scan_lockup_7_1``) is added on the routed database (specification,
Section 12.4), with a delay cell on its data input and a buffer after
``scan_lockup_7_0``. The flow writes the chain order into the build's
``scan_chains_final.tsv``, one row for each flop or latch from
``scan_in`` to ``scan_out``, which is the input for pattern generation.
The ECO joins no flop, so release 1.2 keeps release 1.1's chains, and
its scan order view is equal to release 1.1's byte for byte. ``make
scan-sim`` shifts patterns through every chain of the final netlist.

7. Changes after RTL freeze
===========================

The RTL and the outline were frozen at the commits that the
specification's Section 14 names. A later change is made as an ECO: a
script on the frozen design's routed database, with any RTL or test
change as a patch that the build applies to a copy, so that ``make``
still rebuilds the frozen database from the committed files. Each ECO
has its own sign-off configuration with the same limits.

7.1 Release 1.2
---------------

Release 1.2 is revision 2 (specification, Sections 3.5 and 14.1). It
starts from release 1.1's final layout, which it recognizes by the
checksum of its DEF, joins 13 of the spare gates of Section 8, and
routes again only the 26 nets whose pins change. It adds, moves,
resizes and removes no cell, and leaves the base layers, TopMetal1 and
TopMetal2 as they were. What changes for the chip is given in the
following table.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Item
     - Release 1.1, revision 1
     - Release 1.2, revision 2
   * - front end
     - low-side injection, IF at +fs/4
     - high-side injection, spectrum inverted, IF at -fs/4
   * - ``fe_data`` as registered
     - as given
     - Q negated at the port register (``~fe_data[1]``), which puts the
       IF back at +fs/4
   * - ``ID`` with six lanes
     - 0x4741_0601
     - 0x4741_0602
   * - views
     - run ``cl5``
     - run ``ec1``, new timing models, netlists, parasitics and SDC
       (Section 1.1)

The format of ``fe_data`` is unchanged (sign and magnitude for each
component), and only the front end that feeds it changes. Each revision
must be paired with its own front end, because with the other one the
spectrum is mirrored and the block finds no satellite (interface
specification, Sections 1 and 9). The inversion is fixed, and no
register selects it. Pins and pin shapes, the supply pins, the outline
(3771.84 x 941.22 um), the clocks, the port budgets, the register map
apart from ``ID`` and the scan chains are those of release 1.1.

8. Spare cells
==============

The block holds 296 spare gates for metal-only changes, in 37 clusters
over the lanes, the hub, ``host_if`` and ``fe_decim``, as the
specification's Section 12.6 describes (release 1.1's layout, run
``cl5``). The placement stage lists them in the build's
``spare_cells.tsv``, one row for each gate, with the columns given in
the following table.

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
cluster nearest to its logic. Spares and their ties are fixed and under
dont_touch, so an ECO script lifts the mark from a gate, its tie cell
and its tie net (``unset_dont_touch``) before it rewires them.

Revision 2 used 13 gates in 5 clusters, which the ECO lists in
``build/gnss_acq_eco/eco_spares.tsv``. They are given by cluster in the
following table, with what is left in each.

.. list-table:: Spares used by revision 2 (run ``ec1``)
   :header-rows: 1

   * - Cluster
     - Used
     - For
     - Left
   * - ``spare_lane_0_0``
     - 1 inverter
     - Q sign inversion
     - 7
   * - ``spare_lane_2_1``
     - 1 NOR2
     - ``ID`` read decode
     - 7
   * - ``spare_host_if_1``
     - 2 NOR2
     - ``ID`` read decode
     - 6
   * - ``spare_host_if_4``
     - 2 NOR2, 2 NAND2
     - ``ID`` read decode
     - 4
   * - ``spare_hub_7``
     - 2 NAND2, 2 inverters, 1 MUX2
     - ``ID`` read gate, ``ID`` bits 0 and 1
     - 3 (2 NOR2, 1 buffer)

The multiplexer's second input stays on its tie cell, and the ties of
the 12 other gates are left with open outputs. Of the 296 gates, 283
are left: 71 inverters, 70 NAND2, 69 NOR2, 36 MUX2 and 37 buffers, and
32 clusters are untouched.

9. Metal density and fill
=========================

The block carries its own fill on Activ, Metal1 to Metal5 and
TopMetal1. For release 1.1 the GDS stage (``make gds``) streams the
routed block to ``merged.gds`` and then adds the kit's filler shapes
(datatype 22) to its top cell, which gives ``final.gds``
(``scripts/fill_gds.py``). The free area of each layer is cut into
fillers on a fixed grid, at most 5 um square (8 um on TopMetal1). Each
filler keeps the rules' spacing from the drawn shapes and pins of its
layer, 0.42 um on Metal1 to Metal5 (MFil.c) and 3 um on TopMetal1
(TM1Fil.c), and the same spacing from the block's edge. Activ fillers
keep 1.1 um from every cell outline (AFil.c), so none lies over a cell.
Only Metal5 fillers lie over the SRAMs, which draw nothing on that
layer. The fillers are floating.

The ECO fills nothing anew. Its GDS keeps release 1.1's fillers, less
every filler that comes within its layer's spacing of metal that the
ECO added (``eco/fill_gds.py``). The fillers removed on each layer are
given in the following table, from the ECO's fill report of run
``ec1``'s layout. Activ, Metal1 and TopMetal1 keep every filler.

.. list-table:: Fill of release 1.2 against release 1.1 (run ``ec1``)
   :header-rows: 1

   * - Layer
     - Fillers of release 1.1
     - Removed
     - Metal added (um2)
     - Filler area before (um2)
     - Filler area after (um2)
   * - Metal2
     - 113,081
     - 84
     - 78.56
     - 1,212,553.5
     - 1,211,722.9
   * - Metal3
     - 67,728
     - 158
     - 431.86
     - 669,249.8
     - 668,229.1
   * - Metal4
     - 87,118
     - 143
     - 235.78
     - 1,103,296.2
     - 1,101,639.9
   * - Metal5
     - 61,771
     - 29
     - 223.21
     - 843,339.9
     - 843,089.6

The filler area falls by at most 1,656 um2 on a layer (Metal4), under
0.05% of the block's area. The kit's density rules, run apart with the
sign-off command on the GDS of release 1.2 (run ``dn3``, on the GDS of
run ``ec1``), gave the global densities of the following table, beside
those of release 1.1 (run ``dn2``, on the GDS of run ``cl5``). Both
flagged TM2.c alone.

.. list-table:: Density by layer, % (runs ``dn2`` and ``dn3``)
   :header-rows: 1

   * - Layer
     - Minimum
     - Release 1.1 (``dn2``)
     - Release 1.2 (``dn3``)
   * - Activ
     - 35
     - 37.76
     - 37.76
   * - GatPoly
     - 15
     - 22.04
     - 22.04
   * - Metal1
     - 35
     - 49.17
     - 49.17
   * - Metal2
     - 35
     - 46.49
     - 46.47
   * - Metal3
     - 35
     - 40.12
     - 40.10
   * - Metal4
     - 35
     - 47.06
     - 47.02
   * - Metal5
     - 35
     - 44.02
     - 44.01
   * - TopMetal1
     - 25
     - 36.09
     - 36.09
   * - TopMetal2
     - 25
     - 0.00
     - 0.00

On both releases the rules flagged TM2.c alone, the global TopMetal2
density, and no window of any layer. TopMetal2 carries nothing of the
block, so the chip must bring it to the minimum of TM2.c (25%) with its
own routing, grid and fill, over the block too. Chip fill around the
block must keep its own spacing rules to the block's shapes at the
edge.

The timing views and the parasitics are extracted from the routed
database, which holds no fill, so they leave out the capacitance of the
fillers to the wires beside them. ``make fill-timing``, a step of ``make
signoff``, extracts the layout again with the GDS's fillers, once
grounded and once floating, and compares the worst 100 endpoints of each
check (specification, Section 12.5). On release 1.2 (run ``ec1``)
grounded fill cost at most 0.498 ns of setup at the
slow corner, and the worst setup with fill was +0.175 ns.
Hold at the fast corner with fill was +0.067 ns. Release
1.1 read 0.498 ns, +0.175 ns and +0.067 ns (run ``cl5``). The routed
setup margin of the flow holds a fill allowance of 0.50 ns for it. A
chip that times the block from its views should keep that allowance, or
extract the block with its fill.
