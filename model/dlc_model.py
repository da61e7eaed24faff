import math

# ARITHMETIC
#
# Sizes are given as n = log2 N (7 to 11) throughout, as in the control word.

TWIDDLE_UNIT = 14

GROUPS = {
    2: (4, 4, 3),
    3: (3, 3, 3, 2),
    4: (3, 2, 2, 2, 2),
    5: (2, 2, 2, 2, 2, 1),
}


def conv_round(x, f):
    if f == 0:
        return x
    quotient = x >> f
    remainder = x - (quotient << f)
    half = 1 << (f - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Wraps of out-of-range results, counted so that case generation can refuse
# settings that overflow.
wrap_count = [0]


def wrap16(x):
    if not -0x8000 <= x <= 0x7FFF:
        wrap_count[0] += 1
    return ((x + 0x8000) & 0xFFFF) - 0x8000


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def _round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


_FIRST_OCTANT = [
    (_round_half_away(16384 * math.cos(2 * math.pi * e / 2048)),
     _round_half_away(16384 * math.sin(2 * math.pi * e / 2048)))
    for e in range(257)
]


def _make_twiddles():
    table = []
    for e in range(2048):
        quadrant, f = divmod(e, 512)
        if f <= 256:
            c, s = _FIRST_OCTANT[f]
        else:
            s, c = _FIRST_OCTANT[512 - f]
        for _ in range(quadrant):
            c, s = -s, c
        table.append((c, s))
    return tuple(table)


TWIDDLES = _make_twiddles()


def twiddle(e):
    return TWIDDLES[e]


def cmul(x, e):
    xi, xq = x
    c, s = TWIDDLES[e % 2048]
    yi = wrap16(conv_round(xi * c - xq * s, TWIDDLE_UNIT))
    yq = wrap16(conv_round(xi * s + xq * c, TWIDDLE_UNIT))
    return yi, yq


def expand(mantissa, exponent):
    if not -256 <= mantissa <= 255:
        raise ValueError("mantissa %d is not a 9-bit value" % mantissa)
    return wrap16(mantissa << min(exponent & 0xF, 6))


def _check_size(n):
    if not 7 <= n <= 11:
        raise ValueError("n is log2 of the size, 7 to 11, not %r" % (n,))
    return 1 << n


def band_map(k, n, nprb, k0, dc_gap):
    size = _check_size(n)
    u = (k - k0) % size
    if dc_gap:
        if u == 6 * nprb:
            return None
        if u > 6 * nprb:
            u -= 1
    if u >= 12 * nprb:
        return None
    return divmod(u, 12)


def rotation_index(k, n, ncp, theta):
    size = _check_size(n)
    return ((theta >> 5) - ((k * ncp) % size) * (2048 // size)) % 2048


def rotate(x, k, n, ncp, theta):
    return cmul(x, rotation_index(k, n, ncp, theta))


def advance_phase(theta, step, symbol, previous, long_step=None):
    theta += step * ((symbol - previous) % 256)
    if long_step is not None:
        theta += long_step - step
    return theta % 65536


def _butterfly(top, bottom, scale):
    total = (top[0] + bottom[0], top[1] + bottom[1])
    difference = (top[0] - bottom[0], top[1] - bottom[1])
    if scale:
        total = (conv_round(total[0], 1), conv_round(total[1], 1))
        difference = (conv_round(difference[0], 1), conv_round(difference[1], 1))
    return ((wrap16(total[0]), wrap16(total[1])),
            (wrap16(difference[0]), wrap16(difference[1])))


def ifft(x_stream, n, scaling, twiddle_multipliers):
    size = _check_size(n)
    if len(x_stream) != size:
        raise ValueError("expected %d samples, got %d" % (size, len(x_stream)))
    data = [(wrap16(i), wrap16(q)) for i, q in x_stream]

    start = 0
    for group_size in GROUPS[twiddle_multipliers]:
        stage_base = 1 << start
        active = min(group_size, n - start)

        # general multiplier ahead of the group
        if start > 0 and active > 0:
            block = 1 << (start + active)
            for p in range(size):
                r = p % block
                q = bitrev(r // stage_base, active)
                j = r % stage_base
                data[p] = cmul(data[p], (q * j * 2048 // block) % 2048)

        for t in range(1, group_size + 1):
            stage = start + t
            if stage > n:
                break
            half = 1 << (stage - 1)
            scale = (scaling >> (stage - 1)) & 1
            for p in range(size):
                if p % (2 * half) < half:
                    continue
                u = (p // stage_base) % (1 << (t - 1))
                bottom = cmul(data[p], u * 2048 >> t)
                data[p - half], data[p] = _butterfly(data[p - half], bottom, scale)
        start += group_size

    return data


# REGISTERS

ID_VALUE = 0x444C4303

ADDRESS = {
    "ID": 0x000,
    "COMMIT": 0x004,
    "SIZE": 0x010,
    "PREFIX": 0x014,
    "SCALING": 0x018,
    "RELEASE": 0x01C,
    "BAND0": 0x020,
    "BAND1": 0x024,
    "PHASE_STEP0": 0x028,
    "PHASE_STEP1": 0x02C,
    "PREFIX_LONG": 0x030,
    "PHASE_LONG0": 0x034,
    "PHASE_LONG1": 0x038,
    "LATE": 0x040,
    "AHEAD": 0x044,
    "MALFORMED": 0x048,
    "SKIPS": 0x04C,
    "HOLDOFFS": 0x050,
    "UNDERRUNS": 0x054,
    "READ_PUSHES": 0x058,
    "SYMBOLS": 0x05C,
}
NAME = {address: name for name, address in ADDRESS.items()}

FIELD_MASK = {
    "SIZE": 0xF,
    "PREFIX": 0x1FF,
    "SCALING": 0x7FF,
    "RELEASE": 0x3FFFF,
    "BAND0": 0x017FFFFF,
    "BAND1": 0x017FFFFF,
    "PHASE_STEP0": 0xFFFF,
    "PHASE_STEP1": 0xFFFF,
    "PREFIX_LONG": 0x1FF,
    "PHASE_LONG0": 0xFFFF,
    "PHASE_LONG1": 0xFFFF,
}

CONFIG_RESET = {
    "SIZE": 11,
    "PREFIX": 144,
    "SCALING": 0x7FF,
    "RELEASE": 67456,
    "BAND0": 0x0005846A,
    "BAND1": 0x0005846A,
    "PHASE_STEP0": 0,
    "PHASE_STEP1": 0,
    "PREFIX_LONG": 176,
    "PHASE_LONG0": 0,
    "PHASE_LONG1": 0,
}

COUNTERS = ("LATE", "AHEAD", "MALFORMED", "SKIPS", "HOLDOFFS", "UNDERRUNS",
            "READ_PUSHES", "SYMBOLS")

COMPRESSION_HEADER = 0x91
PRB_BYTES = 28


def band_fields(value):
    return value & 0xFF, (value >> 8) & 0x7FF, (value >> 24) & 1


def band_value(nprb, k0, dc_gap=0):
    return (dc_gap << 24) | (k0 << 8) | nprb


# CASE FILES

BEAT = 0x01
STROBE = 0x02
WRITE = 0x03
READ = 0x04
CORE_RESET = 0x05
AXIL_RESET = 0x06
READ_AT_LEAST = 0x07
END = 0xFF

SAMPLE = 0x0
RESET_MARK = 0x1
FREE_SYMBOL = 0x4
EXPECT_END = 0xF


class UnspecifiedStimulus(ValueError):
    pass


class Event:
    __slots__ = ("cycle", "kind", "data", "keep", "user", "last", "number",
                 "long_prefix", "address", "value", "length")

    def __init__(self, cycle, kind, data=0, keep=0xFFFF, user=0, last=0,
                 number=0, long_prefix=0, address=0, value=None, length=0):
        self.cycle = cycle
        self.kind = kind
        self.data = data
        self.keep = keep
        self.user = user
        self.last = last
        self.number = number
        self.long_prefix = long_prefix
        self.address = address
        self.value = value
        self.length = length

    def encode(self):
        word = (self.cycle << 160) | (self.kind << 152)
        if self.kind == BEAT:
            word |= (self.last << 145) | (self.user << 144) | (self.keep << 128) | self.data
        elif self.kind == STROBE:
            word |= (self.long_prefix & 1) << 8 | self.number & 0xFF
        elif self.kind in (WRITE, READ, READ_AT_LEAST):
            word |= (self.address << 32) | (self.value & 0xFFFFFFFF)
        elif self.kind in (CORE_RESET, AXIL_RESET, END):
            word |= self.length
        return "%048x" % word

    @classmethod
    def decode(cls, text):
        word = int(text, 16)
        cycle = word >> 160
        kind = (word >> 152) & 0xFF
        if kind == BEAT:
            return cls(cycle, kind, data=word & ((1 << 128) - 1),
                       keep=(word >> 128) & 0xFFFF, user=(word >> 144) & 1,
                       last=(word >> 145) & 1)
        if kind == STROBE:
            return cls(cycle, kind, number=word & 0xFF, long_prefix=(word >> 8) & 1)
        if kind in (WRITE, READ, READ_AT_LEAST):
            return cls(cycle, kind, address=(word >> 32) & 0xFFF,
                       value=word & 0xFFFFFFFF)
        return cls(cycle, kind, length=word & 0xFFFFFFFF)

    def __repr__(self):
        if self.kind == BEAT:
            return "Event(%d, beat user=%d last=%d keep=%04x)" % (
                self.cycle, self.user, self.last, self.keep)
        if self.kind == STROBE:
            return "Event(%d, strobe %d%s)" % (self.cycle, self.number, " long" if self.long_prefix else "")
        if self.kind in (WRITE, READ, READ_AT_LEAST):
            return "Event(%d, kind %d %s %r)" % (
                self.cycle, self.kind, NAME.get(self.address & 0xFFC, hex(self.address)),
                self.value)
        return "Event(%d, kind %d length %d)" % (self.cycle, self.kind, self.length)


def read_stim(path):
    with open(path) as stim:
        return [Event.decode(line.strip()) for line in stim if line.strip()]


def write_stim(path, events):
    with open(path, "w") as stim:
        for event in events:
            stim.write(event.encode() + "\n")


def sample_word(first, axc, sample):
    i, q = sample
    return (SAMPLE << 36) | (first << 33) | (axc << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def write_expect(path, words):
    with open(path, "w") as expect:
        for word in words:
            expect.write("%010x\n" % word)
        expect.write("%010x\n" % (EXPECT_END << 36))


def read_expect(path):
    with open(path) as expect:
        words = [int(line, 16) for line in expect if line.strip()]
    if not words or words[-1] >> 36 != EXPECT_END:
        raise ValueError("%s has no end word" % path)
    return words[:-1]


# PRB WORDS

def decode_prb(raw):
    exponent = raw[0] & 0xF
    bits = int.from_bytes(bytes(raw[1:PRB_BYTES]), "big")
    mantissas = []
    for m in range(24):
        value = (bits >> (216 - 9 * (m + 1))) & 0x1FF
        mantissas.append(value - 512 if value & 0x100 else value)
    return exponent, tuple(mantissas)


def encode_prb(exponent, mantissas, spare_bits=0):
    bits = 0
    for value in mantissas:
        bits = (bits << 9) | (value & 0x1FF)
    return bytes([(spare_bits << 4 | exponent) & 0xFF]) + bits.to_bytes(27, "big")


# SYMBOL OUTPUT

class SymbolControl:
    free = False

    def __init__(self, n, prefix, scaling, phases, bands):
        self.n = n
        self.prefix = prefix
        self.scaling = scaling
        self.phases = phases
        self.bands = bands

    @classmethod
    def from_bank(cls, bank, phases, long_prefix=False):
        n = bank["SIZE"]
        prefix = bank["PREFIX_LONG" if long_prefix else "PREFIX"]
        bands = (band_fields(bank["BAND0"]), band_fields(bank["BAND1"]))
        if not 7 <= n <= 11:
            raise UnspecifiedStimulus("SIZE %d is out of range" % n)
        if prefix > 256 or prefix >= 1 << n:
            raise UnspecifiedStimulus("%s %d is out of range for N = %d" % (
                "PREFIX_LONG" if long_prefix else "PREFIX", prefix, 1 << n))
        if any(nprb > 128 for nprb, _, _ in bands):
            raise UnspecifiedStimulus("nprb above 128")
        return cls(n, prefix, bank["SCALING"], phases, bands)


def subcarrier(grid, axc, k, control):
    nprb, k0, dc_gap = control.bands[axc]
    place = band_map(k, control.n, nprb, k0, dc_gap)
    if place is None:
        return 0, 0
    prb, element = place
    word = grid.get((axc, prb))
    if word is None:
        return 0, 0
    exponent, mantissas = word
    return expand(mantissas[2 * element], exponent), expand(mantissas[2 * element + 1], exponent)


def transform_outputs(grid, control, twiddle_multipliers):
    n = control.n
    size = 1 << n
    outputs = []
    for axc in (0, 1):
        stream = []
        for i in range(size):
            k = bitrev(i, n)
            x = subcarrier(grid, axc, k, control)
            stream.append(rotate(x, k, n, control.prefix, control.phases[axc]))
        outputs.append(ifft(stream, n, control.scaling, twiddle_multipliers))
    return outputs


def symbol_samples(grid, control, twiddle_multipliers):
    outputs = transform_outputs(grid, control, twiddle_multipliers)
    order = list(range(1 << control.n)) + list(range(control.prefix))
    words = []
    for position, index in enumerate(order):
        for axc in (0, 1):
            words.append(sample_word(int(position == 0 and axc == 0), axc, outputs[axc][index]))
    return words


# BLOCK

STROBE_QUIET = 600      # cycles after a strobe with no new section
ACCESS_CYCLES = 20      # one register access on the bench master, estimated
ACCESS_GUARD = 100      # cycles kept between a register access and a strobe
PIPELINE_CYCLES = 4700  # grid read start to first sample, with margin
TRANSFORM_READS = 4     # symbols that may be inside the transform
TRANSFORM_CYCLES = 4151 # grid read start to the next read start it lets in, two twiddle multipliers

_PRIORITY = {"load": 0, CORE_RESET: 1, AXIL_RESET: 1, STROBE: 2, BEAT: 3,
             WRITE: 4, READ: 5, READ_AT_LEAST: 5, END: 6}


class ClosedSymbol:
    def __init__(self, opened, cycle, control, release, read_start, grid):
        self.opened = opened
        self.cycle = cycle
        self.grid = grid
        self.control = control
        self.release = release
        self.read_start = read_start
        self.read_end = read_start + 2 * (1 << control.n)

    @property
    def earliest_done(self):
        size = 1 << self.control.n
        return (max(self.opened + self.release, self.read_start + PIPELINE_CYCLES)
                + 2 * (size + self.control.prefix))


class Result:
    def __init__(self, expect, reads, hazards, closed):
        self.expect = expect
        self.reads = reads
        self.hazards = hazards
        self.closed = closed


class Block:
    def __init__(self, twiddle_multipliers=2, free_symbols=False):
        if twiddle_multipliers not in GROUPS:
            raise ValueError("TWIDDLE_MULTIPLIERS is 2 to 5")
        self.twiddle_multipliers = twiddle_multipliers
        self.free_symbols = free_symbols
        self.bank = dict(CONFIG_RESET)
        self.pending = False
        self.active = dict(self.bank)
        self.expect = []
        self.hazards = []
        self.closed_total = []
        self._reset_core()

    def _reset_core(self):
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.filling_symbol = None
        self.filling_long = False
        self.opened = None
        self.previous_number = None
        self.filling = {}
        self.staged = []
        self.phases = None
        self.closed_number = None
        self.in_section = False
        self.section = None
        self.closed = []
        self.reopen = None
        self.hold_start = None
        self.last_beat = None

    def hazard(self, cycle, text):
        self.hazards.append("cycle %d: %s" % (cycle, text))

    # INGRESS

    def beat(self, event, cycle):
        self.last_beat = cycle
        raw = event.data.to_bytes(16, "little")
        if not self.in_section:
            if event.user:
                self._header(raw, cycle)
                self.in_section = not event.last
            return
        if event.user:
            raise UnspecifiedStimulus("cycle %d: tuser inside a section" % cycle)

        length = 16
        if event.last:
            length = event.keep.bit_length()
            if event.keep != (1 << length) - 1:
                raise UnspecifiedStimulus("cycle %d: tkeep %04x is not contiguous" % (cycle, event.keep))

        section = self.section
        if not section["dropped"]:
            section["buffer"] += raw[:length]
            while len(section["buffer"]) >= PRB_BYTES:
                word = decode_prb(section["buffer"][:PRB_BYTES])
                del section["buffer"][:PRB_BYTES]
                if section["index"] < section["count"]:
                    slot = (section["axc"], section["first"] + section["index"])
                    self._classify(section["symbol"], slot, word)
                section["index"] += 1
        if event.last:
            self.in_section = False

    def _header(self, raw, cycle):
        symbol, axc, first, count, compression = raw[0], raw[1] & 1, raw[2], raw[4], raw[5]
        dropped = count == 0 or first + count > 128 or compression != COMPRESSION_HEADER
        if dropped:
            self.counters["MALFORMED"] += 1
        if self.reopen is not None and self.reopen <= cycle < self.reopen + STROBE_QUIET:
            self.hazard(cycle, "section starts within %d cycles of a grid opening" % STROBE_QUIET)
        self.section = {"symbol": symbol, "axc": axc, "first": first, "count": count,
                        "dropped": dropped, "buffer": bytearray(), "index": 0}

    def _classify(self, symbol, slot, word):
        if self.filling_symbol is None:
            self.counters["AHEAD"] += 1
            return
        distance = (symbol - self.filling_symbol) % 256
        if distance == 0:
            self.filling[slot] = word
        elif distance == 1:
            self.staged.append((slot, word))
        elif distance >= 129:
            self.counters["LATE"] += 1
        else:
            self.counters["AHEAD"] += 1

    # CONTROL AND ORDERING

    # A strobe that comes while the ingress is still held for an earlier one
    # waits, and beats held with it may then be taken after it. Such a strobe
    # is allowed only if no beat came since the strobe that began the hold.
    def strobe(self, number, cycle, long_prefix=False):
        if self.reopen is None or cycle >= self.reopen + STROBE_QUIET:
            self.hold_start = cycle
        elif self.last_beat is not None and self.last_beat >= self.hold_start:
            self.hazard(cycle, "strobe before the previous grid opening is done")
        if self.filling_symbol is None:
            self.filling_symbol = number
            self.filling_long = bool(long_prefix)
            self.opened = cycle
            self.previous_number = number
            self.filling = {}
            self.staged = []
            self.reopen = cycle
            return

        if number != (self.previous_number + 1) % 256:
            self.counters["SKIPS"] += 1
        self.previous_number = number

        if self.pending:
            self.active = dict(self.bank)
            self.pending = False
        self._close(cycle)

        opened = {}
        if number == (self.filling_symbol + 1) % 256:
            for slot, word in self.staged:
                opened[slot] = word
        else:
            self.counters["LATE"] += len(self.staged)
        self.filling = opened
        self.staged = []
        self.filling_symbol = number
        self.filling_long = bool(long_prefix)
        self.opened = cycle

    def _close(self, cycle):
        symbol = self.filling_symbol
        if self.closed_number is None:
            self.phases = (0, 0)
        else:
            steps = (self.active["PHASE_STEP0"], self.active["PHASE_STEP1"])
            longs = (self.active["PHASE_LONG0"], self.active["PHASE_LONG1"])
            if not self.filling_long:
                longs = (None, None)
            self.phases = tuple(advance_phase(theta, step, symbol, self.closed_number, long_step)
                                for theta, step, long_step in zip(self.phases, steps, longs))
        self.closed_number = symbol
        control = self._symbol_control()

        # Reads take at least 2N cycles each, one after another, and a read
        # waits while the transform holds four symbols. A grid whose read cannot
        # have ended by the strobe that reopens it is a hold-off.
        self.reopen = cycle
        read_start = cycle
        if self.closed:
            previous_end = self.closed[-1].read_end
            if previous_end > cycle:
                self.counters["HOLDOFFS"] += 1
                self.reopen = previous_end
            read_start = max(cycle, previous_end)
        if len(self.closed) >= TRANSFORM_READS:
            read_start = max(read_start, self.closed[-TRANSFORM_READS].read_start + TRANSFORM_CYCLES)
        closed = ClosedSymbol(self.opened, cycle, control, self.active["RELEASE"],
                              read_start, self.filling)
        self.closed.append(closed)
        self.closed_total.append(closed)

    # A symbol closed with a field out of range leaves one free word in place of
    # its samples, when the case allows it. Its timing is taken as that of the
    # longest symbol, 2048 points with 256 prefix samples.
    def _symbol_control(self):
        try:
            control = SymbolControl.from_bank(self.active, self.phases, self.filling_long)
        except UnspecifiedStimulus:
            if not self.free_symbols:
                raise
            self.expect.append(FREE_SYMBOL << 36)
            longest = SymbolControl(11, 256, self.active["SCALING"], self.phases, ((0, 0, 0), (0, 0, 0)))
            longest.free = True
            return longest
        self.expect.extend(symbol_samples(self.filling, control, self.twiddle_multipliers))
        return control

    def core_reset(self):
        self.expect.append(RESET_MARK << 36)
        self._reset_core()

    def load_after_reset(self):
        self.active = dict(self.bank)
        self.pending = False

    def axil_reset(self):
        self.bank = dict(CONFIG_RESET)
        self.pending = False

    # REGISTER ACCESS

    def write(self, address, data):
        name = NAME.get(address & 0xFFC)
        if name == "COMMIT":
            if data & 1:
                self.pending = True
        elif name in FIELD_MASK:
            self.bank[name] = data & FIELD_MASK[name]

    def read(self, address, cycle, at_least):
        name = NAME.get(address & 0xFFC)
        if name is None:
            return 0
        if name == "ID":
            return ID_VALUE
        if name == "COMMIT":
            return int(self.pending)
        if name in FIELD_MASK:
            return self.bank[name]
        if name == "HOLDOFFS" and not at_least:
            self.hazard(cycle, "HOLDOFFS depends on timing and is read only as a minimum")
        if name == "READ_PUSHES" and self.closed and self.closed[-1].control.free:
            self.hazard(cycle, "READ_PUSHES read after a symbol with values out of range")
        if name in ("SYMBOLS", "READ_PUSHES") and self.closed:
            last = self.closed[-1]
            ready = last.earliest_done if name == "SYMBOLS" else last.read_end
            if cycle < ready:
                self.hazard(cycle, "%s read before the last symbol can be done (%d)" % (name, ready))
        if name == "SYMBOLS":
            return len(self.closed) & 0xFFFFFFFF
        if name == "READ_PUSHES":
            return 2 << self.closed[-1].control.n if self.closed else 0
        return self.counters[name] & 0xFFFFFFFF

    # EVENT LOOP

    def run(self, events):
        timed = []
        beats = []
        queue_free = 0
        axil_windows = []
        for index, event in enumerate(events):
            if event.kind == BEAT:
                beats.append(event)
                continue
            cycle = event.cycle
            if event.kind in (WRITE, READ, READ_AT_LEAST):
                cycle = max(event.cycle, queue_free)
                queue_free = cycle + ACCESS_CYCLES
            elif event.kind == CORE_RESET:
                timed.append((event.cycle + event.length, _PRIORITY["load"], index, None))
            elif event.kind == AXIL_RESET:
                axil_windows.append((event.cycle, event.cycle + 2 * event.length + 2))
            elif event.kind not in (STROBE, END):
                raise UnspecifiedStimulus("unknown event kind %02x" % event.kind)
            timed.append((cycle, _PRIORITY[event.kind], index, event))
        timed.sort(key=lambda entry: entry[:3])

        strobe_cycles = [entry[0] for entry in timed if entry[3] is not None and entry[3].kind == STROBE]
        reset_windows = [(entry[0], entry[0] + entry[3].length) for entry in timed
                         if entry[3] is not None and entry[3].kind == CORE_RESET]

        reads = {}
        beat_index = 0
        timed_index = 0
        last_accept = -1
        ready_from = 0
        while timed_index < len(timed) or beat_index < len(beats):
            beat_cycle = None
            if beat_index < len(beats):
                beat_cycle = max(beats[beat_index].cycle, last_accept + 1, ready_from)
            if timed_index < len(timed) and (
                    beat_cycle is None
                    or timed[timed_index][:2] <= (beat_cycle, _PRIORITY[BEAT])):
                cycle, _, index, event = timed[timed_index]
                timed_index += 1
                if event is None:
                    self.load_after_reset()
                    continue
                if event.kind == STROBE:
                    if any(start <= cycle <= end for start, end in reset_windows):
                        self.hazard(cycle, "strobe during a core reset")
                    self.strobe(event.number, cycle, event.long_prefix)
                elif event.kind == CORE_RESET:
                    self.core_reset()
                    ready_from = max(ready_from, cycle + event.length + 1)
                elif event.kind == AXIL_RESET:
                    self.axil_reset()
                elif event.kind in (WRITE, READ, READ_AT_LEAST):
                    self._check_access(cycle, event, strobe_cycles, axil_windows)
                    if event.kind == WRITE:
                        self.write(event.address, event.value)
                    else:
                        reads[index] = self.read(event.address, cycle, event.kind == READ_AT_LEAST)
                continue

            event = beats[beat_index]
            beat_index += 1
            last_accept = beat_cycle
            self.beat(event, beat_cycle)

        return Result(self.expect, reads, self.hazards, self.closed_total)

    def _check_access(self, cycle, event, strobe_cycles, axil_windows):
        end = cycle + ACCESS_CYCLES
        for start, stop in axil_windows:
            if start <= end and cycle < stop:
                self.hazard(cycle, "register access during an AXI4-Lite reset")
        name = NAME.get(event.address & 0xFFC)
        # Counters move until the PRBs held back by a staging move are in.
        before = STROBE_QUIET if name in COUNTERS else ACCESS_GUARD
        if event.kind == WRITE or name in COUNTERS or name == "COMMIT":
            for strobe_cycle in strobe_cycles:
                if cycle - before <= strobe_cycle <= end + ACCESS_GUARD:
                    self.hazard(cycle, "register access near the strobe at %d" % strobe_cycle)


def run(events, twiddle_multipliers=2, free_symbols=False):
    return Block(twiddle_multipliers, free_symbols).run(events)


# OUTPUT COMPARISON

def compare_output(expected, actual, limit=20):
    """Compare sample words as the testbench does: before each reset mark the
    actual output may stop early, and every sample that came out must match."""
    problems = []
    position = 0
    segment = []
    segments = []
    for word in expected:
        if word >> 36 == RESET_MARK:
            segments.append((segment, True))
            segment = []
        else:
            segment.append(word)
    segments.append((segment, False))

    actual_segments = []
    segment = []
    for word in actual:
        if word >> 36 == RESET_MARK:
            actual_segments.append(segment)
            segment = []
        else:
            segment.append(word)
    actual_segments.append(segment)
    if len(actual_segments) != len(segments):
        return ["%d reset marks expected, %d seen" % (len(segments) - 1, len(actual_segments) - 1)]

    for (wanted, may_stop), seen in zip(segments, actual_segments):
        if len(seen) > len(wanted) or (len(seen) < len(wanted) and not may_stop):
            problems.append("sample %d: %d samples expected before the mark, %d seen" % (
                position, len(wanted), len(seen)))
        for offset, (want, got) in enumerate(zip(wanted, seen)):
            if want != got and len(problems) < limit:
                problems.append("sample %d: expected %010x, seen %010x" % (position + offset, want, got))
        position += len(wanted)
    return problems


# COMMAND LINE

def main(argv=None):
    import argparse

    parser = argparse.ArgumentParser(description="Run a case stimulus through the reference model.")
    parser.add_argument("stim")
    parser.add_argument("--expect", help="write the expected output to this file")
    parser.add_argument("--twiddle-multipliers", type=int, default=2)
    args = parser.parse_args(argv)

    events = read_stim(args.stim)
    result = run(events, args.twiddle_multipliers)
    failures = 0
    for hazard in result.hazards:
        print("HAZARD %s" % hazard)
    for index, value in sorted(result.reads.items()):
        event = events[index]
        name = NAME.get(event.address & 0xFFC, "0x%03x" % event.address)
        if event.kind == READ:
            good = event.value == value
        else:
            good = event.value <= value
        if not good:
            failures += 1
            print("MISMATCH cycle %d %s: stimulus %#x, model %#x" % (event.cycle, name, event.value, value))
    if args.expect:
        write_expect(args.expect, result.expect)
    print("%d samples, %d reset marks, %d reads, %d mismatches" % (
        sum(1 for word in result.expect if word >> 36 == SAMPLE),
        sum(1 for word in result.expect if word >> 36 == RESET_MARK),
        len(result.reads), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
