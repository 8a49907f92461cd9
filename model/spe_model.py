import math
from collections import namedtuple
from dataclasses import dataclass, replace

PAIRS = 512
BINS = 2 * PAIRS
COLUMNS = 128
PAIRS_PER_COLUMN = PAIRS // COLUMNS
LEVEL_MAX = (1 << 16) - 1
MAGNITUDE_MAX = (1 << 40) - 1
COUNTER_MAX = (1 << 16) - 1
QP_INTERVAL = 64
SHORTEST_WINDOW = {64: 5, 48: 4, 32: 3}

# the two tables are the only floating-point values, built as the specification gives them
LOG_TABLE = [math.floor(4096 * math.log2(1 + j / 64) + 0.5) for j in range(64)] + [4096]
ANTILOG_TABLE = [math.floor(65536 * (2 ** (j / 64) - 1) + 0.5) for j in range(64)] + [65536]

BinState = namedtuple("BinState", "peak average charge meter")


@dataclass
class Config:
    trace_frames: int = 1
    hist_frames: int = 8
    avg_shift: int = 4
    ref_level: int = 0x4000
    row_shift: int = 8
    qp_scale: int = 0x4000
    qp_charge: tuple = (62123, 11)
    qp_discharge: tuple = (57843, 14)
    qp_meter: tuple = (49710, 12)

    def validate(self, hist_rows=64):
        """Raise ValueError for a setting the registers cannot hold or a commit that is refused."""
        fields = [("trace_frames", 16), ("hist_frames", 16), ("avg_shift", 5), ("ref_level", 16),
                  ("row_shift", 4), ("qp_scale", 16)]
        for name, width in fields:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit in {width} bits")
        for name in ("qp_charge", "qp_discharge", "qp_meter"):
            mantissa, shift = getattr(self, name)
            if not (0 <= mantissa < (1 << 16) and 0 <= shift < (1 << 5)):
                raise ValueError(f"{name} = {(mantissa, shift)} is not a 16-bit mantissa and 5-bit shift")
        if self.trace_frames == 0:
            raise ValueError("trace_frames = 0 is refused")
        if self.hist_frames < SHORTEST_WINDOW[hist_rows]:
            raise ValueError(f"hist_frames = {self.hist_frames} is below the shortest window at {hist_rows} rows")


def log2_level(x, offset):
    """LOG(x, o): log2 of x * 2^o in 16 bits with its LSB at 1/256, rounded half up, 0 for x = 0."""
    if x == 0:
        return 0
    n = x.bit_length() - 1
    if n >= 14:
        fraction = (x >> (n - 14)) & 0x3FFF
    else:
        fraction = (x << (14 - n)) & 0x3FFF
    k = fraction >> 8
    r = fraction & 0xFF
    level = ((n + offset) * (1 << 20) + LOG_TABLE[k] * 256 + (LOG_TABLE[k + 1] - LOG_TABLE[k]) * r
             + (1 << 11)) >> 12
    if level > LEVEL_MAX:
        raise ValueError(f"LOG({x}, {offset}) does not fit in 16 bits")
    return level


def power(i, q):
    """P = I^2 + Q^2 of one bin."""
    return i * i + q * q


def power_level(i, q, exponent):
    """L = LOG(P, 2e) of one bin."""
    return log2_level(i * i + q * q, 2 * exponent)


def antilog_magnitude(level, qp_scale):
    """M = 2^32 * 2^((L - qp_scale)/512) in 40 bits, 0 below range and 2^40 - 1 above it."""
    e = level - qp_scale + 16384
    if e < 0:
        return 0
    if e >= 20480:
        return MAGNITUDE_MAX
    i = e >> 9
    k = (e >> 3) & 63
    r = e & 7
    mantissa = (1 << 19) + ANTILOG_TABLE[k] * 8 + (ANTILOG_TABLE[k + 1] - ANTILOG_TABLE[k]) * r
    return (mantissa << i) >> 19


def to_average(power, exponent):
    """Average format (x, m) of the input power P * 2^(2e), saturating at (63, 2^26 - 1)."""
    v = power << (2 * exponent)
    if v < (1 << 26):
        return (0, v)
    shift = v.bit_length() - 26
    if shift > 63:
        return (63, (1 << 26) - 1)
    return (shift, v >> shift)


def average_update(state, sample, shift):
    """One step of the average IIR on (xa, ma) with input (xi, mi) and weight 2^-shift."""
    xa, ma = state
    xi, mi = sample
    top = max(xa, xi)
    a = ma >> (top - xa)
    b = mi >> (top - xi)
    t = a + ((b - a) >> shift)
    if top == 0 or t >= (1 << 25):
        z = 0
    elif t > 0:
        z = min(top, 25 - (t.bit_length() - 1))
    else:
        z = top
    return (top - z, t << z)


