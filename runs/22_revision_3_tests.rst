.. ------------------------------------------------------------------
.. 22_revision_3_tests.rst
.. Revision 3 tests: runs bench1 to bench11
.. ------------------------------------------------------------------

=====================
Revision 3 tests
=====================

Revision 3 adds ``FE_SENSE`` (specification, Section 3.5), which selects
the negation of Q ahead of the mixer and after it, so that one block
serves each of the four front ends. This record gives the tests of that
change, what each sign-off check found on the RTL and on both netlists,
the checks seen to fail on a bad input, and what is still untested. The
RTL is that of ``5583317`` throughout. The runs were made at two or
three cores.

.. list-table:: Runs of the revision 3 tests
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Result
   * - ``bench1``
     - ``make gds`` at two threads, the netlists of the gate-level runs
     - ``418e553``
     - final layout; flow setup +0.569 ns, hold +0.037 ns (row in
       ``runs.csv``)
   * - ``bench2``
     - ``signoff run --only design,bench``
     - ``f654c49``
     - design 14 of 14, bench 10 of 10 (six runs)
   * - ``bench3``
     - ``signoff run --only gatesim`` on ``bench1``'s netlists
     - ``f654c49``
     - 12 of 12: six runs on each netlist from three random starts and
       all ones
   * - ``bench4``
     - ``signoff run --only mutants``
     - ``a85ed3c``
     - 90% of 30 and 85% of 20 caught (bars 85% and 70%)
   * - ``bench5``
     - ``signoff run --only coverage``
     - ``a85ed3c``
     - lines 99.19%, branches 98.47% (bar 90%)
   * - ``bench6``
     - model tests, unit benches, bench at eight lanes, rule checkers,
       four-state reset run, scan shift
     - ``418e553`` to ``d1a3021``
     - all passed
   * - ``bench7``
     - ``signoff run --only design,bench`` with the new run ``negated``
     - ``f86c06b``
     - design 14 of 14, bench 11 of 11 (seven runs)
   * - ``bench8``
     - ``signoff run --only gatesim``, ``bench1``'s netlists
     - ``f86c06b``
     - 14 of 14: seven runs on each netlist from three random starts
       and all ones
   * - ``bench9``
     - ``signoff run --only mutants``
     - ``f86c06b``
     - as ``bench4``, mutant for mutant
   * - ``bench10``
     - ``signoff run --only coverage``
     - ``f86c06b``
     - as ``bench5``
   * - ``bench11``
     - bench at eight lanes and rule checkers, seven runs
     - ``f86c06b``
     - seven of seven at eight lanes, seven of seven with the checkers

1. Tests added
==============

The case generator forms each window of the ``sense`` case from one of
the four front ends of the specification's table, and the bench finds
both satellites of each window under each setting. The pass is compared
word by word with the model, and its class (found at +d, found at -d, no
peak) with the class that the model gives. Two checks were added to that
run, and the case's plan rows now carry the lanes of each satellite's
shift and of its negation:

1. The writes of windows 2 to 14 are cut by a fabric reset of two
   ``hclk`` cycles, 0 to 5 cycles after the edge that takes the address
   phase, in turn. The first transfer after the reset must read the old
   or the new setting (specification, Section 11.2). A write that was
   not made is written again, and the window's passes then show the
   front end's copy.
2. After the last window the procedure of Section 3.5 is applied to the
   peaks read, with each satellite of a front end taken alone as the
   predicted one. The chosen setting must be the table's, and its window
   must show the satellite at its own shift.

A new run, ``negated``, plays release 1.2's firmware with the
high-side quadrature front end, so that at the reset setting every
carrier reaches the filter at -d (design review, case F1). Its eight
channels start at the negated shifts with the loop on all of them, and
its two-millisecond fit blocks take points against the predicted +d.
Tracking sums, staged rates, fit sums and the trim word are compared
with the model; the model's fit points lie within 20 Hz of -2d.

The ``fe_decim`` unit bench gained the model's outputs for 6,828 inputs
from a third reset (``tests/unit/fe_decim_model.py`` writes them), with
every code at every mixer phase in each setting at least 13 times,
saturating runs and setting changes between inputs. It now also fails
unless all 193 filter sums were rounded by the RTL. The model tests
gained a satellite tracked at +d under its own setting and at -d under
the reset setting, with the fit points against the predicted shift, the
procedure of Section 3.5 for a change of sense with a tracked channel,
and the count of filter sums and of those where negation differs. With
the procedure the channel settles at +1500 Hz after the change and its
fit points lie within 3 Hz of zero; without the negated rate the loop
stays at -1492 Hz.

