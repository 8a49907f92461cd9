#!/usr/bin/env python3
import argparse
import copy
import math
import os
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from spe_model import (PAIRS, SHORTEST_WINDOW, Config, Engine, antilog_magnitude,  # noqa: E402
                       average_level, log2_level, power_level, row_of, to_average)

CASES = ROOT / "tests" / "cases"
COMMAND = "python3 tests/gen_cases.py"

# memory sizes of the testbench
MAX_PATTERNS = 64
MAX_FRAMES = 12544
MAX_EVENTS = 512
MAX_TRACE = 16384
MAX_HIST = 16384
MAX_SEGMENTS = 8
MAX_DRAINS = 32

# registers
ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_ENABLE = 0x00C
TRACE_FRAMES = 0x010
HIST_FRAMES = 0x014
AVG_SHIFT = 0x018
REF_LEVEL = 0x01C
ROW_SHIFT = 0x020
QP_SCALE = 0x024
QP_CHARGE = 0x028
QP_DISCHARGE = 0x02C
QP_METER = 0x030
START_ERRORS = 0x034
PARAMS = 0x038
ID_VALUE = 0x53504501

COMMIT = 1
QP_RESTART = 2
RESYNC = 4

COMMIT_BUSY = 0x001
CORE_IN_RESET = 0x002
LOCKED = 0x004
START_ERROR = 0x100
HIST_OVERRUN = 0x200
CONFIG_ERROR = 0x400
DRAIN_DONE = 0x800
ERROR_EVENTS = START_ERROR | HIST_OVERRUN | CONFIG_ERROR

CONFIG_REGISTERS = {
    TRACE_FRAMES: (0xFFFF, 1),
    HIST_FRAMES: (0xFFFF, 8),
    AVG_SHIFT: (0x1F, 4),
    REF_LEVEL: (0xFFFF, 0x4000),
    ROW_SHIFT: (0xF, 8),
    QP_SCALE: (0xFFFF, 0x4000),
    QP_CHARGE: (0x1FFFFF, 0x000BF2AB),
    QP_DISCHARGE: (0x1FFFFF, 0x000EE1F3),
    QP_METER: (0x1FFFFF, 0x000CC22E),
}

# event codes, as the testbench decodes them
OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_SYNC = 4
OP_CORE_RESET = 6
OP_APB_RESET = 7
OP_READY = 8
OP_IRQ = 9
OP_FORBID_IRQ = 10
OP_QUIET = 11
OP_IDLE = 13
OP_RELOAD_CHECK = 14
OP_CLEAR_BURST = 20

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_HOLD_LAST = 3

# flags of a core reset event
RESET_IN_GAP = 1
RESET_RELOAD_CHECK = 2

# steps from a swap to the drain's first beat, and the spread allowed around an estimated drain end
DRAIN_START_STEPS = 4
DRAIN_EARLY_MARGIN = 16
DRAIN_LATE_MARGIN = 96

# steps that a trace beat may take from its pair to the port, for the beats that must have left before a cut
TRACE_LATENCY_MARGIN = 64

# a quasi-peak scale at which a meter of 1 has a trace field of its own, 0x2200, apart from a meter of 0
METER_ONE_SCALE = 0x6200

# hist_ready probability of the readout run
READOUT_READY = 0.6

# windows long enough for eight hits a frame to saturate a 16-bit counter, and to reach its top bit
SATURATION_FRAMES = 8200
TOP_BIT_FRAMES = 4100


