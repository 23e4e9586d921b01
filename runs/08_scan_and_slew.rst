.. ------------------------------------------------------------------
.. 08_scan_and_slew.rst
.. Runs sc1 to sc9: scan chains, slew and setup at sign-off
.. ------------------------------------------------------------------

=========================================================
Runs sc1 to sc9: scan chains, slew and setup at sign-off
=========================================================

These runs stitched the scan chains and then chased the slew and setup
misses that only the sign-off command's extraction showed. Each ran the
flow to GDS (``make gds``) and then the sign-off command with
``--only electrical,slack,clocks`` (some with ``structure`` and
``crossings``) on the routed block. ``sc1`` to ``sc4`` and ``sc9`` ran in
``build/gnss_acq``, ``sc5`` to ``sc8`` in a second build folder.

1. Scan chains
==============

The flow now stitches eight chains after global placement
(``flow/scan_stitch.tcl``, specification Section 12.4). The first
stitched build, ``sc1``, gave chains of 1,668 and 1,669 flops with two
lockup latches, and sign-off's structure and crossings checks passed:
the scan ports are driven and read, and no chain ends on a
synchronizer's first stage.

::

   PASS  structure    7 of 7 items passed
           note: latches that are listed: 2
   PASS  crossings    7 of 7 items passed
           note: mode shift only shifts scan chains, and was not searched

2. Slew
=======

``sc1`` left 10 pins over the 0.6 ns slew limit at the slow corner,
worst ``max_length39214/A`` at 1.268 ns, where the flow read 0.063 ns.
Its driver was an inverter of drive 1 on a 950 um wire, one of a chain
of inverters behind a tie cell. The timing-driven placer had left
inverter chains on nets that synthesis ties to a constant (the fixed
address bits of a register-file write port, for one). The flow's timer
gives a constant no slew, and sign-off's does. Each inverter behind a
tie cell is now folded into a tie cell of the opposite level (180 in
``sc2``).

``sc2`` left 5 pins, worst ``load_slew39647/A`` at 0.724 ns, where the
flow read 0.342 ns. The platform's wire settings had set every via to a
ten-thousandth of the technology LEF's resistance, which sign-off's
extraction takes. With the LEF's values the flow read 0.638 ns on the
same pin, so the flow now restores them after the wire settings
(``sc3``). The rest of the difference is the 12% more wire capacitance
of sign-off's slow corner.

``sc3`` and ``sc4`` left one or two pins just over the limit (0.607 and
0.676 ns). Cutting every wire at 900 um (``sc5``) cleared them but cost
0.4 ns of setup. The repairs from global route on now work to a slew
limit of 0.52 ns in place of 0.6 ns (``sc6``), and a last step after
the routed repair gives each load still over that limit a buffer of
its own halfway along its wire, since repair on routed wires sizes
drivers but splits no wire (``sc9``; one scan_en branch of 900 um in
that build).

``sc2`` also failed the clock slew, 161.9 ps at 16 clock pins of the
sample ring at the typical corner. The clock gates of those bytes lay
400 um from their registers, because their registers sit in an SRAM
pin strip, a region that the gates did not belong to. A gate whose
registers all lie in one region now joins its group (``sc3``).

3. Setup
========

With the slew fixed, setup at sign-off fell to -0.09 ns in ``sc5`` and
``sc7`` on the dump paths from the lanes to ``corr_ram0``:

::

   fail setup/func/slow_1p08V_125C: -0.091688 ns (at least 0),
        gen_lane[1].u_corr_lane.dump_word[39]$_DFF_PN0_/Q to
        u_dump_path.gen_ram[0].wdata_q[39]$_DFF_PN0_/D

These paths run about 6.5 ns through long wires, and sign-off's 12%
more capacitance costs them 0.35 to 0.55 ns against the flow's reading.
The routed setup margin went from 0.25 to 0.5 ns (``sc8``).

4. Figures
==========

The sign-off figures of each run are given in the following table. The
flow's setup slack is that of its own extraction after the routed
repair.

======  ==========================================  ========  =========  =========  ==========  ======
Run     Change                                      Flow WNS  Setup      Hold       Slew pins   Clock
======  ==========================================  ========  =========  =========  ==========  ======
sc1     chains stitched                             +0.734    +0.176     +0.120     10 (1.268)  pass
sc2     tie inverters folded                        +0.494    +0.164     +0.093     5 (0.724)   fail
sc3     LEF via resistance, gates join regions      +0.640    +0.298     +0.134     2 (0.607)   pass
sc4     slew limit 0.52 ns in routed repair only    +0.640    +0.300     +0.134     1 (0.676)   n/r
sc5     wires cut at 900 um                         +0.311    -0.088     +0.132     0           n/r
sc6     slew limit 0.52 ns from global route        +0.551    +0.187     +0.134     0           pass
sc7     unloaded repeaters swept                    +0.352    -0.092     +0.133     0           n/r
sc8     routed setup margin 0.5 ns                  +0.608    +0.248     +0.133     0           n/r
sc9     frozen outline, long-wire buffers           +0.569    +0.137     +0.135     0           pass
======  ==========================================  ========  =========  =========  ==========  ======

Slacks are in ns, at the slow corner for setup and the fast corner for
hold; the slew column gives the pins over 0.6 ns at the slow corner
with the worst in ns; n/r means not run. Without the long-wire step,
the build of ``sc9`` left one pin at 0.618 ns, the scan_en branch that
the step then buffered. ``sc9`` went on to the full sign-off run of the
record *Run sc9: full sign-off of the routed block*.

5. Not checked
==============

The runs judged only the checks named above. The full sign-off, with
DRC, gate simulation and mutants, follows in the record
*Run sc9: full sign-off of the routed block*.
