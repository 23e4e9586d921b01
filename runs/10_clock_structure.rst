.. ------------------------------------------------------------------
.. 10_clock_structure.rst
.. Runs ck1 to ck3: a designed clock structure against the builder's trees
.. ------------------------------------------------------------------

==========================================================================
Runs ck1 to ck3: a designed clock structure against the builder's trees
==========================================================================

These runs built a clock structure from the floorplan by script, and
compared it with the tree builder's trees of ``sc9``. Each ran the flow
to GDS (``make gds``, 4 threads) in the work tree of branch ``clock``,
and the new clock report (``make clock-report``) on the routed layout
with sign-off's parasitics. ``ck1`` ran in ``build/ck1`` with
``CLOCK_STRUCTURE=builder``, ``ck2`` and ``ck3`` in ``build/gnss_acq``
with the designed structure. ``ck3`` then ran
``signoff run signoff/gnss_acq.toml --only slack,electrical,clocks
--out build/so_clock``.

1. Cause
========

The builder builds both trees from the clock ports on the west edge
(``flow/cts.tcl``). In the signed-off layout of ``sc9`` the mean
arrival of ``clk`` is 2.33 ns at the slow corner, but the spread over
all its clock pins is 0.76 ns, not the 0.505 ns of sign-off's skew
figure, which counts the registers of one level only. The SRAM clock
pins hang on leaves of one sink each and arrive 0.3 to 0.4 ns before
the registers of their pin strips, and the registers of ``host_if``
spread over 0.51 ns.

2. Structure
============

``flow/clock_structure.tcl``, sourced by ``flow/cts.tcl`` when
``clock_structure`` in ``flow/settings.tcl`` is ``designed``, finds
every object by query: the clock ports, the sinks on their nets, the
placement regions (lanes, hub, pin strips), the SRAMs, and the units
``fe_decim`` and ``host_if`` by the prefixes in the clock section.

- Taps. Each clock's sinks are grouped by region: each lane, four tiles
  of the hub along x, each pin strip with its SRAM's clock pin,
  ``fe_decim`` and ``host_if``. Gates and plain registers get taps of
  their own. Sinks outside every region join the nearest tap of their
  kind. ``clk`` has 35 taps, ``hclk`` 2 (``host_if``).
- Trunk. A buffer of 16 at the port, then buffers of 16 no more than
  600 um apart along the port's row to the centre of the hub (``clk``:
  5 nodes). ``hclk`` has no sink east of ``host_if``, so its trunk ends
  at the ``host_if`` branches (2 nodes).
- Branches. Spines of buffers of 16 run west and east from the hub
  node; each tap hangs on the spine node nearest it along x, through a
  chain of buffers of 8 and a tap buffer of 16 at the centre of its
  sinks. A node drives at most four branches, else splitters of 16. Taps
  within one step of the hub's centre along x (the middle tiles and
  strips) hang on the hub node. The branches of
  ``fe_decim`` and ``host_if`` leave the trunk where it passes them, and
  are balanced by delay, not by length.
- Leaves. The builder runs with ``-clk_nets`` on the 37 tap nets and
  the output nets of the 220 gates behind them (257 nets), with the
  settings of the builder's trees. Where it left a root over the
  fan-out limit of 8 (12 roots), the loads are split among buffers.
- Balance. Taps of registers are padded before their tap buffer, and
  each gate on a tap of gates before its clock pin, with buffers of 2,
  until the mean arrival of their registers at the slow corner is
  within one pad of the latest. The pad's delay is taken from the round
  before (0.10 to 0.11 ns). 1,163 pads in four rounds left 0.10 ns
  between the earliest and the latest unit.
- The structure's cells and the nets between them are kept from the
  repairs (``set_dont_touch``), and the 26 trunk, spine and branch nets
  get a rule of double width and spacing.

Trials at the tree stage, in a scratch folder before ``ck2``, set the
choices above:

- At 250 um apart, a trunk stage took 0.12 ns, nearly all of it the
  buffer's own: 1.05 ns to the hub. At 600 um it is 0.15 ns a stage,
  and the hub node is reached at 0.72 ns.
- The port drove 223 um to the first buffer at 0.2 ns and a slew of
  0.26 ns; the first buffer now stands at the pin.
- A fixed pad delay of 0.07 ns against a real 0.10 ns padded the
  earliest taps past the latest, and the next rounds followed them: the
  latest tap went from 2.68 to 3.84 ns. The pad delay is now measured,
  and the largest seen is used.
- Taps padded as a whole left gated registers 0.5 ns behind plain ones:
  gates are now padded one by one.
- Registers outside the regions on a tap of gates went unbalanced
  (``u_dump_path`` lane registers at 1.03 ns against 2.83 ns): they now
  join taps of registers.
- Splitters of 8 driving eight branches took 0.29 ns and gave 0.22 ns
  of slew: they are now buffers of 16 driving four.
- Without buffers of 16 in the leaf trees, the builder used 2,722
  buffers of 8 in their place, the first round needed 1,572 pads, and
  setup after the tree's repair fell from +0.363 to +0.171 ns; the trial
  was dropped.
