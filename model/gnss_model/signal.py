# ------------------------------------------------------------------
# signal.py
# Synthetic C/A signal of each front end, quantized to fe_data
# ------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

from . import decim, gold, nco
from .ring import SAMPLES_PER_MS

SAMPLE_RATE = 16.368e6
INTERMEDIATE = SAMPLE_RATE / 4
CHIP_RATE = 1.023e6
L1 = 1575.42e6
CHIPS_PER_BIT = 20 * gold.CODE_LENGTH
CHUNK = 65536

# Decimated sample k is centred on input sample 8k + 0.5, the middle of its 14 taps.
FILTER_CENTRE = 0.5


@dataclass(frozen=True)
class Satellite:
    prn: int
    code_delay: float = 0.0
    doppler: float = 0.0
    cn0: float = 45.0
    carrier_phase: float = 0.0
    data: tuple = ()
    code_doppler: bool = True

    def chip_rate(self):
        if not self.code_doppler:
            return CHIP_RATE
        return CHIP_RATE * (1 + self.doppler / L1)

    def amplitude(self, sigma):
        return math.sqrt(10 ** (self.cn0 / 10) * 2 * sigma * sigma / SAMPLE_RATE)

    def code_position(self, time):
        """Received code position in chips; chip 0 starts at code_delay chips."""
        return self.chip_rate() * time - self.code_delay


def code_levels(prn):
    return 1.0 - 2.0 * np.array(gold.code(prn), dtype=np.float64)


def satellite_samples(satellite, first, count, sigma):
    time = (first + np.arange(count)) / SAMPLE_RATE
    position = satellite.code_position(time)
    chips = code_levels(satellite.prn)[np.floor(position).astype(np.int64) % gold.CODE_LENGTH]
    if satellite.data:
        bits = np.array(satellite.data, dtype=np.int64)
        index = np.floor(position / CHIPS_PER_BIT).astype(np.int64) % len(bits)
        chips = chips * (1 - 2 * bits[index])
    cycles = (INTERMEDIATE + satellite.doppler) * time + satellite.carrier_phase
    return satellite.amplitude(sigma) * chips * np.exp(2j * np.pi * cycles)


# ------------------------------------------------------------------
# Front ends
# ------------------------------------------------------------------
@dataclass(frozen=True)
class FrontEnd:
    """A front end that puts a carrier at L1 + d on if_sign fs/4 + doppler_sign d."""
    name: str
    if_sign: int
    doppler_sign: int
    sense: int

    def carrier_hz(self, doppler):
        return self.if_sign * INTERMEDIATE + self.doppler_sign * doppler

    def at_filter(self, sense):
        """Carrier of L1 + d at the filter, (quarters of fs mod 4, sign of d)."""
        quarter, sign = self.if_sign, self.doppler_sign
        if sense & decim.Q_PRE:
            quarter, sign = -quarter, -sign
        quarter -= 1
        if sense & decim.Q_POST:
            quarter, sign = -quarter, -sign
        return quarter % 4, sign


LOW_SIDE = FrontEnd("low-side injection", +1, +1, 0)
LOW_SIDE_CONJUGATE = FrontEnd("conjugate of the low-side front end", -1, -1, 1)
HIGH_SIDE_Q_INVERTED = FrontEnd("high-side injection, Q of the other sign", +1, -1, 2)
HIGH_SIDE_QUADRATURE = FrontEnd("high-side injection, quadrature mixer exp(-j w t)", -1, +1, 3)

FRONT_ENDS = (LOW_SIDE, LOW_SIDE_CONJUGATE, HIGH_SIDE_Q_INVERTED, HIGH_SIDE_QUADRATURE)

# the front end of release 1.2, which FE_SENSE serves at its reset value
DEFAULT_FRONT_END = LOW_SIDE_CONJUGATE