def use_rows(rows):
    """Sizes and timings that follow the histogram's row count."""
    global HIST_ROWS, DRAIN_BEATS, DRAIN_FRAMES, SHORTEST, READOUT_WINDOW, READOUT_LOWS
    HIST_ROWS = rows
    DRAIN_BEATS = 128 * rows // 4
    DRAIN_FRAMES = DRAIN_BEATS // PAIRS
    SHORTEST = SHORTEST_WINDOW[rows]

    # window of the readout run, so that a drain at a hist_ready probability of READOUT_READY, held low for half a
    # frame three times, ends more than 500 steps before the next swap by the drain estimate; the holds start early,
    # midway and late in the drain, in steps after the swap
    READOUT_WINDOW = {64: 10, 48: 9, 32: 7}[rows]
    READOUT_LOWS = [steps * rows // 64 for steps in (200, 3 * PAIRS + 50, 6 * PAIRS + 400)]


use_rows(64)


def coefficient(mantissa, shift):
    return shift << 16 | mantissa


def config_of(registers):
    def pair(value):
        return (value & 0xFFFF, (value >> 16) & 0x1F)

    return Config(trace_frames=registers[TRACE_FRAMES], hist_frames=registers[HIST_FRAMES],
                  avg_shift=registers[AVG_SHIFT], ref_level=registers[REF_LEVEL],
                  row_shift=registers[ROW_SHIFT], qp_scale=registers[QP_SCALE],
                  qp_charge=pair(registers[QP_CHARGE]), qp_discharge=pair(registers[QP_DISCHARGE]),
                  qp_meter=pair(registers[QP_METER]))


def default_registers():
    return {address: reset for address, (_, reset) in CONFIG_REGISTERS.items()}


@dataclass
class Frame:
    pattern: int
    exponent: int
    start: bool = True
    extra_start: int = 0
    length: int = PAIRS
    modelled: bool = True
    reset_before: bool = False
    resync_before: bool = False
    segment_start: bool = False
    cut: bool = False
    dump: bool = False
    swap: bool = False
    gap_after_start: bool = False
    start_before_reload: bool = False


@dataclass
class Segment:
    first_frame: int
    trace: list = field(default_factory=list)
    hist: list = field(default_factory=list)
    trace_optional: int = 0
    end_frame: int = 0
    drains: list = field(default_factory=list)


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.patterns = []
        self.frames = []
        self.events = []
        self.registers = default_registers()
        self.irq_enable = 0
        self.loads = {}
        self.observe = None
        self.cuts = {}

    # stimulus
    def pattern(self, pairs):
        assert len(pairs) == PAIRS
        self.patterns.append(pairs)
        return len(self.patterns) - 1

    def frame(self, pattern, exponent, **options):
        self.frames.append(Frame(pattern, exponent, **options))
        return len(self.frames) - 1

    # events
    def event(self, at, op, flags=0, arg=0, data=0, mask=0):
        frame, pair = at
        self.events.append((frame, pair, len(self.events), op, flags, arg, data, mask))

    def write(self, at, address, value, strobe=0xF, error=False):
        self.event(at, OP_WRITE, flags=strobe | (0x10 if error else 0), arg=address, data=value)
        if error:
            return
        register = address & ~3
        if register in CONFIG_REGISTERS:
            width, _ = CONFIG_REGISTERS[register]
            old = self.registers[register]
            merged = 0
            for byte in range(4):
                source = value if strobe >> byte & 1 else old
                merged |= source & (0xFF << 8 * byte)
            self.registers[register] = merged & width
        elif register == IRQ_ENABLE:
            old = self.irq_enable
            merged = 0
            for byte in range(4):
                source = value if strobe >> byte & 1 else old
                merged |= source & (0xFF << 8 * byte)
            self.irq_enable = merged & 0xF00

    def read(self, at, address, value=0, mask=0xFFFFFFFF, error=False):
        self.event(at, OP_READ, flags=0x10 if error else 0, arg=address, data=value, mask=mask)

    def read_register(self, at, address):
        if address & ~3 == IRQ_ENABLE:
            self.read(at, address, self.irq_enable)
        else:
            self.read(at, address, self.registers[address & ~3])

    def poll(self, at, address, value, mask):
        self.event(at, OP_POLL, arg=address, data=value, mask=mask)

    def configure(self, at, **settings):
        names = {"trace_frames": TRACE_FRAMES, "hist_frames": HIST_FRAMES, "avg_shift": AVG_SHIFT,
                 "ref_level": REF_LEVEL, "row_shift": ROW_SHIFT, "qp_scale": QP_SCALE}
        for name, value in settings.items():
            if name in names:
                self.write(at, names[name], value)
            else:
                address = {"qp_charge": QP_CHARGE, "qp_discharge": QP_DISCHARGE, "qp_meter": QP_METER}[name]
                self.write(at, address, coefficient(*value))

    def commit(self, at, loads, flags=0):
        """Write COMMIT; the configuration loads in frame loads (the first frame after a wait)."""
        self.write(at, CTRL, COMMIT | flags)
        if loads is not None:
            self.load(loads, bool(flags & QP_RESTART))

    def load(self, frame, qp_restart=False):
        """The model loads the register values in frame, as the engine does with a commit or reload."""
        self.loads[frame] = (config_of(self.registers), qp_restart)

    def sync(self, at):
        self.event(at, OP_SYNC)

    def core_reset(self, at, cycles, flags=0):
        self.event(at, OP_CORE_RESET, flags=flags, arg=cycles)
        self.cuts[at[0]] = at[1]

    def resync(self, at):
        """Commit with RESYNC: the engine drops its outputs at once and waits for the next start."""
        self.write(at, CTRL, COMMIT | RESYNC)
        self.quiet(at)
        self.cuts[at[0]] = at[1]

    def stalled_resync(self, cut):
        """Commit with RESYNC after the last pair of frame cut, with the stream held until it is acknowledged."""
        at = (cut + 1, 0)
        self.write(at, CTRL, COMMIT | RESYNC)
        self.quiet(at)
        self.idle(at, 8)
        self.poll(at, STATUS, 0, COMMIT_BUSY | LOCKED)
        self.sync(at)
        self.cuts[cut] = self.frames[cut].length

    def apb_reset(self, at, cycles):
        self.event(at, OP_APB_RESET, arg=cycles)
        self.registers = default_registers()
        self.irq_enable = 0

    def ready(self, at, mode, probability=0.0):
        self.event(at, OP_READY, flags=mode, data=int(round(probability * 256)))

    def irq(self, at, level):
        self.event(at, OP_IRQ, data=level)

    def forbid_irq(self, at, forbidden):
        self.event(at, OP_FORBID_IRQ, data=int(forbidden))

    def quiet(self, at):
        self.event(at, OP_QUIET)

    def idle(self, at, cycles):
        self.event(at, OP_IDLE, arg=cycles)

    def clear_burst(self, at, bits, writes):
        """STATUS write-one-to-clear of bits back to back, with irq watched at every clear."""
        self.event(at, OP_CLEAR_BURST, arg=writes, data=bits)

    def reload_check(self, at):
        """COMMIT_BUSY must be seen high, then fall, as a reload is sent and loaded."""
        self.event(at, OP_RELOAD_CHECK)

    def prologue(self, **settings):
        """Checks after power-up, then the run's configuration committed while the engine waits."""
        at = (0, 0)
        self.poll(at, STATUS, 0, COMMIT_BUSY | CORE_IN_RESET)
        self.read(at, ID, ID_VALUE)
        self.read(at, PARAMS, HIST_ROWS)
        self.read(at, STATUS, 0, 0xFFFFFFFF)
        self.read(at, START_ERRORS, 0)
        self.configure(at, **settings)
        self.commit(at, loads=0)
        self.poll(at, STATUS, 0, COMMIT_BUSY)
        self.read(at, CTRL, 0)

    # model
    def step_positions(self):
        positions = []
        step = 0
        for frame in self.frames:
            positions.append(step)
            step += frame.length
        positions.append(step)
        return positions

    def ready_schedule(self, positions):
        schedule = [(0, READY_HIGH, 1.0)]
        for frame, pair, order, op, flags, arg, data, mask in sorted(self.events):
            if op == OP_READY:
                probability = {READY_LOW: 0.0, READY_HIGH: 1.0, READY_HOLD_LAST: 1.0}.get(flags, data / 256)
                schedule.append((positions[frame] + pair, flags, probability))
        return schedule

    @staticmethod
    def drain_estimate(schedule, start):
        """Nominal, earliest and latest step of a drain's last beat, from the readout schedule."""
        needed = DRAIN_BEATS
        step = start + DRAIN_START_STEPS
        variance = 0.0
        always_high = True
        points = [entry[0] for entry in schedule] + [math.inf]
        for index, (begin, mode, probability) in enumerate(schedule):
            end = points[index + 1]
            if end <= step:
                continue
            low = max(begin, step)
            if mode != READY_HIGH:
                always_high = False
            if probability == 0:
                continue
            if mode == READY_HOLD_LAST and needed <= end - low:
                return end, end - DRAIN_EARLY_MARGIN, end + DRAIN_LATE_MARGIN, False
            if needed <= probability * (end - low):
                nominal = low + needed / probability
                variance += needed * (1 - probability) / probability ** 2
                spread = 6 * math.sqrt(variance)
                return nominal, nominal - DRAIN_EARLY_MARGIN - spread, nominal + DRAIN_LATE_MARGIN + spread, \
                    always_high
            needed -= probability * (end - low)
            variance += probability * (end - low) * (1 - probability) / probability ** 2
        return math.inf, math.inf, math.inf, False

    @staticmethod
    def beats_by(schedule, start, end):
        """Readout beats that a drain from step start must have delivered by step end."""
        step = start + DRAIN_START_STEPS + DRAIN_LATE_MARGIN
        beats = 0.0
        variance = 0.0
        points = [entry[0] for entry in schedule] + [math.inf]
        for index, (begin, mode, probability) in enumerate(schedule):
            low = max(begin, step)
            high = min(points[index + 1], end)
            if high > low:
                beats += probability * (high - low)
                variance += probability * (1 - probability) * (high - low)
        return max(0, min(DRAIN_BEATS, int(beats - 6 * math.sqrt(variance))))

    def model(self):
        positions = self.step_positions()
        schedule = self.ready_schedule(positions)
        engine = Engine(HIST_ROWS)
        segments = []
        drains = []
        drain = None
        exponent = 0
        modelled = [index for index, frame in enumerate(self.frames) if frame.modelled]
        last = modelled[-1]
        for index, frame in enumerate(self.frames):
            if frame.reset_before:
                engine.reset()
            if frame.resync_before:
                engine.resync()
            if frame.segment_start:
                if segments and not segments[-1].end_frame:
                    raise ValueError(f"{self.name}: segment before frame {index} has no end")
                segments.append(Segment(index))
                drain = None
            if not frame.modelled:
                continue
            if not segments:
                raise ValueError(f"{self.name}: frame {index} is modelled before any segment starts")
            segment = segments[-1]
            if frame.start:
                exponent = frame.exponent

            # drain state at this frame start
            finished = True
            if engine.draining and drain is not None:
                due = engine.frame_counter - engine.window_start >= engine.window_frames
                position = positions[index]
                if drain["late"] < position:
                    finished = True
                elif drain["early"] > position:
                    finished = False
                elif due:
                    raise ValueError(f"{self.name}: drain from frame {drain['swap']} may end at the start of "
                                     f"frame {index}, where a swap is due")
                else:
                    finished = drain["nominal"] < position
                if due:
                    if finished:
                        drain["high"] = min(drain["high"], index - 1)
                    else:
                        drain["low"] = max(drain["low"], index)

            if self.observe is not None:
                self.observe(engine, index, frame)
            target = copy.deepcopy(engine) if frame.cut else engine
            pattern = self.patterns[frame.pattern]
            config, qp_restart = self.loads.get(index, (None, False))
            output = target.frame([p[0] for p in pattern], [p[1] for p in pattern], [p[2] for p in pattern],
                                  [p[3] for p in pattern], exponent, commit=config, qp_restart=qp_restart,
                                  drain_finished=finished)
            frame.dump = output["dump"]
            frame.swap = output["swap"]
            segment.trace += output["trace"]
            if frame.cut or index == last:
                segment.trace_optional = len(output["trace"])
                segment.end_frame = index
            if output["swap"]:
                nominal, early, late, high = self.drain_estimate(schedule, positions[index])
                drain = {"swap": index, "nominal": nominal, "early": early, "late": late, "always_high": high,
                         "low": index, "high": 10 ** 6, "first": len(segment.hist), "segment": segment}
                segment.hist += output["hist"]
                segment.drains.append(drain)
                drains.append(drain)
        return segments, drains

    # files
    def write_files(self):
        segments, drains = self.model()
        directory = CASES / self.name
        directory.mkdir(parents=True, exist_ok=True)

        if len(self.patterns) > MAX_PATTERNS or len(self.frames) > MAX_FRAMES - 1 or \
                len(self.events) > MAX_EVENTS or len(segments) > MAX_SEGMENTS or len(drains) > MAX_DRAINS:
            raise ValueError(f"{self.name}: stimulus exceeds the testbench's memories")
        for frame, pair, *_ in self.events:
            if frame > len(self.frames) or (frame < len(self.frames) and pair >= self.frames[frame].length):
                raise ValueError(f"{self.name}: event at frame {frame} pair {pair} is never reached")
        for index, frame in enumerate(self.frames):
            # the start must fall after the core's reset synchroniser and well before the reload
            if frame.start_before_reload and (frame.modelled or not 4 <= frame.extra_start <= 16
                                              or frame.extra_start >= frame.length):
                raise ValueError(f"{self.name}: frame {index} has no start between the reset's end and the reload")

        pair_lines = []
        for pattern in self.patterns:
            for i0, q0, i1, q1 in pattern:
                word = (i0 & 0x3FFFF) << 54 | (q0 & 0x3FFFF) << 36 | (i1 & 0x3FFFF) << 18 | (q1 & 0x3FFFF)
                pair_lines.append(f"{word:018x}")

        frame_lines = []
        for frame in self.frames:
            flags = (frame.start << 10) | (frame.dump << 9) | (frame.segment_start << 8) | (frame.swap << 7) | \
                (frame.gap_after_start << 6) | (frame.start_before_reload << 5)
            word = frame.pattern << 48 | frame.length << 32 | frame.extra_start << 16 | frame.exponent << 11 | flags
            frame_lines.append(f"{word:016x}")

        event_lines = []
        for frame, pair, order, op, flags, arg, data, mask in sorted(self.events):
            word = frame << 112 | pair << 96 | op << 88 | flags << 80 | arg << 64 | data << 32 | mask
            event_lines.append(f"{word:032x}")

        trace = []
        hist = []
        segment_lines = []
        drain_lines = []
        for segment in segments:
            trace_begin = len(trace)
            hist_begin = len(hist)
            trace += segment.trace
            hist += segment.hist
            trace_min = len(segment.trace) - segment.trace_optional
            positions = self.step_positions()
            if segment.end_frame in self.cuts:
                end = positions[segment.end_frame] + self.cuts[segment.end_frame]
                trace_min += max(0, min(segment.trace_optional, self.cuts[segment.end_frame] - TRACE_LATENCY_MARGIN))
            else:
                end = positions[segment.end_frame + 1]
                trace_min += max(0, segment.trace_optional - TRACE_LATENCY_MARGIN)
            hist_min = 0
            schedule = self.ready_schedule(positions)
            for drain in segment.drains:
                if drain["high"] > segment.end_frame:
                    drain["high"] = segment.end_frame
                if drain["late"] < end:
                    hist_min = drain["first"] + DRAIN_BEATS
                else:
                    hist_min = drain["first"] + self.beats_by(schedule, positions[drain["swap"]], end)
            words = [trace_begin, trace_min, len(segment.trace), hist_begin, hist_min, len(segment.hist)]
            segment_lines.append("".join(f"{value:08x}" for value in words))
            for drain in segment.drains:
                last_index = hist_begin + drain["first"] + DRAIN_BEATS - 1
                word = last_index << 64 | drain["low"] << 48 | drain["high"] << 32 | drain["swap"] << 16 | \
                    int(drain["always_high"])
                drain_lines.append(f"{word:024x}")
        if len(trace) > MAX_TRACE or len(hist) > MAX_HIST:
            raise ValueError(f"{self.name}: {len(trace)} trace and {len(hist)} readout beats exceed the memories")

        counts = [len(self.patterns), len(self.frames), len(self.events), len(trace), len(hist), len(segments),
                  len(drains)]
        files = {
            "counts.hex": [f"{value:08x}" for value in counts],
            "pairs.hex": pair_lines,
            "frames.hex": frame_lines,
            "events.hex": event_lines,
            "trace.hex": [f"{beat:024x}" for beat in trace],
            "hist.hex": [f"{beat:016x}" for beat in hist],
            "segments.hex": segment_lines,
            "drains.hex": drain_lines,
        }
        for name, lines in files.items():
            text = f"// generated by {COMMAND}\n" + "".join(line + "\n" for line in lines)
            (directory / name).write_text(text)
        self.segments = segments
        self.drains = drains
        return len(trace), len(hist), sum(frame.length for frame in self.frames)


# spectra
def spectrum(rng, carriers, sigma, limit=(1 << 17) - 1):
    """Bin pairs of a frame: complex noise of deviation sigma plus carriers with sidelobe leakage."""
    real = [rng.gauss(0, sigma) for _ in range(2 * PAIRS)]
    imaginary = [rng.gauss(0, sigma) for _ in range(2 * PAIRS)]
    for centre, amplitude in carriers:
        phase = rng.uniform(0, 2 * math.pi)
        for offset, weight in ((0, 1.0), (-1, 0.42), (1, 0.42), (-2, 0.09), (2, 0.09), (-3, 0.03), (3, 0.03)):
            index = centre + offset
            if 0 <= index < 2 * PAIRS:
                angle = phase + offset * math.pi / 2
                real[index] += amplitude * weight * math.cos(angle)
                imaginary[index] += amplitude * weight * math.sin(angle)

    def clip(value):
        return max(-limit - 1, min(limit, int(round(value))))

    return [(clip(real[2 * k]), clip(imaginary[2 * k]), clip(real[2 * k + 1]), clip(imaginary[2 * k + 1]))
            for k in range(PAIRS)]


def carrier_set(rng, count, low, high):
    centres = rng.sample(range(4, 2 * PAIRS - 4), count)
    return [(centre, rng.uniform(low, high)) for centre in centres]


def live_patterns(run, count, sigma=600):
    """A drifting set of carriers over a noise floor, as an analyzer sees a busy band."""
    carriers = carrier_set(run.rng, 9, 2000, 90000)
    patterns = []
    for _ in range(count):
        drifted = [(centre, amplitude * run.rng.uniform(0.6, 1.3)) for centre, amplitude in carriers]
        drifted += carrier_set(run.rng, 2, 500, 20000)
        patterns.append(run.pattern(spectrum(run.rng, drifted, sigma * run.rng.uniform(0.7, 1.4))))
    return patterns


def live_exponents(run, count):
    return [run.rng.randint(3, 11) for _ in range(count)]


def plain_frames(run, count, patterns, segment_start=True, **first_options):
    exponents = live_exponents(run, count)
    first = len(run.frames)
    for n in range(count):
        options = dict(first_options) if n == 0 else {}
        run.frame(patterns[n % len(patterns)], exponents[n], segment_start=segment_start and n == 0, **options)
    return first


# runs
def workload():
    run = Run("workload", 11)
    patterns = live_patterns(run, 12)
    run.prologue(trace_frames=1, hist_frames=SHORTEST, ref_level=0x3200, row_shift=7)
    run.write((0, 0), IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    plain_frames(run, 17, patterns)
    run.read((2, 100), STATUS, LOCKED, LOCKED | COMMIT_BUSY | CORE_IN_RESET)
    run.read((10, 300), STATUS, DRAIN_DONE, DRAIN_DONE)
    run.write((10, 300), STATUS, DRAIN_DONE)
    run.read((10, 300), STATUS, 0, DRAIN_DONE)
    run.read((17, 0), STATUS, LOCKED, ERROR_EVENTS | LOCKED)
    run.read((17, 0), START_ERRORS, 0)
    return run


def core_reset():
    run = Run("core_reset", 23)
    patterns = live_patterns(run, 8)
    settings = dict(trace_frames=2, hist_frames=5, avg_shift=2, ref_level=0x3000, row_shift=7,
                    qp_charge=(40000, 9))
    run.prologue(**settings)
    run.write((0, 0), IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))

    # mid-traffic reset in a dump frame with a drain running, then a start in the first cycle after it
    plain_frames(run, 6, patterns)
    cut = run.frame(patterns[7], 6, cut=True)
    # with no commit in flight COMMIT_BUSY stays low during the reset, and a configuration write is
    # performed and carried by the reload
    run.idle((cut, 300), 4)
    run.read((cut, 300), STATUS, CORE_IN_RESET, CORE_IN_RESET | COMMIT_BUSY)
    run.write((cut, 300), AVG_SHIFT, 3)
    run.read((cut, 300), STATUS, CORE_IN_RESET, CORE_IN_RESET | COMMIT_BUSY)
    run.read_register((cut, 300), AVG_SHIFT)
    run.core_reset((cut, 300), 150, RESET_RELOAD_CHECK)
    # pairs run back to back from the reset's end, so pair 10 falls after the core's reset synchroniser and
    # well before the reload can have loaded, and must be ignored
    fragment = run.frame(patterns[0], 9, length=37, modelled=False, extra_start=10, start_before_reload=True)
    run.sync((fragment + 1, 0))
    first = plain_frames(run, 5, patterns[1:], reset_before=True)
    run.load(first)
    run.read((first + 1, 100), STATUS, LOCKED, LOCKED | COMMIT_BUSY)

    # reset inside an input gap, with a commit waiting for its frame and the readout held
    cut = run.frame(patterns[6], 4, cut=True)
    run.configure((cut, 60), avg_shift=5, qp_charge=(52000, 10), ref_level=0x3400)
    run.commit((cut, 60), loads=None)
    run.read((cut, 200), CTRL, COMMIT, COMMIT)
    run.ready((cut, 250), READY_LOW)
    run.idle((cut, 300), 12)
    run.read((cut, 300), STATUS, CORE_IN_RESET | COMMIT_BUSY, CORE_IN_RESET | COMMIT_BUSY)
    run.core_reset((cut, 300), 200, RESET_IN_GAP | RESET_RELOAD_CHECK)
    # the held commit loads a few cycles after the reset's end and serves as the reload, so no start can be
    # timed before it
    fragment = run.frame(patterns[2], 17, length=50, modelled=False)
    run.ready((fragment, 0), READY_HIGH)
    run.sync((fragment + 1, 0))
    first = plain_frames(run, 11, patterns[3:] + patterns[:3], reset_before=True)
    run.load(first)
    run.read((first + 1, 100), STATUS, LOCKED, LOCKED | COMMIT_BUSY)

    # reset in mid-traffic while the registers hold a trace interval of 0, which a commit would refuse
    cut = run.frame(patterns[5], 8, cut=True)
    run.write((cut, 60), TRACE_FRAMES, 0)
    # the scale is off the 0x200 grid, since whole octaves of scale cancel in the quasi-peak field
    run.write((cut, 60), QP_SCALE, 0x3E57)
    run.read((cut, 60), STATUS, LOCKED, LOCKED | CONFIG_ERROR | COMMIT_BUSY)
    run.forbid_irq((cut, 300), False)
    run.core_reset((cut, 300), 150)
    run.poll((cut, 300), STATUS, 0, CORE_IN_RESET)
    run.poll((cut, 300), STATUS, CONFIG_ERROR, CONFIG_ERROR)
    waiting = CONFIG_ERROR | COMMIT_BUSY | LOCKED | CORE_IN_RESET | START_ERROR | HIST_OVERRUN
    run.read((cut, 300), STATUS, CONFIG_ERROR, waiting)
    run.read((cut, 300), CTRL, 0)
    run.irq((cut, 300), 1)

    # frames with starts while no reload can load, and CONFIG_ERROR raised once only
    stretch = [run.frame(patterns[n], 5 + n, modelled=False) for n in range(4)]
    run.read((stretch[1], 0), STATUS, CONFIG_ERROR, waiting)
    run.write((stretch[1], 0), STATUS, CONFIG_ERROR)
    run.read((stretch[1], 0), STATUS, 0, waiting)
    run.irq((stretch[1], 0), 0)
    run.forbid_irq((stretch[1], 0), True)
    run.read((stretch[2], 256), STATUS, 0, waiting)
    run.read((stretch[2], 256), CTRL, 0)

    # a valid interval sends the reload by itself, and frame 0 runs on it
    first = len(run.frames)
    run.read((first, 0), STATUS, 0, waiting)
    run.write((first, 0), TRACE_FRAMES, 3)
    run.reload_check((first, 0))
    run.read((first, 0), CTRL, 0)
    run.sync((first, 0))
    run.load(first, qp_restart=True)
    plain_frames(run, 11, patterns[4:] + patterns[:4], reset_before=True)
    run.read((first + 1, 100), STATUS, LOCKED, LOCKED | COMMIT_BUSY)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED, ERROR_EVENTS | LOCKED | COMMIT_BUSY | CORE_IN_RESET)
    run.read((end, 0), START_ERRORS, 0)
    run.read_register((end, 0), AVG_SHIFT)
    run.read_register((end, 0), TRACE_FRAMES)
    return run


