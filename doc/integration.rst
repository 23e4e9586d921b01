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
       ``scan_out``, a copy of ``build/gnss_acq/scan_chains_final.tsv``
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
SHA-256 5d68abea6a5c, listed 920340b0b991``). A copy with a ``source``
line appended to the functional SDC fails the manifest and the
stand-alone items. Both copies were made of the views of run ``cl1``.

The views of release 1.1 were built by run ``cl5`` from a clean tree at
commit ``9aafeb5`` (final DEF with SHA-256 ``4aedcd8e``, the DEF that its
sign-off run read), whose layout the release commit holds, and the check
passed 19 of 19 items. The release runs ``rl2`` and ``cl6`` built them
again from clean trees at the release commit ``a5e9bbb``, from the same
DEF, and the check passed 19 of 19 items in each. The LEF's supply pins are the 13 strap pairs of Section
2.2; the signal pins are unchanged from release 1.0. The GDS of each
build differs from the others only in the date in its header.

The views of release 1.0 follow. The views of the closure layout (run ``cl1``, final DEF with SHA-256
``c27034b3``, the DEF that the sign-off run read) were built at commit
``1d7d128`` from a clean tree, and the check passed 19 of 19 items. The
views of release 1.0 (run ``rl1``) were built at the tagged commit
``15e638a`` from a clean tree from the same DEF, and the check passed 19
of 19 items. They equal those of ``cl1`` but for the GDS
(SHA-256 ``d1b42990``), whose fill covers Metal5 over the SRAMs.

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
they need not be the ones that sign-off picks. Their arrivals in run
``cl1`` are given in the following table for the slow corner, as the
mean of early and late arrival, from flat timing of the views
(Section 4.2) and from the timing output of the run's sign-off at
commit ``1d7d128`` (run record *Runs it1 to ex6 and cl1: merged flow
and closure sign-off*, Section 5).

.. list-table:: Reference registers, slow corner
   :header-rows: 1

   * - Clock
     - Views
     - Arrival (ns)
     - Sign-off
     - Arrival (ns)
   * - ``clk``
     - ``u_epoch_store.gen_slot[1].gen_channel[5].value[115]``
     - 2.491
     - ``u_nco_rf.gen_entry[24].value[20]``
     - 2.492
   * - ``hclk``
     - ``u_host_if.u_host_bus.command_addr[8]``
     - 1.174
     - ``u_host_if.u_host_bus.command_addr[8]``
     - 1.169

Both pick the same ``hclk`` register, which arrives 5 ps later in the
views. With the sign-off run's SPEF it arrives at 1.169 ns, as in
sign-off, so the difference comes from the parasitics alone.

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
``cl4`` (release 1.1), into a file of their own that this section includes. Every
signal pin is a 0.2 um wide rectangle that reaches 0.72 um into the die
from its edge.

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
net. Release 1.0 had 49 and 50 straps at a pitch of 75.6 um, so a chip
grid drawn for release 1.0 must be redrawn.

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
times across the block; the block's whole current is 24.8 mA a rail at
the typical corner in release 1.0 (run ``rl1``), 1.9 mA a column on
average.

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
early and late. The figures are those of run ``cl1``, from the
boundary timing of Section 4.2 on the views of Section 1.1.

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
     - 1.952 to 2.777
     - 1.988 to 3.062
     - 2.366 to 2.615
     - 2.491
   * - slow
     - ``hclk``
     - 1.062 to 1.174
     - 1.079 to 1.311
     - 1.115 to 1.233
     - 1.174
   * - fast
     - ``clk``
     - 0.889 to 1.242
     - 0.896 to 1.360
     - 1.050 to 1.161
     - 1.106
   * - fast
     - ``hclk``
     - 0.432 to 0.517
     - 0.439 to 0.575
     - 0.459 to 0.507
     - 0.483

The chip must clock its registers at the block's ports as late as the
block's reference register, so its tree delivers ``clk`` to the block's
pin about 2.49 ns ahead of those registers at the slow corner and
1.11 ns ahead at the fast one (``hclk`` 1.17 and 0.48 ns). The
latency of ``clk`` changes by 1.385 ns between the corners, which the
chip's own tree must follow to within the port margins of Section 4.2,
so the chip is timed at both corners with the models.

