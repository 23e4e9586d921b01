.. ------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the macro into the chip
.. ------------------------------------------------------------------

=====================================================================
gnss_acq integration notes
=====================================================================

These notes describe release 1.6 of ``gnss_acq``, the 150 MHz speed
grade of revision 3 with a mend of the fit in ``fll`` (Section 7.1).
Its register map, ``ID`` (0x4741_0603 with six lanes), pins, pin
shapes, supply pins, port budgets and outline are release 1.5's, and
``clk`` runs at 6.666 ns. A fit block that ended before a clear now
keeps its block end and its copy (specification, Section 8.3).
Firmware sees the difference only after such a clear, in the copy,
``FIT_COPY_BLOCK``, ``IRQ_STATUS.FIT_COPY`` and, under hold,
``FIT_MISSED``, and ``ID`` does not tell release 1.6 from release 1.5.
The block was laid out again from synthesis, so the chip must take
every view of Section 1 anew, and its clock tree must deliver ``clk``
about 0.03 ns and ``hclk`` about 0.12 ns earlier against the block's
registers at the slow corner than for release 1.5 (Section 3.1).

Revision 3 added the register field ``FE_SENSE`` (offset 0x038, bits
1:0), which selects a negation of Q ahead of the mixer (``Q_PRE``,
bit 0) and after it (``Q_POST``, bit 1), so that one block serves each
of the four front ends of the specification's Section 3.5. Its reset
value is 1, the sense that revision 2 served with a fixed negation.

1. Views
========

The block is delivered as a hard macro. ``make views`` builds the views
from the final routed database and its GDS (the ``make gds`` target)
into the ``views`` folder of the build, one folder that holds every file
of the hand-off and nothing else. The files are listed in the following
table.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``gnss_acq.gds``
     - GDS of the block, SRAMs, cells and fill included, a copy of the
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

The views of release 1.6 are those of its release run ``mr1``, ``make
signoff`` with ``--release`` in a clean checkout of the release commit,
written from that run's own final DEF, so the manifest names
``5d5dd71`` and lists 11 files. The record run ``mc2`` and ``mr1``
rebuilt the final DEF of run ``mc1`` byte for byte, and its GDS carries the Metal2 and Metal3 fill
of Section 9, filler for filler that of run ``m9``, which was laid on a
copy of ``mc1``'s layout. The figures of these notes come from ``mc1``
and its views, and those of the fill from ``m9``. Release
1.5's views were built again from ``3200da8`` (run ``r15``), whose flow
gave ``hc1``'s figures. The views of the two releases compare file by
file as given in the following table.

.. list-table:: Views of release 1.6 (run ``mc1``) against release 1.5 (``r15``)
   :header-rows: 1

   * - View
     - Release 1.6
   * - ``gnss_acq.gds``
     - new placement and routing on every layer, and fill with 0.80 um
       from drawn shapes on Metal2 and Metal3 (run ``m9``, Section 9)
   * - ``gnss_acq.lef``
     - the same header, pins, pin shapes and obstructions, with new
       antenna figures on some signal pins (180 lines differ, all of
       them antenna figures)
   * - ``gnss_acq.v``, ``gnss_acq_pg.v``
     - a new netlist of 197,179 instances (72,558 standard cells, 6
       SRAMs and 124,615 fill cells) against 198,900 (73,665, 6 and
       125,229)
   * - ``gnss_acq_slow.lib``, ``gnss_acq_fast.lib``
     - the same 155 pins and 293 arcs by kind, with new values
       (Section 3.1 for the clock arcs)
   * - ``gnss_acq_slow.spef``, ``gnss_acq_fast.spef``
     - extracted from the new layout, 72,746 nets against 73,852
   * - ``gnss_acq_func.sdc``, ``gnss_acq_shift.sdc``
     - other reference registers (Section 1.2), every other line equal
   * - ``gnss_acq_scan_chains.tsv``
     - a new order, with the four flops of ``u_fll.job_shift``
       (Section 6)

The two LEF files were compared with ``scripts/lef_compare.py``, the
script of ``make lef-compare``, against release 1.5's LEF (run
``r15``), which reported for run ``mc1``::

   Item              first     second
   size (um)    3771.84x941.22 3771.84x941.22
   signal pins         155        155   shapes 155 and 155, 0 pins changed
   supply pins           2          2   shapes 26 and 26, 0 pins changed
   lef_compare: size, signal pins and supply pins equal

The comparison does not cover obstructions. A line-by-line diff of the
two files found every line outside the antenna figures equal, the
header and the obstructions included.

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
registers are those of the timing output of run ``mc1``.

.. list-table:: Reference registers, slow corner (run ``mc1``)
   :header-rows: 1

   * - Clock
     - Views
     - Arrival (ns)
     - Sign-off
   * - ``clk``
     - ``u_nco_rf.gen_entry[19].value[18]``
     - 2.917
     - ``u_host_if.u_host_regs.u_acq_code_rate.q[31]``
   * - ``hclk``
     - ``u_host_if.u_host_bus.state[2]``
     - 1.254
     - ``scan_lockup_7_1``

