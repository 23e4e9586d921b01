.. ------------------------------------------------------------------
.. spec.rst
.. Specification of the acquisition and trim engine
.. ------------------------------------------------------------------

=====================================================================
gnss_acq: GNSS acquisition and oscillator-discipline engine
=====================================================================

1. Design
=========

``gnss_acq`` is a hard macro in IHP SG13G2 for a crystal-less asset
tracker. It takes the front end's 2-bit I/Q samples at 16.368 Msps,
removes the fixed IF, filters and decimates them to 2.046 Msps (two
samples per C/A chip) and keeps the newest 4 ms in a ring of four
256x64 SRAMs. A row of ``NUM_LANES`` correlator lanes at 150 MHz
replays stored milliseconds against C/A code replicas. Each
millisecond the block replays the newest complete millisecond for
eight tracked channels, closes a frequency-lock loop on their prompt
sums and accumulates a least-squares fit of the oscillator's frequency
error against time and temperature. Firmware solves the fit and
writes a drift polynomial, which the block evaluates every
millisecond into a registered 20-bit trim word. The trim word carries
the oscillator through signal outages. Firmware reaches the block
over a 32-bit AHB-Lite slave on the fabric clock.

The sizing parameter ``NUM_LANES`` is an even number from 6 to 8.
Its value and the resulting cell count are given in Section 13.
This document specifies revision 3 (release 1.3), in which a control
register selects the sense of the front end's samples (Section 3.5).
Revisions 1 and 2 each served one front end, and Section 14 gives how
they differ.
Everything seen at the ports and registers is specified in the
interface specification. The reference model is bit-exact to every
format of this document.

2. Clocks, resets and modes
===========================

The block has two clocks, each with its own reset.

.. list-table:: Clocks and resets
   :header-rows: 1

   * - Port
     - Domain
     - Frequency
     - Use
   * - ``clk``
     - compute
     - 150 MHz (6.666 ns); 140 MHz (7.142 ns) in releases 1.0 to 1.4
     - every unit except the bus side of ``host_if``
   * - ``hclk``
     - fabric
     - 50 MHz (20 ns)
     - AHB-Lite slave and interrupt, asynchronous to ``clk``
   * - ``rst_n``
     - compute reset
     -
     - active low, asserted asynchronously, released through
       ``reset_sync`` in ``clk``
   * - ``hresetn``
     - fabric reset
     -
     - active low, already synchronous to ``hclk``, used as delivered

Two timing modes are defined. In ``func`` both clocks run at the rates
above. In ``shift`` the tester drives ``clk`` and ``hclk`` at 25 MHz
(40 ns) from one source, ``scan_mode`` and ``scan_en`` are 1, and the
two clocks are timed together. In ``scan_mode`` the compute reset
comes straight from ``rst_n``, past its synchronizer.

Clock gates are integrated gating cells with a test enable, held open
by ``scan_en``. Clock gates, synchronizers, the reset synchronizer and
the SRAMs are instantiated only through the wrappers ``clock_gate``,
``sync_2ff``, ``reset_sync`` and ``sram_256x64``.

What a reset of each domain alone does is given in Section 11.

3. Front end and decimation
===========================

3.1 Input format
----------------

``fe_data`` carries one complex sample, I on bits 3:2 and Q on bits
1:0, and is taken in every ``clk`` cycle in which ``fe_valid`` is 1.
Each component is sign and magnitude, as in the following table.

.. list-table:: Input component code
   :header-rows: 1

   * - Bits (sign, magnitude)
     - Value
   * - 00
     - +1
   * - 01
     - +3
   * - 10
     - -1
   * - 11
     - -3

The nominal rate is 16.368 Msps. With ``clk`` at 150 MHz a valid comes
every 9.16 cycles on average, 9 or 10 cycles apart, and at 140 MHz every
8.55 cycles, 8 or 9 apart. Two valid cycles must be at least 8 cycles
apart at either frequency, so that decimated samples come at least 64
cycles apart and leave the register file its idle cycles (Section 5.5).
The front end itself counts accepted and decimated samples, not cycles,
and has no time-out. The input sample index ``n`` counts accepted
samples from 0 after the compute reset.

The unit testbench ``front_end_tb`` checks the port register, mixer,
filter, decimator and the sample ring's writes against these rules, for
every decimated sample, every SRAM word written and words read back. It
runs valids from a 16.368 Msps phase accumulator at 6.666 ns (spacings
9 and 10) and at 7.142 ns (8 and 9), every valid exactly 8 cycles apart
past the ring's wrap, and random spacings of 8 to 12 cycles.

The port register holds ``fe_data`` as delivered. The sense of the
front end's samples is set by ``FE_SENSE`` (Section 3.5), which can
negate Q ahead of the mixer and after it.

3.2 IF removal
--------------

The mixer removes a fixed IF at +fs/4 = 4.092 MHz. It multiplies
sample ``n`` by exp(-j pi n / 2), which needs no multiplier, and is
framed by two negations of Q, each selected by a bit of ``FE_SENSE``
(interface specification, Section 4):

1. ``Q_PRE`` (bit 0) negates Q of the port register's sample, which
   conjugates it,
2. the mixer forms the mixed sample ``m`` as in the table below,
3. ``Q_POST`` (bit 1) negates mixed Q, which conjugates ``m`` ahead of
   the filter.

A component is a sign and a magnitude of 1 or 3, so each negation is a
flip of the sign bit and exact. The mixer's table is given below for the
sample after ``Q_PRE``.

.. list-table:: Mixer
   :header-rows: 1

   * - n mod 4
     - Mixed I
     - Mixed Q
   * - 0
     - I
     - Q
   * - 1
     - Q
     - -I
   * - 2
     - -I
     - -Q
   * - 3
     - -Q
     - I

3.3 Low-pass filter and decimation
----------------------------------

I and Q pass the same 14-tap symmetric low-pass FIR, whose taps sum
to 64:

    h = 1, 2, 3, 5, 6, 7, 8, 8, 7, 6, 5, 3, 2, 1

One output in eight is kept. Output ``k`` is formed when input
``8k + 7`` is accepted:

    S[k] = sum over i = 0..13 of h[i] * m[8k + 7 - i]

where ``m`` is the mixed sample after ``Q_POST`` and samples before
index 0 are zero.
Each component is then scaled by 1/16, rounded to nearest with ties
away from zero, and saturated to the 4-bit two's complement range:

::

    y = sat(sign(S) * floor((abs(S) + 8) / 16)),   sat to [-8, +7]

The output rate is 2.046 Msps, one decimated sample every 68.4 cycles
on average. The decimated sample index ``k`` counts from 0 after the
compute reset.

3.4 Filter response and correlation loss
----------------------------------------

The filter follows the approach of Qaisar et al., "Filtering IF Samples
to Reduce the Computational Load of Frequency Domain Acquisition in
GNSS Receivers" (ION GNSS 2008), Section II: a low-pass that keeps the
main lobe of the C/A spectrum ahead of the decimation, so that the
decimated rate, here two samples per chip, carries the signal with
little correlation loss and less noise. Its response, relative to DC,
is given in the following table, as computed by the reference model's
filter script.

.. list-table:: Filter response
   :header-rows: 1

   * - Frequency
     - Response
   * - 0.5 MHz
     - -1.42 dB
   * - 1.023 MHz
     - -6.33 dB
   * - 2.046, 4.092, 6.138 and 8.184 MHz
     - nulls
   * - worst alias within 0.5 MHz of 2.046 MHz
     - -16.6 dB
   * - worst alias within 0.5 MHz of 4.092 and 6.138 MHz
     - -38.4 and -31.8 dB

The correlation losses against an unfiltered correlation at 16.368
Msps are given in the following table, from the same script.

.. list-table:: Correlation loss
   :header-rows: 1

   * - Case
     - Loss
   * - C/A power outside +-1.023 MHz (ideal filter), analytic
     - 0.44 dB
   * - this filter before decimation, analytic
     - 0.34 dB
   * - filter and decimation, best code phase, analytic
     - 0.24 dB
   * - filter and decimation, mean over code phase, analytic
     - 0.83 dB
   * - filter and decimation, samples on chip edges, analytic
     - 1.88 dB
   * - simulated at 45 dB-Hz over 2,000 ms, best code phase, with the
       2-bit input and the 4-bit rounding
     - 0.31 dB (+-0.01)

Note that the paper's Figure 2 reads about 0.15 dB of power loss at a
single-sided bandwidth of 1.023 MHz, where the C/A spectrum computed
here gives 0.44 dB outside that band. The difference is not resolved,
and the figures above rest on this project's computation alone. The
half-chip taps of a lane bound the code-phase part of the loss, since
one tap lies within a quarter chip of the true delay.

3.5 Input sense
---------------

A front end's complex samples can reach ``fe_data`` in four senses,
depending on the side of its local-oscillator injection and on the sign
of its Q output. A carrier at L1 + d then lies at one of the frequencies
of the following table, and the setting of ``FE_SENSE`` beside it brings
it to +d at the filter. Setting 1, the sense that revision 2 served
with a fixed negation of Q, is the reset value, so firmware written for
release 1.2 runs unchanged with the front end that release 1.2 was made
for. With any other front end, firmware must write ``FE_SENSE``.

.. list-table:: Front ends and FE_SENSE
   :header-rows: 1

   * - Front end
     - Carrier L1 + d at ``fe_data``
     - ``FE_SENSE``
     - Overall operation ahead of the filter
   * - low-side injection (release 1.1)
     - +fs/4 + d (+4.093 MHz at d = 1 kHz)
     - 0
     - exp(-j pi n / 2)
   * - conjugate of the low-side front end (release 1.2)
     - -fs/4 - d (-4.093 MHz)
     - 1
     - conjugate, then exp(-j pi n / 2)
   * - high-side injection, Q of the other sign
     - +fs/4 - d (+4.091 MHz)
     - 2
     - exp(-j pi n / 2), then conjugate
   * - high-side injection, quadrature mixer exp(-j w t)
     - -fs/4 + d (-4.091 MHz)
     - 3
     - exp(+j pi n / 2), the mixer turned the other way

With any other setting the carrier reaches the filter either at -d or
at fs/2 offset by d, as the next table gives. At -d a satellite is
found and tracked at the negated Doppler shift. The frequency-lock unit
then settles on the negated carrier rate, so both the Doppler shift and
the oscillator's error appear with the wrong sign, and the fit points,
which subtract the firmware's predicted Doppler rate (Section 8.2), hold
neither the error nor its negation. The trim would then drive the
oscillator away from its frequency. Near fs/2 the filter's null (Section
3.4) removes most of the signal, and no peak is found.

Firmware that does not know its front end's sense can find it from one
satellite whose Doppler shift it predicts. With setting 1 the peak lies
at the predicted shift (setting 1 is right), at its negation (setting 3
is right) or nowhere. In the last case setting 0 gives the peak at the
predicted shift (setting 0 is right) or at its negation (setting 2 is
right).

.. list-table:: Carrier at the filter, by front end and setting
   :header-rows: 1

   * - Front end, carrier at ``fe_data``
     - Setting 0
     - Setting 1
     - Setting 2
     - Setting 3
   * - +fs/4 + d
     - +d
     - near fs/2, no peak
     - -d
     - near fs/2, no peak
   * - -fs/4 - d
     - near fs/2, no peak
     - +d
     - near fs/2, no peak
     - -d
   * - +fs/4 - d
     - -d
     - near fs/2, no peak
     - +d
     - near fs/2, no peak
   * - -fs/4 + d
     - near fs/2, no peak
     - -d
     - near fs/2, no peak
     - +d

Note that settings 2 and 3 conjugate the mixed sample ahead of the
filter, not its output. The filter's taps are real and its rounding is
symmetric, so the output's Q is the negation of that with Q unchanged,
except where the sum saturates: -S gives -8 where S gives +7.

``FE_SENSE`` is a control register of the compute domain, written by
the compute side of the host crossing like every other (Section 10), so
it adds no crossing. ``fe_decim`` keeps a copy of it, taken every cycle,
and applies the copy to the sample in its port register in the cycle of
that sample's accumulation. A write applies to every sample taken after
the write's data phase has ended, and to none taken before its address
phase. Which setting a sample taken in between gets is free. The block
stops and restarts nothing on a write. A pass in progress goes on with
the samples stored in the ring, whatever their setting, a decimated
sample formed across the change mixes input samples of both settings,
and the ring holds samples of both until its 8,192 samples (4.004 ms)
have been replaced.

Firmware must therefore write ``FE_SENSE`` with ``CONTROL.TRACK`` and
``CONTROL.FIT`` at 0 and no search running, and start the next search
or tracking pass only once ``COMPLETE_MS`` has advanced by 5 after the
write. A change between settings 0 and 2, or 1 and 3, negates every
carrier at the filter. The carrier rates of tracked channels must then
be written again, negated, and the fit must be cleared
(``FIT_CONTROL.CLEAR``) before ``FIT`` is set again, since points from
before the change hold the other sign.

