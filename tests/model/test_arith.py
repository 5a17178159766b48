import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.arith import (cmul, cmul_conj, lfsr_step, mac32, pack_sample12, pack_tap, rnd13, sat12,
                         sat16, sat32, slicer, training_symbol, unpack_sample12, unpack_tap,
                         wrap32)


def test_rnd13_rounds_half_up():
    assert rnd13(4095) == 0
    assert rnd13(4096) == 1
    assert rnd13(12287) == 1
    assert rnd13(12288) == 2
    assert rnd13(-4096) == 0
    assert rnd13(-4097) == -1
    assert rnd13(8192 * 2047) == 2047
    assert rnd13(-(1 << 32)) == -(1 << 19)


def test_saturation():
    assert sat12(2048) == 2047
    assert sat12(-2049) == -2048
    assert sat12(-2048) == -2048
    assert sat16(40000) == 32767
    assert sat16(-32769) == -32768
    assert sat32(1 << 31) == (1 << 31) - 1
    assert sat32(-(1 << 31) - 5) == -(1 << 31)


def test_wrap32():
    assert wrap32((1 << 31)) == -(1 << 31)
    assert wrap32((1 << 32) + 5) == 5
    assert wrap32(-1) == -1


def test_complex_products():
    assert cmul((3, 4), (5, -2)) == (3 * 5 + 4 * 2, 3 * -2 + 4 * 5)
    # (3 + 4j) * (5 + 2j)
    assert cmul_conj((3, 4), (5, -2)) == (7, 26)


def test_mac32_largest_sum():
    # twelve products of at most 2^27 stay inside 32 bits
    taps = [(-32768, -32768)] * 12
    line = [(-2048, 2048)] * 12
    assert mac32(taps, line) == (12 << 27, 0)
    assert mac32([(1, 0)], [(5, -7)]) == (5, -7)


def test_slicer_thresholds():
    # QPSK: negative half to -1024, zero and up to +1024
    assert slicer((-1, 0), 0) == ((-1024, 1024), 0b10)
    assert slicer((0, -1), 0) == ((1024, -1024), 0b01)
    assert slicer((-2048, 2047), 0) == ((-1024, 1024), 0b10)
    # 16-QAM thresholds at -1024, 0, 1024
    assert slicer((-1025, -1024), 1) == ((-1536, -512), 0b0100)
    assert slicer((-1, 1023), 1) == ((-512, 512), 0b1001)
    assert slicer((1024, 2047), 1) == ((1536, 1536), 0b1111)
    # 64-QAM thresholds every 512
    assert slicer((-2048, -1537), 2) == ((-1792, -1792), 0)
    assert slicer((-1536, 2047), 2) == ((-1280, 1792), 1 | (7 << 3))
    assert slicer((511, 512), 3) == ((256, 768), 4 | (5 << 3))


def test_lfsr_sequence():
    state = 0x7F
    bits = []
    for _ in range(14):
        state, bit = lfsr_step(state)
        bits.append(bit)
    # s = {s[5:0], s[6]^s[5]} from all ones shifts in zeros first
    assert bits[:6] == [0, 0, 0, 0, 0, 0]
    assert bits[6] == 1
    assert state == int("".join(str(b) for b in bits[-7:]), 2)
    period = 1
    state = lfsr_step(0x7F)[0]
    while state != 0x7F:
        state = lfsr_step(state)[0]
        period += 1
    assert period == 127


def test_training_symbol_two_steps():
    symbol, state = training_symbol(0x7F)
    assert symbol == (1024, 1024)
    assert state == 0x7C
    symbol, state = training_symbol(0x01)
    # 0x01 -> 0x02 (bit 0), 0x02 -> 0x04 (bit 0)
    assert symbol == (1024, 1024) and state == 0x04
    symbol, state = training_symbol(0x60)
    # 0x60 -> 0x40 (bit 0), 0x40 -> 0x01 (bit 1)
    assert symbol == (1024, -1024) and state == 0x01


def test_word_packing():
    assert pack_tap((-1, 8192)) == 0x2000FFFF
    assert unpack_tap(0x2000FFFF) == (-1, 8192)
    assert pack_sample12((-2048, 2047)) == 0x7FF800
    assert unpack_sample12(0x7FF800) == (-2048, 2047)
