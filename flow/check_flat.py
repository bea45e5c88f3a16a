#!/usr/bin/env python3
import argparse
import fnmatch
import sys

GROUPS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3", "top"]

# The mean clk arrival of each group's registers stays within 0.30 ns of every other group's at each corner. It is
# the same 300 ps that sign-off allows a port register around the mean arrival, since the levels' port budgets
# count from that mean.
SPREAD_BUDGET_NS = 0.30

# Endpoints that may stay unconstrained, as glob patterns with their reason.
LISTED_UNCONSTRAINED = {}

NUMBERS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "unconstrained", "unannotated", "clk_spread"]
LISTS = ["unconstrained_pins", "unannotated_pins"]


def parse(line):
    fields = {}
    for word in line.split():
        key, equals, value = word.partition("=")
        if not equals or not key:
            raise ValueError(f"'{word}' is no key=value pair")
        fields[key] = value
    for key in ["mode", "corner"] + NUMBERS + LISTS:
        if key not in fields:
            raise ValueError(f"no {key}")
    figures = {key: float(fields[key]) for key in NUMBERS}
    for key in LISTS:
        figures[key] = [name for name in fields[key].split(",") if name]
    for key in ["unconstrained", "unannotated"]:
        if figures[key] != len(figures[key + "_pins"]):
            raise ValueError(f"{key} is {figures[key]:g} but lists {len(figures[key + '_pins'])} pins")
    figures["means"] = {}
    for group in GROUPS:
        key = f"registers:clk:{group}"
        if key not in fields:
            raise ValueError(f"no {key}")
        parts = fields[key].split("/")
        if len(parts) != 4:
            raise ValueError(f"{key} is '{fields[key]}', not min/mean/max/count")
        figures["means"][group] = float(parts[1])
    return fields["mode"], fields["corner"], figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--setup-floor", type=float, default=0.0,
                        help="the least setup slack in ns that each run must keep (release 2.2's goal: 0.2)")
    args = parser.parse_args()

    verdicts = []

    def verdict(ok, item, text):
        verdicts.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")

    runs = {}
    try:
        with open(args.results) as reader:
            lines = reader.read().splitlines()
    except OSError as error:
        verdict(False, "results", str(error))
        lines = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        try:
            mode, corner, figures = parse(line)
        except ValueError as error:
            verdict(False, f"parse line {number}", str(error))
            continue
        runs.setdefault((mode, corner), []).append(figures)

    for mode in args.modes:
        for corner in args.corners:
            run = f"{mode}/{corner}"
            found = runs.get((mode, corner), [])
            if len(found) != 1:
                verdict(False, f"result {run}", "missing" if not found else f"{len(found)} lines")
                continue
            figures = found[0]
            verdict(True, f"result {run}", "read")

            verdict(figures["setup_wns"] >= args.setup_floor, f"setup {run}",
                    f"{figures['setup_wns']:.4f} ns (at least {args.setup_floor:g}), TNS {figures['setup_tns']:.4f} ns")
            verdict(figures["hold_wns"] >= 0, f"hold {run}",
                    f"{figures['hold_wns']:.4f} ns (at least 0), TNS {figures['hold_tns']:.4f} ns")

            unlisted = [pin for pin in figures["unconstrained_pins"]
                        if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in LISTED_UNCONSTRAINED)]
            verdict(not unlisted, f"unconstrained {run}",
                    f"{len(unlisted)} of {len(figures['unconstrained_pins'])} unconstrained endpoints are not listed"
                    + (f" ({', '.join(unlisted[:10])})" if unlisted else ""))

            verdict(not figures["unannotated_pins"], f"annotation {run}",
                    f"{len(figures['unannotated_pins'])} loaded drivers without parasitics"
                    + (f" ({', '.join(figures['unannotated_pins'][:10])})" if figures["unannotated_pins"] else ""))

            means = figures["means"]
            spread = max(means.values()) - min(means.values())
            early = min(means, key=means.get)
            late = max(means, key=means.get)
            if abs(spread - figures["clk_spread"]) > 0.0005:
                verdict(False, f"spread {run}",
                        f"the means give {spread:.4f} ns, the run reports {figures['clk_spread']:.4f} ns")
            else:
                verdict(spread <= SPREAD_BUDGET_NS, f"spread {run}",
                        f"{spread:.4f} ns (at most {SPREAD_BUDGET_NS}), {early} at {means[early]:.4f}, "
                        f"{late} at {means[late]:.4f}")

    failed = verdicts.count(False)
    print(f"flat timing: {len(verdicts) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