The compute reset sets ``FE_SENSE`` and ``fe_decim``'s copy to 1. The
fabric reset alone leaves them as they are.

4. Sample ring
==============

Decimated sample ``k`` is an 8-bit complex sample, I on bits 7:4 and Q
on bits 3:0. It is stored at ring position ``p = k mod 8192``. Eight
samples form one 64-bit word: position ``p`` lies in word ``p >> 3``
at bits ``8*(p & 7) + 7 .. 8*(p & 7)``. Word ``w`` (10 bits) lies in
``sample_ram[w >> 8]`` at address ``w & 255``. The ring holds 8,192
samples, 4.004 ms.

A word is written once its eighth sample has arrived. A pass read has
priority over a ring write on the same SRAM, and a pending write waits
for the next free cycle. It is always written before the next word is
complete, because a pass's reads come at least 4 cycles apart (the
first two words of a pass 4 cycles apart, later words one at each word
end, 8 cycles apart), so a write waits at most once.

The ring keeps the count of samples written to SRAM (``committed``,
the index of the first sample whose word is not yet written).
Millisecond ``e`` (epoch ``e``) is the samples ``2046e`` to
``2046e + 2045``. It is complete once ``committed >= 2046(e + 1)``.

5. NCOs, code generator and register file
=========================================

5.1 Formats
-----------

.. list-table:: NCO formats
   :header-rows: 1

   * - Quantity
     - Width
     - Format
   * - carrier phase
     - 32
     - unsigned fraction of a cycle
   * - carrier rate
     - 32
     - two's complement fraction of a cycle per decimated sample,
       1 LSB = 2.046 MHz / 2^32 = 0.476 mHz
   * - code phase
     - 32
     - unsigned fraction of a chip
   * - code rate
     - 32
     - unsigned fraction of a chip per decimated sample, nominal
       2^31 (0.5 chip a sample)
   * - Gold state
     - 20
     - G2 stages 10..1 on bits 19:10, G1 stages 10..1 on bits 9:0

For the decimated sample ``n`` a channel or lane uses carrier phase
``theta[n]`` and the chip of its current Gold state. After the sample,
``theta[n+1] = theta[n] + omega`` and ``phi[n+1] = phi[n] + rho``,
both modulo 2^32. When the code add carries out of bit 31, the Gold
generator steps once.

5.2 Gold generator
------------------

G1 and G2 are the 10-stage shift registers of the C/A code (IS-GPS-200,
Section 3.3.2.3): G1 feeds back stages 3 and 10, G2 stages 2, 3, 6, 8,
9 and 10. A step shifts each register by one stage, stage 1 taking the
XOR of its feedback stages. The chip bit is ``G1[10] xor G2[10]``, and
chip bit 0 stands for +1, chip bit 1 for -1.

The PRN is set by G2's start state, which is the C/A code's G2 delayed
by that PRN's code phase. Each PRN's G2 start state, with stage 1 on
bit 0, is given in the following table. G1 starts at all ones.

.. list-table:: G2 start state by PRN (hexadecimal)
   :header-rows: 1

   * - PRN
     - 1-8
     - 9-16
     - 17-24
     - 25-32
   * - states
     - 0DF 06F 037 01B 1A4 0D2 1A6 0D3
     - 069 0BB 05D 017 00B 005 002 001
     - 191 0C8 064 032 019 00C 1CC 039
     - 01C 00E 007 003 1A8 0D4 06A 035

With these states, PRN 1 begins with the chips 1100100000 (octal 1440),
as in IS-GPS-200.

5.3 Register file
-----------------

``nco_rf`` holds 32 entries of 32 bits. Channel ``c`` (0 to 7) owns
entries ``4c`` (carrier phase), ``4c+1`` (carrier rate), ``4c+2`` (code
phase) and ``4c+3`` (code rate). It has four read ports and two write
ports. The write ports are registered, and an entry is written one
edge after its write port. A bypass returns a registered write to a
read of the same entry in the next cycle, so a read always gives the
newest value. When both write ports name one entry in one cycle,
port 0 wins.

5.4 Real-time update
--------------------

The NCOs of the enabled channels run in real time. For each new
decimated sample, ``nco_update`` steps channels 0 to 7 in eight
consecutive cycles, one channel a cycle. In one cycle it reads carrier
phase, carrier rate, code phase and code rate (read ports 0 to 3),
adds each rate to its phase, and writes both phases back (write ports
0 and 1). The step of a disabled channel reads but writes nothing. The
channel's Gold state, kept in ``nco_update``, steps on the code carry.

The NCO update is one cycle: bypass or array, 32-to-1 read mux, 32-bit
adder, write register. Its worst slack is reported on its own at both
corners.

5.5 Epoch step, rate commit and capture
---------------------------------------

The step of decimated sample ``2046e`` is the epoch step of millisecond
``e``. When that sample arrives, ``nco_update`` first runs a commit scan
of 16 cycles, one staged rate a cycle through write port 1. Cycle
``2c`` of the scan commits the carrier rate of channel ``c`` and cycle
``2c + 1`` its code rate, where a rate is staged. It then samples the
staged channel enables and makes the eight steps, in which the start
states are captured. The epoch step therefore reads the new rates, and
every millisecond runs on one rate throughout, as its replay does.

Rate writes come from firmware and from ``fll``. Each channel has a
staged carrier rate and a staged code rate. A rate staged before its
cycle of the commit scan is committed at that epoch step, and one
staged in that cycle or later at the next epoch step. The order of two
writes to one staged rate is given in the interface specification,
Section 6.

Decimated samples are at least 64 cycles apart. A normal sample takes
8 of them for its steps and leaves at least 56 idle, and the epoch
sample takes 24 and leaves at least 40. Firmware reads and writes of
the register file and of the Gold states use these idle cycles, the
writes through write port 1.

The values read in the epoch step of each channel, with its Gold state,
form the channel's 148-bit start state for millisecond ``e``. They are
captured into slot ``e mod 2`` of ``epoch_store``, with the channel's
enable bit. A capture into a slot that is not released (Section 7)
sets the sticky status bit ``TRACK_LATE``, at most once per epoch step.
A release in the cycle of the capture comes too late, so the slot
stays held and ``TRACK_LATE`` is set.

A channel enabled by firmware starts at the next epoch step, from the
state that firmware wrote. A channel disabled by firmware stops at the
next epoch step.

6. Passes
=========

6.1 Pass
--------

A pass streams 2,046 consecutive decimated samples from the ring, one
a cycle, to every lane. At the first sample, each lane loads a start
state: carrier phase and rate, code phase and rate, and Gold state.
For each sample, a lane:

1. takes the sine and cosine of its carrier phase from bits 31:29,
   ``p``, by the following table,
2. rotates the sample: ``rI = I*cos + Q*sin``, ``rQ = Q*cos - I*sin``
   (7-bit signed, exact),
3. forms eight taps. Tap ``j`` uses the chip bit of sample ``n - j`` of
   the pass. At the first sample, all eight taps hold that sample's
   chip, so for ``n < j`` tap ``j`` uses the chip of sample 0,
4. adds ``+rI`` and ``+rQ`` into tap ``j``'s I and Q accumulators where
   that chip bit is 0, and ``-rI`` and ``-rQ`` where it is 1. The
   accumulators are 16-bit two's complement and saturate at each add
   to [-32768, +32767]. At the first sample of a pass the accumulators
   load the term in place of adding it.

.. list-table:: Carrier sine and cosine
   :header-rows: 1

   * - p
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1
     - +1
     - +2
   * - sin
     - +1
     - +2
     - +2
     - +1
     - -1
     - -2
     - -2
     - -1

Then it advances its carrier and code NCOs and Gold state as in
Section 5.1. Tap 4 is the prompt, taps 3 and 5 are early and late by
half a chip.

6.2 Sums and the dump
---------------------

A lane's sixteen sums form four 64-bit words. Word ``w`` (0 to 3)
holds tap ``2w`` I on bits 15:0 and Q on bits 31:16, and tap ``2w+1``
I on bits 47:32 and Q on bits 63:48.

Lanes 0 to ``NUM_LANES/2 - 1`` form the western half and dump into
``corr_ram0``, the others the eastern half, into ``corr_ram1``. In a
half, lane ``i`` (its index in the half) sends word ``w`` in dump cycle
``4i + w``, one word a cycle into each SRAM, both halves at once. The
last sum word of a pass is written at most 19 cycles after the last
sample is presented to the lanes, within the 20 cycles that the next
pass allows, because it reuses the accumulators.

``pass_ctrl`` opens a dump window on both correlation SRAMs from 4
cycles before a pass's last sample until its peak word is written.
Inside it, no other requester (host, ``fll``) is granted, so the dump
never waits.

The next pass's first sample is presented once every lane's words
have left, so back-to-back passes start
2,045 + 4 * (``NUM_LANES``/2) + 1 cycles apart, 2,062 with eight lanes
and 2,058 with six, against the 2,080 cycles (14.9 us) allowed. With
eight lanes, the array tests 64 code-Doppler cells a pass.

``pass_ctrl`` chooses each pass 33 cycles (eight lanes) or 29 cycles
(six lanes) before its first sample reaches the broadcast. A
millisecond that completes after that point waits for the following
pass.

6.3 Tracking passes
-------------------

Millisecond ``e`` is tracked if ``CONTROL.TRACK`` is 1 when it
completes. It is then replayed for the eight channels in
``ceil(8 / NUM_LANES)`` tracking passes, which take precedence over
acquisition. In tracking pass ``j``, lane ``l`` serves channel
``c = l + j * NUM_LANES``. Lanes with ``c >= 8`` get no load, and their
sums are not written. The start state of a lane is slot ``e mod 2`` of
channel ``c``, and the pass reads samples ``2046e`` to ``2046e + 2045``.

The sums of channel ``c`` are written into the correlation SRAM of the
lane that serves it, at address ``32 * (e mod 2) + 4c + w``. Firmware
finds channel ``c`` in ``corr_ram0`` where ``(c mod NUM_LANES) <
NUM_LANES/2``, else in ``corr_ram1``.

6.4 Acquisition passes
----------------------

Acquisition searches one PRN over ``NUM_LANES`` Doppler bins and eight
half-chip code offsets a pass. Firmware sets ``ACQ_PRN``,
``ACQ_CARRIER_BASE``, ``ACQ_CARRIER_STEP``, ``ACQ_CODE_RATE``,
``ACQ_OFFSET`` and ``ACQ_COUNT`` (interface specification, Section 4)
and starts the search with ``ACQ_START``. Pass ``q`` (0 to
``ACQ_COUNT - 1``) uses the code offset
``off = (ACQ_OFFSET + 8q) mod 2046``. Lane ``k`` starts with carrier
phase 0, carrier rate ``ACQ_CARRIER_BASE + k * ACQ_CARRIER_STEP``
(modulo 2^32), code phase 0, code rate ``ACQ_CODE_RATE`` and Gold state
G1 all ones, G2 the start state of ``ACQ_PRN``.

A pass starts at sample ``2046(d - 2) + off``, where ``d`` is the number
of complete milliseconds when the pass is chosen (``d >= 2``), so it
reads the newest data at that offset, all of it in the ring. Tap ``j``
of lane ``k`` then tests code delay ``off + j`` half-chips at carrier
rate ``ACQ_CARRIER_BASE + k * ACQ_CARRIER_STEP``.

6.5 Result slots and peak word
------------------------------

Acquisition results go to a ring of eight result slots. Slot ``s``
holds lane ``i``'s word ``w`` of a half at address ``128 + 16s + 4i +
w`` of that half's SRAM, and its peak word at address ``64 + s`` of
``corr_ram0``.

While the words pass, ``dump_path`` finds the pass's largest
``|I| + |Q|`` over all lanes and taps. A later candidate replaces the
held one only where it is strictly larger, and candidates are taken in
the order lane 0, lane ``NUM_LANES/2`` (both in dump cycle 0), then by
dump cycle, western half first, tap ``2w`` before ``2w+1``, and within a
dump cycle the western word's taps ``2w`` and ``2w+1`` come before the
eastern word's. The peak word is written one cycle after the last sum
word.

.. list-table:: Peak word
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - largest ``|I| + |Q|``, unsigned
   * - 19:17
     - its tap
   * - 23:20
     - its lane
   * - 34:24
     - the pass's code offset ``off``
   * - 50:35
     - the pass's number in the search (``q``)
   * - 63:51
     - ``(d - 2) mod 8192``, the millisecond whose start the pass's
       offset counts from (Section 6.4)