The arrival at sign-off's registers was not timed for release 1.6.
Sign-off's clock check gives the mean arrivals that both picks aim at,
2.912 ns (``clk``) and 1.250 ns (``hclk``), within 5 ps of the views'
registers. Note that sign-off's pick for ``hclk`` is
``scan_lockup_7_1``, the lockup latch of chain 7 that ``hclk`` clocks
(Section 6). At the fast corner sign-off picks ``u_nco_rf.gen_entry[8].value[18]`` and
``u_host_if.u_host_bus.hrdata[14]``.

Release 1.5's views counted from ``u_nco_update.pending[1]``
(2.885 ns) and ``u_host_if.u_host_bus.buffer_data[18]`` (1.136 ns; run
``hc1``). The reference means move by +0.032 ns (``clk``) and
+0.118 ns (``hclk``) at the slow corner (Section 3.1).

2. Placement in the chip
========================

The block is a 4:1 strip, long edges north and south, meant to sit
between the front end's digital logic (south) and the processor
subsystem (north). The front-end, temperature and trim pins are on the
south edge, AHB-Lite and ``irq`` on the north edge, and clocks, resets
and scan on the west edge. The pin order along each edge follows the
bus order of the interface specification. The outline, 3771.84 x
941.22 um, is that of every release from 1.0 on, so the chip keeps the
macro's place.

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
pin-table``) from the final DEF of release 1.3 (run ``cl8``), into a
file of their own that this section includes. The final DEFs of
releases 1.1 and 1.2 and of run ``mc1`` (release 1.6) give the same
tables. Every signal pin is a 0.2 um wide rectangle that reaches
0.72 um into the die from its edge.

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
net. These places were frozen at release 1.1, and the new floorplan of
release 1.3 takes each column to its frozen place, so the straps of
release 1.3 are those of releases 1.1 and 1.2 rectangle for rectangle.
Release 1.6 keeps them, with its 26 supply pin shapes equal to release
1.5's (Section 1.1).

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
Section 5 at 1.2 V. Release 1.6's 28.09 mW (run ``mc1``) gives 23.4 mA
a rail, 1.8 mA a column on average, against 23.5 mA for release 1.5
(``hc1``).

3. Clocks and resets
====================

``clk`` and ``hclk`` each enter on one west pin and drive the block's
own trees. The chip must deliver ``clk`` at 150 MHz and ``hclk`` at
50 MHz, asynchronous to each other, and in scan shift both at 25 MHz
from one source. The clock latency inside the block, from pin to
register, is given in Section 3.1.

``rst_n`` may be asserted at any time. It is released inside the block
by a two-flop synchronizer. ``hresetn`` must be released synchronously
to ``hclk``, as AHB-Lite requires, and is used without a synchronizer.
``scan_mode`` must change only while ``rst_n`` is low, because it
selects the reset source ahead of the reset synchronizer. Inside the
block every reset reaches its flops through a buffer tree of its own,
``rst_n`` and ``hresetn`` from their pins (specification, Section
12.2.1). The chip sees the same pins and the same rules as in release
1.2.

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
``mc1``'s sign-off parasitics, over the clock pins of every register,
latch and SRAM, without derates, as sign-off gives its arrival figures.

.. list-table:: Clock latency from pin to register, ns (run ``mc1``)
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
     - 2.475 to 3.090
     - 2.477 to 3.383
     - 2.771 to 3.063
     - 2.917
     - 2.603 / 2.912 / 3.224
   * - slow
     - ``hclk``
     - 0.967 to 1.139
     - 1.074 to 1.368
     - 1.191 to 1.317
     - 1.254
     - 1.124 / 1.251 / 1.295
   * - fast
     - ``clk``
     - 1.072 to 1.272
     - 1.067 to 1.389
     - 1.181 to 1.305
     - 1.243
     - 1.121 / 1.235 / 1.325
   * - fast
     - ``hclk``
     - 0.428 to 0.501
     - 0.465 to 0.591
     - 0.505 to 0.558
     - 0.532
     - 0.487 / 0.541 / 0.560

The chip must clock its registers at the block's ports as late as the
block's reference register, so its tree delivers ``clk`` to the block's
pin about 2.92 ns ahead of those registers at the slow corner and
1.24 ns ahead at the fast one (``hclk`` 1.25 and 0.53 ns). The latency
of ``clk`` changes by 1.674 ns between the corners, which the chip's own
tree must follow to within the port margins of Section 4.2, so the chip
is timed at both corners with the models.

