import math
import os
import random
import sys
from fractions import Fraction

import numpy
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dlc_model as model  # noqa: E402
import gen_cases  # noqa: E402
from dlc_model import (Event, band_map, bitrev, cmul, conv_round, expand, ifft,  # noqa: E402
                       rotate, rotation_index, twiddle, wrap16)

SIZES = range(7, 12)
MULTIPLIERS = range(2, 6)


# ERROR BOUND
#
# One rounding of a complex value to integers moves it by at most sqrt(2)/2.
# A table entry differs from 16384 exp(j a) by at most sqrt(2)/2 units of
# 2^-14, so a product with W(e) is off by at most that times |x|, plus its
# rounding. Multiples of 512 are exact. Starting from integer inputs of
# magnitude at most `amplitude`, the walk below bounds the distance of each
# output from the exact scaled inverse DFT of those inputs.

ROUNDING = math.sqrt(2) / 2
TABLE_ERROR = math.sqrt(2) / 2 / 16384


def transform_error_bound(n, scaling, twiddle_multipliers, amplitude):
    error = 0.0
    start = 0
    for group_size in model.GROUPS[twiddle_multipliers]:
        active = min(group_size, n - start)
        if start > 0 and active > 0:
            error = error * (1 + TABLE_ERROR) + amplitude * TABLE_ERROR + ROUNDING
        for t in range(1, group_size + 1):
            stage = start + t
            if stage > n:
                break
            bottom = error
            if t >= 3:
                bottom = error * (1 + TABLE_ERROR) + amplitude * TABLE_ERROR + ROUNDING
            error += bottom
            amplitude *= 2
            if (scaling >> (stage - 1)) & 1:
                error = error / 2 + ROUNDING
                amplitude /= 2
        start += group_size
    return error


def reference_transform(bins, n, scaling):
    size = 1 << n
    scaled = bin(scaling & (size - 1)).count("1")
    values = numpy.array([complex(i, q) for i, q in bins])
    return numpy.fft.ifft(values) * size / 2 ** scaled


def transform_mismatches(result, reference, bound):
    values = numpy.array([complex(i, q) for i, q in result])
    errors = numpy.abs(values - reference)
    return [int(index) for index in numpy.nonzero(errors > bound)[0]]


def run_transform(bins, n, scaling, twiddle_multipliers):
    stream = [bins[bitrev(i, n)] for i in range(1 << n)]
    return ifft(stream, n, scaling, twiddle_multipliers)


# ROUNDING AND WRAP

def test_conv_round_ties_to_even():
    cases = {(3, 1): 2, (1, 1): 0, (-1, 1): 0, (-3, 1): -2, (5, 1): 2, (-5, 1): -2,
             (7, 2): 2, (6, 2): 2, (10, 2): 2, (-6, 2): -2, (-10, 2): -2, (9, 0): 9}
    for (x, f), expected in cases.items():
        assert conv_round(x, f) == expected, (x, f)


def test_conv_round_against_fractions():
    rng = random.Random(5)
    for _ in range(5000):
        f = rng.randint(1, 16)
        x = rng.randint(-(1 << 30), 1 << 30)
        exact = Fraction(x, 1 << f)
        assert conv_round(x, f) == round(exact), (x, f)


def test_wrap16():
    assert wrap16(32767) == 32767
    assert wrap16(32768) == -32768
    assert wrap16(-32769) == 32767
    assert wrap16(65536 + 5) == 5
    assert wrap16(-1) == -1


# TWIDDLE TABLE

def test_twiddle_exact_values():
    assert twiddle(0) == (16384, 0)
    assert twiddle(256) == (11585, 11585)
    assert twiddle(512) == (0, 16384)
    assert twiddle(1024) == (-16384, 0)
    assert twiddle(1536) == (0, -16384)


def test_twiddle_symmetry():
    for e in range(2048):
        c, s = twiddle(e)
        assert twiddle((e + 512) % 2048) == (-s, c)
        assert twiddle((2048 - e) % 2048) == (c, -s)
        if e <= 512:
            assert twiddle(512 - e) == (s, c)
        assert abs(math.hypot(c, s) - 16384) <= 1


def test_twiddle_table_has_no_near_ties():
    # The half-away rounding is only well defined if no entry is close to a tie.
    for e in range(257):
        for value in (16384 * math.cos(2 * math.pi * e / 2048),
                      16384 * math.sin(2 * math.pi * e / 2048)):
            assert abs(abs(value) % 1 - 0.5) > 1e-6