def apb_reset():
    run = Run("apb_reset", 37)
    patterns = live_patterns(run, 8)
    run.prologue(trace_frames=2, hist_frames=6, avg_shift=3, ref_level=0x3000, row_shift=7,
                 qp_charge=(30000, 9))
    run.write((0, 0), IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    plain_frames(run, 14, patterns)

    def after_reset(at):
        run.read(at, ID, ID_VALUE)
        for address in CONFIG_REGISTERS:
            run.read_register(at, address)
        run.read(at, IRQ_ENABLE, 0)
        run.read(at, CTRL, 0)
        run.poll(at, STATUS, LOCKED, 0xFFFFFFFF)
        run.read(at, START_ERRORS, 0)
        run.write(at, IRQ_ENABLE, ERROR_EVENTS)

    # reset in mid-traffic
    run.apb_reset((2, 256), 8)
    after_reset((2, 256))

    # reset while a commit waits for its frame: the commit is withdrawn
    run.configure((4, 30), trace_frames=1, hist_frames=6, avg_shift=6, ref_level=0x3400, row_shift=6,
                  qp_charge=(50000, 10))
    run.commit((4, 60), loads=None)
    run.read((4, 200), CTRL, COMMIT, COMMIT)
    run.read((4, 200), STATUS, COMMIT_BUSY, COMMIT_BUSY)
    run.apb_reset((4, 200), 8)
    after_reset((4, 200))

    # the handshake still works after the withdrawal
    run.configure((6, 50), hist_frames=5, avg_shift=2, ref_level=0x3400, row_shift=6)
    run.commit((6, 50), loads=7)
    run.poll((7, 100), STATUS, 0, COMMIT_BUSY)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED, ERROR_EVENTS | LOCKED | COMMIT_BUSY | CORE_IN_RESET)
    return run


