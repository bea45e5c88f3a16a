#!/usr/bin/env python3
import argparse
import json
import sys

PARTITIONS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3"]
GROUPS = PARTITIONS + ["top"]
CLOCKS = ["clk", "ring_clk"]
LIMITS = ["mean_max_ns", "strip_max_ns", "partition_spread_max_ns", "top_spread_max_ns", "ring_offset_max_ns",
          "top_ring_offset_max_ns", "ring_strip_max_ns"]


def parse_arrival(value):
    if value == "none":
        return None
    parts = value.split("/")
    if len(parts) != 4:
        raise ValueError(f"'{value}' is not min/mean/max/count")
    try:
        earliest, mean, latest = (float(part) for part in parts[:3])
        count = int(parts[3])
    except ValueError:
        raise ValueError(f"'{value}' holds a figure that is not a number") from None
    if count < 1 or not earliest <= mean <= latest:
        raise ValueError(f"'{value}' is not ordered earliest, mean, latest over at least one pin")
    return earliest, mean, latest, count


def parse(line):
    fields = {}
    for word in line.split():
        key, equals, value = word.partition("=")
        if not equals or not key:
            raise ValueError(f"'{word}' is no key=value pair")
        fields[key] = value
    for key in ["mode", "corner"]:
        if key not in fields:
            raise ValueError(f"no {key}")
    arrivals = {}
    faults = []
    for key, value in fields.items():
        if key.startswith(("registers:", "srams:")):
            try:
                arrivals[key] = parse_arrival(value)
            except ValueError as error:
                arrivals[key] = str(error)
                faults.append(f"{key} {error}")
    return fields["mode"], fields["corner"], arrivals, faults


def read_targets(path, corners):
    with open(path) as reader:
        targets = json.load(reader)
    modes = targets["modes"]
    if not isinstance(modes.get("judged"), str) or not isinstance(modes.get("same_within_ns"), (int, float)):
        raise ValueError("modes needs a judged mode and same_within_ns")
    limits = {}
    for corner in corners:
        entries = targets["corners"].get(corner)
        if entries is None:
            raise ValueError(f"no targets for {corner}")
        limits[corner] = {}
        for name in LIMITS:
            entry = entries.get(name)
            if not isinstance(entry, dict) or not isinstance(entry.get("limit"), (int, float)):
                raise ValueError(f"{corner} has no numeric {name}")
            if not str(entry.get("reason", "")).strip():
                raise ValueError(f"{corner} {name} gives no reason")
            limits[corner][name] = float(entry["limit"])
    return modes["judged"], float(modes["same_within_ns"]), limits


