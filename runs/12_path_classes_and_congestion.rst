.. ------------------------------------------------------------------
.. 12_path_classes_and_congestion.rst
.. Runs pc1 to pc19: worst path classes and congestion
.. ------------------------------------------------------------------

======================================================
Runs pc1 to pc19: worst path classes and congestion
======================================================

These runs sorted the worst endpoints of sign-off into classes, fixed
the worst classes at their cause in the floorplan and placement, and
took the global route's overflow over the register file down. ``pc1`` is
the route stage of the ``sc9`` layout run again with the new congestion
line. ``pc2``, ``pc7``, ``pc11``, ``pc13`` to ``pc15``, ``pc18`` and ``pc19`` ran
in ``build/gnss_acq`` from the files of the branch, the others each in a
build folder of their own from a copy of them with the change of their
row. Every run but
``pc1`` started from synthesis, and all ran with 4 threads. ``pc2``,
``pc7``, ``pc11`` and ``pc15`` went on to GDS and to the sign-off command
with ``--only slack,electrical,clocks`` (output in ``build/so_<run>``).
The others were judged at placement and global route and, where they got
there, at the routed repair. ``pc15`` is the layout of the branch.

1. Path classes
===============

``make path-classes`` (``scripts/path_classes.tcl``) times the final
layout on the SPEF that the sign-off command extracted, one mode and one
corner in each session, loaded as sign-off loads it: propagated clocks,
on-chip variation, and recovery, removal and clock-gating checks. It
takes the 50 worst setup and the 50 worst hold endpoints of each of the
four sessions and groups them by start and end, each named by its
register bus (a register less its bit indices, an SRAM's or a clock
gate's pin bus, or a port's bus). On the ``sc9`` layout its worst slacks
matched those of sign-off within 1 ps for setup in the functional mode at
the slow corner and for every hold list. Where the worst path starts at
an input port it differed by up to 35 ps (3.302 against 3.337 ns at the
fast corner, 18.220 against 18.192 ns in shift mode at the slow corner),
since sign-off's constraint helper sets the port delays in its own way.

A class is given the cause of its worst path, by the first rule that
holds, in the order below.

====================  ==================================================
Cause                 Rule (setup)
====================  ==================================================
buffer chain          12 repeaters or more, a third of them with other
                      loads (a buffer tree strung along the path)
SRAM clock to output  An SRAM start whose clock-to-output is half the
                      data delay or more
wire length           1,000 um of wire or more
skew                  Capture clock 0.3 ns or more earlier than launch
slew                  A slew of 0.4 ns or more on the path
logic depth           Any other
====================  ==================================================

A hold class is put down to skew where the capture clock is 0.2 ns or
more later than the launch clock, and is otherwise a short path. Beside
the cause, the report gives the worst path's arrival, logic cells,
repeaters, wire length and reach (the distance from start to end), so
that a wire much longer than its reach marks a detour.

The script stops on a missing or empty layout, SPEF or SDC, on a driver
with loads that the SPEF does not annotate, on an unread report and on
an empty list. It was seen to stop on a SPEF folder that did not exist,
on a SPEF cut short, on a mode with no SDC, and on the ``sc9`` SPEF read
with the ``pc2`` layout (53,193 drivers without parasitics).

1.1 Classes before
------------------

The classes of ``pc1`` (the ``sc9`` layout and its sign-off SPEF) are
listed below, the three worst of each list. Ends counts the list's
endpoints in the class, slack is in ns, and wire and reach are in um,
all of the class's worst path.

