#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_W = 0.48
ROW_H = 3.78
TRACK_Y = 0.42
MARGIN_X = 4.80
MARGIN_Y = 5.04

UTILIZATION = 0.52
# Rows of the partition's core, fixed at RTL freeze: 18,099 placed cells of 333,220 um2 and the macros' 237,966 um2
# at 52% over the 1,449.6 um macro row need 757.8 um, which rounds up to 201 rows.
FROZEN_ROWS = 201
HALO = 20.0

# PARTITION
INGEST_GAP = 150.0   # between list SRAM A and the queue, halos included
MERGE_BAND = 160.0   # between list SRAM A and list SRAM B, halos excluded
SOUTH_BAND_MIN = 40.0

# TOP
CHANNEL = 40.0
NORTH_BAND = 20.0
SOUTH_CHANNEL = 110.0
TOP_REGION_MIN = 840.0

LIST_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
QUEUE_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BANK_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARTITION_MASTER = "fre_channel"

# The flops are swapped for these after the floorplan, so the outline is sized with them.
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def snap(value, grid, origin=0.0, up=False):
    steps = (value - origin) / grid
    steps = math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)
    return round(origin + steps * grid, 3)


# READERS

def read_lefs(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return macros


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: module {top} not found in {path}")
    body = module.group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              body, re.M):
        msb = lsb = None
        if width:
            msb, lsb = map(int, re.findall(r"\d+", width))
        for name in names.replace(" ", "").split(","):
            if msb is None:
                ports.append((name, direction))
            else:
                step = 1 if lsb <= msb else -1
                for bit in range(lsb, msb + step, step):
                    ports.append((f"{name}[{bit}]", direction))
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M)
    skip = {"input", "output", "inout", "wire", "assign", "module", "reg", "supply0", "supply1"}
    instances = [(master, name.lstrip("\\")) for master, name in instances if master not in skip]
    return ports, instances


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


# AREAS

def cell_area(instances, lefs):
    area = 0.0
    missing = set()
    for master, _ in instances:
        name = SCAN_TWINS.get(master, master)
        if name not in lefs:
            missing.add(master)
            continue
        if lefs[name]["class"] == "CORE":
            area += lefs[name]["width"] * lefs[name]["height"]
    if missing:
        sys.exit("floorplan: no LEF for " + " ".join(sorted(missing)))
    return area


def find_instances(instances, master):
    return sorted((name for kind, name in instances if kind == master), key=natural_key)


# TCL WRITERS