At the slow corner the reference mean of ``clk`` is 2.917 against
2.885 ns in release 1.5 (run ``hc1``), so the chip's ``clk`` tree must
deliver the clock about 0.03 ns earlier than for release 1.5 (0.07 ns
at the fast corner, 1.243 against 1.171 ns). The reference means of
``hclk`` are 1.254 and 0.532 ns against 1.136 and 0.495 ns, so ``hclk``
must come 0.12 ns earlier at the slow corner and 0.04 ns earlier at the
fast one. The reference registers are ``u_nco_rf.gen_entry[19].value[18]``
and ``u_host_if.u_host_bus.state[2]``. The spread of ``clk`` with
sign-off's parasitics is 0.621 ns against 0.464 ns in release 1.5, and
its latest pin is ``u_dump_path.kind_q``. The clock check of sign-off
passed at the typical corner with a worst clock slew of 127.6 ps (limit
150 ps, run ``mc1``).

The route stage gives 13 registers of ``u_dump_path`` a clock pad of
their own (``late_clock``, ``sg13g2_buf_2``), which clocks them about
0.10 ns later at the slow corner (specification, Section 12.5). They
are four write registers of ``corr_ram0``, one capture register of
``corr_ram1`` and eight of the held peak. None of them is a port
register, so the port budgets do not see them.

The model's clock-tree paths do not span the flat latencies. The
latest model arrival of ``clk`` lies 0.293 ns (slow corner) before the
latest flat one, and the earliest ends of the two agree within 5 ps.
Which sinks the model writer counts was not established. A chip tree
balanced to the middle of the model's range clocks its registers
0.13 ns (``clk``) and 0.20 ns (``hclk``) ahead of the reference
register at the slow corner, and 0.07 ns for both at the fast one,
which input hold and output setup at the ports then lose. The hold
margins of Section 4.2 cover that at the slow corner, but the AHB-Lite
inputs, with 0.080 ns of hold at the fast corner, would keep only about
0.01 ns, so the chip should balance its tree to the reference register.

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
     - 6.666
     - 2.5
     - 0.2
     - 3.966
   * - AHB-Lite in (``hresetn`` included), ``hreadyout``, ``hresp``,
       ``hrdata``, ``irq`` out
     - ``hclk``
     - 20.0
     - 9.0
     - 0.6
     - 10.4
   * - ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - 6.666
     - 2.5
     - 0.2
     - 3.966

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
parasitics that run ``mc1`` extracted for each corner (the block side
of ``scripts/integration_timing.tcl`` with ``SPEF`` set to them).

.. list-table:: Worst slack of each port group, ns (run ``mc1``)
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
     - 5.542
     - 2.479
     - 2.477
     - 2.482
     - +2.3
   * - slow
     - front end in
     - hold
     - -2.383
     - 0.388
     - 0.391
     - 0.390
     - -2.7
   * - slow
     - ``trim_word`` out
     - setup
     - -0.231
     - 2.831
     - 2.836
     - 2.825
     - -4.5
   * - slow
     - ``trim_word`` out
     - hold
     - 3.511
     - 0.740
     - 0.739
     - 0.735
     - +0.8
   * - slow
     - AHB-Lite in
     - setup
     - 7.454
     - 6.137
     - 6.133
     - 6.176
     - +4.6
   * - slow
     - AHB-Lite in
     - hold
     - -0.864
     - 0.327
     - 0.333
     - 0.330
     - -5.5
   * - slow
     - ``hresetn``
     - setup
     - 9.398
     - 8.081
     - 8.077
     - 8.096
     - +3.4
   * - slow
     - ``hresetn``
     - hold
     - 0.445
     - 1.636
     - 1.640
     - 1.628
     - -4.3
   * - slow
     - AHB-Lite out
     - setup
     - 8.153
     - 9.470
     - 9.477
     - 9.484
     - -7.3
   * - slow
     - AHB-Lite out
     - hold
     - 1.759
     - 0.568
     - 0.562
     - 0.564
     - +5.8
   * - fast
     - front end in
     - setup
     - 4.617
     - 3.312
     - 3.310
     - 3.311
     - +2.2
   * - fast
     - front end in
     - hold
     - -1.013
     - 0.168
     - 0.171
     - 0.170
     - -2.7
   * - fast
     - ``trim_word`` out
     - setup
     - 2.273
     - 3.578
     - 3.581
     - 3.578
     - -3.4
   * - fast
     - ``trim_word`` out
     - hold
     - 1.407
     - 0.226
     - 0.225
     - 0.221
     - +1.6
   * - fast
     - AHB-Lite in
     - setup
     - 9.348
     - 8.789
     - 8.786
     - 8.800
     - +3.1
   * - fast
     - AHB-Lite in
     - hold
     - -0.425
     - 0.080
     - 0.084
     - 0.082
     - -3.7
   * - fast
     - ``hresetn``
     - setup
     - 10.086
     - 9.527
     - 9.524
     - 9.530
     - +3.2
   * - fast
     - ``hresetn``
     - hold
     - 0.059
     - 0.564
     - 0.568
     - 0.564
     - -3.7
   * - fast
     - AHB-Lite out
     - setup
     - 9.476
     - 10.034
     - 10.039
     - 10.041
     - -4.9
   * - fast
     - AHB-Lite out
     - hold
     - 0.715
     - 0.210
     - 0.206
     - 0.207
     - +3.7