def commit():
    run = Run("commit", 41)
    patterns = live_patterns(run, 7)
    at = (0, 0)
    run.poll(at, STATUS, 0, COMMIT_BUSY | CORE_IN_RESET)

    # register map
    run.read(at, ID, ID_VALUE)
    run.read(at, PARAMS, HIST_ROWS)
    for address in CONFIG_REGISTERS:
        run.read_register(at, address)
    run.read(at, 0x03C, error=True, mask=0)
    run.read(at, 0xFFC, error=True, mask=0)
    run.write(at, 0x040, 0xFFFFFFFF, error=True)
    run.write(at, ID, 0)
    run.write(at, PARAMS, 0)
    run.write(at, START_ERRORS, 0xFF)
    run.read(at, ID + 2, ID_VALUE)
    run.read(at, PARAMS, HIST_ROWS)
    run.read(at, START_ERRORS, 0)
    run.write(at, REF_LEVEL, 0x0000ABCD, strobe=0x1)
    run.read_register(at, REF_LEVEL + 1)
    run.write(at, REF_LEVEL + 3, 0x12345678, strobe=0x2)
    run.read_register(at, REF_LEVEL)
    run.write(at, TRACE_FRAMES, 0xFFFF0002)
    run.write(at, AVG_SHIFT, 0xFFFFFFFF)
    run.write(at, ROW_SHIFT, 0xFFFFFFFF)
    run.write(at, QP_CHARGE, 0xFFFFFFFF)
    run.write(at, IRQ_ENABLE, 0xFFFFFFFF)
    for address in (TRACE_FRAMES, AVG_SHIFT, ROW_SHIFT, QP_CHARGE, IRQ_ENABLE):
        run.read_register(at, address)
    run.write(at, STATUS, 0xFFFFFFFF)
    run.read(at, STATUS, 0, 0xFFFFFFFF)

    # refused commits
    run.configure(at, hist_frames=SHORTEST - 1, trace_frames=1)
    run.write(at, CTRL, COMMIT | QP_RESTART, error=True)
    run.read(at, STATUS, CONFIG_ERROR, 0xFFF)
    run.read(at, CTRL, 0)
    run.irq(at, 1)
    run.write(at, STATUS, 0)
    run.read(at, STATUS, CONFIG_ERROR, CONFIG_ERROR)
    run.write(at, STATUS, CONFIG_ERROR)
    run.read(at, STATUS, 0, CONFIG_ERROR)
    run.irq(at, 0)
    run.configure(at, hist_frames=5, trace_frames=0)
    run.write(at, CTRL, COMMIT, error=True)
    run.read(at, STATUS, CONFIG_ERROR, CONFIG_ERROR | COMMIT_BUSY)
    run.write(at, STATUS, CONFIG_ERROR)
    run.write(at, IRQ_ENABLE, 0)

    # commit before the first frame loads at once
    run.configure(at, trace_frames=1, hist_frames=5, avg_shift=3, ref_level=0x3000, row_shift=7, qp_scale=0x3800,
                  qp_charge=(40000, 10), qp_discharge=(60000, 12), qp_meter=(50000, 10))
    run.commit(at, loads=0)
    run.poll(at, STATUS, 0, COMMIT_BUSY)
    run.forbid_irq(at, True)
    run.sync(at)
    plain_frames(run, 67, patterns)

    # detector settings from the commit frame; writes during a commit are refused
    run.configure((2, 40), avg_shift=6, qp_charge=(20000, 8), qp_discharge=(65000, 10), qp_meter=(30000, 8))
    run.commit((2, 40), loads=3)
    run.read((2, 40), CTRL, COMMIT, 0x7)
    run.read((2, 40), STATUS, COMMIT_BUSY, COMMIT_BUSY)
    run.write((2, 40), AVG_SHIFT, 1, error=True)
    run.write((2, 40), QP_SCALE, 0x1234, error=True)
    run.write((2, 40), CTRL, COMMIT | RESYNC, error=True)
    run.read_register((2, 40), AVG_SHIFT)
    run.read_register((2, 40), QP_SCALE)
    run.read((2, 40), CTRL, COMMIT, 0x7)
    run.poll((3, 200), STATUS, 0, COMMIT_BUSY)
    run.read((3, 200), CTRL, 0)

    # mapping and window at the next swap, trace interval at the next interval
    run.configure((5, 40), ref_level=0x2C00, row_shift=6, trace_frames=3, hist_frames=7)
    run.commit((5, 40), loads=6)
    run.poll((6, 200), STATUS, 0, COMMIT_BUSY)

    # drain-done interrupt, around the end of the drain from the swap in frame 5
    before = (4 + DRAIN_FRAMES, 0)
    after = (5 + DRAIN_FRAMES, 400)
    run.forbid_irq(before, False)
    run.write(before, IRQ_ENABLE, DRAIN_DONE)
    run.read(before, STATUS, 0, DRAIN_DONE)
    run.irq(before, 0)
    run.read(after, STATUS, DRAIN_DONE, DRAIN_DONE)
    run.irq(after, 1)
    run.write(after, STATUS, DRAIN_DONE)
    run.read(after, STATUS, 0, DRAIN_DONE)
    run.irq(after, 0)
    run.write(after, IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq(after, True)

    # a new scale without a restart is not used
    run.configure((10, 40), qp_scale=0x4400, avg_shift=4)
    run.commit((10, 40), loads=11)
    run.poll((11, 200), STATUS, 0, COMMIT_BUSY)

    # quasi-peak restart in a dump frame takes the scale into use
    run.configure((14, 40), trace_frames=1)
    run.commit((14, 40), loads=15, flags=QP_RESTART)
    run.read((14, 40), CTRL, COMMIT | QP_RESTART, 0x7)
    run.poll((15, 200), STATUS, 0, COMMIT_BUSY)

    # long interval and window up to the first discharge and meter interval frame (63)
    run.configure((18, 40), trace_frames=15, hist_frames=40)
    run.commit((18, 40), loads=19)
    run.poll((19, 200), STATUS, 0, COMMIT_BUSY)
    # a scale committed without a restart stays out of use through the interval frame
    run.configure((40, 40), qp_charge=(45000, 9), qp_scale=0x4000)
    run.commit((40, 40), loads=41)
    run.poll((41, 200), STATUS, 0, COMMIT_BUSY)
    run.configure((62, 40), qp_discharge=(40000, 6), qp_meter=(60000, 7))
    run.commit((62, 40), loads=63)
    run.poll((63, 200), STATUS, 0, COMMIT_BUSY)

    # a restart in the interval frame 127 sets the quasi-peak state from the frame's input, so the
    # strong discharge and meter coefficients that it loads must stay unused there
    plain_frames(run, 73, patterns, segment_start=False)
    run.configure((126, 40), qp_discharge=(0xFFF0, 0), qp_meter=(0xFFF0, 0))
    run.commit((126, 40), loads=127, flags=QP_RESTART)
    run.poll((127, 200), STATUS, 0, COMMIT_BUSY)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED, ERROR_EVENTS | LOCKED | COMMIT_BUSY)
    run.read((end, 0), START_ERRORS, 0)
    return run