class Plan:
    def __init__(self, die, core):
        self.die = die
        self.core = core
        self.macros = []
        self.pins = []
        self.regions = []
        self.soft_blockages = []

    def place(self, name, master, x, y, orientation, halo=HALO):
        self.macros.append({"name": name, "master": master, "x": x, "y": y, "orientation": orientation,
                            "halo": halo})

    def soft(self, box):
        self.soft_blockages.append([round(v, 3) for v in box])

    def region(self, name, box, members):
        self.regions.append({"name": name, "box": [round(v, 3) for v in box], "members": members})

    def pin(self, name, side, position, layer):
        self.pins.append({"name": name, "side": side, "position": round(position, 3), "layer": layer})

    def write(self, out, design, figures):
        out.mkdir(parents=True, exist_ok=True)
        (out / "outline.mk").write_text(
            "export DIE_AREA = {} {} {} {}\n".format(*self.die)
            + "export CORE_AREA = {} {} {} {}\n".format(*self.core))

        lines = ["set block [ord::get_db_block]", ""]
        for macro in self.macros:
            lines.append("place_macro -macro_name {{{}}} -location {{{} {}}} -orientation {}".format(
                macro["name"], macro["x"], macro["y"], macro["orientation"]))
        lines.append("")
        lines.append("# Hard blockages keep standard cells out of the halos. They are drawn around each macro as placed,")
        lines.append("# since place_macro may shift it to align its pins with the tracks.")
        lines.append("set dbu [$block getDbUnitsPerMicron]")
        lines.append("set core [$block getCoreArea]")
        for macro in self.macros:
            halo = macro["halo"]
            lines.append("set box [[$block findInst {{{}}}] getBBox]".format(macro["name"]))
            lines.append("set margin [expr {{round({} * $dbu)}}]".format(halo))
            lines.append("odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $margin)}] "
                         "[expr {max([$core yMin], [$box yMin] - $margin)}] "
                         "[expr {min([$core xMax], [$box xMax] + $margin)}] "
                         "[expr {min([$core yMax], [$box yMax] + $margin)}]")
        for box in self.soft_blockages:
            lines.append("set blockage [odb::dbBlockage_create $block {}]".format(
                " ".join("[expr {{round({} * $dbu)}}]".format(v) for v in box)))
            lines.append("$blockage setSoft")
        if self.regions:
            lines += ["", "# REGIONS", "proc fence {block name box cells} {",
                      "  set dbu [$block getDbUnitsPerMicron]",
                      "  set region [odb::dbRegion_create $block $name]",
                      "  $region setRegionType INCLUSIVE",
                      "  odb::dbBox_create $region {*}[lmap v $box {expr {round($v * $dbu)}}]",
                      "  set group [odb::dbGroup_create $region $name]",
                      "  foreach cell $cells {",
                      "    $group addInst [sta::sta_to_db_inst $cell]",
                      "  }",
                      "  utl::info FLW 941 \"$name: [llength $cells] registers\"",
                      "}"]
            for region in self.regions:
                lines.append("")
                lines.append(region["members"].strip())
                lines.append("fence $block {} {{{}}} $members".format(region["name"], " ".join(map(str, region["box"]))))
        (out / "macros.tcl").write_text("\n".join(lines) + "\n")

        x1, y1, x2, y2 = self.die
        lines = []
        for pin in self.pins:
            if pin["side"] in ("north", "south"):
                y = y2 if pin["side"] == "north" else y1
                location, size = (pin["position"], y), (0.28, 1.2)
            else:
                x = x2 if pin["side"] == "east" else x1
                location, size = (x, pin["position"]), (1.2, 0.28)
            lines.append("place_pin -pin_name {{{}}} -layer {} -location {{{} {}}} -pin_size {{{} {}}} "
                         "-force_to_die_boundary".format(pin["name"], pin["layer"], *location, *size))
        (out / "pins.tcl").write_text("\n".join(lines) + "\n")

        figures["design"] = design
        figures["die"] = list(self.die)
        figures["core"] = list(self.core)
        figures["macros"] = self.macros
        figures["pins"] = self.pins
        figures["regions"] = [{"name": r["name"], "box": r["box"]} for r in self.regions]
        figures["soft_blockages"] = self.soft_blockages
        (out / "floorplan.json").write_text(json.dumps(figures, indent=1) + "\n")


def spread(names, start, end, grid):
    if not names:
        return []
    pitch = (end - start) / max(len(names), 1)
    return [(name, snap(start + (i + 0.5) * pitch, grid, 0.0)) for i, name in enumerate(names)]


# PARTITION