def front_end_samples(samples, first, front_end):
    """Low-side samples (carrier at +fs/4 + d) as another front end delivers them."""
    # The conjugate mirrors the spectrum, which negates the Doppler shift;
    # (-1)^n moves it by fs/2, which turns -fs/4 into +fs/4.
    if front_end.doppler_sign < 0:
        samples = np.conj(samples)
    if front_end.if_sign != front_end.doppler_sign:
        samples = samples * (1 - 2 * ((first + np.arange(len(samples))) & 1))
    return samples


def complex_samples(satellites, first, count, rng, sigma=1.0):
    noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    total = sigma * noise
    for satellite in satellites:
        total = total + satellite_samples(satellite, first, count, sigma)
    return total


def quantize(samples, threshold):
    """2-bit sign-magnitude I and Q as fe_data codes."""
    def component(values):
        sign = (values < 0).astype(np.uint8)
        magnitude = (np.abs(values) >= threshold).astype(np.uint8)
        return sign << 1 | magnitude
    return (component(samples.real) << 2 | component(samples.imag)).astype(np.uint8)


def generate(satellites, count, seed, threshold=1.0, sigma=1.0, front_end=DEFAULT_FRONT_END):
    """fe_data codes of `count` input samples, threshold in noise sigmas."""
    return generate_pieces([(count, satellites, front_end)], seed, threshold, sigma)


def generate_ms(satellites, milliseconds, seed, threshold=1.0, front_end=DEFAULT_FRONT_END):
    return generate(satellites, milliseconds * SAMPLES_PER_MS * 8, seed, threshold,
                    front_end=front_end)


def generate_pieces(pieces, seed, threshold=1.0, sigma=1.0):
    """fe_data codes of consecutive pieces (count, satellites, front end).

    One generator draws the noise of all pieces in turn, and every satellite
    keeps the time base of input sample 0."""
    rng = np.random.default_rng(seed)
    total = sum(count for count, _, _ in pieces)
    codes = np.empty(total, dtype=np.uint8)
    start = 0
    for count, satellites, front_end in pieces:
        for first in range(start, start + count, CHUNK):
            size = min(CHUNK, start + count - first)
            samples = complex_samples(satellites, first, size, rng, sigma)
            samples = front_end_samples(samples, first, front_end)
            codes[first:first + size] = quantize(samples, threshold * sigma)
        start += count
    return codes


# ------------------------------------------------------------------
# Expected replica and acquisition cell
# ------------------------------------------------------------------

def decimated_time(index):
    return (8 * index + FILTER_CENTRE) / SAMPLE_RATE


def replica_state(satellite, first_sample, prompt=4):
    """Channel start state that puts the signal on the prompt tap at first_sample."""
    position = round(satellite.code_position(decimated_time(first_sample + prompt)) * (1 << 32))
    code_rate = round(satellite.chip_rate() / nco.DECIMATED_RATE_HZ * (1 << 32))
    # The sine and cosine table sits in the middle of each octant.
    cycles = satellite.doppler * decimated_time(first_sample) + satellite.carrier_phase - 1 / 16
    return nco.NcoState(
        carrier_phase=round((cycles % 1.0) * (1 << 32)) & 0xFFFFFFFF,
        carrier_rate=nco.rate_from_hz(satellite.doppler),
        code_phase=position & 0xFFFFFFFF,
        code_rate=code_rate,
        gold=gold.advance(gold.start_state(satellite.prn), (position >> 32) % gold.CODE_LENGTH),
    )


def code_delay_half_chips(satellite, sample):
    """Fractional off + tap, modulo 2046, at which a pass starting at `sample` peaks."""
    position = satellite.code_position(decimated_time(sample))
    # A tap's replica changes chip half-way between samples, so it peaks half a
    # sample after the delay of the chip edges at the sample instants.
    return (sample - 2 * position + 0.5) % (2 * gold.CODE_LENGTH)


def best_delay(satellite, sample):
    return round(code_delay_half_chips(satellite, sample)) % (2 * gold.CODE_LENGTH)


def best_lane(satellite, config, lanes):
    rates = [nco.hz_from_rate(config.carrier_base + lane * config.carrier_step)
             for lane in range(lanes)]
    return min(range(lanes), key=lambda lane: abs(rates[lane] - satellite.doppler))
