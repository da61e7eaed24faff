import argparse
import collections
import dataclasses
import sys
import time

FIRST_STROBE = 1000
FIFO_DEPTH = 32
MARK = 28
OLD_MARK = 4
PIPELINES = (4140, 4300)
RELEASE_STEP = 500
# Clock cycles per output sample at the full rate of 2048 points and 30 kHz:
# ten for the 1228.8 MHz grade (122.88 Msps), nine for the 1105.92 MHz grade
# of releases 2.1 and 2.2.
CYCLES_PER_SAMPLE = 10
# Reset RELEASE, RELEASE for every carrier at 30 kHz and at 15 kHz, per grade
GRADE_RELEASES = {
    10: (67456, 72456, 100000),
    9: (67456, 72456, 90000),
}
RESET_RELEASE, CARRIER_RELEASE, SLOW_CARRIER_RELEASE = GRADE_RELEASES[CYCLES_PER_SAMPLE]


def grade_releases(cycles_per_sample=None):
    return GRADE_RELEASES[CYCLES_PER_SAMPLE if cycles_per_sample is None else cycles_per_sample]


@dataclasses.dataclass(frozen=True)
class Carrier:
    spacing: int            # kHz
    size: int               # N
    prefix: int             # Ncp
    long_prefix: int        # Ncp of the first symbol of each half subframe
    half_subframe: int      # symbols per half subframe
    framer_period: int      # cycles per output sample

    @property
    def name(self):
        return f"{self.spacing} kHz, N {self.size}"

    @property
    def symbol_period(self):
        return self.period(False)

    @property
    def long_period(self):
        return self.period(True)

    def period(self, long):
        return 2 * (self.size + (self.long_prefix if long else self.prefix)) * self.framer_period