Against release 1.5 (run ``hc1``), with the same period and budgets,
every row moves by 0.13 ns or less except the setup of the AHB-Lite
inputs, which gains 0.63 ns at the slow corner and 0.24 ns at the fast
one. The tightest row, the hold of the AHB-Lite inputs at the fast
corner, reads +0.080 against +0.081 ns. The worst slacks of the whole
block, flat on the views, are setup +0.554 ns and hold +0.196 ns at the
slow corner and setup +2.829 ns and hold +0.066 ns at the fast one
(+0.573 and +0.195 ns at the slow corner with the sign-off parasitics).
Sign-off of run ``mc1`` read setup +0.573 ns at the slow corner and hold
+0.067 ns at the fast one, against +0.562 and +0.069 ns for release 1.5
(``hc1``). The views and flat timing agree within 7.3 ps on every row.

The at-pin column shows what the chip sees if it counts the budgets
from its clock edge at the block's pin. The front-end inputs then miss
hold by 2.38 ns at the slow corner and 1.01 ns at the fast one, the
AHB-Lite inputs by 0.86 and 0.43 ns, and ``trim_word`` misses setup by
0.23 ns at the slow corner, because the block's registers are clocked
one reference latency later (Section 3.1). The budgets hold only when
the chip's registers are clocked with the block's reference register.

5. Power
========

The static IR-drop limit inside the block is 3% per rail, this
block's share of the chip's budget, measured from the TopMetal1 pins.
The chip's own grid down to those pins must stay within the rest of
the chip's budget, because the two drops add. The block's grid is
designed to a static drop of 0.5% (specification, Section 12.3), so
that 2.5% of the limit is left for the dynamic drop, which no check of
the block measures, and for the chip's share from TopMetal2 down.
The sign-off run of release 1.6's layout read 0.37% on VDD (4.45 mV)
and 0.34% on VSS (4.04 mV) at the typical corner on the workload's
activity (run ``mc1``), against 0.47% in release 1.5 (run ``hc1``). The
worst lies at a clock leaf buffer at (737, 635) um, in the rows from
620 to 810 um where two tap columns carry no stacks (specification,
Section 12.3). The block draws 28.1 mW on the workload at the typical
corner with ``clk`` at 150 MHz (run ``mc1``), from a 1.2 V supply,
against 28.2 mW in release 1.5, and the clock network draws 7.3 mW of
it. The chip's grid should bring each rail to the 13 strap columns of
Section 2.2 with its own drop within its share.

6. Test
=======

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, 13,356
flops in all. Chains 0, 2, 4 and 6 hold 1,670 flops each and chains 1,
3, 5 and 7 hold 1,669. In ``scan_mode`` the compute reset comes
straight from ``rst_n``. Every change of clock along a chain passes
through a lockup latch, clocked with the flops ahead of it. Chains 0 to
6 hold ``clk`` flops alone. Chain 7 holds the 125 ``hclk`` flops as one
segment: it runs from ``clk`` flops through ``scan_lockup_7_0`` (clocked
by ``clk``) to the segment and back through ``scan_lockup_7_1`` (clocked
by ``hclk``) to ``clk`` flops, which gives two lockup latches in all.
The chains are ordered at placement, both ends of each chain within the
westmost lane column, and the routed database gets no scan change
(specification, Section 12.4). The target check of run ``mc1`` found
the farthest chain end 47.5 um from the west edge (limit 268.7 um) and
2 lockup latches for 2 clock changes. The flow writes the chain order
into the build's ``scan_chains_final.tsv``, one row for each flop or
latch from ``scan_in`` to ``scan_out``, which is the input for pattern
generation.

The scan order views of releases 1.3 to 1.5 were equal byte for byte
(runs ``cl8``, ``rc3`` and ``hc1``). Release 1.6 adds the four flops of
``u_fll.job_shift`` to chain 2, and the chains were ordered again at
placement, so the order of every chain is new and patterns must be
generated anew from the scan order view of release 1.6, on its own
netlist. ``make scan-sim`` shifts patterns through every chain of the
final netlist. It passed on the final netlist of run ``mc1``.

7. Changes after RTL freeze
===========================

The RTL was frozen for releases 1.0 to 1.2 at the commit that the
specification's Section 14 names, and release 1.2 changed the block by a
metal-only ECO on release 1.1's routed layout. Revision 3 changes the
RTL after that freeze, for a register field that an ECO on spare gates
could not make, so release 1.3 is built from synthesis to GDS as a
full-layer release, and its RTL is frozen again at its own commit. The
outline, the pins, the supply pins and the limits stay as they were, so
the chip keeps the macro's place, footprint and connections. Release
1.4 keeps release 1.3's RTL, which is locked, and changes the layout
alone, and release 1.5 runs the same RTL at 150 MHz. Release 1.6 mends
a fault of the fit in ``fll`` and is built again from synthesis to GDS
within the same outline and pins.