def test_twiddle_against_cosine():
    for e in range(2048):
        c, s = twiddle(e)
        assert abs(c - 16384 * math.cos(2 * math.pi * e / 2048)) <= 0.5 + 1e-9
        assert abs(s - 16384 * math.sin(2 * math.pi * e / 2048)) <= 0.5 + 1e-9


def test_cmul_exact_quarter_turns():
    rng = random.Random(2)
    for _ in range(500):
        x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        assert cmul(x, 0) == x
        assert cmul(x, 512) == (wrap16(-x[1]), x[0])
        assert cmul(x, 1024) == (wrap16(-x[0]), wrap16(-x[1]))
        assert cmul(x, 1536) == (x[1], wrap16(-x[0]))


def test_cmul_rounds_once():
    assert cmul((3, 0), 256) == (conv_round(3 * 11585, 14), conv_round(3 * 11585, 14))
    assert cmul((-1000, 77), 300) == (
        wrap16(conv_round(-1000 * twiddle(300)[0] - 77 * twiddle(300)[1], 14)),
        wrap16(conv_round(-1000 * twiddle(300)[1] + 77 * twiddle(300)[0], 14)))


# EXPANSION, BAND MAPPING AND ROTATION

def test_expand_corners():
    assert expand(-256, 6) == -16384
    assert expand(255, 6) == 16320
    assert expand(-1, 0) == -1
    assert expand(-1, 3) == -8
    for exponent in range(6, 16):
        assert expand(-256, exponent) == -16384
        assert expand(17, exponent) == 17 * 64
    with pytest.raises(ValueError):
        expand(256, 0)


def test_band_map_edges():
    n, nprb, k0 = 11, 106, 1412
    assert band_map(k0, n, nprb, k0, 0) == (0, 0)
    assert band_map(k0 - 1, n, nprb, k0, 0) is None
    last = (k0 + 12 * nprb - 1) % 2048
    assert band_map(last, n, nprb, k0, 0) == (nprb - 1, 11)
    assert band_map((last + 1) % 2048, n, nprb, k0, 0) is None
    assert band_map(0, n, nprb, k0, 0) == divmod(2048 - k0, 12)


def test_band_map_dc_gap():
    n, nprb, k0 = 7, 10, 68
    dc = (k0 + 6 * nprb) % 128
    assert dc == 0
    assert band_map(dc, n, nprb, k0, 1) is None
    assert band_map(dc - 1 + 128, n, nprb, k0, 1) == (4, 11)
    assert band_map(dc + 1, n, nprb, k0, 1) == (5, 0)
    assert band_map((k0 + 12 * nprb) % 128, n, nprb, k0, 1) == (nprb - 1, 11)
    assert band_map((k0 + 12 * nprb + 1) % 128, n, nprb, k0, 1) is None
    mapped = [band_map(k, n, nprb, k0, 1) for k in range(128)]
    assert sum(place is not None for place in mapped) == 12 * nprb


def test_band_map_empty_and_full():
    assert all(band_map(k, 8, 0, 5, 0) is None for k in range(256))
    assert all(band_map(k, 7, 0, 5, 1) is None for k in range(128))
    places = {band_map(k, 11, 128, 0, 0) for k in range(2048)}
    assert None in places and len(places) == 12 * 128 + 1


def test_band_map_takes_log2_size():
    with pytest.raises(ValueError):
        band_map(0, 2048, 106, 1412, 0)


def test_rotation_index():
    assert rotation_index(5, 11, 0, 0x1234) == 0x1234 >> 5
    assert rotation_index(1, 11, 144, 0) == 2048 - 144
    assert rotation_index(3, 7, 9, 0) == (-(27 % 128) * 16) % 2048
    assert rotation_index(100, 7, 9, 0xFFFF) == (2047 - (900 % 128) * 16) % 2048
    assert rotate((1000, 0), 0, 11, 144, 16384) == cmul((1000, 0), 512)


def test_ramp_moves_the_output_start():
    n, prefix = 8, 18
    size = 1 << n
    rng = random.Random(9)
    bins = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(size)]
    plain = reference_transform(bins, n, 0xFF)
    rotated = [rotate(x, k, n, prefix, 0) for k, x in enumerate(bins)]
    result = run_transform(rotated, n, 0xFF, 3)
    shifted = numpy.roll(plain, prefix)
    bound = transform_error_bound(n, 0xFF, 3, 2000 * math.sqrt(2)) + 1
    assert transform_mismatches(result, shifted, bound) == []


# TRANSFORM AGAINST NUMPY

