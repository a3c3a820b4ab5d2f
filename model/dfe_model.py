"""Bit-exact reference model of the lane's clk domain."""

SYMBOLS = 48
TILES = 12
SYMBOLS_PER_TILE = 4
PIPELINE_DEPTH = 10
SAMPLE_STAGE = 6
N_TAIL_RANGE = range(11, 20)

CANCEL_MIN = -1024
CANCEL_MAX = 1023
INTEGRATOR_MIN = -(1 << 19)
INTEGRATOR_MAX = (1 << 19) - 1
LEVEL_UNIT_INTEGRATOR_MIN = 4096
HIST_WORDS = 256
HIST_MAX = (1 << 32) - 1
ADAPT_TAIL_WORDS = 128

# Register map
ID = 0x000
STATUS = 0x001
CYCLE = 0x002
WORDS = 0x003
CMD_TIME = 0x004
CMD = 0x005
SAMPLE = 0x006
ADAPT_WINDOW = 0x007
ADAPT_COMMIT = 0x008
ADAPT_ROUNDS = 0x009
ADAPT_STOP = 0x00A
HIST_SAMPLES = 0x00B
SET_A = 0x040
SET_B = 0x060
INTEG = 0x080
HIST = 0x200

# CMD bits
CMD_SWITCH = 1 << 0
CMD_HIST_CLEAR = 1 << 1
CMD_ADAPT_START = 1 << 2
CMD_LANE_OFF = 1 << 3
CMD_LANE_ON = 1 << 4

# STATUS bits
STATUS_SEL = 1 << 0
STATUS_DRAINING = 1 << 1
STATUS_ARMED = 1 << 2
STATUS_LATE = 1 << 3
STATUS_ADAPTING = 1 << 4
STATUS_SWEEPING = 1 << 5
STATUS_LANE_ON = 1 << 6

# Refused responses carry these data values
BUSY_DATA = 1
ERROR_DATA = 2

RESET_LEVEL_UNIT = 32
RESET_ADAPT_WINDOW = 256

LEVEL = (-3, -1, 1, 3)


def level(decision):
    return LEVEL[decision]


def gray(decision):
    return decision ^ (decision >> 1)


def slicer(value, level_unit):
    if value >= 2 * level_unit:
        return 3
    if value >= 0:
        return 2
    if value >= -2 * level_unit:
        return 1
    return 0


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reach(n_tail):
    return (n_tail + 1 + SYMBOLS_PER_TILE - 1) // SYMBOLS_PER_TILE


class History:
    """Symbols, tentative and final decisions of one word (natural code)."""

    __slots__ = ("x", "t", "d")

    def __init__(self, x, t, d):
        self.x = x
        self.t = t
        self.d = d


RESET_HISTORY = History((0,) * SYMBOLS, (0,) * SYMBOLS, (0,) * SYMBOLS)


class Word(History):
    """One equalized word and the port values it produces."""

    __slots__ = ("y", "e", "dec", "err", "n_tail", "index", "sel", "sample_symbol")

    def __init__(self, x, t, y, d, e, n_tail):
        super().__init__(x, t, d)
        self.y = y
        self.e = e
        self.n_tail = n_tail
        self.dec = sum(gray(value) << (2 * k) for k, value in enumerate(d))
        self.err = sum(1 << k for k, value in enumerate(e) if value < 0)
        self.index = None
        self.sel = None
        self.sample_symbol = None


def _check_range(values, count, name):
    if len(values) != count:
        raise ValueError(f"{name}: expected {count} values, got {len(values)}")
    for value in values:
        if not -128 <= value <= 127:
            raise ValueError(f"{name}: {value} is not an 8-bit signed value")