The slot ring has a write index (``RESULT_WRITE``) and a read index
(``RESULT_READ``), each 4 bits, counted modulo 16. ``pass_ctrl``
allocates a slot when it chooses an acquisition pass, and the pass
writes slot ``RESULT_WRITE mod 8``. ``RESULT_WRITE`` and
``ACQ_DONE_COUNT`` are incremented when its peak word is written.
Firmware advances ``RESULT_READ`` after reading a slot.

The ring is full when ``(A - RESULT_READ) mod 16 >= 8``, where ``A`` is
the number of slots allocated since the compute reset, so a pass in
flight counts. While the ring is full, acquisition passes are held, so
no result is overwritten unread. The sticky status bit ``ACQ_OVERRUN``
is set once as a hold begins.

6.6 Search control
------------------

A write of ``ACQ_START.START`` starts a search, and ``ACQ_OFFSET`` is
taken at the start. ``ACQ_PRN``, ``ACQ_CARRIER_BASE``,
``ACQ_CARRIER_STEP`` and ``ACQ_CODE_RATE`` are read as each pass is
chosen, and firmware must not change these four registers during a
search. ``ACQ_COUNT`` is compared with the number of passes chosen, so
a lowered ``ACQ_COUNT`` ends the search at the new count, or, where
more passes were already chosen, once those passes are written. The
search waits until two milliseconds are complete.

A stop (``ACQ_START.STOP``) lets a pass already chosen complete and
then ends the search. A stop while the search is held on a full ring
or waits for two complete milliseconds ends it at once. With
``ACQ_COUNT`` at 0, ``ACQ_BUSY`` is 1 for one cycle and ``ACQ_DONE`` is
set once, and no pass is made.

7. Epoch store
==============

``epoch_store`` keeps two slots of each channel's 148-bit start state,
selected by epoch parity. A slot is released as soon as the last lane
of the last tracking pass of its millisecond has read its start state
out, or at once when its millisecond completes while ``CONTROL.TRACK``
is 0. Each slot holds, for every channel, carrier phase, carrier rate,
code phase, code rate, Gold state and the enable bit. It is written
only in epoch steps and read by ``pass_ctrl`` for the tracking passes
and by ``fll`` for the carrier rate of the replayed millisecond.

``pass_ctrl`` sends the next pass's start state to the lanes over a
148-bit load field of the broadcast pipeline during the preceding
pass, one lane a cycle, and each lane copies it into its NCOs at the
pass's first sample. A load that reaches a lane two or more broadcast
cycles before the pass's first sample applies to that pass, and a later
one to the following pass. A lane without a new load starts the next
pass from the start state that it holds.

8. Frequency lock
=================

8.1 Discriminator and loop filter
---------------------------------

After each tracking pass, ``fll`` takes, for each enabled channel
``c`` that the pass served, the prompt sum of millisecond ``e``
(``I1``, ``Q1``) and that of millisecond ``e - 1`` (``I0``, ``Q0``) from
the correlation SRAM. It forms

    cross = I0 * Q1 - Q0 * I1,    dot = I0 * I1 + Q0 * Q1

and the discriminator ``d = cross`` where ``dot >= 0``, else
``-cross``, which ignores a data-bit flip between the two
milliseconds. The loop filter is first order:

    delta = clamp(d >>> FLL_SHIFT, -FLL_LIMIT, +FLL_LIMIT)

where ``>>>`` is an arithmetic shift (rounding toward minus infinity).
Where the channel's ``FLL`` bit is set, the new carrier rate

    omega_new = ((omega_(e-1) + omega_e) >>> 1) + delta   (modulo 2^32)

is staged, where ``omega_e`` is the carrier rate of millisecond ``e``
from the epoch store and ``omega_(e-1)`` that of millisecond ``e - 1``,
kept by ``fll``, both taken as signed and added in 33 bits. The update
of millisecond ``e`` is always made after the epoch step of ``e + 1``
and is committed at the epoch step of ``e + 2``. The discriminator
measures the mean error of two milliseconds, so the update starts from
their mean rate: a difference between consecutive rates is then
removed at once and not left undamped, and a correction not yet in
effect is not applied twice. Firmware that changes the carrier rate of
a channel under frequency lock clears its ``FLL`` bit for two
milliseconds around the change, because the next update starts from
the old rates.

A rate is staged only if millisecond ``e - 1`` was also tracked and
the channel was enabled in both, so in the first millisecond after it
is enabled no rate is staged. The sums of a stopped channel are still
computed and written.

The loop's accuracy and settling time are not specified, also near a
carrier rate of zero, where the 3-bit carrier phase of a millisecond's
replay moves by less than an octant.

8.2 Fit points
--------------

The last clear of the fit (``FIT_CONTROL.CLEAR``) took effect at epoch
step ``e0``, and the compute reset acts as a clear at epoch step 0.
From ``e0`` on, time is counted in blocks of ``B = 2^n`` milliseconds,
where ``n`` is the value of ``FIT_BLOCK_SHIFT`` (0 to 10, reset 10) at
that epoch step, so a change of ``FIT_BLOCK_SHIFT`` takes effect at the
next clear. Block ``t`` holds milliseconds ``e`` with
``floor((e - e0) / B) = t``, and milliseconds before ``e0`` give no
point. The channel's ``LOCKED`` bit is read when ``fll`` processes the
millisecond, and a channel counts as locked in the block only if every
one of its ``B`` milliseconds was processed with the bit set and the
channel enabled in it and in the one before.

For each channel ``c`` locked in the block, the frequency error

    err[e] = omega_e - PRED_RATE[c]

is summed over the block (42-bit) and averaged by a shift right of
``n`` (``>>>``). The trim's contribution is then added, so that every
point describes the untrimmed oscillator:

    y = (sum of err over the block) >>> n + (trim_mean * TRIM_GAIN) >>> 8

where ``trim_mean`` is the sum, over the block's milliseconds ``e``, of
the trim word as it stands in the cycle of the epoch step of ``e`` (the
value evaluated in the previous millisecond), shifted right by ``n``,
and ``TRIM_GAIN`` is a signed 16-bit register. ``y`` is taken as a
32-bit two's complement value and saturated to that range. A channel
that loses lock within a block gives no point for it.

The temperature code ``temp_code`` is registered at its port and
sampled at every epoch step. The point's temperature is
``T = temp_code - 2048`` at the block's last millisecond.

8.3 Normal-equation sums
------------------------

Each point adds to nine 56-bit two's complement sums in ``corr_ram1``,
for a fit of ``y`` against the basis 1, ``t`` and ``T``: the count ``N``
and the sums of ``t``, ``T``, ``t^2``, ``tT``, ``T^2``, ``y``, ``ty`` and
``Ty``. Each add saturates to the 56-bit range, and a saturation sets
the sticky status bit ``FIT_OVERFLOW``.

With ``|T| <= 2048`` and ``|y| < 2^31``, the largest term,
``|Ty| < 2^42``, reaches 2^55 after 2^13 points, so the fit window is
1,024 blocks (17.5 minutes with ``B`` = 1,024) with all eight channels
locked, and longer with fewer. ``t`` has 16 bits, and the block counter
stops at 65,535.

At each block end, once every point of the block is added, the nine
sums are copied to a second set of nine words, which firmware reads.
``FIT_BLOCK`` counts up at the epoch step of ``e + 1``, which opens the
next block, where ``e`` is the block's last millisecond. The block ends
once ``fll`` has processed the last tracking pass of millisecond ``e``,
before the epoch step of ``e + 2``. Where millisecond ``e`` was not
tracked, or its last pass was not processed before that step, the block
ends at the epoch step of ``e + 2``. The points are added first, then
the copy is written, and ``FIT_COPY_BLOCK`` and ``IRQ_STATUS.FIT_COPY``
are set as it ends. A clear that takes effect at the epoch step of
``e + 2`` acts after that block end, so the copy holds the sums as they
stood before the clear, and a block end under hold is still counted in
``FIT_MISSED``.
While firmware holds the copy (``FIT_CONTROL.HOLD`` = 1) the copy is not
updated. A hold set while a copy is being written takes effect, and
reads back as 1, when that copy ends. ``FIT_COPY_BLOCK`` gives the block
count of the copy, and ``FIT_MISSED`` counts copies skipped under hold.

.. list-table:: Fit sums in corr_ram1
   :header-rows: 1

   * - Live address
     - Copy address
     - Sum
   * - 80
     - 96
     - N
   * - 81
     - 97
     - t
   * - 82
     - 98
     - T
   * - 83
     - 99
     - t^2
   * - 84
     - 100
     - tT
   * - 85
     - 101
     - T^2
   * - 86
     - 102
     - y
   * - 87
     - 103
     - ty
   * - 88
     - 104
     - Ty

Each sum occupies bits 55:0 of its word, sign-extended to bit 63.

9. Drift polynomial and trim
============================

Firmware writes the coefficients ``C0``, ``C1`` and ``C2`` (signed 32-bit)
into shadow registers and applies them with one write of
``POLY_COMMIT``. They take effect at the next epoch step. Each
millisecond, ``trim_eval`` evaluates

    p = C0 * 2^16 + C1 * tau + C2 * T

in 64-bit two's complement with one shared multiplier, where ``tau``
is ``e - e0``, the number of epoch steps since the last clear of
Section 8.2 (0 at that step, 32-bit, unsigned, stopping at 2^32 - 1),
and ``T`` is the temperature of Section 8.2 sampled at that epoch step.
The trim word is ``sat20(p >>> 16)``, saturated to [-2^19, 2^19 - 1]
and two's complement. ``trim_word`` is registered and changes once a
millisecond, at most 200 cycles after the epoch step. It is 0 after the
compute reset until the first evaluation after a commit. Between
updates, and through outages, the trim word follows the polynomial.

10. Host interface
==================

``host_if`` is an AHB-Lite slave with one transfer in flight. Only
32-bit transfers (``HSIZE`` = 2) to aligned addresses are accepted, and
``HBURST`` and ``HPROT`` are ignored. The register map, every access
rule and every collision are in the interface specification. The
crossing into ``clk`` is a four-phase request and acknowledge through
``sync_2ff``. The compute side copies address and write data at its
second synchronizer stage. Read data is held stable until the
acknowledge has been synchronized back. ``HREADYOUT`` is low meanwhile.
The crossing's address, write-data and read-data registers have no
reset, so a reset on one side cannot change what the other side is
copying.

Each crossing of a correlation-SRAM read moves the whole 64-bit word.
The other half is kept in an ``hclk`` register and answers, with no
wait state, exactly one read of that half as the next transfer. Any
other transfer, any error response, a fabric reset and a compute reset
once ``host_if`` sees it (Section 11.1) invalidate it. IDLE and BUSY
cycles and transfers with ``hsel`` low are not transfers to the block
and leave it valid. Control, status
and register-file reads always cross.

``irq`` is a registered level in ``hclk``: the OR of the enabled bits
of ``IRQ_STATUS``, synchronized from ``clk``.

11. Resets
==========

11.1 Compute reset alone
------------------------

While the compute domain is in reset (``rst_n`` low, and two ``clk``
cycles after it rises), ``fe_decim`` ignores ``fe_valid``, every unit is
held at its reset state, and ``trim_word`` is 0. ``fe_valid`` is
ignored at the first two rising edges of ``clk`` after ``rst_n`` rises
and taken from the third. The reset asynchronously sets a flag that is synchronized into ``hclk`` and
cleared only after ``host_if`` has seen it, so even a reset of one
``clk`` cycle is seen. While the flag is seen, ``host_if`` ends the
transfer in flight and every new transfer with ERROR. It clears the
flag once the compute reset has ended, and the next transfer crosses
normally. After its reset the compute side accepts a request only
once ``host_if`` has cleared the flag and the compute side has seen the
request low. All compute state, the sample ring contents aside, is
lost, and firmware must program the block again.

11.2 Fabric reset alone
-----------------------

While ``hresetn`` is low, ``HREADYOUT`` is 1, ``HRESP`` is OKAY, ``irq``
is 0, and the bus side is at its reset state. The compute domain goes
on, finishes any access in flight and drops its acknowledge, and every
compute register keeps its value. A write whose transfer the reset cuts
is made whole or not at all, and which one is free: the bus side raises
its request only at the end of the transfer's first data-phase cycle,
and the reset can clear it before or after the compute side has seen
it. Firmware must read back, or write again, a register that it was
writing when the fabric reset came. A compute-side busy level, high from
the start of an access until its acknowledge has fallen, is
synchronized into ``hclk`` by a synchronizer that resets to busy. After
``hresetn`` rises, the first transfer is stalled, and no request is
raised, until busy is seen low. A transfer in the first cycle after
the reset is therefore accepted and completed correctly, a few cycles
late.

