.. ------------------------------------------------------------------
.. verification.rst
.. Testbench, checkers, mutants and own scripts
.. ------------------------------------------------------------------

============
Verification
============

The block is verified against the bit-exact Python model in ``model/``
by a self-checking top-level testbench, unit benches for every unit,
assertion checkers for rules that no port shows, and the sign-off
command's mutant, coverage and gate-level checks. Scripts of the project
cover what the sign-off command does not measure.

1. Top-level testbench
======================

The top-level testbench (``tb/``) reads case images from
``tests/cases/``, which ``tests/cases/generate.py`` writes from the
model, and compares every result word with the model's. Its runs are
listed in the following table.

.. list-table:: Runs of the top-level testbench
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - ``workload``
     - sustained acquisition and tracking of the synthetic signal; pass
       period, dump latency and host read cost (``FIGURE`` lines), and
       the activity for power
   * - ``fit``
     - frequency lock, the drift fit's sums and the trim word against
       the model
   * - ``registers``
     - every register's reset value, access and read-back
   * - ``reset_compute``
     - each clock domain's reset alone, in mid-traffic, and an access in
       the first cycle after each reset ends
   * - ``directed``
     - PRN 1 without noise, so that every channel's prompt sum saturates
       on I and on Q in both directions; the fit cleared after a
       millisecond of points; each of the 32 PRNs searched in one pass,
       with the peak word and the sums compared with the model's
   * - ``sense``
     - each of the four front ends under each ``FE_SENSE`` setting,
       found at the shift, at its negation or not at all as the model
       predicts; setting writes in mid-pass timed against the inputs
       taken; one pass across a change; 13 writes cut by a fabric reset
       0 to 5 ``hclk`` cycles into the data phase, made whole or not at
       all; the procedure of specification Section 3.5 applied to each
       predicted satellite; ``FE_SENSE`` accessed in the first cycle
       after each reset
   * - ``negated``
     - release 1.2's firmware (reset setting) with the high-side
       quadrature front end: eight satellites tracked at the negated
       shift with the loop on, the fit points at -2d, against the model

The directed run plays a stream that repeats every millisecond. Every
run passes on the RTL, on the synthesized netlist and on the final
netlist, from three random starts and from all ones, in the sign-off
command's bench check. The seven runs take 81 s in the sign-off
command's simulator, ``sense`` 42 s of them (run record *Revision 3
tests*).

2. Unit benches
===============

Every unit has a bench in ``tests/unit/`` that compares it with its
equations or the model. The ``fe_decim`` bench drives every ``fe_data``
code at every mixer phase in each ``FE_SENSE`` setting against the
equations, and 6,828 inputs against the model's outputs, which
``tests/unit/fe_decim_model.py`` writes, with all 193 filter sums
rounded. ``scripts/unit_bench.sh`` runs them, as a step
of ``make ci``. The same-cycle write test of the register file drives
both write ports at one entry (port 0 wins) and reads it in the next
cycle (``nco_rf`` bench, task ``directed_collision``).

The ``front_end_tb`` bench runs ``fe_decim`` and ``sample_ring`` with
the SRAM models at the 150 MHz grade's cadence: valids from a
16.368 Msps phase accumulator at 6.666 ns (9 or 10 cycles apart, both
required), every valid exactly 8 cycles apart past the ring's wrap,
random spacings of 8 to 12 cycles and the 140 MHz cadence (8 or 9). It
checks every decimated sample, every SRAM word written and words read
back 4 to 11 cycles apart against the rules of the specification's
Sections 3 and 4, and the model's outputs for its vectors. It was seen
to fail on one flipped bit of an expected output or ring word, on one
flipped model output and on a spacing of 7 cycles.

The ``fll_tb`` bench drives ``fll`` and ``trim_eval`` through 9,476
milliseconds against a reference of the loop and the fit in the bench.
Where a clear takes effect at the epoch step at which a block ends for
want of its last pass, the reference ends that block first, with the
old block length (specification, Section 8.3). Four directed cases
drive it: 1 ms blocks with the block's millisecond untracked, 2 ms
blocks with the block's last pass stale, a block end at the clear under
hold, and a hold released just before such a clear. Each checks the
``FIT_COPY`` pulses, ``FIT_COPY_BLOCK``, ``FIT_MISSED`` and the nine copy
words. On the RTL of release 1.5 the bench failed with 48 errors, and it
passes on release 1.6's RTL.