def equalize_word(x, coefficients, previous=RESET_HISTORY):
    """Equalize one word with one coefficient set.

    x holds the word's 48 symbols (symbol 0 oldest), coefficients is
    (a, c1, c2, ..., c(N_TAIL+1)) and previous is the History (or Word) of
    the word taken before, or RESET_HISTORY after reset.
    """
    _check_range(x, SYMBOLS, "x")
    n_tail = len(coefficients) - 2
    if not 0 <= n_tail <= SYMBOLS - 2:
        raise ValueError(f"coefficient set of {len(coefficients)} values")
    _check_range(coefficients, n_tail + 2, "coefficients")

    level_unit = coefficients[0]
    first_tap = coefficients[1]
    tail = coefficients[2:]
    upper = 2 * level_unit
    lower = -upper

    # The slicer is written out in the loops below because they set the run time.

    # tentative chain per tile, restarted at its first overlap symbol
    t = [0] * SYMBOLS
    for tile in range(TILES):
        first = SYMBOLS_PER_TILE * tile
        if tile == 0:
            chain = (previous.x[SYMBOLS - 2], previous.x[SYMBOLS - 1])
        else:
            chain = (x[first - 2], x[first - 1])
        value = chain[0]
        decision = 3 if value >= upper else 2 if value >= 0 else 1 if value >= lower else 0
        value = chain[1] - first_tap * LEVEL[decision]
        decision = 3 if value >= upper else 2 if value >= 0 else 1 if value >= lower else 0
        for k in range(first, first + SYMBOLS_PER_TILE):
            value = x[k] - first_tap * LEVEL[decision]
            decision = 3 if value >= upper else 2 if value >= 0 else 1 if value >= lower else 0
            t[k] = decision

    # tail cancellation, full-width sum, one saturation
    levels = [LEVEL[decision] for decision in previous.t]
    levels.extend(LEVEL[decision] for decision in t)
    taps = tuple(enumerate(tail, start=2))
    y = [0] * SYMBOLS
    for k in range(SYMBOLS):
        base = SYMBOLS + k
        total = 0
        for j, coefficient in taps:
            total += coefficient * levels[base - j]
        value = x[k] - total
        y[k] = CANCEL_MIN if value < CANCEL_MIN else CANCEL_MAX if value > CANCEL_MAX else value

    # first tap under the resolved hypothesis
    d = [0] * SYMBOLS
    e = [0] * SYMBOLS
    prior = previous.d[SYMBOLS - 1]
    for k in range(SYMBOLS):
        value = y[k] - first_tap * LEVEL[prior]
        decision = 3 if value >= upper else 2 if value >= 0 else 1 if value >= lower else 0
        d[k] = decision
        e[k] = value - level_unit * LEVEL[decision]
        prior = decision

    return Word(tuple(x), tuple(t), tuple(y), tuple(d), tuple(e), n_tail)


def correlation_products(word, previous=RESET_HISTORY):
    """Sign-sign products of every symbol, as rows indexed like the set."""
    n_tail = word.n_tail
    rows = []
    for k in range(SYMBOLS):
        sign = 1 if word.e[k] >= 0 else -1
        prior = word.d[k - 1] if k else previous.d[SYMBOLS - 1]
        row = [sign if word.d[k] >= 2 else -sign,
               sign if prior >= 2 else -sign]
        for j in range(2, n_tail + 2):
            source = k - j
            tentative = word.t[source] if source >= 0 else previous.t[SYMBOLS + source]
            row.append(sign if tentative >= 2 else -sign)
        rows.append(row)
    return rows


def tile_correlations(word, previous=RESET_HISTORY):
    """Per-tile sums of the products of one word (what each tile's counters add)."""
    rows = correlation_products(word, previous)
    tiles = []
    for tile in range(TILES):
        own = rows[SYMBOLS_PER_TILE * tile:SYMBOLS_PER_TILE * (tile + 1)]
        tiles.append([sum(column) for column in zip(*own)])
    return tiles


def correlation_sums(word, previous=RESET_HISTORY):
    """Products of one word summed over its 48 symbols, per coefficient."""
    rows = correlation_products(word, previous)
    return [sum(column) for column in zip(*rows)]


def integrator_update(integrator, total, index):
    low = LEVEL_UNIT_INTEGRATOR_MIN if index == 0 else INTEGRATOR_MIN
    return saturate(integrator + total, low, INTEGRATOR_MAX)


def integrator_coefficient(integrator):
    return to_signed(integrator >> 12, 8)


def pack(values, bits):
    mask = (1 << bits) - 1
    return sum((value & mask) << (bits * k) for k, value in enumerate(values))


def unpack(word, bits, count, signed=True):
    mask = (1 << bits) - 1
    fields = [(word >> (bits * k)) & mask for k in range(count)]
    return [to_signed(value, bits) for value in fields] if signed else fields


class EdgeResult:
    """Port values in the cycle after one edge, and what the edge did."""

    __slots__ = ("cycle", "taken", "word", "sel", "dec_o", "err_o",
                 "out_word", "sample", "sample_dropped")

    def __init__(self, **fields):
        for name in self.__slots__:
            setattr(self, name, fields.get(name))

    def __getitem__(self, name):
        return getattr(self, name)

    def __repr__(self):
        return ("EdgeResult(cycle=%d, taken=%s, word=%s, dec_o=%#x, err_o=%#x)"
                % (self.cycle, self.taken, self.word, self.dec_o, self.err_o))


