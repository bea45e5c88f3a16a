#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The only registers that m_axis_tready may reach, and the port's input buffer as the only other cell.
ENDPOINT = re.compile(r"^u_datapath\.u_axis_out\.ready_seen\$_DFF_PN0_(_clone)?/D$")
REGISTER = re.compile(r"^u_datapath\.u_axis_out\.ready_seen\$_DFF_PN0_(_clone)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failures = 0

    def result(passed, what, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {what}: {text}")

    path = Path(args.results)
    if not path.is_file():
        print(f"FAIL results: {path} is missing")
        return 1
    seen = {}
    for number, row in enumerate(path.read_text().splitlines(), 1):
        match = re.match(r"^(\S+)/(\S+) (endpoints|cells) (\d+):(.*)$", row)
        if match:
            mode, corner, kind, count, names = match.groups()
            names = names.split()
            if int(count) != len(names):
                result(False, f"parse line {number}", f"{count} {kind} announced, {len(names)} listed")
            seen.setdefault((mode, corner), {})[kind] = names
        elif not re.match(r"^\S+/\S+ (slack|path) ", row):
            result(False, f"parse line {number}", f"cannot parse: {row[:80]}")

    for mode in args.modes:
        for corner in args.corners:
            what = f"{mode}/{corner}"
            found = seen.get((mode, corner))
            if not found or "endpoints" not in found or "cells" not in found:
                result(False, what, "missing")
                continue
            endpoints, cells = found["endpoints"], found["cells"]
            wrong = [name for name in endpoints if not ENDPOINT.match(name)]
            others = [name for name in cells if not REGISTER.match(name)]
            if not endpoints:
                result(False, what, "m_axis_tready reaches no endpoint")
            elif wrong:
                result(False, what, f"m_axis_tready reaches {len(wrong)} endpoints besides ready_seen, such as {wrong[0]}")
            elif len(others) != 1:
                result(False, what, f"{len(others)} cells besides the registers lie behind m_axis_tready: "
                                    f"{' '.join(others[:4])}")
            else:
                result(True, what, f"m_axis_tready reaches {' '.join(endpoints)} through {others[0]} alone")
    print(f"{'STREAM READY CHECK PASSED' if failures == 0 else 'STREAM READY CHECK FAILED'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
