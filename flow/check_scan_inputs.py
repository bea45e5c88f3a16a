#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+"
                           r"|[()\[\]{}.,;:=#]|\S")
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;')
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


class ParseError(Exception):
    pass


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ParseError(f"unknown character in {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if peek() != ")":
                raise ParseError(f"unbalanced parenthesis in {text!r}")
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is not None and SIMPLE.match(token):
            return ("var", token)
        raise ParseError(f"unexpected {token!r} in {text!r}")

    node = either()
    if position != len(tokens):
        raise ParseError(f"trailing {tokens[position]!r} in {text!r}")
    return node


def variables(node):
    kind, body = node
    if kind == "var":
        return {body}
    if kind == "const":
        return set()
    if kind == "not":
        return variables(body)
    return set().union(*(variables(term) for term in body))


def evaluate(node, values):
    kind, body = node
    if kind == "var":
        return values[body]
    if kind == "const":
        return body
    if kind == "not":
        return 1 - evaluate(body, values)
    results = [evaluate(term, values) for term in body]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


# LIBERTY CELLS
def read_liberty(path):
    cells = {}
    stack = []
    for match in LIBERTY_TOKEN.finditer(Path(path).read_text()):
        group, arguments, close, attribute, value = match.groups()
        if group:
            stack.append((group, arguments.strip().strip('"')))
            kinds = [kind for kind, _ in stack]
            if kinds == ["library", "cell"]:
                cells[stack[1][1]] = {"pins": {}, "state": [], "supplies": set()}
            elif kinds == ["library", "cell", "pin"]:
                cells[stack[1][1]]["pins"][stack[2][1]] = {}
            elif kinds == ["library", "cell", "pg_pin"]:
                cells[stack[1][1]]["supplies"].add(stack[2][1])
            elif kinds[:2] == ["library", "cell"] and len(kinds) == 3 and group in ("ff", "latch", "statetable"):
                cells[stack[1][1]]["state"].append({"kind": group})
        elif close:
            if not stack:
                raise ParseError(f"{path}: unbalanced brace at offset {match.start()}")
            stack.pop()
        elif len(stack) == 3 and stack[0][0] == "library" and stack[1][0] == "cell":
            cell = cells[stack[1][1]]
            value = value.strip().strip('"')
            if stack[2][0] == "pin":
                cell["pins"][stack[2][1]][attribute] = value
            elif stack[2][0] in ("ff", "latch", "statetable") and cell["state"]:
                cell["state"][-1][attribute] = value
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise ParseError(f"{path}: no cells")
    return cells


def pass_polarity(cell):
    """Inversion (0 or 1) of a cell that passes its one input to its one output, else None."""
    if cell["state"]:
        return None
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "function" not in cell["pins"][outputs[0]]:
        return None
    if "three_state" in cell["pins"][outputs[0]]:
        return None
    try:
        function = parse_function(cell["pins"][outputs[0]]["function"])
    except ParseError:
        return None
    if variables(function) != {inputs[0]}:
        return None
    table = tuple(evaluate(function, {inputs[0]: value}) for value in (0, 1))
    return {(0, 1): 0, (1, 0): 1}.get(table)


def is_sink(cell):
    """A cell with inputs only, such as an antenna diode, passes no value on."""
    directions = {pin.get("direction") for pin in cell["pins"].values()}
    return not cell["state"] and directions == {"input"}


# GATE-LEVEL NETLIST
def net_key(name, bit=None):
    if name.startswith("\\"):
        name = name[1:]
        if not SIMPLE.match(name):
            name = "\\" + name
    return name if bit is None else f"{name}[{bit}]"