class LaneModel:
    """The clk domain of dfe_lane, one rising edge at a time."""

    def __init__(self, n_tail=15):
        if n_tail not in N_TAIL_RANGE:
            raise ValueError(f"n_tail {n_tail} outside 11..19")
        self.n_tail = n_tail
        self.coefficient_count = n_tail + 2
        self.reach = reach(n_tail)
        self.reset()

    def reset(self):
        count = self.coefficient_count
        self.sets = [[RESET_LEVEL_UNIT] + [0] * (count - 1) for _ in range(2)]
        self.sel = 0
        self.lane_on = True
        self.pipeline = [None] * PIPELINE_DEPTH
        self.previous = RESET_HISTORY
        self.edges = 0
        self.words = 0

        # timed commands
        self.cmd_time = 0
        self.armed = 0
        self.armed_edge = None
        self.late = False
        self.drain_left = 0

        # adaptation
        self.adapt_window = RESET_ADAPT_WINDOW
        self.adapt_commit = 0
        self.adapting = False
        self.round = 0
        self.round_position = 0
        self.rounds_done = 0
        self.integrators = [0] * count
        self.correlation_totals = [0] * count

        # histogram, with the reset sweep at E_0 to E_255
        self.sample_index = 0
        self.hist = [0] * HIST_WORDS
        self.hist_samples = 0
        self.sweep_start = 0

    # state seen by the ring

    @property
    def draining(self):
        return self.armed == CMD_SWITCH or self.drain_left > 0

    def sweeping_at(self, edge):
        if self.armed == CMD_HIST_CLEAR and self.armed_edge == edge:
            return True
        return self.sweep_start <= edge < self.sweep_start + HIST_WORDS

    @property
    def sweeping(self):
        return self.sweeping_at(self.edges)

    @property
    def cycle(self):
        return max(self.edges - 1, 0) & 0xFFFF_FFFF

    def status(self):
        bits = 0
        if self.sel:
            bits |= STATUS_SEL
        if self.draining:
            bits |= STATUS_DRAINING
        if self.armed:
            bits |= STATUS_ARMED
        if self.late:
            bits |= STATUS_LATE
        if self.adapting:
            bits |= STATUS_ADAPTING
        if self.sweeping:
            bits |= STATUS_SWEEPING
        if self.lane_on:
            bits |= STATUS_LANE_ON
        return bits

    def coefficients(self, which=None):
        return list(self.sets[self.sel if which is None else which])

    @property
    def output_word(self):
        return self.pipeline[-1]

    # one rising edge

    def edge(self, eq=None):
        edge = self.edges
        if self.armed and self.armed_edge == edge:
            self._act(self.armed, edge)
            self.armed = 0
            self.armed_edge = None

        taken = self.lane_on
        index = None
        sel = None
        sample = None
        dropped = False
        if taken:
            if eq is None:
                raise ValueError(f"E_{edge} takes a word but eq is None")
            word = equalize_word(eq, self.sets[self.sel], self.previous)
            index = word.index = self.words
            sel = word.sel = self.sel
            if self.adapting and self.round_position < self.adapt_window:
                sums = correlation_sums(word, self.previous)
                for i, value in enumerate(sums):
                    self.correlation_totals[i] += value
            self.previous = word
            self.pipeline = [word] + self.pipeline[:-1]
            self.words += 1
            entering_r6 = self.pipeline[SAMPLE_STAGE - 1]
            if entering_r6 is not None:
                entering_r6.sample_symbol = self.sample_index
            if self.drain_left:
                self.drain_left -= 1
            if self.adapting:
                self._count_adapt_word()

            entering = self.pipeline[-1]
            if entering is not None and entering.index % 4 == 0:
                if self.sweeping_at(edge):
                    dropped = True
                else:
                    sample = self._enter_sample(entering)

        self.edges += 1
        out = self.pipeline[-1]
        return EdgeResult(
            cycle=edge, taken=taken, word=index, sel=sel,
            dec_o=out.dec if out else 0, err_o=out.err if out else 0,
            out_word=out.index if out else None,
            sample=sample, sample_dropped=dropped)

    def _act(self, command, edge):
        if command == CMD_SWITCH:
            self.sel ^= 1
            self.drain_left = PIPELINE_DEPTH
        elif command == CMD_HIST_CLEAR:
            self.sweep_start = edge
            self.hist = [0] * HIST_WORDS
            self.hist_samples = 0
        elif command == CMD_ADAPT_START:
            self.integrators = [value * 4096 + 2048 for value in self.sets[self.sel]]
            self.correlation_totals = [0] * self.coefficient_count
            self.adapting = True
            self.round = 0
            self.round_position = 0
            self.rounds_done = 0
        elif command == CMD_LANE_OFF:
            self.lane_on = False
        elif command == CMD_LANE_ON:
            self.lane_on = True

    def _count_adapt_word(self):
        self.round_position += 1
        if self.round_position < self.adapt_window + ADAPT_TAIL_WORDS:
            return

        # round end: update, then commit and flip for the next word
        self.integrators = [integrator_update(value, total, i) for i, (value, total)
                            in enumerate(zip(self.integrators, self.correlation_totals))]
        self.correlation_totals = [0] * self.coefficient_count
        self.rounds_done += 1
        every = self.adapt_commit & 0xFF
        limit = (self.adapt_commit >> 16) & 0xFF
        if every and (self.round + 1) % every == 0:
            # A switch can't be armed while adapting and a round is longer than the drain.
            assert not self.draining, "commit during a drain"
            inactive = self.sel ^ 1
            self.sets[inactive] = [integrator_coefficient(value) for value in self.integrators]
            self.sel = inactive
            self.drain_left = PIPELINE_DEPTH
        self.round += 1
        self.round_position = 0
        if limit and self.round == limit:
            self.adapting = False

    def _enter_sample(self, word):
        symbol = word.sample_symbol
        error = word.e[symbol]
        address = word.d[symbol] * 64 + saturate(error, -32, 31) + 32
        self.hist[address] = min(self.hist[address] + 1, HIST_MAX)
        self.hist_samples = (self.hist_samples + 1) & 0xFFFF_FFFF
        return address

    # register ring

    def read(self, address):
        self._check_address(address)
        value = self._read_value(address)
        if value == "busy":
            return "busy", BUSY_DATA
        if value is None:
            return "error", ERROR_DATA
        return "ok", value & 0xFFFF_FFFF

    def _read_value(self, address):
        count = self.coefficient_count
        if address == ID:
            return 0x4446_0000 | self.n_tail << 8 | 0x01
        if address == STATUS:
            return self.status()
        if address == CYCLE:
            return self.cycle
        if address == WORDS:
            return self.words
        if address == CMD_TIME:
            return self.cmd_time
        if address == CMD:
            return self.armed
        if address == SAMPLE:
            return self.sample_index
        if address == ADAPT_WINDOW:
            return self.adapt_window
        if address == ADAPT_COMMIT:
            return self.adapt_commit
        if address == ADAPT_ROUNDS:
            return self.rounds_done
        if address == HIST_SAMPLES:
            return self.hist_samples
        if SET_A <= address < SET_A + count:
            return self.sets[0][address - SET_A]
        if SET_B <= address < SET_B + count:
            return self.sets[1][address - SET_B]
        if INTEG <= address < INTEG + count:
            return self.integrators[address - INTEG]
        if HIST <= address < HIST + HIST_WORDS:
            return "busy" if self.sweeping else self.hist[address - HIST]
        return None

    def write(self, address, data):
        self._check_address(address)
        if not -(1 << 31) <= data < (1 << 32):
            raise ValueError(f"data {data} is not a 32-bit value")
        data &= 0xFFFF_FFFF
        count = self.coefficient_count

        if address == CMD_TIME:
            if self.armed:
                return "error"
            self.cmd_time = data
            return "ok"
        if address == CMD:
            return self._arm(data & 0x1F)
        if address == SAMPLE:
            if (data & 0x3F) >= SYMBOLS:
                return "error"
            self.sample_index = data & 0x3F
            return "ok"
        if address == ADAPT_WINDOW:
            if self.adapting or (data & 0xFFF) == 0:
                return "error"
            self.adapt_window = data & 0xFFF
            return "ok"
        if address == ADAPT_COMMIT:
            if self.adapting:
                return "error"
            self.adapt_commit = data & 0x00FF_00FF
            return "ok"
        if address == ADAPT_STOP:
            self.adapting = False
            return "ok"
        for which, base in enumerate((SET_A, SET_B)):
            if base <= address < base + count:
                return self._write_coefficient(which, address - base, to_signed(data, 8))
        if HIST <= address < HIST + HIST_WORDS:
            if self.sweeping:
                return "busy"
            self.hist[address - HIST] = data
            return "ok"
        return "error"

    def _arm(self, command):
        if self.armed:
            return "error"
        if command == 0 or command & (command - 1):
            return "error"
        if command == CMD_SWITCH and self.adapting:
            return "error"
        if command == CMD_ADAPT_START and (self.adapting or self.draining):
            return "error"
        self.armed = command
        if self.cmd_time < self.edges:
            self.late = True
            self.armed_edge = self.edges
        else:
            self.armed_edge = self.cmd_time
        return "ok"

    def _write_coefficient(self, which, index, value):
        if which == self.sel or self.draining or self.adapting:
            return "error"
        if index == 0 and value < 1:
            return "error"
        self.sets[which][index] = value
        return "ok"

    @staticmethod
    def _check_address(address):
        if not 0 <= address < 1024:
            raise ValueError(f"address {address:#x} is not 10 bits")