The model's clock-tree paths do not span the flat latencies. For both
clocks at both corners, both ends of the model's range lie below the
flat ones. The latest model arrival lies 0.285 ns (``clk``, slow)
before the latest flat one, a register of ``u_host_if.u_host_regs``.
Which sinks the model writer counts was not established. A chip tree
balanced to the middle of the model's range clocks its registers
0.13 ns (``clk``) and 0.06 ns (``hclk``) ahead of the reference
register at the slow corner, and 0.04 and 0.01 ns at the fast one,
which input hold and output setup at the ports then lose. The hold
margins of Section 4.2 cover that at both corners.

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

On release 1.1, ``make integration-timing`` on the views of run ``c4``
(the layout of ``cl5``, final DEF ``4aedcd8e``, built in the working
tree) gave the report below: every row within 6.0 ps, the worst slacks
of the flat block +0.571 ns setup and +0.218 ns hold at the slow corner
and +3.077 ns setup and +0.068 ns hold at the fast one, and the
reference registers' arrivals that Sections 1.2 and 3.1 use. The tables
that follow in this section, and those of Sections 1.2 and 3.1, give
release 1.0's figures (run ``cl1``), which were not measured again for
release 1.1 in their other columns.

::

   corner ports         check    at pin       top     block    diff
   ----------------------------------------------------------------
   slow   frontend_in   setup     5.519     2.894     2.890    +3.7
   slow   frontend_in   hold     -1.821     0.554     0.558    -4.5
   slow   frontend_out  setup     0.608     3.233     3.239    -6.0
   slow   frontend_out  hold      2.924     0.549     0.544    +5.0
   slow   ahb_in        setup     6.103     4.719     4.717    +1.8
   slow   ahb_in        hold     -0.868     0.384     0.388    -3.2
   slow   ahb_reset     setup     8.397     7.013     7.012    +1.0
   slow   ahb_reset     hold      0.037     1.290     1.292    -2.4
   slow   ahb_out       setup     7.228     8.612     8.617    -4.5
   slow   ahb_out       hold      1.814     0.562     0.559    +3.4
   slow   all           setup                         0.571
   slow   all           hold                          0.218
   fast   frontend_in   setup     4.998     3.854     3.852    +2.4
   fast   frontend_in   hold     -0.885     0.150     0.153    -2.8
   fast   frontend_out  setup     2.824     3.967     3.971    -4.1
   fast   frontend_out  hold      1.253     0.218     0.215    +3.0
   fast   ahb_in        setup     8.873     8.312     8.310    +1.9
   fast   ahb_in        hold     -0.401     0.107     0.109    -2.2
   fast   ahb_reset     setup     9.630     9.069     9.067    +1.4
   fast   ahb_reset     hold     -0.059     0.449     0.451    -2.0
   fast   ahb_out       setup     9.139     9.699     9.702    -2.6
   fast   ahb_out       hold      0.725     0.217     0.215    +2.1
   fast   all           setup                         3.077
   fast   all           hold                          0.068

   Clock arrival at the reference register of the budgets (ns)
   slow   clk   early 2.375 late 2.625  u_epoch_store.gen_slot[1].gen_channel[3].value[139]$_DFF_PN0_/CLK
   slow   hclk  early 1.252 late 1.384  u_host_if.u_host_bus.command_wdata[18]$_DFF_P_/CLK
   fast   clk   early 1.035 late 1.144  u_epoch_store.gen_slot[1].gen_channel[3].value[139]$_DFF_PN0_/CLK
   fast   hclk  early 0.508 late 0.561  u_host_if.u_host_bus.command_wdata[18]$_DFF_P_/CLK

   integration-timing: 0 rows over 20 ps between the scratch top and the flat block

