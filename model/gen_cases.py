#!/usr/bin/env python3
import argparse
import functools
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dlc_model as model
import release_model
from dlc_model import ADDRESS, Event, band_value

# The carriers' framer periods and RELEASE values are those of the 1228.8 MHz
# grade, ten cycles per output sample at 2048 points and 30 kHz (R = 20480/N
# at 30 kHz and 40960/N at 15 kHz).
CYCLES_PER_SAMPLE = 10


def carrier(spacing, size):
    return release_model.carrier(spacing, size, CYCLES_PER_SAMPLE)


CLOSE_TO_RELEASE = 6000     # closing strobe to release in the cases with short strobe periods
RESET_RELEASE = model.CONFIG_RESET["RELEASE"]
_, CARRIER_RELEASE, SLOW_CARRIER_RELEASE = release_model.grade_releases(CYCLES_PER_SAMPLE)
QUIET = model.STROBE_QUIET
PIPELINE = 5500         # pipeline and release margin added to each strobe period
RESET_BANDS = (106, 106)

# Words of the expected output beyond the model's samples and reset marks.
SYMBOL_WORD = 0x2       # ahead of each symbol: release cycle, cut allowed
OPTIONS_WORD = 0x3      # first word of the file: case options
OPTION_HOLDOFFS = 0x1   # HOLDOFFS may be nonzero at the end
OPTION_STEADY = 0x2     # every sample is taken one framer period after the one before
FREE_WORD = model.FREE_SYMBOL   # in place of a symbol closed with values out of range
LIMITS_WORD = 0x5       # after the options: longest beat wait and first-sample gap


def output_cycles(size, prefix, cycles_per_sample=1):
    return 2 * (size + prefix) * cycles_per_sample


class Case:
    def __init__(self, name):
        self.name = name
        self.random = random.Random("dlc case " + name)
        self.events = []
        self.sections = []
        self.stray = []
        self.estimate = 0
        self.holdoffs = False
        self.exact_holdoffs = False # HOLDOFFS is read exactly
        self.steady = False
        self.stop = None          # framer stop, (first cycle, length)
        self.free_symbols = False # out-of-range symbols leave free words
        self.limits = None        # (beat wait, first-sample gap) in cycles

    # REGISTERS

    def write(self, cycle, name, value):
        self.events.append(Event(cycle, model.WRITE, address=ADDRESS[name], value=value))
        return cycle + model.ACCESS_CYCLES

    def read(self, cycle, name, at_least=False):
        kind = model.READ_AT_LEAST if at_least else model.READ
        self.events.append(Event(cycle, kind, address=ADDRESS[name]))
        return cycle + model.ACCESS_CYCLES

    def configure(self, cycle, values, commit=True):
        for name, value in values.items():
            cycle = self.write(cycle, name, value)
        if commit:
            cycle = self.write(cycle, "COMMIT", 1)
        return cycle

    def read_all(self, cycle, names, at_least=()):
        for name in names:
            cycle = self.read(cycle, name, name in at_least)
        return cycle

    # CONTROL

    def strobe(self, cycle, number, long_prefix=False):
        self.events.append(Event(cycle, model.STROBE, number=number & 0xFF, long_prefix=int(long_prefix)))

    def core_reset(self, cycle, length):
        self.events.append(Event(cycle, model.CORE_RESET, length=length))

    def axil_reset(self, cycle, length):
        self.events.append(Event(cycle, model.AXIL_RESET, length=length))

    # INGRESS

    def word(self, max_exponent=15):
        exponent = self.random.randint(0, max_exponent)
        mantissas = tuple(self.random.randint(-256, 255) for _ in range(24))
        return exponent, mantissas

    def beat(self, cycle, payload, user=0, last=0):
        keep = (1 << len(payload)) - 1
        data = int.from_bytes(payload.ljust(16, bytes([self.random.getrandbits(8)])), "little")
        self.events.append(Event(cycle, model.BEAT, data=data, keep=keep, user=user, last=last))

    def idle_beats(self, cycle, count, last=False):
        for index in range(count):
            payload = self.random.randbytes(16)
            self.beat(cycle, payload, last=int(last and index == count - 1))
            self.stray.append(cycle)
            cycle += 1
        return cycle

    def section(self, cycle, symbol, axc, first, words, count=None,
                compression=model.COMPRESSION_HEADER, length=None, gaps=True):
        if count is None:
            count = len(words)
        header = bytearray(self.random.randbytes(16))
        header[0] = symbol & 0xFF
        header[1] = (header[1] & 0xFE) | axc
        header[2] = first
        header[4] = count & 0xFF
        header[5] = compression
        payload = b"".join(model.encode_prb(exponent, mantissas, self.random.getrandbits(4))
                           for exponent, mantissas in words)
        if length is not None:
            payload = payload[:length]

        start = cycle
        self.beat(cycle, bytes(header), user=1, last=int(not payload))
        for offset in range(0, len(payload), 16):
            cycle += 1
            if gaps and self.random.random() < 0.1:
                cycle += self.random.randint(1, 3)
            self.beat(cycle, payload[offset:offset + 16], last=int(offset + 16 >= len(payload)))
        self.sections.append((start, cycle))
        return cycle + 1

    def finish(self, estimate):
        self.estimate = estimate
        last = max(event.cycle for event in self.events)
        self.events.append(Event(last + 1, model.END, length=int(estimate * 1.5) + 20000))


# TRAFFIC