::

   ==========  =====  ================================================  =============================================================  ====  ======  ====  =====  ===========
   Session     Check  From                                              To                                                             Ends  Slack   Wire  Reach  Cause
   ==========  =====  ================================================  =============================================================  ====  ======  ====  =====  ===========
   func slow   setup  u_dump_path.gen_half_dump[0].lane_hot             u_dump_path.gen_ram[0].wdata_q                                 10    0.136   5280  707    wire length
   func slow   setup  u_fll.fll_addr                                    u_dump_path.gen_ram[0].addr_q                                  1     0.205   4704  1299   wire length
   func slow   setup  u_fe_decim.dec_valid                              u_sample_ring.gen_bank[3].gen_byte[3].u_byte_gate.u_cell/GATE  1     0.328   7103  1605   wire length
   func slow   hold   u_dump_path.gen_ram[1].wdata_q                    u_dump_path.u_corr_ram1.u_macro/A_DIN                          5     0.371   110   104    short path
   func slow   hold   u_sample_ring.gen_bank[3].gen_byte[4].byte_value  u_sample_ring.u_sample_ram3.u_macro/A_DIN                      1     0.378   147   143    short path
   func slow   hold   u_epoch_store.gen_slot[1].gen_channel[6].value    u_epoch_store.gen_slot[1].gen_channel[7].value                 12    0.378   15    15     skew
   func fast   setup  scan_in                                           u_host_if.u_host_bus.command_addr                              1     3.302   547   548    skew
   func fast   setup  scan_in                                           u_host_if.u_host_bus.u_reset_flag_sync.stage1                  1     3.315   229   226    skew
   func fast   setup  temp_code                                         u_fe_decim.temp_value                                          12    3.682   1039  1029   wire length
   func fast   hold   u_sample_ring.gen_bank[3].gen_byte[7].byte_value  u_sample_ring.u_sample_ram3.u_macro/A_DIN                      1     0.135   307   300    short path
   func fast   hold   u_sample_ring.gen_bank[3].gen_byte[3].byte_value  u_sample_ring.u_sample_ram3.u_macro/A_DIN                      2     0.136   131   124    short path
   func fast   hold   u_sample_ring.mem_addr                            u_sample_ring.u_sample_ram3.u_macro/A_ADDR                     2     0.139   251   235    short path
   shift slow  setup  rst_n                                             u_sample_ring.mem_addr                                         4     18.220  7359  694    wire length
   shift slow  setup  rst_n                                             u_sample_ring.gen_bank[0].capture_value                        15    18.240  7375  702    wire length
   shift slow  setup  rst_n                                             u_sample_ring.gen_bank[0].gen_byte[3].byte_value               3     18.310  7328  566    wire length
   shift slow  hold   u_dump_path.gen_ram[1].wdata_q                    u_dump_path.u_corr_ram1.u_macro/A_DIN                          5     0.371   110   104    short path
   shift slow  hold   u_sample_ring.gen_bank[3].gen_byte[4].byte_value  u_sample_ring.u_sample_ram3.u_macro/A_DIN                      1     0.378   147   143    short path
   shift slow  hold   u_epoch_store.gen_slot[1].gen_channel[6].value    u_epoch_store.gen_slot[1].gen_channel[7].value                 12    0.378   15    15     skew
   shift fast  setup  u_host_if.u_host_bus.buffer_data                  scan_lockup_7/D                                                1     19.160  43    19     logic depth
   shift fast  setup  u_host_if.u_host_bus.command_wdata                scan_lockup_6/D                                                1     19.160  35    20     logic depth
   shift fast  setup  scan_lockup_6/Q                                   u_host_if.u_host_regs.u_reset_flag_sync.stage1                 1     19.910  273   273    logic depth
   shift fast  hold   u_sample_ring.gen_bank[3].gen_byte[7].byte_value  u_sample_ring.u_sample_ram3.u_macro/A_DIN                      1     0.135   307   300    short path
   shift fast  hold   u_sample_ring.gen_bank[3].gen_byte[3].byte_value  u_sample_ring.u_sample_ram3.u_macro/A_DIN                      2     0.136   131   124    short path
   shift fast  hold   u_sample_ring.mem_addr                            u_sample_ring.u_sample_ram3.u_macro/A_ADDR                     2     0.139   251   235    short path
   ==========  =====  ================================================  =============================================================  ====  ======  ====  =====  ===========

The worst setup class was the dump path: the lane select and lane words
of the west half into the write-data registers of the west correlation
SRAM, 10 of the 50 worst endpoints, arriving at 8.65 ns through 5,280 um
of wire for a reach of 707 um. The path ran from the lane select at
x 1,014 um east to the dump path's multiplexers at x 2,850 to 3,116 um,
by the east SRAM, and back to the register at x 312 um. Synthesis shares
the selects of both halves, and the placer had put 1,450 of the dump
path's 2,538 free cells by the east SRAM, those in front of the west
SRAM's registers among them. The FLL's address into the same SRAM
(4,704 um for 1,299 um) took the same detour.