The worst slack of each port group in run ``cl1`` is given in the
following table, from the sessions of ``make integration-timing`` on
the views of Section 1.1. The sign-off column times the block flat in
the same way with the parasitics of each corner from the run's own
sign-off (the block side of ``scripts/integration_timing.tcl`` with
``SPEF`` set to them, run at commit ``a904668``, whose script and
settings are those of ``1d7d128``). With them the worst slacks of the
whole block equal the sign-off run's, setup +0.732 ns and hold
+0.243 ns at the slow corner, and setup +3.133 ns and hold +0.079 ns at
the fast one.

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
     - 5.522
     - 2.907
     - 2.902
     - 2.904
     - +4.9
   * - slow
     - front end in
     - hold
     - -1.833
     - 0.533
     - 0.538
     - 0.539
     - -5.7
   * - slow
     - ``trim_word`` out
     - setup
     - 0.655
     - 3.270
     - 3.277
     - 3.282
     - -6.8
   * - slow
     - ``trim_word`` out
     - hold
     - 2.987
     - 0.622
     - 0.616
     - 0.611
     - +5.7
   * - slow
     - AHB-Lite in
     - setup
     - 5.615
     - 4.383
     - 4.384
     - 4.431
     - -1.0
   * - slow
     - AHB-Lite in
     - hold
     - -0.676
     - 0.440
     - 0.440
     - 0.436
     - -0.7
   * - slow
     - ``hresetn``
     - setup
     - 8.535
     - 7.302
     - 7.304
     - 7.331
     - -1.6
   * - slow
     - ``hresetn``
     - hold
     - 0.304
     - 1.419
     - 1.419
     - 1.409
     - +0.7
   * - slow
     - AHB-Lite out
     - setup
     - 7.458
     - 8.691
     - 8.693
     - 8.694
     - -1.9
   * - slow
     - AHB-Lite out
     - hold
     - 1.657
     - 0.541
     - 0.540
     - 0.540
     - +0.8
   * - fast
     - front end in
     - setup
     - 5.049
     - 3.888
     - 3.886
     - 3.883
     - +2.5
   * - fast
     - front end in
     - hold
     - -0.911
     - 0.139
     - 0.142
     - 0.142
     - -2.9
   * - fast
     - ``trim_word`` out
     - setup
     - 2.841
     - 4.001
     - 4.005
     - 4.007
     - -4.0
   * - fast
     - ``trim_word`` out
     - hold
     - 1.258
     - 0.208
     - 0.205
     - 0.205
     - +3.0
   * - fast
     - AHB-Lite in
     - setup
     - 8.678
     - 8.171
     - 8.171
     - 8.184
     - +0.5
   * - fast
     - AHB-Lite in
     - hold
     - -0.359
     - 0.101
     - 0.101
     - 0.099
     - -0.7
   * - fast
     - ``hresetn``
     - setup
     - 9.696
     - 9.189
     - 9.188
     - 9.196
     - +0.4
   * - fast
     - ``hresetn``
     - hold
     - 0.062
     - 0.521
     - 0.522
     - 0.519
     - -0.7
   * - fast
     - AHB-Lite out
     - setup
     - 9.251
     - 9.758
     - 9.760
     - 9.755
     - -1.8
   * - fast
     - AHB-Lite out
     - hold
     - 0.648
     - 0.189
     - 0.188
     - 0.188
     - +0.9

The models give the flat figures to within 7 ps at both corners, with
the driving cell left out of the views and added once at the top
(Section 1). The model's arcs carry no derates, so the chip must derate
them as its own cells. A copy of the script with the derates set to 1.0
at the top, run on the views of ``cl1``, read the outputs 0.09 to
0.17 ns better than flat at the slow corner and 0.04 to 0.07 ns at the
fast one.

Flat timing on the views differs from the sign-off parasitics by more
than 20 ps in two rows, both setup at the slow corner. The AHB-Lite
inputs differ by 48 ps and ``hresetn`` by 27 ps, and the worst setup
slack of the whole block is +0.703 ns against +0.732 ns, on the same
path (``u_fll.fll_wdata[30]`` to
``u_dump_path.gen_ram[0].wdata_q[30]``). The netlist and constraints are
the same, so the difference is the parasitics. The views' SPEF is the
layout tool's extraction with sign-off's capacitance spread, and it puts
more delay on these paths than sign-off's own extraction. ``haddr[4]``
arrives at ``u_host_if.u_host_bus.hrdata[27]`` 49 ps later, 5 ps of it
in the clock of the reference register, and ``hresetn`` at the reset pin
of ``u_host_if.u_host_bus.hrdata[13]`` 28 ps later. The views are
pessimistic there, with more than 4.3 ns of slack left on the ports.
Every other row agrees to within 14 ps. The whole block's hold slack at
the slow corner reads 11 ps better on the views (+0.255 ns against
+0.243 ns).

The at-pin column shows what the chip sees if it counts the budgets
from its clock edge at the block's pin. The front-end inputs then miss
hold by 1.83 ns at the slow corner and the AHB-Lite inputs by 0.68 ns,
and ``trim_word`` keeps 0.65 ns of setup, because the block's registers
are clocked one reference latency later (Section 3.1). The budgets hold
only when the chip's registers are clocked with the block's reference
register.

5. Power
========

