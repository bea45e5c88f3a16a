#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_hold_buffers import DELAY_CELL, HOLD_CELL

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "workload_energy_nj"]
TOLERANCE = 0.005

# UNITS
# Every instance of the power run's table goes to exactly one unit, by the first rule that applies:
# 1. Fill, decap and antenna cells, tie cells and spares (spare_*) are physical-only. The netlist leaves fill and
#    antenna cells out, so these alone may be in the instance table only.
# 2. A partition instance is a unit of its own and counts with the power_mw of the partition's own run.
# 3. A name that carries the hierarchy (u_a.u_b.reg) goes to the unit of its longest listed prefix. A hierarchy
#    that no unit lists fails.
# 4. The clock trunks, their taps and the balance buffers (clock_balance_*, *_balance<N>) are clock distribution.
# 5. A buffer or inverter of the clock network, found by tracing every register, latch, clock gate, SRAM and
#    partition clock pin up to a port, goes with the unit of all the sinks below it when they are in one unit,
#    and to clock distribution otherwise.
# 6. Any other cell (synthesis' _N_, repair's rebuffer and hold cells, port cells, lockup latches) walks the
#    netlist through other such cells to the cells that rules 2 and 3 placed. The unit of more than half of those
#    that its outputs reach takes it; failing that, the unit of more than half of those that drive it; failing
#    that, the glue unit, which holds shared nets such as reset and scan enable. A cell that reaches neither a
#    placed cell nor a port fails.
PARTITION_UNITS = [
    ("ingest and run-extractor lanes", ["u_ingest", "u_ingest.u_frame", "u_ingest.u_extract"]),
    ("input FIFO", ["u_ingest.u_input"]),
    ("compaction FIFO", ["u_ingest.u_compact"]),
    ("row FIFO", ["u_backend.u_rows"]),
    ("interval queue and its SRAM", ["u_backend.u_queue", "u_queue"]),
    ("merge and prefetch", ["u_backend.u_merge"]),
    ("packer", ["u_backend.u_packer"]),
    ("list SRAMs", ["u_list_a", "u_list_b"]),
    ("registers and ring node", ["u_regs"]),
    ("BIST", ["u_bist"]),
    ("reset synchronizers and glue", ["u_rst_clk", "u_rst_ring", "u_ring_reset_clk", "u_clk_reset_ring",
                                      "u_backend"]),
]
TOP_UNITS = [
    ("arbiter and lane FIFOs", ["u_datapath", "u_datapath.g_fifo", "u_datapath.u_arbiter"]),
    ("queue and banks", ["u_datapath.u_queue", "u_bank0", "u_bank1"]),
    ("stream output", ["u_datapath.u_axis_out"]),
    ("registers and ring node", ["u_top_regs"]),
    ("TAP", ["u_tap"]),
    ("BIST controller and data registers", ["u_bist_ctrl", "u_bist_regs"]),
    ("reset synchronizers and glue", ["u_rst_clk", "u_rst_ring", "u_ring_reset_clk", "u_clk_reset_ring",
                                      "u_trst_clear"]),
]
LEVEL_UNITS = {"fre_channel": PARTITION_UNITS, "swingle_fre": TOP_UNITS}
GLUE = "reset synchronizers and glue"
CLOCK = "clock distribution"
PHYSICAL = "physical-only"
PARTITION_MASTERS = {"fre_channel"}

