.. ------------------------------------------------------------------
.. 26_release_1_4.rst
.. Release 1.4: trials, joined runs and sign-off
.. ------------------------------------------------------------------

===========
Release 1.4
===========

Release 1.4 is a layout release of revision 3. The RTL, the testbench,
its case images and ``design.json`` stay at release 1.3's content, and
the savings of the power and area budget (specification, Section 12.7)
come from synthesis options, the layout scripts and their settings. The
placement and clock-tree work has records of its own (*Placement
recovery* and *Clock trees sized to their budgets*). This record gives
the trials that decided the other savings, the runs that joined the
work and the sign-off runs. All ran on one machine.

1. Clock gates from synthesis (S6)
==================================

Synthesis was asked for clock gates on enable registers in six trial
builds of the frozen RTL (runs ``sy1`` to ``sy6``), each with the
project's script changed in one or two places and nothing else run.
Every build reported that it found nothing to gate.

.. list-table:: Trial builds with clock gating
   :header-rows: 1

   * - Run
     - Change to the synthesis script
     - Gates
     - Cells
   * - ``sy1``
     - at least 3 bits a gate, registers not held
     - none: no enable can be taken
     - 50,428
   * - ``sy2``
     - module borders not kept
     - none: 4 bits in small sets
     - 51,623
   * - ``sy3``
     - register policy free, registers not held
     - none: no enable can be taken
     - 50,348
   * - ``sy4``
     - ``sy2`` and ``sy3`` together
     - none: 3 bits in small sets
     - 49,229
   * - ``sy5``
     - ``sy3`` with a weight on power
     - none: no enable can be taken
     - 49,983
   * - ``sy6``
     - ``sy4`` with a weight on power
     - none: 3 bits in small sets
     - 49,004

Outside the RTL's 220 instantiated clock gates, synthesis found three
or four register bits with an enable, in sets too small to gate. The
1,473 registers on ungated clocks (specification, Section 12.7) have
no enable that synthesis can take, so S6 saves nothing, as the budget
expected. The builds without held registers are smaller
because synthesis then merges the duplicated broadcast, lane-select and
read-channel registers that the floorplan places apart, and drops the
constant ones that the register-list comparison of sign-off needs, so
none of them was taken further.

2. Spacing of the reset trees' long nets
=========================================

Finding A1 of the design review (Section 5) asks for a wider spacing on
the reset trees' nets, which the repairs may not buffer. A rule of twice
the layers' spacing was given to the tree nets at placement and judged
on release 1.3's tree layout (run ``nd1``, global route and the repair
of global routes) and on a full layout (run ``ld1``).

.. list-table:: Reset nets at risk and the first global route
   :header-rows: 1

   * - Layout
     - Nets with the rule
     - Overflow, tracks
     - At risk, global repair
     - At risk, repair on extracted wires
   * - ``cl8``
     - 0
     - 11
     - 47
     - 56
   * - ``nd1``, every tree net
     - 2,021
     - 20
     - 18
     - not routed
   * - ``nd1``, nets of 200 um and more
     - 220
     - 11
     - 16
     - not routed
   * - ``nd1``, nets of 100 um and more
     - 460
     - 8
     - 16
     - not routed
   * - ``ld1``, nets of 100 um and more, full flow
     - 457
     - 12
     - 19
     - 58

The rule improves only the estimate on global routes. On extracted wires
the repair still counted 58 reset nets that a switching neighbour could
flip (``cl8``: 56), at up to 0.71 of the supply (``cl8``: 0.74), and the
first global route overflowed one track more. The rule was taken out
again. The reset nets at risk are a hazard of release 1.3's layout as
well; they stay open in the design review's table and the release notes.

3. Power recovery after the global route (S5)
==============================================

Run ``ld2`` repeated ``ld1`` with the repair's power recovery after the
global repair, to a setup margin of 0.6 ns on global routes. It resized
517 cells, 386 of them up and 131 down, and sign-off's power check on
the finished layout read 29.877 mW against 29.875 mW for ``ld1``
(``signoff run --only power``, 3.5 minutes each). Setup at the flow's
routed repair fell from +0.643 to +0.602 ns. The step was not taken.