The recovery path of the sample ring (slack 0.617 ns, just beyond the
50 worst) ran 3,047 um from its reset synchronizer at the east end
(x 3,441 um) to the west strip through 30 buffers. In shift mode the
port reset runs through the synchronizer's bypass, so it went out to the
east end and back, 7,359 um through 53 buffers for a reach of 694 um.

The worst hold endpoints were short paths into the SRAMs' inputs,
padded by the hold repair to its margin, and paths between the epoch
store's registers with 0.27 ns of capture skew. Neither is a fault, and
neither was changed.

1.2 Fixes
---------

Each fix went into the floorplan or the placement.

* The logic in front of each correlation SRAM's input registers,
  followed back to the nearest registers within the dump path, less the
  cells in front of both SRAMs (927 cells west, 436 east), lies in a
  region of its own just beyond the SRAM's strip, at the strip density
  (``front_u_corr_ram0`` and ``front_u_corr_ram1``). In ``pc2`` to
  ``pc11`` it was part of the strip, which grew to 46.4 um, past the
  floorplan check's limit of 40 um.
* The rest of the dump path (sequencer, peak search, read select) and its
  reset synchronizer are members of the hub. In ``pc2``, left free, the
  read select sat by the east SRAM, and the west SRAM's read data ran
  4,758 um to the FLL.
* The reset synchronizers of the sample ring and the dump path are moved
  after global placement to the middle of their loads' box, or to the
  nearest place outside the regions closed to them (x 1,885.9 um, y 741.9
  and 583.9 um), so that the reset tree that repair builds reaches both
  ends alike. The sample ring has no region of its own, so its
  synchronizer stays free, as the floorplan check asks.
* A tie cell now takes the group of the cell that it ties, whose name it
  carries. Beside the free synchronizers the ties had joined the hub and
  a lane (``pc14``).

No RTL change was needed.

1.3 Classes after
-----------------

The classes of ``pc15``, on its own sign-off SPEF, are listed below in
the same form.

::

   ==========  =====  ================================================  ==========================================  ====  ======  ====  =====  ===========
   Session     Check  From                                              To                                          Ends  Slack   Wire  Reach  Cause
   ==========  =====  ================================================  ==========================================  ====  ======  ====  =====  ===========
   func slow   setup  u_dump_path.gen_ram[1].capture_data_q             u_host_if.u_host_regs.response_data         7     0.243   5040  197    wire length
   func slow   setup  u_host_if.u_host_regs.state                       u_host_if.u_host_regs.response_data         2     0.478   3753  3464   wire length
   func slow   setup  u_host_if.u_host_regs.epoch_count                 u_host_if.u_host_regs.epoch_count           4     0.498   2878  2789   wire length
   func slow   hold   u_host_if.u_host_regs.gen_poly[0].u_poly.q        u_host_if.u_host_regs.response_data         1     0.270   21    21     skew
   func slow   hold   u_nco_rf.write_data_q                             u_nco_update.rf_rdata                       2     0.331   16    16     skew
   func slow   hold   u_epoch_store.es_rd_state                         u_pass_ctrl.bc_load_state                   7     0.338   29    30     skew
   func fast   setup  scan_in                                           u_host_if.u_host_bus.buffer_data            1     3.122   1126  1130   wire length
   func fast   setup  scan_in                                           u_host_if.u_host_bus.state                  1     3.178   345   345    skew
   func fast   setup  scan_in                                           u_host_if.u_host_bus.reset_flag_n           1     3.187   287   287    skew
   func fast   hold   u_sample_ring.mem_addr                            u_sample_ring.u_sample_ram0.u_macro/A_ADDR  1     0.122   186   63     short path
   func fast   hold   u_sample_ring.gen_bank[1].gen_byte[7].byte_value  u_sample_ring.u_sample_ram1.u_macro/A_DIN   3     0.125   354   114    short path
   func fast   hold   u_dump_path.gen_ram[1].wdata_q                    u_dump_path.u_corr_ram1.u_macro/A_DIN       3     0.126   321   78     short path
   shift slow  setup  scan_lockup_7/Q                                   u_dump_path.gen_ram[0].capture_data_q       1     15.550  3312  3261   wire length
   shift slow  setup  u_host_if.u_host_bus.reset_flag_n                 scan_lockup_3/D                             1     18.660  234   226    logic depth
   shift slow  setup  u_host_if.u_host_bus.command_wdata                scan_lockup_7/D                             1     18.800  45    6      logic depth
   shift slow  hold   u_host_if.u_host_regs.gen_poly[0].u_poly.q        u_host_if.u_host_regs.response_data         1     0.270   21    21     skew
   shift slow  hold   u_nco_rf.write_data_q                             u_nco_update.rf_rdata                       2     0.331   16    16     skew
   shift slow  hold   u_epoch_store.es_rd_state                         u_pass_ctrl.bc_load_state                   7     0.338   29    30     skew
   shift fast  setup  scan_lockup_7/Q                                   u_dump_path.gen_ram[0].capture_data_q       1     18.260  3312  3261   wire length
   shift fast  setup  u_host_if.u_host_bus.reset_flag_n                 scan_lockup_3/D                             1     19.120  234   226    logic depth
   shift fast  setup  u_host_if.u_host_bus.command_wdata                scan_lockup_7/D                             1     19.160  45    6      logic depth
   shift fast  hold   u_sample_ring.mem_addr                            u_sample_ring.u_sample_ram0.u_macro/A_ADDR  1     0.122   186   63     short path
   shift fast  hold   u_sample_ring.gen_bank[1].gen_byte[7].byte_value  u_sample_ring.u_sample_ram1.u_macro/A_DIN   3     0.125   354   114    short path
   shift fast  hold   u_dump_path.gen_ram[1].wdata_q                    u_dump_path.u_corr_ram1.u_macro/A_DIN       3     0.126   321   78     short path
   ==========  =====  ================================================  ==========================================  ====  ======  ====  =====  ===========

