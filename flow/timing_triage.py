#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from check_hold_buffers import HOLD_CELL

ROOT = Path(__file__).resolve().parent.parent
SIDES = {"setup": "max", "hold": "min"}
NUMBER = r"(-?\d+\.\d+)"

# REPORT LINES
# The timer's full_clock_expanded report with the fields slew, cap and fanout. Every other line fails the parse.
PIN = re.compile(rf"^\s*(?:(\d+)\s+{NUMBER}\s+)?{NUMBER}\s+{NUMBER}\s+{NUMBER} ([v^]) (\S+) \(([^()]+)\)$")
EVENT = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}(?: [v^])?\s+(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
                   r"clock network delay \((?:ideal|propagated)\)|input external delay|output external delay|"
                   r"clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism|"
                   r"library (?:setup|hold|recovery|removal) time|max_delay|min_delay|time borrowed from endpoint|"
                   r"time given to startpoint)$")
TOTAL = re.compile(rf"^\s*{NUMBER}\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
MORE = re.compile(r"^\s+\((.*)\)$")
BORROW = re.compile(r"^(\S+ nominal pulse width|clock latency difference|library setup time|CRPR difference|"
                    r"(?:user )?max time borrow|actual time borrow)\s+(-?\d+\.\d+)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")

SRAM = re.compile(r"^RM_IHPSG13_")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
SCAN_PIN = re.compile(r"/SC[DE]$")
SYNCHRONIZER = re.compile(r"(^|[./])meta\$")
SPECIAL = ["asynchronous", "scan", "crossing", "sram", "port"]


class ParseError(Exception):
    pass


@dataclass
class TimingPath:
    where: str
    mode: str
    corner: str
    side: str
    start: str = ""
    end: str = ""
    start_kind: str = ""
    end_kind: str = ""
    group: str = ""
    kind: str = ""
    arrival_lines: list = field(default_factory=list)
    required_lines: list = field(default_factory=list)
    events: dict = field(default_factory=dict)
    arrival: float = 0.0
    required: float = 0.0
    slack: float = 0.0
    borrow: float = 0.0


def clock_of(text):
    match = re.search(r"clock(?:ed by)? (\S+?)'?$", text or "")
    return match.group(1) if match else None


def parse_report(path, mode, corner, side):
    paths = []
    current = None
    phase = None
    last_point = None
    text = path.read_text()
    if "Startpoint: " not in text:
        raise ParseError(f"{path}: no path")
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path} line {number}"
        point = POINT.match(line)
        if point and point.group(1) == "Startpoint":
            if current:
                raise ParseError(f"{where}: path cut off before its slack")
            current = TimingPath(where, mode, corner, side, start=point.group(2), start_kind=point.group(3) or "")
            phase, last_point = "header", "start"
            continue
        if not line.strip():
            last_point = None
            continue
        if current is None:
            borrow = BORROW.match(line)
            if line == "Time Borrowing Information" and paths:
                phase = "borrow"
            elif phase == "borrow" and borrow:
                if borrow.group(1) == "actual time borrow":
                    paths[-1].borrow = float(borrow.group(2))
            elif phase != "borrow" or not re.match(r"^-+$", line):
                raise ParseError(f"{where}: '{line.strip()}' outside a path")
            continue
        more = MORE.match(line)
        if phase == "header" and point:
            current.end, current.end_kind, last_point = point.group(2), point.group(3) or "", "end"
        elif phase == "header" and more and last_point:
            setattr(current, f"{last_point}_kind", more.group(1))
        elif phase == "header" and line.startswith("Path Group: "):
            current.group = line[12:]
        elif phase == "header" and line.startswith("Path Type: "):
            current.kind = line[11:]
        elif HEADER.match(line):
            phase = "arrival"
        elif re.match(r"^-+$", line) and phase != "header":
            pass
        elif phase in ("arrival", "required") and (pin := PIN.match(line)):
            fanout, cap, slew, delay, time, edge, name, cell = pin.groups()
            lines = current.arrival_lines if phase == "arrival" else current.required_lines
            lines.append((name, cell, float(delay), float(time), fanout, cap))
        elif phase in ("arrival", "required") and (event := EVENT.match(line)):
            delay, time, label = event.groups()
            key = "clock edge" if label.endswith(" edge)") else label
            index = len(current.arrival_lines if phase == "arrival" else current.required_lines)
            current.events.setdefault((phase, key), (float(delay), float(time), index, label))
        elif total := TOTAL.match(line):
            value, label = float(total.group(1)), total.group(2)
            if phase == "arrival" and label == "data arrival time":
                current.arrival, phase = value, "required"
            elif phase == "required" and label == "data required time":
                current.required, phase = value, "summary"
            elif phase == "summary" and label.startswith("slack"):
                current.slack = value
                check_path(current, where)
                paths.append(current)
                current, phase = None, None
            elif phase != "summary":
                raise ParseError(f"{where}: '{label}' out of place")
        else:
            raise ParseError(f"{where}: cannot parse '{line.strip()}'")
    if current:
        raise ParseError(f"{path}: last path cut off before its slack")
    if not paths:
        raise ParseError(f"{path}: no path")
    return paths