- Delay cells (``sg13g2_dlygate4sd3_1``, about 0.55 ns) for the bulk of
  each pad took the place of 234 pad buffers only (47 delay cells and
  882 buffers in place of 1,163 buffers), since most units lacked less
  than one of them, and setup after the tree's repair read +0.148 ns;
  the trial was dropped.

What sets the arrival of everything is the slowest gated branch: the
gates of ``epoch_store`` (149 registers each, spread over 900 um, five
levels and 0.83 ns below the gate) and the accumulator gates of the
outer lanes (256 registers).

3. Clock report
===============

``scripts/clock_report.tcl``, run by ``make clock-report`` at the slow,
fast and typical corners, walks the nets from each clock port through
the tree's buffers and the gates to every register, latch and SRAM
clock pin (13,229 for ``clk``, 127 for ``hclk``). It gives the
insertion delay without the SDC's 5% derates (as sign-off's arrival
figures), the skew over all pins and by region, the tree's buffers,
gates and routed wire, and the clock group of the power report. The
power counts every tree net at two transitions a period of its clock,
with the gates open and data at 0.1 a period: vectorless, so above
sign-off's 10.3 mW from the workload run. The script stops with an
error on a missing or empty input, on a clock that reaches no pin, on
a pin without an arrival, and on a tree net that the SPEF lacks. It was
seen to fail twice: on a missing SPEF folder, and on the designed
layout read with the builder's SPEF:

::

   Error: clock_report.tcl, 35 clock_report: /work/main/build/signoff/nonexistent/slow_1p08V_125C.spef is missing or empty
   clock-report: failed at the slow corner
   Error: clock_report.tcl, 220 clock_report: clk: tree net ck_trunk_1_clk has no parasitics in /work/main/build/signoff/full/parasitics/slow_1p08V_125C.spef

The mean ``clk`` arrival of the report at each corner equals sign-off's
figure for ``sc9`` (2.334, 1.500 and 1.020 ns).

Before (``ck1``, the layout of ``sc9``, with sign-off's SPEF of the
full run; ``ck1`` rebuilt its DEF byte for byte), slow corner:

::

   clk   pins 13229 (SRAM 6)  buffers 2428  gates 216  nets 2645  wire 484587 um
   clk   insertion delay  min 1.939  mean 2.334  max 2.700 ns  skew 0.761 ns
   clk   host_if                   760    2.194    2.294    2.700    0.506
   clk   hub                      7017    2.251    2.362    2.455    0.203
   clk   pins_u_sample_ram3        139    2.002    2.403    2.431    0.429
   hclk  insertion delay  min 0.970  mean 1.024  max 1.047 ns  skew 0.077 ns

After (``ck3``, with the SPEF of ``build/so_clock``), slow corner:

::

   clk   pins 13229 (SRAM 6)  buffers 3709  gates 216  nets 3926  wire 511418 um
   clk   insertion delay  min 2.393  mean 2.577  max 2.695 ns  skew 0.303 ns
   clk   host_if                   760    2.493    2.545    2.680    0.187
   clk   hub                      7017    2.501    2.599    2.695    0.195
   clk   pins_u_sample_ram3        139    2.475    2.603    2.637    0.162
   hclk  insertion delay  min 1.115  mean 1.152  max 1.174 ns  skew 0.059 ns

The reports in full are ``build/ck1/clock_report.rpt`` and
``build/gnss_acq/clock_report.rpt``; by region they read as follows.

==================  ===============  ===============  ===============  ===============
Region (``clk``)    Before, slow     After, slow      Before, fast     After, fast
==================  ===============  ===============  ===============  ===============
all pins            2.334 / 0.761    2.577 / 0.303    1.020 / 0.377    1.113 / 0.167
lanes 0 to 5        2.28-2.32 /      2.51-2.59 /      0.98-1.01 /      1.11-1.12 /
                    0.07-0.19        0.07-0.10        0.04-0.11        0.03-0.06
hub                 2.362 / 0.203    2.599 / 0.195    1.038 / 0.108    1.116 / 0.099
pin strips          2.28-2.40 /      2.54-2.61 /      0.99-1.06 /      1.11-1.14 /
                    0.33-0.45        0.15-0.20        0.14-0.18        0.06-0.09
fe_decim            2.265 / 0.042    2.484 / 0.038    0.976 / 0.032    1.051 / 0.014
host_if             2.294 / 0.506    2.545 / 0.187    0.988 / 0.282    1.084 / 0.157
rest                2.295 / 0.179    2.552 / 0.168    1.009 / 0.110    1.112 / 0.093
SRAM clock pins     1.939-2.030      2.393-2.475      0.843-0.899      1.047-1.071
``hclk``, all       1.024 / 0.077    1.152 / 0.059    0.429 / 0.031    0.495 / 0.019
==================  ===============  ===============  ===============  ===============

Each entry is the mean arrival and the skew (largest less smallest) in
ns, or the range of means and of skews over the lanes or strips.

4. Sign-off
===========

``ck3``, slow corner unless named:

::

   PASS  electrical   19 of 19 items passed, 121 s
   PASS  slack        42 of 42 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 225 s
   figures: period_ns=7.142 setup_slack_ns=0.14226 hold_slack_ns=0.13779
   setup/func/slow_1p08V_125C: 0.14226 ns, u_pass_ctrl.ring_rd_en$_DFF_PN0_/Q to u_sample_ring.mem_addr[0][6]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C: 0.13779 ns, u_sample_ring.mem_addr[3][5]$_DFFE_PN0P_/Q to u_sample_ring.u_sample_ram3.u_macro/A_ADDR[5]
   port_skew/func/slow_1p08V_125C/clk: 0.11253 ns (at most 0.5), mean 2.577; 0 of 51 port registers over
   slew/func/typ_1p20V_25C: 54.61 ps (at most 150); 0 of 13350 pins over

After the record's settings comments were written, ``make gds`` from
the committed files rebuilt the DEF of ``ck3`` byte for byte, so the
sign-off figures hold for the committed default.

``ck1`` was not signed off again: its DEF is that of ``sc9``, whose
figures come from the full run at ``f492bc0`` (record *Run sc9: full
sign-off of the routed block*).

5. Figures
==========

The flow's slacks are those of its own extraction after the routed
repair; sign-off's are at the slow corner for setup and the fast corner
for hold. Clock power is the clock report's, at the typical corner.

=========================  ===============  ===============  ===============
Figure                     ck1 (builder)    ck2 (designed)   ck3 (designed)
=========================  ===============  ===============  ===============
Change                     as sc9           structure        roots split to
                                                             fan-out 8
Flow setup, hold (ns)      +0.569, +0.146   +0.505, +0.150   +0.526, +0.150
Sign-off setup (ns)        +0.137           n/r              +0.142
Sign-off hold, fast (ns)   +0.135           n/r              +0.138
Sign-off hold, slow (ns)   +0.371           n/r              +0.376
Output setup (ns)          +3.224           n/r              +3.314
Recovery (ns)              +0.617           n/r              +0.501
Electrical                 pass, worst      fan-out 13 at    pass, worst
                           slew 0.532 ns    12 taps (flow)   slew 0.545 ns
Clocks check               pass             n/r              pass
Port skew, clk (ns)        0.140            n/r              0.113
Clock slew, typical (ps)   67.9             n/r              54.6
Sign-off skew figure (ns)  0.505            n/r              0.235
Mean clk arrival (ns)      2.333            n/r              2.577
Mean hclk arrival (ns)     1.023            n/r              1.151
Skew, all clk pins (ns)    0.761            n/r              0.303
Clock buffers, clk         2,428            n/r              3,709
Clock wire, clk (mm)       484.6            n/r              511.4
Clock power, typical (mW)  14.6             n/r              23.7
Congested gcells           2,028            2,805            3,126
Cell area (um2)            2,091,308        2,151,736        2,165,718
=========================  ===============  ===============  ===============

n/r: not run. ``ck2`` was not signed off, since the flow's own report
showed 12 tap buffers over the fan-out limit of 8 (up to 13).

6. Decision
===========

``ck3`` signs off with 5 ps more setup margin, 3 ps more hold margin at
the fast corner and 5 ps at the slow one, and passes the electrical and
clock checks as ``ck1`` does, so by the rule of this comparison the
designed structure is kept: ``clock_structure`` defaults to
``designed``, and ``CLOCK_STRUCTURE=builder`` (or the setting) brings
back the builder's trees. The margin is small against the run-to-run
spread of a rebuild, and the structure has a price: 0.24 ns more
insertion delay, 1,163 pad buffers, 5% more clock wire, 74,000 um2 more
cell area, 1,100 more congested gcells, and about 9 mW more clock power
by the vectorless count. What it buys is 0.30 ns in place of 0.76 ns
between all ``clk`` pins, SRAM clock pins with their registers, and a
``host_if`` spread of 0.19 in place of 0.51 ns.

By cells, at the typical corner with the report's activity, the designed
structure's clock power is 4.1 mW in the pads, 3.1 mW in the trunk,
spines, branches, taps and root splitters, 15.8 mW in the builder's leaf
trees (13.9 mW in the builder's whole trees of ``ck1``) and 0.8 mW in
the gates (0.7 mW). Under the taps the builder chose 1,003 buffers of
16 and 1,462 of 8, where its own trees have 126 and 1,211.

7. Not checked
==============

- Only the electrical, slack and clock checks ran on ``ck3``. DRC, LVS,
  antennas, IR drop, gate simulation, equivalence (the structure adds
  buffers only), crossings, power with the workload's activity and the
  record check did not, so the README's sign-off figures still describe
  the builder's layout of ``sc9``. A full ``make signoff`` is needed
  before the designed structure is called signed off.
- The clock power is vectorless; the workload's figure for the designed
  structure is not known.
- No second seed or repeat build was run, so the 5 ps setup gain is not
  shown to be more than noise.
- The hand-off views (LEF, Liberty, SPEF) were not rebuilt for ``ck3``;
  their clock latencies change with the structure (``hclk`` 1.15 in
  place of 1.02 ns at the slow corner).
- The report's regions follow the placement groups; registers that the
  legalizer left outside their region count as ``rest``.