7.1 Release 1.6
---------------

Release 1.6 is release 1.5 with a mend of the fit in ``fll``, so that
a block that ended before a clear keeps its block end and its copy
(specification, Section 8.3, and run record *Fit block end at a
clear*).
The mend adds a 4-bit register, ``job_shift``, which keeps the old
block length for the block end, and with it four scan flops. The route
stage gives 13 late registers a clock pad of their own (specification,
Section 12.5), and Metal2 and Metal3 fillers keep 0.80 um from drawn
shapes (Section 9). For the chip the following changes, all from run
``mc1`` against release 1.5's ``hc1`` unless another run is named:

.. list-table:: Release 1.6 against release 1.5, for the chip
   :header-rows: 1

   * - Item
     - Release 1.5 (``hc1``)
     - Release 1.6 (``mc1``)
   * - fit block end at a clear
     - dropped, with its copy, where the block ended at the epoch step
       of ``e + 2``
     - kept, with its copy, ``FIT_COPY_BLOCK``, ``IRQ_STATUS.FIT_COPY``
       and, under hold, ``FIT_MISSED``
   * - register map, ``ID``, pins, supply pins, outline, port budgets,
       ``clk`` at 150 MHz
     - revision 3
     - unchanged; LEF size and pins equal (``make lef-compare``)
   * - reference latency of ``clk``, slow / fast corner (mean)
     - 2.885 / 1.171 ns
     - 2.917 / 1.243 ns (Section 3.1)
   * - reference latency of ``hclk``, slow / fast corner (mean)
     - 1.136 / 0.495 ns
     - 1.254 / 0.532 ns (Section 3.1)
   * - worst slack, setup slow / hold fast, flat on the views
     - +0.558 / +0.072 ns
     - +0.554 / +0.066 ns (Section 4.2)
   * - worst setup slow / hold fast inside the block at sign-off
     - +0.562 / +0.069 ns
     - +0.573 / +0.067 ns
   * - registers with a clock pad of their own
     - none
     - 13 in ``u_dump_path`` (Section 3.1)
   * - clock slew inside the block, typical corner
     - 117.3 ps
     - 127.6 ps (limit 150 ps)
   * - power, workload run, typical corner
     - 28.2 mW
     - 28.1 mW (Section 5)
   * - static drop, worst rail
     - 0.47% (VSS)
     - 0.37% (VDD) (Section 5)
   * - scan order
     - 8 chains of 1,669 flops, 2 lockup latches
     - 8 chains of 1,669 or 1,670 flops, 2 lockup latches, new order
       (Section 6)
   * - spare clusters
     - 22 in the hub, 2 in each lane
     - 20 in the hub, 3 in ``lane_4`` and ``lane_5``, 2 in the other
       lanes (Section 8)
   * - fill on Metal2 and Metal3
     - 0.42 um from drawn shapes
     - 0.80 um (run ``m9``, Section 9)
   * - largest setup change with grounded fill, worst setup with fill
     - 0.482 ns, +0.299 ns
     - 0.475 ns, +0.360 ns (run ``m9``, Section 9)

The chip's ``clk`` tree must deliver the clock 0.03 ns earlier at the
slow corner and 0.07 ns earlier at the fast corner against the block's
registers than for release 1.5, and its ``hclk`` tree 0.12 and 0.04 ns
earlier. Firmware written for release 1.5 runs unchanged.

7.2 Release 1.5
---------------

Release 1.5 is the 150 MHz speed grade of revision 3 (specification,
Section 15; release notes, Section 2). ``clk`` is constrained at
6.666 ns, and the views, the timing models and the SDC carry that
period. For the chip the following changes, all from run ``hc1``
against release 1.4's ``rc3``:

.. list-table:: Release 1.5 against release 1.4, for the chip
   :header-rows: 1

   * - Item
     - Release 1.4 (``rc3``)
     - Release 1.5 (``hc1``)
   * - ``clk`` at the slow corner
     - 140 MHz (7.142 ns)
     - 150 MHz (6.666 ns)
   * - function, register map, ``ID``, pins, supply pins, outline,
       port budgets
     - revision 3
     - unchanged; LEF size and pins equal (``make lef-compare``)
   * - reference latency of ``clk``, slow / fast corner (mean)
     - 2.806 / 1.143 ns
     - 2.885 / 1.171 ns (Section 3.1)
   * - worst port slack, setup / hold, flat on the views
     - +0.582 / +0.062 ns
     - +0.558 / +0.072 ns (Section 4.2)
   * - power, workload run, typical corner
     - 26.2 mW
     - 28.2 mW (Section 5)
   * - static drop, worst rail
     - 0.316%
     - 0.47% (Section 5)
   * - spare clusters
     - release 1.3's places
     - 22 in the hub, 2 in each lane (Section 8)
   * - fill on Metal4 and Metal5
     - 0.42 um from drawn shapes
     - 1.05 um (Section 9)

