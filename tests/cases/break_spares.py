#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(c\d+_\d+)_")


def split(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"break_spares: no {name} section")
    entries = [entry for entry in match.group(1).split(";") if entry.strip()]
    return match, entries


def join(text, match, name, entries):
    body = "".join(entry + ";" for entry in entries) + "\n"
    return text[:match.start()] + f"{name} {len(entries)} ;\n" + body + text[match.end(1):]


def entry_name(entry):
    return re.match(r"\s*-\s+(\S+)", entry).group(1)


def shift(entry, distance):
    place = re.search(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)", entry)
    return entry[:place.start(2)] + str(int(place.group(2)) + distance) + entry[place.end(2):]


# A copy of a layout with four faults the spare check must catch: every other cluster of each row removed with
# its tie nets, the first input of a kept NAND gate taken off its tie net, a kept inverter's output put on a
# design net, and another kept cluster moved 150 um east, off its grid point. Given the report of a metal change,
# the clusters of the spares it used stay, the NAND gate and inverter are unused ones, and the first input that
# the change moved off a tie is taken off its new net, which leaves a used spare with an open input.
text = Path(sys.argv[1]).read_text()
used = set()
used_pin = None
if len(sys.argv) > 3:
    report = Path(sys.argv[3]).read_text()
    used = set(re.findall(r"^spare (spare_\S+) ", report, re.M))
    moved_input = re.search(r"^connect (spare_\S+)/(\S+) spare_\S+ -> ", report, re.M)
    if not used or not moved_input or moved_input.group(1) not in used:
        sys.exit(f"break_spares: no used spare with an input moved off its tie in {sys.argv[3]}")
    used_pin = f"( {moved_input.group(1)} {moved_input.group(2)} )"
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

match, components = split(text, "COMPONENTS")
clusters = sorted({SPARE.match(entry_name(entry)).group(1) for entry in components
                   if SPARE.match(entry_name(entry))}, key=lambda key: tuple(int(v) for v in re.findall(r"\d+", key)))
if len(clusters) < 3:
    sys.exit("break_spares: fewer than three spare clusters")
# Every other cluster of each row goes, but the first and last of a row stay, so that the grid keeps its extent
# and the check still finds the empty grid points between them.
rows = {}
for key in clusters:
    rows.setdefault(key.split("_")[-1], []).append(key)
used_clusters = {SPARE.match(name).group(1) for name in used if SPARE.match(name)}
removed = set()
for members in rows.values():
    removed |= set(members[1:-1:2]) - used_clusters
left = [key for key in clusters if key not in removed]
unused_gates = [key for key in left if f"spare_{key}_nand0" not in used and f"spare_{key}_inv0" not in used]
if not removed or not unused_gates or len(left) < 2:
    sys.exit("break_spares: too few clusters to remove some and keep two with unused gates")
kept = unused_gates[0]
moved = next(key for key in left if key != kept)

broken = []
for entry in components:
    cluster = SPARE.match(entry_name(entry))
    if cluster and cluster.group(1) in removed:
        continue
    broken.append(shift(entry, 150 * units) if cluster and cluster.group(1) == moved else entry)
components = broken
text = join(text, match, "COMPONENTS", components)

match, nets = split(text, "NETS")
opened = design_net = used_net = None
broken = []
for entry in nets:
    name = entry_name(entry)
    cluster = SPARE.match(name)
    if cluster and cluster.group(1) in removed:
        continue
    if used_pin and used_net is None and used_pin in entry:
        entry = entry.replace(used_pin, "", 1)
        used_net = name
    pin = f"( spare_{kept}_nand0 A )"
    if opened is None and pin in entry:
        entry = entry.replace(pin, "", 1)
        opened = name
    elif (design_net is None and not cluster and "+ USE POWER" not in entry and "+ USE GROUND" not in entry
          and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", re.split(r"\s\+\s", entry)[0])) >= 2):
        head = re.match(r"\s*-\s+\S+", entry)
        entry = entry[:head.end()] + f" ( spare_{kept}_inv0 Y )" + entry[head.end():]
        design_net = name
    broken.append(entry)
if opened is None or design_net is None:
    sys.exit(f"break_spares: no tie net of spare_{kept}_nand0/A or no design net found")
if used_pin and used_net is None:
    sys.exit(f"break_spares: {used_pin} is on no net")
text = join(text, match, "NETS", broken)

Path(sys.argv[2]).write_text(text)
print(f"break_spares: removed {len(removed)} of {len(clusters)} clusters, opened spare_{kept}_nand0/A "
      f"(was on {opened}), put spare_{kept}_inv0/Y on {design_net}, moved {moved} 150 um east")
if used_pin:
    print(f"break_spares: opened used {used_pin.strip('() ').replace(' ', '/')} (was on {used_net})")