@pytest.mark.parametrize("twiddle_multipliers", MULTIPLIERS)
@pytest.mark.parametrize("n", SIZES)
def test_ifft_full_scale(n, twiddle_multipliers):
    rng = random.Random(1000 * n + twiddle_multipliers)
    size = 1 << n
    bins = [(rng.randint(-23000, 23000), rng.randint(-23000, 23000)) for _ in range(size)]
    result = run_transform(bins, n, 0x7FF, twiddle_multipliers)
    bound = transform_error_bound(n, 0x7FF, twiddle_multipliers, 23000 * math.sqrt(2))
    assert transform_mismatches(result, reference_transform(bins, n, 0x7FF), bound) == []


@pytest.mark.parametrize("twiddle_multipliers", MULTIPLIERS)
@pytest.mark.parametrize("n", SIZES)
def test_ifft_partly_scaled(n, twiddle_multipliers):
    rng = random.Random(2000 * n + twiddle_multipliers)
    size = 1 << n
    scaling = 0x7FF & ~0b1000100101
    unscaled = bin(~scaling & (size - 1)).count("1")
    limit = int(32000 / math.sqrt(2) / 2 ** unscaled)
    bins = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(size)]
    result = run_transform(bins, n, scaling, twiddle_multipliers)
    bound = transform_error_bound(n, scaling, twiddle_multipliers, limit * math.sqrt(2))
    assert transform_mismatches(result, reference_transform(bins, n, scaling), bound) == []


@pytest.mark.parametrize("twiddle_multipliers", MULTIPLIERS)
def test_ifft_single_bins(twiddle_multipliers):
    n = 9
    size = 1 << n
    for k in (0, 1, 7, 255, 256, 511):
        bins = [(0, 0)] * size
        bins[k] = (16384, -8192)
        result = run_transform(bins, n, 0x1FF, twiddle_multipliers)
        bound = transform_error_bound(n, 0x1FF, twiddle_multipliers, 16384 * math.sqrt(2))
        assert transform_mismatches(result, reference_transform(bins, n, 0x1FF), bound) == []


def test_group_settings_differ_in_rounding_only():
    rng = random.Random(4)
    bins = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(2048)]
    results = [run_transform(bins, 11, 0x7FF, multipliers) for multipliers in MULTIPLIERS]
    assert len({tuple(result) for result in results}) > 1
    for result in results[1:]:
        assert max(abs(a - b) for x, y in zip(result, results[0]) for a, b in zip(x, y)) <= 16


def test_wrong_transform_is_caught():
    n = 8
    rng = random.Random(6)
    bins = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(1 << n)]
    reference = reference_transform(bins, n, 0xFF)
    bound = transform_error_bound(n, 0xFF, 3, 9000 * math.sqrt(2))
    result = run_transform(bins, n, 0xFF, 3)
    assert transform_mismatches(result, reference, bound) == []

    wrong = list(result)
    wrong[37] = (wrong[37][0] + int(bound) + 1, wrong[37][1])
    assert transform_mismatches(wrong, reference, bound) == [37]

    # a transform with the wrong exponent sign
    conjugated = [(i, -q) for i, q in bins]
    forward = [(i, -q) for i, q in run_transform(conjugated, n, 0xFF, 3)]
    assert len(transform_mismatches(forward, reference, bound)) > 200


# SECTION FORMAT

def test_prb_bits_are_msb_first():
    mantissas = [-1] + [0] * 22 + [1]
    raw = model.encode_prb(9, mantissas, 0xA)
    assert len(raw) == 28
    assert raw[0] == 0xA9
    assert raw[1] == 0xFF and raw[2] == 0x80
    assert raw[27] == 0x01
    assert model.decode_prb(raw) == (9, tuple(mantissas))


def test_event_round_trip():
    events = [
        Event(12, model.BEAT, data=(1 << 127) | 5, keep=0x0FFF, user=1, last=1),
        Event(3, model.STROBE, number=0xAB),
        Event(5, model.STROBE, number=0x12, long_prefix=1),
        Event(40, model.WRITE, address=0x01C, value=6000),
        Event(41, model.READ_AT_LEAST, address=0x050, value=1),
        Event(99, model.CORE_RESET, length=200),
    ]
    for event in events:
        text = event.encode()
        assert len(text) == 48
        again = Event.decode(text)
        assert again.encode() == text
    assert events[1].encode() == "%08x02" % 3 + "0" * 36 + "ab"
    assert events[2].encode() == "%08x02" % 5 + "0" * 35 + "112"


# BLOCK

