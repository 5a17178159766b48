"""Number formats and arithmetic of the datapath."""

MASK32 = (1 << 32) - 1


def wrap32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat12(value):
    return clamp(value, -2048, 2047)


def sat16(value):
    return clamp(value, -32768, 32767)


def sat32(value):
    return clamp(value, -(1 << 31), (1 << 31) - 1)


def rnd13(value):
    return (value + 4096) >> 13


# complex values are (I, Q) tuples of Python integers

def cmul(p, q):
    return (p[0] * q[0] - p[1] * q[1], p[0] * q[1] + p[1] * q[0])


def cmul_conj(p, q):
    """p * conj(q)"""
    return (p[0] * q[0] + p[1] * q[1], p[1] * q[0] - p[0] * q[1])


def csat12(value):
    return (sat12(value[0]), sat12(value[1]))


def mac32(taps, line):
    """Sum of taps[k] * line[k], accumulated in 32-bit registers that wrap."""
    acc_i = 0
    acc_q = 0
    for tap, sample in zip(taps, line):
        acc_i += tap[0] * sample[0] - tap[1] * sample[1]
        acc_q += tap[0] * sample[1] + tap[1] * sample[0]
    return (wrap32(acc_i), wrap32(acc_q))


def lms_step(tap, error, regressor, mu):
    """tap += (error * conj(regressor)) >> mu, then sat16"""
    delta = cmul_conj(error, regressor)
    return (sat16(tap[0] + (delta[0] >> mu)), sat16(tap[1] + (delta[1] >> mu)))


def lms_delta(error, regressor, mu):
    delta = cmul_conj(error, regressor)
    return (delta[0] >> mu, delta[1] >> mu)


def add_sat16(tap, delta):
    return (sat16(tap[0] + delta[0]), sat16(tap[1] + delta[1]))


# slicer

SLICER = {
    0: (11, 2048, -1024, 1),
    1: (10, 1024, -1536, 2),
    2: (9, 512, -1792, 3),
    3: (9, 512, -1792, 3),
}


def slice_axis(value, modulation):
    shift, step, offset, _ = SLICER[modulation]
    index = (value + 2048) >> shift
    return index, step * index + offset


def slicer(z, modulation):
    """Returns the decision level (I, Q) and the symbol bits."""
    bits = SLICER[modulation][3]
    index_i, level_i = slice_axis(z[0], modulation)
    index_q, level_q = slice_axis(z[1], modulation)
    return (level_i, level_q), index_i | (index_q << bits)


# training sequence

def lfsr_step(state):
    bit = ((state >> 6) ^ (state >> 5)) & 1
    return ((state << 1) & 0x7F) | bit, bit


def training_symbol(state):
    state, bit_i = lfsr_step(state)
    state, bit_q = lfsr_step(state)
    return (-1024 if bit_i else 1024, -1024 if bit_q else 1024), state


# field packing

def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_tap(tap):
    return to_unsigned(tap[0], 16) | (to_unsigned(tap[1], 16) << 16)


def unpack_tap(word):
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def pack_sample12(value):
    return to_unsigned(value[0], 12) | (to_unsigned(value[1], 12) << 12)


def unpack_sample12(word):
    return (to_signed(word, 12), to_signed(word >> 12, 12))