def check_path(path, where):
    if path.kind != SIDES[path.side]:
        raise ParseError(f"{where}: path type '{path.kind}' in a {path.side} report")
    if not path.end or not path.arrival_lines:
        raise ParseError(f"{where}: path without endpoint or data lines")
    margin = path.required - path.arrival if path.side == "setup" else path.arrival - path.required
    if abs(margin - path.slack) > 0.00015:
        raise ParseError(f"{where}: slack {path.slack} does not match arrival and required time")
    if instance(path.arrival_lines[-1][0]) != path.end and path.arrival_lines[-1][0] != path.end:
        raise ParseError(f"{where}: last data pin {path.arrival_lines[-1][0]} is not on the endpoint")
    analyse(path)


# PATH FIGURES
def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(pin, cell):
    if cell in ("in", "out"):
        return "port"
    name = instance(pin)
    if "/" in name:
        return name.split("/")[0]
    parts = name.split(".")
    if len(parts) == 1:
        return "top" if cell.startswith("sg13g2_") else name
    scope = parts[0]
    for part in parts[1:-1]:
        if not part.startswith("g_"):
            break
        scope += "." + part
    return scope


def analyse(path):
    lines = path.arrival_lines
    edge = path.events.get(("arrival", "clock edge"), (0.0, 0.0, 0, ""))[1]
    external = path.events.get(("arrival", "input external delay"))
    port = "port" in path.start_kind
    first = next((index for index, line in enumerate(lines)
                  if (line[0] if port else instance(line[0])) == path.start), None)
    if first is None:
        raise ParseError(f"{path.where}: no pin of the startpoint in the path")

    # A port's data path starts at its input delay, which may count from a clock pin inside the level.
    if port:
        before = external[1] - external[0] if external else (lines[first - 1][3] if first else edge)
        path.launch_latency = before - edge
        path.data = lines[first:]
    else:
        path.launch_latency = lines[first][3] - edge
        path.data = lines[first + 1:]
    path.start_pin, path.start_cell = lines[first][0], lines[first][1]
    path.end_pin, path.end_cell = lines[-1][0], lines[-1][1]
    path.external = external[0] if external else 0.0
    path.data_delay = path.arrival - edge - path.launch_latency - path.external

    capture = path.events.get(("required", "clock edge"))
    path.capture_latency = path.required_lines[-1][3] - capture[1] if capture and path.required_lines else None
    path.skew = None if path.capture_latency is None else path.capture_latency - path.launch_latency
    path.launch = clock_of(path.start_kind) or (clock_of(path.events[("arrival", "clock edge")][3])
                                                if ("arrival", "clock edge") in path.events else None)
    path.capture = clock_of(path.end_kind) or (clock_of(capture[3]) if capture else None)
    path.hold_cells = sum(1 for name, *_ in path.data if HOLD_CELL.match(instance(name)))
    path.repeaters = sum(1 for name, cell, *_ in path.data
                         if REPEATER.match(cell) and not HOLD_CELL.match(instance(name)))

    checks = {key for phase, key in path.events if phase == "required"}
    tags = []
    if {"library recovery time", "library removal time"} & checks:
        tags.append("asynchronous")
    if (path.mode == "shift" or SCAN_PIN.search(path.end_pin) or path.start.startswith("scan_in")
            or path.end.startswith("scan_out")):
        tags.append("scan")
    if (path.launch and path.capture and path.launch != path.capture) or SYNCHRONIZER.search(path.end):
        tags.append("crossing")
    if SRAM.match(path.start_cell) or SRAM.match(path.end_cell):
        tags.append("sram")
    if "port" in path.start_kind or "port" in path.end_kind:
        tags.append("port")
    path.units = f"{unit(path.start_pin, path.start_cell)}>{unit(path.end_pin, path.end_cell)}"
    path.tags = tags + [path.units]