The dump path's write registers of the west SRAM are off the list: their
worst setup slack went from 0.137 to 0.536 ns at sign-off. The sample
ring's recovery went from 0.617 to 1.349 ns, the dump path's from 0.929
to 2.464 ns, and the shift-mode port reset into the sample ring from
18.19 to 20.38 ns.

The worst setup class is now the east SRAM's read data into the host's
response register, 5,040 um of wire for a reach of 197 um. The read
select that picks between the two SRAMs now stands in the hub, while the
response register sits by the east SRAM. The host interface has no
region, and why the placer drew some of its registers east was not
looked into. The host interface's own paths (state and epoch count into the response
data) follow at 2,800 to 3,750 um of wire. These classes were not fixed:
the response register or the read select would have to follow the other.
In shift mode the worst class is now a lockup latch into the west SRAM's
read capture, 3,312 um, at 15.55 ns of slack.

The worst hold slack at the fast corner went from 0.135 to 0.122 ns,
short paths into the sample SRAMs' address and data pins, which the hold
repair pads to 0.15 ns on the flow's extraction. Hold is met.

2. Congestion
=============

The route stage counted the congested gcells in the router's congestion
file, which lists the gcells over the capacity that the layer
adjustments leave. The router's own figure, the total of its final
congestion report, is now read from the global route's messages and
written beside it with the layers that carry it, as in this line of
``pc15``.

::

   global route     congested gcells 614, tracks over adjusted capacity 587,
                    overflow none, router overflow 826 (Metal2 70, Metal3 575,
                    Metal4 4, Metal5 177)

The file's congestion figures add up to the router's total (826 in
``pc15``, 386 in ``pc7``). The stage's own count of tracks, usage less
capacity per gcell, is lower, since a gcell can overflow on one layer
while another has room. The router accepts such a route, since every edge
over the adjusted capacity still has free tracks, so the stage's
``overflow`` stayed at ``none`` in every run.

2.1 Cause
---------