def beats_of(section):
    return 1 + -(-model.PRB_BYTES * len(section["words"]) // 16)


def plan_symbol(case, symbol, nprbs, max_length=24, max_exponent=15):
    sections = []
    for axc, nprb in enumerate(nprbs):
        first = 0
        while first < nprb:
            count = min(case.random.randint(1, max_length), nprb - first)
            words = [case.word(max_exponent) for _ in range(count)]
            sections.append({"symbol": symbol, "axc": axc, "first": first, "words": words})
            first += count
    case.random.shuffle(sections)
    return sections


def send(case, section, cycle, gaps=True):
    return case.section(cycle, section["symbol"], section["axc"], section["first"],
                        section["words"], gaps=gaps)


def spread(case, start, stop, sections):
    if not sections:
        return start
    needed = sum(beats_of(section) for section in sections) * 13 // 10 + 4 * len(sections)
    slack = max(0, stop - start - needed)
    weights = [case.random.random() for _ in range(len(sections) + 1)]
    scale = slack / sum(weights)
    cycle = start
    for section, weight in zip(sections, weights):
        cycle += int(weight * scale)
        cycle = send(case, section, cycle)
    if cycle > stop:
        raise RuntimeError("%s: sections overrun their window (%d > %d)" % (case.name, cycle, stop))
    return cycle


def take_in_flight(sections):
    longest = max(sections, key=lambda section: len(section["words"]))
    sections.remove(longest)
    return longest


def window(case, start, strobe_cycle, sections, in_flight=None):
    if in_flight is None:
        spread(case, start, strobe_cycle - 100, sections)
        return
    header = strobe_cycle - beats_of(in_flight) // 2
    spread(case, start, header - 20, sections)
    send(case, in_flight, header, gaps=False)


def stream_traffic(case, strobes, numbers, plans, early_share=0.25, in_flight=True):
    """Sections of each closed symbol between its two strobes, some of the next
    symbol staged early, and one section of the filling symbol cut by each strobe."""
    for index in range(len(strobes) - 1):
        sections = plans[index]
        early = []
        if index + 1 < len(plans) and numbers[index + 1] == (numbers[index] + 1) % 256:
            upcoming = plans[index + 1]
            share = int(len(upcoming) * early_share)
            early = upcoming[:share]
            del upcoming[:share]
        cut = take_in_flight(sections) if in_flight and len(sections) > 1 else None
        mixed = sections + early
        case.random.shuffle(mixed)
        window(case, strobes[index] + QUIET, strobes[index + 1], mixed, cut)


# CASES

# The sustained cases take carrier frequencies in Hz on the NR raster, one per
# AxC, and set both phase registers of each AxC from them.
def phase_advance(frequency, chosen, long_prefix=False):
    """Upconversion phase gained by a carrier at frequency (Hz) over one symbol
    period, the prefix included, in units of 2 pi / 65536."""
    prefix = chosen.long_prefix if long_prefix else chosen.prefix
    turns = Fraction(frequency) * (chosen.size + prefix) / (chosen.size * chosen.spacing * 1000)
    return round(65536 * (turns % 1)) % 65536


def phase_settings(chosen, frequencies):
    settings = {}
    for axc, frequency in enumerate(frequencies):
        settings["PHASE_STEP%d" % axc] = phase_advance(frequency, chosen)
        settings["PHASE_LONG%d" % axc] = phase_advance(frequency, chosen, True)
    return settings


def carrier_strobes(case, chosen, numbers, position=0, first=600):
    """Strobes of a carrier, each period the length of the symbol it opens,
    with the long prefix on the first symbol of each half subframe."""
    flags = release_model.long_symbols(chosen, len(numbers), position)
    strobes = release_model.strobe_cycles(chosen, flags[:-1], first)
    for cycle, number, long_prefix in zip(strobes, numbers, flags):
        case.strobe(cycle, number, long_prefix)
    return strobes


def workload(case):
    chosen = carrier(30, 2048)
    case.configure(0, phase_settings(chosen, (3450000000, 3619635000)))
    numbers = [(254 + index) % 256 for index in range(chosen.half_subframe + 2)]
    strobes = carrier_strobes(case, chosen, numbers)
    plans = [plan_symbol(case, number, RESET_BANDS) for number in numbers[:-1]]
    stream_traffic(case, strobes, numbers, plans)

    case.steady = True
    done = strobes[-1] + RESET_RELEASE + 1000
    case.read_all(done, ["SYMBOLS", "UNDERRUNS", "READ_PUSHES", "LATE"])
    case.finish(done)


def stalls_like(case, closed, cycles_per_sample, stop_cycles, long_symbol):
    period = output_cycles(2048, 176, cycles_per_sample) + stop_cycles + PIPELINE + 1000
    case.configure(0, {
        "RELEASE": period + CLOSE_TO_RELEASE,
        "PHASE_STEP0": 0x1234,
        "PHASE_STEP1": 0xE01F,
        "BAND1": band_value(100, 1448, 1),
    })
    numbers = [(17 + index) % 256 for index in range(closed + 1)]
    strobes = [800 + index * period for index in range(closed + 1)]
    for index, (strobe_cycle, number) in enumerate(zip(strobes, numbers)):
        case.strobe(strobe_cycle, number, index == long_symbol)
    plans = [plan_symbol(case, number, (106, 100)) for number in numbers[:closed]]
    stream_traffic(case, strobes, numbers, plans)

    done = strobes[-1] + period
    case.read_all(strobes[-1] + 1500, ["LATE", "AHEAD"])
    case.read_all(done, ["SYMBOLS", "READ_PUSHES"])
    case.finish(done)


def stalls(case):
    stalls_like(case, 3, 2, 0, long_symbol=1)


def long_stall(case):
    stalls_like(case, 2, 2, 6000, long_symbol=0)


SIZES = [
    # n, prefix, long prefix and its flag, scaling, nprb pair, k0 pair, dc_gap pair, largest exponent
    (11, 144, 176, 0, 0x7FF, (106, 106), (1412, 1412), (0, 0), 15),
    (7, 9, 10, 1, 0x07E, (10, 10), (68, 68), (0, 0), 4),
    (10, 72, 88, 0, 0x3F8, (80, 85), (544, 514), (0, 1), 2),
    (8, 18, 20, 1, 0x0FF, (20, 21), (136, 130), (0, 1), 15),
    (9, 36, 40, 0, 0x1FE, (40, 42), (272, 260), (0, 0), 5),
    (11, 161, 256, 1, 0x7F0, (106, 106), (1412, 1412), (0, 0), 1),
    (11, 161, 256, 0, 0x7F0, (106, 106), (1412, 1412), (0, 0), 1),
]


def size_settings(entry):
    n, prefix, prefix_long, _, scaling, nprbs, k0s, gaps, _ = entry
    return {
        "SIZE": n,
        "PREFIX": prefix,
        "PREFIX_LONG": prefix_long,
        "SCALING": scaling,
        "BAND0": band_value(nprbs[0], k0s[0], gaps[0]),
        "BAND1": band_value(nprbs[1], k0s[1], gaps[1]),
    }


def symbol_output(entry):
    n, prefix, prefix_long, long_prefix = entry[:4]
    return output_cycles(1 << n, prefix_long if long_prefix else prefix)


def sizes(case):
    period = max(symbol_output(entry) for entry in SIZES) + PIPELINE
    release = period + CLOSE_TO_RELEASE
    settings = dict(size_settings(SIZES[0]), RELEASE=release, PHASE_STEP0=0x0400, PHASE_STEP1=0x7FE1)
    case.configure(0, settings)

    numbers = [(90 + index) % 256 for index in range(len(SIZES) + 1)]
    strobes = [800 + index * period for index in range(len(SIZES) + 1)]
    flags = [entry[3] for entry in SIZES] + [0]
    for strobe_cycle, number, long_prefix in zip(strobes, numbers, flags):
        case.strobe(strobe_cycle, number, long_prefix)

    # each commit lands at the strobe that closes the symbol it is for
    for index, entry in enumerate(SIZES[1:], start=1):
        case.configure(strobes[index] + 200, size_settings(entry))

    plans = [plan_symbol(case, number, entry[5], max_exponent=entry[8])
             for number, entry in zip(numbers, SIZES)]
    stream_traffic(case, strobes, numbers, plans)

    done = strobes[-2] + release + symbol_output(SIZES[-1]) + 1000
    case.read_all(done, ["SYMBOLS", "READ_PUSHES", "LATE"])
    case.finish(done)


SMALL_PREFIXES = [
    # prefix, long prefix and its flag
    (9, 10, 0),
    (32, 0, 1),
    (0, 127, 1),
    (127, 5, 0),
    (16, 17, 1),
]


def small(case):
    period = max(6000, output_cycles(128, 127) + PIPELINE)
    release = period + CLOSE_TO_RELEASE
    prefix, prefix_long, _ = SMALL_PREFIXES[0]
    settings = {
        "RELEASE": release,
        "SIZE": 7,
        "PREFIX": prefix,
        "PREFIX_LONG": prefix_long,
        "SCALING": 0x07F,
        "BAND0": band_value(10, 68),
        "BAND1": band_value(9, 74, 1),
        "PHASE_STEP0": 0x0800,
        "PHASE_STEP1": 0x3FF1,
    }
    case.configure(0, settings)

    numbers = [(250 + index) % 256 for index in range(len(SMALL_PREFIXES) + 1)]
    strobes = [800 + index * period for index in range(len(SMALL_PREFIXES) + 1)]
    flags = [long_prefix for _, _, long_prefix in SMALL_PREFIXES] + [0]
    for strobe_cycle, number, long_prefix in zip(strobes, numbers, flags):
        case.strobe(strobe_cycle, number, long_prefix)
    for index, (prefix, prefix_long, _) in enumerate(SMALL_PREFIXES[1:], start=1):
        case.configure(strobes[index] + 200, {"PREFIX": prefix, "PREFIX_LONG": prefix_long})

    plans = [plan_symbol(case, number, (10, 9), max_length=4) for number in numbers[:-1]]
    stream_traffic(case, strobes, numbers, plans)

    done = strobes[-2] + release + output_cycles(128, 17) + 1000
    case.read_all(done, ["SYMBOLS", "READ_PUSHES", "LATE"])
    case.finish(done)


def ordering(case):
    n, prefix, prefix_long, nprb, k0 = 8, 18, 24, 20, 136
    period = max(6000, output_cycles(1 << n, prefix_long) + PIPELINE)
    release = period + CLOSE_TO_RELEASE
    case.configure(0, {
        "RELEASE": release,
        "SIZE": n,
        "PREFIX": prefix,
        "PREFIX_LONG": prefix_long,
        "SCALING": 0x0FF,
        "BAND0": band_value(nprb, k0),
        "BAND1": band_value(nprb, k0),
        "PHASE_STEP0": 0x4000,
        "PHASE_STEP1": 0x0C35,
        "PHASE_LONG0": 0x2A80,
        "PHASE_LONG1": 0xF3C1,
    })

    # The strobe of base + 3 is lost, so the grid of base + 2 stays open for two
    # periods, is released at its close and dropped. That grid and the next
    # one have the long prefix, and the long advance changes at the close of
    # the second.
    base = 0x73
    strobes = [1200 + index * period for index in (0, 1, 2, 4, 5)]
    numbers = [base, base + 1, base + 2, base + 4, base + 5]
    for strobe_cycle, number in zip(strobes, numbers):
        case.strobe(strobe_cycle, number, number in (base + 2, base + 4))
    case.configure(strobes[3] + 2000, {"PHASE_LONG0": 0x8D00, "PHASE_LONG1": 0x0457})

    def words(count, max_exponent=15):
        return [case.word(max_exponent) for _ in range(count)]

    # before the first strobe: no filling symbol yet
    cycle = case.idle_beats(300, 3)
    cycle = case.idle_beats(cycle + 5, 2, last=True)
    cycle = case.section(cycle + 10, base, 0, 0, words(3)) + 10

    # filling 0x73
    cycle = strobes[0] + QUIET
    cycle = case.section(cycle, base, 0, 0, words(10)) + 7
    cycle = case.section(cycle, base, 1, 0, words(20)) + 3
    cycle = case.idle_beats(cycle, 2) + 4
    cycle = case.section(cycle, base + 1, 0, 0, words(10)) + 9
    cycle = case.section(cycle, base, 0, 10, words(10)) + 5
    cycle = case.section(cycle, base, 0, 4, words(3)) + 2
    cycle = case.section(cycle, base, 0, 5, words(1)) + 11
    cycle = case.section(cycle, base + 1, 1, 10, words(10)) + 6
    cycle = case.section(cycle, base + 2, 0, 0, words(2)) + 3
    cycle = case.section(cycle, base - 1, 1, 3, words(2)) + 8
    cycle = case.section(cycle, base + 128, 0, 7, words(1)) + 4
    cycle = case.section(cycle, base - 127, 0, 8, words(1)) + 4
    cycle = case.section(cycle, base, 0, 1, words(1), count=0) + 6
    cycle = case.section(cycle, base, 1, 120, words(8), count=9) + 6
    cycle = case.section(cycle, base, 1, 2, words(2), compression=0x81) + 6
    cycle = case.section(cycle, base, 1, 2, words(2), compression=0x90) + 6
    cycle = case.idle_beats(cycle, 1, last=True) + 3
    cycle = case.section(cycle, base, 1, 12, words(4), length=2 * model.PRB_BYTES + 14) + 5
    cycle = case.idle_beats(cycle, 4) + 3
    cycle = case.section(cycle, base, 0, 16, words(4), count=2) + 5
    cycle = case.section(cycle, base, 1, 5, [], count=1) + 5
    case.idle_beats(cycle, 2)

    # filling 0x74, staged PRBs moved in
    cycle = strobes[1] + QUIET
    cycle = case.section(cycle, base + 1, 0, 3, words(1)) + 4
    cycle = case.section(cycle, base + 1, 0, 10, words(10)) + 6
    cycle = case.section(cycle, base + 2, 1, 0, words(12)) + 3
    cycle = case.section(cycle, base + 1, 1, 0, words(7)) + 8
    cycle = case.section(cycle, base + 2, 0, 5, words(15)) + 2
    cycle = case.section(cycle, base + 2, 1, 7, words(1)) + 2
    in_flight = {"symbol": base + 1, "axc": 1, "first": 7, "words": words(3)}
    send(case, in_flight, strobes[2] - 3, gaps=False)

    # filling 0x75, staged PRBs of 0x76 then lost with its strobe
    cycle = strobes[2] + QUIET
    cycle = case.section(cycle, base + 2, 1, 7, words(1)) + 5
    cycle = case.section(cycle, base + 2, 1, 12, words(8)) + 4
    cycle = case.section(cycle, base + 3, 0, 0, words(5)) + 6
    cycle = case.section(cycle, base + 2, 0, 0, words(5)) + 6
    cycle = case.section(cycle, base + 3, 1, 4, words(6)) + 6
    cycle = case.section(cycle, base + 2, 1, 0, words(3)) + 6

    # filling 0x77
    cycle = strobes[3] + QUIET
    cycle = case.section(cycle, base + 3, 1, 0, words(4)) + 5
    cycle = case.section(cycle, base + 4, 0, 2, words(14)) + 5
    cycle = case.section(cycle, base + 4, 1, 0, words(9)) + 5

    done = strobes[-2] + release + output_cycles(1 << n, prefix_long) + 1000
    case.read_all(done, ["LATE", "AHEAD", "MALFORMED", "SKIPS", "SYMBOLS", "READ_PUSHES"])
    case.finish(done)


def core_reset(case):
    n, prefix = 9, 36
    period = output_cycles(1 << n, 64) + PIPELINE + 500
    case.configure(0, {
        "RELEASE": period + CLOSE_TO_RELEASE,
        "SIZE": n,
        "PREFIX": prefix,
        "SCALING": 0x1FF,
        "BAND0": band_value(40, 272),
        "BAND1": band_value(40, 272),
        "PHASE_STEP0": 0x0100,
        "PHASE_STEP1": 0x0203,
    })
    nprbs = (40, 40)

    # traffic, then a reset in mid-section while a symbol is sent
    strobes = [800, 800 + period, 800 + 2 * period]
    numbers = [40, 41, 42]
    for strobe_cycle, number in zip(strobes, numbers):
        case.strobe(strobe_cycle, number, number == 42)
    plans = [plan_symbol(case, number, nprbs) for number in numbers[:2]]
    stream_traffic(case, strobes, numbers, plans)

    reset = strobes[2] + CLOSE_TO_RELEASE + 400
    spread(case, strobes[2] + QUIET, reset - 300, plan_symbol(case, 42, (20, 0)))
    cut = {"symbol": 42, "axc": 1, "first": 3, "words": [case.word() for _ in range(12)]}
    send(case, cut, reset - 12, gaps=False)
    length = 200
    case.core_reset(reset, length)
    case.configure(reset + 20, {
        "PREFIX": 20,
        "PREFIX_LONG": 24,
        "PHASE_STEP0": 0x0777,
        "BAND1": band_value(40, 268, 1),
        "SCALING": 0x1FE,
    })
    after = reset + length
    case.read(after, "LATE")
    case.section(after + 40, 100, 0, 0, [case.word() for _ in range(3)])

    # traffic with the bank loaded at the end of the reset
    strobes = [after + 800 + index * period for index in range(3)]
    numbers = [100, 101, 102]
    for strobe_cycle, number in zip(strobes, numbers):
        case.strobe(strobe_cycle, number, number == 100)
    plans = [plan_symbol(case, number, nprbs, max_exponent=5) for number in numbers[:2]]
    stream_traffic(case, strobes, numbers, plans)

    # a second reset while symbol 101 is sent and PRBs of 103 are staged
    staged = plan_symbol(case, 103, (10, 10), max_exponent=5)
    spread(case, strobes[2] + QUIET, strobes[2] + 3000,
           plan_symbol(case, 102, (8, 8), max_exponent=5) + staged)
    case.read_all(strobes[2] + 3500, ["LATE", "AHEAD", "SKIPS"])
    reset = strobes[2] + CLOSE_TO_RELEASE + 300
    case.core_reset(reset, 50)
    after = reset + 50
    case.read(after, "AHEAD")

    strobes = [after + 800, after + 800 + period]
    case.strobe(strobes[0], 103, True)
    case.strobe(strobes[1], 104)
    spread(case, strobes[0] + QUIET, strobes[1] - 200, plan_symbol(case, 103, (5, 40), max_exponent=5))
    spread(case, after + 100, after + 400, plan_symbol(case, 103, (3, 0), max_exponent=5))

    done = strobes[-1] + CLOSE_TO_RELEASE + output_cycles(1 << n, 24) + 1000
    case.read_all(done, ["LATE", "AHEAD", "MALFORMED", "SKIPS", "SYMBOLS", "READ_PUSHES"])
    case.finish(done)


def axil_reset(case):
    n, prefix = 8, 18
    period = 9000
    release = period + CLOSE_TO_RELEASE
    case.configure(0, {
        "RELEASE": release,
        "SIZE": n,
        "PREFIX": prefix,
        "PREFIX_LONG": 30,
        "SCALING": 0x0FF,
        "BAND0": band_value(20, 136),
        "BAND1": band_value(21, 130, 1),
    })
    numbers = [200, 201, 202, 203]
    strobes = [800 + index * period for index in range(4)]
    for strobe_cycle, number in zip(strobes, numbers):
        case.strobe(strobe_cycle, number, number in (201, 202))

    spread(case, strobes[0] + QUIET, strobes[1] - 200, plan_symbol(case, 200, (20, 21)))

    # a pending commit lost to the reset while traffic runs
    plan = plan_symbol(case, 201, (20, 21), max_length=3)
    spread(case, strobes[1] + QUIET, strobes[1] + 5800, plan[:len(plan) // 2])
    case.configure(strobes[1] + 1500, {"PREFIX": 40, "PREFIX_LONG": 44, "PHASE_LONG1": 0x1357})
    reset = strobes[1] + CLOSE_TO_RELEASE + 200
    length = 50
    case.axil_reset(reset, length)
    spread(case, reset - 100, strobes[2] - 200, plan[len(plan) // 2:])
    cycle = reset + 2 * length + 2
    cycle = case.read_all(cycle, ["COMMIT", "SIZE", "PREFIX", "SCALING", "RELEASE", "BAND0", "BAND1",
                                  "PHASE_STEP0", "PHASE_STEP1", "PREFIX_LONG", "PHASE_LONG0",
                                  "PHASE_LONG1", "ID"])

    # a later commit loads the reset values, with the release written again
    case.configure(strobes[2] + 300, {"RELEASE": release})
    spread(case, strobes[2] + QUIET, strobes[3] - 200, plan_symbol(case, 202, RESET_BANDS))

    done = strobes[-1] + CLOSE_TO_RELEASE + output_cycles(2048, 176) + 1000
    case.read_all(done, ["SYMBOLS", "READ_PUSHES", "LATE", "COMMIT", "PREFIX", "PREFIX_LONG"])
    case.finish(done)


# COMMIT reads during core resets. The pending bit is part of the register bank,
# which rst_n keeps: it reads as before the reset, a commit written during the
# reset reads 1 until the load that follows the reset, and so does one left
# pending when the reset begins. The resets fall after an odd and an even
# number of commits.
def commit_reset(case):
    n, prefix = 7, 9
    period = 6000
    release = period + CLOSE_TO_RELEASE
    settings = {
        "RELEASE": release,
        "SIZE": n,
        "PREFIX": prefix,
        "PREFIX_LONG": 10,
        "SCALING": 0x07F,
        "BAND0": band_value(10, 68),
        "BAND1": band_value(10, 68),
    }
    nprbs = (10, 10)
    length = 300

    def symbols(first, numbers):
        strobes = [first + index * period for index in range(len(numbers))]
        for strobe_cycle, number in zip(strobes, numbers):
            case.strobe(strobe_cycle, number)
        plans = [plan_symbol(case, number, nprbs, max_length=4) for number in numbers[:-1]]
        stream_traffic(case, strobes, numbers, plans)
        return strobes

    def reset_with_reads(cycle, written=None):
        case.read(cycle - 200, "COMMIT")
        case.core_reset(cycle, length)
        if written is not None:
            case.configure(cycle + 20, written)
        case.read(cycle + 150, "COMMIT")
        case.read(cycle + length + 150, "COMMIT")
        return cycle + length

    # one commit, loaded by the first close
    case.configure(0, settings)
    strobes = symbols(800, [20, 21, 22])
    after = reset_with_reads(strobes[-1] + release + output_cycles(1 << n, prefix) + 1000)

    # a second commit, loaded by the first close after the reset
    case.configure(after + 500, {"PREFIX": 12})
    strobes = symbols(after + 800, [30, 31, 32])
    after = reset_with_reads(strobes[-1] + 2000, written={"PREFIX": 20})

    # a commit left pending when the reset begins, after three commits
    case.configure(after + 500, {"PREFIX": 16})
    after = reset_with_reads(after + 1000)
    strobes = symbols(after + 800, [40, 41, 42])

    done = strobes[-1] + release + output_cycles(1 << n, 16) + 1000
    case.read_all(done, ["SYMBOLS", "COMMIT", "PREFIX"])
    case.finish(done)


# Core resets while a PRB waits in the ingress output register. In a section
# sent beat after beat, a PRB completes in four beats of every seven and never
# two beats apart without one, so of two resets one beat apart in the same
# section at least one lands while the register holds a PRB. Each pair is made
# with the PRB of one class: ahead (no strobe since the reset before), late,
# staged for the next symbol, and of the filling symbol. After each reset the
# counters read exactly zero, after the first strobe where a staged PRB would
# be dropped. The filling symbol's pair is followed by two whole symbols that
# leave the reset's slots empty, so the grid the PRB would reach is read. A
# reset with no traffic ends each pair that leaves a symbol filling.
def reset_in_flight(case):
    n, prefix = 7, 9
    period = 6000
    release = period + CLOSE_TO_RELEASE
    case.configure(0, {
        "RELEASE": release,
        "SIZE": n,
        "PREFIX": prefix,
        "SCALING": 0x07F,
        "BAND0": band_value(10, 68),
        "BAND1": band_value(10, 68),
    })
    offsets = (9, 10)       # reset cycle after the section's header beat
    length = 50
    counters = ["LATE", "AHEAD"]

    def held(cycle, symbol, offset):
        words = [case.word() for _ in range(10)]
        case.section(cycle, symbol, 0, 0, words, gaps=False)
        case.core_reset(cycle + offset, length)
        return cycle + offset + length

    cycle = 800
    for offset in offsets:                  # ahead: no strobe since the reset
        after = held(cycle, 5, offset)
        case.read_all(after + 100, counters)
        cycle = after + 800

    for offset in offsets:                  # late: ten symbols behind the filling one
        case.strobe(cycle, 20)
        after = held(cycle + QUIET + 100, 10, offset)
        case.read_all(after + 100, counters)
        cycle = after + 800

    for offset in offsets:                  # staged: the symbol after the filling one
        case.strobe(cycle, 30)
        after = held(cycle + QUIET + 100, 31, offset)
        case.strobe(after + 800, 50)
        case.read_all(after + 800 + QUIET + 100, counters)
        case.core_reset(after + 800 + 2 * QUIET, length)   # no strobe is left to close
        cycle = after + 1600 + 2 * QUIET

    for offset in offsets:                  # the filling symbol, then two whole symbols
        case.strobe(cycle, 60)
        after = held(cycle + QUIET + 100, 60, offset)
        numbers = [70, 71, 72]
        strobes = [after + 800 + index * period for index in range(3)]
        for strobe_cycle, number in zip(strobes, numbers):
            case.strobe(strobe_cycle, number)
        plans = [plan_symbol(case, 70, (10, 10), max_length=4),
                 [{"symbol": 71, "axc": 0, "first": 8, "words": [case.word() for _ in range(2)]},
                  {"symbol": 71, "axc": 1, "first": 0, "words": [case.word() for _ in range(10)]}]]
        stream_traffic(case, strobes, numbers, plans)
        done = strobes[-1] + release + output_cycles(1 << n, prefix) + 1000
        case.read_all(done, counters + ["SYMBOLS"])
        case.core_reset(done + 200, length)
        cycle = done + 1000

    case.finish(cycle)


def holdoff(case):
    n, prefix = 9, 36
    slow = 4
    output = output_cycles(1 << n, prefix, slow)
    period = 10000
    release = 19000         # 10 due after the close of 11, 11 before the close of 12
    case.configure(0, {
        "RELEASE": release,
        "SIZE": n,
        "PREFIX": prefix,
        "SCALING": 0x1FF,
        "BAND0": band_value(40, 272),
        "BAND1": band_value(40, 272),
    })

    # Symbol 9 is released at once by the close of symbol 10, long before it
    # can reach the egress, so it is dropped. Symbol 10 closes 700 cycles after
    # it opened, while the grid of 9 is still read, so that grid reopens late.
    # The close of 11 comes before the release of 10 and sends it at once.
    case.holdoffs = True
    numbers = [9, 10, 11, 12, 13]
    strobes = [800, 6800]
    strobes.append(strobes[1] + 700)
    strobes.append(strobes[2] + period)
    strobes.append(strobes[3] + period)
    for strobe_cycle, number in zip(strobes, numbers):
        case.strobe(strobe_cycle, number)

    # symbol 10 is staged whole, and a few PRBs of 11 wait for the held grid
    sections = plan_symbol(case, 9, (40, 40)) + plan_symbol(case, 10, (40, 40))
    case.random.shuffle(sections)
    spread(case, strobes[0] + QUIET, strobes[1] - 200, sections)
    case.section(strobes[1] + QUIET + 10, 11, 0, 17, [case.word() for _ in range(3)], gaps=False)

    # the held grid opens late, so symbol 11 starts well after its strobe
    plan = plan_symbol(case, 11, (40, 40))
    window(case, strobes[2] + 3000, strobes[3], plan, take_in_flight(plan))
    plan = plan_symbol(case, 12, (40, 40))
    window(case, strobes[3] + QUIET, strobes[4], plan, take_in_flight(plan))

    done = strobes[3] + release + output + 1000
    case.read_all(done, ["HOLDOFFS", "LATE", "SYMBOLS", "READ_PUSHES"], at_least=("HOLDOFFS",))
    done = both_grids_full(case, release)
    case.finish(done)


# The framer stops while symbol 14 is sent. The same stop must be given to the
# bench as +stop=FIRST:LENGTH.
HOLDOFF_STOP = (63000, 2500)


def both_grids_full(case, release):
    """Symbols 13 to 16 after the hold-off reads. Grid 0 closes with symbol 15
    during the stop and cannot be read, since the FIFO is full of symbol 14 and
    no symbol waits for release. Symbol 16 closes grid 1 900 cycles later, so
    both grids are ready, grid 0 reopens late, and the read of grid 0 starts
    only when the release of 15 cuts 14. Symbols 13 and 15 are released too
    soon after their close and dropped."""
    first = HOLDOFF_STOP[0]
    case.stop = HOLDOFF_STOP
    numbers = [14, 15, 16, 17]
    strobes = [43000, 53000, first + 500, first + 1400]
    for strobe_cycle, number in zip(strobes, numbers):
        case.strobe(strobe_cycle, number)

    # traffic of 14 and 15, and a short burst of 16 between the two closes
    for index, nprbs in enumerate([(40, 40), (40, 40), (6, 6)]):
        plan = plan_symbol(case, numbers[index], nprbs, max_length=4)
        spread(case, strobes[index] + QUIET, strobes[index + 1] - 100, plan)

    done = strobes[2] + release + output_cycles(512, 36, 4) + 1000
    case.read_all(done, ["HOLDOFFS", "LATE", "SYMBOLS", "READ_PUSHES"], at_least=("HOLDOFFS",))
    return done


def sustained_like(case, chosen, nprb, release, frequencies, closed=None, position=0):
    if closed is None:
        closed = chosen.half_subframe + 1
    size = chosen.size
    n = size.bit_length() - 1
    k0 = size - 6 * nprb
    case.configure(0, {
        "SIZE": n,
        "PREFIX": chosen.prefix,
        "PREFIX_LONG": chosen.long_prefix,
        "SCALING": size - 1,
        "RELEASE": release,
        "BAND0": band_value(nprb, k0),
        "BAND1": band_value(nprb, k0),
        **phase_settings(chosen, frequencies),
    })
    numbers = [(160 + index) % 256 for index in range(closed + 1)]
    strobes = carrier_strobes(case, chosen, numbers, position)
    plans = [plan_symbol(case, number, (nprb, nprb), max_length=8) for number in numbers[:closed]]
    stream_traffic(case, strobes, numbers, plans)
    return strobes


# This run takes the RELEASE given for every 30 kHz carrier, where the other
# sustained runs at 30 kHz take the reset value. It starts in the middle of a
# half subframe, so that its long-prefix symbol comes in steady state.
def sustained_512(case):
    strobes = sustained_like(case, carrier(30, 512), 24, CARRIER_RELEASE, (3549990000, 3300030000), position=7)
    case.steady = True
    done = strobes[-1] + CARRIER_RELEASE + 1000
    case.read_all(done, ["SYMBOLS", "UNDERRUNS", "READ_PUSHES", "LATE"])
    case.finish(done)


# At 15 kHz the run covers a half subframe of seven symbols and one more, at the
# RELEASE given for that spacing (SLOW_CARRIER_RELEASE of the cycle model).

def sustained_256(case):
    strobes = sustained_like(case, carrier(15, 256), 11, SLOW_CARRIER_RELEASE, (2140000000, 2167300000))
    case.steady = True
    done = strobes[-1] + SLOW_CARRIER_RELEASE + 1000
    case.read_all(done, ["SYMBOLS", "UNDERRUNS", "READ_PUSHES", "LATE"])
    case.finish(done)


# SUSTAINED CARRIERS OF THE REGRESSION
# Sizes and spacings that the bench list leaves out, each at the RELEASE given
# for its spacing. The long prefix falls on the first symbol or inside the run.
def steady_carrier(case, chosen, nprb, release, frequencies, position):
    strobes = sustained_like(case, chosen, nprb, release, frequencies, position=position)
    case.steady = True
    done = strobes[-1] + release + 1000
    case.read_all(done, ["SYMBOLS", "UNDERRUNS", "READ_PUSHES", "LATE"])
    case.finish(done)


def sustained_128(case):
    steady_carrier(case, carrier(30, 128), 10, CARRIER_RELEASE, (3700020000, 3410010000), 7)


def sustained_256_30(case):
    steady_carrier(case, carrier(30, 256), 11, CARRIER_RELEASE, (3600010000, 3450020000), 3)


# At 1024 points and 30 kHz the reset RELEASE lies nearest the lowest good
# value of any carrier at 30 kHz (65,351 in the cycle model), which the long
# symbol sets. The run takes the reset value, with the long prefix on the first
# symbol and on the last, which comes in steady state.
def sustained_1024(case):
    steady_carrier(case, carrier(30, 1024), 64, RESET_RELEASE, (3510030000, 3689985000), 0)


def slow_128(case):
    steady_carrier(case, carrier(15, 128), 10, SLOW_CARRIER_RELEASE, (1842500000, 1877500000), 0)


def slow_512(case):
    steady_carrier(case, carrier(15, 512), 40, SLOW_CARRIER_RELEASE, (2112500000, 2152500000), 4)


def slow_1024(case):
    steady_carrier(case, carrier(15, 1024), 80, SLOW_CARRIER_RELEASE, (2655000000, 2680000000), 0)


def slow_2048(case):
    steady_carrier(case, carrier(15, 2048), 106, SLOW_CARRIER_RELEASE, (1815000000, 1962500000), 2)


# The framer stops in the middle of the second symbol's output (from 112,536 to
# 156,376 at one sample in 20 cycles). The same stop must be given to the
# bench as +stop=FIRST:LENGTH.
FRAMER_STOP = (134000, 80000)


def framer_stall(case):
    strobes = sustained_like(case, carrier(30, 1024), 51, RESET_RELEASE, (3450000000, 3710010000), closed=8)
    case.stop = FRAMER_STOP
    done = strobes[-1] + RESET_RELEASE + 1000
    case.read_all(done, ["READ_PUSHES", "LATE", "AHEAD"])
    case.finish(done)


# STROBE BURSTS
# A symbol opened 12,000 cycles ahead of a burst of strobes 300 to 400 cycles
# apart, at RELEASE 100, so that every symbol of the burst is released before it
# can reach the egress and is dropped. No section comes during a burst. A commit
# of RELEASE 20,000 follows, and strobes every 12,000 cycles with the sections
# of their symbols, each of which must then be sent whole.
BURST_RELEASE = 100
BURST_SPACING = (300, 400)
STEADY_PERIOD = 12000
STEADY_RELEASE = 20000
STEADY_SYMBOLS = 6


def burst_settings(n):
    size = 1 << n
    prefix, prefix_long = size * 9 // 128, size * 10 // 128
    return {
        "SIZE": n,
        "PREFIX": prefix,
        "PREFIX_LONG": prefix_long,
        "SCALING": size - 1,
        "RELEASE": BURST_RELEASE,
        "BAND0": band_value(10, size - 60),
        "BAND1": band_value(9, size - 54, 1),
        "PHASE_STEP0": 0x0C35,
        "PHASE_STEP1": 0x7FE1,
    }


def grid_openings(case):
    """Opening cycle of the grid of every strobe so far, from a run of the model
    on the strobes and commits alone."""
    events = sorted((event for event in case.events if event.kind != model.BEAT),
                    key=lambda event: event.cycle)
    closed = model.run(events).closed
    openings = [None]
    for index, symbol in enumerate(closed):
        previous_end = closed[index - 1].read_end if index else symbol.cycle
        openings.append(max(symbol.cycle, previous_end))
    return openings


def strobe_bursts(case, n, bursts, first=800):
    """Bursts of the given numbers of strobes, each with its opening symbol ahead
    of it and its steady strobes after it."""
    case.configure(0, burst_settings(n))
    strobes = [first]
    for burst, count in enumerate(bursts):
        cycle = strobes[-1] + STEADY_PERIOD
        for index in range(count):
            if index:
                cycle += case.random.randint(*BURST_SPACING)
            strobes.append(cycle)
        case.configure(cycle + 1000, {"RELEASE": STEADY_RELEASE})
        for _ in range(STEADY_SYMBOLS):
            strobes.append(strobes[-1] + STEADY_PERIOD)
        if burst + 1 < len(bursts):
            case.configure(strobes[-1] + 1000, {"RELEASE": BURST_RELEASE})
    numbers = [(40 + index) % 256 for index in range(len(strobes))]
    for cycle, number in zip(strobes, numbers):
        case.strobe(cycle, number)

    # sections of every symbol followed by a steady period, once its grid is open
    openings = grid_openings(case)
    for index in range(len(strobes) - 1):
        if strobes[index + 1] - strobes[index] < STEADY_PERIOD:
            continue
        start = max(strobes[index], openings[index] or strobes[index]) + QUIET
        plan = plan_symbol(case, numbers[index], (10, 9), max_length=4)
        needed = sum(beats_of(section) for section in plan) * 13 // 10 + 4 * len(plan)
        if strobes[index + 1] - 100 - start < needed:
            continue
        burst_next = index + 2 < len(strobes) and strobes[index + 2] - strobes[index + 1] < STEADY_PERIOD
        window(case, start, strobes[index + 1], plan, None if burst_next else take_in_flight(plan))

    done = strobes[-2] + STEADY_RELEASE + output_cycles(1 << n, burst_settings(n)["PREFIX"]) + 1000
    return strobes, done


# A burst of four strobes in the grid of 2048 points: the first holds off while
# the grid of its opening symbol is read, and the other three wait behind it, so
# four closed symbols wait for a read.
def holdoff_burst_4(case):
    _, done = strobe_bursts(case, 11, [4])
    case.holdoffs = True
    case.exact_holdoffs = True
    case.read_all(done, ["SYMBOLS", "HOLDOFFS", "LATE"])
    case.finish(done)


def holdoff_burst_5(case):
    _, done = strobe_bursts(case, 11, [5])
    case.holdoffs = True
    case.exact_holdoffs = True
    case.read_all(done, ["SYMBOLS", "HOLDOFFS", "LATE"])
    case.finish(done)


# Bursts of four and then five strobes at 128 points. Every read ends before the
# next strobe, so no strobe holds off, and four and then five symbols enter the
# transform within its latency.
def transform_bursts(case):
    _, done = strobe_bursts(case, 7, [4, 5])
    case.read_all(done, ["SYMBOLS", "LATE"])
    case.finish(done)


# A burst of eight strobes at 128 points. Four symbols fill the transform, two
# grids wait for a read and two strobes wait behind a hold-off, so eight symbols
# are released before the first of them reaches the egress.
def release_burst(case):
    _, done = strobe_bursts(case, 7, [8])
    case.holdoffs = True
    case.read_all(done, ["SYMBOLS", "LATE"])
    case.read(done + 200, "HOLDOFFS", at_least=True)
    case.finish(done + 200)


# VALUES OUT OF RANGE
# Each range case commits stretches of values out of range between in-range
# ones, one commit at each strobe. Every strobe period and RELEASE leave room
# for the longest symbol (2048 points and 256 prefix samples at one sample per
# cycle), so every symbol must be released and on offer on schedule, and the
# symbol that an in-range commit closes must be bit-exact.
RANGE_SEEDS = (1, 2, 3, 4, 5, 6)
RANGE_SYMBOLS = 14
RANGE_PERIOD = 10400
RANGE_RELEASE = RANGE_PERIOD + 5000
RANGE_READS = 9700          # counter reads after each close

# A beat waits at most for a staging move of the whole buffer, 256 PRBs at one
# a cycle, and its pipeline. A first sample is offered from its release plus
# two to its release plus four, or two pulls later after a cut symbol, so two
# first samples are at most one strobe period and four cycles apart.
RANGE_BEAT_WAIT = 300
RANGE_FIRST_GAP = RANGE_PERIOD + 4

# Settings that each case tries among its random ones
RANGE_HAZARDS = [
    {"SIZE": 0, "PREFIX": 1},
    {"SIZE": 7, "PREFIX": 200},
    {"SIZE": 7, "PREFIX": 256},
    {"SIZE": 7, "PREFIX": 128},
    {"SIZE": 8, "PREFIX": 300},
    {"SIZE": 15},
    {"SIZE": 3},
]


def range_settings(case, n):
    size = 1 << n
    settings = {
        "SIZE": n,
        "PREFIX": case.random.choice([0, 1, 9, min(256, size - 1), case.random.randint(0, min(256, size - 1))]),
        "PREFIX_LONG": case.random.randint(0, min(256, size - 1)),
        "SCALING": 0x7FF,
    }
    for axc in (0, 1):
        nprb = case.random.choice([case.random.randint(1, 24), 128 if n == 7 else 11])
        settings["BAND%d" % axc] = band_value(nprb, case.random.randint(0, 2047), case.random.randint(0, 1))
    return settings


def range_mutation(case, settings):
    size = 1 << settings["SIZE"]
    kind = case.random.randrange(5)
    if kind == 0:
        settings["SIZE"] = case.random.choice([0, 1, 2, 4, 6, 12, 13, 14, 15])
    elif kind == 1:
        settings["PREFIX"] = case.random.choice([case.random.randint(257, 511),
                                                 case.random.randint(min(size, 256), 256)])
    elif kind == 2:
        settings["PREFIX_LONG"] = case.random.randint(257, 511)
    else:
        axc = kind - 3
        _, k0, dc_gap = model.band_fields(settings["BAND%d" % axc])
        settings["BAND%d" % axc] = band_value(case.random.randint(129, 255), k0, dc_gap)


def range_sections(case, number, settings):
    nprbs = [min(model.band_fields(settings["BAND%d" % axc])[0], 24) for axc in (0, 1)]
    plan = plan_symbol(case, number, nprbs, max_length=12)
    plan.append({"symbol": number + 3, "axc": 1, "first": 0, "words": [case.word(), case.word()]})
    return plan


def out_of_range(case, seed):
    case.random.seed("dlc range case %d" % seed)
    case.free_symbols = True
    case.limits = (RANGE_BEAT_WAIT, RANGE_FIRST_GAP)

    # stretches of one to three out-of-range commits, with in-range ones between
    chosen = []
    hazards = list(RANGE_HAZARDS)
    case.random.shuffle(hazards)
    while len(chosen) < RANGE_SYMBOLS - 2:
        chosen += [False] * case.random.randint(1, 2) + [True] * case.random.randint(1, 3)
    chosen = chosen[:RANGE_SYMBOLS - 2] + [False, False]

    plans = []
    flags = []
    for outside in chosen:
        n = case.random.choice([7, 7, 8, 9, 10, 11])
        settings = range_settings(case, n)
        long_prefix = case.random.random() < 0.25
        if outside and hazards and case.random.random() < 0.6:
            hazard = hazards.pop()
            settings.update(hazard)
            settings["PREFIX_LONG"] = settings["PREFIX"]
        elif outside:
            for _ in range(case.random.randint(1, 2)):
                range_mutation(case, settings)
            if settings["PREFIX_LONG"] > 256:
                long_prefix = True
        plans.append(settings)
        flags.append(long_prefix)

    numbers = [(30 * seed + index) % 256 for index in range(RANGE_SYMBOLS + 1)]
    strobes = [800 + index * RANGE_PERIOD for index in range(RANGE_SYMBOLS + 1)]
    for strobe_cycle, number, long_prefix in zip(strobes, numbers, flags + [False]):
        case.strobe(strobe_cycle, number, long_prefix)

    # each commit lands at the strobe that closes the symbol it is for
    bank = dict(model.CONFIG_RESET)
    first = dict(plans[0], RELEASE=RANGE_RELEASE,
                 PHASE_STEP0=case.random.getrandbits(16), PHASE_STEP1=case.random.getrandbits(16),
                 PHASE_LONG0=case.random.getrandbits(16), PHASE_LONG1=case.random.getrandbits(16))
    for index, settings in enumerate([first] + plans[1:]):
        changed = {name: value for name, value in settings.items() if bank[name] != value}
        bank.update(changed)
        case.configure(0 if index == 0 else strobes[index] + 200, changed)

    sections = [range_sections(case, number, settings) for number, settings in zip(numbers, plans)]
    stream_traffic(case, strobes, numbers, sections)

    # counters after every close, READ_PUSHES only after an in-range symbol
    for index, settings in enumerate(plans):
        names = ["LATE", "AHEAD", "SYMBOLS"]
        try:
            model.SymbolControl.from_bank(settings, (0, 0), flags[index])
            names.append("READ_PUSHES")
        except model.UnspecifiedStimulus:
            pass
        case.read_all(strobes[index + 1] + RANGE_READS, names)

    done = strobes[-1] + RANGE_READS + 200
    case.finish(done)


# DROPPED SYMBOLS WITH A FULL PREFIX
# The symbol closed by the third strobe has a prefix as long as the symbol as
# the egress takes it, so the prefix ends on its last pair. RELEASE 100 releases
# it at its close, before it reaches the egress, and it is dropped. The symbols
# from the next commit on are in range and must leave whole and on schedule.
PREFIX_DROP_PERIOD = 8000
PREFIX_DROP_RELEASE = 14000
PREFIX_DROP_SETTINGS = [(8, 256), (0, 2)] + [(n, prefix) for n in range(1, 8)
                                              for prefix in (1 << n, (1 << n) + 256)]
PREFIX_DROP_IN_RANGE = {"SIZE": 9, "PREFIX": 36, "PREFIX_LONG": 40, "SCALING": 0x1FF,
                        "BAND0": band_value(40, 272), "BAND1": band_value(40, 272)}


def prefix_drop(case, size, prefix):
    case.free_symbols = True
    case.configure(0, dict(PREFIX_DROP_IN_RANGE, RELEASE=PREFIX_DROP_RELEASE))
    numbers = [(60 + index) % 256 for index in range(7)]
    strobes = [800 + index * PREFIX_DROP_PERIOD for index in range(7)]
    for strobe_cycle, number in zip(strobes, numbers):
        case.strobe(strobe_cycle, number)
    case.configure(strobes[1] + 200, {"SIZE": size, "PREFIX": prefix, "RELEASE": 100})
    case.configure(strobes[2] + 200, dict(PREFIX_DROP_IN_RANGE, RELEASE=PREFIX_DROP_RELEASE))

    plans = [plan_symbol(case, number, (40, 40)) for number in numbers[:-1]]
    stream_traffic(case, strobes, numbers, plans)

    done = strobes[-1] + PREFIX_DROP_RELEASE - PREFIX_DROP_PERIOD + output_cycles(512, 36) + 1000
    case.read_all(done, ["SYMBOLS", "LATE"])
    case.finish(done)


CASES = {
    "workload": workload,
    "stalls": stalls,
    "long_stall": long_stall,
    "sizes": sizes,
    "small": small,
    "ordering": ordering,
    "core_reset": core_reset,
    "axil_reset": axil_reset,
    "commit_reset": commit_reset,
    "reset_in_flight": reset_in_flight,
    "holdoff": holdoff,
    "framer_stall": framer_stall,
    "sustained_512": sustained_512,
    "sustained_256": sustained_256,
    "sustained_128": sustained_128,
    "sustained_1024": sustained_1024,
    "sustained_256_30": sustained_256_30,
    "slow_128": slow_128,
    "slow_512": slow_512,
    "slow_1024": slow_1024,
    "slow_2048": slow_2048,
    "holdoff_burst_4": holdoff_burst_4,
    "holdoff_burst_5": holdoff_burst_5,
    "transform_bursts": transform_bursts,
    "release_burst": release_burst,
}

for range_seed in RANGE_SEEDS:
    CASES["range_%d" % range_seed] = functools.partial(out_of_range, seed=range_seed)

for drop_size, drop_prefix in PREFIX_DROP_SETTINGS:
    CASES["prefix_drop_%d_%d" % (drop_size, drop_prefix)] = functools.partial(
        prefix_drop, size=drop_size, prefix=drop_prefix)


# OUTPUT

def build(name, twiddle_multipliers):
    case = Case(name)
    CASES[name](case)

    # beats of two sections must not interleave once sorted by cycle
    spans = sorted(case.sections)
    for (_, end), (start, _) in zip(spans, spans[1:]):
        if start <= end:
            raise RuntimeError("%s: sections overlap at cycle %d" % (name, start))
    for cycle in case.stray:
        if any(start <= cycle <= end for start, end in spans):
            raise RuntimeError("%s: stray beat inside a section at cycle %d" % (name, cycle))
    events = sorted(case.events, key=lambda event: event.cycle)
    exact = [event for event in events
             if case.exact_holdoffs and event.kind == model.READ and model.NAME.get(event.address) == "HOLDOFFS"]
    for event in exact:
        event.kind = model.READ_AT_LEAST
    model.wrap_count[0] = 0
    result = model.run(events, twiddle_multipliers, case.free_symbols)
    for event in exact:
        event.kind = model.READ
    if exact:
        check_holdoff_margin(case, result)
    if model.wrap_count[0]:
        raise RuntimeError("%s: %d results overflow 16 bits" % (name, model.wrap_count[0]))
    if result.hazards:
        raise RuntimeError("%s breaks the schedule rules:\n  %s" % (name, "\n  ".join(result.hazards)))
    cycles = release_cycles(case, result)
    may_cut = early_releases(result, cycles)
    if case.stop is not None:
        may_cut |= stopped_symbols(cycles, case.stop)
    may_cut |= free_symbols(result)

    # SYMBOLS counts whole symbols only, so a symbol that may be lost lowers it
    for index, value in result.reads.items():
        event = events[index]
        lost = sum(1 for symbol in may_cut if result.closed[symbol].cycle < event.cycle)
        if model.NAME.get(event.address & 0xFFC) == "SYMBOLS" and lost:
            event.kind = model.READ_AT_LEAST
            value -= lost
        event.value = value
    result.expect = annotate(case, result, cycles, may_cut)
    return case, events, result


# The model counts a hold-off where the read before a close ends after it. With
# the framer taking every cycle, that count is exact when every close is far
# from the end of that read.
HOLDOFF_MARGIN = 500


def check_holdoff_margin(case, result):
    for previous, symbol in zip(result.closed, result.closed[1:]):
        if abs(previous.read_end - symbol.cycle) < HOLDOFF_MARGIN:
            raise RuntimeError("%s: HOLDOFFS read exactly, but the close at %d is %d cycles from a read end" % (
                case.name, symbol.cycle, previous.read_end - symbol.cycle))


# RELEASE SCHEDULE

def release_cycles(case, result):
    """Release cycle of every closed symbol, from its opening strobe and the
    RELEASE loaded for it at its close. A release already past at the close
    comes at the close, a close that finds the previous symbol still waiting
    releases it at once, and a core reset stops the timer."""
    epochs = []
    marks = 0
    for word in result.expect:
        if word >> 36 == model.RESET_MARK:
            marks += 1
        elif word >> 36 == FREE_WORD or word >> 33 & 1:
            epochs.append(marks)
    if len(epochs) != len(result.closed):
        raise RuntimeError("%s: %d first samples for %d closed symbols" % (
            case.name, len(epochs), len(result.closed)))

    cycles = []
    for index, symbol in enumerate(result.closed):
        cycle = max(symbol.opened + symbol.release, symbol.cycle)
        if index + 1 < len(result.closed) and epochs[index + 1] == epochs[index]:
            cycle = min(cycle, result.closed[index + 1].cycle)
        cycles.append(cycle)
    return cycles


def early_releases(result, cycles):
    """Symbols released too soon after the start of their read to cross the
    pipeline, which are dropped."""
    return {index for index, (symbol, cycle) in enumerate(zip(result.closed, cycles))
            if cycle < symbol.read_start + model.PIPELINE_CYCLES}


def stopped_symbols(cycles, stop):
    """Symbols whose slot between two releases meets the framer stop, and the
    first symbol released after it."""
    first, length = stop
    end = first + length
    chosen = set()
    for index, cycle in enumerate(cycles):
        following = cycles[index + 1] if index + 1 < len(cycles) else None
        if cycle < end and (following is None or following > first):
            chosen.add(index)
    after = [index for index, cycle in enumerate(cycles) if cycle >= end]
    if after:
        chosen.add(after[0])
    return chosen


def free_symbols(result):
    """Symbols closed with values out of range, whose output is not checked."""
    return {index for index, symbol in enumerate(result.closed) if symbol.control.free}


def annotate(case, result, cycles, may_cut):
    options = (OPTION_HOLDOFFS if case.holdoffs else 0) | (OPTION_STEADY if case.steady else 0)
    words = [OPTIONS_WORD << 36 | options]
    if case.limits is not None:
        beat_wait, first_gap = case.limits
        words.append(LIMITS_WORD << 36 | first_gap << 16 | beat_wait)
    index = 0
    for word in result.expect:
        if word >> 36 == FREE_WORD:
            words.append(FREE_WORD << 36 | cycles[index])
            index += 1
            continue
        if word >> 36 == model.SAMPLE and word >> 33 & 1:
            words.append(SYMBOL_WORD << 36 | int(index in may_cut) << 32 | cycles[index])
            index += 1
        words.append(word)
    return words


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    parser.add_argument("--twiddle-multipliers", type=int, default=2, choices=sorted(model.GROUPS))
    parser.add_argument("--only", choices=sorted(CASES))
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    names = [args.only] if args.only else list(CASES)
    for name in names:
        case, events, result = build(name, args.twiddle_multipliers)
        model.write_stim(os.path.join(args.out, name + ".stim"), events)
        model.write_expect(os.path.join(args.out, name + ".expect"), result.expect)
        samples = sum(1 for word in result.expect if word >> 36 == model.SAMPLE)
        cut = sum(1 for word in result.expect if word >> 36 == SYMBOL_WORD and word >> 32 & 1)
        print("%-13s %5d events %6d samples %2d symbols (%d may be cut), about %d cycles" % (
            name, len(events), samples, len(result.closed), cut, case.estimate))
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
