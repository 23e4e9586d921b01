# ------------------------------------------------------------------
# system.py
# Block-level model in sample order with a firmware schedule
# ------------------------------------------------------------------

from dataclasses import dataclass, field, fields, replace

import numpy as np

from . import decim, fit, fll, nco, passes, ring, trim
from .fit import Fit
from .fixed import MASK32
from .lane import PROMPT, correlate

CHANNELS = passes.CHANNELS
GOLD_MASK = 0xFFFFF
NO_SOURCE, FIRMWARE, LOOP = 0, 1, 2


# ------------------------------------------------------------------
# Firmware schedule
# ------------------------------------------------------------------

@dataclass(frozen=True)
class Registers:
    """Registers read when a millisecond is processed, at reset values."""
    track: bool = False
    fit_points: bool = False
    ch_fll: int = 0
    ch_locked: int = 0
    fll_shift: int = fll.RESET_SHIFT
    fll_limit: int = fll.RESET_LIMIT
    trim_gain: int = 0
    pred_rate: tuple = (0,) * CHANNELS
    fit_hold: bool = False


REGISTER_NAMES = {item.name for item in fields(Registers)}


class Schedule:
    """Firmware actions, each tagged with the epoch step or millisecond it reaches."""

    def __init__(self):
        self.states = []
        self.rate_writes = []
        self.enables = []
        self.polys = []
        self.clears = []
        self.block_shifts = []
        self.register_writes = []
        self.searches = []

    def channel_state(self, epoch, channel, carrier_phase=None, code_phase=None, gold=None):
        """Phase and Gold writes to a stopped channel, in place at epoch step `epoch`."""
        values = {"carrier_phase": carrier_phase, "code_phase": code_phase, "gold": gold}
        widths = {"carrier_phase": MASK32, "code_phase": MASK32, "gold": GOLD_MASK}
        self.states.append((epoch, channel, {name: value & widths[name]
                                             for name, value in values.items()
                                             if value is not None}))

    def rates(self, epoch, channel, carrier=None, code=None, after_fll=True):
        """Rate writes committed at epoch step `epoch`."""
        self.rate_writes.append((epoch, channel, carrier, code, after_fll))

    def enable(self, epoch, mask):
        """CH_ENABLE value applied from epoch step `epoch` on."""
        self.enables.append((epoch, mask & 0xFF))

    def enable_mask(self, epoch):
        mask = 0
        for start, value in sorted(self.enables, key=lambda item: item[0]):
            if start <= epoch:
                mask = value
        return mask

    def start(self, epoch, channel, state):
        """Write a stopped channel's full state and run it from epoch step `epoch`."""
        self.channel_state(epoch, channel, state.carrier_phase, state.code_phase, state.gold)
        self.rates(epoch, channel, state.carrier_rate, state.code_rate)
        self.enable(epoch, self.enable_mask(epoch) | 1 << channel)

    def poly(self, epoch, c0, c1, c2):
        """POLY_COMMIT of C0, C1, C2 taking effect at epoch step `epoch`."""
        self.polys.append((epoch, c0, c1, c2))

    def fit_clear(self, epoch):
        """FIT_CONTROL.CLEAR taking effect at epoch step `epoch`."""
        self.clears.append(epoch)

    def fit_block_shift(self, epoch, shift):
        """FIT_BLOCK_SHIFT written before epoch step `epoch`, used by the next clear."""
        self.block_shifts.append((epoch, fit.check_block_shift(shift)))

    def block_shift_at(self, epoch):
        shift = fit.RESET_BLOCK_SHIFT
        for start, value in sorted(self.block_shifts, key=lambda item: item[0]):
            if start <= epoch:
                shift = value
        return shift

    def registers(self, ms, **values):
        """Register values in place from the processing of millisecond `ms` on."""
        unknown = set(values) - REGISTER_NAMES
        if unknown:
            raise ValueError("unknown registers %s" % sorted(unknown))
        self.register_writes.append((ms, values))

    def search(self, config, d):
        """An acquisition search, d the complete-millisecond count of each pass."""
        schedule = [d] * config.count if isinstance(d, int) else list(d)
        if len(schedule) != config.count:
            raise ValueError("one d is needed for each pass")
        self.searches.append((config, schedule))

    def registers_at(self, ms):
        current = Registers()
        for start, values in sorted(self.register_writes, key=lambda item: item[0]):
            if start <= ms:
                current = replace(current, **values)
        return current


# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------

@dataclass
class EpochRecord:
    epoch: int
    staged: dict
    captures: list
    temp_code: int
    tau: int
    trim_at_step: int
    trim: int
    track_late: bool = False