3. Rule checkers
================

Five rules that no port shows are checked by assertions in
``tb/rule_checks.sv``, bound into ``reset_sync``, ``nco_update``,
``pass_ctrl``, ``sample_bcast`` and ``fll``. The sign-off command's
design check counts a bind in the bench as reaching inside the design,
so ``tests/rules/rules_sim.sh`` builds the checkers into the top-level
bench on the RTL and runs every run, as a step of ``make ci``. They take
no part in the sign-off command's mutant, coverage or gate-level checks.

4. Mutants
==========

A mutant that the sign-off command's bench check does not catch is a
survivor. None of the survivors below changes a port with the stimulus
that the block can receive, and the sign-off command simulates its
mutants with the top-level bench alone, so they stay survivors there.
The check catches 90% of 30 and 85% of 20 on revision 3 (run
``bench9``), with the same six survivors as releases 1.1 and 1.2. Each
fails the test in the following table, which gives the sign-off
command's mutant number, when it is applied by hand to a copy of
revision 3's RTL (run record *Revision 3 tests*, Section 3).

.. list-table:: Surviving mutants and the tests that catch them
   :header-rows: 1

   * - Mutant
     - Change
     - Test that fails on it
   * - 4
     - ``nco_update`` commits a staged rate again at every later epoch
       step
     - rule ``a_commit_once``, every run
   * - 17
     - the reset synchronizer of ``sample_bcast`` releases one edge early
     - rule ``a_release_two_edges``, every run
   * - 30
     - the ``fll`` port of ``epoch_store`` keeps its word on a step from
       an odd channel to the even one below
     - ``epoch_store`` unit bench, and the ``nco_update`` unit bench,
       which drives that port at random; ``fll`` never makes the step
   * - 90
     - ``pass_ctrl`` reads one ring word past the end of a pass
     - rule ``a_reads_in_pass``, every run
   * - 91
     - ``last`` of the eastern lanes stuck at 1
     - rule ``a_last_of_pass``, every run
   * - 97
     - ``fll`` moves its epoch-store address outside the tracking states
     - rule ``a_address_at_channel``, runs with fit blocks

On the RTL with the fit's block end mended (run ``mc1``) the check
caught 90% of 30 and 80% of 20. The mutants are drawn by line, and the
lines of ``fll`` moved, so mutant 97 now keeps ``es_fll_ch``, the
channel of ``fll``'s epoch-store reads, at its reset value (the test
``channel >= pass_end`` stuck at 1 in that register's logic). Applied by
hand to a copy of the RTL, it fails the ``fll`` unit bench from its
first staged rate (``ERROR: ms 1 rate ch 1 01240000, expected ch 1
01241111``), so the unit bench is its test. Mutant 30 above is mutant 29 there, and
mutant 99 was counted a survivor again.

Mutant 99 (``u_nco_update.read_cycle`` is never reset) was judged
equivalent by the command in runs ``cl3`` and ``cl4`` and counted a
survivor in ``cl5``. That register loads ``read_issue`` at every clock
edge, and ``read_issue`` is 0 while the compute reset holds, since it
needs ``request_pending``, which the reset clears. The reset
synchronizer holds the reset for two edges at least, so the mutant
behaves as the design from the end of every reset, and no stimulus that
the block can receive tells them apart. The four-state reset run on a
copy of the RTL with that change passed, with no unknown output. No test
is written for it. It was judged equivalent again on revision 3.

The draw holds no mutant of the ``FE_SENSE`` logic, so four changes to
it were applied by hand. Three fail the ``sense`` or ``registers`` run.
The fourth, a reset value of 0 for the front end's copy, passes every
run: the copy loads the register in every cycle, and ``fe_decim``
ignores ``fe_valid`` for two cycles after the reset, so no sample is
taken with the copy's reset value.

5. Known weaknesses
===================

The benches are known to be weak in the following points.

- The rule checkers run on the RTL only. The simulator drops a bind to a
  module that is missing without a message, so the script fails when a
  checker is not found in the built model.