def backpressure():
    run = Run("backpressure", 53)
    patterns = live_patterns(run, 8)
    run.prologue(trace_frames=8, hist_frames=8, ref_level=0x3000, row_shift=7)
    run.write((0, 0), IRQ_ENABLE, HIST_OVERRUN)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    plain_frames(run, 47, patterns)

    # random readout while the first drain runs, then held low past the next swap
    run.ready((8, 0), READY_RANDOM, 0.6)
    run.ready((16, 0), READY_LOW)
    run.read((23, 300), STATUS, 0, HIST_OVERRUN)
    run.forbid_irq((23, 300), False)
    run.read((26, 100), STATUS, HIST_OVERRUN, HIST_OVERRUN)
    run.irq((26, 100), 1)
    run.ready((26, 256), READY_HIGH)

    # the held drain ends in frame 26 + DRAIN_FRAMES, and the waiting swap takes place in the frame after it
    swap = 27 + DRAIN_FRAMES
    run.write((swap, 300), STATUS, HIST_OVERRUN)
    run.read((swap, 300), STATUS, 0, HIST_OVERRUN)
    run.irq((swap, 300), 0)
    run.forbid_irq((swap, 300), True)

    # while the swap waits for a drain that is still running, a stall empties the readout just before
    # each frame's swap decision
    for frame in range(27, swap):
        run.frames[frame].gap_after_start = True

    # the drain's last beat is held alone in the output register across the next due swap
    run.ready((swap + 1, 0), READY_HOLD_LAST)
    run.forbid_irq((swap + 7, 0), False)
    run.ready((swap + 9, 100), READY_HIGH)
    swap += 10
    run.read((swap, 300), STATUS, HIST_OVERRUN, HIST_OVERRUN)
    run.write((swap, 300), STATUS, HIST_OVERRUN)
    run.read((swap, 300), STATUS, 0, HIST_OVERRUN)
    run.forbid_irq((swap, 300), True)

    # a swap that waits for many frames, with HIST_OVERRUN cleared back to back from the frame before it
    plain_frames(run, swap + 36 - len(run.frames), patterns, segment_start=False)
    run.ready((swap + 9, 0), READY_LOW)
    run.forbid_irq((swap + 15, 480), False)
    run.clear_burst((swap + 15, 480), HIST_OVERRUN, 230)
    run.ready((swap + 25, 256), READY_HIGH)
    run.write((swap + 33, 0), STATUS, HIST_OVERRUN)
    run.read((swap + 33, 0), STATUS, 0, HIST_OVERRUN)
    run.irq((swap + 33, 0), 0)
    run.forbid_irq((swap + 33, 0), True)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED, START_ERROR | CONFIG_ERROR | HIST_OVERRUN | LOCKED)
    return run