12. Floorplan and clocking
==========================

12.1 Outline and macros
-----------------------

The outline is a 4:1 rectangle, long edges north and south, sized for
52% starting utilization (standard cells entering placement plus
SRAMs, over the core). The six SRAMs (784.48 x 118.78 um) form two
rows of three, flush with the core's north and south edges, with their
pins facing the logic.

.. list-table:: SRAM rows
   :header-rows: 1

   * - Row
     - West
     - Middle
     - East
   * - north (R0)
     - ``corr_ram0``
     - ``sample_ram3``
     - ``corr_ram1``
   * - south (MX)
     - ``sample_ram0``
     - ``sample_ram1``
     - ``sample_ram2``

The middle band holds the logic. The lanes lie in equal columns, half
west of the centre and half east of it, each in a placement region.
The hub at the centre holds ``nco_rf``, ``nco_update``, ``epoch_store``,
``pass_ctrl``, the origin of ``sample_bcast``, ``fll``, ``trim_eval``,
the dump path's logic outside the SRAM strips, the host's response
registers with the multiplexers in front of them, which take read data
from both correlation SRAMs, the host's configuration registers that
only hub cells read, and the sample ring's read multiplexers in front of
the pass control. It is planned at a density of 0.588, below the lanes'
0.60, to leave room over the register file's read multiplexers, which
also get 8 sites of padding on each side; at that density it is as wide
as release 1.1's hub, so the lanes keep their columns. Each half stage
of the broadcast lies in the free column between the hub and the lanes
that it loads. Every reset has a buffer tree of its own (Section
12.2.1). Each correlation SRAM sits over its half of the lanes,
and the logic in front of its input registers lies in a region beyond
its pin strip. The tie cells of each SRAM's constant pins (bit mask, BIST
inputs and delay select, 206 pins) join the SRAM's strip, beside their
pins, and the strip is sized for them. A buffer that repair adds in a
strip joins it only if it drives nothing outside the strip, so the
buffers of wires that pass along a strip leave its rows to the SRAM's
own cells. Two rows of no region lie between the south strips and the
band, where the cells that the repairs add between a strip and its SRAM
stand beside their pins. ``fe_decim``
lies at the mouth of the south-west channel with the front-end,
temperature and trim pins, and ``host_if``, in a region of its own, at
the mouth of the north-west channel with the AHB-Lite pins. Four boxes
along the hub's north rows are kept free of cells (run record *Runs o1 to
o20*). Clocks, resets and scan
enter on the west edge. The outline's figures are in Section 13.

12.2 Timing structure
---------------------

Every SRAM output is captured by a register beside its pins with no
logic between, because the SRAM's clock-to-output is 5.3 ns at the
slow corner. SRAM inputs need up to 1.05 ns of hold at the slow corner
and 0.41 ns at the fast one, so hold is repaired at both corners. The
broadcast and the load field cross up to 1.6 mm, so they are
registered at most every 800 um and equalized to one latency. The
last broadcast register sits inside each lane.

Each clock has a tree from its pin on the west edge, built by the tree
builder with sink clusters of at most eight, because the cells' fan-out
limit of 8 holds on clock nets too, and a skew bound of 0.35 ns. Each
clock gate is placed at the centre of its registers and joins their
region. After the tree the constraints are read again, so that port
budgets count from the mean arrival at the port registers, and timing
is repaired. The flow also holds a designed structure
(``flow/clock_structure.tcl``, setting ``clock_structure``): a trunk of
buffers of 16, at most 600 um apart, from the clock pin to the centre
of the hub with spines west and east, a tap for the registers and one
for the clock gates of each region (each lane, four tiles of the hub,
each SRAM pin strip with its SRAM's clock pin, ``fe_decim`` and
``host_if``), the builder under the taps alone, and taps padded until
their registers' mean arrivals lie within 0.1 ns. On the flow of
``sc9`` it brought all 13,229 ``clk`` pins within 0.30 ns against
0.76 ns, at a mean arrival of 2.58 against 2.33 ns (runs ``ck1`` and
``ck3``), but on the merged flow it signed off with less setup margin
and two to four times the router's overflow (record *Runs it1 to ex6
and cl1*), so the builder's trees are used. ``make clock-report``
reports the trees of a routed layout by region. In run ``cl1`` the
13,231 ``clk`` pins (6 of them SRAMs) arrive 2.099 to 2.919 ns after
the pin at the slow corner, 2.493 ns on average, through 2,617 buffers
and 216 clock gates, and the 129 ``hclk`` pins 1.133 to 1.248 ns.

From release 1.4 on the trees are built of ``sg13g2_buf_2`` and
``sg13g2_buf_4`` with an ``sg13g2_buf_16`` at each root, aimed at
0.20 ns of slew at the slow corner (Section 12.7.2, saving S1). The
tree builder meets that aim on its estimates only, and routed branches
under a ``buf_2`` with a long span reached 0.27 ns at the slow corner
and 161.95 ps at the typical one, where sign-off's limit of 150 ps is
read (run ``rc1``). The route stage therefore adds a scene of the
typical corner on the nominal extraction, sizes each tree buffer that
drives a register clock pin over 0.135 ns there, and each buffer up the
tree whose input is over too, to the next drive, and routes the
touched nets again, before and after the repair on extracted wires
(``flow/clock_sizing.tcl``). In run ``rc3`` it sized 6 buffers, and
sign-off read 120.3 ps. The 13,234 ``clk`` pins then arrive 2.53 to
2.99 ns after the pin at the slow corner, 2.80 ns on average, through
2,637 buffers and 216 clock gates (``make clock-report``).

12.2.1 Reset trees
~~~~~~~~~~~~~~~~~~

Every reset of flip-flops reaches its loads through a buffer tree of its
own: the 17 synchronized resets (one for each unit and one for each
lane), ``hresetn`` from its port, and ``rst_n`` from its port to the
synchronizers and to the bypass multiplexers of scan mode. The trees are
built at placement (``flow/reset_tree.tcl``) from the places that the
database gives, namely the synchronizer, the loads and their regions,
after any buffer or inverter already on the reset has been taken out.
A synchronizer whose farthest load lies more than one trunk step away
first moves to the centre of its loads' box, or to the nearest place
outside the regions of other units. Every other synchronizer keeps its
place from the placer.

The loads of each region are cut across the longer side of their box
into groups of at most eight, the fan-out limit of the Liberty, and a
group is halved again until one buffer at its centre drives it within
the design slew. The buffers are grouped in the same way, level by
level, first within each region and then across regions, until no two
groups join. The remaining taps hang on a trunk, which is a root cell at
the source with spines west and east along the source's row, its
buffers at most one step apart. A tap more than a step from its spine
buffer is reached through branch buffers at most a step apart. Last,
every cell becomes the smallest tree cell that drives its stage within
the design slew.

The design slew is 0.39 ns, the limit of 0.6 ns less the repairs'
margin of 35%. The slew at the far end of a stage is the cell's output
transition at its load, from the slow Liberty with 0.39 ns at its input,
plus the wire's own step response (ln 9 times its Elmore delay). Their
root-sum-square read up to 0.13 ns below sign-off on stages of 500 um
and more behind a small cell (run ``r3``), so the two are added. The
wire is the half perimeter of the stage's pins times the Steiner factor
of their count, at 2.073 ohm/um and 0.194 fF/um,
which is the kit's signal wire with the slow corner's capacitance scale
of 1.12. A ``RESET_B`` pin takes at most 5.20 fF. The tree cells'
figures at the slow corner are given in the following table.

.. list-table:: Tree cells at the slow corner, design slew 0.39 ns
   :header-rows: 1

   * - Cell
     - Input (fF)
     - Largest load (fF)
     - Longest wire into one input of its kind (um)
     - Longest wire into eight reset pins (um)
   * - ``sg13g2_buf_2``
     - 2.45
     - 120
     - 455
     - 326
   * - ``sg13g2_buf_4``
     - 3.46
     - 238
     - 625
     - 555
   * - ``sg13g2_buf_8``
     - 8.00
     - 480
     - 748
     - 719
   * - ``sg13g2_buf_16``
     - 15.92
     - 956
     - 811
     - 800

Beyond about 750 um the wire's own step takes most of the slew,
whatever the cell. The trunk cell is ``sg13g2_buf_16``, and the step of
671 um is the longest wire at whose end it meets the design slew while it drives
three such wires (the spine onward and a branch to each side) into
inputs of its own kind. The same length bounds the farthest pin of every
stage. ``sg13g2_buf_1`` would drive eight reset pins over only 93 um,
so the smallest tree cell is ``sg13g2_buf_2``.

The depth follows from the fan-out limit. The 654 loads of a lane take
four levels of groups (82, 11, 2 and 1 buffers) below the root cell, so
five cells lie in series. The 2,577 loads of ``epoch_store`` take a
fifth level (323, 41, 6, 2 and 1 buffers), because its six buffers of
the third level lie too far apart for one cell to drive them within the
design slew. A reset whose loads span the core adds a spine of up to
three buffers on each side of its source (1,880 um at most 671 um
apart) and any branch buffers. On the layout of release 1.3 (run
``cl8``) the deepest trees hold 7 cells in series for ``dump_path`` and
``sample_bcast``, 8 for ``sample_ring`` and 9 for ``rst_n``, whose
loads lie across the whole core.

The tree cells and their nets are held by dont_touch, so the repairs add
no buffer to them. Each stage from placement to the final views checks
that every buffer or inverter between a ``RESET_B`` pin and its root
cell belongs to that root's tree, and stops otherwise. The bypass
multiplexers are loads of the ``rst_n`` tree, because the open net that
reached them at first became a chain of 40 repair buffers (run ``r1``).

Removal is checked like hold and must be met at the fast corner by
every tree, in the functional and the shift mode alike. The nets ahead
of each root cell are therefore not held: the net from the
synchronizer's second stage to its bypass multiplexer, the net from the
multiplexer to the root cell, and the net from each port to its root
cell. Hold repair may add delay cells there, which delay a tree as a
whole. A tree whose removal hold repair cannot mend must get a delay
cell at its root. No tree of run ``cl8`` needed either.

``make reset-trees`` reports every tree at the slow and the fast corner,
each in a session of its own: the cells in series from the source to
the farthest load, the insertion delay and its spread at the loads, the
worst slew, and the worst recovery and removal slack in each mode. It fails on a cell
outside a tree and on a negative slack. On the layout of release 1.3 (run ``cl8``),
with sign-off's parasitics, the trees hold 2,021 cells for 13,241 reset
pins (113 more are tied), and their worst slew is 0.360 ns at the slow
corner. The insertion delay at the slow corner is 0.98 to 2.70 ns, the
worst recovery slack +3.11 ns (``dump_path``) against +0.63 ns in
release 1.1 (``rst_n``, through 40 cells in series), and the worst
removal slack at the fast corner +0.24 ns (``rst_n``, shift mode). The
run records are *Reset trees* and *Release 1.3*.

12.3 Routing and power grid
---------------------------

Signals route on Metal1 to Metal5. Over an SRAM only Metal5, which
runs east and west, is free, so north-south traffic goes through the
channels and the middle band. TopMetal2 is left to the chip. The grid
has Metal1 rails along the rows, TopMetal1 straps, which are the
block's supply pins, and Metal5 straps over the SRAMs, which cross the
SRAMs' upright Metal4 supply pins (2.2 um at a pitch of 30 um) and join
the TopMetal1 straps above. Each TopMetal1 strap joins the rails of its
net through a via stack from Metal1 to TopMetal1 wherever it crosses
one, except over the three spans given below.

The grid is sized from the block's current. At the typical corner, at
which sign-off analyses the static drop, the block draws 29.8 mW on the
workload, 24.8 mA from each rail at 1.2 V (run ``rl1``). The following
table gives the resistances that set the drop, from the technology
LEF.

.. list-table:: Resistance of the grid
   :header-rows: 1

   * - Element
     - Resistance
   * - Metal1 rail, 0.44 um at 0.135 ohm per square
     - 0.307 ohm/um
   * - via stack, Metal1 to TopMetal1, n cuts a layer (4 x 20 ohm + 4 ohm per cut)
     - 84/n ohm
   * - TopMetal1 strap, 2.2 um at 0.021 ohm per square
     - 0.0095 ohm/um, 9.0 ohm over the core's height

A rail between two taps at distance p carries the current density j of
its cells (both rows on it) to both taps. Its largest drop is
j R p^2 / 8 in the rail (R per um) plus j p R_s in the stack behind each
tap. In the middle band j averages 0.08 uA/um, but clock buffers raise
it to 1.0 uA/um over 100 um, so the drop is computed rail by rail from
the cells' power and places (``scripts/grid_budget.py``, on the layout
and power of run ``rl1``). The TopMetal1 straps are taken as ideal,
as sign-off feeds the block over its supply pins.