- The check that spare words of ``corr_ram0`` stay untouched compares
  them with their own starting value, so a write of that value is not
  seen: zeros in the sign-off command's bench check, which starts
  memories at zero, and unknown data in a four-state run. A clear sent
  to ``corr_ram0``, which passes the workload run from a zero start, is
  caught by the directed run's fit check.
- The directed stream repeats every millisecond, so its PRN searches
  tell the candidate milliseconds apart by the peak word's ``d`` field
  alone, and each PRN is searched at one code offset.
- The epoch-store mutant is caught by unit benches alone.
- The rule checkers are bound by module name, so a change that swaps a
  module for another escapes them.
- The first access to ``FE_SENSE`` after a compute reset always got
  ERROR, so the other legal outcome (OKAY with 0x1) is not exercised.
- Cut writes use one reset width (2 ``hclk`` cycles) and delays of 0 to
  5 cycles. Simulation without delays cannot produce a request that the
  compute side sees cleared within 1 ns, so only the two clean outcomes
  were seen. ``FE_SENSE`` writes are single transfers, never between
  other back-to-back transfers.
- When a write takes effect is resolved for one setting change, in pairs
  of inputs. The other writes are only checked to fall inside their gap.
- The procedure check applies the rule of specification Section 3.5 to
  a fixed schedule of windows rather than a firmware loop that picks the
  next setting, and searches at the known code offset. Its "no peak"
  threshold comes from the model's own peaks at 50 dB-Hz, with a margin
  of 1.5.
- No bench run on the RTL follows the procedure for a change of sense
  with tracked channels (design review, case F3); the model's tests
  cover it.
- At the top level every code at every phase is checked through the pass
  sums only. The direct check against the model is in the unit bench,
  where settings change between inputs, never in an input's own cycle.
- The ``negated`` signal has no oscillator error, so its fit points show
  -2d, not -2d - e.
- The bench takes 81 s on the RTL, over the 40 s after which the
  sign-off command notes that its gate-level and mutant checks slow down.
- The top-level bench is locked at release 1.3's content and drives
  valids with the 140 MHz step, one every 8.55 cycles, also at 6.666 ns;
  the 150 MHz cadence runs only in the unit bench ``front_end_tb``,
  which leaves out the NCO update that sets the limit of 8 cycles
  (specification, Section 3.1). Read from the RTL, the front end and
  the ring alone accept a valid every cycle.
- In ``fll_tb``'s first two cases of a block end at a clear, the block
  has no points, so a lost copy shows in ``FIT_COPY_BLOCK`` and the
  pulse count only; the held cases show it in the sums. A block end
  requested after an on-time pass but not yet started when a clear
  takes effect is not driven, because the bench does not model a pass
  whose processing runs into the next step at a block end.
- ``scripts/unit_bench.sh`` passes no parameters, so ``fll_tb`` at
  ``NUM_LANES`` = 6 was run by hand with the same simulator command
  (passed), not in CI. The locked top-level bench has no case of a clear
  at a block's fallback step.

6. Own scripts
==============

Scripts of the project cover what the sign-off command does not measure.
They are listed in the following table.

.. list-table:: Own checks
   :header-rows: 1

   * - Script or target
     - What it checks
   * - ``checks/targets_check.py``
     - utilization, outline, pin sides, SRAM orientation, scan chains and
       routing layers of the placed and the final layout, and the views
   * - ``scripts/outline.py``
     - the frozen outline from the synthesized netlist
   * - ``make scan-sim``
     - a shift through every chain of the final netlist, without delays,
       so that a missing lockup latch is caught by the netlist check and
       not by the shift
   * - ``make reset-x-sim``
     - a four-state run in which no output may be unknown after reset, on
       the RTL and the final netlist
   * - ``make fill-timing``
     - setup and hold with the metal fill in the parasitics
   * - ``scripts/current_density.py``
     - supply currents of the drop analysis against the technology's
       average current limits
   * - ``make reset-trees``
     - every reset tree's buffers in series, insertion delay and spread,
       recovery and removal at both corners and in both modes, and no
       repeater outside a tree
   * - ``make cell-census``
     - every cell of the synthesized netlist and of the placed and final
       layouts classed by kind, none unknown
   * - ``scripts/lef_compare.py``
     - size, signal pins and supply pins of the LEF against an earlier
       release's

``make signoff`` rebuilds the block from a clean checkout to GDS and runs
the views, the sign-off command and these scripts.