def build_events(case):
    return sorted(case.events, key=lambda event: event.cycle)


def read_values(case):
    events = build_events(case)
    result = model.run(events)
    assert result.hazards == []
    values = {model.NAME[events[index].address]: value for index, value in result.reads.items()}
    return result, values


def small_case(name):
    case = gen_cases.Case(name)
    case.configure(0, {"RELEASE": 6000, "SIZE": 7, "PREFIX": 0, "SCALING": 0x7F,
                       "BAND0": model.band_value(10, 0), "BAND1": model.band_value(10, 0)})
    return case


def test_single_prb_symbol_against_numpy():
    n, prefix, nprb, k0 = 8, 18, 20, 136
    case = gen_cases.Case("test single")
    case.configure(0, {"RELEASE": 6000, "SIZE": n, "PREFIX": prefix, "SCALING": 0xFF,
                       "BAND0": model.band_value(nprb, k0), "BAND1": model.band_value(nprb, k0, 1)})
    case.strobe(1000, 7)
    prb = case.word(max_exponent=6)
    case.section(1700, 7, 0, 4, [prb])
    case.strobe(8000, 8)
    result = model.run(build_events(case))
    assert result.hazards == []
    samples = result.expect
    size = 1 << n
    assert len(samples) == 2 * (size + prefix)
    assert samples[0] >> 32 & 3 == 0b10
    assert all(sample >> 32 & 3 == index % 2 for index, sample in enumerate(samples[1:], 1))

    def value(word):
        return complex(model.wrap16(word >> 16 & 0xFFFF), model.wrap16(word & 0xFFFF))

    axc0 = [value(word) for word in samples[0::2]]
    axc1 = [value(word) for word in samples[1::2]]
    assert axc0[size:] == axc0[:prefix]
    assert all(sample == 0 for sample in axc1)

    exponent, mantissas = prb
    bins = [0j] * size
    for element in range(12):
        k = (k0 + 4 * 12 + element) % size
        bins[k] = complex(mantissas[2 * element] << exponent, mantissas[2 * element + 1] << exponent)
    reference = numpy.roll(numpy.fft.ifft(bins), prefix)
    errors = numpy.abs(numpy.array(axc0[:size]) - reference)
    assert errors.max() <= transform_error_bound(n, 0xFF, 3, 16384 * math.sqrt(2)) + 1


def classify_counts(offsets):
    case = small_case("test classify")
    case.strobe(1000, 50)
    cycle = 1700
    for offset in offsets:
        cycle = case.section(cycle, 50 + offset, 0, 0, [case.word()]) + 3
    case.strobe(8000, 51)
    case.read(9000, "LATE")
    case.read(9040, "AHEAD")
    return read_values(case)[1]


def test_classification_boundaries():
    assert classify_counts([-1, -127]) == {"LATE": 2, "AHEAD": 0}
    assert classify_counts([2, 128]) == {"LATE": 0, "AHEAD": 2}
    assert classify_counts([0, 1, -128]) == {"LATE": 0, "AHEAD": 1}


def test_no_filling_symbol_before_first_strobe():
    case = small_case("test first strobe")
    case.section(500, 50, 0, 0, [case.word(), case.word()])
    case.strobe(1000, 50)
    case.read(2000, "AHEAD")
    case.read(2040, "SKIPS")
    assert read_values(case)[1] == {"AHEAD": 2, "SKIPS": 0}


def test_later_arrival_wins_and_skip_drops_staged():
    case = small_case("test order")
    first, second, third = case.word(), case.word(), case.word()
    case.strobe(1000, 10)
    case.section(1700, 11, 0, 2, [first])
    case.strobe(8000, 11)
    case.section(8700, 11, 0, 2, [second])
    case.section(8800, 12, 0, 3, [third])
    case.section(8900, 11, 1, 0, [first, third], length=40)
    case.strobe(15000, 13)
    case.read(16000, "LATE")
    case.read(16040, "SKIPS")
    result, values = read_values(case)
    assert values == {"LATE": 1, "SKIPS": 1}
    grid = result.closed[-1].grid
    assert grid == {(0, 2): second, (1, 0): first}


def strobe_burst_case(name, section_in_burst=False):
    case = small_case(name)
    case.strobe(1000, 10)
    case.section(1700, 10, 0, 2, [case.word()])
    for index, cycle in enumerate([8000, 8300, 8600, 8900, 9200]):
        case.strobe(cycle, 11 + index)
        if section_in_burst and index == 1:
            case.section(cycle + 100, 12, 0, 0, [case.word()])
    case.strobe(21000, 16)
    return case


