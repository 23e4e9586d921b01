.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ------------------------------------------------------------------

=====================================================================
gnss_acq design review
=====================================================================

1. Scope
========

The plan was reviewed before design work, from the requirements and
the plan alone, by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across boundaries and
corners, clock and power plans, and the design's own hazards. A second
review of the plan added the cases D1 to D6. Each fault below was
shown with a failing case, and the specification was fixed as stated.
The last column names the check that shows the fixed design at work:
a run of the top-level testbench (``+test=NAME``) with the task or the
failure message that makes the check, a unit bench in ``tests/unit``,
a rule checker bound by ``tests/rules/rules_sim.sh``, or a sign-off
check. A case that no check shows is marked open.

2. Findings
===========

The findings are listed in the following table, highest severity
first within each review.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A millisecond is replayed one epoch late, up to 30 samples after
       the next epoch, when a single start-state copy has already been
       replaced, so the prompt lands up to 15 chips off. The load field
       also had no room for the Gold state.
     - high
     - Two start-state slots per channel by epoch parity, released after
       the last tracking pass loads; a 148-bit load field.
     - ``workload``: ``check_tracking`` ("tracking sums of ms N") on
       eight channels whose rates change every millisecond, and
       ``epoch_checks`` ("TRACK_LATE set"); ``registers``:
       ``check_tracking`` on stopped channel 5, whose sums depend on bit
       10 of its start phase and whose Gold state steps on consecutive
       samples; ``epoch_store`` unit bench
   * - R2
     - One fit point per channel per millisecond, with ``y`` near 2^31
       and ``T`` up to 4,095, fills a 56-bit ``Ty`` sum in well under a
       minute, before the temperature can move.
     - high
     - Error averaged over blocks of 1,024 ms, ``t`` counted in blocks,
       ``T`` centred on 2048, a stated window and a sticky overflow bit.
     - model tests (``test_fit``); ``fll`` unit bench (every expected
       ``FIT_OVERFLOW`` seen); ``fit``: ``check_fit`` ("fit live sums
       after ms N", "IRQ_STATUS.FIT_OVERFLOW") with one-millisecond
       blocks
   * - R3
     - A reset of one domain corrupts AHB transfers: a transfer in the
       first cycle after ``hresetn`` is lost behind an extra synchronizer,
       and a reset in mid-transfer lets the other side copy cleared data.
     - high
     - ``hresetn`` used as delivered, crossing registers without reset,
       copy at the second synchronizer stage, ERROR for a transfer that
       meets the compute reset.
     - ``reset_compute``: ``transfer_under_reset`` ("OKAY with ...,
       expected ERROR"), ``expect_reset_errors`` and
       ``transfer_after_reset`` ("first read after the reset gave");
       ``registers``: ``fabric_episodes`` ("first read after a fabric
       reset in a read", "first read after the fabric reset in a
       launched write")
   * - R4
     - 256 words hold about 11 passes, and draining every sum through a
       one-in-flight crossing takes most of the bus. A 56-bit value read
       in halves tears when a carry crosses bit 32.
     - medium
     - Result-slot ring with a read index, hold on full and an overrun
       bit; a peak word per pass; 64-bit crossings; a block copy of the
       fit sums; coefficient shadows with one commit.
     - ``workload``: ``check_slot`` ("pass N in slot S"),
       ``overrun_and_stop`` ("ACQ_OVERRUN not set with the slot ring
       full", "RESULT_WRITE while the ring is full"),
       ``check_half_buffer`` ("buffered second half") and ``check_fit``
       ("fit copy of block count N"); ``registers``: ``check_trim``
       ("TRIM in ms N") after two commits before one epoch step
   * - R5
     - A rate written mid-millisecond makes the live NCO run two rates
       in one millisecond while its replay runs one, so the next replay
       starts off and the loop sees the correction twice.
     - medium
     - Rate writes staged and committed only at epochs.
     - ``workload``: ``mid_actions`` ("carrier rate after a staged
       write"), ``check_channels`` ("ms N channel C carrier rate") and
       ``early_actions`` ("early rate writes landed after the tracking
       passes"); ``nco_update`` unit bench (``check_continuity``, "did
       not run on one rate"); rule checker ``a_commit_once``
   * - R6
     - Six or seven lanes leave channels 6 and 7 untracked, and a fixed
       four-and-four dump split no longer holds.
     - medium
     - ``ceil(8 / NUM_LANES)`` tracking passes, results indexed by
       channel, lanes split evenly between the correlation SRAMs.
     - ``check_tracking`` in every run with tracking, which reads
       channel ``c`` from the SRAM that ``NUM_LANES`` gives, at
       ``NUM_LANES`` = 6, the chosen value, and at 8 by
       ``scripts/bench_lanes.sh``
   * - R7
     - A four-stage dump writes the last word at cycle 20, and any host
       or ``fll`` access in the window pushes it to 21.
     - medium
     - Three-stage dump (last word at cycle 19), a dump window with
       absolute priority, last broadcast register inside each lane.
     - ``workload``: ``report_perf`` ("dump cycles N above the limit
       of 20", ``FIGURE dump_cycles``); ``registers``:
       ``fabric_episodes``, reads across a dump window; ``dump_path``
       unit bench
   * - R8
     - SRAM inputs need 1.05 ns of hold at the slow corner against about
       0.3 to 0.46 ns of clock-to-output, so hundreds of pins fail hold
       at the slow corner too.
     - low
     - Hold repaired at both corners, with delay cells budgeted at the
       SRAM pin edges.
     - sign-off timing check, hold at both corners: +0.371 ns slow,
       +0.135 ns fast (run ``sc9``)
   * - D1
     - The epoch step writes both phases through ports 0 and 1, so a
       rate commit on port 1 in that step displaces the code phase or
       is lost, and a commit one cycle later makes the live NCO run
       ``R0 + 2045 R1`` while the replay runs ``2046 R0``.
     - high
     - Staged rates are committed through port 1 in the idle cycles
       before the epoch step, which reads and captures the new rates.
     - ``workload``: ``check_channels`` ("ms N channel C carrier rate")
       and ``check_tracking`` with the loop on channels 0 to 3 and
       firmware writes before and after its update; ``nco_update`` unit
       bench; rule checker ``a_commit_once``
   * - D2
     - Two status registers in one 64-bit word: a poll of the second
       half is answered from the buffer and never changes, so firmware
       waits forever.
     - high
     - Control, status and register-file reads always cross. A buffered
       correlation-SRAM half answers one read only and is invalidated
       by any other transfer, error or reset.
     - ``registers``: ``check_pair_reads`` (``check_moving_entry``,
       "no match within steps") and ``check_epoch_pair`` ("EPOCH_COUNT
       and COMPLETE_MS did not both move while polled as a pair");
       ``workload``: ``check_half_buffer`` ("high half read again gives
       pass")
   * - D3
     - After firmware applies a trim correction, later fit points are
       measured with it, so the sums mix two corrections and give a false
       slope.
     - high
     - Each point adds the block's mean trim word times ``TRIM_GAIN``,
       so every point describes the untrimmed oscillator.
     - ``fit``: ``check_fit`` ("fit live sums after ms N") with
       ``TRIM_GAIN`` set and a trim word that changes; model tests
       (``test_point_from_rates_and_trim``)
   * - D4
     - After a short fabric reset, the compute side finishes an old read
       and raises its acknowledge, which completes the next transfer
       with the wrong data.
     - high
     - A compute-side busy level through a synchronizer that resets to
       busy; the first transfer after ``hresetn`` waits until it is low.
     - ``registers``: ``fabric_episodes`` ("first read after a fabric
       reset in a read"); ``host_if`` unit bench
   * - D5
     - A compute reset of one ``clk`` cycle rises and falls between two
       ``hclk`` edges, so ``host_if`` never sees it and both sides wait
       for each other.
     - high
     - The compute reset sets a flag asynchronously that is cleared only
       after ``host_if`` has seen it and ended the transfer with ERROR.
     - ``reset_compute``: the one-cycle pulses, in
       ``transfer_after_reset`` and ``check_reset_state`` ("after the
       one-cycle pulse in a read", "after a one-cycle pulse on an idle
       bus"); ``host_if`` unit bench
   * - D6
     - The block copy of the fit sums is overwritten while firmware
       reads its 18 halves, so one solution mixes two blocks.
     - medium
     - ``FIT_CONTROL.HOLD`` stops copy updates; a hold set during a copy
       takes effect when the copy ends; ``FIT_MISSED`` counts skipped
       copies.
     - ``fit``: ``hold_sweep`` ("copy held but FIT_MISSED went from",
       "STATUS.FIT_HOLD still 0 long after HOLD was set") and
       ``check_fit`` ("FIT_COPY_BLOCK after ms N"); ``fll`` unit bench

3. Revision 2 review
====================

Revision 2 was reviewed from its RTL and model patches, its gate-level
change on the spare gates, the example ECO layout and the reference
model, by working concrete cases through them. A case with severity
none was worked out and found to hold, and its fourth column gives the
check that showed it. The cases are listed in the following table.

.. list-table:: Revision 2 findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A carrier at L1 + 1 kHz through a front end with its LO
       high-side at L1 + 4.092 MHz reaches ``fe_data`` at -4.091 MHz
       where the quadrature mixer takes exp(-j w t), or at +4.091 MHz
       with the other sign of Q. It never reaches the -4.093 MHz that
       Section 3.5 and the model's front end give, which is the
       conjugate of release 1.1's samples and comes from a low-side LO
       with the other sign of Q, or from a high-side LO at L1 + 12.276
       MHz aliased by the sampling. In the first case revision 2
       reports -1 kHz, and the fit and the trim take the oscillator's
       error with the wrong sign. In the second it moves the IF to
       fs/2 and finds nothing.
     - high
     - None in the block, which takes the new front end's output as
       its statement gives it (IF at -fs/4, every Doppler shift of the
       opposite sign), the conjugate of the old front end's. The port
       frequency of a known carrier is to be taken from the new front
       end's data or from a tone capture on the chip. -4.093 MHz keeps
       this change. -4.091 MHz needs the mixer turned
       the other way (exp(+j pi n / 2), both signs inverted on odd
       samples) in place of the conjugation, and +4.091 MHz needs Q
       negated after the mixer, ahead of the filter. The model's front
       end then follows the measured sign.
     - closed in revision 3 by ``FE_SENSE``, which serves every case
       named here (Section 4, cases F1 and F8)
   * - E2
     - Mixer table. For the 16 codes at the 4 phases, revision 2 at the
       port register was compared with revision 1 on the code with bit
       1 inverted, with the table of Section 3.2 on (I, -Q) and with
       exp(-j pi n / 2).
     - none
     - All 64 entries agree, as do the RTL's mixer equations, whose
       phase bits 1:0 are n mod 4 of the sample in ``data_q``, and the
       64 lines of the generator's mixer table.
     - ``fe_decim`` unit bench, directed check of the 16 codes at 4
       phases; model tests
   * - E3
     - Rounding. Sums from 120 to 192 round to +7 and from -120 to
       -192 to -8, so Q negated at the filter output would differ from
       revision 1 at 74 of the 193 sums that can occur (the even sums
       from -192 to +192, since eight of the taps are odd).
     - none
     - The inversion acts on the input code ahead of the mixer, so the
       filter and the rounding see revision 1's mixed samples bit for
       bit and nothing needs to commute. In the model, 4,000 decimated
       samples of a two-satellite sky with every magnitude at 3, with
       850 of their 8,000 components saturated, are identical. The IF
       lies at +fs/4 after the inversion, where the mixer takes it to
       DC.
     - model tests; ECO bench ``directed`` and ``workload``
   * - E4
     - Carrier rates, Doppler bins, the FLL discriminator
       (``I0 * Q1 - Q0 * I1``), ``PRED_RATE`` and the fit's error
       ``omega_e - PRED_RATE`` with revision 2 on the new front end.
     - none
     - With the decimated stream identical to revision 1's, every sum,
       rate and fit point keeps its sign and scale. Doppler and the
       oscillator's error both enter as the sampled carrier's
       frequency, so the conjugation restores both together. Firmware
       keeps its rates and predictions and only checks ``ID`` bits 7:0
       against the front end that it is paired with.
     - ECO bench ``fit`` and ``workload``; model tests
   * - E5
     - Scan shift and capture through the changed nets.
     - none
     - Against release 1.1's netlist only the D pins of
       ``u_fe_decim.data_q[1]`` and ``response_data[1:0]`` and the 13
       spares change. The SCD, SCE, clock and reset pins of every flop
       are as before, and the chain order is release 1.1's. In capture
       the three flops take the new functions. The project holds no
       capture pattern set that would have to be made again.
     - scan shift simulation on the ECO netlist; sign-off ``equiv``
   * - E6
     - Reset values and unknowns after reset.
     - none
     - ``data_q[1]`` resets to 0, which now means positive Q at the
       mixer (``fe_data[1]`` at 1), as in the patched RTL. ``valid_q``
       resets to 0 and ``data_q`` loads in every cycle, so no reset
       value reaches the filter. After reset ``access_addr`` is 0 and
       ``state`` is IDLE, so the ID select is a known 0 and the MUX2 and
       NAND2 pass the old D values. ``response_data`` has no reset in
       either revision and reaches the bus only after a load.
     - four-state reset simulation on the ECO netlist
   * - E7
     - ID logic against ``(state == CSR) && (offset == 0)``. All 2,048
       values of ``state`` (0 to 7, with the unreachable 6 and 7),
       ``access_addr[5:0]`` and the old D values of
       ``response_data[1:0]`` were evaluated through the netlist's
       spare gates and their taps.
     - none
     - The new D values are 1 and 0 (bits 1 and 0) exactly in state
       CSR (3'b010) with offset 0, and the old ones elsewhere, so the
       register file and SRAM reads (WAIT_RF, WAIT_RAM) are untouched.
       Each tap is a flop's Q or a copy behind non-inverting buffers,
       and the MUX2's A1 stays on its tie-low cell. A write to offset 0
       answers ERROR with the ID as data, as in the patched RTL, whose
       read data ignores ``access_write``. ``access_addr`` loads only on
       accept in IDLE, so a read in flight sees stable inputs.
     - sign-off ``equiv``; ECO bench ``registers``, which checks
       revision 2 in ``ID``
   * - E8
     - Timing of the new paths and of the tapped nets' other loads, at
       the slow corner in the example ECO layout.
     - none
     - In the layout's own timing report (flow extraction), the path
       from ``fe_data[1]`` to ``data_q[1]`` has +2.612 ns of setup and
       +0.298 ns of hold within the unchanged 2.5 ns port budget, and
       the ID paths have +0.815 ns (bit 0) and +1.315 ns (bit 1). The
       spare loads slow other paths from the tapped registers: the
       block's worst setup goes from +0.571 ns (release 1.1) to
       +0.533 ns, at ``response_data[26]``. The ECO's path report lists
       only paths through the spares, so this shows in the full timing
       report alone. Sign-off's figures stand in the run record.
     - sign-off ``slack``
   * - E9
     - Revision 2 with the low-side front end, and revision 1 with the
       new one.
     - none
     - The signal reaches the filter around fs/2, and its residue
       appears at the negated Doppler 28.9 dB below the matched case
       (model with quantization, 60 dB-Hz, 200 ms, best quarter-chip
       offset), or 28.8 dB without quantization. A 45 dB-Hz satellite is
       left at about 16 dB-Hz and is not acquired, and at its true
       Doppler it lies more than 57 dB down, as Section 3.5 states.
     - open. The model tests show only that the streams differ.

4. Revision 3 review
====================

Revision 3 was reviewed from the requirements and the changed
specification and interface specification, before its RTL was written,
with the earlier RTL, model and flow read for the paths that the change
touches. The review worked the four settings of ``FE_SENSE`` through the
mixer and the filter, the rounding, the frequency lock's and the fit's
signs, a write of the field in mid-pass and after each reset, the
crossing, the planned reset trees at both corners and the scan paths.
The fixes are in the specification and the interface specification as
listed. The cases are given in the following table.

.. list-table:: Revision 3 findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - Firmware of release 1.2, left unchanged, keeps ``FE_SENSE`` at 1.
       With the front end at -fs/4 + d, a satellite with D = 3 kHz and
       an oscillator error of 500 Hz is found at -3.5 kHz, and every fit
       point holds -6.5 kHz in place of +500 Hz. A firmware check of
       ``ID`` bits 7:0 against 2 rejects revision 3.
     - medium
     - Section 3.5 states that unchanged firmware serves release 1.2's
       front end only, gives the rule by which firmware finds the
       setting from one predicted satellite, and the interface
       specification, Section 9, that such a check must accept 3.
     - model tests of the four front ends; bench ``sense``, which
       also finds each front end's setting by that rule from each
       predicted satellite; bench ``negated`` (the front end at -fs/4 +
       d with ``FE_SENSE`` at 1, tracked and fitted at -d)
   * - F2
     - A write whose data phase the fabric reset cuts in its first
       cycle is not made (the bus side raises its request at the end of
       that cycle), and one cut later is made. The interface
       specification said that it is always made.
     - medium
     - Sections 11.2 of the specification and 7.2 of the interface
       specification: made whole or not at all, which one is free, and
       firmware reads back or writes again.
     - bench ``registers`` (``PRED_RATE`` writes cut by the fabric
       reset); bench ``sense`` (13 ``FE_SENSE`` writes cut 0 to 5
       ``hclk`` cycles after the address phase, read back and written
       again where not made, and the passes after them)
   * - F3
     - A change of sign with ``TRACK`` on moves every tracked carrier
       by 2d (6 kHz at d = 3 kHz), where the prompt sum lies 25.5 dB
       down and the discriminator, unambiguous within 250 Hz, never
       pulls in. Fit points of a block across the change stay in the
       sums until the next clear.
     - medium
     - Section 3.5: write with ``TRACK`` and ``FIT`` at 0 and no search,
       wait for 5 complete milliseconds, write the tracked rates again
       negated and clear the fit where the sign changes.
     - bench ``sense`` (writes during a pass, with ``TRACK`` at 0);
       model tests (the procedure with a tracked channel, and the loop
       that never pulls in without it). No bench test follows the
       procedure with tracked channels on the RTL.
   * - F4
     - Reset trees held from repair. With a fan-out of 8 most trees
       have 2 or 3 levels, and a synchronizer clocked 0.43 ns before its
       latest load at the fast corner leaves -0.17 to -0.11 ns of
       removal (estimate from the kit's buffer delays). In shift the
       launch is the ``rst_n`` port.
     - medium
     - Section 12.2: removal of every tree is reported at the fast
       corner in both modes, and the nets ahead of each tree's root
       stay open to hold repair.
     - sign-off removal in ``func`` and ``shift`` and ``make
       reset-trees`` on sign-off's parasitics, run ``cl8``: worst removal
       +0.47 ns (``func``) and +0.24 ns (``shift``, ``rst_n``) at the
       fast corner, no delay cell needed
   * - F5
     - The ring holds 8,192 samples, 4.004 ms, so samples of the old
       setting remain for up to 4 us more than the 4 ms stated.
     - low
     - Section 3.5 gives the ring's 8,192 samples and the wait in
       complete milliseconds.
     - none (statement)
   * - F6
     - Case E3 counted 146 of 385 sums; the filter's sums are even, so
       193 occur, and negation differs at 74.
     - low
     - Case E3 corrected.
     - model tests (every filter sum, and the sums where negation
       differs)
   * - F7
     - Section 14 of the specification cited this review's Section 4
       before it existed.
     - low
     - This section.
     - none (statement)
   * - F8
     - The 16 codes at the 4 phases in the 4 settings against
       exp(-j pi n / 2) x, its conjugates and exp(+j pi n / 2) x.
     - none
     - 256 entries agree, also with the mixer equations of the RTL.
       Setting 3 equals exp(+j pi n / 2) x.
     - ``fe_decim`` unit bench, against its own equations and against
       the model's outputs; bench ``sense``, whose every window holds
       each code at each phase; model tests
   * - F9
     - The two tables of Section 3.5, 20 entries, by frequency
       arithmetic and a tone through the model's decimator.
     - none
     - All hold. The cells near fs/2 lie 46 to 54 dB below the matched
       case.
     - model tests; bench ``sense``
   * - F10
     - Rounding and saturation. The RTL's rounding against the formula
       of Section 3.3 for the 512 nine-bit sums, and the symmetry of
       negation.
     - none
     - Equal. Negation is symmetric except at sums of 120 to 192 in
       magnitude (+7 against -8), as Section 3.5 states, and ties round
       away from zero on both sides.
     - model tests; ``fe_decim`` unit bench (each of the 193 sums
       rounded by the RTL, ties on both sides, +7 and -8)
   * - F11
     - Signs of the frequency lock and the fit. The loop settles at the
       carrier as it reaches the filter; with a setting that gives -d
       the fit point is -2D - e.
     - none
     - As Section 3.5 states. The side of injection does not change the
       sign of the oscillator's term.
     - model tests (loop and fit points of a satellite at -d); bench
       ``negated`` (eight channels tracked at -d with the loop on, fit
       points -2d, against the model); bench ``sense`` for the peak at
       -d
   * - F12
     - A write against the bus phases. The compute register changes 49
       to 55 ns after the address edge, the copy 7 ns later, and the
       data phase ends at 120 ns.
     - none
     - The copy leads the end of the data phase by 57 ns at least, so
       the rule of Section 3.5 holds.
     - bench ``sense`` (every write timed against the inputs taken,
       and the pass across one change). The delays themselves are not
       measured by a test.
   * - F13
     - Reads and writes in the first cycle after each reset, and the
       reset values of both copies.
     - none
     - ERROR or 0x1 after the compute reset, the kept value after the
       fabric reset; both copies reset to 1.
     - bench ``reset_compute`` (compute reset) and ``sense`` (both
       resets); four-state reset run on the RTL and the final netlist
   * - F14
     - Crossings.
     - none
     - The field and its copy are in the compute domain, and reads
       return through the existing crossing.
     - sign-off ``crossings``, run ``cl8`` (passed)
   * - F15
     - Address map and ``ID``.
     - none
     - 0x038 is free, 0x03C still gets ERROR, and both documents agree
       on the bits and values.
     - bench ``registers``
   * - F16
     - Recovery at the slow corner with trees of 3 to 5 levels, against
       a chain of 70 buffers (-2.7 ns).
     - none
     - +3.6 to +4.4 ns; ``hresetn`` about +9 ns.
     - sign-off slack and ``make reset-trees``, run ``cl8``: worst
       recovery +3.11 ns (``dump_path``), ``hresetn`` +8.15 ns
   * - F17
     - Scan through the changed logic.
     - none
     - Four ordinary reset scan flops of ``clk``, no new synchronizer or
       clock change.
     - ``make scan-sim`` on the final netlist of revision 3
   * - F18
     - Outline and size.
     - none
     - About 20 cells more; the frozen outline's figures stand.
     - ``scripts/outline.py`` and the target check, run ``cl8``
       (52,744 synthesized cells, starting utilization 0.5199)
   * - F19
     - Every other place where requests meet on ``FE_SENSE``.
     - none
     - Stated outcomes hold.
     - bench ``registers`` (field and unused bits), ``sense`` (samples,
       a pass, the fabric reset) and ``reset_compute`` (the compute
       reset)

5. Release 1.4 review
=====================

Release 1.4 is a layout release. It keeps release 1.3's RTL, outline and
pins and turns margin and repair overhead into power and area through
the planned savings S1 to S6. The plan was reviewed before any layout
run, from the requirements, the specification (Sections 2, 11, 12 and
13) and the savings, with release 1.3's sign-off run ``cl8`` and its flow
build as the source of every figure. The savings were worked against
setup with the fill allowance, hold at the SRAM inputs at both corners,
slew and clock slew, scan shift, the recovery and removal of every reset
tree, static drop and current density, the first global route and the
way the targets are measured. The SRAM figures come from timing queries
on the final layout of ``cl8`` with the flow's parasitics of each corner.
No layout or sign-off stage was run for the review.

Four faults were shown with a failing case, and they are listed in the
following table. The last column names the check that will show each
fix on the release 1.4 layouts.

.. list-table:: Release 1.4 findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - S2 turns off the repair's buffering against switching
       neighbours. In ``cl8`` that buffering mended 65 nets ahead of
       reset pins or into the SRAMs (1 at placement, 1 after the tree,
       63 at the global route) and up to 140 nets into or over the
       SRAMs. The repairs still estimate that a neighbour can move 83
       reset-tree nets at placement and 47 after the route by up to 0.76
       of the supply, and one SRAM input to 0.404 ns of slew. A glitch of
       0.84 V on a ``RESET_B`` net clears registers, and no static
       timing, zero-delay simulation or sign-off check sees it. The
       saving is a few hundred cells of the 4,000 to 6,000 planned.
     - high
     - S2 keeps that buffering on nets ahead of set or reset pins and
       on nets into or over the SRAMs, and takes its savings from slew
       and fan-out buffering and from the setup repair's sizing. A
       double spacing of the reset trees' long nets was tried and taken
       out again, since on extracted wires it left as many nets at risk
       (run ``ld1``, 58 against 56); those nets stay open, as in release
       1.3.
     - the repairs' counts of reset nets and SRAM inputs at risk from
       switching neighbours at placement, after the tree and at the
       global route, in the run record, at most ``cl8``'s 83, 87, 47 and
       2; ``make signoff``. Run ``rc1``: 83, 85 and 43 reset nets, and 44
       on extracted wires (``cl8``: 56); 6 SRAM inputs over their aim
       after the tree (worst 0.439 ns against 0.404 ns), none after
       routing. Run ``rc3`` (release 1.4's record) has ``rc1``'s
       placement and trees and signed off
   * - A2
     - The SRAM inputs at the fast corner are the tightest hold set.
       34 of their 450 inputs hold less than 0.1 ns (worst +0.082 ns,
       ``u_sample_ram2``), 415 less than 0.2 ns, and 578 of the 1,988
       hold cells stand ahead of 336 of them. The SRAM clock pins
       arrive 0.04 to 0.15 ns before the mean register arrival of
       1.090 ns at that corner. In ``cl8`` hold was repaired to 0.10 ns
       after the tree, yet ``u_corr_ram0`` pin ``A_DIN[6]`` read -0.008 ns
       at the global route, a loss of 0.108 ns. With S4's margin of
       0.05 ns after the tree the same loss leaves -0.058 ns. S1
       reclusters and resizes the tree, and an SRAM clock pin that then
       arrives 0.1 ns later against its launching registers at the fast
       corner fails 21 inputs of ``u_sample_ram2``.
     - medium
     - The hold margin after the tree stays at 0.10 ns, and S4 takes
       its cells from register-to-register paths only. Each SRAM clock
       pin arrives no later against the mean of its pin strip's
       registers than in ``cl8``, and S1 and S4 are judged on the SRAM
       inputs' hold at the fast corner before routing.
     - worst fast-corner hold and the count of SRAM inputs under 0.1 ns
       after the tree and at the global route, against ``cl8``'s
       +0.082 ns and 34; sign-off hold at the fast corner in ``func``
       and ``shift``. Run ``rc1``: the margin after the tree stayed at
       0.10 ns; sign-off's worst fast hold +0.061 ns at a correlation
       SRAM address pin, above the routed margin of 0.05 ns and below
       ``cl8``'s +0.078 ns, with 715 hold cells ahead of SRAM inputs; the
       SRAM clock pins' arrival against their strips was not read. Run
       ``rc3``: worst fast hold +0.062 ns at ``u_corr_ram1`` pin
       ``A_ADDR[1]``; each SRAM clock pin arrives 0.08 to 0.12 ns
       before its strip's mean at the fast corner, 0.001 to 0.069 ns
       later against it than in ``cl8``, so the fix's aim of no later
       arrival is missed, with hold still above the routed margin
       (``make clock-report``)
   * - A3
     - The block's worst drop (VSS 3.79 mV, 0.316%) lies at an ungated
       clock leaf (``sg13g2_buf_8``, 20.9 uA) in the rows from 620 to
       810 um where the columns at 528.91 and 818.76 um have no stacks,
       so its rail is fed from 269.4 and 1144.1 um. Section 12.3's rail
       model gives 2.35 mV from the band's mean current and 1.38 mV
       from the leaf, 3.73 mV in all. S1 rebuilds and resizes these
       leaves. An ungated ``sg13g2_buf_16`` leaf (40.3 uA) and a
       ``sg13g2_buf_8`` leaf at the same place give 6.4 mV (0.53%), and
       the trunk's 1 uA/um over 100 um gives 8.9 mV (0.74%), against
       the design target of 0.5%.
     - medium
     - S1 keeps ungated tree cells larger than ``sg13g2_buf_4`` out of
       the rows from 620 to 810 um between the columns beside the three
       spans without stacks, and the drop is computed rail by rail on
       the new tree before routing.
     - ``scripts/grid_budget.py`` on the layout and cell power after
       the tree; sign-off static drop against 0.5% (6 mV);
       ``make current-density``. Run ``rc1``: the ungated trees hold
       four ``buf_16``, none in those rows, where only two gated roots
       stand; static drop 0.316% (``cl8`` 0.325%), current density
       passed; the grid budget after the tree was not computed. Run
       ``rc3``: static drop 0.316% on VDD, worst at
       ``clkbuf_5_2__f_clk``, an ungated ``buf_2`` at (822, 703) um in
       those rows; current density passed
   * - A4
     - The placed-cell target of 61,200 is 90% of 68,044, which
       contains the six SRAMs and 576 spare cells, but it is measured
       without them (``cl8``: 67,462), so it asks for 9.3%. The placed
       column holds no tree cells and 5 hold cells, so S1 and S4 count
       nothing towards it. Buffering that S2 leaves to later repairs
       returns in the final column only (``cl8`` added 1,488 repair
       buffers and 241 repair gates after placement), so the target can
       be met with the final count unchanged.
     - medium
     - The target uses the measured definition, at most 60,716 placed
       cells without SRAMs and spares. The final column, on the same
       definition (``cl8``: 73,411), must fall by at least as many cells
       as the placed column.
     - ``make cell-census`` on each release 1.4 layout, both columns
       read against these limits in the run record and entered in
       ``runs/runs.csv`` (the target check does not read the census).
       Run ``rc1``: 65,376
       placed and 72,980 final cells, 2,086 and 431 fewer than
       ``cl8``; both targets missed and listed in ``signoff/pending``.
       Run ``rc3``: 65,376 placed and 72,999 final cells, missed as in
       ``rc1``

The power target was worked against S1 without a fault. The ungated
tree's leaf switching (2.60 mW) is fixed by the register clock pins, but
an ``sg13g2_buf_2`` leaf drives a mean leaf load of 43 fF at about
0.10 ns of transition at the typical corner, and ungated leaves of that
size draw about 1.6 mW less. The slower clock edge of S1 costs about
0.03 ns of setup at the slow corner against 0.204 ns above the routed
margin, and the SRAMs' setup slack is at least +1.06 ns. Removal in
shift (+0.263 ns at the fast corner) depends only on the skew of the
reset synchronizers against the mean arrival, port skew and recovery
keep wide margins, and ``make fill-timing`` times the whole scene with
fill after S5. The fill allowance itself rests on the 100 worst
endpoints of ``cl8`` (flow slack up to about 1.07 ns), so S5 brings
endpoints whose fill effect has never been measured down to the routed
margin. The first global route overflow and the slew of shared tie nets
(S3) could not be judged before a placement of the new flow and are not
covered here.

6. Release 1.5 review
=====================

Release 1.5 is the 150 MHz speed grade of revision 3 (specification,
Section 15). The plan was reviewed from the requirements, the
specification (Sections 6.2, 12, 13 and 15) and the release 1.4 record,
with the sign-off reports of release 1.4's layout timed at 6.666 ns (run
``h0``) and of a first layout at 6.666 ns with only the period changed
(run ``h1``) as the source of every figure. The plan's first pad step
had been run to the tree (run ``h2``) when the review started, and its
layout was stopped there. No tool was run for the review.

Four faults were shown with a failing case, and they are listed in the
following table. The last column names the check that shows each fix on
the release 1.5 layouts.

.. list-table:: Release 1.5 findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - Section 15.1 took its ceilings at zero slack and without the
       metal fill. On ``rc3`` grounded fill took 0.488 ns from the worst
       endpoint (``u_dump_path.gen_half_peak[1].mag0_q[12]``), which at
       6.666 ns leaves about -0.316 ns, and the byte gates' largest
       change of 0.490 ns leaves them at about -0.29 ns. Against the
       routed margin of 0.55 ns five of the nine classes miss. ``make
       fill-timing`` timed only the 100 worst endpoints (+0.566 to
       +0.717 ns in ``h1``), so 561 of the 661 endpoints under 1.05 ns
       were never timed with fill, and it failed only below 0 ns.
     - high
     - The ceilings are given at the routed margin, and the grade is
       stated to rest on timing repair at 6.666 ns. ``make
       fill-timing`` times every endpoint with fill and fails where the
       worst setup with grounded fill is under 0.05 ns.
     - ``make fill-timing`` on each release 1.5 layout, with the count
       of endpoints compared and the worst slack with grounded fill in
       the run record
   * - B2
     - Padding the write data registers' clocks cannot recover the gap
       that it was sized from, because most of that gap is OCV. On the
       loop's worst path of ``h0`` (+0.315 ns) launch and capture differ
       by 0.422 ns, of which 0.145 ns is skew without the derates, the
       pessimism credit returns 0.165 ns and 0.112 ns is the derate on
       the clock that the two ends do not share. With the step's floor
       rounding and 0.05 ns tolerance only one leaf was padded, and
       ``u_nco_update.gold_step``, which takes the adder's carry in the
       same cycle (+0.469 ns), was neither padded nor an end of the loop
       report.
     - medium
     - The loop budget is stated without the derates and with the
       pessimism credit. Pads cover each capture leaf's whole lead on
       the latest launch, at a tolerance of 0.02 ns, ``gold_step`` is
       a capture register of the loop and an end of its report, and
       the loop is closed by the repairs at 6.666 ns.
     - ``make loop-slack-routed`` at both corners, with the skew without
       derates, the pessimism credit and the repair buffers on the
       worst path
   * - B3
     - The worst setup endpoint of ``h1`` is the SRAM read into
       ``u_dump_path.gen_ram[0].capture_data_q[33]``, 0.010 ns over the
       routed margin, and the plan gave SRAM reads no fix. That register
       stands 215 um west and 32 um south of its pin, behind a repair
       buffer (``rebuffer30726``, 0.140 ns), although Section 12.2 puts
       every capture register beside its pin. 40 of the 384 capture
       registers lie more than 100 um from their pins.
     - medium
     - Each capture register is put at its read-data pin after global
       placement and legalized into the strip's nearest row, and the
       read-data nets are held against repair buffers.
     - the grade class report of each release 1.5 layout (SRAM read
       setup, SRAM input hold at both corners) and the distance of
       every capture register from its pin in the run record
   * - B4
     - Section 15 stated 64 code-Doppler cells every 13.9 us. With
       ``NUM_LANES`` = 6 a pass tests 48 cells, and back-to-back passes
       start 2,058 cycles apart, 13.72 us at 6.666 ns; 2,080 cycles
       (13.87 us) is the bound.
     - low
     - The section gives 48 cells every 2,058 cycles (13.72 us) within
       the bound of 2,080 cycles.
     - bench ``workload`` at 6.666 ns (``FIGURE pass_cycles``)

Several items were worked through without a fault: the reset trees
(recovery +2.755 ns at the slow corner, removal +0.482 ns at the fast
corner in the functional mode and +0.296 ns in shift), scan shift (setup
+16.9 ns, hold +0.067 ns), the clock slew (120.05 ps at the typical
corner, worst slew 0.453 ns), the dump (last sum word 14 cycles and the
peak word 15 cycles after the last sample), SRAM input hold (+0.179 ns
at the slow corner, +0.067 ns at the fast one, +0.057 ns there with
grounded fill) and power (28.04 mW against 29.5 mW). The SRAMs' access
energies of their Liberty views (49.6 pJ a read, 63.4 pJ a write) would
add about 1 mW to the 0.03 mW that the power analysis gives them. Static
drop was not run on ``h1`` and was estimated at 0.34% to 0.37% from
``rc3``.

The fixes were judged on the release 1.5 layout (run ``hc1``, whose
final DEF is the trial ``h8``'s) as follows. B1: ``make fill-timing``
compared all 40,678 setup endpoints and read +0.299 ns with grounded
fill and a largest change of 0.482 ns, within the 0.50 ns allowance,
after Metal4 and Metal5 fillers moved to 1.05 um from drawn shapes.
B2: the loop signed off at +0.644 ns at the slow corner with +0.027 ns
of skew without derates and a pessimism credit of 0.226 ns, but its
worst path still runs through four repair buffers; the pads, kept
buffers and held nets were tried and left out (run record *Release
1.5*, Section 4), and the item stays in ``signoff/pending``. B3:
capture registers at their pins did not gain read setup (``h3``), and
moving the SRAM clock pins ahead of their leaf buffers made the route
stage's clock sizing upsize shared drivers (``h6``, ``h7``); neither
is in the release, whose SRAM read signs off at +0.562 ns, 0.012 ns over
the routed margin, with the SRAM clock pins 0.09 to 0.23 ns ahead of
the mean register arrival at the slow corner and SRAM input hold
+0.200 ns there. B4: the bench's workload measured 2,058 cycles a pass,
13.72 us at 150 MHz.

Two findings of the release 1.4 review were worked again at 6.666 ns.
For A1 the reset trees' long stages are sized to 0.20 ns at their far
end, and the repairs' count of tree nets at risk fell from 44 to 1 on
extracted wires (``h_reset`` against ``h_reset_hold`` and ``hc1``). For
A3 ``scripts/grid_budget.py`` computed 0.594% on ``hc1``'s layout and
cell power in the rows without stacks, where sign-off read 0.47% on
VSS.