The chip's ``clk`` tree must deliver the clock 0.08 ns earlier against
the block's registers than for release 1.4, and its own paths to the
block's ports must meet the budgets of Section 4.1 at 6.666 ns.

7.3 Release 1.4
---------------

Release 1.4 is revision 3 with a new layout for lower power
(specification, Section 12.7; release notes, Section 3). The clock
trees are built of ``sg13g2_buf_2`` and ``sg13g2_buf_4`` with an
``sg13g2_buf_16`` at each root, the placer's inverters are taken out
and ties stand at their pins. For the chip the following changes, all
from run ``rc3`` against release 1.3's ``cl8``:

.. list-table:: Release 1.4 against release 1.3, for the chip
   :header-rows: 1

   * - Item
     - Release 1.3 (``cl8``)
     - Release 1.4 (``rc3``)
   * - function, register map, ``ID``, pins, supply pins, outline
     - revision 3
     - unchanged; LEF size and pins equal (``make lef-compare``)
   * - power, workload run, typical corner
     - 29.9 mW, clock network 10.24 mW
     - 26.2 mW, clock network 6.75 mW (Section 5)
   * - static drop, typical corner
     - 0.325%
     - 0.316%
   * - ``clk`` latency, reference mean, slow / fast corner
     - 2.459 / 1.034 ns
     - 2.806 / 1.143 ns: the chip's tree delivers ``clk`` earlier
       (Section 3.1)
   * - ``hclk`` latency, reference mean, slow / fast corner
     - 1.118 / 0.482 ns
     - 1.142 / 0.484 ns
   * - tightest port slack, slow / fast corner
     - AHB-Lite in hold +0.283 / +0.078 ns
     - AHB-Lite in hold +0.326 / +0.075 ns; front-end in hold
       +0.386 ns at the slow corner (+0.674 ns) (Section 4.2)
   * - Liberty models
     - 155 pins, 293 arcs
     - the same pins and arcs by kind, new values; models within
       7.8 ps of flat timing (3.8 ps)
   * - clock slew inside the block, typical corner
     - 63.7 ps
     - 120.3 ps (limit 150 ps)
   * - worst setup / hold inside the block at sign-off
     - +0.754 / +0.078 ns
     - +0.648 / +0.062 ns
   * - scan order
     - 8 chains of 1,669 flops, 2 lockup latches
     - the same file byte for byte (Section 6)
   * - spare gates
     - 288 in 36 clusters
     - 288 in 36 clusters at new places (``spare_cells.tsv`` of the
       build)

The spare places and fill tables of release 1.4 were not tabulated. The density rules apart were run
on release 1.4's GDS (run ``dn6``, run record *Release 1.4*).

7.4 Release 1.3
---------------

Release 1.3 is revision 3 (specification, Sections 3.5 and 14.1, and
interface specification, Sections 4 and 9). Besides ``FE_SENSE``, its
layout has designed reset trees (specification, Section 12.2.1), a new
floorplan within the same outline (the hub's new members, the broadcast
columns, a gutter, cell-free boxes and spans of the tap columns without
via stacks, specification, Sections 12.1 and 12.3), scan chains ordered
at placement, and spare gates placed again (Section 8). The sources and
make rules of revision 2's ECO are removed, and release 1.2 remains
buildable from its own commit, ``80d62bf``. What changes for the chip is
given in the following table.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Item
     - Release 1.2, revision 2
     - Release 1.3, revision 3
   * - front end served
     - the conjugate of the low-side front end, IF at -fs/4
     - any of the four senses of the specification's Section 3.5,
       selected by ``FE_SENSE``
   * - Q ahead of the filter
     - negated at the port register (``~fe_data[1]``), fixed
     - negated ahead of the mixer where ``Q_PRE`` is 1 and after it
       where ``Q_POST`` is 1
   * - register 0x038
     - none, an access gets ERROR
     - ``FE_SENSE``, RW, reset value 0x1 (``Q_PRE``), which takes Q
       as revision 2 did
   * - ``ID`` with six lanes
     - 0x4741_0602
     - 0x4741_0603
   * - layout
     - release 1.1's layout with 13 spare gates joined
     - new from synthesis on, all layers
   * - views
     - run ``ec1``
     - run ``cl8``, every view new (Section 1.1)
   * - reference registers of the SDC views
     - ``u_epoch_store.gen_slot[0].gen_channel[6].value[76]``,
       ``u_host_if.u_host_bus.command_addr[1]``
     - ``u_nco_rf.gen_entry[1].value[27]``,
       ``u_host_if.u_host_bus.buffer_data[26]``
   * - scan chains
     - 1,668 or 1,669 flops, 6 lockup latches
     - 1,669 flops each, 2 lockup latches
   * - spare gates
     - 296 in 37 clusters, 13 used
     - 288 in 36 clusters, none used
   * - update loop, setup slow / hold fast (sign-off parasitics)
     - +0.904 / +0.220 ns (``ec1``)
     - +0.797 / +0.223 ns (``cl8``)
   * - worst setup, slow corner / hold, fast corner (sign-off)
     - +0.528 / +0.066 ns (``ec1``)
     - +0.754 / +0.078 ns (``cl8``)