def start_error():
    run = Run("start_error", 67)
    patterns = live_patterns(run, 8)
    run.prologue(trace_frames=1, hist_frames=5, ref_level=0x3000, row_shift=7)
    run.write((0, 0), IRQ_ENABLE, START_ERROR)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    exponents = live_exponents(run, 7)
    run.frame(patterns[0], exponents[0], segment_start=True)
    run.frame(patterns[1], exponents[1])
    run.frame(patterns[2], exponents[2], extra_start=123)
    run.frame(patterns[3], (exponents[2] + 7) % 32, start=False)
    run.frame(patterns[4], exponents[4], extra_start=300)
    run.frame(patterns[5], exponents[5])
    run.forbid_irq((2, 0), False)
    run.read((5, 100), START_ERRORS, 2)
    run.read((5, 100), STATUS, START_ERROR | LOCKED, START_ERROR | LOCKED | HIST_OVERRUN | CONFIG_ERROR)
    run.irq((5, 100), 1)
    run.write((5, 100), STATUS, START_ERROR)
    run.read((5, 100), STATUS, 0, START_ERROR)
    run.read((5, 100), START_ERRORS, 0)
    run.irq((5, 100), 0)
    run.forbid_irq((5, 100), True)

    # resync while a drain runs, then relock at the next start
    cut = run.frame(patterns[6], exponents[6], cut=True)
    run.configure((cut, 20), avg_shift=2, qp_scale=0x3C00)
    run.resync((cut, 200))
    run.idle((cut, 200), 8)
    run.read((cut, 200), STATUS, 0, LOCKED | COMMIT_BUSY)
    first = plain_frames(run, 11, patterns[1:] + patterns[:1], resync_before=True)
    run.load(first)
    run.read((first + 1, 100), STATUS, LOCKED, LOCKED | COMMIT_BUSY)

    # resync after an odd pair count while set 1 counts, with no step until it is acknowledged, and a start
    # on the first pair after the stall: a state write of an old pair left in flight would meet the reads
    # of the new pairs on one bank
    plain_frames(run, 4, patterns[2:] + patterns[:2], segment_start=False)
    cut = run.frame(patterns[7], live_exponents(run, 1)[0], length=201, cut=True)
    run.configure((cut, 20), avg_shift=5)
    run.stalled_resync(cut)
    first = plain_frames(run, 11, patterns[3:] + patterns[:3], resync_before=True)
    run.load(first)
    run.read((first + 1, 100), STATUS, LOCKED, LOCKED | COMMIT_BUSY)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED, ERROR_EVENTS | LOCKED)
    run.read((end, 0), START_ERRORS, 0)
    return run