2. Runs bench2, bench3, bench7 and bench8: RTL and both netlists
================================================================

Every run passed on the RTL. The ``sense`` run reported::

   sense: 32 passes (8 found at +d, 8 at -d, 16 with no peak), 15 writes, 14 of them during a pass, 1 edge pass
   sense: 13 writes cut by the fabric reset (8 made, 5 not made), setting found for 8 of 8 predicted satellites
   edge pass: new setting from input 248832 to 248833 (2 candidates), write from input 248832 to 248834

A cut in the first data-phase cycle (0 cycles) or at its end (1 cycle)
left the old setting, and cuts from 2 cycles on were made. The same
counts appeared in all eight gate-level runs of ``sense``. The six runs
took 84 s in the sign-off's simulator, ``sense`` 42.9 s of them, and
the command noted that this exceeds the 40 s that ``design.json``
gives. The gate-level check took 725 s.

With ``negated`` added (runs ``bench7`` and ``bench8``), the seven runs
took 81 s on the RTL (``workload`` 10.1 s, ``fit`` 5.8 s, ``registers``
2.9 s, ``reset_compute`` 5.6 s, ``directed`` 7.3 s, ``sense`` 42.2 s,
``negated`` 7.2 s), and the gate-level check passed 14 of 14 in 695 s.
``negated`` reported ``tracked ms 3, trim changes 4`` on the RTL and in
all eight gate-level runs.

.. list-table:: Sign-off checks of the sources
   :header-rows: 1

   * - Check
     - Release 1.2 (run ``ec1``)
     - Revision 3
   * - bench
     - five runs passed
     - seven runs passed (``bench7``)
   * - gatesim
     - passed, both netlists
     - 14 of 14, both netlists (``bench8``)
   * - mutants
     - 90% of 30, 85% of 20
     - 90% of 30, 85% of 20 (``bench9``)
   * - coverage, lines and branches
     - 99.1%, 98.3%
     - 99.19%, 98.47% (``bench10``)

3. Runs bench4 and bench9: mutants
==================================

Both runs drew the same 50 mutants and gave each the same verdict;
``bench9`` took 872 s at three cores. With ``negated`` in the bench, three
mutants were first reported by that run (numbers 8, 103 and 106).

The six survivors are those of release 1.1, listed with the tests that
fail on them in the README, and mutant 99 was judged equivalent::

   survivor 4 (all): rtl/nco_update.sv:275: the value after 'pending[slot] <= 1'b0;' stuck at 1
   survivor 17 (all): rtl/sync_2ff.sv:18: u_reset_sync_sample_bcast.u_sync.stage1 stuck at 1
   survivor 30 (all): rtl/epoch_store.sv:165: u_epoch_store.fll_addr[0] stuck at 1 in 'fll_addr != fll_addr_q'
   survivor 90 (control): rtl/pass_ctrl.sv:477: 'pass_cycle < 12'(REFILL_LIMIT)' stuck at 1
   survivor 91 (control): rtl/sample_bcast.sv:93: u_sample_bcast.gen_half[1].last stuck at 1
   survivor 97 (control): rtl/fll.sv:933: the case match for 'if (channel >= pass_end) begin' stuck at 1

Each survivor was applied again by hand to a copy of revision 3's RTL
and run with the rule checkers (``RTL_DIR``) or the unit benches named
in the README. All six fail there, as the following table gives.

.. list-table:: Survivors against their own tests, revision 3
   :header-rows: 1

   * - Mutant
     - Test
     - Result
   * - 4
     - rule ``a_commit_once``
     - fails in every run, ``sense`` included
   * - 17
     - rule ``a_release_two_edges``
     - fails in every run
   * - 30
     - ``epoch_store`` and ``nco_update`` unit benches
     - both fail (``fll port: enable 0 rate 98483aff, expected 0
       fd8d9d77``; ``epoch store fll port (cycle 140269)``)
   * - 90
     - rule ``a_reads_in_pass``
     - fails in every run
   * - 91
     - rule ``a_last_of_pass``
     - fails in every run
   * - 97
     - rule ``a_address_at_channel``
     - fails in ``workload``, ``fit`` and ``directed``, the runs with
       fit blocks

Two first attempts did not stand for their mutants. Mutant 17 applied
as a separate module at ``u_reset_sync_sample_bcast`` passed every run,
because the checker is bound by module name and did not reach the new
module; applied as a parameter of ``reset_sync`` it failed. Mutant 97
applied to the whole tracking state failed three runs on their own
checks (``FIT_COPY_BLOCK after ms 1: got 00000000, expected
00000001``), which is a larger change than the sign-off's, which acts
on the epoch-store channel alone.