def test_strobe_burst_without_beats_is_allowed():
    result = model.run(build_events(strobe_burst_case("test burst")))
    assert result.hazards == []


def test_beat_in_a_strobe_burst_is_a_hazard():
    result = model.run(build_events(strobe_burst_case("test burst beat", section_in_burst=True)))
    assert any("grid opening" in hazard for hazard in result.hazards)


def test_fifth_read_waits_for_a_transform_entry():
    result = model.run(build_events(strobe_burst_case("test burst reads")))
    starts = [symbol.read_start for symbol in result.closed]
    assert starts[:4] == [8000, 8300, 8600, 8900]
    assert starts[4] == 8000 + model.TRANSFORM_CYCLES
    assert starts[5] == 21000
    assert result.closed[4].read_end == starts[4] + 256


def test_early_release_counts_from_the_read_start():
    case = strobe_burst_case("test burst release")
    case.configure(9500, {"RELEASE": 20000})
    result = model.run(build_events(case))
    cycles = gen_cases.release_cycles(case, result)
    assert gen_cases.early_releases(result, cycles) == {0, 1, 2, 3, 4}
    assert cycles[5] == 9200 + 20000


def test_core_reset_clears_ordering_and_loads_bank():
    case = small_case("test reset")
    case.configure(100, {"PHASE_STEP0": 0x4000})
    case.strobe(1000, 10)
    case.section(1700, 11, 0, 2, [case.word()])
    case.core_reset(3000, 100)
    case.configure(3010, {"PREFIX": 9})
    case.strobe(4000, 11)
    case.section(4700, 11, 0, 1, [case.word()])
    case.strobe(11000, 12)
    case.strobe(18000, 13)
    case.read(30000, "SYMBOLS")
    result, values = read_values(case)
    assert values == {"SYMBOLS": 2}
    assert result.expect[0] == model.RESET_MARK << 36
    first, second = result.closed[-2:]
    assert set(first.grid) == {(0, 1)}
    assert first.control.prefix == 9
    assert first.control.phases == (0, 0) and second.control.phases == (0x4000, 0)


# LONG PREFIX

def test_register_reset_values_and_widths():
    block = model.Block()
    assert block.read(model.ADDRESS["ID"], 0, False) == 0x444C4303
    assert block.read(model.ADDRESS["RELEASE"], 0, False) == 67456
    assert block.read(model.ADDRESS["PREFIX_LONG"], 0, False) == 176
    block.write(model.ADDRESS["RELEASE"], 0xFFFFFFFF)
    block.write(model.ADDRESS["PREFIX_LONG"], 0xFFFFFFFF)
    assert block.read(model.ADDRESS["RELEASE"], 0, False) == 0x3FFFF
    assert block.read(model.ADDRESS["PREFIX_LONG"], 0, False) == 0x1FF
    block.axil_reset()
    assert block.read(model.ADDRESS["PREFIX_LONG"], 0, False) == 176


def test_phase_long_registers():
    assert (model.ADDRESS["PHASE_LONG0"], model.ADDRESS["PHASE_LONG1"]) == (0x034, 0x038)
    block = model.Block()
    for name in ("PHASE_LONG0", "PHASE_LONG1"):
        assert block.read(model.ADDRESS[name], 0, False) == 0
        block.write(model.ADDRESS[name], 0xFFFFFFFF)
        assert block.read(model.ADDRESS[name], 0, False) == 0xFFFF
    assert block.read(0x03C, 0, False) == 0
    block.axil_reset()
    assert block.read(model.ADDRESS["PHASE_LONG1"], 0, False) == 0


def test_long_prefix_follows_the_opening_strobe():
    case = small_case("test long prefix")
    case.configure(100, {"PREFIX": 9, "PREFIX_LONG": 17})
    case.strobe(1000, 10, long_prefix=True)
    case.strobe(8000, 11)
    case.strobe(15000, 12, long_prefix=True)
    case.strobe(22000, 13)
    result, _ = read_values(case)
    assert [closed.control.prefix for closed in result.closed] == [17, 9, 17]
    assert [closed.opened for closed in result.closed] == [1000, 8000, 15000]
    assert len(result.expect) == 2 * (128 + 17) + 2 * (128 + 9) + 2 * (128 + 17)


def test_commit_at_the_close_loads_prefix_long():
    case = small_case("test long commit")
    case.strobe(1000, 10, long_prefix=True)
    case.configure(3000, {"PREFIX_LONG": 33})
    case.strobe(8000, 11, long_prefix=True)
    case.configure(10000, {"PREFIX_LONG": 44}, commit=False)
    case.strobe(15000, 12)
    result, _ = read_values(case)
    assert [closed.control.prefix for closed in result.closed] == [33, 33]