def _coefficient_set(coefficients):
    if isinstance(coefficients, Config):
        return coefficients.qp_charge, coefficients.qp_discharge, coefficients.qp_meter
    return coefficients


def qp_update(charge, meter, magnitude, coefficients, interval):
    """Quasi-peak charge, then discharge and meter if interval; coefficients are a Config or three (mantissa, shift)."""
    (charge_mantissa, charge_shift), (discharge_mantissa, discharge_shift), (meter_mantissa, meter_shift) = \
        _coefficient_set(coefficients)
    if magnitude > charge:
        charge += ((magnitude - charge) * charge_mantissa) >> (16 + charge_shift)
    if interval:
        charge -= (charge * discharge_mantissa) >> (16 + discharge_shift)
        meter += ((charge - meter) * meter_mantissa) >> (16 + meter_shift)
    return charge, meter


def qp_level(meter, qp_scale):
    """Quasi-peak trace field: the meter in units of L against the scale it was built in."""
    if meter == 0:
        return 0
    return min(max(qp_scale + 2 * (log2_level(meter, 0) - 8192), 0), LEVEL_MAX)


def average_level(average):
    """Average trace field LOG(m, x)."""
    x, m = average
    return log2_level(m, x)


def trace_half(state, qp_scale):
    """The 48 trace bits of one bin: peak, average and quasi-peak from the low end."""
    return state.peak | average_level(state.average) << 16 | qp_level(state.meter, qp_scale) << 32


def trace_beat(bin0, bin1, qp_scale):
    """96-bit trace beat of a pair from the two bins' BinState, bin 0 in bits 47:0."""
    return trace_half(bin0, qp_scale) | trace_half(bin1, qp_scale) << 48


def average_word(average):
    """32-bit average field, exponent in bits 31:26."""
    x, m = average
    return x << 26 | m


def state_word(state):
    """128-bit state of a bin as held in the state SRAM, {Q, C, average, peak}."""
    return state.peak | average_word(state.average) << 16 | state.charge << 48 | state.meter << 88


def row_of(level, ref_level, row_shift, hist_rows):
    """Histogram row of a level under the mapping (ref_level, row_shift)."""
    depth = ref_level - level
    return hist_rows - 1 - min(max(depth, 0) >> row_shift, hist_rows - 1)


def column_hits(levels, ref_level, row_shift, hist_rows):
    """Merged counts per row of a column's eight levels."""
    hits = [0] * hist_rows
    for level in levels:
        hits[row_of(level, ref_level, row_shift, hist_rows)] += 1
    return hits


def column_update(counters, hits, write_only=False):
    """New counters of a column after adding its hits with saturation, or the hits alone if write_only."""
    if write_only:
        return list(hits)
    return [min(count + hit, COUNTER_MAX) for count, hit in zip(counters, hits)]


def drain_beats(counters, hist_rows):
    """Readout beats of a set's counters (column-major, hist_rows per column) in port order."""
    beats = []
    for base in range(0, COLUMNS * hist_rows, 4):
        beats.append(counters[base] | counters[base + 1] << 16 | counters[base + 2] << 32
                     | counters[base + 3] << 48)
    return beats