The draw held no mutant of the ``FE_SENSE`` logic (three in
``fe_decim`` and ``host_regs`` outside it, all caught). Four changes
to that logic were therefore applied by hand to copies of the RTL and
run in the four-state simulator, with the results in the following
table.

.. list-table:: Changes to the FE_SENSE logic applied by hand
   :header-rows: 1

   * - Change
     - Run
     - Result
   * - the front end's copy taken once an output, not every cycle
     - ``sense``
     - fails: ``edge pass: the new setting took effect from input
       248840 to 248841, outside inputs 248832 to 248834 taken during
       the write``
   * - ``Q_PRE`` and ``Q_POST`` swapped at the filter
     - ``sense``
     - fails: ``window 1 (front end 0, FE_SENSE 1) PRN 3: 25 words
       differ``
   * - the field's two bits swapped on a write
     - ``registers``
     - fails: ``read back of 038: got 00000001, expected 00000002``
   * - the copy's reset value 0 in place of 1
     - ``reset_compute``, ``sense``
     - passes both

The last change is not seen by any stimulus: the copy loads the
register in every cycle, and ``fe_decim`` ignores ``fe_valid`` for two
cycles after the reset, so no sample is ever taken with the copy's reset
value.

4. Runs bench5 and bench10: coverage
====================================

Both runs gave the same figures.

1,959 of 1,975 lines and 834 of 847 branches were covered. The lines
and branches left are in ``fll`` (the block limits, a saturating point
and the copy-block limit), in the default arms of ``host_bus`` and
``host_regs`` and in ``trim_eval`` at the ``tau`` limit. None is in
``fe_decim`` or in the ``FE_SENSE`` logic of ``host_regs``.

5. Run bench6: model, unit benches and the other simulations
============================================================

The model tests passed (147 at ``a85ed3c``, 151 at ``d1a3021``). The
case generator rebuilt all six committed images byte for byte before the
change. After it, 16 words of ``sense.hex`` changed (the last word of
each plan row), and the other images stayed the same when ``negated``
was added. The unit benches passed 11 of 11 at ``418e553`` and again
at ``d1a3021``, and ``fe_decim_tb`` at ``78d78d5`` with seeds 1 to 3
(193 sums each time). At ``78d78d5`` the top-level bench at eight lanes
passed all six runs in 573 s and the rule checkers all six in 557 s.
At ``f86c06b`` both passed all seven runs (run ``bench11``). The
four-state reset run found no unknown output on the RTL or on
``bench1``'s final netlist (1,160 samples of every output), and the scan
shift passed on that netlist (8 chains of 1,669 elements, 5 lockup
latches).

6. Checks seen to fail
======================

Each new check was run once on a bad input:

- ``fe_decim_tb`` with one output bit of the model's vectors flipped:
  ``ERROR output 7142: got (-1, 1), expected (-1, 0)``.
- ``fe_decim_tb``'s count of filter sums, before the one-sign runs were
  added: ``ERROR coverage: 189 of the 193 filter sums taken``.
- ``sense`` with the lanes of the shift and its negation swapped in the
  plan rows of front end 2: ``front end 2, satellite 0: the procedure
  chose setting 0``.
- ``negated`` with a case image whose expected results come from the
  matched setting 3: ``tracking sums of ms 0: 32 words differ``.
- ``sense`` with the bench's old setting taken from the wrong window:
  ``window 2: FE_SENSE write of 2 over 3 cut 0 hclk cycles in read back
  00000001``, and the passes of that window then differed from the
  model in 25 words, since the write was not repeated.
- The model's loop test with the settings exchanged, and the count of
  differing sums set to 73: both failed.

7. Not checked
==============

- The procedure for a change with tracked channels (design review, case
  F3) is followed by the model tests alone. No bench run writes
  ``FE_SENSE`` with channels tracked, writes their rates again negated
  and clears the fit. The run ``negated`` tracks at -d from the start
  and has no oscillator error in its signal, so the fit points hold -2d
  and not -2d - e.
- The gate-level runs have no delays, so the race in which the compute
  side sees a request that the fabric reset clears within a nanosecond
  is not exercised; the cut writes saw only the two clean outcomes.
- The first access to ``FE_SENSE`` after a compute reset got ERROR in
  every run, so the other legal outcome, OKAY with 0x1, was never seen.
- No sign-off of the layout was run. ``bench1`` is a layout of the flow
  as merged, kept for its netlists: its first global route overflowed by
  344 tracks, and its flow hold slack at the fast corner is +0.037 ns.