# INPUTS
def corners_of(run, modes):
    report = run / "report.json"
    if not report.exists():
        raise ParseError(f"{report}: missing, so the run's corners are unknown")
    figures = json.loads(report.read_text()).get("figures", {})
    corners = []
    for key in figures:
        match = re.match(rf"^setup_slack_({'|'.join(modes)})_(.+)_ns$", key)
        if match and match.group(2) not in corners:
            corners.append(match.group(2))
    if not corners:
        raise ParseError(f"{report}: no setup slack figure for a mode of the level")
    return corners, figures


def read_placement(def_file):
    text = Path(def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {name.replace("\\", ""): (int(x) / scale, int(y) / scale) for name, x, y in
            re.findall(r"^\s*-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}


# OUTPUT
def example(path):
    slack = f"{path.slack:+.4f} ns"
    return (f"{path.mode}/{path.corner}  {path.start} -> {path.end_pin}  {path.launch or 'none'} -> "
            f"{path.capture or 'none'}  {slack}  {path.hold_cells} hold cells, {path.repeaters} repeaters")


def summary(level, source, paths, note):
    print(f"Timing triage of {level}, generated by flow/timing_triage.py from {source}")
    print("The reports hold the worst paths of each path group. A path is counted once in every mode and corner that")
    print("reports it, and in every class it falls into.")
    print(note)
    for side in SIDES:
        chosen = [path for path in paths if path.side == side]
        print(f"\n{side.upper()}\n{'mode':8} {'corner':17} {'worst_ns':>9}  class")
        for key in dict.fromkeys((path.mode, path.corner) for path in chosen):
            worst = min((path for path in chosen if (path.mode, path.corner) == key), key=lambda path: path.slack)
            print(f"{key[0]:8} {key[1]:17} {worst.slack:9.4f}  {','.join(worst.tags[:-1]) or '-'} | {worst.units}")
        print(f"\n{side.upper()} BY CLASS\n{'class':40} {'worst_ns':>9} {'paths':>6}")
        classes = {}
        for path in chosen:
            for tag in path.tags:
                classes.setdefault(tag, []).append(path)
        order = [tag for tag in SPECIAL if tag in classes] + sorted(tag for tag in classes if tag not in SPECIAL)
        for tag in order:
            worst = min(classes[tag], key=lambda path: path.slack)
            print(f"{tag:40} {worst.slack:9.4f} {len(classes[tag]):6}\n    {example(worst)}")


def detail(paths, chosen, count, side, placement):
    selected = {}
    members = [path for path in paths if path.side == side and chosen in path.tags]
    for path in sorted(members, key=lambda path: path.slack):
        selected.setdefault((path.corner, path.start_pin, path.end_pin, path.slack), []).append(path)
    if not selected:
        print(f"FAIL detail: no {side} path of class {chosen}")
        return 1
    for number, alike in enumerate(list(selected.values())[:count], 1):
        path = alike[0]
        skew = "none, the capture clock is ideal" if path.skew is None else f"{path.skew:+.4f} ns"
        capture = "none" if path.capture_latency is None else f"{path.capture_latency:.4f}"
        print(f"\n{side} path {number} of {len(selected)} in {chosen}: {path.where}, group {path.group}")
        if len(alike) > 1:
            print(f"  reported alike in {', '.join(other.mode for other in alike[1:])}")
        print(f"  start {path.start_pin} ({path.start_kind})\n  end   {path.end_pin} ({path.end_kind})")
        print(f"  slack {path.slack:+.4f} ns, arrival {path.arrival:.4f}, required {path.required:.4f}, "
              f"classes {' '.join(path.tags)}")
        print(f"  launch latency {path.launch_latency:.4f}, capture latency {capture}, skew {skew}")
        events = {key: value for (phase, key), value in path.events.items() if phase == "required"}
        print("  " + ", ".join(f"{key} {value[0]:+.4f}" for key, value in events.items() if key != "clock edge"))
        if path.borrow:
            print(f"  time borrowed at the latch {path.borrow:.4f} ns")
        print(f"  data path {path.data_delay:.4f} ns over {len(path.data)} pins, external delay {path.external:.4f}, "
              f"{path.hold_cells} hold cells, {path.repeaters} repeaters")

        # Without input pins in the report a line's delay holds the wire into the cell and the cell's arc together.
        inputs = [index for index in range(len(path.data) - 1)
                  if instance(path.data[index][0]) == instance(path.data[index + 1][0])]
        if inputs:
            wire = sum(path.data[index][2] for index in inputs) + path.data[-1][2]
            print(f"  wire share {wire:.4f} ns of {path.data_delay:.4f} ns")
        else:
            print(f"  wire share not separable, the report shows no input pins (last wire {path.data[-1][2]:.4f} ns)")

        # DISTANCES
        hops = {}
        previous = placement.get(instance(path.start_pin))
        for name, *_ in path.data:
            spot = placement.get(instance(name))
            if spot and previous:
                hops[name] = abs(spot[0] - previous[0]) + abs(spot[1] - previous[1])
            previous = spot or previous
        if placement:
            print(f"  placed {len(hops)} of {len(path.data)} pins, {sum(hops.values()):.0f} um from cell to cell")

        print("  largest contributions:")
        for name, cell, delay, time, fanout, cap in sorted(path.data, key=lambda line: -line[2])[:8]:
            hop = f", {hops[name]:.0f} um from the previous cell" if name in hops else ""
            print(f"    {delay:7.4f}  {name} ({cell}) fanout {fanout or '-'} cap {cap or '-'}{hop}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", help="sign-off run folder with report.json and timing/")
    parser.add_argument("--timing", help="folder of MODE/CORNER reports, in place of the run's timing/")
    parser.add_argument("--corners", nargs="+", help="corners, in place of those of the run's report.json")
    parser.add_argument("--detail", metavar="CLASS")
    parser.add_argument("--worst", type=int, default=3)
    parser.add_argument("--side", choices=list(SIDES), default="setup")
    parser.add_argument("--def", dest="def_file", help="placed DEF, for the distances along a detailed path")
    args = parser.parse_args()
    if not args.run and not (args.timing and args.corners):
        parser.error("give --run, or --timing with --corners")

    setup = ROOT / "signoff" / f"{args.level}.toml"
    if not setup.exists():
        print(f"FAIL run {setup}: missing, so the level's modes are unknown")
        return 1
    modes = [mode["name"] for mode in tomllib.loads(setup.read_text()).get("mode", [])]
    figures = {}
    corners = args.corners
    if not corners:
        try:
            corners, figures = corners_of(Path(args.run), modes)
        except ParseError as error:
            print(f"FAIL run {error}")
            return 1
    timing = Path(args.timing) if args.timing else Path(args.run) / "timing"

    # REPORTS
    paths = []
    failures = []
    compared = 0
    for mode in modes:
        for corner in corners:
            for side in SIDES:
                report = timing / mode / corner / f"{side}.rpt"
                if not report.exists():
                    failures.append(f"FAIL report {mode}/{corner} {side}: missing {report}")
                    continue
                try:
                    found = parse_report(report, mode, corner, side)
                except ParseError as error:
                    failures.append(f"FAIL parse {error}")
                    continue
                paths += found
                if not figures:
                    continue
                key = f"{side}_slack_{mode}_{corner}_ns"
                worst = min(path.slack for path in found)
                if key not in figures:
                    failures.append(f"FAIL figure {key}: missing from the run's report.json")
                elif abs(figures[key] - worst) > 0.0001:
                    failures.append(f"FAIL figure {key} is {figures[key]}, the report's worst {worst}")
                compared += 1
    if failures:
        print("\n".join(failures))
        return 1

    if args.detail:
        placement = read_placement(args.def_file) if args.def_file else {}
        return detail(paths, args.detail, args.worst, args.side, placement)
    note = (f"The worst slacks agree with {compared} figures of the run's report.json to 0.1 ps." if compared else
            "The worst slacks are not compared, since no report.json figures were read.")
    summary(args.level, args.run or args.timing, paths, note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