@dataclass
class LoopRecord:
    counts: bool
    discriminator: int = 0
    delta: int = 0
    staged: int = None


@dataclass
class TrackRecord:
    ms: int
    sums: dict
    writes: list
    loop: dict


@dataclass
class Result:
    num_lanes: int
    fe_codes: list
    decimated: object
    complete_ms: int
    epochs: list = field(default_factory=list)
    tracking: dict = field(default_factory=dict)
    acquisition: list = field(default_factory=list)
    fit: Fit = field(default_factory=Fit)

    def trim_words(self):
        return [record.trim for record in self.epochs]

    def committed_rates(self, epoch, channel):
        state = self.epochs[epoch].captures[channel][0]
        return state.carrier_rate, state.code_rate


# ------------------------------------------------------------------
# Model
# ------------------------------------------------------------------

class Block:
    def __init__(self, schedule, temps, num_lanes):
        if num_lanes not in (6, 8):
            raise ValueError("NUM_LANES is 6 or 8")
        self.schedule = schedule
        self.temps = temps
        self.num_lanes = num_lanes
        self.states = [nco.NcoState()] * CHANNELS
        self.running = [False] * CHANNELS
        self.loop_stage = {}
        self.coefficients = None
        self.trim = 0
        self.tau_origin = 0
        self.fit = Fit()
        self.captures = {}
        self.tracked = set()
        self.released = [True, True]

    def temp_code(self, epoch):
        if callable(self.temps):
            return self.temps(epoch) & 0xFFF
        return self.temps[epoch] & 0xFFF

    # epoch step ---------------------------------------------------

    def stage_rates(self, epoch):
        staged = {channel: {} for channel in range(CHANNELS)}
        writes = [item for item in self.schedule.rate_writes if item[0] == epoch]
        for _, channel, carrier, code, after in writes:
            if not after:
                self.stage_firmware(staged[channel], carrier, code)
        for channel, value in self.loop_stage.pop(epoch, {}).items():
            staged[channel]["carrier"] = (value, LOOP)
        for _, channel, carrier, code, after in writes:
            if after:
                self.stage_firmware(staged[channel], carrier, code)
        return staged

    @staticmethod
    def stage_firmware(entry, carrier, code):
        if carrier is not None:
            entry["carrier"] = (carrier & 0xFFFFFFFF, FIRMWARE)
        if code is not None:
            entry["code"] = (code & 0xFFFFFFFF, FIRMWARE)

    def commit(self, staged):
        for channel, entry in staged.items():
            state = self.states[channel]
            if "carrier" in entry:
                state = state.with_(carrier_rate=entry["carrier"][0])
            if "code" in entry:
                state = state.with_(code_rate=entry["code"][0])
            self.states[channel] = state

    def write_states(self, epoch):
        for start, channel, values in self.schedule.states:
            if start != epoch:
                continue
            if self.running[channel]:
                raise ValueError("channel %d is running before epoch %d" % (channel, epoch))
            self.states[channel] = self.states[channel].with_(**values)

    def apply_controls(self, epoch):
        mask = self.schedule.enable_mask(epoch)
        self.running = [bool(mask >> channel & 1) for channel in range(CHANNELS)]
        for start, c0, c1, c2 in self.schedule.polys:
            if start == epoch:
                self.coefficients = (c0, c1, c2)
        if epoch in self.schedule.clears:
            self.fit.clear(epoch, self.schedule.block_shift_at(epoch))
            self.tau_origin = epoch

    def evaluate_trim(self, epoch):
        temp_code = self.temp_code(epoch)
        tau = min(epoch - self.tau_origin, trim.TAU_MAX)
        at_step = self.trim
        self.fit.epoch_step(epoch, trim.encode(at_step))
        if self.coefficients is not None:
            temperature = temp_code - fit.TEMP_OFFSET
            self.trim = trim.trim_word(*self.coefficients, tau, temperature)
        return temp_code, tau, at_step

    def epoch_step(self, epoch):
        staged = self.stage_rates(epoch)
        self.commit(staged)
        self.write_states(epoch)
        self.apply_controls(epoch)
        temp_code, tau, at_step = self.evaluate_trim(epoch)
        captures = [(state, running) for state, running in zip(self.states, self.running)]
        self.captures[epoch] = captures
        track_late = self.capture_slot(epoch)
        self.states = [nco.advance(state, ring.SAMPLES_PER_MS) if running else state
                       for state, running in captures]
        return EpochRecord(epoch=epoch, staged=staged, captures=captures, temp_code=temp_code,
                           tau=tau, trim_at_step=at_step, trim=self.trim,
                           track_late=track_late)

    def capture_slot(self, epoch):
        """Claims slot epoch mod 2 and tells whether it was not yet released."""
        slot = epoch % 2
        late = not self.released[slot]
        self.released[slot] = False
        return late

    # millisecond processing ---------------------------------------

    def enabled(self, ms, channel):
        return ms >= 0 and self.captures[ms][channel][1]

    def paired(self, ms, channel):
        return self.enabled(ms, channel) and self.enabled(ms - 1, channel)

    def track(self, samples, ms):
        span = passes.ms_samples(samples, ms)
        sums, writes = {}, []
        for channel in range(CHANNELS):
            sums[channel] = correlate(span, self.captures[ms][channel][0])
            writes += passes.track_writes(ms, channel, sums[channel], self.num_lanes)
        return sums, writes

    def close_loop(self, ms, channel, sums, registers, tracking):
        previous = tracking.get(ms - 1)
        counts = previous is not None and self.paired(ms, channel)
        record = LoopRecord(counts=counts)
        if not counts:
            return record
        previous_rate = self.captures[ms - 1][channel][0].carrier_rate
        rate = self.captures[ms][channel][0].carrier_rate
        record.discriminator, record.delta, staged = fll.update(
            previous.sums[channel][PROMPT], sums[channel][PROMPT], previous_rate, rate,
            registers.fll_shift, registers.fll_limit)
        if registers.ch_fll >> channel & 1:
            record.staged = staged
            self.loop_stage.setdefault(ms + 2, {})[channel] = staged
        return record

    def add_fit(self, ms, registers):
        for channel in range(CHANNELS):
            counts = (ms in self.tracked and bool(registers.ch_locked >> channel & 1)
                      and self.paired(ms, channel))
            rate = self.captures[ms][channel][0].carrier_rate
            self.fit.take_ms(ms, channel, counts, rate, registers.pred_rate[channel])
        self.fit.end_ms(ms, self.temp_code(ms), registers.trim_gain, registers.fit_points,
                        registers.fit_hold)

    def process(self, samples, ms, tracking):
        registers = self.schedule.registers_at(ms)
        if registers.track:
            self.tracked.add(ms)
            sums, writes = self.track(samples, ms)
            loop = {channel: self.close_loop(ms, channel, sums, registers, tracking)
                    for channel in range(CHANNELS)}
            tracking[ms] = TrackRecord(ms=ms, sums=sums, writes=writes, loop=loop)
        # The slot is released after the last tracking load, or at once when
        # the millisecond completes with CONTROL.TRACK at 0.
        self.released[ms % 2] = True
        self.add_fit(ms, registers)

    # acquisition --------------------------------------------------

    def acquire(self, samples, complete):
        results, write_index = [], 0
        for config, schedule in self.schedule.searches:
            for q, d in enumerate(schedule):
                if d > complete:
                    raise ValueError("pass %d needs %d complete milliseconds" % (q, d))
                results.append(passes.acq_pass(samples, config, q, d, write_index % passes.SLOTS,
                                               self.num_lanes))
                write_index = (write_index + 1) % 16
        return results