def readout_gaps():
    run = Run("readout_gaps", 61)
    patterns = live_patterns(run, 8)
    run.prologue(trace_frames=2, hist_frames=READOUT_WINDOW, ref_level=0x3000, row_shift=7)
    run.write((0, 0), IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    # three drains, the last of which ends in the fourth window's frames, and no fourth swap
    plain_frames(run, 4 * READOUT_WINDOW - 1, patterns)

    # random readout throughout, held low for half a frame early, midway and late in each drain
    run.ready((0, 0), READY_RANDOM, READOUT_READY)
    for swap in range(READOUT_WINDOW, 3 * READOUT_WINDOW + 1, READOUT_WINDOW):
        for steps in READOUT_LOWS:
            offset, pair = divmod(steps, PAIRS)
            run.ready((swap + offset, pair), READY_LOW)
            run.ready((swap + offset + (pair + PAIRS // 2) // PAIRS, (pair + PAIRS // 2) % PAIRS), READY_RANDOM,
                      READOUT_READY)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED | DRAIN_DONE, ERROR_EVENTS | LOCKED | DRAIN_DONE)
    run.read((end, 0), START_ERRORS, 0)
    return run


def readout_gaps_coverage(run):
    """Every drain runs under random backpressure and, by the drain estimate, ends before the next swap."""
    positions = run.step_positions()
    assert len(run.drains) == 3, "not three drains"
    for drain, following in zip(run.drains, run.drains[1:] + [None]):
        assert not drain["always_high"], f"drain from frame {drain['swap']} runs with hist_ready high"
        due = drain["swap"] + READOUT_WINDOW
        if following is not None:
            assert following["swap"] == due, f"swap at frame {following['swap']} waited"
        if due < len(run.frames):
            assert drain["late"] < positions[due], f"drain from frame {drain['swap']} may still run at its next swap"
        else:
            assert drain["late"] < positions[-1], f"drain from frame {drain['swap']} may outlast the run"


def qp_decay():
    run = Run("qp_decay", 79)
    carriers = carrier_set(run.rng, 24, 60000, 131000)
    loud = [run.pattern(spectrum(run.rng, carriers, 2.0)) for _ in range(2)]
    quiet = []
    for n in range(4):
        pairs = spectrum(run.rng, [], 1.5 + n)
        pairs = [pair if k % 7 else (0, 0, pair[2], pair[3]) for k, pair in enumerate(pairs)]
        quiet.append(run.pattern(pairs))
    run.prologue(trace_frames=32, hist_frames=0xFFFF, qp_scale=0x3800, qp_charge=(0x8000, 0),
                 qp_discharge=(0xFFF0, 0), qp_meter=(0xFFF0, 0))
    run.write((0, 0), IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    for n in range(195):
        if n < 60:
            run.frame(loud[n % 2], 23, segment_start=n == 0)
        else:
            run.frame(quiet[n % 4], 22 + n % 2)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED, ERROR_EVENTS | LOCKED)
    run.observe = qp_decay_observer(run)
    return run


def qp_decay_observer(run):
    """Records the meter range at every dump and the clamped quasi-peak fields."""
    run.meter_range = []
    run.clamped = 0

    def observe(engine, index, frame):
        if index % 32 or index == 0:
            return
        meters = [state.meter for state in engine.state]
        run.meter_range.append((index, min(meters), max(meters)))
        for meter in meters:
            if meter and engine.qp_scale + 2 * (log2_level(meter, 0) - 8192) < 0:
                run.clamped += 1

    return observe


def qp_decay_coverage(run):
    """The meter falls from full scale to the floor, and the field reaches its lower clamp."""
    assert run.meter_range[0][2] >= 1 << 39, "no meter reaches full scale"
    assert run.meter_range[-1][2] < 1 << 26, "the meter has not reached the noise floor"
    assert run.clamped > 0, "no quasi-peak field is clamped at 0"


def extreme_pattern(run):
    corners = [(0, 0), (-131072, -131072), (131071, 131071), (1, 0), (0, -1), (-131072, 0), (131071, -131072)]
    pairs = []
    for k in range(PAIRS):
        values = []
        for lane in range(2):
            choice = (3 * k + lane) % 9
            if choice < len(corners):
                values += corners[choice]
            else:
                values += [run.rng.randint(-131072, 131071), run.rng.randint(-131072, 131071)]
        pairs.append(tuple(values))
    return pairs


def saturation():
    run = Run("saturation", 83)
    zero = run.pattern([(0, 0, 0, 0)] * PAIRS)
    full = run.pattern([(-131072, -131072, -131072, -131072)] * PAIRS)
    extreme = run.pattern(extreme_pattern(run))
    wide = run.pattern([tuple(run.rng.randint(-131072, 131071) for _ in range(4)) for _ in range(PAIRS)])
    small = run.pattern([tuple(run.rng.randint(-3, 3) for _ in range(4)) for _ in range(PAIRS)])
    run.prologue(trace_frames=1, hist_frames=5, avg_shift=0, ref_level=0, row_shift=0, qp_scale=0,
                 qp_charge=(0xFFFF, 0), qp_discharge=(0xFFFF, 31), qp_meter=(0xFFFF, 0))
    run.write((0, 0), IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    schedule = [(extreme, 31), (full, 31), (zero, 0), (small, 0), (wide, 17),
                (full, 31), (extreme, 31), (zero, 0), (wide, 31), (extreme, 5),
                (wide, 31), (extreme, 0), (full, 0), (small, 31), (extreme, 31), (zero, 31)]
    for n, (pattern, exponent) in enumerate(schedule):
        run.frame(pattern, exponent, segment_start=n == 0)

    # bottom row clamp from the next window, and a scale that leaves the magnitude at zero
    run.configure((3, 40), ref_level=0xFFFF, row_shift=0, avg_shift=31, qp_scale=0xA000)
    run.commit((3, 40), loads=4, flags=QP_RESTART)
    run.poll((4, 200), STATUS, 0, COMMIT_BUSY)

    # a spread mapping and a scale that saturates the magnitude
    run.configure((8, 40), ref_level=0x6200, row_shift=9, avg_shift=1, qp_scale=0x0100)
    run.commit((8, 40), loads=9, flags=QP_RESTART)
    run.poll((9, 200), STATUS, 0, COMMIT_BUSY)

    # meters of exactly 0 and 1, told apart in the trace only at a scale above 0x4000
    run.configure((10, 40), qp_scale=METER_ONE_SCALE)
    run.commit((10, 40), loads=11, flags=QP_RESTART)
    run.poll((11, 200), STATUS, 0, COMMIT_BUSY)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED, ERROR_EVENTS | LOCKED)
    return run


def saturation_coverage(run):
    """The run reaches both ends of every format that it claims to."""
    trace = [beat for segment in run.segments for beat in segment.trace]
    hist = [beat for segment in run.segments for beat in segment.hist]
    fields = [(beat >> (16 * n)) & 0xFFFF for beat in trace for n in range(6)]
    peaks = [(beat >> (16 * n)) & 0xFFFF for beat in trace for n in (0, 3)]
    averages = [(beat >> (16 * n)) & 0xFFFF for beat in trace for n in (1, 4)]
    levels = [power_level(i, q, e) for i in (0, -131072) for q in (0, -131072) for e in (0, 31)]
    assert 0 in peaks and power_level(-131072, -131072, 31) in peaks, "peak does not reach both ends"
    assert 0 in averages and average_level(to_average(1 << 35, 31)) in averages, "average does not saturate"
    assert to_average(1 << 35, 31) == (63, (1 << 26) - 1)
    assert antilog_magnitude(max(levels), 0x0100) == (1 << 40) - 1
    assert antilog_magnitude(20000, 0xA000) == 0
    assert 0 in fields
    meter_fields = [(beat >> (16 * n)) & 0xFFFF for beat in trace[-3 * PAIRS:] for n in (2, 5)]
    assert METER_ONE_SCALE - 0x4000 in meter_fields and 0 in meter_fields, "no meter of 1 and of 0 in the last dumps"
    counters = [(beat >> (16 * n)) & 0xFFFF for beat in hist for n in range(4)]
    column_beats = HIST_ROWS // 4
    top = [(beat >> 48) & 0xFFFF for index, beat in enumerate(hist) if index % column_beats == column_beats - 1]
    bottom = [beat & 0xFFFF for index, beat in enumerate(hist) if index % column_beats == 0]
    assert sum(top[:128]) == sum(counters[:4 * DRAIN_BEATS]), "first window does not clamp every hit to the top row"
    assert sum(bottom[128:256]) == sum(counters[4 * DRAIN_BEATS:8 * DRAIN_BEATS]), \
        "second window does not clamp every hit to the bottom row"


def row_pair(row, ref_level, row_shift):
    """An (I, Q) pair whose power at exponent 0 maps to row."""
    def row_at(i, q):
        return row_of(power_level(i, q, 0), ref_level, row_shift, HIST_ROWS)

    low, high = 0, (1 << 17) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if row_at(middle, 0) <= row:
            low = middle
        else:
            high = middle - 1
    for q in range(low, -1, -1):
        if row_at(low, q) == row:
            return low, q
    raise ValueError(f"no pair maps to row {row}")


def hist_saturation():
    run = Run("hist_saturation", 97)
    ref_level, row_shift = 35 * 256, 7
    pairs = {row: row_pair(row, ref_level, row_shift) for row in range(HIST_ROWS)}

    # each lower column puts all eight hits on one row, which saturates, and each upper column
    # seven on one row and one on the next, which stay below saturation
    values = []
    for pair in range(PAIRS):
        column = pair // 4
        row = column % HIST_ROWS
        i0, q0 = pairs[row]
        i1, q1 = pairs[(row + 1) % HIST_ROWS] if column >= HIST_ROWS and pair % 4 == 3 else pairs[row]
        values.append((i0, -q0, -i1, q1))
    pattern = run.pattern(values)
    run.prologue(trace_frames=4096, hist_frames=SATURATION_FRAMES, ref_level=ref_level, row_shift=row_shift)
    run.write((0, 0), IRQ_ENABLE, ERROR_EVENTS)
    run.forbid_irq((0, 0), True)
    run.sync((0, 0))
    for n in range(SATURATION_FRAMES + TOP_BIT_FRAMES + 5):
        run.frame(pattern, 0, segment_start=n == 0)

    # set 0 saturates in the first window, set 1 reaches bit 15 in the second
    run.configure((1, 40), hist_frames=TOP_BIT_FRAMES)
    run.commit((1, 40), loads=2)
    run.poll((2, 200), STATUS, 0, COMMIT_BUSY)
    end = len(run.frames)
    run.read((end, 0), STATUS, LOCKED | DRAIN_DONE, ERROR_EVENTS | LOCKED | DRAIN_DONE)
    return run


def hist_saturation_coverage(run):
    """Set 0 drains saturated counters and ones just below, set 1 counters with bit 15 set."""
    hist = [beat for segment in run.segments for beat in segment.hist]
    assert len(hist) == 2 * DRAIN_BEATS
    first = [(beat >> (16 * n)) & 0xFFFF for beat in hist[:DRAIN_BEATS] for n in range(4)]
    second = [(beat >> (16 * n)) & 0xFFFF for beat in hist[DRAIN_BEATS:] for n in range(4)]
    assert first.count(0xFFFF) == HIST_ROWS, "not every row saturates"
    assert 7 * SATURATION_FRAMES in first and SATURATION_FRAMES in first
    assert second.count(8 * TOP_BIT_FRAMES) == HIST_ROWS and 8 * TOP_BIT_FRAMES >= 1 << 15



# the resets-inside-a-commit run: the core resets switch between two configurations apart from each other
# and from the defaults in every setting that six frames show (trace interval, averaging weight and scale in
# the traces, window and mapping in the readout). The APB resets commit a third, the second with the first's
# interval and window, so that either outcome gives beats at the same places. The quasi-peak coefficients
# act on the traces from frame 63 only, which six frames do not reach, so they keep their defaults.
WINDOW_CONFIGS = [
    dict(trace_frames=2, hist_frames=5, avg_shift=2, ref_level=0x3000, row_shift=7, qp_scale=0x3E57),
    dict(trace_frames=3, hist_frames=6, avg_shift=6, ref_level=0x3400, row_shift=6, qp_scale=0x45A3),
    dict(trace_frames=2, hist_frames=5, avg_shift=6, ref_level=0x3400, row_shift=6, qp_scale=0x45A3),
]
WINDOW_APB_CONFIG = 2
WINDOW_TRAFFIC_FRAMES = 6
WINDOW_APB_FRAMES = 11
WINDOW_APB_COMMIT_FRAME = 5
WINDOW_APB_TAIL_PAIRS = 64


def commit_reset():
    """Traffic templates that the testbench repeats after every reset; it times the resets itself."""
    run = Run("commit_reset", 89)
    patterns = live_patterns(run, 12)
    exponents = live_exponents(run, 12)
    names = {"trace_frames": TRACE_FRAMES, "hist_frames": HIST_FRAMES, "avg_shift": AVG_SHIFT,
             "ref_level": REF_LEVEL, "row_shift": ROW_SHIFT, "qp_scale": QP_SCALE}

    def config(number):
        registers = default_registers()
        for name, value in WINDOW_CONFIGS[number].items():
            registers[names[name]] = value
        return config_of(registers)

    def template(count, tail, loads):
        first = len(run.frames)
        for n in range(count + 1):
            run.frame(patterns[n], exponents[n], segment_start=n == 0, reset_before=n == 0, cut=n == count,
                      length=tail if n == count else PAIRS)
        for frame, (settings, restart) in loads.items():
            run.loads[first + frame] = (settings, restart)
        # the frame after the last full one is cut by the next reset, resync or commit frame
        run.cuts[first + count] = 0 if tail == PAIRS else tail
        return first

    # traffic after a core reset on either configuration: its commit frame (the frame after the last full
    # one) is cut by the next reset
    templates = [template(WINDOW_TRAFFIC_FRAMES, PAIRS, {0: (config(n), False)}) for n in range(2)]

    # APB reset in the locked engine: the commit of the APB configuration with a quasi-peak restart is
    # dropped or loaded in frame 5, and the defaults, committed after the reset, load in frame 6
    defaults = config_of(default_registers())
    dropped = {0: (config(0), False), WINDOW_APB_COMMIT_FRAME + 1: (defaults, False)}
    loaded = dict(dropped)
    loaded[WINDOW_APB_COMMIT_FRAME] = (config(WINDOW_APB_CONFIG), True)
    templates.append(template(WINDOW_APB_FRAMES, WINDOW_APB_TAIL_PAIRS, dropped))
    templates.append(template(WINDOW_APB_FRAMES, WINDOW_APB_TAIL_PAIRS, loaded))

    # APB reset in the waiting engine: the traffic of the APB configuration when its commit has loaded
    templates.append(template(WINDOW_TRAFFIC_FRAMES, PAIRS, {0: (config(WINDOW_APB_CONFIG), False)}))
    run.window_templates = templates
    return run


def write_window_plan(run):
    """plan.hex: the templates (first frame, frames, segment) and the register writes of each configuration."""
    counts = [WINDOW_TRAFFIC_FRAMES + 1] * 2 + [WINDOW_APB_FRAMES + 1] * 2 + [WINDOW_TRAFFIC_FRAMES + 1]
    lines = []
    for segment, (first, count) in enumerate(zip(run.window_templates, counts)):
        lines.append(f"{first << 32 | count << 16 | segment:016x}")
    names = {"trace_frames": TRACE_FRAMES, "hist_frames": HIST_FRAMES, "avg_shift": AVG_SHIFT,
             "ref_level": REF_LEVEL, "row_shift": ROW_SHIFT, "qp_scale": QP_SCALE}
    for number, settings in enumerate(WINDOW_CONFIGS):
        for name, value in settings.items():
            lines.append(f"{1 << 60 | number << 44 | names[name] << 32 | value:016x}")
    assert len(run.segments) == len(counts), "a template is not one segment"

    # the testbench allows irq in the APB reset's locked templates from the frame before the one in which the drain
    # of their first window ends, frame 5 + DRAIN_FRAMES, and expects DRAIN_DONE after the traffic
    positions = run.step_positions()
    for template in (2, 3):
        first = run.window_templates[template]
        end = first + WINDOW_CONFIGS[0]["hist_frames"] + DRAIN_FRAMES
        drain = run.segments[template].drains[0]
        assert positions[end - 1] < drain["early"] and drain["nominal"] < positions[end + 1] \
            and drain["late"] < positions[first + WINDOW_APB_FRAMES], \
            f"the first drain of template {template} does not end in its frame {end - first}"
    text = f"// generated by {COMMAND}\n" + "".join(line + "\n" for line in lines)
    (CASES / run.name / "plan.hex").write_text(text)
    return len(lines)


RUNS = {
    "workload": workload,
    "core_reset": core_reset,
    "apb_reset": apb_reset,
    "commit": commit,
    "backpressure": backpressure,
    "readout_gaps": readout_gaps,
    "start_error": start_error,
    "qp_decay": qp_decay,
    "saturation": saturation,
    "hist_saturation": hist_saturation,
    "commit_reset": commit_reset,
}


def main():
    global CASES, COMMAND
    parser = argparse.ArgumentParser(description="Stimulus and expected beats of the testbench runs, from the model.")
    parser.add_argument("runs", nargs="*", metavar="RUN", help="runs to write (default: all)")
    parser.add_argument("--rows", type=int, choices=sorted(SHORTEST_WINDOW), help="HIST_ROWS of the design (default 64)")
    parser.add_argument("--out", help="folder that takes a folder for each run (default tests/cases)")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown runs {', '.join(unknown)}; the runs are {', '.join(RUNS)}")

    # the header names the command as given, without the run names
    options = []
    if arguments.rows is not None:
        use_rows(arguments.rows)
        options += ["--rows", str(arguments.rows)]
    if arguments.out is not None:
        CASES = Path(arguments.out)
        options += ["--out", arguments.out]
    COMMAND = " ".join(["python3", os.path.relpath(os.path.abspath(sys.argv[0]))] + options)

    for name in arguments.runs or RUNS:
        run = RUNS[name]()
        trace, hist, pairs = run.write_files()
        if name == "saturation":
            saturation_coverage(run)
        if name == "hist_saturation":
            hist_saturation_coverage(run)
        if name == "commit_reset":
            write_window_plan(run)
        if name == "readout_gaps":
            readout_gaps_coverage(run)
            positions = run.step_positions()
            ends = [(drain["nominal"] - positions[drain["swap"]], drain["late"] - positions[drain["swap"]])
                    for drain in run.drains]
            print(f"readout_gaps drain ends after the swap, nominal and latest, of {READOUT_WINDOW * PAIRS} steps:",
                  ", ".join(f"{nominal:.0f}/{late:.0f}" for nominal, late in ends))
        if name == "qp_decay":
            qp_decay_coverage(run)
            print("qp_decay meter range at dumps:", ", ".join(f"{frame}: {low:#x}..{high:#x}"
                                                             for frame, low, high in run.meter_range))
        size = sum(path.stat().st_size for path in (CASES / name).iterdir())
        print(f"{name}: {len(run.frames)} frames, {pairs} pairs, {trace} trace beats, {hist} readout beats, "
              f"{len(run.events)} events, {size // 1024} kB")


if __name__ == "__main__":
    main()
