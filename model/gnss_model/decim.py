# ------------------------------------------------------------------
# decim.py
# Front end: sense, decode, fs/4 mixer, FIR and decimation
# ------------------------------------------------------------------

import numpy as np

TAPS = (1, 2, 3, 5, 6, 7, 8, 8, 7, 6, 5, 3, 2, 1)
FACTOR = 8
PHASE = 7
OUTPUT_MIN = -8
OUTPUT_MAX = 7

# component code (sign, magnitude) to value
COMPONENT = (1, 3, -1, -3)

# FE_SENSE bits and reset value
Q_PRE = 0b01
Q_POST = 0b10
RESET_SENSE = Q_PRE

# n mod 4 to ((I coefficient, Q coefficient) of mixed I, same of mixed Q)
MIXER = (
    ((1, 0), (0, 1)),
    ((0, 1), (-1, 0)),
    ((-1, 0), (0, -1)),
    ((0, -1), (1, 0)),
)


def decode(code):
    code = int(code)
    return COMPONENT[(code >> 2) & 3], COMPONENT[code & 3]


def mix(index, i, q):
    (ii, iq), (qi, qq) = MIXER[index % 4]
    return ii * i + iq * q, qi * i + qq * q


def sense_mix(index, code, sense=RESET_SENSE):
    """Mixed (I, Q) at the filter of input `index` under an FE_SENSE setting."""
    i, q = decode(code)
    if sense & Q_PRE:
        q = -q
    mixed_i, mixed_q = mix(index, i, q)
    if sense & Q_POST:
        mixed_q = -mixed_q
    return mixed_i, mixed_q


def scale(total):
    magnitude = (abs(total) + 8) // 16
    value = magnitude if total >= 0 else -magnitude
    return min(max(value, OUTPUT_MIN), OUTPUT_MAX)


def pack_sample(i, q):
    return ((i & 0xF) << 4) | (q & 0xF)


def unpack_sample(byte):
    byte = int(byte)
    i = (byte >> 4) & 0xF
    q = byte & 0xF
    return i - 16 if i > 7 else i, q - 16 if q > 7 else q


class FrontEnd:
    """Sample-by-sample front end, one call per accepted input.

    `sense` is the FE_SENSE setting of the next input and may be changed
    between calls."""

    def __init__(self, sense=RESET_SENSE):
        self.index = 0
        self.sense = sense
        self.history = [(0, 0)] * len(TAPS)

    def push(self, code):
        mixed = sense_mix(self.index, code, self.sense)
        self.history = [mixed] + self.history[:-1]
        accepted = self.index
        self.index += 1
        if accepted % FACTOR != PHASE:
            return None
        total_i = sum(h * m[0] for h, m in zip(TAPS, self.history))
        total_q = sum(h * m[1] for h, m in zip(TAPS, self.history))
        return pack_sample(scale(total_i), scale(total_q))


def sense_array(sense, count):
    """FE_SENSE of each input: one setting for all, or one a sample."""
    sense = np.asarray(sense, dtype=np.int64)
    if sense.ndim == 0:
        return np.full(count, int(sense), dtype=np.int64)
    if len(sense) != count:
        raise ValueError("%d settings for %d inputs" % (len(sense), count))
    return sense


def mixed_components(codes, sense=RESET_SENSE):
    codes = np.asarray(codes, dtype=np.int64)
    sense = sense_array(sense, len(codes))
    table = np.array(COMPONENT, dtype=np.int64)
    i = table[(codes >> 2) & 3]
    q = table[codes & 3]
    q = np.where(sense & Q_PRE, -q, q)
    phase = np.arange(len(codes)) % 4
    mixed_i = np.select([phase == 0, phase == 1, phase == 2], [i, q, -i], -q)
    mixed_q = np.select([phase == 0, phase == 1, phase == 2], [q, -i, -q], i)
    mixed_q = np.where(sense & Q_POST, -mixed_q, mixed_q)
    return mixed_i, mixed_q


def filter_sums(mixed):
    count = len(mixed) // FACTOR
    padded = np.concatenate([np.zeros(len(TAPS), dtype=np.int64), mixed])
    ends = np.arange(count) * FACTOR + PHASE + len(TAPS)
    totals = np.zeros(count, dtype=np.int64)
    for offset, tap in enumerate(TAPS):
        totals += tap * padded[ends - offset]
    return totals


def scale_array(totals):
    magnitude = (np.abs(totals) + 8) // 16
    return np.clip(np.sign(totals) * magnitude, OUTPUT_MIN, OUTPUT_MAX)


def decimate_components(codes, sense=RESET_SENSE):
    mixed_i, mixed_q = mixed_components(codes, sense)
    return scale_array(filter_sums(mixed_i)), scale_array(filter_sums(mixed_q))


def decimate(codes, sense=RESET_SENSE):
    """Decimated samples {I[3:0], Q[3:0]} of a stream of fe_data codes.

    `sense` is one FE_SENSE setting for the whole stream or an array of
    the setting of each input."""
    i, q = decimate_components(codes, sense)
    return (((i & 0xF) << 4) | (q & 0xF)).astype(np.uint8)