def epoch_count(sample_count):
    return -(-sample_count // ring.SAMPLES_PER_MS)


def run(fe_codes, schedule=None, temps=None, num_lanes=8, sense=decim.RESET_SENSE):
    """Model the block over a stream of fe_data codes in sample order.

    `sense` is the FE_SENSE setting, one for all inputs or one an input."""
    fe_codes = np.asarray(fe_codes, dtype=np.uint8)
    return run_decimated(decim.decimate(fe_codes, sense), schedule, temps, num_lanes, fe_codes)


def run_decimated(samples, schedule=None, temps=None, num_lanes=8, fe_codes=()):
    """Model the block from decimated samples on, for long runs."""
    schedule = schedule or Schedule()
    temps = temps if temps is not None else (lambda epoch: fit.TEMP_OFFSET)
    complete = ring.complete_ms(len(samples))
    block = Block(schedule, temps, num_lanes)
    result = Result(num_lanes=num_lanes, fe_codes=fe_codes, decimated=samples,
                    complete_ms=complete, fit=block.fit)
    steps = epoch_count(len(samples))
    for epoch in range(steps + 1):
        if epoch < steps:
            result.epochs.append(block.epoch_step(epoch))
        if 1 <= epoch <= complete:
            block.process(samples, epoch - 1, result.tracking)
    result.acquisition = block.acquire(samples, complete)
    return result
