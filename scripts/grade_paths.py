#!/usr/bin/env python3
"""Sorts the setup and hold paths of the speed grade analysis into path classes and summarises them.

The reports are those of flow/grade_analysis.tcl: one full path per endpoint (report_checks with the
input_pin field), the same endpoints in end format, and the timer's TNS and WNS lines. A line in a path
section that is not understood stops the script, so that no path is left out of the totals.
"""

import argparse
import collections
import re
import sys

CLASSES = [
    "quasi-peak multiply",
    "squarer",
    "log and antilog",
    "enable and select broadcast",
    "histogram read-modify-write",
    "SRAM pins",
    "FFT and trace ports",
    "other",
]

# launch registers whose value fans out across a lane, both lanes or every write path
BROADCAST_LAUNCH = re.compile(
    r"^(u_input\.(\w+_step_enable_copy|pair_start|pair_start_exponent|pair_exponent|pair_valid)"
    r"|u_control\.(frame_\w+|active_set|shadow)"
    r"|u_state\.(valid_line|flag_line|exponent_line|hist_line|qp_scale)"
    r"|u_detector\d\.(interval_\d|restart_qp_\d|restart_average_\d|meter_applies_6|load)"
    r"|u_trace\.(beat|start|frame|restart)"
    r"|u_hist_merge\.(window_ref_level|window_row_shift|column_set|column_noread|column_phase"
    r"|input_set|input_noread|input_end|input_valid)"
    r"|u_hist_drain\.(drain_set|clear_mode)"
    r"|(g_hist_hi\.)?u_(state_bank\d|hist_set\d_(lo|hi))\.read_flag)$")

QP_MULTIPLY = re.compile(
    r"^u_detector\d\.(charge_(high|low)_3|charge_4|discharge_(high|low)_5|charge_6|meter_gap_6"
    r"|meter_(high|low)_7)$")
SQUARER = re.compile(r"^u_power\d\.")
LOG = re.compile(r"^(u_log\d|u_antilog\d|u_trace\.g_bin\[\d+\]\.u_(average|meter)_log)\.")
HISTOGRAM_WRITE = re.compile(r"^(g_hist_hi\.)?u_hist_set\d_(lo|hi)\.u_macro/wd_in\[\d+\]$")
FFT_PORT = re.compile(r"^fft_(valid|start|exponent|i0|q0|i1|q1)(\[\d+\])?$")
TRACE_PORT = re.compile(r"^trace_(valid|start|data)(\[\d+\])?$")

SRAM_CELL = "fakeram7_256x256"
CELL_NAME = re.compile(r"^(\w+?)x(p?\d+(?:p\d+)?[A-Za-z]*)_ASAP7_75t_(SL|L|R)$")

PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
TIME_PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+([v^])\s+(\S+)\s+\((\S+)\)$")
DELAY_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^] )?(.+)$")
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)$")
DESCRIPTIONS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock uncertainty"
    r"|clock reconvergence pessimism|input external delay|output external delay|library setup time"
    r"|library hold time|clock gating setup time|clock gating hold time|max_delay|min_delay"
    r"|time borrowed from endpoint|time given to startpoint)$")
END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((VIOLATED|MET)\)$")
SKIPPED = re.compile(r"^(Warning \d+: .*|-+|\s*Delay\s+Time\s+Description|\s*Required\s+Actual"
                     r"|Endpoint\s+Delay\s+Delay\s+Slack|\S+/\S+ group \S.*|No paths found\.)$")


class ReportError(Exception):
    pass


def fail(path_name, number, line, reason):
    raise ReportError(f"{path_name}:{number}: {reason}: {line.rstrip()!r}")


class Path:
    def __init__(self, startpoint, number):
        self.startpoint = startpoint
        self.line_number = number
        self.endpoint = None
        self.check = None
        self.clock_delays = []
        self.reconvergence = 0.0
        self.pins = []
        self.arrival = None
        self.required = None
        self.slack = None


