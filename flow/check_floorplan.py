#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
# The outline is fixed from the synthesis netlist with its flops counted as scan flops. Placement then adds
# port, fanout and slew buffers, so the placed figure may sit up to 4 points above the target, and 1 below
# for the snapping of the outline to rows and sites.
UTILIZATION_BELOW = 0.01
UTILIZATION_ABOVE = 0.04
HALO = 20.0
CHAIN_LIMIT = 1400
CHAIN_BALANCE = 0.05
PARTITION_CHAINS = 3
TOP_CHAINS = 12
ASPECT = (7.0, 9.0)
TOP_REGION_MIN = 840.0
CHANNEL_MAX = 40.0
NORTH_BAND_MIN = 20.0
SOUTH_CHANNEL_MIN = 110.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MAX_LAYER = {"partition": "Metal5", "top": "TopMetal1"}
SUPPLY_LAYER = {"partition": "TopMetal1", "top": "TopMetal2"}
UPRIGHT = {"N": "R0", "FS": "MX"}
PARTITION_MASTER = "fre_channel"
SKIPPED = re.compile(r"^sg13g2_(fill|decap|antenna)")

results = []


def check(name, passed, detail):
    results.append((name, passed, detail))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


# READERS

def read_lefs(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "status": status, "x": int(x) / units,
                               "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components.append({"name": name, "master": None, "status": "UNPLACED"})
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pins.append({"name": name.group(1), "layers": layers, "use": use.group(1) if use else "SIGNAL",
                     "x": int(place.group(1)) / units if place else None,
                     "y": int(place.group(2)) / units if place else None})
    return die, components, pins


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+\S+\s+\S+\s+(\d+)\s+(\d+)", line)
        if match:
            chains[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return chains


# CHECKS

def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"west": abs(pin["x"] - x1), "east": abs(x2 - pin["x"]),
                 "south": abs(pin["y"] - y1), "north": abs(y2 - pin["y"])}
    return min(distances, key=distances.get)


def check_placement(components, sizes, global_placement):
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))
    unknown = sorted({c["master"] for c in components if c["master"] and c["master"] not in sizes})
    if unknown:
        sys.exit("check_floorplan: no LEF for " + " ".join(unknown))


def check_macros(plan, components, sizes, core):
    blocks = [c for c in components if c["master"] and sizes[c["master"]][2] == "BLOCK"]
    expected = {m["name"].replace("\\", "") for m in plan["macros"]}
    found = {c["name"].replace("\\", "") for c in blocks}
    check("macros", expected == found and bool(found), f"{len(found)} placed, {len(expected)} in the plan")
    for block in blocks:
        orientation = UPRIGHT.get(block["orient"])
        check(f"orientation {block['name']}", orientation is not None,
              f"{block['orient']} ({orientation or 'neither R0 nor MX'})")
        box = box_of(block, sizes)
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        check(f"inside {block['name']}", inside and block["status"] == "FIXED",
              f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), {block['status']}")
    for i, a in enumerate(blocks):
        for b in blocks[i + 1:]:
            if overlaps(box_of(a, sizes), box_of(b, sizes)):
                check(f"overlap {a['name']}", False, f"overlaps {b['name']}")
    return blocks


def check_keepouts(blocks, components, sizes, core, halo_of):
    cells = [c for c in components if c["master"] and sizes[c["master"]][2] != "BLOCK"
             and not SKIPPED.match(c["master"])]
    for block in blocks:
        halo = halo_of(block)
        box = box_of(block, sizes)
        keepout = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                   min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        inside = [c["name"] for c in cells if overlaps(box_of(c, sizes), keepout)]
        check(f"keep-out {block['name']}", not inside,
              f"{len(inside)} cells within {halo:g} um" + (f", such as {inside[0]}" if inside else ""))


def check_layers(level, settings, pins):
    top = MAX_LAYER[level]
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    check("routing layers", low in LAYERS and high == top and LAYERS.index(low) <= LAYERS.index(high),
          f"signals on {low} to {high}, limit Metal1 to {top}")
    wrong = [p["name"] for p in pins if p["use"] == "SIGNAL"
             and any(layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(top) for layer in p["layers"])]
    check("pin layers", not wrong, f"{len(wrong)} signal pins above {top}" + (f", such as {wrong[0]}" if wrong else ""))
    supplies = [p for p in pins if p["use"] in ("POWER", "GROUND")]
    wrong = [p["name"] for p in supplies if set(p["layers"]) != {SUPPLY_LAYER[level]}]
    check("supply pins", bool(supplies) and not wrong,
          f"{len(supplies)} supply pins, expected on {SUPPLY_LAYER[level]}" + (f"; {wrong[0]} is not" if wrong else ""))


def check_chains(chains, count, prefix=None):
    lengths = {k: flops + (prefix(k) if prefix else 0) for k, (flops, _) in chains.items()}
    check("chain count", len(lengths) == count and sorted(lengths) == list(range(count)),
          f"{len(lengths)} chains, {count} planned")
    if not lengths:
        return
    longest, shortest = max(lengths.values()), min(lengths.values())
    check("chain balance", longest - shortest <= CHAIN_BALANCE * longest,
          f"{shortest} to {longest} shift cycles, within {CHAIN_BALANCE:.0%} is {int(CHAIN_BALANCE * longest)}")
    check("chain length", longest <= CHAIN_LIMIT, f"longest {longest}, limit {CHAIN_LIMIT}")


def signal_pins(pins):
    return {p["name"]: p for p in pins if p["use"] == "SIGNAL"}