def plan_partition(args, lefs, ports, instances):
    lists = find_instances(instances, LIST_MASTER)
    queues = find_instances(instances, QUEUE_MASTER)
    if len(lists) != 2 or len(queues) != 1:
        sys.exit(f"floorplan: expected two {LIST_MASTER} and one {QUEUE_MASTER}, found {lists} {queues}")
    list_macro = lefs[LIST_MASTER]
    queue_macro = lefs[QUEUE_MASTER]

    cells = cell_area(instances, lefs)
    macros = 2 * list_macro["width"] * list_macro["height"] + queue_macro["width"] * queue_macro["height"]
    core_area = (cells + macros) / args.utilization

    # The top macro row fixes the width. The height was fixed at RTL freeze from the placed scan netlist, and
    # --size-from-netlist sizes it from this netlist instead.
    width = snap(list_macro["width"] + INGEST_GAP + queue_macro["width"], SITE_W, up=True)
    if args.size_from_netlist:
        height = snap(core_area / width, ROW_H, up=True)
    else:
        height = round(FROZEN_ROWS * ROW_H, 3)
    stack = 2 * list_macro["height"] + 2 * HALO + MERGE_BAND + HALO + SOUTH_BAND_MIN
    if height < stack:
        sys.exit(f"floorplan: {height:.1f} um from the area is less than the macro stack of {stack:.1f} um")

    x0, y0 = MARGIN_X, MARGIN_Y
    core = (x0, y0, round(x0 + width, 3), round(y0 + height, 3))
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 3), round(core[3] + MARGIN_Y, 3))
    plan = Plan(die, core)

    # Macros: A and the queue on the north edge, B facing A across the merge band.
    top = core[3]
    list_a, list_b = lists
    a_x = x0
    a_y = snap(top - list_macro["height"], ROW_H, y0)
    plan.place(list_a, LIST_MASTER, a_x, a_y, "R0")
    q_x = snap(core[2] - queue_macro["width"], SITE_W)
    q_y = snap(top - queue_macro["height"], ROW_H, y0)
    plan.place(queues[0], QUEUE_MASTER, q_x, q_y, "R0")
    b_y = snap(a_y - HALO - MERGE_BAND - HALO - list_macro["height"], ROW_H, y0)
    plan.place(list_b, LIST_MASTER, a_x, b_y, "MX")

    # Pins: the fail bus over the ingest gap, all else on the south edge with clk in the middle.
    north = sorted((p for p, _ in ports if p.startswith("fail_")), key=bus_key)
    gap_start = a_x + list_macro["width"] + HALO
    gap_end = q_x - HALO
    for name, x in spread(north, gap_start, gap_end, SITE_W):
        plan.pin(name, "north", x, "Metal4")

    south = [p for p, _ in ports if not p.startswith("fail_")]
    if "clk" not in south:
        sys.exit("floorplan: no clk port")
    west_order = ["ring_in_valid", "ring_in_data", "ring_rst_n", "ring_clk", "scan_in", "test_mode", "scan_en",
                  "rst_n"]
    east_order = ["bist_req", "bist_ack", "bist_result", "rect_ready", "rect_valid", "rect_data", "scan_out",
                  "ring_out_valid", "ring_out_data"]
    west = order_ports(south, west_order)
    east = order_ports(south, east_order)
    rest = [p for p in south if p not in west and p not in east and p != "clk"]
    if rest:
        sys.exit("floorplan: no side for " + " ".join(rest))
    middle = snap((core[0] + core[2]) / 2, SITE_W)
    plan.pin("clk", "south", middle, "Metal4")
    for name, x in spread(west, core[0] + 0.05 * width, middle - 20.0, SITE_W):
        plan.pin(name, "south", x, "Metal4")
    for name, x in spread(east, middle + 20.0, core[2] - 0.05 * width, SITE_W):
        plan.pin(name, "south", x, "Metal4")

    figures = {
        "level": "partition",
        "cell_area_um2": round(cells, 1),
        "macro_area_um2": round(macros, 1),
        "utilization_target": args.utilization,
        "utilization": round((cells + macros) / (width * height), 4),
        "width_um": width,
        "height_um": height,
        "halo_um": HALO,
    }
    return plan, figures


def order_ports(ports, prefixes):
    ordered = []
    for prefix in prefixes:
        group = [p for p in ports if bus_key(p)[0] == prefix]
        ordered += sorted(group, key=bus_key)
    return ordered


# TOP