class Engine:
    def __init__(self, hist_rows=64, config=None):
        """Engine as after a core reset, waiting for start, with config (or the defaults) in its shadow."""
        if hist_rows not in SHORTEST_WINDOW:
            raise ValueError(f"hist_rows = {hist_rows} is not 32, 48 or 64")
        self.hist_rows = hist_rows
        shadow = Config() if config is None else replace(config)
        shadow.validate(hist_rows)
        self.shadow = shadow

        # datapath contents survive a reset, and None marks a value never written
        self.state = [None] * BINS
        self.sets = [[None] * (COLUMNS * hist_rows), [None] * (COLUMNS * hist_rows)]
        self.qp_scale = None
        self.reload_pending = False
        self._relock()

    def _relock(self):
        self.waiting = True
        self.frame_counter = 0
        self.next_dump = None
        self.active_set = 0
        self.window_start = 0
        self.window_frames = None
        self.mapping = None
        self.draining = False

    def reset(self):
        """Core reset: back to waiting for start, shadow to defaults, fft_start ignored until a reload loads."""
        self.shadow = Config()
        self.reload_pending = True
        self._relock()

    def reload_withdrawn(self):
        """Register block reset before the reload loaded: the wait ends, and the engine runs on the defaults."""
        self.reload_pending = False

    def resync(self):
        """RESYNC commit: as a core reset, but the shadow configuration is kept."""
        self._relock()

    def frame(self, i0, q0, i1, q1, exponent, commit=None, qp_restart=False, drain_finished=True):
        """Run one frame of 512 pairs and return its trace beats, drain beats and frame selects."""
        for name, values in (("i0", i0), ("q0", q0), ("i1", i1), ("q1", q1)):
            if len(values) != PAIRS:
                raise ValueError(f"{name} has {len(values)} values, not {PAIRS}")
            if any(not -(1 << 17) <= value < (1 << 17) for value in values):
                raise ValueError(f"{name} holds a value outside 18-bit signed")
        if not 0 <= exponent < 32:
            raise ValueError(f"exponent {exponent} is not 0 to 31")
        if qp_restart and commit is None:
            raise ValueError("a quasi-peak restart comes only with a commit")
        if self.reload_pending and commit is None:
            raise ValueError("after a core reset the engine ignores fft_start until the reload has loaded")

        # configuration load
        if commit is not None:
            commit.validate(self.hist_rows)
            self.shadow = replace(commit)
            self.reload_pending = False
        config = self.shadow
        rows = self.hist_rows
        number = self.frame_counter
        first = self.waiting
        self.waiting = False

        # trace interval
        dump = False
        if first:
            self.next_dump = config.trace_frames
        elif number == self.next_dump:
            dump = True
            self.next_dump = number + config.trace_frames

        # quasi-peak scale and interval
        dumped_scale = self.qp_scale
        qp_start = first or qp_restart
        if qp_start:
            self.qp_scale = config.qp_scale
        qp_scale = self.qp_scale
        interval = number % QP_INTERVAL == QP_INTERVAL - 1

        # histogram window and swap
        swap = False
        overrun = False
        hist = []
        if drain_finished:
            self.draining = False
        if first:
            self.active_set = 0
            self.window_start = number
            self.window_frames = config.hist_frames
            self.mapping = (config.ref_level, config.row_shift)
            self.sets[1] = [0] * (COLUMNS * rows)
        elif number - self.window_start >= self.window_frames:
            if self.draining:
                overrun = True
            else:
                swap = True
                old_set = self.active_set
                hist = drain_beats(self.sets[old_set], rows)
                self.sets[old_set] = [0] * (COLUMNS * rows)
                self.draining = True
                self.active_set = 1 - old_set
                self.window_start = number
                self.window_frames = config.hist_frames
                self.mapping = (config.ref_level, config.row_shift)
        ref_level, row_shift = self.mapping
        counters = self.sets[self.active_set]

        # bins
        coefficients = (config.qp_charge, config.qp_discharge, config.qp_meter)
        avg_shift = config.avg_shift
        state = self.state
        trace = []
        levels = [0] * 8
        for pair in range(PAIRS):
            dumped = []
            for lane, (i, q) in enumerate(((i0[pair], q0[pair]), (i1[pair], q1[pair]))):
                index = 2 * pair + lane
                p = i * i + q * q
                level = log2_level(p, 2 * exponent)
                sample = to_average(p, exponent)
                magnitude = antilog_magnitude(level, qp_scale)
                old = state[index]
                dumped.append(old)
                if first:
                    state[index] = BinState(level, sample, magnitude, magnitude)
                else:
                    if dump:
                        peak = level
                        average = sample
                    else:
                        peak = max(old.peak, level)
                        average = average_update(old.average, sample, avg_shift)
                    if qp_restart:
                        charge = magnitude
                        meter = magnitude
                    else:
                        charge, meter = qp_update(old.charge, old.meter, magnitude, coefficients, interval)
                    state[index] = BinState(peak, average, charge, meter)
                levels[(pair % PAIRS_PER_COLUMN) * 2 + lane] = level
            if dump:
                trace.append(trace_beat(dumped[0], dumped[1], dumped_scale))
            if pair % PAIRS_PER_COLUMN == PAIRS_PER_COLUMN - 1:
                column = pair // PAIRS_PER_COLUMN
                base = column * rows
                hits = column_hits(levels, ref_level, row_shift, rows)
                counters[base:base + rows] = column_update(counters[base:base + rows], hits, write_only=first)

        self.frame_counter = number + 1
        return {"trace": trace, "hist": hist, "hist_last_index": len(hist) - 1 if hist else None,
                "swap": swap, "overrun": overrun, "dump": dump, "frame": number}
