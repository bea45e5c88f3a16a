#!/usr/bin/env python3
"""Writes a broken copy of the top's netlist for the clock gates' test enable check: the top's WORDS counter gate
takes its test enable from the tie cell of a TAP register gate, and the BIST drain gate from a net that
nothing drives."""
import argparse
import re
from pathlib import Path


def rewire(text, gate, net):
    pattern = re.compile(r"(sg13g2_slgcp_\d+\s+\\?" + re.escape(gate) + r"\s*\(.*?\.SCE\()\s*[^()]*?\s*(\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + net + m.group(2), text, count=1)
    if count != 1:
        raise SystemExit(f"no clock gate {gate} in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    tie = re.search(r"sg13g2_slgcp_\d+\s+\\?u_bist_regs\.u_copy_gate\.u_cell\s*\(.*?\.SCE\(\s*([^()]*?)\s*\)", text, re.S)
    if not tie:
        raise SystemExit("no TAP register gate with a tied test enable in the netlist")
    text = rewire(text, "u_top_regs.u_words_gate.u_cell", tie.group(1))
    text = rewire(text, "u_bist_ctrl.u_drain_gate.u_cell", "undriven_test_enable")
    Path(args.broken).parent.mkdir(parents=True, exist_ok=True)
    Path(args.broken).write_text(text)


if __name__ == "__main__":
    main()