def parse_paths(file_name):
    paths = []
    path = None
    section = None
    pending_kind = None
    with open(file_name) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("Startpoint: "):
                if path is not None:
                    fail(file_name, number, text, "path without slack")
                path = Path(text.split()[1], number)
                pending_kind = "start"
                section = "header"
                continue
            if path is None:
                if SKIPPED.match(text):
                    continue
                fail(file_name, number, text, "line outside a path")
            if text.startswith("Endpoint: "):
                path.endpoint = text.split()[1]
                pending_kind = "end"
                continue
            # the kind of a start or end point, on its own line after a long name
            if pending_kind and re.match(r"^\s+\(.*\)$", text):
                pending_kind = None
                continue
            pending_kind = None
            if text.startswith("Path Group: "):
                continue
            if text.startswith("Path Type: "):
                path.check = text.split()[2]
                continue
            if re.match(r"^\s*Delay\s+Time\s+Description$", text) or re.match(r"^-+$", text):
                continue
            if section == "header":
                section = "launch"
            match = SLACK_LINE.match(text)
            if match:
                path.slack = float(match.group(1))
                if path.endpoint is None or path.arrival is None or path.required is None:
                    fail(file_name, number, text, "incomplete path")
                paths.append(path)
                path = None
                continue
            match = TIME_LINE.match(text)
            if match:
                if match.group(2) == "data arrival time":
                    if section == "launch":
                        path.arrival = float(match.group(1))
                        section = "capture"
                else:
                    path.required = float(match.group(1))
                    section = "done"
                continue
            match = PIN_LINE.match(text)
            if match and section == "launch":
                delay, time, edge, pin, cell = match.groups()
                path.pins.append((float(delay), float(time), pin, cell))
                continue
            if match and section == "capture":
                continue
            if TIME_PIN_LINE.match(text) and section == "capture":
                continue
            match = DELAY_LINE.match(text)
            if match and DESCRIPTIONS.match(match.group(3)):
                if match.group(3).startswith("clock network delay"):
                    path.clock_delays.append(float(match.group(1)))
                elif match.group(3) == "clock reconvergence pessimism":
                    path.reconvergence = float(match.group(1))
                continue
            fail(file_name, number, text, "line not understood")
    if path is not None:
        fail(file_name, path.line_number, path.startpoint, "path without slack at the end of the report")
    return paths


def parse_ends(file_name):
    ends = {}
    with open(file_name) as report:
        for number, line in enumerate(report, 1):
            text = line.rstrip("\n")
            if not text.strip() or SKIPPED.match(text):
                continue
            match = END_LINE.match(text)
            if not match:
                fail(file_name, number, text, "line not understood")
            pin, slack = match.group(1), float(match.group(5))
            ends[pin] = min(slack, ends.get(pin, slack))
    return ends