.. list-table:: Worst static rail drop by tap layout (run rl1's cell power)
   :header-rows: 1

   * - Taps
     - 2 cuts
     - 3 cuts
     - 5 cuts
   * - every 75.6 um (release 1.0's straps)
     - 0.148%
     - 0.107%
     - 0.082%
   * - every 151.2 um
     - 0.228%
     - 0.182%
     - 0.142%
   * - every 300 um
     - 0.706%
     - 0.599%
     - 0.505%
   * - every 450 um
     - 1.199%
     - 1.043%
     - 0.909%
   * - the 13 tap columns below
     - 0.421%
     - 0.336%
     - 0.272%

The design target for the block's static drop is 0.5% (6 mV), a sixth
of the 3% limit. The drops of the block and of the chip above it add, so
2.5% is kept for the chip's TopMetal2 grid and bumps and for the dynamic
drop, which no check here measures and which the clock buffers' edges
make larger than the static drop. With release 1.0's figure for that
layout, 0.082% measured against 0.082% computed, the computation matches
sign-off.

Every tap stack takes one Metal3 track and two or three Metal5 tracks at
its rail, whatever its cuts, and one Metal2 and one Metal4 track for each
cut. A column of stacks therefore stands across the east-west traffic,
and the fewer columns, the fewer walls. The taps are grouped in 13
columns, each a pair of TopMetal1 straps (VSS and VDD, 2.2 um, 2.0 um
apart), at places chosen from the floorplan.

.. list-table:: Tap columns
   :header-rows: 1

   * - Columns
     - x (um)
     - Reason
   * - core ends and between lanes
     - 27.5, 269.4, 528.9, 3242.8, 3502.4, 3744.4
     - the free columns between lane regions, where no lane wires cross
   * - outer end of each channel
     - 818.8, 2953.1
     - the channels' rails end there, and the clock and host traffic at
       the north-west mouth sets the worst drop of the west channel
   * - middle of each channel
     - 1144.1, 2627.7
     - the channels' rails, and the middle SRAMs' grids
   * - hub
     - 1400, 1700, 2020
     - the FLL and epoch store, and the clock trunk's buffers by the hub
       centre, which draw up to 1 uA/um of rail current

No column stands between 2040 and 2330 um, where the traffic between the
update loop, the register file and the south middle SRAM's strip fills
the middle band, nor at the inner ends of the channels, where the middle
SRAMs' pin strips meet the hub. A column at 2302 um (run ``g3``) or at
2107 um (run ``g1``) overflowed the global route along its length. The
677 um between 2020 and 2628 um lie over the register file, whose rails
carry under half the band's mean current.

The straps are the block's supply pins, which the chip's grid meets, so
their places were fixed at release 1.1 and are kept. The floorplan still
finds each column from the regions and SRAMs, and the column then takes
the frozen place nearest to it, which must lie within 2 um. A lane
region that moves by a few sites with a new netlist therefore leaves the
supply pins unchanged, and a floorplan whose columns move further stops
the power-grid stage.

Three spans of columns have no stacks: 528.91, 818.76 and 1700 um,
each from 620 to 810 um, where the hub's north rows carry the traffic
between both correlation SRAMs and the hub's west end. Their rails are
fed from the neighbouring columns, and the worst drop computed on the
layout's cells does not change (run record *Runs o1 to o23*, Section 3).

The stacks have three cuts a layer, aligned to the routing tracks. Two
cuts gave the same overflow (runs ``g4`` and ``g5``) and 0.42% of drop,
close to the target, so three are kept. Metal5 is not used in the core.
It runs parallel to the rails, so a Metal5 strap could only double a
rail, through stacks of its own that take the same tracks as the taps,
and it would take Metal5 tracks along every row, on the only layer that
crosses the SRAMs. Over the SRAMs it is needed, since their supply pins
stand on Metal4 under the TopMetal1 straps.

On the first layout of these columns (run ``g6``) sign-off read a static
drop of 0.247% (2.96 mV), against 0.336% computed from release 1.0's
cell power, and on the release 1.1 layout (run ``cl5``) 0.24%.

The technology LEF states the average DC current limits that follow,
and ``make current-density`` holds the currents of sign-off's drop
analysis to them, each wire at the narrowest supply wire of its layer and
each via at the fewest cuts of its layer. Sign-off's analysis feeds
the TopMetal1 straps along their length and gives them no current, so a
strap is checked here by hand: even the block's whole 24.8 mA in one
strap stays under the 33 mA limit of 2.2 um. The kit's documents on this
machine give no RMS or peak current limits, so neither is checked.

.. list-table:: Current limits of the technology LEF
   :header-rows: 1

   * - Layer
     - Average limit
     - Largest, run ``g6``
   * - Metal1
     - 1 mA/um, 0.44 mA for a rail
     - 0.171 mA/um (17%)
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.023 mA a cut (6%)
   * - TopVia1
     - 1.4 mA a cut
     - 0.035 mA a cut (2.5%)
   * - TopMetal1
     - 15 mA/um, 33 mA for a strap
     - under 24.8 mA

The chip joins each TopMetal1 strap from TopMetal2. Where its
TopMetal2 straps cross the block at most 200 um apart, a strap carrying
4 mA adds 0.2 mV (0.02%) between them, and the block's drop is as
stated here.

12.4 Test
---------

Full scan has eight chains, ``scan_in[i]`` to ``scan_out[i]``, balanced
in length and stitched by location after the first global placement.
The scan flops are cut by height into eight bands of equal count. Each
chain runs east along the upper half of its band and back west along
the lower half, so that it starts and ends at the west edge, and the
northernmost band takes the chain whose ports lie furthest north.
The ``hclk`` flops of a band lie in ``host_if``, at the mouth of the
north-west channel, well east of the west edge. They form one segment of
their own, with the same out-and-back order, which the chain enters where
its outward run of ``clk`` flops reaches them, so that both ends of the
chain stay at the west edge. A chain that meets the segment along its
run changes clock twice, and one that begins with it once, each time
through a lockup latch (``sg13g2_dllrq_1``) that is transparent while the
launching clock is low. A synchronizer's second stage is taken into the
band of its first stage and follows it in the chain, and no chain or
segment ends on a first stage. The scan ports stand in the RTL with outputs
tied low, and the flow connects them.

The segment is entered at its west end: its out-and-back order is
reversed where it would otherwise start further east than it ends. The
chain leaves its outward run of ``clk`` flops for the segment at the
last flop west of that end, so a chain whose ``clk`` flops all lie east
of it begins with the segment. Release 1.1 kept the segment's own order,
and its chain 7 began 798 um from the west edge, at the far end of a
segment with one flop at 11 um. That chain was mended on the routed
database. The stitching stops with an error if the first or last flop
of a chain lies east of the westmost lane column, whose east edge is
taken midway between the first two lane regions, so the routed database
gets no scan change. The number of lockup latches follows from the
placement of the ``hclk`` flops. The order is written to
``scan_chains.tsv`` and copied by the finish stage to
``scan_chains_final.tsv``, which the scan shift simulation (``make
scan-sim``), the target check and the views read.

The finish stage reports the clock slew at the gate of every lockup
latch in each scene, with the worst such pin and the worst register
clock pin of the block (``scan_lockup.rpt`` in the build folder).

In shift mode ``scan_en`` opens every clock gate and selects the scan
input of every flop. ``scan_en`` and ``scan_mode`` are buffered at their
ports and reach their loads through buffer trees that the flow builds.

12.5 Timing margins
-------------------

Sign-off extracts the routed block once, with the kit's extraction rules
(a single model) and the via resistance of the technology LEF, and scales
the wire capacitance of that extraction by the SPEF's capacitance unit:
1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast one.
Resistance is not scaled. From the detailed route on, the flow times its
layout the same way: it extracts once with the same rules and via
resistance and reads the scaled copy of each corner into the functional
and shift scenes of that corner. The clock-tree repair and the repair on
extracted wires extract by themselves and give one extraction to every
scene, so they are given the rules with every capacitance scaled by 1.12.
Setup at the slow corner then reads as at sign-off, and on the layout of
run ``sc9`` hold at the fast corner read 0.003 ns less than with that
corner's own parasitics. The repairs on global routes work on estimates
without a corner.

The routed margins cover the residual, the largest amount by which the
flow reads a better value than sign-off at the same endpoint. It is taken
over the 100 worst setup endpoints and the 100 worst hold endpoints of
each scene and the 100 pins nearest the slew limit at the slow corner
(``make slack-correlation``), with sign-off's parasitics of the same
layout. The residuals and the resulting settings are given in the
following table, in ns unless marked.

.. list-table:: Routed margins and their residuals
   :header-rows: 1

   * - Setting
     - Before
     - Residual, one extraction, ``sc9``
     - Residual, corner parasitics, ``sc9``
     - Residual, corner parasitics, ``rc1``
     - Now
   * - setup margin, slow corner
     - 0.5
     - 0.433
     - 0.013
     - 0.013
     - 0.05, and 0.50 for the fill
   * - hold margin, fast corner
     - 0.15
     - 0.028
     - 0.010
     - 0.007
     - 0.05
   * - slew limit on extracted wires
     - 0.52
     - 0.067
     - 0.015
     - 0.015
     - 0.57
   * - slew limit on global routes
     - 0.52
     - not measured
     - not measured
     - 0.286 on estimates
     - 0.52
   * - repair slew margin (% of the limit)
     - 35
     - not measured
     - 3 on extracted wires
     - 3 on extracted wires, 48 on estimates
     - 35

The setup and hold margins keep 0.05 ns, four to five times the largest
residual, for the spread between layouts. The slew limit on extracted
wires keeps 0.03 ns below the 0.6 ns limit, twice the residual. The
estimates of a new global route of ``rc1`` read slew at the same pins
39% below sign-off on average and 0.286 ns below at worst, where
sign-off reads 0.561 ns, so the slew limit and the slew margin of the
repairs on global routes keep their values.
At other endpoints the flow reads setup up to 0.10 ns worse than
sign-off, because its extraction gives about 1% more wire capacitance in
all and 3% more on the mean net. With these settings, run ``rc1`` passed
sign-off's slack, electrical and clock checks with setup slack +0.142 ns
at the slow corner, hold slack +0.070 ns at the fast corner and a worst
slew of 0.561 ns.

The finish stage stops on any pin over its slew, capacitance or fan-out
limit in any of the four scenes, on these parasitics, and writes the
worst pin of each limit to ``final_limits.rpt``. The timer gives a net
that a tie cell holds constant no slew, and the repairs leave such a net
alone, while sign-off times it. The stage therefore checks twice more,
with every tie output let rise and then fall.

The block's metal fill is drawn into the GDS after routing, so neither
the flow's extraction nor sign-off's sees it. ``make fill-timing`` reads
the fillers of Metal1 to TopMetal1 back from the filled GDS, adds them
to a copy of the final layout and extracts it again with the same rules
and corner scaling, in two ways. As one grounded net, every filler
counts as ground, which bounds its capacitance from above. As one
floating net for each filler, a signal net's coupling to a filler is
taken in series with the rest of that filler's capacitance. Every timed
setup and hold endpoint of the functional mode at each corner is timed
without fill and again with it, since fill can bring an endpoint well
behind the worst down to it. The check fails where an endpoint has no
path with fill, fewer endpoints are found with fill than without, the
worst setup with grounded fill is under 0.05 ns, or fill takes more
from any setup endpoint than the fill allowance. Its
report keeps the summary of the 100 worst endpoints and adds the
largest change over all of them, the largest among those within the
fill allowance of the worst, and the parts of the five largest setup
changes. The effect on the release 1.0 layout (run ``rl1``), measured
over the 100 worst endpoints, is given in the following table, in ns.

.. list-table:: Effect of the metal fill on the release 1.0 layout
   :header-rows: 1

   * - Check
     - Worst without fill
     - Worst with fill, grounded
     - Largest change, grounded
     - Largest change, floating
   * - setup, slow corner
     - +0.705
     - +0.364
     - -0.377
     - -0.326
   * - hold, slow corner
     - +0.255
     - +0.251
     - -0.042
     - -0.034
   * - setup, fast corner
     - +3.132
     - +3.121
     - -0.092
     - -0.082
   * - hold, fast corner
     - +0.082
     - +0.085
     - -0.007
     - -0.006

The grounded fill adds 8.5% to the capacitance of all nets and at most
82 fF to one net, the floating estimate 7.6%. The margins are taken from
the grounded bound. On the first layout of the tap columns (run ``g6``)
the largest change of setup at the slow corner was 0.482 ns, at the dump
path's write data, so setup keeps a fill allowance of 0.50 ns on top of
the routed margin, and the repair on extracted wires works to 0.55 ns.
``make fill-timing`` is a step of ``make signoff``, and fails where any
of the four checks has negative slack with the grounded fill. Hold at
the fast corner moves by 0.007 ns and at the slow corner by 0.042 ns,
which the routed hold margin of 0.05 ns and the slow corner's hold
slack cover. The method times coupling to fill as grounded, as the flow
times all coupling, so no crosstalk is counted, and the fillers of 1 to
8 um lie at the edge of the extraction rules' tables. The figures of the signed-off layout are in the run record
*Release 1.1*.

Timed over every endpoint, the 150 MHz layout (run ``h_fill``, on the
layout of ``h1``) lost up to 0.592 ns of setup to grounded fill at the
rule spacing, where the 100 worst endpoints showed 0.446 ns. The largest
changes lie on paths into clock gates and the sample ring. Between 0.12
and 0.36 ns of each comes from clock branches that are not common to
launch and capture, and the rest from the data path. The long clock tree
wires, on Metal4 and Metal5 and driven by ``sg13g2_buf_2`` and
``sg13g2_buf_4``, gained up to 93% of their capacitance, most of it from
the fillers of those two layers. Their fillers therefore keep 1.05 um
from drawn shapes, where the extraction rules leave about a third of the
capacitance that a filler adds beside a wire. The effect is given in the
following table, in ns and over 40,678 setup endpoints.

.. list-table:: Setup at the slow corner with grounded fill, 150 MHz layout
   :header-rows: 1

   * - Fill spacing on Metal4 and Metal5
     - Worst with fill
     - Largest change
     - Largest change within 0.50 ns of the worst
     - Capacitance added
   * - 0.42 um
     - +0.207
     - -0.592
     - -0.567
     - 14.5%
   * - 1.05 um
     - +0.319
     - -0.422
     - -0.378
     - 10.9%

The fill allowance must be at least the largest change over every
endpoint, which ``make fill-timing`` reports as the allowance needed, so
0.50 ns stays. Hold at the fast corner lost up to 0.0745 ns at the rule
spacing, more than the routed hold margin, and 0.041 ns with 1.05 um.
With 1.05 um the global density of Metal4 and Metal5 is 42.5% and 43.5%
and the lowest 800 um window 32.1% and 32.4%.

On the layout of the fit's mend (run ``mc1``) grounded fill took up to
0.594 ns from the sample ring's epoch counters, whose paths start at the
front end's decimated valid. That wire runs 550 um on Metal3 through the
open rows above the south SRAMs, and its capacitance rose from 56.6 to
111.8 fF, most of it from the Metal2 and Metal3 fillers beside and under
it. Metal2 and Metal3 fillers therefore keep 0.80 um from drawn shapes.
The trials on ``mc1``'s layout are given in the following table, in ns
over 40,690 setup endpoints. The global density of the two layers is
the fillers' area in each GDS added to the drawn area that the density
rules read on ``mc1``'s GDS (run ``dn8``).

.. list-table:: Setup at the slow corner with grounded fill, layout of run mc1
   :header-rows: 1

   * - Spacing on Metal2 and Metal3 (run)
     - Worst with fill
     - Largest change
     - Capacitance added
     - Density, Metal2 and Metal3
   * - 0.42 and 0.42 um (``mc1``)
     - +0.291
     - -0.594
     - 10.6%
     - 49.1%, 45.8%
   * - 0.42 and 1.05 um (``m8``)
     - +0.349
     - -0.503
     - 8.8%
     - 49.1%, 35.6%
   * - 0.80 and 0.80 um (``m9``)
     - +0.360
     - -0.475
     - 7.8%
     - 40.7%, 38.4%
   * - 1.05 and 1.05 um (``m7``)
     - +0.378
     - -0.446
     - 7.1%
     - 36.0%, 35.6%

At 1.05 um both layers come within 1% of the 35% that M2.j and M3.j
require, so 0.80 um is kept. Hold with fill keeps +0.066 ns at the fast
corner.

The repair on extracted wires sizes and buffers data paths only. Where
it leaves a register's input under the routed setup margin, and the
register's own paths and its hold have room, the route stage gives that
register's clock pin a pad buffer of its own (``sg13g2_buf_2``, the cell
of the tree's pads), which delays its clock by about 0.10 ns at the slow
corner and 0.055 ns at the fast one. A register qualifies when every
setup path that it launches keeps the routed margin and twice the slow
delay, and hold at its data and scan inputs keeps the routed hold margin
and the fast delay. The pads are routed with the long-wire buffers of
the same step, ahead of the final timing. On the layout of the fit's
mend (run ``m5``) the peak search into ``corr_ram0``'s write registers and one
SRAM read ended up to 0.035 ns short of the margin, and 13 registers got
pads. Setup at their inputs rose by about 0.13 ns, and the layout's
worst setup in the flow from +0.515 to +0.554 ns.

12.6 Spare cells
----------------

Spare gates are placed for metal-only changes, in clusters of eight
cells of drive strength 2, so that one cluster can invert, gate, select
or buffer a signal. Flip-flops are left out, because the clock tree
builder stops on a flip-flop that it may not change. A cluster holds the
cells in the following table.

.. list-table:: Cells of a spare cluster
   :header-rows: 1

   * - Cell
     - In a cluster
     - In the block
   * - ``sg13g2_inv_2``
     - 2
     - 72
   * - ``sg13g2_nand2_2``
     - 2
     - 72
   * - ``sg13g2_nor2_2``
     - 2
     - 72
   * - ``sg13g2_mux2_2``
     - 1
     - 36
   * - ``sg13g2_buf_2``
     - 1
     - 36

The clusters are placed after the first global placement, in each lane
region, in the hub region and over the cells of ``host_if`` and
``fe_decim``. Each place is cut into tiles of at most 280 um on a side,
and the tiles of a module cover the middle 90% of its cells in each
direction. Each place takes a cluster at its fullest tile, and the
fullest of the remaining tiles of all places take one cluster each, up
to 36, at the median position of their cells. The placement stage stops
if fewer tiles hold cells. The block therefore holds exactly 288 spare
gates, about four for every thousand of its routed cells, which is the
usual allowance for metal-only changes.

Release 1.1 gave a cluster to every tile of at least 50 cells, which
took in a tenth ``host_if`` tile of 58 cells and made 37 clusters.
Revision 3's floorplan places ``host_if``'s registers in the hub and its
bus logic at the north mouth, so at 320 um only 32 tiles held cells, and
without the first cluster of each place ``host_if`` got none. The
clusters are listed by place in the following table (run ``cl8``).

.. list-table:: Spare clusters by place (run ``cl8``)
   :header-rows: 1

   * - Place
     - Found by
     - Tiles with cells
     - Clusters
     - Gates
   * - ``lane_0`` to ``lane_4``
     - placement region
     - 3 each
     - 2 each
     - 16 each
   * - ``lane_5``
     - placement region
     - 3
     - 1
     - 8
   * - hub
     - placement region
     - 24
     - 23
     - 184
   * - ``host_if``
     - cells under ``u_host_if.``
     - 6
     - 1
     - 8
   * - ``fe_decim``
     - cells under ``u_fe_decim.``
     - 3
     - 1
     - 8
   * - total
     -
     - 45
     - 36
     - 288

The hub holds most of the logic of the middle band, and its tiles hold
858 to 1,876 cells against 783 to 1,059 in a lane, so most clusters lie
there. The emptiest tile chosen beyond a place's first holds 930 cells
and the fullest left out 901.

Each gate has a tie-low cell of its own in the next row, which holds all
of its inputs low, and its output is left open. Gates and ties are kept
under dont_touch, so that no repair sizes or removes them, and they are
fixed once legal placement has put them on free sites.

12.7 Power and area budget
--------------------------

The block's power is the figure that the sign-off command gives for the
routed block. The simulator runs the testbench's ``workload`` run on the
final netlist without cell delays, with ``clk`` at 150 MHz and ``hclk``
at 50 MHz: 587,070 ``clk`` cycles (3.91 ms) of sustained acquisition and
tracking in run ``mc2``. The power analysis annotates the toggle
activity of every pin at the typical corner (1.20 V, 25 C) with
sign-off's extracted parasitics. A run without cell delays has no
glitches, so glitch power is left out. The SRAMs' power comes from their
Liberty model, which holds little power data and gives 0.03 mW for all
six macros, an estimate that understates them. Both releases are
measured in the same way.

``make power-budget`` tables the figures of a sign-off run by kind, by
unit and by clock-tree level, from sign-off's per-instance power table,
the final netlist and the cell and SRAM LEFs (``SIGNOFF_OUT`` names the
sign-off folder, ``BUDGET_NETLIST`` and ``BUDGET_SYNTH`` the final and
the synthesized netlist). Every cell is classed by the rules of the cell
census (Section 13), and the target fails on any cell that it cannot
class, on a cell that the netlist and the power table do not both hold,
and when the table does not add up to sign-off's total. The tables of
Section 12.7.1 are its output for release 1.3's sign-off run ``cl8``.

12.7.1 Release 1.3
~~~~~~~~~~~~~~~~~~

The block draws 29.88 mW on the workload. Sign-off divides it into the
groups of the following table. The clock network holds the tree
buffers, the clock gates and the clock nets, and the sequential group
the registers' internal power.

.. list-table:: Power by sign-off group (run ``cl8``)
   :header-rows: 1

   * - Group
     - mW
   * - clock network
     - 10.24
   * - sequential
     - 16.07
   * - combinational
     - 3.54
   * - macros
     - 0.03
   * - pads
     - 0.00
   * - total
     - 29.88
   * - internal
     - 21.91
   * - switching
     - 7.95
   * - leakage
     - 0.02

The cells, their area from the LEF and their power are given by kind in
the following table. The kinds are the census's, joined as follows:
lockup latches count as registers, the gates that the setup repair
rebuilds as logic or, where they are inverters, with the repair and port
buffers, and the spare gates with their ties as spares. The
standard-cell area of 1,448,521 um2 leaves out spares, SRAMs and fill.
With the spares' 5,225 um2 it equals sign-off's cell area of
1,453,746 um2.

.. list-table:: Cells, area and power by kind (run ``cl8``)
   :header-rows: 1

   * - Kind
     - Cells
     - Area um2
     - Internal mW
     - Switching mW
     - Total mW
   * - registers
     - 13,354
     - 850,074
     - 15.49
     - 0.57
     - 16.07
   * - logic
     - 29,769
     - 315,580
     - 1.11
     - 1.16
     - 2.27
   * - repair and port buffers
     - 17,266
     - 146,039
     - 0.15
     - 0.69
     - 0.84
   * - clock tree
     - 2,453
     - 49,811
     - 4.57
     - 5.16
     - 9.73
   * - netlist buffers and inverters
     - 4,972
     - 28,355
     - 0.06
     - 0.35
     - 0.41
   * - hold cells
     - 1,988
     - 22,782
     - 0.01
     - 0.01
     - 0.02
   * - reset trees
     - 2,021
     - 19,166
     - 0.00
     - 0.00
     - 0.00
   * - ties
     - 1,368
     - 9,928
     - 0.00
     - 0.00
     - 0.00
   * - clock gates
     - 220
     - 6,786
     - 0.50
     - 0.02
     - 0.52
   * - antenna diodes
     - 0
     - 0
     - 0.00
     - 0.00
     - 0.00
   * - spares
     - 576
     - 5,225
     - 0.00
     - 0.00
     - 0.00
   * - SRAMs
     - 6
     - 559,083
     - 0.02
     - 0.00
     - 0.03
   * - fill
     - 125,950
     - 1,301,320
     - 0.00
     - 0.00
     - 0.00
   * - standard cells, spares, SRAMs and fill left out
     - 73,411
     - 1,448,521
     - 21.89
     - 7.94
     - 29.85
   * - all cells
     - 199,943
     -
     - 21.91
     - 7.95
     - 29.88

The registers take 16.07 mW, more than half of the block's power, and
15.49 mW of it is internal power. They are given
by clock in the following table, each traced from its clock pin through
the trees to a clock gate or a clock port. The 1,473 registers on
ungated clocks draw 8.25 mW, 5.6 uW each, and the 11,881 behind clock
gates 7.82 mW, with 9,654 of them under 1 uW, since their gates are
closed for most of the workload.

.. list-table:: Registers by clock (run ``cl8``)
   :header-rows: 1

   * - Clock
     - Registers
     - Internal mW
     - Total mW
     - Mean uW
     - Under 1 uW
   * - ungated
     - 1,473
     - 8.10
     - 8.25
     - 5.6
     - 0
   * - gated
     - 11,881
     - 7.39
     - 7.82
     - 0.7
     - 9,654

The masters of the registers and of three other kinds are given in the
following table. Every clock gate is an instance of the RTL.

.. list-table:: Masters of some kinds (run ``cl8``)
   :header-rows: 1

   * - Kind
     - Masters
   * - registers
     - sdfrbpq_1 12,189, sdfrbpq_2 1,163, dllrq_1 2
   * - clock gates
     - slgcp_1 220
   * - repair and port buffers
     - buf_1 5,691, inv_1 3,734, buf_2 2,468, inv_2 2,159, buf_4 1,392, inv_4 1,278, inv_8 284, buf_8 194, buf_16 32, inv_16 28, dlygate4sd2_1 4, dlygate4sd3_1 1, dlygate4sd1_1 1
   * - hold cells
     - buf_1 881, dlygate4sd3_1 563, dlygate4sd1_1 297, buf_2 129, buf_4 84, dlygate4sd2_1 34

A cell belongs to the unit whose instance path it carries, a lane to
``gen_lane[n]``, and each unit's reset synchronizer and SRAMs belong to
the unit. The repairs, the hold repair and the tie insertion give their
cells top-level names. In the columns headed "with added", each of these
cells is counted with the unit that most of its loads belong to, through
any chain of such cells, and the top level keeps the clock and reset
trees and the added cells that load only ports or tree cells. Area
leaves out SRAMs and spares, while power includes the SRAMs. The figures
by unit are given in the following table.

.. list-table:: Cells, area and power by unit, own cells and with the added cells of their loads (run ``cl8``)
   :header-rows: 1

   * - Unit
     - Own cells
     - Own area um2
     - Own mW
     - Cells with added
     - Area um2 with added
     - mW with added
   * - lane 0
     - 2,772
     - 63,965
     - 1.77
     - 3,493
     - 70,404
     - 1.82
   * - lane 1
     - 2,793
     - 64,244
     - 1.79
     - 3,145
     - 66,813
     - 1.84
   * - lane 2
     - 2,774
     - 64,126
     - 1.78
     - 3,155
     - 66,915
     - 1.85
   * - lane 3
     - 2,774
     - 63,936
     - 1.79
     - 3,250
     - 68,069
     - 1.83
   * - lane 4
     - 2,774
     - 64,054
     - 1.81
     - 3,195
     - 67,314
     - 1.85
   * - lane 5
     - 2,818
     - 64,377
     - 1.83
     - 3,140
     - 66,723
     - 1.87
   * - fll
     - 7,003
     - 137,521
     - 2.30
     - 8,608
     - 150,584
     - 2.30
   * - pass_ctrl
     - 1,968
     - 49,736
     - 1.13
     - 2,381
     - 53,329
     - 1.15
   * - nco_rf
     - 5,039
     - 107,331
     - 1.09
     - 6,914
     - 121,755
     - 1.28
   * - dump_path
     - 2,864
     - 53,579
     - 0.94
     - 6,109
     - 85,204
     - 0.96
   * - sample_ring
     - 2,026
     - 52,995
     - 0.86
     - 4,321
     - 76,736
     - 0.93
   * - host_if
     - 2,343
     - 70,974
     - 0.61
     - 3,624
     - 83,123
     - 0.61
   * - nco_update
     - 3,894
     - 87,942
     - 0.56
     - 5,329
     - 99,130
     - 0.66
   * - fe_decim
     - 391
     - 7,720
     - 0.39
     - 521
     - 9,025
     - 0.45
   * - sample_bcast
     - 510
     - 31,783
     - 0.30
     - 1,666
     - 42,493
     - 0.39
   * - trim_eval
     - 1,625
     - 33,227
     - 0.20
     - 1,853
     - 34,811
     - 0.20
   * - epoch_store
     - 4,721
     - 186,912
     - 0.13
     - 7,277
     - 207,838
     - 0.13
   * - top level
     - 24,322
     - 244,098
     - 10.60
     - 5,430
     - 78,253
     - 9.75
   * - lanes together
     - 16,705
     - 384,702
     - 10.77
     - 19,378
     - 406,239
     - 11.06
   * - all units
     - 73,411
     - 1,448,521
     - 29.88
     - 73,411
     - 1,448,521
     - 29.88

The six lanes draw 10.77 mW and the top level 10.60 mW, of which
9.73 mW is the clock trees. Each tree buffer is traced up its input to a
clock gate (gated) or to a clock port (ungated). It is inner if it
drives tree buffers alone and a leaf if it drives any other cell, which
in ``cl8`` are registers, clock gates and SRAMs. The trees by level are
given in the following table.

.. list-table:: Clock tree by level (run ``cl8``)
   :header-rows: 1

   * - Level
     - Buffers
     - Area um2
     - Internal mW
     - Switching mW
     - Total mW
     - Masters
   * - ungated, inner
     - 101
     - 2,758
     - 1.16
     - 1.30
     - 2.46
     - buf_8 44, buf_16 33, buf_2 23, buf_4 1
   * - ungated, leaf
     - 301
     - 6,017
     - 2.39
     - 2.60
     - 5.00
     - buf_4 121, buf_8 86, buf_2 56, buf_16 38
   * - gated, inner
     - 385
     - 9,324
     - 0.25
     - 0.31
     - 0.56
     - buf_8 257, buf_16 51, buf_4 46, buf_2 31
   * - gated, leaf
     - 1,666
     - 31,712
     - 0.77
     - 0.94
     - 1.71
     - buf_8 821, buf_4 700, buf_2 121, buf_16 24

The ungated trees toggle every cycle. Their 402 buffers, 8,775 um2,
draw 7.46 mW, three quarters of the trees' power, while the gated
trees' 2,051 buffers, 41,036 um2, draw 2.27 mW. In the typical Liberty
view the clock-pin energy of ``sg13g2_sdfrbpq_1`` changes by about 3%
from 0.02 to 0.33 ns of clock slew, so a slower clock edge costs the
registers almost nothing. The clock slew of ``cl8`` is 63.7 ps at the
typical corner, against a limit of 150 ps.

12.7.2 Planned savings
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps the RTL, the testbench, the outline and the pins, and
takes power and area out of the layout's implementation. The planned
savings are given in the following table, each with its expected size
against ``cl8`` and the figures that it puts at risk. Each saving is
judged at placement or after the clock tree, before a full run.

.. list-table:: Planned savings of release 1.4
   :header-rows: 1

   * - Saving
     - Change
     - Expected
     - Cost to watch
   * - S1
     - Clock trees sized to the clock-slew limit of 150 ps less a
       margin: leaf drivers sized for eight sinks, inner levels given
       the smallest buffer that meets the slew aim, and fewer
       ``buf_16`` and ``buf_8`` in the ungated trees
     - -1.5 to -2.5 mW, -20,000 um2
     - clock latency and skew, and with them hold cells, port skew and
       setup; clock slew nearer its limit
   * - S2
     - Repair buffers traced to their cause at placement: buffering for
       coupling that no limit asks for turned off, the setup repair kept
       to failing paths, and no slew or fan-out buffers on nets that a
       later step rebuilds
     - -4,000 to -6,000 cells, -40,000 um2, -0.3 mW
     - setup at global route and at sign-off, worst slew, congestion
   * - S3
     - One tie cell shared by up to eight nearby tied pins
     - -1,100 cells, -8,000 um2
     - wire to the tied pins, slew on tied nets at finish
   * - S4
     - Hold cells where they are needed at both corners, with the hold
       margins and the SRAM input hold examined again
     - -300 to -800 cells
     - hold at the fast corner, hold of the SRAM inputs at the slow
       corner
   * - S5
     - Cells downsized where slack allows, by the repair's power
       recovery after routing, and ``sg13g2_sdfrbpq_2`` registers back
       to ``sg13g2_sdfrbpq_1`` where setup allows
     - -0.3 to -0.6 mW, -10,000 um2
     - setup, hold
   * - S6
     - Clock gating added by synthesis to enable registers
     - none
     - none, recorded as a finding

S2 rests on the placement stage of ``cl8``. Its design repair found
2,212 slew, 1,689 fan-out and 46 capacitance violations and inserted
7,477 buffers in 3,964 nets. It also buffers against coupling, which no
limit of the constraints asks for. It judged 140 nets to need sharper
edges, and it reported 83 reset nets as exposed, which keep no buffer
because the reset trees hold no repeater outside a tree. Its setup
repair met the 12 failing endpoints (worst -0.533 ns) with 1,705
buffers and 8,645 resized cells, 6,095 of them sized up, most on paths
that already met. The update loop's two slew
buffers on the register file's read decode, which took its setup from
+0.904 to +0.797 ns between releases 1.2 and 1.3, are placed or sized
so that the loop does not pay for the repair. S3 rests on the tie
separation of 5 um, at which no two tied pins share a tie, so the block
holds 1,368 ties. S6 is listed for completeness: the RTL gates its
enable registers with its 220 instantiated clock gates, so synthesis is
expected to find none to take, and the result is recorded as a
finding.

The expected areas are bounded by the kinds that they come from. The
ungated trees hold 8,775 um2, so most of S1's area must come from the
gated trees. ``sg13g2_sdfrbpq_2`` is 1.81 um2 larger than
``sg13g2_sdfrbpq_1``, so its 1,163 registers give at most 2,110 um2 of
S5's area, and the rest must come from logic and buffers. Every saving
lowers the block's current, so the static drop (0.325% of ``cl8``,
design target 0.5%) is not expected to rise, and it is checked at
sign-off.

12.7.3 Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The targets of release 1.4 are set against ``cl8`` in the following
table. The placed cells are the census's placed column with SRAMs and
spares left out, and the final column is reported beside them. The
standard-cell area leaves out SRAMs, spares and fill, as in the table of
kinds. Every mission target and locked limit of the README's table of
targets holds as well, with the mutants, coverage and gate simulation
on the final netlist. The column of release 1.4 gives its record run,
``rc3`` (run record *Release 1.4*, Section 8), which signed off; the
first run, ``rc1``, had failed the clock slew at 8 pins (161.95 ps).

.. list-table:: Targets of release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3 (``cl8``)
     - Target
     - Release 1.4
   * - power, workload, typical corner
     - 29.88 mW
     - at most 26.9 mW
     - 26.21 mW (``rc3``)
   * - placed standard cells, SRAMs and spares left out
     - 67,462
     - at most 60,716 (design review, finding A4)
     - 65,376, missed
   * - final standard cells, SRAMs and spares left out
     - 73,411
     - at least as many fewer as placed (finding A4)
     - 72,999, missed
   * - standard-cell area of the final layout
     - 1,448,521 um2
     - at least 5% less, at most 1,376,094 um2
     - 1,433,127 um2, 1.1% less, missed
   * - clock-tree power, ungated and gated
     - 9.73 mW (7.46, 2.27)
     - reported
     - 6.22 mW (4.35, 1.88)
   * - repair and port buffers, ties, hold cells
     - 17,266, 1,368, 1,988
     - reported
     - 16,256, 1,272, 2,552
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed
   * - setup, slow corner
     - +0.754 ns, +0.560 ns with grounded fill
     - at least 0.55 ns (margin 0.05 ns and fill allowance 0.50 ns), at
       least 0 with grounded fill
     - +0.648 ns; +0.160 ns with grounded fill
   * - hold, fast and slow corners
     - +0.078 ns, +0.215 ns
     - at least 0.05 ns
     - +0.062 ns, +0.201 ns
   * - clock slew, typical corner
     - 63.7 ps
     - at most 150 ps
     - 120.3 ps
   * - worst slew
     - 0.545 ns
     - at most 0.6 ns
     - 0.376 ns
   * - static drop
     - 0.325%
     - at most 0.5%
     - 0.316%
   * - recovery and removal of every reset tree, both corners and modes
     - met (``make reset-trees``)
     - met
     - met (``make reset-trees``)
   * - first global route overflow
     - 11 tracks
     - at most 11 tracks
     - 4 tracks

13. Size and lane count
=======================

The plan put the block at about 31,000 placed cells with eight lanes.
Trial synthesis of the full RTL gave 57,600 cells (14,252 registers)
with eight lanes, and about 51,800 (12,941 registers) with six, in the
runs ``trial8`` and ``trial6``. The lanes take about 2,900 cells each,
the register file 5,900, the epoch store 5,400, the update loop 4,400
and the frequency lock with the fit 6,100. With every lane count above
31,000, ``NUM_LANES`` is set to 6, the value that comes nearest, and the
planned size is corrected to about 52,000 synthesized cells and
70,000 placed cells (run ``close3``, buffers and repair included). With
six lanes a pass tests 48 code-Doppler cells, and two tracking passes
serve the eight channels each millisecond.

Release 1.3's layout (run ``cl8``) has 52,744 synthesized cells, 68,038
placed and 73,987 routed, SRAMs and fill left out, with the tree,
repair and spare cells; release 1.0's (run ``cl1``) had 52,704, 73,382
and 80,461. The figures of the current design, each
with the run that measured it, are kept in the README's table of
targets and in ``runs/``.

``make cell-census`` counts the cells of the synthesized netlist, the
placed layout and the final layout by kind. A cell of the synthesized
netlist is classed by its master's function in the Liberty view. A cell
that the layout steps add is classed by its name and must have a master
of the kind that its class allows. The census fails on any cell that it
cannot class. The kinds are given in the following table.

.. list-table:: Kinds of the cell census
   :header-rows: 1

   * - Kind
     - Cells
   * - registers, clock gates, logic, netlist buffers, SRAM macros
     - cells of the synthesized netlist, by their master's function
   * - lockup latches
     - added cells of the lockup latch master
   * - ties
     - tie cells other than the spares' own
   * - port buffers
     - buffers at the ports and on ``scan_en`` and ``scan_mode``
   * - repair buffers, repair gates
     - buffers and inverters of the placer and the repairs, and the
       gates that the setup repair rebuilds
   * - hold delay cells
     - cells of the hold repair
   * - clock tree
     - buffers of the tree builder and of the designed structure
   * - reset trees
     - buffers of the designed reset trees, by the name pattern of the
       flow's settings
   * - spare gates, spare ties
     - cells under the spare prefix
   * - antenna diodes, fill
     - the antenna diode and the fill cells of the settings

14. RTL freeze and outline
==========================

The RTL was frozen at commit ``87715ae`` for releases 1.0 to 1.2.
Revision 3 changes it after the freeze, for design review case E1
(design review, Section 4): the sense of the new front end's samples is
not known, and only a register field can serve every front end that it
allows. The RTL is frozen again at release 1.3 (commit ``d3226ca``),
with the sources of commit ``5583317``, which it holds unchanged. The outline,
the pins and the supply pins stay as they are, so the chip keeps the
macro's place unchanged.

The outline was fixed from the synthesized netlist of the frozen RTL by
``scripts/outline.py``, in the build of run ``sc9`` (run record *Runs
sc1 to sc9: scan chains, slew and setup at sign-off*). The cells that
enter placement are the netlist's 53,460 less the 27 tie cells and
buffers that the scan swap takes out, with every flip-flop at its scan
twin's area. The area is solved for a 4:1 die at 52% utilization with
the core inset by 10.08 um at the sides and 11.34 um at top and bottom,
and rounded to whole rows and sites. The flow's settings hold the result
(``frozen_rows``, ``frozen_sites``), and the floorplan builds it
whatever netlist it is given. The figures are given in the following
table.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area entering placement
     - 1,236,296 um2
   * - SRAM area (six macros)
     - 559,083 um2
   * - rows x sites
     - 243 x 7,816
   * - core
     - 3751.68 x 918.54 um, 3,446,068 um2
   * - die
     - 3771.84 x 941.22 um, 3,550,131 um2
   * - aspect ratio
     - 4.007
   * - starting utilization
     - 52.1%

The outline stays fixed when the netlist changes without an RTL change.
The first such change came with the SRAM timing views: the flow platform's
copies state the read-data load limit in farads in a library of pF units,
so it read as zero, and synthesis and the layout steps now take the kit's
own views, which give 64 fF. The netlist of the same RTL then has 52,704
standard cells (756 fewer) and 1,232,304 um2 entering placement, which
starts at 52.0% in the frozen outline. ``scripts/outline.py`` holds the
floorplan to the frozen rows and sites and the netlist's starting
utilization in them to 52% within half a point, and reports the outline
that the netlist alone would give (243 x 7,808).

``checks/targets_check.py`` holds the final layout to this outline and
to the other floorplan and scan targets that the sign-off command does
not measure: starting utilization within one row and one site column of
52%, the aspect ratio within the floorplan's rounding, pin sides, SRAM
orientations, the scan chains (eight, within 1% of each other in
length, each starting and ending within the westmost lane column, a
lockup latch at each clock change and nowhere else) and the routing
layers.

14.1 Revisions
--------------

The revisions of the block differ in the handling of Q ahead of the
filter and in ``ID`` bits 7:0, as the following table gives. Ports,
pins, port budgets, the rest of the register map and the throughput
are the same in all three.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Releases
     - Q ahead of the filter
     - How it was made
   * - 1
     - 1.0, 1.1
     - as delivered (``FE_SENSE`` = 0 of revision 3)
     - RTL frozen at ``87715ae``
   * - 2
     - 1.2
     - sign bit of Q inverted ahead of the port register
       (``FE_SENSE`` = 1 of revision 3)
     - metal-only ECO with 13 spare gates on release 1.1's routed
       layout, patches to a copy of the RTL
   * - 3
     - 1.3
     - selected by ``FE_SENSE`` (Section 3.5), reset value 1
     - RTL change after the freeze, full-layer layout

The ECO of revision 2 and its configuration stand at release 1.2's
commit, which still builds it (run record *ECO of revision 2*). Its
scripts and patches are also kept in ``eco/``, outside the build.

15. Speed grade of 150 MHz
==========================

Release 1.5 is the faster speed grade of revision 3. ``clk`` runs at
150 MHz (6.666 ns) at the slow corner (1.08 V, 125 C) with 5% OCV and
0.2 ns of setup uncertainty. The fabric clock, the port budgets of
2.5 ns and 9 ns, scan shift at 25 MHz, hold at both corners, the
outline, the pins, the layers and the static drop are those of the
140 MHz grade of releases 1.0 to 1.4. Throughput in cycles is
unchanged. With six lanes a pass tests 48 code-Doppler cells, and
back-to-back passes start 2,058 cycles apart (Section 6.2), 13.72 us at
6.666 ns, within the bound of 2,080 cycles (13.87 us).

15.1 Path classes at 6.666 ns
-----------------------------

The ceiling of the grade was derived from release 1.4's routed layout
(run ``rc3``) timed again at 6.666 ns by the sign-off command, with its
own extraction (run ``h0``, ``scripts/grade_classes.tcl``). Every class
has positive slack, so the grade needs no change of the RTL and no cycle
of latency, but five classes lie under the routed setup margin of
0.55 ns (Section 12.5), which keeps 0.50 ns for the metal fill. The grade
therefore rests on timing repair at 6.666 ns in the flow. The worst
slack of each class at the slow corner, the period at which the class
would keep exactly the routed margin, and the planned fix are given in
the following table.

.. list-table:: Path classes of release 1.4's layout at 6.666 ns, slow corner (run ``h0``)
   :header-rows: 1

   * - Class
     - Worst setup, ns
     - Period at the routed margin, ns
     - What bounds it
     - Planned fix
   * - SRAM reads
     - +0.548
     - 6.67
     - clock to output of 5.15 to 5.31 ns, 5.41 to 5.58 ns with OCV;
       capture register, wire and setup
     - capture registers at their pins (Section 15.4)
   * - update loop
     - +0.315
     - 6.90
     - skew, OCV on the clock that launch and capture do not share, and
       three repair buffers of 0.48 ns on the register file's decode
     - Section 15.2, then timing repair
   * - dump path peak search
     - +0.172
     - 7.04
     - 21 logic levels and 1,670 um of wire from ``lane_hot`` to
       ``mag0_q``
     - timing repair at 6.666 ns
   * - sample ring byte gates
     - +0.196
     - 7.02
     - ``dec_valid`` to the gates' enables over 3,446 um, 14 buffers
     - timing repair; fill effect (Section 15.3)
   * - host registers into the pass control
     - +0.309
     - 6.91
     - 31 logic levels from ``acq_step`` to ``lane_rate``
     - timing repair
   * - lanes
     - +0.644
     - 6.57
     - the lanes' own logic
     - none
   * - sample broadcast and load field
     - +1.547
     - 5.67
     - registered every 800 um
     - none
   * - reset trees, recovery
     - +2.605
     - 4.61
     - 19 designed trees, at most 9 cells in series
     - none
   * - host crossings, bound of one ``clk`` period
     - +3.184
     - 4.03
     - two-flop synchronizers and held words
     - none

Removal of the reset trees holds +1.230 ns at the slow corner and
+0.440 ns at the fast one. Hold at the SRAM inputs is the tightest hold
class, at +0.224 ns at the slow corner and +0.062 ns at the fast one.

The SRAM read and the SRAM input hold both bound the SRAM clock pins'
arrival from the same side. A later SRAM clock takes read setup from
the capture register and gives it to the inputs' hold requirement
(``A_DIN`` holds 1.05 ns at the slow corner). In ``h0`` the six clock
pins arrive at 2.68 to 2.79 ns at the slow corner, 0.15 to 0.26 ns
before the mean register arrival of 2.94 ns, and at 1.09 to 1.11 ns at
the fast corner against a mean of 1.20 ns. That order serves both, so
the SRAMs stay on leaves of the register tree as in release 1.4. The
limit on the other side is the SRAM inputs' setup, which holds more
than 4.4 ns.

The clock trees' latency is 2.94 ns on average at the slow corner. A
setup check takes the launch clock 5% late and the capture clock 5%
early, so the part of the two clocks that they do not share costs 10% of
its length, about 0.29 ns where they part at the root, and the
pessimism credit returns the same on the part that they share. Shorter
trees need larger buffers, whose power release 1.4 saved, so the trees
are kept.

At 150 MHz the power on the workload rises with the clock. Release 1.4's
energy per cycle gives 26.21 mW x 150/140 = 28.08 mW, and the limit of
the grade is 29.5 mW with 5% for the repairs at the shorter period. The
area may grow by at most 5% over release 1.4's, for the same reason.

15.2 Update loop
----------------

The loop's budget is stated without the derates. On its worst path in
``h0`` (+0.315 ns) launch and capture differ by 0.422 ns as timed, of
which 0.145 ns is skew of the tree, 0.112 ns the derate on the 1.19 and
1.05 ns of clock that the two ends do not share, and the pessimism
credit returns 0.165 ns. The flow closes the loop by its repairs at
6.666 ns. ``make loop-slack-routed`` reports the loop's worst slack at
both corners on sign-off's parasitics, with the launch and capture
latency, the pessimism credit, the skew without derates and the repair
buffers on the worst setup path. The loop's ends are the register
file's registers and the code step's carry (``u_nco_update.gold_step``).

The loop's repair buffers come from the read multiplexers, whose wires
span the register file. Three layouts tried to keep them off the loop
(run record *Release 1.5*, Section 4): synthesis's buffers kept through
placement, the loop's nets held against the repairs, and kept buffers
with the capture registers' clocks padded to the loop's latest launch.
Holding the nets left the loop at -0.938 ns at placement, and the other
two still put two repair buffers on its worst path, so the released
flow has none of them and the item stays open. Without an RTL change
of the read structure, the multiplexers' wires need repeaters at
6.666 ns.

15.3 Metal fill
---------------

On the first layout at 6.666 ns (run ``h1``) grounded fill took up to
0.592 ns from a setup endpoint, on paths whose clocks run on long Metal4
and Metal5 branches that launch and capture do not share (Section 12.5).
Fillers on those layers keep 1.05 um from drawn shapes since, and ``make
fill-timing`` compares every endpoint. The fill allowance of 0.50 ns in
the routed setup margin stays, since the largest change measured on the
release layout is under it.

15.4 SRAM reads
---------------

The SRAM read is the worst setup class at 6.666 ns, at the routed margin
in every layout of the grade. Two changes were tried: the capture
registers put at their read-data pins with those nets held, and each
SRAM clock pin moved ahead of the leaf buffer that the tree builder
gives it alone. The first did not improve the read (+0.538 ns in run
``h3`` against +0.560 ns in ``h1``), since the capture registers already
stand in the pin strip and the SRAM clock's arrival sets the read. The second made the route
stage's clock sizing upsize the shared drivers, which moved the
latency of their other leaves and cost up to 0.36 ns of setup elsewhere.
The released flow keeps the SRAM clock pins on leaves of the register
tree. At the slow corner they arrive 0.09 to 0.23 ns before the mean
register arrival, which serves the read's setup and the inputs' hold
together, and the inputs' setup keeps more than 4.4 ns.

15.5 Front end and workload
---------------------------

At 150 MHz a sample valid comes every 9 or 10 ``clk`` cycles (Section
3.1), and the unit bench ``front_end_tb`` runs that cadence. The
top-level testbench drives valids with the step of 140 MHz, one every
8.55 cycles, so at 6.666 ns its workload presents 17.54 Msps, 7.2% more
than the front end delivers. Only the front end and the sample ring
(``fe_decim`` and ``sample_ring``, 1.45 mW with their added cells in run
``h8``) work at the sample rate, so the workload overstates the block's
power by at most 0.11 mW. Passes, dumps and the register file run on
their own schedule in cycles and are not affected.
