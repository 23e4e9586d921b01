.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and access rules of gnss_acq
.. ------------------------------------------------------------------

=====================================================================
gnss_acq interface specification
=====================================================================

1. Ports
========

The block's ports are listed in the following table. Inputs on
``clk`` are timed with 2.5 ns outside the block, AHB-Lite and ``irq``
with 9 ns outside, both from the mean clock arrival at the registers.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock, 150 MHz (6.666 ns); 140 MHz in releases 1.0 to 1.4
   * - ``hclk``
     - in
     - 1
     -
     - west
     - fabric clock, 50 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - compute reset, active low
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - west
     - fabric reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - west
     - scan chain outputs
   * - ``fe_data``
     - in
     - 4
     - ``clk``
     - south
     - front-end sample, I on 3:2, Q on 1:0
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     - south
     - sample valid
   * - ``temp_code``
     - in
     - 12
     - ``clk``
     - south
     - temperature code, unsigned
   * - ``trim_word``
     - out
     - 20
     - ``clk``
     - south
     - oscillator trim, two's complement, registered
   * - ``hsel``, ``haddr[13:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - north
     - interrupt, active high, registered level

``fe_valid`` must be 1 in at most one of any 8 consecutive ``clk``
cycles. ``temp_code`` may change in any cycle; its port register gives
the value one cycle later.

Each component of ``fe_data`` is sign and magnitude (00 is +1, 01 is
+3, 10 is -1, 11 is -3), and the sample is taken into a port register
in each cycle with ``fe_valid`` at 1. ``FE_SENSE`` (Section 4) selects
the sense of the front end's samples, and its reset value serves the
front end of release 1.2 (specification, Section 3.5).

2. Bus transfers
================

The slave takes a transfer in the address phase where ``hsel``,
``hready`` and ``htrans[1]`` are 1. It then holds ``hreadyout`` low
until the transfer is done. One transfer is in flight at a time.
``htrans`` IDLE or BUSY gets a zero-wait OKAY. Only 32-bit transfers
(``hsize`` = 2) are supported. ``hburst`` and ``hprot`` are ignored, and
``haddr[1:0]`` must be 0.

An ERROR response takes two cycles, as AHB-Lite requires, with
``hreadyout`` low in the first. The following get ERROR and have no
effect:

- a transfer with ``hsize`` other than 2 or ``haddr[1:0]`` not 0,
- an address outside the map of Section 3, or an offset from 0x000 to
  0x0FF that Section 4 does not list, on read and on write,
- a write to a read-only register or to a correlation SRAM,
- a value out of range where Section 4 says so,
- a write of ``ACQ_START.START`` while ``ACQ_BUSY`` is 1,
- a write to a phase or Gold-state entry of a running channel,
- a transfer while the compute domain is in reset (Section 7.1).

A read of a write-only register returns 0.

A transfer with a bad ``hsize`` or ``haddr[1:0]`` gets its ERROR on the
bus side without crossing into ``clk``. A read of the saved half of a
correlation-SRAM word has no wait state (specification, Section 10).
Every other transfer crosses. On the compute side, a register-file or
Gold-state access waits for an idle cycle of the NCO update and takes
at most 28 ``clk`` cycles, and a correlation-SRAM access waits while a
dump or ``fll`` holds the SRAM (Section 6).

3. Address map
==============

The address map is given in the following table. Addresses are byte
addresses on ``haddr[13:0]``.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Contents
   * - 0x0000 to 0x00FF
     - control and status registers (Section 4)
   * - 0x0100 to 0x017F
     - register file, entry ``e`` at 0x0100 + 4e (Section 5)
   * - 0x0180 to 0x019F
     - Gold state of channel ``c`` at 0x0180 + 4c (Section 5)
   * - 0x0800 to 0x0FFF
     - ``corr_ram0``, word ``a`` bits 31:0 at 0x0800 + 8a, bits 63:32 at
       0x0804 + 8a, read only
   * - 0x1000 to 0x17FF
     - ``corr_ram1``, laid out as ``corr_ram0``, read only

Every other address gets ERROR.

4. Control and status registers
===============================

The registers are listed in the following table. All live in the
compute domain. Unused bits read 0 and are ignored on write, also by
the range checks of ``ACQ_OFFSET`` and ``FIT_BLOCK_SHIFT``. Reset values
are those after the compute reset. RW registers read back what was
written. W1C bits are cleared by writing 1. A write of 0 to a bit that
acts on a write of 1 (``ACQ_START``, ``FIT_CONTROL.CLEAR``,
``POLY_COMMIT``) is answered OKAY and has no effect.

.. list-table:: Control and status registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits and function
   * - 0x000
     - ``ID``
     - RO
     - 0x4741_0N03
     - 31:16 0x4741, 15:8 ``NUM_LANES``, 7:0 revision (3,
       Section 9)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - 0 ``TRACK``: tracking passes and ``fll`` run; 1 ``FIT``: fit
       points are added
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - 0 ``ACQ_BUSY``; 1 ``FIT_HOLD`` as in effect; 2 ``FIT_CLEARING``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 7:0, one bit for each bit of ``IRQ_STATUS``
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - 0 ``EPOCH``: an epoch step; 1 ``TRACK_DONE``: the tracking
       passes of a millisecond and their ``fll`` updates are done;
       2 ``ACQ_SLOT``: a result slot was written; 3 ``ACQ_DONE``: the
       search ended; 4 ``ACQ_OVERRUN``: a pass was held on a full slot
       ring; 5 ``TRACK_LATE``: a capture found its slot not released;
       6 ``FIT_COPY``: the fit copy was updated; 7 ``FIT_OVERFLOW``: a
       fit sum saturated
   * - 0x014
     - ``CH_ENABLE``
     - RW
     - 0
     - 7:0, channel ``c`` runs from the next epoch step where bit ``c``
       is 1
   * - 0x018
     - ``CH_FLL``
     - RW
     - 0
     - 7:0, ``fll`` stages a new carrier rate for channel ``c``
   * - 0x01C
     - ``CH_LOCKED``
     - RW
     - 0
     - 7:0, channel ``c`` is locked and gives fit points
   * - 0x020
     - ``EPOCH_COUNT``
     - RO
     - 0
     - 31:0, number of epoch steps since the compute reset, modulo 2^32
   * - 0x024
     - ``COMPLETE_MS``
     - RO
     - 0
     - 31:0, number of complete milliseconds in the ring's history
   * - 0x028
     - ``TEMP``
     - RO
     - 0
     - 11:0, ``temp_code`` sampled at the last epoch step
   * - 0x02C
     - ``TRIM``
     - RO
     - 0
     - 19:0, the current ``trim_word``, sign-extended to 31
   * - 0x030
     - ``PERF_PASS``
     - RW
     - 0
     - 15:0, largest pass period (Section 8) since last written. Any
       write clears it and ``PERF_DUMP``.
   * - 0x034
     - ``PERF_DUMP``
     - RO
     - 0
     - 7:0, largest dump time (Section 8) since ``PERF_PASS`` was
       written
   * - 0x038
     - ``FE_SENSE``
     - RW
     - 0x1
     - 0 ``Q_PRE``: Q is negated ahead of the mixer; 1 ``Q_POST``: Q is
       negated after the mixer, ahead of the filter (specification,
       Section 3.5). A write applies to every sample taken after its
       data phase ends and to none taken before its address phase.
   * - 0x040
     - ``ACQ_PRN``
     - RW
     - 0
     - 4:0, PRN minus 1
   * - 0x044
     - ``ACQ_CARRIER_BASE``
     - RW
     - 0
     - 31:0, carrier rate of lane 0
   * - 0x048
     - ``ACQ_CARRIER_STEP``
     - RW
     - 0
     - 31:0, carrier rate step between lanes
   * - 0x04C
     - ``ACQ_CODE_RATE``
     - RW
     - 0x8000_0000
     - 31:0, code rate of every lane
   * - 0x050
     - ``ACQ_OFFSET``
     - RW
     - 0
     - 10:0, first code offset in half-chips, 0 to 2045. A larger
       value gets ERROR.
   * - 0x054
     - ``ACQ_COUNT``
     - RW
     - 0
     - 15:0, number of passes of the search
   * - 0x058
     - ``ACQ_START``
     - WO
     -
     - 0 ``START``: a write of 1 starts a search. 1 ``STOP``: a write of
       1 ends the search (specification, Section 6.6). A write of
       ``START`` while ``ACQ_BUSY`` is 1 gets ERROR, and its ``STOP`` is
       not applied. While ``ACQ_BUSY`` is 0, a ``STOP`` alone is ignored,
       and ``START`` with ``STOP`` starts a search and ignores the stop.
   * - 0x05C
     - ``RESULT_WRITE``
     - RO
     - 0
     - 3:0, result slot write index, modulo 16
   * - 0x060
     - ``RESULT_READ``
     - RW
     - 0
     - 3:0, result slot read index, modulo 16
   * - 0x064
     - ``ACQ_DONE_COUNT``
     - RO
     - 0
     - 15:0, passes of the current search written to slots
   * - 0x080
     - ``FLL_SHIFT``
     - RW
     - 16
     - 4:0, loop-filter shift
   * - 0x084
     - ``FLL_LIMIT``
     - RW
     - 0x0010_0000
     - 30:0, largest rate change per millisecond
   * - 0x088
     - ``TRIM_GAIN``
     - RW
     - 0
     - 15:0, signed gain from trim word to frequency error
   * - 0x08C
     - ``FIT_CONTROL``
     - RW
     - 0
     - 0 ``CLEAR``: a write of 1 clears the fit sums, the block count
       and ``tau`` at the next epoch step, and reads 1 until done.
       1 ``HOLD``: the fit copy is held. Every write, a clear
       included, writes ``HOLD`` from bit 1.
   * - 0x090
     - ``FIT_COPY_BLOCK``
     - RO
     - 0
     - 15:0, the block count that the copy holds
   * - 0x094
     - ``FIT_MISSED``
     - RO
     - 0
     - 15:0, copies skipped under ``HOLD``, saturating
   * - 0x098
     - ``FIT_BLOCK``
     - RO
     - 0
     - 15:0, the current block count ``t``
   * - 0x09C
     - ``FIT_BLOCK_SHIFT``
     - RW
     - 10
     - 3:0, block length 2^n milliseconds, n from 0 to 10, taken at
       the next clear. A larger value gets ERROR.
   * - 0x0A0
     - ``POLY_C0``
     - RW
     - 0
     - 31:0, shadow of C0
   * - 0x0A4
     - ``POLY_C1``
     - RW
     - 0
     - 31:0, shadow of C1
   * - 0x0A8
     - ``POLY_C2``
     - RW
     - 0
     - 31:0, shadow of C2
   * - 0x0AC
     - ``POLY_COMMIT``
     - WO
     -
     - 0: a write of 1 applies the shadows at the next epoch step
   * - 0x0C0 + 4c
     - ``PRED_RATE[c]``
     - RW
     - 0
     - 31:0, firmware's predicted carrier rate of channel ``c``

5. Register file and Gold states
================================

A read of register-file entry ``e`` returns the entry as it is in the
cycle of the read. The phase entries of a running channel move between
reads. ``CH_GOLD[c]`` holds channel ``c``'s Gold state on bits 19:0,
which a write sets, and reads 0 on bits 31:20. Every entry and every
Gold state is 0 after the compute reset.

A write to a rate entry (``4c + 1``, ``4c + 3``) is staged, never gets
ERROR, and is committed at an epoch step (specification, Section 5.5).
Until then a read returns the committed value. A write to a phase
entry (``4c``, ``4c + 2``) or to ``CH_GOLD[c]`` is accepted only while
channel ``c`` is stopped, that is while its effective enable, which
changes only at epoch steps, is 0. Otherwise it gets ERROR.

6. Where requests meet
======================

The outcome wherever two requests can meet on one address or resource
is given in the following table.

.. list-table:: Collisions
   :header-rows: 1

   * - Requests
     - Outcome
   * - both register-file write ports on one entry in one cycle
     - port 0's data is written, and a read of that entry in the next
       cycle returns port 0's data. In operation port 0 carries only
       carrier-phase steps, so this is seen only at the unit's ports.
   * - firmware and ``nco_update`` on one register-file entry
     - a firmware read waits for an idle cycle and returns the value
       of that cycle; whether it is before or after a given step is
       free. A firmware phase write is taken only for a stopped
       channel, which ``nco_update`` does not write.
   * - firmware phase or Gold-state write and the epoch step that
       starts its channel
     - the write is checked when it reaches the NCO update in an idle
       cycle. A write that waits behind that epoch step gets ERROR.
   * - firmware and ``fll`` staging one rate
     - the later write is committed. Firmware wins only where both are
       staged in the same cycle.
   * - dump, ``fll`` and host on one correlation SRAM
     - the dump always wins inside its window, then ``fll``, then the
       host. A host read of a word that a dump writes returns the whole
       old or the whole new word; which one is free.
   * - ring write and pass read on one sample SRAM
     - the pass read goes first and the write waits for the next free
       cycle. A pass never reads a word that is not yet written.
   * - a write of ``FE_SENSE`` and samples taken on ``fe_data`` during
       the transfer
     - a sample taken after the data phase ends gets the new setting,
       and one taken before the address phase the old. Which one a
       sample taken in between gets is free.
   * - a transfer and the compute reset
     - see Section 7.1
   * - a transfer and the fabric reset
     - see Section 7.2
   * - ``FIT_CONTROL.HOLD`` and a block's copy
     - a hold set during a copy takes effect when the copy ends; until
       then ``STATUS.FIT_HOLD`` reads 0
   * - two commits of ``POLY_COMMIT`` before one epoch step
     - the shadows at that epoch step are applied once
   * - an ``IRQ_STATUS`` event and a write that clears its bit, in one
       cycle
     - the bit stays set
   * - a ``PERF_PASS`` measurement and a write of ``PERF_PASS``, in one
       cycle
     - the write wins, and the measurement is lost

7. Resets
=========

No port accepts a transfer while the logic behind it is in reset.

7.1 Compute reset alone
-----------------------

While ``rst_n`` is low, and for two ``clk`` cycles after it rises,
``fe_valid`` is ignored, ``trim_word`` is 0, and every compute
register is at its reset value. ``fe_valid`` is ignored at the first
two rising edges of ``clk`` after ``rst_n`` rises and taken from the
third. ``host_if`` sees a compute reset of any length, a single
``clk`` cycle included. While it sees it, the
transfer in flight ends with ERROR, and every new transfer gets ERROR
at once, without crossing. Once the compute reset has ended and
``host_if`` has seen it end, the next transfer crosses normally, so a
transfer in the first cycles after the compute reset gets ERROR or a
normal response, and is never lost or completed with another's data.

7.2 Fabric reset alone
----------------------

``hresetn`` must stay low for at least two ``clk`` periods, which one
``hclk`` period satisfies. While it is low, ``hreadyout`` is 1,
``hresp`` is OKAY and ``irq`` is 0. A transfer in flight is abandoned
on the bus. A write so abandoned is made whole or not at all, and which
one is free, so firmware must read back, or write again, the register
that it was writing. The compute side finishes any access that it has
taken and drops its acknowledge, and every compute register keeps its
value. After
``hresetn`` rises, the first transfer is stalled until the compute side
is idle, then made normally. A transfer in the first cycle after the
fabric reset therefore completes with its own data.

8. Performance figures
======================

``PERF_PASS`` counts the cycles from one pass's first sample presented
to the lanes to the next pass's first sample. It records a pass
period only where the next pass was chosen while the previous one was
streaming, and it saturates at 65,535. ``PERF_DUMP`` counts the cycles
from a pass's last sample presented to the lanes to the SRAM write of
its last sum word. The limits are 2,080 and 20 cycles.

9. Revisions
============

Revision 3 differs from revision 2 in ``FE_SENSE`` and in ``ID`` bits
7:0. Its reset value takes Q as revision 2 did, so firmware written for
release 1.2 runs unchanged with release 1.2's front end, provided that
it accepts revision 3 in ``ID`` bits 7:0 where it checks for revision 2.
Firmware that writes ``FE_SENSE`` can serve any of the four front ends
of the specification, Section 3.5, which also gives how to find the
setting from one satellite.
Revisions 1 and 2 had no ``FE_SENSE``, and an access to 0x038 got
ERROR there. Ports, pins, port budgets, the rest of the register map,
the access rules and the performance figures are the same in all
three. The revisions are given in the following table, with ``ID`` at
six lanes.

.. list-table:: Revisions, six lanes
   :header-rows: 1

   * - Revision
     - Release
     - ``ID``
     - Q ahead of the filter
   * - 1
     - 1.0, 1.1
     - 0x4741_0601
     - as delivered
   * - 2
     - 1.2
     - 0x4741_0602
     - negated ahead of the port register
   * - 3
     - 1.3
     - 0x4741_0603
     - selected by ``FE_SENSE``, reset value 1