def plan_top(args, lefs, ports, instances):
    partitions = find_instances(instances, PARTITION_MASTER)
    banks = find_instances(instances, BANK_MASTER)
    if len(partitions) != 4 or len(banks) != 2:
        sys.exit(f"floorplan: expected four {PARTITION_MASTER} and two {BANK_MASTER}, found {partitions} {banks}")
    block = lefs[PARTITION_MASTER]
    bank = lefs[BANK_MASTER]

    cells = cell_area(instances, lefs)
    bank_area = 2 * bank["width"] * bank["height"]

    # Height from the partition and the two bands; the top region takes its macros and its own logic.
    height = snap(NORTH_BAND + block["height"] + SOUTH_CHANNEL, ROW_H, up=True)
    region = max(TOP_REGION_MIN, bank["width"] + 2 * HALO,
                 (cells / args.utilization + bank_area) / (height - NORTH_BAND - SOUTH_CHANNEL))
    region = snap(region, SITE_W, up=True)
    length = snap(4 * snap(block["width"] + CHANNEL, SITE_W) + region, SITE_W, up=True)
    # A later release keeps the strip of the one it replaces, whatever its own logic adds to the top region.
    if args.die_length:
        length = snap(args.die_length - 2 * MARGIN_X, SITE_W)
        if length - 4 * snap(block["width"] + CHANNEL, SITE_W) < bank["width"] + 2 * HALO:
            sys.exit(f"floorplan: a die of {args.die_length} um leaves no room for the banks")

    x0, y0 = MARGIN_X, MARGIN_Y
    core = (x0, y0, round(x0 + length, 3), round(y0 + height, 3))
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 3), round(core[3] + MARGIN_Y, 3))
    plan = Plan(die, core)

    block_y = snap(y0 + SOUTH_CHANNEL, ROW_H, y0)
    step = snap(block["width"] + CHANNEL, SITE_W)
    origins = []
    for i, name in enumerate(partitions):
        x = round(x0 + i * step, 3)
        plan.place(name, PARTITION_MASTER, x, block_y, "R0", halo=0.0)
        origins.append(x)

    # The two banks face each other across the queue datapath.
    region_x = snap(core[2] - region, SITE_W)
    bank_x = snap(region_x + (region - bank["width"]) / 2, SITE_W)
    upper_y = snap(core[3] - NORTH_BAND - bank["height"], ROW_H, y0)
    lower_y = snap(y0 + SOUTH_CHANNEL, ROW_H, y0, up=True)
    plan.place(banks[0], BANK_MASTER, bank_x, upper_y, "R0")
    plan.place(banks[1], BANK_MASTER, bank_x, lower_y, "MX")

    # The placer fills the channels beside the partitions with logic, and global routing then overflows at
    # their mouths on the south channel. Soft blockages keep that logic in the south channel and the top region.
    for i, x in enumerate(origins):
        right = origins[i + 1] if i + 1 < len(origins) else region_x
        plan.soft((x + block["width"], block_y, right, block_y + block["height"]))

    # The TAP's state and TDO flops sit at the west end of the south channel, beside their ports, because
    # the TDO budget leaves no time for the strip. The router keeps every other cell out of a region, so
    # only these few registers are fenced.
    tap_box = (x0, y0, x0 + 200.0, y0 + SOUTH_CHANNEL)
    plan.region("tap_region", tap_box, """
set members [get_cells [concat [get_fanin -to [get_ports tdo] -flat -startpoints_only -only_cells] \\
  [get_fanout -from [get_ports tms] -flat -endpoints_only -only_cells]] -filter "is_sequential == true"]
""")
    # Fail pins sit straight above the partition's own.
    names = [p for p, _ in ports]
    for i, origin in enumerate(origins):
        for name in sorted((p for p in names if p.startswith(f"fail{i}_")), key=bus_key):
            inner = "fail_" + name[len(f"fail{i}_"):]
            if inner not in block["pins"]:
                sys.exit(f"floorplan: partition view has no pin {inner}")
            plan.pin(name, "north", snap(origin + block["pins"][inner][0], SITE_W), "Metal4")

    west = order_ports(names, ["tck", "trst_n", "tms", "tdi", "tdo", "ring_clk", "ring_rst_n", "ring_in_valid",
                               "ring_in_data", "ring_out_valid", "ring_out_data", "scan_en", "scan_in"])
    # The partitions cover the west edge above the south channel, so the west pins enter the channel.
    for name, y in spread(west, core[1] + 2.0, block_y - 2.0, TRACK_Y):
        plan.pin(name, "west", y, "Metal3")

    middle = snap((core[0] + core[2]) / 2, SITE_W)
    plan.pin("clk", "south", middle, "Metal4")
    plan.pin("rst_n", "south", middle - 9.6, "Metal4")

    stream = order_ports(names, ["m_axis_tready", "m_axis_tvalid", "m_axis_tdata"])
    scan_out = order_ports(names, ["scan_out"])
    east_start = region_x
    for name, x in spread(scan_out, east_start, east_start + 0.25 * region, SITE_W):
        plan.pin(name, "south", x, "Metal4")
    for name, x in spread(stream, east_start + 0.35 * region, core[2] - 5.0, SITE_W):
        plan.pin(name, "south", x, "Metal4")

    placed = {pin["name"] for pin in plan.pins}
    rest = [p for p in names if p not in placed]
    if rest:
        sys.exit("floorplan: no side for " + " ".join(rest))

    figures = {
        "level": "top",
        "cell_area_um2": round(cells, 1),
        "macro_area_um2": round(bank_area + 4 * block["width"] * block["height"], 1),
        "top_region_um": region,
        "width_um": length,
        "height_um": height,
        "aspect": round(length / height, 2),
        "halo_um": HALO,
        "channel_um": CHANNEL,
        "partition_x": origins,
    }
    return plan, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--size-from-netlist", action="store_true")
    parser.add_argument("--die-length", type=float, help="the top's die length in um, in place of its own sizing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lefs = read_lefs(args.lef)
    ports, instances = read_netlist(args.netlist, args.design)
    if args.level == "partition":
        plan, figures = plan_partition(args, lefs, ports, instances)
    else:
        plan, figures = plan_top(args, lefs, ports, instances)
    plan.write(Path(args.out), args.design, figures)
    print("floorplan: {} core {} x {} um".format(args.design, figures["width_um"], figures["height_um"]))


if __name__ == "__main__":
    main()
