#!/usr/bin/env python3
"""Test enables of the clock gates in a level's netlist.

Every clock gate of the kit (sg13g2_slgcp_*) must take its test enable (SCE) from the level's scan_en port, through
buffers and an even number of inverters alone, so that scan shift runs every gated register: the plan's Test
section puts every gate's test enable on scan_en. A gate whose SCE is tied, floats, comes through logic or an odd
number of inverters, or from another port fails, as does a netlist in which no gate or no scan_en port is found.
Gates named by --except (patterns, each with its reason in the caller) are left out and listed.
"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

GATE = re.compile(r"^sg13g2_slgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|fre_channel)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([\w$]+)\s*;", text, re.M):
        ports.add(match.group(1))
    return cells, drivers, ports


def source_of(net, cells, drivers, ports):
    """The port that drives net through buffers and inverters, whether it arrives inverted, and the cells passed."""
    seen = []
    inverted = False
    while True:
        if net in ports:
            return net, inverted, seen
        if net not in drivers:
            return None, inverted, seen + [f"net {net} has no driver"]
        name = drivers[net]
        master, pins = cells[name]
        seen.append(f"{name} ({master})")
        if INVERTER.match(master):
            inverted = not inverted
        elif not BUFFER.match(master):
            return None, inverted, seen
        net = pins.get("A", "")
        if len(seen) > 64:
            return None, inverted, seen + ["more than 64 cells"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--except", dest="excepted", action="append", default=[],
                        help="a pattern (fnmatch) of gate instances left out")
    args = parser.parse_args()

    cells, drivers, ports = read_netlist(args.netlist)
    failures = []
    if args.port not in ports:
        failures.append(f"FAIL gate_enables {args.level}: no input port {args.port} in {args.netlist}")
    gates = sorted(name for name, (master, _) in cells.items() if GATE.match(master))
    if not gates:
        failures.append(f"FAIL gate_enables {args.level}: no clock gate in {args.netlist}")
    left_out = [name for name in gates if any(fnmatch.fnmatchcase(name, p) for p in args.excepted)]
    for name in left_out:
        print(f"left out {name}")
    for name in gates:
        if name in left_out:
            continue
        net = cells[name][1].get("SCE", "")
        if not net:
            failures.append(f"FAIL gate_enables {args.level}: {name} has no net on SCE")
            continue
        port, inverted, path = source_of(net, cells, drivers, ports)
        if port != args.port or inverted:
            failures.append(f"FAIL gate_enables {args.level}: {name} SCE comes from"
                            f" {('inverted ' if inverted else '') + (port or 'no port')}"
                            f" through {' <- '.join(path) or 'nothing'}")
    for line in failures:
        print(line)
    if failures:
        print(f"GATE ENABLES FAILED {args.level}: {len(failures)} faults among {len(gates)} clock gates")
        return 1
    print(f"PASS gate_enables {args.level}: {len(gates) - len(left_out)} clock gates take SCE from {args.port}"
          f" through buffers and inverter pairs, {len(left_out)} left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