def table(runs, mode, corners):
    header = ["corner", "group", "clk mean", "clk spread", "ring_clk mean", "ring_clk spread"]
    rows = []
    for corner in corners:
        found = runs.get((mode, corner), [])
        arrivals = found[0] if len(found) == 1 else {}
        for group in GROUPS:
            row = [corner, group]
            for clock in CLOCKS:
                figures = arrivals.get(f"registers:{clock}:{group}")
                if isinstance(figures, tuple):
                    row += [f"{figures[1]:.3f}", f"{figures[2] - figures[0]:.3f}"]
                else:
                    row += ["missing", "missing"]
            rows.append(row)

    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def text(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, text(header), rule] + [text(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", action="store_true", help="print the means and spreads as a reST table first")
    args = parser.parse_args()

    verdicts = []

    def verdict(ok, item, text):
        verdicts.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")

    # TARGETS
    try:
        judged, same_within, limits = read_targets(args.targets, args.corners)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        verdict(False, "targets", f"{type(error).__name__}: {error}")
        print("CLOCK TREE FAILED")
        return 1

    # RESULTS
    runs = {}
    try:
        with open(args.results) as reader:
            lines = reader.read().splitlines()
    except OSError as error:
        verdict(False, "results", str(error))
        lines = []
    parsed = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            mode, corner, arrivals, faults = parse(line)
        except ValueError as error:
            parsed.append((False, f"parse line {number}", str(error)))
            continue
        for fault in faults:
            parsed.append((False, f"field line {number}", fault))
        runs.setdefault((mode, corner), []).append(arrivals)

    if args.table:
        print(table(runs, judged, args.corners))
        print()
    for ok, item, text in parsed:
        verdict(ok, item, text)

    def figures(arrivals, clock, group):
        key = f"registers:{clock}:{group}"
        if key not in arrivals:
            return None, f"no {key}"
        if arrivals[key] is None:
            return None, f"{key} has no registers (none)"
        if isinstance(arrivals[key], str):
            return None, f"{key} unreadable"
        return arrivals[key], ""

    modes = [judged] + [mode for mode in args.modes if mode != judged]
    for corner in args.corners:
        limit = limits[corner]
        lines_of = {}
        for mode in modes:
            found = runs.get((mode, corner), [])
            if len(found) != 1:
                verdict(False, f"result {mode}/{corner}", "missing" if not found else f"{len(found)} lines")
            else:
                lines_of[mode] = found[0]
        if judged not in lines_of:
            verdict(False, f"judged {judged}/{corner}", "no line to judge the tree on")
            continue
        arrivals = lines_of[judged]
        run = f"{judged}/{corner}"

        # LATENCY AND SPREAD PER GROUP
        means = {}
        for group in GROUPS:
            clk, fault = figures(arrivals, "clk", group)
            if clk is None:
                verdict(False, f"mean {run} {group}", fault)
                verdict(False, f"spread {run} {group}", fault)
                continue
            means[group] = clk[1]
            verdict(clk[1] <= limit["mean_max_ns"], f"mean {run} {group}",
                    f"clk {clk[1]:.4f} ns (at most {limit['mean_max_ns']}) over {clk[3]} registers")
            spread_limit = limit["top_spread_max_ns" if group == "top" else "partition_spread_max_ns"]
            verdict(clk[2] - clk[0] <= spread_limit, f"spread {run} {group}",
                    f"clk {clk[2] - clk[0]:.4f} ns (at most {spread_limit}), {clk[0]:.4f} to {clk[2]:.4f}")

        # MEANS ALONG THE STRIP
        if len(means) != len(GROUPS):
            verdict(False, f"strip {run}", f"{len(GROUPS) - len(means)} of {len(GROUPS)} group means missing")
        else:
            early = min(means, key=means.get)
            late = max(means, key=means.get)
            strip = means[late] - means[early]
            verdict(strip <= limit["strip_max_ns"], f"strip {run}",
                    f"clk means within {strip:.4f} ns (at most {limit['strip_max_ns']}), {early} at "
                    f"{means[early]:.4f}, {late} at {means[late]:.4f}")

        # RING_CLK AGAINST CLK
        for group in PARTITIONS:
            clk, fault = figures(arrivals, "clk", group)
            ring, ring_fault = figures(arrivals, "ring_clk", group)
            if clk is None or ring is None:
                verdict(False, f"ring {run} {group}", fault or ring_fault)
                continue
            offset = ring[1] - clk[1]
            verdict(abs(offset) <= limit["ring_offset_max_ns"], f"ring {run} {group}",
                    f"ring_clk mean {offset:+.4f} ns from clk (at most {limit['ring_offset_max_ns']} either way)")

        # RING_CLK AT THE TOP AND ALONG THE STRIP
        clk, fault = figures(arrivals, "clk", "top")
        ring, ring_fault = figures(arrivals, "ring_clk", "top")
        if clk is None or ring is None:
            verdict(False, f"ring {run} top", fault or ring_fault)
        else:
            offset = ring[1] - clk[1]
            verdict(abs(offset) <= limit["top_ring_offset_max_ns"], f"ring {run} top",
                    f"ring_clk mean {offset:+.4f} ns from clk (at most {limit['top_ring_offset_max_ns']} either way)")
        rings = {}
        for group in PARTITIONS:
            ring, ring_fault = figures(arrivals, "ring_clk", group)
            if ring is not None:
                rings[group] = ring[1]
        if len(rings) != len(PARTITIONS):
            verdict(False, f"ring strip {run}", f"{len(PARTITIONS) - len(rings)} partition ring_clk means missing")
        else:
            early = min(rings, key=rings.get)
            late = max(rings, key=rings.get)
            verdict(rings[late] - rings[early] <= limit["ring_strip_max_ns"], f"ring strip {run}",
                    f"partitions' ring_clk means within {rings[late] - rings[early]:.4f} ns (at most "
                    f"{limit['ring_strip_max_ns']}), {early} at {rings[early]:.4f}, {late} at {rings[late]:.4f}")

        # OTHER MODES
        # A mode's line must repeat the judged line's figures, count included, so that any change of the trees
        # by case analysis fails here.
        for mode in modes[1:]:
            if mode not in lines_of:
                continue
            other = lines_of[mode]
            differences = []
            for clock in CLOCKS:
                for group in GROUPS:
                    mine, fault = figures(arrivals, clock, group)
                    theirs, other_fault = figures(other, clock, group)
                    if mine is None or theirs is None:
                        differences.append(fault or other_fault)
                        continue
                    worst = max(abs(a - b) for a, b in zip(mine[:3], theirs[:3]))
                    if worst > same_within or mine[3] != theirs[3]:
                        differences.append(f"{clock}:{group} off by {worst:.4f} ns with {theirs[3]} registers "
                                           f"against {mine[3]}")
            verdict(not differences, f"same {mode}/{corner}",
                    f"{len(differences)} of {len(CLOCKS) * len(GROUPS)} register groups differ from {judged} "
                    f"(each must match within {same_within} ns and in count)" + (f": {'; '.join(differences)}"
                                                                                if differences else ""))

    failed = verdicts.count(False)
    print(f"clock tree: {len(verdicts) - failed} passed, {failed} failed")
    print("CLOCK TREE FAILED" if failed else "CLOCK TREE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
