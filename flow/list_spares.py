#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Spares are named spare_c<column>_<row>_<kind><n> and number 0.8 to 1.2% of the level's other standard cells,
# fill, decap and tap cells left out.
SPARE = re.compile(r"^spare_c(\d+)_(\d+)_([a-z]+)(\d+)$")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
NOT_COUNTED = re.compile(r"fill|decap|tap")
SHARE_LOW = 0.008
SHARE_HIGH = 0.012
PITCH_TOLERANCE = 0.10
# The fitted grid lies within a row and a few sites of the placer's grid points.
HOLE_SLACK = 5.0


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "subclass": (kind.group(2) or "") if kind else "",
                "pins": pins,
            }
    return masters, sites


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL spares: no {name} section in {path}")
    return int(match.group(1)), match.group(2)


def read_def(path, sites):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for entry in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[head.group(1)] = {
            "master": head.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != declared:
        raise SystemExit(f"FAIL spares: {len(components)} components read, {declared} declared in {path}")

    declared, body = section(text, "NETS", path)
    nets = {}
    pin_net = {}
    for entry in body.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        # Connections come before the first option; routed points follow it.
        connections = re.split(r"\s\+\s", entry[head.end():], maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        nets[head.group(1)] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = head.group(1)
    if len(nets) != declared:
        raise SystemExit(f"FAIL spares: {len(nets)} nets read, {declared} declared in {path}")

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            raise SystemExit(f"FAIL spares: site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + max(int(count_x) * int(step_x) / units, width), y + height))

    keep_outs = []
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for entry in blockages.group(1).split(";"):
            if "PLACEMENT" in entry:
                keep_outs += rects(entry, units)
    regions = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, re.S | re.M)
    if regions:
        for entry in regions.group(1).split(";"):
            keep_outs += rects(entry, units)
    return components, nets, pin_net, rows, keep_outs


# The metal change's report names each spare it takes into use on a line "spare NAME (MASTER) becomes WHAT".
USED_LINE = re.compile(r"^spare (\S+) \((\S+)\) becomes (\S.*)$")


def read_used(path, fail):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL spares: cannot read {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("spare "):
            continue
        match = USED_LINE.match(line.rstrip())
        if not match:
            fail(f"line {number} of {path} is unreadable: {line.strip()}")
        elif match.group(1) in used:
            fail(f"used spare {match.group(1)} is named twice in {path}")
        else:
            used[match.group(1)] = {"master": match.group(2), "becomes": match.group(3)}
    if not used:
        fail(f"{path} names no used spare")
    return used


def rects(entry, units):
    return [tuple(int(value) / units for value in match)
            for match in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]


def macro_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def fit(points):
    pitch = median([(value_b - value_a) / (index_b - index_a) for index_a, value_a in points
                    for index_b, value_b in points if index_b > index_a])
    return median([value - pitch * index for index, value in points]), pitch


# The clusters lie on a regular grid. A cluster's anchor is the lower left corner of its cells. The pitch in x
# is the median of the slopes between pairs of anchors against their column index, the origin the median of
# what each anchor leaves, and likewise in y, so that one stray cluster does not shift the grid. Every anchor
# must lie within 10% of a pitch of its grid point. A grid point between the lowest and highest indices that
# holds no cluster must be blocked: a cluster there would leave its row, or touch a placement blockage, a
# region or a macro grown by the margin.
def check_pitch(clusters, masters, rows, keep_outs, macros, margin, fail):
    columns = sorted({column for column, _ in clusters})
    grid_rows = sorted({row for _, row in clusters})
    if len(columns) < 2 or len(grid_rows) < 2:
        fail(f"clusters span {len(columns)} column(s) and {len(grid_rows)} row(s); a grid needs two of each")
        return None
    anchors = {key: (min(cell["x"] for cell in cells), min(cell["y"] for cell in cells))
               for key, cells in clusters.items()}
    x_origin, pitch_x = fit([(column, anchor[0]) for (column, _), anchor in anchors.items()])
    y_origin, pitch_y = fit([(row, anchor[1]) for (_, row), anchor in anchors.items()])
    if pitch_x <= 0 or pitch_y <= 0:
        fail(f"the fitted pitch {pitch_x:.1f} x {pitch_y:.1f} um is not positive")
        return None
    for (column, row), (x, y) in sorted(anchors.items()):
        off_x = x - (x_origin + column * pitch_x)
        off_y = y - (y_origin + row * pitch_y)
        if abs(off_x) > PITCH_TOLERANCE * pitch_x or abs(off_y) > PITCH_TOLERANCE * pitch_y:
            fail(f"cluster c{column}_{row} at ({x:.2f}, {y:.2f}) is {off_x:.1f}, {off_y:.1f} um off its grid point")

    widths = sorted(sum(masters[cell["master"]]["width"] for cell in cells) for cells in clusters.values())
    width = widths[len(widths) // 2]
    grown = [(llx - margin, lly - margin, urx + margin, ury + margin) for llx, lly, urx, ury in macros]
    for row in range(grid_rows[0], grid_rows[-1] + 1):
        for column in range(columns[0], columns[-1] + 1):
            if (column, row) in clusters:
                continue
            x = x_origin + column * pitch_x
            y = y_origin + row * pitch_y
            home = [box for box in rows if box[1] <= y + 0.01 < box[3] and box[0] <= x - HOLE_SLACK
                    and x + width + HOLE_SLACK <= box[2]]
            if not home:
                continue
            bottom, top = home[0][1] - HOLE_SLACK, home[0][3] + HOLE_SLACK
            if not any(x - HOLE_SLACK < urx and x + width + HOLE_SLACK > llx and bottom < ury and top > lly
                       for llx, lly, urx, ury in keep_outs + grown):
                fail(f"grid point c{column}_{row} at ({x:.2f}, {y:.2f}) is free but holds no cluster")
    return pitch_x, pitch_y


def write_rst(path, level, spares, clusters, per_master, share_text, used=None, idle_ties=0):
    lines = [f"Spare cells of {level}", "=" * len(f"Spare cells of {level}"), ""]
    if used is None:
        lines += [f"{len(spares)} spare cells in {len(clusters)} clusters, {share_text}.", ""]
    else:
        lines += [f"{len(spares)} unused spare cells in {len(clusters)} clusters, {share_text}. "
                  f"{len(used)} spare cells are in use and listed apart, and {idle_ties} tie cells drive nothing.", ""]

    width = max(len(master) for master in per_master)
    rule = f"{'=' * width}  ====="
    lines += [rule, f"{'master':<{width}}  cells", rule]
    lines += [f"{master:<{width}}  {count:>5}" for master, count in sorted(per_master.items())]
    lines += [rule, ""]

    lines += ["Clusters (lower left corner of the cells, um):", ""]
    rule = "========  ==========  =========  ====="
    lines += [rule, "cluster   x           y          cells", rule]
    for (column, row), cells in sorted(clusters.items(), key=lambda item: (item[0][1], item[0][0])):
        x = min(cell["x"] for cell in cells)
        y = min(cell["y"] for cell in cells)
        count = sum(1 for cell in cells if not cell.get("used"))
        lines.append(f"{f'c{column}_{row}':<8}  {x:>10.2f}  {y:>9.2f}  {count:>5}")
    lines += [rule, ""]

    name_width = max(len(cell["name"]) for cell in spares)
    master_width = max(len(cell["master"]) for cell in spares)
    rule = f"{'=' * name_width}  {'=' * master_width}  ==========  ========="
    lines += ["Cells (origin, um):", "", rule,
              f"{'name':<{name_width}}  {'master':<{master_width}}  x           y", rule]
    for cell in spares:
        lines.append(f"{cell['name']:<{name_width}}  {cell['master']:<{master_width}}  "
                     f"{cell['x']:>10.2f}  {cell['y']:>9.2f}")
    lines += [rule, ""]

    if used:
        name_width = max(len("name"), *(len(cell["name"]) for cell in used))
        master_width = max(len("master"), *(len(cell["master"]) for cell in used))
        tied_width = max(len("tied"), *(len(cell["tied_text"]) for cell in used))
        becomes_width = max(len(cell["becomes"]) for cell in used)
        rule = (f"{'=' * name_width}  {'=' * master_width}  ==========  =========  {'=' * tied_width}  "
                f"{'=' * becomes_width}")
        lines += ["Used cells (origin, um, and the inputs left on a spare tie):", "", rule,
                  f"{'name':<{name_width}}  {'master':<{master_width}}  x           y          "
                  f"{'tied':<{tied_width}}  becomes", rule]
        for cell in used:
            lines.append(f"{cell['name']:<{name_width}}  {cell['master']:<{master_width}}  {cell['x']:>10.2f}  "
                         f"{cell['y']:>9.2f}  {cell['tied_text']:<{tied_width}}  {cell['becomes']}")
        lines += [rule, ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--margin", type=float, default=20.0, help="the margin kept around macros, um")
    parser.add_argument("--table", help="tab-separated list of the spare cells")
    parser.add_argument("--rst", help="the same list as reStructuredText tables")
    parser.add_argument("--used", help="report of a metal change naming the spares it uses")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    components, nets, pin_net, rows, keep_outs = read_def(args.def_file, sites)
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL spares {args.level}: {text}")

    # CELLS
    spares = []
    clusters = defaultdict(list)
    design_cells = 0
    macros = []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"{name}: master {component['master']} is in no LEF")
            continue
        if master["class"] in ("BLOCK", "PAD", "RING", "COVER") and component["placed"]:
            macros.append(macro_box(component, master))
        if not name.startswith("spare_"):
            if (component["placed"] and master["class"] == "CORE" and master["subclass"] not in ("SPACER", "WELLTAP")
                    and not NOT_COUNTED.search(component["master"])):
                design_cells += 1
            continue
        match = SPARE.match(name)
        if not match:
            fail(f"{name} is not named spare_c<column>_<row>_<kind><n>")
            continue
        if not component["placed"]:
            fail(f"{name} is not placed")
            continue
        cell = dict(component, name=name, cluster=f"c{match.group(1)}_{match.group(2)}")
        spares.append(cell)
        clusters[(int(match.group(1)), int(match.group(2)))].append(cell)
    if not spares:
        fail(f"no spare cells in {args.def_file}")
        return 1

    # USED SPARES
    # A used cell keeps its place in its cluster, so the grid is still fitted on every cell, but the share and the
    # tie and open-output rules cover only the unused ones.
    spare_names = {cell["name"] for cell in spares}
    used = []
    if args.used:
        for name, entry in read_used(args.used, fail).items():
            if name not in components:
                fail(f"used spare {name} is not in {args.def_file}")
            elif name not in spare_names:
                fail(f"used spare {name} is not a placed spare cell")
            elif components[name]["master"] != entry["master"]:
                fail(f"used spare {name} is {components[name]['master']}, not {entry['master']}")
            else:
                cell = next(cell for cell in spares if cell["name"] == name)
                cell.update(used=True, becomes=entry["becomes"])
                used.append(cell)
        spares = [cell for cell in spares if not cell.get("used")]
    used_names = {cell["name"] for cell in used}

    # CONNECTIONS
    tie_outputs = {(cell["name"], pin) for cell in spares if cell["master"] in TIE_MASTERS
                   for pin, direction in masters[cell["master"]]["pins"].items() if direction == "OUTPUT"}
    tie_nets = set()
    for net, pins in nets.items():
        drivers = [pin for pin in pins if pin in tie_outputs]
        if not drivers:
            continue
        others = [pin for pin in pins if pin not in tie_outputs]
        strangers = [f"{inst}/{pin}" if inst != "PIN" else f"port {pin}" for inst, pin in others
                     if inst not in spare_names or masters[components[inst]["master"]]["pins"].get(pin) != "INPUT"]
        if len(drivers) > 1:
            fail(f"tie net {net} has {len(drivers)} tie drivers")
        elif strangers:
            fail(f"tie {drivers[0][0]} drives {', '.join(strangers[:3])} on {net}")
        else:
            tie_nets.add(net)

    for cell in spares:
        if cell["master"] in TIE_MASTERS:
            continue
        for pin, direction in sorted(masters[cell["master"]]["pins"].items()):
            net = pin_net.get((cell["name"], pin))
            if direction == "INPUT":
                if net is None:
                    fail(f"input {cell['name']}/{pin} is unconnected")
                elif net not in tie_nets:
                    fail(f"input {cell['name']}/{pin} is on {net}, not a spare tie net")
            elif net is not None:
                others = [f"{inst}/{other}" if inst != "PIN" else f"port {other}" for inst, other in nets[net]
                          if (inst, other) != (cell["name"], pin)]
                if others:
                    fail(f"output {cell['name']}/{pin} is on {net} with {', '.join(others[:3])}")

    # An input left on a spare tie is allowed, since a gate can be used with one input held (a NAND gate with B
    # high as an inverter), so every input must be connected and its output must reach the design.
    for cell in used:
        pins = masters[cell["master"]]["pins"]
        inputs = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        tied = [pin for pin in inputs if pin_net.get((cell["name"], pin)) in tie_nets]
        opened = [pin for pin in inputs if pin_net.get((cell["name"], pin)) is None
                  or len(nets[pin_net[(cell["name"], pin)]]) < 2]
        loads = []
        for pin in sorted(pin for pin, direction in pins.items() if direction == "OUTPUT"):
            for inst, other in nets.get(pin_net.get((cell["name"], pin)), []):
                if (inst, other) == (cell["name"], pin):
                    continue
                if (inst == "PIN" or inst not in spare_names
                        or (inst in used_names and masters[components[inst]["master"]]["pins"].get(other) == "INPUT")):
                    loads.append((inst, other))
        cell["tied_text"] = " ".join(tied) if tied else "-"
        if not loads and len(tied) == len(inputs):
            fail(f"used spare {cell['name']} is still on its ties")
            continue
        for pin in opened:
            fail(f"used spare {cell['name']} input {pin} is open")
        if not loads:
            fail(f"used spare {cell['name']} drives nothing")

    # Ties whose every load was taken into use are left in place.
    idle_ties = 0
    for cell in spares:
        if cell["master"] in TIE_MASTERS:
            outputs = [pin for pin, direction in masters[cell["master"]]["pins"].items() if direction == "OUTPUT"]
            if all(len(nets.get(pin_net.get((cell["name"], pin)), [])) < 2 for pin in outputs):
                idle_ties += 1

    # SHARE
    share = len(spares) / design_cells if design_cells else 0.0
    share_text = f"{100 * share:.2f}% of {design_cells} other cells"
    if not SHARE_LOW <= share <= SHARE_HIGH:
        fail(f"{len(spares)} spare cells are {share_text}, outside {100 * SHARE_LOW:.1f} to {100 * SHARE_HIGH:.1f}%")

    # GRID
    pitch = check_pitch(clusters, masters, rows, keep_outs, macros, args.margin, fail)

    # LISTS
    spares.sort(key=lambda cell: (cell["cluster"], cell["name"]))
    per_master = Counter(cell["master"] for cell in spares)
    for master, count in sorted(per_master.items()):
        print(f"{args.level}  {master:<20} {count:>5}")
    if args.used:
        for cell in used:
            print(f"{args.level}  used {cell['name']:<20} {cell['master']:<18} {cell['x']:>9.2f} {cell['y']:>8.2f}  "
                  f"tied {cell['tied_text']:<7} {cell['becomes']}")
        print(f"{args.level}  {len(used)} used cells, {idle_ties} tie cells drive nothing")
    if args.table:
        lines = ["name\tmaster\tx_um\ty_um\tcluster"]
        lines += [f"{cell['name']}\t{cell['master']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t{cell['cluster']}"
                  for cell in spares]
        if args.used:
            lines += ["", "used\tmaster\tx_um\ty_um\tcluster\ttied\tbecomes"]
            lines += [f"{cell['name']}\t{cell['master']}\t{cell['x']:.3f}\t{cell['y']:.3f}\t{cell['cluster']}\t"
                      f"{cell['tied_text']}\t{cell['becomes']}" for cell in used]
        Path(args.table).write_text("\n".join(lines) + "\n")
    if args.rst:
        write_rst(args.rst, args.level, spares, clusters, per_master, share_text,
                  used if args.used else None, idle_ties)

    if failures:
        print(f"FAIL spares {args.level}: {len(failures)} fault(s)")
        return 1
    used_text = f", {len(used)} used cells apart" if args.used else ""
    print(f"PASS spares {args.level}: {len(spares)} cells in {len(clusters)} clusters, {share_text}{used_text}, "
          f"pitch {pitch[0]:.1f} x {pitch[1]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