def test_lost_strobe_keeps_the_opening_flag_and_release():
    case = small_case("test lost long strobe")
    case.configure(100, {"PREFIX_LONG": 5, "RELEASE": 13000})
    case.strobe(1000, 10, long_prefix=True)
    case.strobe(15000, 12)
    case.strobe(22000, 13, long_prefix=True)
    case.strobe(29000, 14)
    result, _ = read_values(case)
    assert [closed.control.prefix for closed in result.closed] == [5, 0, 5]

    # the grid open across the lost strobe is released at its close and lost
    cycles = gen_cases.release_cycles(case, result)
    assert cycles == [15000, 28000, 35000]
    assert gen_cases.early_releases(result, cycles) == {0}


def test_prefix_long_out_of_range():
    case = small_case("test long range")
    case.configure(100, {"PREFIX_LONG": 128})
    case.strobe(1000, 10, long_prefix=True)
    case.strobe(8000, 11)
    with pytest.raises(model.UnspecifiedStimulus):
        model.run(build_events(case))


# PHASE BY SYMBOL NUMBER

def closed_phases(case):
    result = model.run(build_events(case))
    assert result.hazards == []
    return [closed.control.phases for closed in result.closed]


def test_advance_phase_by_number():
    assert model.advance_phase(0x1000, 0x4000, 12, 10) == 0x9000
    assert model.advance_phase(0x1000, 0x4000, 11, 10) == 0x5000
    assert model.advance_phase(0x0100, 0x0010, 1, 254) == 0x0130
    assert model.advance_phase(0xFFFF, 0xFFFF, 10, 10) == 0xFFFF
    assert model.advance_phase(0, 0xFFFF, 9, 10) == (255 * 0xFFFF) % 65536


def test_advance_into_a_long_symbol():
    # NR at 3,450 MHz, 30 kHz and 2048 points
    assert model.advance_phase(0, 61440, 11, 10, 53248) == 53248
    assert model.advance_phase(0x1000, 61440, 11, 10) == (0x1000 + 61440) % 65536
    assert model.advance_phase(0x1000, 0x4000, 13, 10, 0x0100) == 0x9100
    assert model.advance_phase(0x1000, 0x4000, 10, 10, 0x0100) == 0xD100


def test_long_symbols_take_their_own_advance():
    case = small_case("test long phase")
    case.configure(100, {"PHASE_STEP0": 61440, "PHASE_STEP1": 0x0123,
                         "PHASE_LONG0": 53248, "PHASE_LONG1": 0x0F00, "PREFIX_LONG": 9})
    case.strobe(1000, 9, long_prefix=True)
    case.strobe(8000, 10)
    case.strobe(15000, 11, long_prefix=True)
    case.strobe(22000, 12)
    case.strobe(29000, 13)
    phases = closed_phases(case)
    assert phases[0] == (0, 0)
    assert phases[1] == (61440, 0x0123)
    assert phases[2] == ((61440 + 53248) % 65536, 0x1023)
    assert phases[3] == ((2 * 61440 + 53248) % 65536, 0x1146)


def test_lost_strobe_and_long_symbols():
    case = small_case("test long lost strobe")
    case.configure(100, {"PHASE_STEP0": 0x4000, "PHASE_STEP1": 0x0123,
                         "PHASE_LONG0": 0x0100, "PHASE_LONG1": 0x0200, "PREFIX_LONG": 9})
    case.strobe(1000, 9)
    case.strobe(8000, 10)
    # 11 is lost, so a long flag on it could never count
    case.strobe(15000, 12)
    # 13 is lost ahead of a long symbol
    case.strobe(29000, 14, long_prefix=True)
    case.strobe(36000, 15)
    phases = closed_phases(case)
    assert phases[1] == (0x4000, 0x0123)
    assert phases[2] == (0xC000, 0x0369)
    assert phases[3] == ((0xC000 + 0x4000 + 0x0100) % 65536, 0x0369 + 0x0123 + 0x0200)