The congestion file of ``pc1`` was overwritten before it was drawn, so
the map of ``pc1`` was taken from a global route of its clock-tree layout
run alone with the stage's layer adjustments (3,112 tracks of router
overflow). There the overflow lay in a column over the register file
(x 1,940 to 2,290 um) across the whole band, with 2,664 of the tracks
between x 2,000 and 2,400 um, nearly all horizontal (Metal3 and Metal5),
and a weaker column in the west lanes. Within the column it fell in stripes 37.8 um apart, under the
TopMetal1 straps, whose via stacks down to the rails take horizontal
tracks at every row. In ``pc7`` the gcells over capacity under the
straps had 19 or 20 tracks, those between them 22 to 24. The hub
was placed at 0.63 to 0.70 everywhere, past the placer's target of 0.62,
because the repair buffers filled a region planned at 0.60. The register
file was no denser than the rest of the hub, but its four read ports put
four and-or gates on every entry bit, and its wires and the traffic
across it (buffered nets of the sample ring, the broadcast and the epoch
store) wanted more tracks than the straps leave. In every later run the
column followed the west edge of the register file, where it meets the
update logic.

2.2 Fixes and results
---------------------

The read multiplexers of the register file (its ``a22oi``, ``a221oi``
and ``nand4`` cells, 1,935 of them) are padded by 8 sites on each side,
and the hub is planned at a density of 0.49 in place of the lanes' 0.60,
which gives the placer room to spread them. The die, the SRAM places and
the lane count are unchanged. The runs are listed below in order, with
the router's overflow at the first global route (total and on Metal3 and
Metal5), the gcells in the file, and the flow's worst setup slack in ns
(slow corner, functional mode) after the global and the routed repair.

=====  ===========================  ======  ======  ======  ======  ======  ======
Run    Change                       Router  Metal3  Metal5  File    Global  Routed
                                    tracks  tracks  tracks  gcells  repair  repair
=====  ===========================  ======  ======  ======  ======  ======  ======
pc1    ``sc9`` layout               3,227   2,204   846     2,028   0.438   0.569
pc2    dump logic in strips,        2,484   1,643   768     1,658   0.456   0.511
       resets in hub, padding 2
pc3    hub at 0.52                  1,153   799     287     735     0.422   0.417
pc4    padding 4 sites              769     523     233     564     0.623   0.611
pc5    rest of dump path in hub,    604     418     173     453     0.627   0.664
       resets centred
pc6    padding 6, hub at 0.48       386     241     86      271     0.739   0.523
pc7    ``pc6`` in ``build``         386     241     86      271     0.739   0.523
pc8    padding 8                    255     175     54      231     0.502   0.541
pc9    hub at 0.46                  n/a     n/a     n/a     n/a     n/a     n/a
pc10   padding 12                   114     77      19      102     -2.126  -2.132
pc11   ``pc8`` in ``build``         255     175     54      231     0.502   0.541
pc12   ``pc10``, strips at 0.40     n/a     n/a     n/a     n/a     n/a     n/a
pc13   dump logic beyond the        n/a     n/a     n/a     n/a     n/a     n/a
       strips, sample-ring reset
       free
pc14   hub at 0.49                  n/a     n/a     n/a     n/a     n/a     n/a
pc15   tie cells with their load    826     575     177     614     0.556   0.616
pc16   register file in a column    1,780   1,163   443     1,476   n/a     n/a
       of its own at 0.55
pc17   ``pc15``, padding 12         606     336     116     445     n/a     n/a
pc18   hub at 0.60 with room for    2,002   1,387   497     1,243   n/a     n/a
       the padding
pc19   ``pc15``, hub up to the      4,673   3,151   1,060   2,581   n/a     n/a
       middle strip
=====  ===========================  ======  ======  ======  ======  ======  ======

Six runs stopped early. The floorplan of ``pc9``, ``pc12`` and ``pc13``
left the lanes too narrow a column (``lane_0`` needed 190.7 um of
175.4 um, 195.9 of 182.0 and 191.9 of 190.4). ``pc14`` was stopped after
placement, where the floorplan check found two tie cells of the free
synchronizers in the hub and in ``lane_0``. ``pc16`` and ``pc17`` stopped
at global route, as the stage does below -0.5 ns of setup (-10.628 and
-0.740 ns). Every run that reached detailed routing routed with no router
violation.