def carrier(spacing, size, cycles_per_sample=None):
    """The framer period R is 2048 cycles_per_sample / N at 30 kHz and twice
    that at 15 kHz (20480/N and 40960/N at ten cycles per sample)."""
    if cycles_per_sample is None:
        cycles_per_sample = CYCLES_PER_SAMPLE
    prefix = 9 * size // 128
    if spacing == 30:
        return Carrier(30, size, prefix, prefix + size // 64, 14, 2048 * cycles_per_sample // size)
    return Carrier(15, size, prefix, prefix + size // 128, 7, 4096 * cycles_per_sample // size)


def carriers(cycles_per_sample=None):
    return ([carrier(30, size, cycles_per_sample) for size in (256, 512, 1024, 2048)]
            + [carrier(30, 128, cycles_per_sample)]
            + [carrier(15, size, cycles_per_sample) for size in (128, 256, 512, 1024, 2048)])


CARRIERS = carriers()


def long_symbols(carrier, count, position=0):
    """Long-prefix flags of count symbols, the first at the given position of its
    half subframe."""
    return [(position + symbol) % carrier.half_subframe == 0 for symbol in range(count)]


def strobe_cycles(carrier, flags, first=FIRST_STROBE):
    strobes = [first]
    for long in flags:
        strobes.append(strobes[-1] + carrier.period(long))
    return strobes


def release_cycles(strobes, release, from_close=False):
    """Release of each closed symbol. A release that falls before the close comes
    at the close, and a close that finds the previous symbol still waiting
    releases it at once."""
    cycles = []
    for symbol in range(len(strobes) - 1):
        cycle = strobes[symbol + 1 if from_close else symbol] + release
        cycle = max(cycle, strobes[symbol + 1])
        if symbol + 2 < len(strobes):
            cycle = min(cycle, strobes[symbol + 2])
        cycles.append(cycle)
    return cycles


@dataclasses.dataclass
class Result:
    expected: int
    sent: int = 0
    missed: int = 0
    first_output: int = None
    last_output: int = None
    holdoffs: list = dataclasses.field(default_factory=list)     # (strobe, cycle, state)
    dropped: list = dataclasses.field(default_factory=list)
    cut: list = dataclasses.field(default_factory=list)
    late: list = dataclasses.field(default_factory=list)
    on_schedule: list = dataclasses.field(default_factory=list)
    read_ends: dict = dataclasses.field(default_factory=dict)
    read_margin: int = None
    crowded: list = dataclasses.field(default_factory=list)     # strobes that found no grid to fill
    most_waiting: int = 0
    top_level: int = 0
    steady_from: int = None     # strobe from which the run repeats every symbol period

    @property
    def faults(self):
        return bool(self.missed or self.holdoffs or self.dropped or self.cut or self.late)

    @property
    def good(self):
        return not self.faults and (self.sent == self.expected or self.steady_from is not None)

    @property
    def per_sample(self):
        if self.sent < 2:
            return float("nan")
        return (self.last_output - self.first_output) / (self.sent - 1)


class Model:
    def __init__(self, carrier, release, pipeline=PIPELINES[0], mark=MARK, symbols=None, position=0,
                 stall_start=None, stall_length=0, old_rules=False, from_close=False, stop_on_fault=False,
                 stop_on_holdoff=False, horizon=None, coasting=True):
        if symbols is None:
            symbols = carrier.half_subframe + 1
        self.carrier = carrier
        self.release = release
        self.pipeline = pipeline
        self.mark = mark
        self.symbols = symbols
        self.old_rules = old_rules
        self.stop_on_fault = stop_on_fault
        self.stop_on_holdoff = stop_on_holdoff
        self.coasting = coasting
        self.samples = 2 * carrier.size

        # The strobe that opens a symbol carries its prefix, and the strobe
        # period that follows is the symbol's own length.
        self.long = long_symbols(carrier, symbols + 1, position)
        self.replay_samples = [2 * (carrier.long_prefix if long else carrier.prefix) for long in self.long]
        self.symbol_samples = [self.samples + replay for replay in self.replay_samples]
        self.uniform_from = max([symbol + 1 for symbol in range(symbols) if self.long[symbol]], default=0)

        self.stall_start = 0 if stall_start is None else stall_start
        self.stall_end = self.stall_start + (0 if stall_start is None else stall_length)
        self.strobes = strobe_cycles(carrier, self.long[:symbols])
        self.release_at = release_cycles(self.strobes, release, from_close)
        self.slots = [-(-moment // carrier.framer_period) * carrier.framer_period for moment in self.release_at]
        if horizon is None:
            horizon = self.release_at[-1] + carrier.long_period + 4 * carrier.framer_period
        self.horizon = horizon
        self.result = Result(expected=sum(self.symbol_samples[:symbols]))

        # order unit and read
        self.grid_symbol = [None, None]
        self.grid_state = ["free", "free"]
        self.filling = None
        self.waiting = collections.deque()
        self.holdoff = None
        self.ready = collections.deque()
        self.reading = None
        self.read_start = 0
        self.next_strobe = 0

        # pipeline, counted in pushes
        self.pushes = 0
        self.inflight = collections.deque()      # (symbol, push that read its first sample)

        # egress
        count = symbols + 2
        self.fifo = collections.deque()
        self.entered = [False] * count
        self.entered_at = [None] * count
        self.released = [False] * count
        self.dropped = [False] * count
        self.sent = [0] * count
        self.first_sent = [None] * count
        self.replay_open = set()
        self.replay_symbol = None
        self.replay_left = 0
        self.next_release = 0

        # registered flags
        self.almost_full = False
        self.replay_hold = False
        self.run_flag = False

    # ORDER UNIT
    def take_strobe(self, strobe, cycle):
        if self.filling is not None:
            self.grid_state[self.filling] = "ready"
            self.ready.append(self.filling)
        target = 0 if self.filling is None else 1 - self.filling
        self.filling = None
        if self.grid_state[target] == "free":
            self.open_grid(target, strobe)
        else:
            self.holdoff = (target, strobe)
            self.result.holdoffs.append((strobe, cycle, self.grid_state[target]))

    def open_grid(self, grid, symbol):
        self.grid_state[grid] = "filling"
        self.grid_symbol[grid] = symbol
        self.filling = grid

    def take_waiting(self, cycle):
        while self.waiting and self.holdoff is None:
            self.take_strobe(self.waiting.popleft(), cycle)

    def end_read(self, cycle):
        grid = self.reading
        symbol = self.grid_symbol[grid]
        self.result.read_ends[symbol] = cycle
        self.grid_state[grid] = "free"
        self.reading = None
        if self.holdoff is not None and self.holdoff[0] == grid:
            self.open_grid(grid, self.holdoff[1])
            self.holdoff = None
            self.take_waiting(cycle)

    # EGRESS
    # Samples that already stand in the output and skid registers are never
    # cut. Both hold one while the framer waits, but the skid register is
    # still empty in the cycle after a pull.
    def release_symbol(self, symbol, cycle):
        held = 1 if self.result.last_output == cycle - 1 else 2
        if not self.old_rules:
            for earlier in range(symbol):
                left = self.symbol_samples[earlier] - self.sent[earlier]
                if self.released[earlier] and not self.dropped[earlier] and left > held:
                    self.drop(earlier)
                    self.result.cut.append(earlier)
            if not self.entered[symbol]:
                self.drop(symbol)
                self.result.dropped.append(symbol)
        elif not self.entered[symbol]:
            self.result.late.append(symbol)
        self.released[symbol] = True

    def drop(self, symbol):
        self.dropped[symbol] = True
        self.replay_open.discard(symbol)
        if self.replay_symbol == symbol:
            self.replay_left = 0

    def pullable(self):
        if self.replay_left:
            return True
        if not self.fifo:
            return False
        symbol, index = self.fifo[0]
        return not self.dropped[symbol] and (index > 0 or self.released[symbol])

    def send(self, symbol, cycle):
        result = self.result
        if self.sent[symbol] == 0:
            self.first_sent[symbol] = cycle
        self.sent[symbol] += 1
        total = self.symbol_samples[symbol]
        if self.sent[symbol] == total and self.first_sent[symbol] == self.slots[symbol] \
                and cycle == self.slots[symbol] + (total - 1) * self.carrier.framer_period:
            result.on_schedule.append(symbol)
        if result.first_output is None:
            result.first_output = cycle
        result.last_output = cycle
        result.sent += 1

    # The prefix read that ends the replay is fetched while the word before it
    # is sent, so the replay hold is lifted with two samples still to go.
    def pull(self, cycle):
        if self.replay_left:
            self.replay_left -= 1
            if self.replay_left <= 2:
                self.replay_open.discard(self.replay_symbol)
            self.send(self.replay_symbol, cycle)
            return
        symbol, index = self.fifo.popleft()
        self.send(symbol, cycle)
        if index == self.samples - 1 and self.replay_samples[symbol]:
            self.replay_symbol = symbol
            self.replay_left = self.replay_samples[symbol]
            if self.replay_left <= 2:
                self.replay_open.discard(symbol)

    # PIPELINE
    def pipe_head(self):
        position = self.pushes - self.pipeline
        inflight = self.inflight
        while inflight and position >= inflight[0][1] + self.samples:
            inflight.popleft()
        if inflight and position >= inflight[0][1]:
            return inflight[0][0], position - inflight[0][1]
        return None

    def push(self, cycle):
        if self.reading is None and self.ready:
            self.reading = self.ready.popleft()
            self.grid_state[self.reading] = "reading"
            self.read_start = self.pushes
            self.inflight.append((self.grid_symbol[self.reading], self.pushes))
        leaving = self.pipe_head()
        self.pushes += 1
        if self.reading is not None and self.pushes - self.read_start == self.samples:
            self.end_read(cycle)
        if leaving is None:
            return 0
        symbol, index = leaving
        self.fifo.append(leaving)
        # The prefix is complete long before the next symbol's first sample
        # comes up, so the replay is counted as open from the first sample on.
        if index == 0:
            self.entered[symbol] = True
            self.entered_at[symbol] = cycle
            if not self.dropped[symbol]:
                self.replay_open.add(symbol)
        return 1

    # ONE CYCLE
    def step(self, cycle):
        enable = self.run_flag and not self.almost_full and not self.replay_hold
        level = len(self.fifo)

        while self.next_release < self.symbols and cycle == self.release_at[self.next_release]:
            self.release_symbol(self.next_release, cycle)
            self.next_release += 1

        # read side, one FIFO read per cycle, framer every R cycles
        dropping = bool(self.fifo) and self.dropped[self.fifo[0][0]]
        if dropping:
            self.fifo.popleft()
        if cycle % self.carrier.framer_period == 0 and not self.stall_start <= cycle < self.stall_end:
            if self.replay_left or (not dropping and self.pullable()):
                self.pull(cycle)
            elif self.result.first_output is not None and self.result.sent < self.result.expected:
                self.result.missed += 1

        written = self.push(cycle) if enable else 0

        # A read that ends in the cycle of the strobe frees its grid in time.
        if self.next_strobe < len(self.strobes) and cycle == self.strobes[self.next_strobe]:
            strobe = self.next_strobe
            self.next_strobe += 1
            if self.filling is None and strobe > 0 and "free" not in self.grid_state:
                self.result.crowded.append((strobe, tuple(self.grid_state)))
            self.waiting.append(strobe)
            self.take_waiting(cycle)
            self.result.most_waiting = max(self.result.most_waiting, len(self.waiting))

        # flags for the next cycle
        almost_full = level + written >= self.mark
        head = self.pipe_head()
        replay_hold = (head is not None and head[1] == 0
                       and any(symbol < head[0] for symbol in self.replay_open))
        run_flag = self.reading is not None or bool(self.ready) or bool(self.inflight)
        self.almost_full, self.replay_hold, self.run_flag = almost_full, replay_hold, run_flag
        self.result.top_level = max(self.result.top_level, len(self.fifo))

    # SKIPPING QUIET CYCLES
    def next_pull(self, cycle):
        period = self.carrier.framer_period
        slot = -(-cycle // period) * period
        if self.stall_start <= slot < self.stall_end:
            slot = -(-self.stall_end // period) * period
        return slot

    def pull_slots(self, start, stop):
        period = self.carrier.framer_period
        count = (stop - 1) // period - (start - 1) // period
        low, high = max(start, self.stall_start), min(stop, self.stall_end)
        if low < high:
            count -= (high - 1) // period - (low - 1) // period
        return count

    def upcoming(self):
        cycle = self.horizon
        if self.next_strobe < len(self.strobes):
            cycle = min(cycle, self.strobes[self.next_strobe])
        if self.next_release < self.symbols:
            cycle = min(cycle, self.release_at[self.next_release])
        return cycle

    def coast(self, cycle):
        following = cycle + 1
        fifo = self.fifo
        if fifo and self.dropped[fifo[0][0]]:
            return following
        pullable = self.pullable()
        stop = self.upcoming()
        if pullable:
            stop = min(stop, self.next_pull(following))
        result = self.result
        counting = not pullable and result.first_output is not None and result.sent < result.expected

        # A cycle with no push and no event only registers the flags again, and
        # only the almost-full flag can change then, because the read is left out
        # of its next state.
        if not self.run_flag or self.almost_full or self.replay_hold:
            if stop == following:
                return following
            almost_full = len(fifo) >= self.mark
            if almost_full != self.almost_full:
                self.almost_full = almost_full
                stop = following + 1
            elif pullable and almost_full and stop < self.upcoming():
                return self.glide(stop)
            if counting:
                result.missed += self.pull_slots(following, stop)
            return stop

        # a run of pushes that carry empty samples out
        if len(fifo) >= self.mark or (self.reading is None and self.ready) or not self.inflight:
            return following
        gap = self.inflight[0][1] - (self.pushes - self.pipeline)
        if self.reading is not None:
            gap = min(gap, self.samples - (self.pushes - self.read_start))
        stop = min(following + gap - 1, stop)
        if stop <= following:
            return following
        if counting:
            result.missed += self.pull_slots(following, stop)
        self.pushes += stop - following
        return stop

    def glide(self, slot):
        """Run whole framer periods in which one pull lets exactly one sample in."""
        period = self.carrier.framer_period
        fifo = self.fifo
        symbol, index = fifo[0]
        head = self.pipe_head()
        if (self.replay_left or len(fifo) != self.mark or head is None or head[0] != symbol
                or self.sent[symbol] == 0 or (self.reading is None and self.ready) or period < 4):
            return slot
        count = min(self.samples - 1 - index, self.samples - head[1],
                    (self.upcoming() - slot - 3) // period + 1)
        if self.reading is not None:
            count = min(count, self.samples - (self.pushes - self.read_start) - 1)
        if self.stall_start > slot:
            count = min(count, (self.stall_start - slot - 1) // period + 1)
        if count < 2:
            return slot
        fifo.extend((symbol, head[1] + offset) for offset in range(count))
        for _ in range(count):
            fifo.popleft()
        self.pushes += count
        self.sent[symbol] += count
        last = slot + (count - 1) * period
        self.result.sent += count
        self.result.last_output = last
        return last + 3

    # STEADY STATE
    def snapshot(self):
        strobe = self.next_strobe

        def relative(symbol):
            return None if symbol is None else symbol - strobe

        window = []
        for symbol in range(strobe - 3, strobe + 2):
            if 0 <= symbol < len(self.entered):
                first = self.first_sent[symbol]
                window.append((self.entered[symbol], self.released[symbol], self.dropped[symbol],
                               self.sent[symbol], None if first is None else first - self.slots[symbol]))
            else:
                window.append(None)
        # the two grids swap roles at every strobe
        def grid(index):
            return None if index is None else index ^ (strobe & 1)

        order = (grid(0), grid(1))
        holdoff = None if self.holdoff is None else (grid(self.holdoff[0]), relative(self.holdoff[1]))
        return (tuple(relative(self.grid_symbol[index]) for index in order),
                tuple(self.grid_state[index] for index in order), grid(self.filling),
                tuple(map(relative, self.waiting)), holdoff, tuple(map(grid, self.ready)), grid(self.reading),
                self.read_start - self.pushes,
                tuple((relative(symbol), start - self.pushes) for symbol, start in self.inflight),
                tuple((relative(symbol), index) for symbol, index in self.fifo), tuple(window),
                tuple(sorted(map(relative, self.replay_open))), relative(self.replay_symbol),
                self.replay_left, self.next_release - strobe,
                self.almost_full, self.replay_hold, self.run_flag)

    def run(self):
        cycle = 0
        result = self.result
        previous = None
        while cycle < self.horizon:
            # Once the framer runs freely and the last long-prefix symbol is
            # behind, the inputs repeat every symbol period, so a state that
            # repeats from one strobe to the next repeats for good.
            if (self.stop_on_fault or self.stop_on_holdoff) and cycle >= self.stall_end \
                    and self.uniform_from < self.next_strobe < len(self.strobes) \
                    and cycle == self.strobes[self.next_strobe]:
                current = self.snapshot()
                if current == previous:
                    result.steady_from = self.next_strobe - 1
                    break
                previous = current
            self.step(cycle)
            if (self.stop_on_fault and result.faults) or (self.stop_on_holdoff and result.holdoffs):
                break
            cycle = self.coast(cycle) if self.coasting else cycle + 1
        margins = [self.strobes[symbol + 2] - end for symbol, end in result.read_ends.items()
                   if symbol + 2 < len(self.strobes)]
        result.read_margin = min(margins) if margins else None
        assert result.top_level <= FIFO_DEPTH
        return result


def simulate(carrier, release, **options):
    return Model(carrier, release, **options).run()


# SUSTAINED SWEEP
# Each carrier runs one half subframe and one more symbol twice, once from its
# long-prefix symbol and once from the middle of a half subframe, so that a
# long symbol is met both right after reset and in steady state.
def positions(carrier):
    return 0, carrier.half_subframe // 2


def releases(carrier, step=RELEASE_STEP):
    return range(-(-carrier.symbol_period // step) * step, 2 * carrier.symbol_period, step)


def sustained_good(carrier, release, mark, pipeline, symbols=None):
    return all(simulate(carrier, release, pipeline=pipeline, mark=mark, symbols=symbols, position=position,
                        stop_on_fault=True).good
               for position in positions(carrier))


def good_releases(carrier, mark, pipeline, step=RELEASE_STEP, symbols=None):
    return [release for release in releases(carrier, step) if sustained_good(carrier, release, mark, pipeline, symbols)]


def describe(good, step):
    if not good:
        return "none"
    runs = []
    start = previous = good[0]
    for release in good[1:]:
        if release != previous + step:
            runs.append((start, previous))
            start = release
        previous = release
    runs.append((start, previous))
    return ", ".join(f"{low:,} to {high:,}" if low != high else f"{low:,}" for low, high in runs)


def number(value):
    return "-" if value is None else f"{value:,}"


def table(step, symbols, cycles_per_sample=None):
    reset_release, carrier_release, slow_release = grade_releases(cycles_per_sample)
    print(f"{cycles_per_sample or CYCLES_PER_SAMPLE} cycles per sample at 2048 points and 30 kHz")
    print(f"sustained run: exactly R cycles per sample, no hold-off, drop or cut, over a half subframe and "
          f"one symbol from two positions; RELEASE from T in steps of {step:,}; good for both pipelines "
          f"unless a lowest value is given per pipeline")
    header = (f"{'carrier':16} {'Ncp':>4} {'long':>4} {'R':>4} {'MARK':>4}  {'lowest':>7} {'at 4,140':>8} "
              f"{'at 4,300':>8} {'highest':>7}  {reset_release:>7,} {carrier_release:>7,} {slow_release:>7,}  good RELEASE")
    print(header)
    print("-" * len(header))
    for carrier in carriers(cycles_per_sample):
        for mark in (MARK, OLD_MARK):
            each = [good_releases(carrier, mark, pipeline, step, symbols) for pipeline in PIPELINES]
            good = sorted(set(each[0]) & set(each[1]))
            lowest = [number(runs[0] if runs else None) for runs in each]
            chosen = (reset_release, carrier_release, None) if carrier.spacing == 30 else (None, None, slow_release)
            inside = ["-" if release is None else
                      "yes" if all(sustained_good(carrier, release, mark, pipeline, symbols)
                                   for pipeline in PIPELINES) else "no"
                      for release in chosen]
            print(f"{carrier.name:16} {carrier.prefix:4d} {carrier.long_prefix:4d} {carrier.framer_period:4d} "
                  f"{mark:4d}  {number(good[0] if good else None):>7} {lowest[0]:>8} {lowest[1]:>8} "
                  f"{number(good[-1] if good else None):>7}  {inside[0]:>7} {inside[1]:>7} {inside[2]:>7}  "
                  f"{describe(good, step)}", flush=True)


# FRAMER STALL
def stall_carriers(cycles_per_sample=None):
    return carrier(30, 1024, cycles_per_sample), carrier(30, 2048, cycles_per_sample)


def bound_carriers(cycles_per_sample=None):
    return stall_carriers(cycles_per_sample) + (carrier(15, 2048, cycles_per_sample),)


STALL_CARRIERS = stall_carriers()
BOUND_CARRIERS = bound_carriers()
STALL_LENGTH = 80000
STALL_SYMBOLS = 12


def stall_start(carrier, release):
    return FIRST_STROBE + carrier.long_period + release + carrier.symbol_period // 2


def stall_run(carrier, release=RESET_RELEASE, length=STALL_LENGTH, start=None, old_rules=False,
              symbols=STALL_SYMBOLS, pipeline=PIPELINES[0], mark=MARK):
    if start is None:
        start = stall_start(carrier, release)
    model = Model(carrier, release, pipeline=pipeline, mark=mark, symbols=symbols, stall_start=start,
                  stall_length=length, old_rules=old_rules,
                  horizon=FIRST_STROBE + (symbols + 3) * carrier.symbol_period + release + length)
    result = model.run()
    back = None
    for symbol in range(symbols):
        if model.release_at[symbol] > start and all(later in result.on_schedule for later in range(symbol, symbols)):
            back = symbol
            break
    return model, result, back


def symbols_text(symbols):
    return " ".join(map(str, symbols)) or "-"


def stall_table(release, length, pipeline, cycles_per_sample=None):
    print(f"framer stop of {length:,} cycles from the middle of symbol 1's output; RELEASE {release:,}, "
          f"pipeline {pipeline:,}, MARK {MARK}, {STALL_SYMBOLS} symbols")
    header = (f"{'carrier':16} {'rules':5}  {'dropped':8} {'cut':6} {'late':22} {'back':>4} {'stop end to':>11}  "
              f"{'hold-offs':>9} {'on ready':>8} {'no grid':>7}")
    print(header)
    print("-" * len(header))
    for carrier in stall_carriers(cycles_per_sample):
        for old_rules in (False, True):
            model, result, back = stall_run(carrier, release, length, old_rules=old_rules, pipeline=pipeline)
            after = model.slots[back] - model.stall_end if back is not None else None
            ready = sum(1 for _, _, state in result.holdoffs if state == "ready")
            print(f"{carrier.name:16} {'old' if old_rules else 'new':5}  {symbols_text(result.dropped):8} "
                  f"{symbols_text(result.cut):6} {symbols_text(result.late):22} {number(back):>4} "
                  f"{number(after):>11}  {len(result.holdoffs):9d} {ready:8d} {len(result.crowded):7d}")
    print("back: first symbol from which every symbol is sent whole from its release slot")
    print("stop end to: cycles from the end of the stop to that symbol's first sample")
    print("on ready: hold-offs whose grid was closed and not yet read (the rest were being read)")
    print("no grid: strobes that found both grids closed and unread or being read")


# HOLD-OFF BOUND AFTER A STALL
def stall_cases(carrier, phases):
    period = carrier.symbol_period
    base = FIRST_STROBE + 2 * period
    lengths = [1000, period // 4, period // 2, period, STALL_LENGTH, 2 * period, 3 * period, 8 * period]
    for phase in range(phases):
        for length in lengths:
            yield base + phase * period // phases, length


def stall_model(carrier, release, start, length, pipeline, stop=True, symbols=8):
    return Model(carrier, release, pipeline=pipeline, symbols=symbols, stall_start=start,
                 stall_length=length, stop_on_holdoff=stop,
                 horizon=FIRST_STROBE + (symbols + 2) * carrier.symbol_period + release)


def first_holdoff(carrier, release, phases, pipeline=PIPELINES[0]):
    for start, length in stall_cases(carrier, phases):
        if stall_model(carrier, release, start, length, pipeline).run().holdoffs:
            return start, length
    return None


def holdoff_bound(carrier, phases, low=RESET_RELEASE):
    high = 2 * carrier.symbol_period - 1
    if first_holdoff(carrier, high, phases) is None:
        return high, None
    while high - low > 1:
        middle = (low + high) // 2
        if first_holdoff(carrier, middle, phases) is None:
            low = middle
        else:
            high = middle
    return low, first_holdoff(carrier, high, phases)


def read_lateness(carrier, release, start, length):
    """Cycles from each reopening strobe to the end of the read it waited for, for the stalled run."""
    model = stall_model(carrier, release, start, length, PIPELINES[0], stop=False)
    result = model.run()
    return {strobe: result.read_ends[strobe - 2] - model.strobes[strobe]
            for strobe, _, _ in result.holdoffs if strobe - 2 in result.read_ends}


def bound_table(phases, cycles_per_sample=None):
    count = phases * len(list(stall_cases(STALL_CARRIERS[0], 1)))
    print(f"largest RELEASE with no hold-off after a framer stop; {count} stops per RELEASE "
          f"({phases} start phases, lengths 1,000 cycles to 8 symbols), MARK {MARK}")
    header = f"{'carrier':16} {'2T - 2N':>7} {'bound':>7} {'2T-2N-bound':>11} {'at 4,300':>8}  bounding case at bound + 1"
    print(header)
    print("-" * len(header))
    for carrier in bound_carriers(cycles_per_sample):
        bound, case = holdoff_bound(carrier, phases, grade_releases(cycles_per_sample)[0])
        limit = 2 * carrier.symbol_period - 2 * carrier.size
        other = "pass" if first_holdoff(carrier, bound, phases, PIPELINES[1]) is None else "FAIL"
        text = "none up to 2T - 1"
        if case is not None:
            start, length = case
            lateness = read_lateness(carrier, bound + 1, start, length)
            strobe, late = next(iter(lateness.items()))
            text = (f"stop from {start:,} for {length:,}: read ends {late:+d} after strobe {strobe}, "
                    f"{len(lateness)} hold-offs")
        print(f"{carrier.name:16} {limit:7,} {bound:7,} {limit - bound:11d} {other:>8}  {text}")


# FIFO DEPTH
# The empty pushes between two symbols pass after the last body sample of the
# first has entered the FIFO, in the time that the FIFO's content and the
# prefix replay take to leave, (MARK + 2 Ncp) R cycles.
def count_shortfall(carrier, pipeline, mark):
    return pipeline - 2 * carrier.size - (mark + 2 * carrier.prefix) * carrier.framer_period


def first_sample_lateness(carrier, release, pipeline, mark):
    """Cycles from the release of a normal symbol that follows a normal one to
    the entry of its first sample into the FIFO."""
    model = Model(carrier, release, pipeline=pipeline, mark=mark, symbols=3,
                  position=carrier.half_subframe // 2)
    model.run()
    return model.entered_at[1] - model.release_at[1]


def fifo_table(release, cycles_per_sample=None):
    print(f"a normal symbol after a normal one at RELEASE {release:,}: cycles by which the empty pushes overrun "
          f"the next release, by the count (pipeline - 2N - (MARK + 2 Ncp) R) and in the cycle model (first "
          f"sample into the FIFO less release), pipelines {PIPELINES[0]:,} and {PIPELINES[1]:,}")
    header = f"{'carrier':16} {'Ncp':>4} {'R':>4} {'MARK':>4}  {'count':>11}  {'cycle model':>11}"
    print(header)
    print("-" * len(header))
    for carrier in carriers(cycles_per_sample):
        if carrier.spacing != 30:
            continue
        for mark in (OLD_MARK, MARK):
            count = [count_shortfall(carrier, pipeline, mark) for pipeline in PIPELINES]
            late = [first_sample_lateness(carrier, release, pipeline, mark) for pipeline in PIPELINES]
            print(f"{carrier.name:16} {carrier.prefix:4d} {carrier.framer_period:4d} {mark:4d}  "
                  f"{count[0]:5d} {count[1]:5d}  {late[0]:5d} {late[1]:5d}")


# SINGLE RUNS
def single(arguments):
    chosen = carrier(arguments.spacing, arguments.size, arguments.cycles_per_sample)
    origin = "closing" if arguments.from_close else "opening"
    print(f"{chosen.name}, Ncp {chosen.prefix}, long {chosen.long_prefix}, R {chosen.framer_period}, "
          f"MARK {arguments.mark}, pipeline {arguments.pipeline:,}, first symbol at position {arguments.position}, "
          f"release from the {origin} strobe")
    print("release  cycles/sample  missed  hold-offs  dropped  cut  read margin")
    for release in arguments.release:
        result = simulate(chosen, release, pipeline=arguments.pipeline, mark=arguments.mark,
                          symbols=arguments.symbols, position=arguments.position,
                          from_close=arguments.from_close)
        print(f"{release:7d}  {result.per_sample:13.4f}  {result.missed:6d}  {len(result.holdoffs):9d}  "
              f"{symbols_text(result.dropped):>7}  {symbols_text(result.cut):>3}  {result.read_margin!s:>11}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", type=int, nargs="*")
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--stall", action="store_true")
    parser.add_argument("--bound", action="store_true")
    parser.add_argument("--fifo", type=int, nargs="?", const=-1, metavar="RELEASE")
    parser.add_argument("--step", type=int, default=RELEASE_STEP)
    parser.add_argument("--symbols", type=int)
    parser.add_argument("--position", type=int, default=0)
    parser.add_argument("--from-close", action="store_true")
    parser.add_argument("--phases", type=int, default=8)
    parser.add_argument("--spacing", type=int, choices=(15, 30), default=30)
    parser.add_argument("--size", type=int, default=2048)
    parser.add_argument("--mark", type=int, default=MARK)
    parser.add_argument("--pipeline", type=int, default=PIPELINES[0])
    parser.add_argument("--stall-release", type=int)
    parser.add_argument("--stall-length", type=int, default=STALL_LENGTH)
    parser.add_argument("--cycles-per-sample", type=int, choices=sorted(GRADE_RELEASES), default=CYCLES_PER_SAMPLE,
                        help="framer cycles per sample at 2048 points and 30 kHz: 10 for the 1228.8 MHz grade, "
                             "9 for the 1105.92 MHz grade")
    arguments = parser.parse_args()
    cycles = arguments.cycles_per_sample
    if arguments.stall_release is None:
        arguments.stall_release = grade_releases(cycles)[0]
    if arguments.fifo == -1:
        arguments.fifo = grade_releases(cycles)[1]

    began = time.time()
    if arguments.table:
        table(arguments.step, arguments.symbols, cycles)
    if arguments.stall:
        stall_table(arguments.stall_release, arguments.stall_length, arguments.pipeline, cycles)
    if arguments.bound:
        bound_table(arguments.phases, cycles)
    if arguments.fifo:
        fifo_table(arguments.fifo, cycles)
    if arguments.release:
        single(arguments)
    if not (arguments.table or arguments.stall or arguments.bound or arguments.fifo or arguments.release):
        parser.print_usage()
        return 2
    print(f"({time.time() - began:.0f} s)", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