class Netlist:
    def __init__(self, path, liberty, blocks):
        self.path = path
        self.liberty = liberty
        self.blocks = blocks
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}
        self.assigned = {}
        self.unknown = set()
        self.ended = False
        self.read()

    def statements(self):
        text = []
        comment = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if comment or "/*" in line:
                    kept = ""
                    while line:
                        if comment:
                            end = line.find("*/")
                            if end < 0:
                                line = ""
                            else:
                                line, comment = line[end + 2:], False
                        else:
                            start = line.find("/*")
                            if start < 0:
                                kept, line = kept + line, ""
                            else:
                                kept, line, comment = kept + line[:start], line[start + 2:], True
                    line = kept
                if "//" in line:
                    line = re.sub(r"(^|\s)//.*$", "", line)
                text.append(line)
                if ";" in line or line.strip() == "endmodule":
                    statement = "".join(text)
                    text = []
                    for part in statement.split(";"):
                        if part.strip():
                            yield number, VERILOG_TOKEN.findall(part)
        if "".join(text).strip():
            raise ParseError(f"{self.path}: unterminated statement at the end")

    def read(self):
        for number, tokens in self.statements():
            try:
                self.statement(tokens)
            except (ParseError, IndexError, ValueError) as error:
                raise ParseError(f"{self.path}:{number}: {error or 'cannot parse'}: {' '.join(tokens)[:120]}")
        if self.module is None:
            raise ParseError(f"{self.path}: no module")
        if not self.ended:
            raise ParseError(f"{self.path}: no endmodule")

    def statement(self, tokens):
        head = tokens[0]
        if head == "endmodule":
            self.ended = True
            tokens = tokens[1:]
            if not tokens:
                return
            head = tokens[0]
        if head == "module":
            if self.module is not None:
                raise ParseError("second module in a flat netlist")
            self.module = net_key(tokens[1])
        elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.declare(head, tokens[1:])
        elif head == "assign":
            equal = tokens.index("=")
            left, right = self.bits(tokens[1:equal]), self.bits(tokens[equal + 1:])
            if len(left) != len(right):
                raise ParseError("assign of unequal widths")
            for target, source in zip(left, right):
                if target in self.assigned:
                    raise ParseError(f"{target} assigned twice")
                self.assigned[target] = source
                self.loads.setdefault(source, []).append(("assign", target, 0))
        elif SIMPLE.match(head) or head.startswith("\\"):
            self.instance(tokens)
        else:
            raise ParseError("unknown statement")

    def declare(self, kind, tokens):
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            if close != 4 or tokens[2] != ":":
                raise ParseError("unsupported range")
            width = (int(tokens[1]), int(tokens[3]))
            tokens = tokens[5:]
        for name in tokens:
            if name == ",":
                continue
            key = net_key(name)
            if width:
                self.ranges[key] = width
            if kind in ("input", "output", "inout"):
                self.ports[key] = kind

    def expand(self, key):
        if key not in self.ranges:
            return [key]
        high, low = self.ranges[key]
        step = -1 if high >= low else 1
        return [net_key(key, bit) for bit in range(high, low + step, step)]

    def bits(self, tokens):
        """Nets of an expression, most significant bit first; constants as 1'b0 and 1'b1."""
        result = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
            elif "'" in token:
                size, value = token.split("'")
                base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                if base != "b" or (size and int(size) != len(digits)):
                    raise ParseError(f"unsupported constant {token}")
                result += [f"1'b{digit}" for digit in digits]
                position += 1
            elif token.isdigit() and position + 1 < len(tokens) and tokens[position + 1] == "{":
                raise ParseError("replication")
            elif SIMPLE.match(token) or token.startswith("\\"):
                key = net_key(token)
                if position + 1 < len(tokens) and tokens[position + 1] == "[":
                    if tokens[position + 3] == "]":
                        result.append(net_key(token, int(tokens[position + 2])))
                        position += 4
                    elif tokens[position + 3] == ":" and tokens[position + 5] == "]":
                        high, low = int(tokens[position + 2]), int(tokens[position + 4])
                        step = -1 if high >= low else 1
                        result += [net_key(token, bit) for bit in range(high, low + step, step)]
                        position += 6
                    else:
                        raise ParseError("unsupported select")
                else:
                    result += self.expand(key)
                    position += 1
            else:
                raise ParseError(f"unexpected {token!r}")
        return result

    def instance(self, tokens):
        cell, name = tokens[0], net_key(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            raise ParseError("instance without a pin list")
        body = tokens[3:-1]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise ParseError("positional or malformed pin connection")
            pin = body[position + 1]
            depth, end = 0, position + 2
            while True:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = self.bits(body[position + 3:end])
            position = end + 1
        index = len(self.instances)
        self.instances.append((cell, name, pins))
        for pin, nets in pins.items():
            direction = self.direction(cell, pin)
            for bit, net in enumerate(reversed(nets)):
                if net.startswith("1'b") or direction == "supply":
                    continue
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((index, pin, bit))

    def direction(self, cell, pin):
        if cell in self.liberty:
            pins = self.liberty[cell]["pins"]
            if pin in self.liberty[cell]["supplies"]:
                return "supply"
            if pin not in pins:
                raise ParseError(f"{cell} has no pin {pin}")
            return pins[pin].get("direction")
        if cell in self.blocks:
            if pin not in self.blocks[cell].ports:
                raise ParseError(f"{cell} has no port {pin}")
            return self.blocks[cell].ports[pin]
        self.unknown.add(cell)
        return None

    def pin_name(self, index, pin, bit):
        cell, name, pins = self.instances[index]
        if cell in self.blocks and pin in self.blocks[cell].ranges:
            high, low = self.blocks[cell].ranges[pin]
            return f"{name}/{pin}[{low + bit if high >= low else low - bit}]"
        if len(pins[pin]) > 1:
            return f"{name}/{pin}[{bit}]"
        return f"{name}/{pin}"


# TRACES
class Tracer:
    def __init__(self, netlist, polarity, sinks, scan_cells):
        self.netlist = netlist
        self.polarity = polarity
        self.sinks = sinks
        self.scan_cells = scan_cells
        self.sources = {}

    def forward(self, start):
        """Every load reached from a net through cells that pass the value: (kind, pin name, cell, inversions)."""
        netlist = self.netlist
        reached = []
        cells = 0
        seen = set()
        stack = [(start, 0)]
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net != start and netlist.ports.get(net) == "input":
                reached.append(("driver", f"port {net}", "port", inversions))
            if len(netlist.drivers.get(net, [])) + (net in netlist.assigned) > (net != start):
                names = [netlist.pin_name(*driver) for driver in netlist.drivers.get(net, [])]
                reached.append(("driver", f"net {net} with drivers {' '.join(names)}", "short", inversions))
            if netlist.ports.get(net) in ("output", "inout"):
                reached.append(("port", f"port {net}", "port", inversions))
            for load in netlist.loads.get(net, []):
                if load[0] == "assign":
                    stack.append((load[1], inversions))
                    continue
                index, pin, bit = load
                cell, name, pins = netlist.instances[index]
                inverts = self.polarity.get(cell)
                if inverts is not None:
                    outputs = [other for other in pins if other != pin]
                    if len(outputs) != 1 or len(pins[outputs[0]]) != 1:
                        reached.append(("open", netlist.pin_name(*load), cell, inversions))
                        continue
                    cells += 1
                    stack.append((pins[outputs[0]][0], inversions + inverts))
                elif cell in self.sinks:
                    reached.append(("sink", netlist.pin_name(*load), cell, inversions))
                elif cell in self.scan_cells and pin == "SCD":
                    reached.append(("scd", netlist.pin_name(*load), cell, inversions))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    reached.append(("unproven", netlist.pin_name(*load), cell + ", function not proven", inversions))
                elif cell in netlist.blocks and pin == "scan_in":
                    reached.append(("block", netlist.pin_name(*load), cell, inversions))
                else:
                    reached.append(("other", netlist.pin_name(*load), cell, inversions))
        return reached, cells

    def source(self, net, port):
        """Back from a net through buffers and inverters: (True or the reason it stops, inversions, cells)."""
        netlist = self.netlist
        path = []
        inversions = 0
        while True:
            if net in self.sources:
                found, more, cells = self.sources[net]
                result = (found, inversions + more, len(path) + cells)
                break
            if net == port and netlist.ports.get(net) == "input":
                result = (True, inversions, len(path))
                self.sources[net] = (True, 0, 0)
                break
            drivers = netlist.drivers.get(net, [])
            if net in netlist.assigned:
                drivers = drivers + [("assign", netlist.assigned[net], 0)]
            if netlist.ports.get(net) == "input":
                drivers = drivers + [("port", net, 0)]
            if len(drivers) != 1:
                unknown = [netlist.pin_name(*load) for load in netlist.loads.get(net, [])
                           if load[0] != "assign" and netlist.instances[load[0]][0] in netlist.unknown]
                found = f"net {net} has {len(drivers)} drivers" if drivers else f"net {net} has no driver"
                if unknown and not drivers:
                    found += f" besides pins of cells without a library view ({' '.join(unknown[:3])})"
                result = (found, inversions, len(path))
                break
            kind, pin, _ = drivers[0]
            if kind == "assign":
                path.append((net, 0))
                net = pin
                continue
            if kind == "port":
                result = (f"driven by port {net}", inversions, len(path))
                break
            cell, name, pins = netlist.instances[kind]
            inverts = self.polarity.get(cell)
            if inverts is None:
                result = (f"driven by {name}/{pin} ({cell})", inversions, len(path))
                break
            inputs = [other for other in pins if other != pin]
            if len(inputs) != 1 or len(pins[inputs[0]]) != 1 or pins[inputs[0]][0].startswith("1'b"):
                value = pins[inputs[0]][0] if len(inputs) == 1 and pins[inputs[0]] else "nothing"
                result = (f"driven by {name} ({cell}) from {value}", inversions, len(path))
                break
            path.append((net, inverts))
            inversions += inverts
            net = pins[inputs[0]][0]
            if len(path) > 10000:
                result = (f"loop through {name}", inversions, len(path))
                break
        found, total, cells = result
        remaining = total
        for step, (visited, inverts) in enumerate(path):
            self.sources[visited] = (found, remaining, cells - step)
            remaining -= inverts
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    args = parser.parse_args()

    failures = 0

    def result(passed, what, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {what}: {text}")

    def finish():
        if failures:
            print(f"SCAN INPUTS FAILED ({failures} items)")
            return 1
        print("Conclusion: with scan_en held at 0, no scan input reaches a register's next state in either level.")
        print("SCAN INPUTS PASS")
        return 0

    # LIBRARY
    try:
        liberty = read_liberty(args.liberty)
    except (OSError, ParseError) as error:
        result(False, "liberty", str(error))
        return finish()
    polarity = {name: inverts for name, cell in liberty.items()
                if (inverts := pass_polarity(cell)) is not None}
    sinks = {name for name, cell in liberty.items() if is_sink(cell)}

    # NETLISTS
    try:
        partition = Netlist(args.partition, liberty, {})
        top = Netlist(args.top, liberty, {partition.module: partition})
    except (OSError, ParseError) as error:
        result(False, "netlist", str(error))
        return finish()
    for netlist, level in ((partition, "partition"), (top, "top")):
        missing = [port for port in ("scan_in", "scan_en") if port not in netlist.ports]
        if missing:
            result(False, f"{level} ports", f"{netlist.module} has no {' '.join(missing)}")
            return finish()

    # SCAN FLOP FUNCTION
    used = {cell for netlist in (partition, top) for cell, _, _ in netlist.instances if SCAN_FLOP.match(cell)}
    if not used:
        result(False, "liberty", "neither netlist holds a scan flop")
    scan_cells = set()
    for cell in sorted(used):
        what = f"liberty {cell}"
        state = liberty.get(cell, {}).get("state", [])
        if cell not in liberty:
            result(False, what, "not in the library")
            continue
        if len(state) != 1 or state[0]["kind"] != "ff" or "next_state" not in state[0]:
            result(False, what, "no single ff group with a next_state")
            continue
        group = state[0]
        try:
            next_state = parse_function(group["next_state"])
            controls = [parse_function(group[name]) for name in ("clocked_on", "clear", "preset") if name in group]
        except ParseError as error:
            result(False, what, f"cannot parse: {error}")
            continue
        names = sorted(variables(next_state))
        if not {"SCE", "SCD", "D"} <= set(names):
            result(False, what, f"next_state \"{group['next_state']}\" does not read SCE, SCD and D")
            continue
        if any(variables(control) & {"SCE", "SCD"} for control in controls):
            result(False, what, "clock, clear or preset reads SCE or SCD")
            continue
        wrong = []
        for values in itertools.product((0, 1), repeat=len(names)):
            values = dict(zip(names, values))
            chosen = values["SCD"] if values["SCE"] else values["D"]
            if evaluate(next_state, values) != chosen:
                wrong.append(" ".join(f"{name}={value}" for name, value in values.items()))
        if wrong:
            result(False, what, f"next_state \"{group['next_state']}\" is not D when SCE=0 and SCD when SCE=1 "
                                f"(wrong at {wrong[0]})")
            continue
        scan_cells.add(cell)
        result(True, what, f"next_state \"{group['next_state']}\" is D when SCE=0 and SCD only when SCE=1")

    for netlist, level in ((partition, "partition"), (top, "top")):
        if netlist.unknown:
            print(f"NOTE {level}: cells without a library view: {' '.join(sorted(netlist.unknown))}")

    def check_inputs(tracer, netlist, level, allowed):
        flops_by_port = {}
        for port in reversed(netlist.expand("scan_in")):
            what = f"{level} {port}"
            reached, cells = tracer.forward(port)
            ends = [load for load in reached if load[0] in allowed]
            diodes = [load for load in reached if load[0] == "sink"]
            bad = [load for load in reached if load[0] not in allowed and load[0] != "sink"]
            for kind, name, cell, _ in bad:
                result(False, what, f"reaches {name} ({cell})")
            if not ends and not bad:
                result(False, what, "reaches no scan input pin")
            elif not bad:
                names = " ".join(name for _, name, _, _ in ends[:4]) + (" ..." if len(ends) > 4 else "")
                extra = f" and {len(diodes)} antenna diodes" if diodes else ""
                result(True, what, f"reaches {names} only, through {cells} buffering cells{extra}")
            for kind, name, _, _ in reached:
                if kind == "scd":
                    flops_by_port.setdefault(port, []).append(name.rsplit("/", 1)[0])
        return flops_by_port

    def check_enables(tracer, netlist, level, flops_by_port):
        instances = {name: pins for _, name, pins in netlist.instances}
        for port in reversed(netlist.expand("scan_in")):
            flops = flops_by_port.get(port, [])
            if not flops:
                continue
            what = f"{level} SCE {port}"
            good = 0
            for flop in flops:
                nets = instances[flop].get("SCE", [])
                if len(nets) != 1 or nets[0].startswith("1'b"):
                    result(False, what, f"{flop}/SCE connected to {' '.join(nets) or 'nothing'}")
                    continue
                found, inversions, _ = tracer.source(nets[0], "scan_en")
                if found is not True:
                    result(False, what, f"{flop}/SCE {found}")
                elif inversions % 2:
                    result(False, what, f"{flop}/SCE from scan_en through {inversions} inversions")
                else:
                    good += 1
            if good == len(flops):
                result(True, what, f"{len(flops)} scan flops, SCE from scan_en through even inversions")

    # TOP LEVEL
    tracer = Tracer(top, polarity, sinks, scan_cells)
    flops_by_port = check_inputs(tracer, top, "top", ("scd", "block"))

    blocks = [(index, name) for index, (cell, name, _) in enumerate(top.instances) if cell == partition.module]
    if not blocks:
        result(False, "top partitions", f"no instance of {partition.module}")
    for index, name in blocks:
        what = f"top {name}/scan_en"
        nets = top.instances[index][2].get("scan_en", [])
        if len(nets) != 1 or nets[0].startswith("1'b"):
            result(False, what, f"connected to {' '.join(nets) or 'nothing'}")
            continue
        found, inversions, cells = tracer.source(nets[0], "scan_en")
        if found is not True:
            result(False, what, found)
        elif inversions % 2:
            result(False, what, f"from scan_en through {inversions} inversions")
        else:
            result(True, what, f"from scan_en through {cells} cells, {inversions} inversions")
    check_enables(tracer, top, "top", flops_by_port)

    # PARTITION
    tracer = Tracer(partition, polarity, sinks, scan_cells)
    flops_by_port = check_inputs(tracer, partition, "partition", ("scd",))
    check_enables(tracer, partition, "partition", flops_by_port)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