Each step of padding and hub density took overflow off the register
file, but the overflow also moves with small changes elsewhere: ``pc15``
differs from ``pc11`` only in the dump logic's regions, the sample ring's
synchronizer, the tie cells and a hub at 0.49 for 0.48, and has 826
tracks against 255. At 12 sites (``pc10``) no overflow was left over the
register file, but the global repair strung the sample ring's reset
through some 60 buffers round it and setup missed by 2.1 ns, and with the
changes of ``pc15`` the same padding (``pc17``) stopped at global route.
A column of its own for the register file (``pc16``) packed it too
tightly, and a hub at the lanes' density with room for the padding
(``pc18``, stopped after global route) gave 2,002 tracks.

The map of ``pc15`` is shown below. Its overflow lies in the column at the
west edge of the register file (x 2,130 to 2,290 um, 547 tracks
horizontal) and at the west ends of the middle sample SRAMs' strips
(x 1,480 to 1,500 um, 56 tracks), where the sample ring's nets turn
round the strip.

.. figure:: ../doc/images/congestion.png

   Router's overflow per gcell in the first global route of run ``pc15``,
   yellow for one track and red for five or more, over the regions
   (grey) and SRAM strips (blue), drawn by ``make congestion-map``.

3. Sign-off
===========

The sign-off command's slack, electrical and clocks checks passed on
every signed-off run. Its figures are listed below.

=====  ============  ===========  ============
Run    Setup (ns)    Hold (ns)    Checks
=====  ============  ===========  ============
sc9    0.137         0.135        full run
pc2    0.133         0.140        3 of 3 passed
pc7    0.372         0.135        3 of 3 passed
pc11   0.390         0.124        3 of 3 passed
pc15   0.245         0.122        3 of 3 passed
=====  ============  ===========  ============

``pc15`` passed the floorplan check (1,134 of 1,134). ``pc11``, the run with
the least overflow that routed clean, failed it on five counts: the west
correlation strip at 46.4 um, and the sample ring's synchronizer in the
hub while its unit has no region.

The update loop alone (``make loop-slack-routed`` on the ``pc15`` SPEF)
has 0.715 ns of setup slack at the slow corner and 0.218 ns of hold at
the fast one, against 0.496 and 0.201 ns for ``sc9``.

The target check of the final layout failed 1 of its 15 items on
``pc15``, as listed below.

::

   FAIL scan chain ends west  farthest end 815.0 um from the west edge,
                              limit 228.7 um; chain 7
                              u_host_if.u_host_bus.buffer_data[0]$_DFF_PN0_

The limit lies halfway between the first two lane regions, which the
wider hub moved west (from 326.5 to 228.7 um). The host interface has no
region. In ``pc15`` a tenth of its cells lay east of x 3,100 um, and in
``pc18`` some 550 of them, most of them configuration registers
(``gen_pred_rate``, ``gen_poly``, ``u_acq_*``), east of x 2,000 um. In
``sc9`` nine tenths of the host interface lay west of x 975 um. A hub at 0.60
(``pc18``) did not bring them back. The fronts leave a free gap 22.7 um
high between the hub and the middle north strip, and 637 cells of the
host interface stood in it east of x 1,000 um in ``pc15``. A hub reaching
up to that strip (``pc19``) emptied the gap but still left 626 cells east
of x 1,500 um (878 in ``pc15``), took placed setup from 0.790 to 0.186 ns and
gave 4,673 tracks of overflow, so it was stopped after global route and
dropped. The cause of the spread was not found.

4. Not done and not checked
===========================

* The global route of ``pc15`` still overflows by 826 tracks, so the goal
  of a global route without overflow was not met.
* The new worst setup class, the east SRAM's read data into the host's
  response register, was found but not fixed.
* The target check fails on ``pc15``: scan chain 7 ends 815 um from the
  west edge, past the limit of 228.7 um. ``make signoff`` would fail
  its targets step on this layout.
* The classes are taken from 50 endpoints of each list. The cause rules
  are thresholds on the worst path of a class and were read against the
  paths of ``pc1``, ``pc2``, ``pc7``, ``pc11`` and ``pc15`` only.
* Only the slack, electrical and clocks checks of the sign-off command ran
  on the signed-off runs. Equivalence, the simulations of the final
  netlist, DRC, LVS, IR drop, antennas and the other checks were not run
  on them, and ``make ci`` was not run on the branch.