Firmware written for release 1.2 runs unchanged with release 1.2's
front end, provided that it accepts revision 3 in ``ID`` bits 7:0
where it checks for revision 2. With any other front end, firmware must
write ``FE_SENSE``, under the rules of the specification's Section 3.5,
which also gives how to find the setting from one satellite. The
format of ``fe_data`` is unchanged (sign and magnitude for each
component). Pins and pin shapes, the supply pins, the outline, the
clocks and the port budgets are those of release 1.2. The clock
latencies and port slacks of Sections 3.1 and 4.2 are this layout's
own.

7.5 Release 1.2
---------------

Release 1.2 was revision 2, for the conjugate of the low-side front
end. It was made as a metal-only ECO on release 1.1's final layout,
which it recognized by the checksum of its DEF: 13 of the spare gates
negated Q at the port register and gave revision 2 in ``ID``, and only
the 26 nets whose pins changed were routed again, with no cell added,
moved, resized or removed (run ``ec1``, run record *ECO of revision 2*).
Its views are those compared in Section 1.1.

8. Spare cells
==============

The block holds 288 spare gates for metal-only changes, in 36 clusters
of eight over the lanes, the hub, ``host_if`` and ``fe_decim``, placed
as the specification's Section 12.6 describes. The clusters of release
1.6 by place are given in the following table, from the placement log
and the spare list of run ``mc1``. Release 1.5's layout (run ``hc1``)
gave the hub 22 clusters and each lane 2.

.. list-table:: Spare clusters by place (run ``mc1``)
   :header-rows: 1

   * - Place
     - Tiles with cells
     - Clusters
     - Gates
   * - ``lane_0`` to ``lane_3``
     - 3 each
     - 2 each
     - 16 each
   * - ``lane_4``, ``lane_5``
     - 3 each
     - 3 each
     - 24 each
   * - hub
     - 24
     - 20
     - 160
   * - ``host_if``
     - 6
     - 1
     - 8
   * - ``fe_decim``
     - 3
     - 1
     - 8
   * - total
     - 51
     - 36
     - 288