def parse_summary(file_name):
    values = {}
    with open(file_name) as report:
        for line in report:
            match = re.match(r"^(tns|wns|worst slack) (max|min) (-?\d+\.\d+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(3))
    for key in ("tns", "wns", "worst slack"):
        if key not in values:
            raise ReportError(f"{file_name}: no '{key}' line from the timer")
    return values


def register(name):
    """Register base name of a pin: the instance without its bit index and cell suffix."""
    instance = name.split("/")[0] if "/" in name else name
    instance = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", instance)


def endpoint_pin(path):
    return path.pins[-1][2] if path.pins else path.endpoint


# the first rule that matches decides, so a path launched by a select counts as a broadcast even where it
# ends in a multiply, and only then do the SRAM pins and the capture register decide
def classify(path):
    start = register(path.startpoint)
    end = register(path.endpoint)
    end_pin = endpoint_pin(path)
    if FFT_PORT.match(path.startpoint) or TRACE_PORT.match(path.endpoint):
        return "FFT and trace ports"
    if BROADCAST_LAUNCH.match(start):
        return "enable and select broadcast"
    if HISTOGRAM_WRITE.match(end_pin):
        return "histogram read-modify-write"
    if any(cell == SRAM_CELL for _, _, _, cell in path.pins):
        return "SRAM pins"
    if QP_MULTIPLY.match(end):
        return "quasi-peak multiply"
    bit = re.search(r"\[(\d+)\]\$_\w+$", path.endpoint)
    if re.match(r"^u_detector\d\.state_out$", end) and bit and int(bit.group(1)) >= 88:
        return "quasi-peak multiply"
    if SQUARER.match(end):
        return "squarer"
    if LOG.match(end):
        return "log and antilog"
    return "other"


class Shape:
    """Cell mix and delay split of a set of data paths."""

    def __init__(self):
        self.vt = collections.Counter()
        self.drive = collections.Counter()
        self.total = 0.0
        self.wire = 0.0
        self.clock_to_output = 0.0
        self.macro = 0.0
        self.levels = []
        self.skews = []
        self.net_skews = []
        self.paths = 0

    def add(self, path, file_name):
        self.paths += 1
        previous = None
        levels = 0
        for index, (delay, _, pin, cell) in enumerate(path.pins):
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            self.total += delay
            if index == 0:
                previous = instance
                continue
            if instance != previous:
                self.wire += delay
                previous = instance
                continue
            # same instance as the pin before: a cell arc
            if cell == SRAM_CELL:
                self.macro += delay
            elif index == 1:
                self.clock_to_output += delay
            else:
                levels += 1
            if cell != SRAM_CELL:
                match = CELL_NAME.match(cell)
                if not match:
                    raise ReportError(f"{file_name}: cell name not understood: {cell} on {pin}")
                self.vt[match.group(3)] += 1
                self.drive["x" + match.group(2)] += 1
        self.levels.append(levels)
        if len(path.clock_delays) == 2:
            self.skews.append(path.clock_delays[0] - path.clock_delays[1])
            self.net_skews.append(path.clock_delays[0] - path.clock_delays[1] - path.reconvergence)

    def lines(self):
        if not self.paths:
            return ["  no paths"]
        standard = sum(self.vt.values())
        vt = ", ".join(f"{name} {self.vt[name]} ({percent(self.vt[name], standard)})" for name in ("R", "L", "SL"))
        drive = ", ".join(f"{name} {count} ({percent(count, standard)})"
                          for name, count in sorted(self.drive.items(), key=drive_order))
        result = [
            f"  paths {self.paths}, standard cells on the data paths {standard} (launch register and logic)",
            f"  Vt: {vt}",
            f"  drive: {drive}",
            f"  data-path delay, mean {self.total / self.paths:.2f} ps a path: wire {percent(self.wire, self.total)},"
            f" register clock-to-output {percent(self.clock_to_output, self.total)},"
            f" SRAM clock-to-output {percent(self.macro, self.total)},"
            f" logic {percent(self.total - self.wire - self.clock_to_output - self.macro, self.total)}",
            f"  logic levels: mean {sum(self.levels) / len(self.levels):.1f}, min {min(self.levels)},"
            f" max {max(self.levels)}",
        ]
        # the network delays carry the early and late derates, and the reconvergence credit gives back the shared part
        if self.skews:
            result.append("  clock skew, launch minus capture network delay: " + spread(self.skews))
            result.append("  the same less the reconvergence credit: " + spread(self.net_skews))
        else:
            result.append("  clock skew: no clocked paths")
        return result


def spread(values):
    return (f"mean {sum(values) / len(values):.2f} ps, min {min(values):.2f} ps, max {max(values):.2f} ps")


def drive_order(item):
    value = re.match(r"x(p?\d+(?:p\d+)?)", item[0]).group(1).replace("p", ".")
    return (float("0" + value if value.startswith(".") else value), item[0])


def percent(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "n/a"


def worst_per_endpoint(paths):
    """One path per endpoint pin: the worst, when an endpoint appears in two path groups."""
    kept = {}
    for path in paths:
        pin = endpoint_pin(path)
        if pin not in kept or path.slack < kept[pin].slack:
            kept[pin] = path
    return kept


def check_against_ends(kept, ends, name):
    missing = sorted(set(ends) - set(kept))
    extra = sorted(set(kept) - set(ends))
    if missing or extra:
        raise ReportError(f"{name}: endpoints differ between the full and the end report:"
                          f" {len(missing)} only in the end report (first {missing[:3]}),"
                          f" {len(extra)} only in the full report (first {extra[:3]})")
    for pin, path in kept.items():
        if abs(ends[pin] - path.slack) > 0.011:
            raise ReportError(f"{name}: slack of {pin} is {path.slack} in the full report, {ends[pin]} in the end report")


def check_type(paths, check, file_name):
    for path in paths:
        if path.check != check:
            raise ReportError(f"{file_name}:{path.line_number}: path type {path.check}, expected {check}")


def setup_section(paths, ends, summary, worst_count, file_name):
    check_type(paths, "max", file_name)
    kept = worst_per_endpoint(paths)
    check_against_ends(kept, ends, file_name)
    failing = [path for path in kept.values() if path.slack < 0]
    by_class = collections.defaultdict(list)
    for path in kept.values():
        by_class[classify(path)].append(path)

    lines = ["setup", ""]
    lines.append(f"{'class':30} {'failing':>8} {'WNS ps':>9} {'TNS ps':>11} {'under margin':>13}")
    count_sum = 0
    tns_sum = 0.0
    for name in CLASSES:
        members = by_class.get(name, [])
        negative = [path.slack for path in members if path.slack < 0]
        wns = min((path.slack for path in members), default=None)
        tns = sum(negative)
        count_sum += len(negative)
        tns_sum += tns
        wns_text = f"{wns:.2f}" if wns is not None else "-"
        lines.append(f"{name:30} {len(negative):8d} {wns_text:>9} {tns:11.2f} {len(members):13d}")
    total_tns = sum(path.slack for path in failing)
    total_wns = min((path.slack for path in kept.values()), default=0.0)
    lines.append(f"{'total':30} {len(failing):8d} {total_wns:9.2f} {total_tns:11.2f} {len(kept):13d}")

    # the class table must add up to the paths and to the timer's own figures
    if count_sum != len(failing) or abs(tns_sum - total_tns) > 0.005:
        raise ReportError(f"class totals {count_sum} endpoints, {tns_sum:.2f} ps differ from the paths,"
                          f" {len(failing)} endpoints, {total_tns:.2f} ps")
    if sum(len(members) for members in by_class.values()) != len(kept):
        raise ReportError("an endpoint landed in no class or in two")
    tolerance = 0.005 * len(failing) + 0.01
    if abs(summary["tns"] - total_tns) > tolerance:
        raise ReportError(f"TNS of the paths {total_tns:.2f} ps differs from the timer's {summary['tns']:.2f} ps")
    if failing and abs(summary["worst slack"] - total_wns) > 0.011:
        raise ReportError(f"worst slack of the paths {total_wns:.2f} ps differs from the timer's"
                          f" {summary['worst slack']:.2f} ps")
    duplicates = len(paths) - len(kept)
    lines.append("")
    lines.append(f"timer: tns {summary['tns']:.2f} ps, wns {summary['wns']:.2f} ps,"
                 f" worst slack {summary['worst slack']:.2f} ps; paths parsed {len(paths)},"
                 f" endpoints {len(kept)}, endpoints in two path groups {duplicates}")

    ranked = sorted(failing, key=lambda path: path.slack)
    worst = Shape()
    for path in ranked[:worst_count]:
        worst.add(path, file_name)
    everything = Shape()
    for path in ranked:
        everything.add(path, file_name)
    lines += ["", f"worst {min(worst_count, len(ranked))} failing paths"] + worst.lines()
    lines += ["", "all failing paths"] + everything.lines()
    for name in CLASSES:
        members = sorted((path for path in by_class.get(name, []) if path.slack < 0), key=lambda path: path.slack)
        if not members:
            continue
        shape = Shape()
        for path in members:
            shape.add(path, file_name)
        lines += ["", f"failing paths of class {name}"] + shape.lines()
        launches = collections.Counter(register(path.startpoint) for path in members)
        captures = collections.Counter(register(endpoint_pin(path)) for path in members)
        lines.append("  launch registers: " + ", ".join(f"{reg} {count}" for reg, count in launches.most_common(6)))
        lines.append("  capture registers: " + ", ".join(f"{reg} {count}" for reg, count in captures.most_common(6)))

    lines += ["", f"worst {min(worst_count, len(ranked))} paths", f"{'slack ps':>9} {'class':30} startpoint -> endpoint"]
    for path in ranked[:worst_count]:
        lines.append(f"{path.slack:9.2f} {classify(path):30} {path.startpoint} -> {endpoint_pin(path)}")
    return lines


def hold_section(paths, ends, summary, margin, file_name):
    check_type(paths, "min", file_name)
    kept = worst_per_endpoint(paths)
    check_against_ends(kept, ends, file_name)
    by_class = collections.defaultdict(list)
    for path in kept.values():
        by_class[classify(path)].append(path)
    lines = ["hold", ""]
    lines.append(f"{'class':30} {'under margin':>13} {'failing':>8} {'worst ps':>9}")
    for name in CLASSES:
        members = by_class.get(name, [])
        worst = min((path.slack for path in members), default=None)
        worst_text = f"{worst:.2f}" if worst is not None else "-"
        negative = sum(1 for path in members if path.slack < 0)
        lines.append(f"{name:30} {len(members):13d} {negative:8d} {worst_text:>9}")
    if sum(len(members) for members in by_class.values()) != len(kept):
        raise ReportError("an endpoint landed in no class or in two")
    negative = sum(1 for path in kept.values() if path.slack < 0)
    worst = min((path.slack for path in kept.values()), default=None)
    worst_text = f"{worst:.2f}" if worst is not None else "-"
    lines.append(f"{'total':30} {len(kept):13d} {negative:8d} {worst_text:>9}")
    if worst is not None and abs(summary["worst slack"] - worst) > 0.011:
        raise ReportError(f"worst hold slack of the paths {worst:.2f} ps differs from the timer's"
                          f" {summary['worst slack']:.2f} ps")
    lines.append("")
    lines.append(f"margin {margin} ps; timer: tns {summary['tns']:.2f} ps, worst slack {summary['worst slack']:.2f} ps")
    return lines


def margin_of(file_name):
    with open(file_name) as report:
        for line in report:
            if line.startswith("margin "):
                return line.split()[1]
    raise ReportError(f"{file_name}: no margin line")


def main():
    parser = argparse.ArgumentParser(description="Setup and hold paths of the speed grade by path class.")
    parser.add_argument("--reports", required=True, help="directory with the setup_* and hold_* reports")
    parser.add_argument("--hold-reports", help="directory with the hold_* reports, if not the same")
    parser.add_argument("--output", required=True)
    parser.add_argument("--worst", type=int, default=20, help="paths in the worst-path statistics")
    arguments = parser.parse_args()
    hold_directory = arguments.hold_reports or arguments.reports

    try:
        lines = []
        setup_paths = parse_paths(f"{arguments.reports}/setup_paths.rpt")
        setup_ends = parse_ends(f"{arguments.reports}/setup_ends.rpt")
        setup_summary = parse_summary(f"{arguments.reports}/setup_summary.rpt")
        lines += setup_section(setup_paths, setup_ends, setup_summary, arguments.worst,
                               f"{arguments.reports}/setup_paths.rpt")
        hold_paths = parse_paths(f"{hold_directory}/hold_paths.rpt")
        hold_ends = parse_ends(f"{hold_directory}/hold_ends.rpt")
        hold_summary = parse_summary(f"{hold_directory}/hold_summary.rpt")
        lines += [""] + hold_section(hold_paths, hold_ends, hold_summary, margin_of(f"{hold_directory}/hold_summary.rpt"),
                                     f"{hold_directory}/hold_paths.rpt")
    except (ReportError, OSError) as error:
        print(f"grade_paths: FAIL {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print(f"grade_paths: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