def test_commit_at_a_long_close_uses_new_long_advance():
    case = small_case("test long commit phase")
    case.configure(100, {"PHASE_STEP0": 0x0100, "PHASE_STEP1": 0x0200,
                         "PHASE_LONG0": 0x0010, "PHASE_LONG1": 0x0020, "PREFIX_LONG": 9})
    case.strobe(1000, 9)
    case.strobe(8000, 10, long_prefix=True)
    case.configure(11000, {"PHASE_LONG0": 0x3000, "PHASE_LONG1": 0x4000})
    case.strobe(15000, 11)
    case.strobe(22000, 12, long_prefix=True)
    case.strobe(29000, 13)
    phases = closed_phases(case)
    assert phases[1] == (0x3000, 0x4000)
    assert phases[2] == (0x3100, 0x4200)
    assert phases[3] == (0x6100, 0x8200)


def test_lost_strobe_turns_by_two_steps():
    case = small_case("test lost strobe")
    case.configure(100, {"PHASE_STEP0": 0x4000, "PHASE_STEP1": 0x0123})
    case.strobe(1000, 9)
    case.strobe(8000, 10)
    case.strobe(15000, 12)
    case.strobe(22000, 13)
    assert closed_phases(case) == [(0, 0), (0x4000, 0x0123), (0xC000, 0x0369)]


def test_symbol_number_wraps():
    case = small_case("test number wrap")
    case.configure(100, {"PHASE_STEP0": 0x1001, "PHASE_STEP1": 0x9000})
    case.strobe(1000, 253)
    case.strobe(8000, 254)
    case.strobe(15000, 1)
    case.strobe(22000, 2)
    phases = closed_phases(case)
    assert phases[1] == (0x1001, 0x9000)
    assert phases[2] == (0x4004, (4 * 0x9000) % 65536)


def test_commit_at_closing_strobe_uses_new_step():
    case = small_case("test step commit")
    case.configure(100, {"PHASE_STEP0": 0x0100, "PHASE_STEP1": 0x0200})
    case.strobe(1000, 9)
    case.strobe(8000, 10)
    case.strobe(15000, 12)
    case.configure(18000, {"PHASE_STEP0": 0x1000, "PHASE_STEP1": 0xF000})
    case.strobe(22000, 15)
    case.strobe(29000, 16)
    phases = closed_phases(case)
    assert phases[1] == (0x0100, 0x0200)
    assert phases[2] == (0x2100, 0xE200)
    assert phases[3] == (0x5100, 0xB200)


def test_first_symbol_after_reset_has_zero_phase():
    case = small_case("test phase reset")
    case.configure(100, {"PHASE_STEP0": 0x4000, "PHASE_STEP1": 0x0001})
    case.strobe(1000, 10)
    case.strobe(8000, 11)
    case.strobe(15000, 12)
    case.core_reset(18000, 100)
    case.strobe(20000, 40)
    case.strobe(27000, 45)
    case.strobe(34000, 46)
    phases = closed_phases(case)
    assert phases[:2] == [(0, 0), (0x4000, 1)]
    assert phases[2:] == [(0, 0), (0x4000, 5)]


def test_long_symbol_first_after_reset_has_zero_phase():
    case = small_case("test long phase reset")
    case.configure(100, {"PHASE_STEP0": 0x4000, "PHASE_LONG0": 0x0500, "PREFIX_LONG": 9})
    case.strobe(1000, 10, long_prefix=True)
    case.strobe(8000, 11, long_prefix=True)
    case.strobe(15000, 12)
    assert closed_phases(case) == [(0, 0), (0x0500, 0)]


def test_beats_after_core_reset_wait_for_a_header():
    case = small_case("test cut")
    case.strobe(1000, 20)
    kept = [case.word() for _ in range(4)]
    case.section(1700, 20, 0, 0, kept)
    case.section(2990, 20, 1, 0, [case.word() for _ in range(6)], gaps=False)
    case.core_reset(3000, 30)
    case.strobe(3500, 30)
    case.section(4200, 30, 0, 5, [kept[0]])
    case.strobe(11000, 31)
    result, _ = read_values(case)
    assert result.expect.count(model.RESET_MARK << 36) == 1
    assert result.closed[-1].grid == {(0, 5): kept[0]}


def test_reset_mark_and_comparison():
    expected = [model.sample_word(1, 0, (1, 2)), model.sample_word(0, 1, (3, 4)),
                model.RESET_MARK << 36, model.sample_word(1, 0, (5, 6))]
    assert model.compare_output(expected, expected) == []
    assert model.compare_output(expected, expected[:1] + expected[2:]) == []
    wrong = list(expected)
    wrong[3] ^= 1
    assert len(model.compare_output(expected, wrong)) == 1
    assert model.compare_output(expected, expected[:3]) != []


# VALUES OUT OF RANGE