The static IR-drop limit inside the block is 3% per rail, this
block's share of the chip's budget, measured from the TopMetal1 pins.
The chip's own grid down to those pins must stay within the rest of
the chip's budget, because the two drops add. The block's grid is
designed to a static drop of 0.5% (specification, Section 12.3), so
that 2.5% of the limit is left for the dynamic drop, which no check of
the block measures, and for the chip's share from TopMetal2 down. The
sign-off run of release 1.1 read 0.24% at the typical corner on the
workload's activity (run ``cl4``), against 0.079% in release 1.0, whose
straps stood every 75.6 um.

The block draws 30.2 mW on the workload at the typical corner (run
``cl4``), from a 1.2 V supply. The chip's grid should bring each rail to
the 13 strap columns of Section 2.2 with its own drop within its share.

6. Test
=======

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, of 1,668
or 1,669 flops each in runs ``cl1`` and ``cl5``. In ``scan_mode`` the compute reset
comes straight from ``rst_n``. Every change of clock along a chain
passes through a lockup latch, clocked with the flops ahead of it.
Chains 4 to 7 hold the ``hclk`` flops. Chains 4 and 7 pass from ``clk``
to ``hclk`` flops and back, with two latches each, and chains 5 and 6
begin with ``hclk`` flops and pass to ``clk`` once, with one latch each,
which gives six lockup latches in all. In release 1.1 the second latch of
chain 7 (``scan_lockup_7_1``) is added on the routed database
(specification, Section 12.4), with a delay cell on its data input and
a buffer after ``scan_lockup_7_0``. The flow writes the chain order
into ``build/gnss_acq/scan_chains_final.tsv``, one row for each flop or latch
from ``scan_in`` to ``scan_out``, which is the input for pattern
generation. ``make scan-sim`` shifts patterns through every chain of the
final netlist.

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

The block holds 288 spare gates for metal-only changes, in 36 clusters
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
outline (AFil.c), so none lies over a cell. Only Metal5 fillers lie
over the SRAMs, which draw nothing on that layer. The fillers are
floating.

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

On the released layout (run ``cl1``) the kit's rules gave Activ 37.76%,
GatPoly 22.04%, Metal1 49.13%, Metal2 45.40%, Metal3 38.59%, Metal4
46.01%, TopMetal1 31.53% and TopMetal2 0%, with the fill of the table
above. Metal5 had 31.99%, under the 35% of M5.j, because the fill kept
off the SRAMs. With Metal5 filled over them, the kit's rules give it
40.45% on the release GDS (run ``rl1``, the same layout), where they
flag TM2.c alone and no window of any layer.

In run ``fd1`` no window of Activ or of Metal1 to Metal5 lay outside its
limits with the fill, and TM2.c was the only density rule that the block
broke.
GatPoly is above its minimum without fill. TopMetal2 carries nothing of
the block, so the chip must bring it to the minimum of TM2.c (25%) with
its own routing, grid and fill, over the block too. Chip fill around the
block must keep its own spacing rules to the block's shapes at the
edge.

On the layout of release 1.1 (the GDS of run ``cl5``) the kit's density rules, run apart with the
sign-off command (run ``dn2``), gave the global densities of the
following table. They flagged TM2.c alone, the global TopMetal2 density, and no window of any layer.

.. list-table:: Density of release 1.1, % (run ``dn2``)
   :header-rows: 1

   * - Layer
     - Minimum
     - Release 1.0 (``rl1``)
     - Release 1.1 (``dn2``)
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
     - 49.13
     - 49.17
   * - Metal2
     - 35
     - 45.40
     - 46.49
   * - Metal3
     - 35
     - 38.59
     - 40.12
   * - Metal4
     - 35
     - 46.01
     - 47.06
   * - Metal5
     - 35
     - 40.45
     - 44.02
   * - TopMetal1
     - 25
     - 31.53
     - 36.09
   * - TopMetal2
     - 25
     - 0.00
     - 0.00

TopMetal1 rose from 31.53% to 36.09%: with 26 straps in place of 99, more
of the layer is free for its fill. 

The timing views and the parasitics are extracted from the routed
database, which holds no fill, so they leave out the capacitance of the
fillers to the wires beside them. ``make fill-timing``, a step of ``make
signoff``, extracts the layout again with the GDS's fillers, once
grounded and once floating, and compares the worst 100 endpoints of each
check (specification, Section 12.5). On release 1.1 (run ``c2``, the
layout of ``cl4``) grounded fill cost at most 0.498 ns of setup at the
slow corner, and the worst setup with fill was +0.175 ns; hold at the
fast corner stayed at +0.067 ns. The routed setup margin of the flow
holds a fill allowance of 0.50 ns for it. A chip that times the block
from its views should keep that allowance, or extract the block with its
fill.