Every place first takes its own fullest tile (280 um on a side in this
layout's settings), and the other clusters go to the fullest tiles of
all places. The hub's tiles hold the most cells, so it takes 20
clusters. The emptiest tile chosen holds 190 cells (``fe_decim``), and
the fullest tile left out 838 (hub). The gates of a cluster lie within
32 um of each other.

The placement stage lists the gates in the build's ``spare_cells.tsv``,
one row for each gate, with the columns given in the following table.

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
place with its output open. The gates of a cluster lie close together,
so a change that needs several gates takes them from the cluster
nearest to its logic. Spares and their ties are fixed and under
dont_touch, so an ECO script lifts the mark from a gate, its tie cell
and its tie net (``unset_dont_touch``) before it rewires them.

Revision 3 and the fit's mend of release 1.6 are made in the RTL and
use no spare, so all 288 gates are free: 72 inverters, 72 NAND2, 72
NOR2, 36 MUX2 and 36 buffers. The
spares of release 1.2, and the 13 that its ECO used, belong to release
1.1's layout and have no meaning on this one.

9. Metal density and fill
=========================

The block carries its own fill on Activ, Metal1 to Metal5 and
TopMetal1. The GDS stage (``make gds``) streams the routed block to
``merged.gds`` and then adds the kit's filler shapes (datatype 22) to
its top cell, which gives ``final.gds`` (``scripts/fill_gds.py``). The
free area of each layer is cut into fillers on a fixed grid, at most
5 um square (8 um on TopMetal1). Each filler keeps its spacing from the
drawn shapes and pins of its layer, and the same spacing from the
block's edge. The spacing is the rule's 0.42 um on Metal1 (MFil.c)
and 3 um on TopMetal1 (TM1Fil.c). Metal4 and Metal5 keep 1.05 um,
because fill beside their long wires slowed the clock tree and the data
paths. Metal2 and Metal3 keep 0.80 um, because fill beside and under
the front end's decimated valid, a long Metal3 wire above the south
SRAMs, took up to 0.594 ns of setup from the sample ring on the layout
of run ``mc1`` (specification, Section 12.5). Activ fillers keep 1.1 um
from every cell outline (AFil.c), so none lies over a cell. Only Metal5
fillers lie over the SRAMs, which draw nothing on that layer. The
fillers are floating.

Releases 1.3 to 1.6 fill their own GDS in this way, release 1.5 with
the wider spacing on Metal4 and Metal5 and release 1.6 on Metal2 and
Metal3 as well. The fillers of releases 1.3, 1.5 and 1.6 are given by
layer in the following table, from the fill logs of runs ``cl8``,
``hc1`` and ``m9``. Run ``m9`` filled a copy of ``mc1``'s layout with
the spacing of release 1.6.

.. list-table:: Fillers by layer, releases 1.3 (``cl8``), 1.5 (``hc1``) and 1.6 (``m9``)
   :header-rows: 1

   * - Layer
     - Fillers, 1.3
     - Area, 1.3 (um2)
     - Fillers, 1.5
     - Area, 1.5 (um2)
     - Fillers, 1.6
     - Area, 1.6 (um2)
     - Area, 1.6 (% of the die)
   * - Activ
     - 6,417
     - 139,293.7
     - 6,417
     - 139,293.2
     - 6,417
     - 139,293.1
     - 3.92
   * - Metal1
     - 83,876
     - 778,355.5
     - 83,622
     - 785,596.9
     - 83,521
     - 786,893.4
     - 22.17
   * - Metal2
     - 112,761
     - 1,299,571.3
     - 112,059
     - 1,317,729.2
     - 91,266
     - 1,032,671.2
     - 29.09
   * - Metal3
     - 85,916
     - 946,533.8
     - 89,439
     - 1,032,025.8
     - 55,998
     - 744,203.7
     - 20.96
   * - Metal4
     - 94,481
     - 1,320,890.6
     - 70,489
     - 1,026,964.5
     - 69,614
     - 1,014,073.9
     - 28.56
   * - Metal5
     - 86,595
     - 1,281,393.5
     - 63,083
     - 1,069,674.1
     - 60,560
     - 1,043,008.6
     - 29.38
   * - TopMetal1
     - 19,400
     - 1,228,551.4
     - 19,400
     - 1,228,551.4
     - 19,400
     - 1,228,551.4
     - 34.61

TopMetal1 holds the same fillers, since its straps and their places are
unchanged. Against release 1.5 the wider spacing takes 285,000 um2 of
fill from Metal2 and 288,000 um2 from Metal3.

The kit's density rules, run apart with the sign-off command on the
GDS of release 1.3 (run ``dn4``, on the GDS of run ``cl8``), flagged
TM2.c alone, the global TopMetal2 density, with one marker and no
window of any layer, as on release 1.2 (run ``dn3``). On release 1.5's
GDS (run ``dn7``, on the GDS of run ``hc1``) the rules again flagged
TM2.c alone. On the GDS of run ``m9``, which holds release 1.6's layout
and fill, the density deck (run ``dn9``) flagged TM2.c alone, with one
marker and no window of any layer. The global densities that the deck
reported are given in the following table.

.. list-table:: Global density, percent (runs ``dn3``, ``dn4`` and ``dn9``)
   :header-rows: 1

   * - Layer
     - Minimum
     - Release 1.2 (``dn3``)
     - Release 1.3 (``dn4``)
     - Release 1.6 (``dn9``)
   * - Activ
     - 35
     - 37.76
     - 37.61
     - 37.55
   * - GatPoly
     - 15
     - 22.04
     - 22.34
     - 22.45
   * - Metal1
     - 35
     - 49.17
     - 49.54
     - 49.64
   * - Metal2
     - 35
     - 46.47
     - 48.44
     - 40.75
   * - Metal3
     - 35
     - 40.10
     - 44.74
     - 38.40
   * - Metal4
     - 35
     - 47.02
     - 51.41
     - 42.21
   * - Metal5
     - 35
     - 44.01
     - 51.11
     - 43.49
   * - TopMetal1
     - 25
     - 36.09
     - 36.09
     - 36.09
   * - TopMetal2
     - 25
     - 0.00
     - 0.00
     - 0.00

With the wider spacing Metal2 and Metal3 stand 5.75 and 3.40 points
above the minimum of M2.j and M3.j. Only the density deck's report of
``dn9`` is given here.

TopMetal2 carries nothing of the block, so the chip must bring it to the
minimum of TM2.c (25%) with its own routing, grid and fill, over the
block too. Chip fill around the block must keep its own spacing rules
to the block's shapes at the edge.

The timing views and the parasitics are extracted from the routed
database, which holds no fill, so they leave out the capacitance of the
fillers to the wires beside them. ``make fill-timing``, a step of ``make
signoff``, extracts the layout again with the GDS's fillers, once
grounded and once floating, and compares every endpoint of each check
(specification, Section 12.5). On release 1.6's layout with its fill
(run ``m9``), over all 40,690 setup endpoints, grounded fill cost at
most 0.475 ns of setup at the slow corner, at the sample ring's
``ms_sample[9]``, and the worst setup with fill was +0.360 ns. Hold
with fill was +0.066 ns at the fast corner and +0.156 ns at the slow
one. Release 1.5 read 0.482 ns and +0.299 ns (run ``hc1``). The routed
setup margin of the flow holds a fill allowance of 0.50 ns for it. A
chip that times the block from its views should keep that allowance,
or extract the block with its fill.
