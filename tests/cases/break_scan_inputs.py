#!/usr/bin/env python3
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\s*\\\S+ \s*|[^()]*)\)")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip(), pins


def first_load(text, port):
    """Instance and pin that end the buffer chain from a scan input port."""
    loads = {}
    for match, cell, name, pins in instances(text):
        for pin, nets in pins.items():
            for net in re.split(r"\s*,\s*", nets.strip("{} \n")):
                loads.setdefault(net.strip(), []).append((match, cell, name, pin, pins))
    net = port
    for _ in range(1000):
        found = [load for load in loads.get(net, []) if load[3] not in ("X", "Y")]
        if len(found) != 1:
            sys.exit(f"break_scan_inputs: {len(found)} loads on {net}")
        match, cell, name, pin, pins = found[0]
        if not PASSING.match(cell):
            return match, cell, name, pin, net
        net = pins["X"] if "X" in pins else pins["Y"]
    sys.exit(f"break_scan_inputs: no end to the chain from {port}")


def reconnect(text, match, pin, net):
    body = match.group(0)
    changed, count = re.subn(rf"\.{pin}\((\s*\\\S+ \s*|[^()]*)\)", lambda _: f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"break_scan_inputs: no single {pin} pin in {body[:80]}")
    return text[:match.start()] + changed + text[match.end():]


# A copy of a netlist with two faults the scan input check must catch: the net behind the buffers of
# scan_in[1] also drives the A input of a NAND gate, and the enable of the chain that scan_in[0] starts is
# cut from scan_en. In a partition the first flop's SCE goes to a tie-low net, at the top the partition's
# scan_en pin does.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

scan_net = first_load(text, "scan_in[1]")[4]
gate = next((match for match, cell, name, pins in instances(text)
             if cell.startswith("sg13g2_nand2_") and not name.startswith("spare_")), None)
if gate is None:
    sys.exit("break_scan_inputs: no NAND gate outside the spares")
text = reconnect(text, gate, "A", scan_net)
print(f"{gate.group(2).strip()}/A ({gate.group(1)}) now on {scan_net}")

tie = next((pins["L_LO"] for match, cell, name, pins in instances(text) if cell == "sg13g2_tielo"), None)
if tie is None:
    sys.exit("break_scan_inputs: no tie-low cell")
match, cell, name, pin, _ = first_load(text, "scan_in[0]")
enable = "SCE" if pin == "SCD" else "scan_en"
text = reconnect(text, match, enable, tie)
print(f"{name}/{enable} ({cell}) now on {tie}")

Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