def check_partition(args, plan, die, core, components, pins, sizes, settings):
    # Spare cells are counted apart from the design's cells.
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components
                if c["master"] and not SKIPPED.match(c["master"]) and not c["name"].startswith("spare_"))
    area = (core[2] - core[0]) * (core[3] - core[1])
    target = plan["utilization_target"]
    value = cells / area
    check("utilization", target - UTILIZATION_BELOW <= value <= target + UTILIZATION_ABOVE,
          f"{value:.1%} of the core, target {target:.0%} (-{UTILIZATION_BELOW:.0%}, +{UTILIZATION_ABOVE:.0%})")

    blocks = check_macros(plan, components, sizes, core)
    if not args.global_placement:
        check_keepouts(blocks, components, sizes, core, lambda block: HALO)

    named = signal_pins(pins)
    wrong = [n for n, p in named.items() if side_of(p, die) != ("north" if n.startswith("fail_") else "south")]
    check("pin sides", not wrong, f"{len(named)} pins, fail_* north and the rest south"
          + (f"; {wrong[0]} is on the {side_of(named[wrong[0]], die)}" if wrong else ""))
    if "clk" in named:
        middle = (die[0] + die[2]) / 2
        offset = abs(named["clk"]["x"] - middle)
        check("clk pin", side_of(named["clk"], die) == "south" and offset <= 0.05 * (die[2] - die[0]),
              f"{offset:.1f} um from the middle of the south edge")
    else:
        check("clk pin", False, "no clk pin")

    check_layers("partition", settings, pins)
    check_chains(read_chains(args.chains), PARTITION_CHAINS)


def check_top(args, plan, die, core, components, pins, sizes, settings):
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check("aspect", ASPECT[0] <= aspect <= ASPECT[1], f"{width:.0f} x {height:.0f} um, {aspect:.1f}:1")

    blocks = check_macros(plan, components, sizes, core)
    partitions = sorted((b for b in blocks if b["master"] == PARTITION_MASTER), key=lambda b: b["x"])
    banks = [b for b in blocks if b not in partitions]
    boxes = [box_of(b, sizes) for b in partitions]
    gaps = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
    check("channels", len(boxes) == 4 and all(0 < gap <= CHANNEL_MAX + 0.5 for gap in gaps),
          "gaps " + ", ".join(f"{gap:.1f}" for gap in gaps) + f" um, at most {CHANNEL_MAX:g}")
    if boxes:
        north = core[3] - max(b[3] for b in boxes)
        south = min(b[1] for b in boxes) - core[1]
        check("bands", north >= NORTH_BAND_MIN - 0.5 and south >= SOUTH_CHANNEL_MIN - 0.5,
              f"north band {north:.1f} um, south channel {south:.1f} um")
        region = core[2] - max(b[2] for b in boxes)
        check("top region", region >= TOP_REGION_MIN, f"{region:.1f} um wide, at least {TOP_REGION_MIN:g}")
        bank_boxes = [box_of(b, sizes) for b in banks]
        check("top macros", len(banks) == 2 and all(b[0] >= max(p[2] for p in boxes) for b in bank_boxes)
              and sorted(UPRIGHT.get(b["orient"]) for b in banks) == ["MX", "R0"],
              f"{len(banks)} banks east of the partitions, facing each other")
    if not args.global_placement:
        check_keepouts(banks, components, sizes, core, lambda block: HALO)
        check_keepouts(partitions, components, sizes, core, lambda block: 0.0)

    named = signal_pins(pins)
    middle = (die[0] + die[2]) / 2
    region_start = max(b[2] for b in boxes) if boxes else die[2]
    wrong = []
    for name, pin in named.items():
        side = side_of(pin, die)
        match = re.match(r"fail(\d)_", name)
        if match:
            index = int(match.group(1))
            box = boxes[index] if index < len(boxes) else None
            good = side == "north" and box is not None and box[0] <= pin["x"] <= box[2]
        elif name.startswith("m_axis_") or name.startswith("scan_out"):
            good = side == "south" and pin["x"] >= region_start
        elif name in ("clk", "rst_n"):
            good = side == "south" and abs(pin["x"] - middle) <= 0.05 * (die[2] - die[0])
        else:
            good = side == "west"
        if not good:
            wrong.append(f"{name} ({side})")
    check("pin sides", not wrong and bool(named), f"{len(named)} pins" + (f"; misplaced {wrong[0]}" if wrong else ""))

    check_layers("top", settings, pins)
    inner = read_chains(args.partition_chains) if args.partition_chains else {}
    check("partition chains", len(inner) == PARTITION_CHAINS, f"{len(inner)} chains in each partition")
    top_chains = read_chains(args.chains)
    lockups = [k for k, (_, latches) in top_chains.items() if latches < 1]
    check("lockups into the top", not lockups, f"{len(top_chains) - len(lockups)} of {len(top_chains)} chains")
    check_chains(top_chains, TOP_CHAINS,
                 lambda k: inner.get(k % PARTITION_CHAINS, (0, 0))[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so keep-outs are not judged")
    args = parser.parse_args()

    for path in [args.def_file, args.plan, args.config, args.chains] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing {path}")

    plan = json.loads(Path(args.plan).read_text())
    sizes = read_lefs(args.lef)
    die, components, pins = read_def(args.def_file)
    core = plan["core"]
    settings = read_config(args.config)
    check_placement(components, sizes, args.global_placement)
    if plan["level"] == "partition":
        check_partition(args, plan, die, core, components, pins, sizes, settings)
    else:
        check_top(args, plan, die, core, components, pins, sizes, settings)

    failed = [name for name, passed, _ in results if not passed]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