def range_case(name, settings):
    case = small_case(name)
    case.configure(8200, settings)
    case.strobe(1000, 10)
    case.strobe(8000, 11)
    case.strobe(15000, 12)
    return case


@pytest.mark.parametrize("settings", [{"SIZE": 0}, {"SIZE": 12}, {"PREFIX": 128}, {"PREFIX": 257},
                                      {"BAND1": model.band_value(129, 0)}])
def test_out_of_range_symbol_is_free(settings):
    events = build_events(range_case("test free", settings))
    with pytest.raises(model.UnspecifiedStimulus):
        model.run(events)
    result = model.run(events, free_symbols=True)
    assert result.hazards == []
    kinds = [word >> 36 for word in result.expect]
    assert kinds.count(model.FREE_SYMBOL) == 1
    assert kinds.index(model.FREE_SYMBOL) == 2 * 128
    assert [closed.control.free for closed in result.closed] == [False, True]
    assert gen_cases.free_symbols(result) == {1}


def test_unused_long_prefix_out_of_range_is_not_free():
    result = model.run(build_events(range_case("test unused long", {"PREFIX_LONG": 300})))
    assert [word >> 36 for word in result.expect].count(model.FREE_SYMBOL) == 0


def test_read_pushes_after_a_free_symbol_is_a_hazard():
    case = range_case("test free pushes", {"SIZE": 0})
    case.read(19500, "READ_PUSHES")
    result = model.run(build_events(case), free_symbols=True)
    assert any("READ_PUSHES" in hazard for hazard in result.hazards)


def test_free_word_carries_the_release(monkeypatch):
    def free_release(case):
        case.events = range_case(case.name, {"SIZE": 13}).events
        case.free_symbols = True
        case.finish(20000)

    monkeypatch.setitem(gen_cases.CASES, "test free release", free_release)
    _, _, result = gen_cases.build("test free release", 2)
    words = [word for word in result.expect if word >> 36 in (gen_cases.SYMBOL_WORD, gen_cases.FREE_WORD)]
    assert [word >> 36 for word in words] == [gen_cases.SYMBOL_WORD, gen_cases.FREE_WORD]
    assert words[1] & 0xFFFFFFFF == 15000


# GENERATED CASES

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_files_are_current(name):
    case, events, result = gen_cases.build(name, 2)
    folder = os.path.join(ROOT, "tests", "cases")
    with open(os.path.join(folder, name + ".stim")) as stim:
        assert [line.strip() for line in stim] == [event.encode() for event in events]
    assert model.read_expect(os.path.join(folder, name + ".expect")) == result.expect


# RUN LISTS
# The framer rate of every sustained run and of the stop run is the framer
# period R of its carrier at the grade's ten cycles per sample, and every stop
# is the one that the generator assumed when it marked the symbols that may be
# lost.
RUN_CARRIERS = {
    "workload": (30, 2048),
    "framer_stall": (30, 1024),
    "sustained_512": (30, 512),
    "sustained_256": (15, 256),
    "sustained_128": (30, 128),
    "sustained_1024": (30, 1024),
    "sustained_256_30": (30, 256),
    "slow_128": (15, 128),
    "slow_512": (15, 512),
    "slow_1024": (15, 1024),
    "slow_2048": (15, 2048),
}
RUN_STOPS = {"framer_stall": gen_cases.FRAMER_STOP, "holdoff": gen_cases.HOLDOFF_STOP}


def run_lists():
    import json
    with open(os.path.join(ROOT, "design.json")) as design:
        runs = list(json.load(design)["bench"]["plusargs"])
    for name in ("regress.txt", "range_runs.txt"):
        with open(os.path.join(ROOT, "tb", name)) as listed:
            runs += [line.strip() for line in listed if line.strip()]
    parsed = {}
    for run in runs:
        options = dict((item[1:].split("=", 1) + [""])[:2] for item in run.split())
        parsed[options["case"]] = options
    return parsed


def test_runs_at_the_grade_rates():
    runs = run_lists()
    assert gen_cases.CYCLES_PER_SAMPLE == 10
    for name, (spacing, size) in RUN_CARRIERS.items():
        assert name in runs, name
        period = gen_cases.carrier(spacing, size).framer_period
        assert period == (20480 if spacing == 30 else 40960) // size
        assert int(runs[name]["ready"]) == period, name
    for name, (first, length) in RUN_STOPS.items():
        assert runs[name]["stop"] == "%d:%d" % (first, length), name


def test_every_case_has_a_run():
    runs = run_lists()
    assert sorted(runs) == sorted(gen_cases.CASES)