# CELLS
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap|antenna)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SRAM = re.compile(r"^RM_IHPSG13_")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp_")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[lh]")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
TRUNK = re.compile(r"^(clk|ring_clk|tck)_(trunk|tap)_")
BALANCE_STAGE = re.compile(r"^clock_balance_\d+_\d+_\d+$")
HOOK_DELAY = re.compile(r"_balance\d*$|^(stream|ready)_clock_delay_\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|port_buffer\d+|ready_port_buffer\d*)$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|fanout|max_length|max_cap|load_slew|wire)\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Fail(Exception):
    def __init__(self, *lines):
        super().__init__(lines[0])
        self.lines = lines


# INPUTS
def read_figures(path):
    try:
        figures = json.loads(path.read_text()).get("figures")
    except (OSError, ValueError) as error:
        raise Fail(f"cannot read {path}: {error}")
    if not isinstance(figures, dict):
        raise Fail(f"{path} has no figures section")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Fail(f"{path} has no figure {name}")
    return figures


def read_instances(path):
    if not path.is_file():
        raise Fail(f"no instance table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Fail(f"{path} does not start with the instance table's header")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            raise Fail(f"line {number} of {path} cannot be parsed: {line[:80]}")
        if fields[0] in rows:
            raise Fail(f"instance {fields[0]} is twice in {path}")
        rows[fields[0]] = (fields[1], *values)
    return rows


def read_activity(path):
    if not path.is_file():
        raise Fail(f"no activity file {path}")
    activity = {}
    # The file ends in the loop that applies the values; only the lines that set one are read.
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith('set "::so::activity('):
            raise Fail(f"line {number} of {path} cannot be parsed: {line[:80]}")
    if not activity:
        raise Fail(f"{path} sets no activity")
    return activity


def read_before(path):
    if not Path(path).is_file():
        raise Fail(f"no earlier table {path}")
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines()[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise Fail(f"line {number} of {path} cannot be parsed")
        rows[(fields[0], fields[1])] = {name: None if value == "-" else float(value)
                                        for name, value in zip(("count", "mw", "duty"), fields[2:])}
    return rows


# NETLIST
class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise Fail(f"no netlist {path}")
        self.cells, self.drivers, self.loads, ports = {}, {}, defaultdict(list), {}
        for statement in path.read_text().split(";"):
            statement = statement.strip()
            head = statement.split(None, 1)[0] if statement else ""
            if head in ("", "module", "endmodule", "wire") or head.startswith("//"):
                continue
            if head in ("input", "output", "inout"):
                match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*\\?(\S+)$", statement)
                bits = sorted((int(match[1]), int(match[2]))) if match[1] else None
                for bit in range(bits[0], bits[1] + 1) if bits else [None]:
                    ports[match[3] if bit is None else f"{match[3]}[{bit}]"] = head
            elif head == "assign":
                match = re.match(r"assign\s+\\?(\S+)\s*=\s*\\?(\S+)$", statement)
                self.loads[match[2]].append(("", match[1]))
            else:
                match = re.match(r"([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
                if not match:
                    raise Fail(f"{path}: cannot parse '{statement[:80]}'")
                pins = {pin: [escaped or plain for escaped, plain in re.findall(r"\\(\S+)|([^\s{},]+)", nets)]
                        for pin, nets in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s+|[^()\\])*)\)", match[3])}
                self.cells[match[2].lstrip("\\")] = (match[1], pins)

        # Ports are named ""; a partition pin drives its net when nothing else does.
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                output = pin in OUTPUTS if master.startswith("sg13g2_") else pin.endswith("DOUT")
                for net in nets if master not in PARTITION_MASTERS else []:
                    if output:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for name, (master, pins) in self.cells.items():
            for net in [net for nets in pins.values() for net in nets] if master in PARTITION_MASTERS else []:
                if net in self.drivers:
                    self.loads[net].append((name, "pin"))
                else:
                    self.drivers[net] = (name, "pin")
        self.outputs = {name: [net for nets in pins.values() for net in nets if self.drivers.get(net, ("",))[0] == name]
                        for name, (master, pins) in self.cells.items()}

    def inputs(self, name):
        return [net for nets in self.cells[name][1].values() for net in nets if net not in self.outputs[name]]

    # Up through buffers and inverters to a clock gate, a port or another driver.
    def trace_clock(self, net, network):
        for _ in range(200):
            name, pin = self.drivers.get(net, (None, None))
            if name is None:
                return "undriven", net
            if name == "":
                return "port", pin
            master = self.cells[name][0]
            if not REPEATER.match(master):
                return ("gate" if GATE.match(master) else "other"), name
            network.add(name)
            net = self.cells[name][1]["A"][0]
        return "loop", net

    def walk(self, start, forward, placed, design, network):
        votes, touched, seen, queue = Counter(), False, {start}, [start]
        while queue:
            name = queue.pop()
            for net in self.outputs[name] if forward else self.inputs(name):
                ends = self.loads.get(net, []) if forward else [self.drivers[net]] if net in self.drivers else []
                for other, _ in ends:
                    if other == "":
                        touched = True
                    elif other not in seen:
                        seen.add(other)
                        if placed.get(other) in design:
                            votes[placed[other]] += 1
                        elif other in placed or other in network:
                            touched = True
                        else:
                            queue.append(other)
        return votes, touched


def clock_pins(master, pins):
    if FLOP.match(master) or GATE.match(master):
        return ["CLK"]
    if LATCH.match(master):
        return [pin for pin in pins if pin in ("GATE", "GATE_N")]
    return [pin for pin in pins if pin.endswith("CLK")] if SRAM.match(master) else []


# PLACEMENT
def unit_by_name(name, master, units, failures):
    if PHYSICAL_ONLY.match(master) or TIE.match(master) or name.startswith("spare_"):
        return PHYSICAL
    if master in PARTITION_MASTERS:
        return f"partition {name}"
    if "." in name:
        found = [(len(prefix), unit) for unit, prefixes in units for prefix in prefixes
                 if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in (".", "[")]
        if not found:
            failures.append(f"no unit holds the hierarchy of {name}")
        return max(found)[1] if found else None
    if TRUNK.match(name) or BALANCE_STAGE.match(name) or HOOK_DELAY.search(name):
        return CLOCK
    return None


def majority(votes):
    unit, count = votes.most_common(1)[0] if votes else (None, 0)
    return unit if count * 2 > sum(votes.values()) else None


def place(table, netlist, network, units, failures):
    design = {unit for unit, _ in units}
    named = {}
    for name, row in table.items():
        unit = unit_by_name(name, row[0], units, failures)
        if unit:
            named[name] = unit
    placed = dict(named)
    for name in netlist.cells:
        if name in named or name in network:
            continue
        votes, touched = netlist.walk(name, True, named, design, network)
        unit = majority(votes)
        if unit is None:
            drivers, touched_back = netlist.walk(name, False, named, design, network)
            unit = majority(drivers) or (GLUE if votes or drivers or touched or touched_back else None)
        if unit is None:
            failures.append(f"cell {name} ({netlist.cells[name][0]}) reaches no placed cell and no port")
        placed[name] = unit

    # Sinks below a clock cell, through the other clock cells.
    sinks = {}

    def sink_units(name):
        if name not in sinks:
            sinks[name] = set()
            for net in netlist.outputs[name]:
                for other, _ in netlist.loads.get(net, []):
                    sinks[name] |= sink_units(other) if other in network else {placed.get(other, other or "port")}
        return sinks[name]
    known = set(placed.values()) | {"port"}
    for name in sorted(network - set(named)):
        found = sink_units(name)
        if not found or not found <= known:
            failures.append(f"clock cell {name} drives no placed sink")
        placed[name] = next(iter(found)) if len(found) == 1 and found <= design else CLOCK
    return placed


# CLASSES
def cell_class(name, master, network, clock_of):
    if PHYSICAL_ONLY.match(master):
        return "fill, tap and antenna"
    if name.startswith("spare_"):
        return "spares"
    if TIE.match(master):
        return "ties"
    if SRAM.match(master) or master in PARTITION_MASTERS:
        return f"{'SRAM' if SRAM.match(master) else 'partition'} {name}"
    if TRUNK.match(name):
        return "clock trunk repeaters and taps"
    if BALANCE_STAGE.match(name):
        return "clock balance stage"
    if HOOK_DELAY.search(name) and REPEATER.match(master):
        return "clock delay buffers of the tree hooks"
    if name in network or name.startswith("clkbuf_"):
        return "clock tree buffers and inverters"
    if GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        kind = "scan flops" if master.startswith("sg13g2_sdf") else "flops without scan"
        return f"{kind} {'behind a clock gate' if clock_of[(name, 'CLK')][0] == 'gate' else 'on a free clock'}"
    if LATCH.match(master):
        return "lockup latches" if name.startswith("scan_lockup_") else "other latches"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if HOLD_CELL.match(name) or DELAY_CELL.match(master):
        return "hold cells"
    return "repair buffers" if REPAIR_BUFFER.match(name) else "other logic"


# OUTPUT
def fold(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))


def shown(value, form):
    if value is None:
        return "-"
    text = format(round(value) if form.endswith("d") else value, form)
    return text[1:] if re.fullmatch(r"[+-]0\.?0*", text) else text


# Rows are (section, key, values) and columns (header, field, format). With an earlier run every column with a
# format has its before, after and change, matched by section and key, and a row missing on one side shows "-".
def table_lines(title, rows, columns, before, labels, total=None, literal=False):
    header, aligns, table = [title], ["<"], []
    for text, field, form in columns:
        header += [f"{text} {labels[0]}", f"{text} {labels[1]}", "change"] if before is not None and form else [text]
        aligns += [">" if form else "<"] * (len(header) - len(aligns))
    if total and before is None:
        header.append("share")
        aligns.append(">")
    for section, key, values in rows:
        old = before.get((section, key), {}) if before is not None else {}
        line = [f"``{key}``" if literal else key]
        for text, field, form in columns:
            after = values.get(field)
            if form is None:
                line.append("-" if after is None else after)
            elif before is None:
                line.append(shown(after, form))
            else:
                earlier = old.get(field)
                change = after - earlier if after is not None and earlier is not None else None
                line += [shown(earlier, form), shown(after, form), shown(change, "+" + form)]
        if total and before is None:
            line.append(shown(100 * values["mw"] / total if values.get("mw") is not None else None, ".2f") + "%")
        table.append([str(cell) for cell in line])

    widths = [max(len(row[index]) for row in [header] + table) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header] + table:
        lines.append("  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)).rstrip())
        lines += [rule] if row is header else []
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_UNITS))
    parser.add_argument("--signoff", required=True, help="the sign-off folder of the level's power run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-report", help="report.json of the partition's own run, for the top")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period of the workload")
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--tsv", help="the same figures, tab-separated")
    parser.add_argument("--label", help="name of this run in the title and the columns")
    parser.add_argument("--before", help="TSV of an earlier run of this script")
    parser.add_argument("--before-label", default="before")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except Fail as error:
        for line in error.lines[:20]:
            print(f"FAIL power_breakdown {args.level}: {line}")
        if len(error.lines) > 20:
            print(f"FAIL power_breakdown {args.level}: {len(error.lines)} faults in all")
        return 1


def breakdown(args):
    run = Path(args.signoff)
    figures = read_figures(run / "report.json")
    table = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    netlist = Netlist(Path(args.netlist))
    cells = netlist.cells
    before = read_before(args.before) if args.before else None
    labels = (args.before_label, args.label or "after")

    # NAMES
    failures = [f"instance {name} of the instance table is not in the netlist" for name, row in table.items()
                if name not in cells and not PHYSICAL_ONLY.match(row[0])]
    failures += [f"instance {name} of the netlist is not in the instance table" for name in cells if name not in table]
    failures += [f"instance {name} is {table[name][0]} in the instance table and {master} in the netlist"
                 for name, (master, _) in cells.items() if name in table and table[name][0] != master]
    partitions = [name for name, (master, _) in cells.items() if master in PARTITION_MASTERS]
    partition_mw = 0.0
    if partitions:
        if not args.partition_report:
            raise Fail(f"the netlist holds partitions ({', '.join(partitions)}); give --partition-report")
        partition_mw = read_figures(Path(args.partition_report))["power_mw"]
        failures += [f"partition {name} has {table[name][4]:.4f} mW of its own in the instance table"
                     for name in partitions if name in table and table[name][4] != 0.0]
    if failures:
        raise Fail(*failures)

    # CLOCK NETWORK
    network, clock_of = set(), {}
    for name, (master, pins) in cells.items():
        for pin in clock_pins(master, pins) if not name.startswith("spare_") else []:
            clock_of[(name, pin)] = end = netlist.trace_clock(pins[pin][0], network)
            if end[0] not in ("port", "gate"):
                failures.append(f"the clock of {name}/{pin} comes from {end[0]} {end[1]}, not a clock gate or a port")
    clock_ports = {end[1] for end in clock_of.values() if end[0] == "port"}
    for name in partitions:
        for net in netlist.inputs(name):
            trial = set()
            if netlist.trace_clock(net, trial) in {("port", port) for port in clock_ports}:
                network |= trial

    # UNITS AND CLASSES
    units = LEVEL_UNITS[args.level]
    placed = place(table, netlist, network, units, failures)
    if failures:
        raise Fail(*failures)
    unit_rows, class_rows, classes = defaultdict(lambda: [0, 0.0]), defaultdict(lambda: [0, 0.0]), {}
    for name, row in table.items():
        classes[name] = cell_class(name, row[0], network, clock_of)
        for rows, key in ((unit_rows, placed[name]), (class_rows, classes[name])):
            rows[key][0] += 1
            rows[key][1] += partition_mw if name in partitions else row[4]

    # SUMS
    table_mw = sum(row[4] for row in table.values())
    units_mw = sum(mw for _, mw in unit_rows.values())
    total = figures["power_mw"]
    if abs(units_mw - total) > TOLERANCE * total:
        raise Fail(f"the units add up to {units_mw:.4f} mW, report.json's power_mw is {total:.4f} mW")
    groups = sum(figures[f"{name}_power_mw"] for name in ("clock", "sequential", "combinational", "macro", "pad"))
    if abs(groups - total) > TOLERANCE * total:
        raise Fail(f"clock, sequential, combinational, macro and pad add up to {groups:.4f} mW, not power_mw")
    for kind, index in (("internal", 1), ("switching", 2), ("leakage", 3)):
        own = sum(row[index] for row in table.values())
        if abs(own - figures[f"{kind}_power_mw"]) > TOLERANCE * total:
            raise Fail(f"the instance table's {kind} power is {own:.4f} mW, report.json's {kind}_power_mw "
                       f"{figures[f'{kind}_power_mw']:.4f} mW")

    # SRAM ACTIVITY
    cycles = figures["workload_ns"] / args.period_ns
    port_rows, flags = [], []
    for name in sorted(name for name, row in table.items() if SRAM.match(row[0])):
        for port in ("A", "B") if "_2P_" in table[name][0] else ("A",):
            duty = {}
            for signal in ("MEN", "WEN", "REN", "BIST_EN"):
                if f"{name}.{port}_{signal}" not in activity:
                    raise Fail(f"the activity has no {name}.{port}_{signal}")
                duty[signal] = activity[f"{name}.{port}_{signal}"][1]
            enabled, writes, reads = (duty[signal] * cycles for signal in ("MEN", "WEN", "REN"))
            if abs(writes + reads - enabled) > 0.01 * max(enabled, 1.0):
                flags.append(f"{name} port {port}: {writes:.1f} writes and {reads:.1f} reads in {enabled:.1f} "
                             f"enabled cycles")
            for signal, text in (("MEN", "enabled"), ("WEN", "writes"), ("REN", "reads"), ("BIST_EN", "BIST_EN high")):
                port_rows.append(("sram_cycles", f"{name} {port} {text}",
                                  {"count": duty[signal] * cycles, "duty": duty[signal]}))

    # FLOPS ON FREE CLOCKS
    free = [name for name, kind in classes.items() if kind.endswith("on a free clock")]
    free_units, registers = defaultdict(lambda: [0, 0.0]), defaultdict(lambda: {"count": 0, "mw": 0.0})
    for name in free:
        free_units[placed[name]][0] += 1
        free_units[placed[name]][1] += table[name][4]
        entry = registers[fold(name)]
        entry.update(count=entry["count"] + 1, mw=entry["mw"] + table[name][4], unit=placed[name],
                     clock=clock_of[(name, "CLK")][1])
    top = sorted(registers.items(), key=lambda item: -item[1]["mw"])[:20]

    # RECORDS
    order = [unit for unit, _ in units] + [f"partition {name}" for name in partitions] + [CLOCK, PHYSICAL]
    records = [("groups", name.replace("_power_mw", "").replace("power_mw", "total"), {"mw": figures[name]})
               for name in FIGURES[:9]]
    records += [("units", unit, {"count": unit_rows[unit][0], "mw": unit_rows[unit][1]}) for unit in order
                if unit in unit_rows]
    records += [("classes", key, {"count": count, "mw": mw}) for key, (count, mw) in
                sorted(class_rows.items(), key=lambda item: -item[1][1])]
    records += [("sram_power", name, {"mw": table[name][4]}) for name in sorted(table) if SRAM.match(table[name][0])]
    records += port_rows
    records += [("free_flops", unit, {"count": count, "mw": mw}) for unit, (count, mw) in
                sorted(free_units.items(), key=lambda item: -item[1][1])]
    records += [("free_registers", name, values) for name, values in top]
    if args.tsv:
        lines = ["section\tkey\tcount\tmw\tduty"]
        lines += ["\t".join([section, key] + [shown(values.get(field), ".10g") for field in ("count", "mw", "duty")])
                  for section, key, values in records]
        Path(args.tsv).write_text("\n".join(lines) + "\n")

    # Apart from the top registers, a table also lists the rows of the earlier run that are gone.
    def tables(section, title, columns, literal=False, share=True, complete=True):
        rows = [record for record in records if record[0] == section]
        if before is not None and complete:
            rows += [(section, key, {}) for part, key in before if part == section and (part, key) not in
                     {(part, key) for part, key, _ in rows}]
        return table_lines(title, rows, columns, before, labels, total if share else None, literal)
    cells_mw = [("cells", "count", "d"), ("mW", "mw", ".4f")]

    # TEXT
    title = f"Power breakdown of {args.level}" + (f", {args.label}" if args.label else "")
    text = [title, "=" * len(title), "",
            f"Written by flow/power_breakdown.py from the power run in {run} (report.json, power/instances.tsv and "
            f"activity/activity.tcl) and the netlist {args.netlist}. The workload runs {figures['workload_ns']:.1f} "
            f"ns, {cycles:.1f} cycles of {args.period_ns:.3f} ns, for {figures['workload_energy_nj']:.1f} nJ."
            + (f" The columns {labels[0]} come from {args.before}." if before is not None else ""), ""]

    text += ["Groups", "------", "", "The groups as report.json gives them."
             + (f" Each partition counts with the {partition_mw:.4f} mW of its own run in total and macro, while "
                f"internal, switching and leakage cover the top's own cells." if partitions else ""), ""]
    text += tables("groups", "group", [("mW", "mw", ".4f")])

    text += ["Units", "-----", "",
             f"The instance table holds {len(table)} instances of {table_mw:.4f} mW"
             + (f", and {len(partitions)} partitions add {len(partitions) * partition_mw:.4f} mW" if partitions else "")
             + f". The units add up to {units_mw:.4f} mW, {shown(units_mw - total, '+.4f')} mW from report.json's "
             f"power_mw of {total:.4f} mW. {sum(1 for name in table if name not in cells)} fill and antenna cells "
             f"are in the instance table only and count as physical-only. Cells named with the hierarchy are placed "
             f"by their names, the others by the netlist's connections, by the rules at the head of "
             f"flow/power_breakdown.py.", ""]
    text += tables("units", "unit", cells_mw)

    gated = sum(count for key, (count, _) in class_rows.items() if key.endswith("behind a clock gate"))
    text += ["Cell classes", "------------", "",
             f"A flop is behind a clock gate when its clock pin traces up through buffers and inverters to a clock "
             f"gate, and on a free clock when it reaches a port ({', '.join(sorted(clock_ports))}). Of "
             f"{gated + len(free)} flops, {gated} are gated and {len(free)} are on a free clock. Hold cells are "
             f"those that the repair names hold<N> and every other delay cell, as the hold buffer check counts them.",
             ""]
    text += tables("classes", "class", cells_mw)

    text += ["SRAM macros", "-----------", ""]
    text += tables("sram_power", "macro", [("mW", "mw", ".4f")], literal=True)
    text += [f"Cycles with each pin high: the pin's duty in the activity times {cycles:.1f} workload cycles. Every "
             f"port should read or write in each enabled cycle, to 1%.", ""]
    text += tables("sram_cycles", "port", [("cycles", "count", ".1f"), ("duty", "duty", ".4f")], share=False)
    text += [f"Flagged: {flag}." for flag in flags] or ["No port is flagged."]

    text += ["", "Flops on free clocks", "--------------------", "",
             f"{len(free)} flops of {sum(mw for _, mw in free_units.values()):.4f} mW are on a free clock.", ""]
    text += tables("free_flops", "unit", [("flops", "count", "d"), ("mW", "mw", ".4f")])
    text += [f"The {len(top)} registers on free clocks that take the most, with bit and entry indexes folded.", ""]
    text += tables("free_registers", "register", [("unit", "unit", None), ("clock", "clock", None),
                                                  ("bits", "count", "d"), ("mW", "mw", ".4f")], literal=True,
                   complete=False)
    Path(args.out).write_text("\n".join(text))

    for flag in flags:
        print(f"power_breakdown {args.level}: flagged {flag}")
    print(f"PASS power_breakdown {args.level}: {len(table)} instances in {len(unit_rows)} units, {units_mw:.4f} mW "
          f"against power_mw {total:.4f} mW, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
