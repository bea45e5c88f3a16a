#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chains import read_chains  # noqa: E402


def instance_span(text, name):
    """Start and end of the connection list of an instance, found by its name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"\n\s*\w+\s+" + re.escape(name) + r"\s*\("
    else:
        pattern = r"\n\s*\w+\s+" + re.escape("\\" + name) + r"\s+\("
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        sys.exit(f"instance {name} found {len(found)} times in the netlist")
    start = found[0].end()
    end = text.index(";", start)
    return start, end


def pin_span(text, name, pin):
    """Span of the expression connected to a pin of an instance, without the parentheses."""
    start, end = instance_span(text, name)
    match = re.compile(r"\." + pin + r"\(").search(text, start, end)
    if match is None:
        sys.exit(f"{name} has no pin {pin}")
    first = match.end()
    position = first
    if text[position] == "\\":
        while not text[position].isspace():
            position += 1
    while text[position] != ")":
        position += 1
    return first, position


def connection(text, name, pin):
    first, last = pin_span(text, name, pin)
    return text[first:last].strip()


def connect(text, name, pin, expression):
    first, last = pin_span(text, name, pin)
    if expression.startswith("\\"):
        expression += " "
    return text[:first] + expression + text[last:]


def middle_run(chains, chain, count):
    """Names of count flops that follow each other in the middle of a chain, with no lockup latch between."""
    items = chains[chain]["items"]
    for start in range(len(items) // 2, len(items) - count):
        run = items[start:start + count]
        if all(kind == "flop" for kind, _ in run):
            return [name for _, name in run]
    sys.exit(f"chain {chain} has no {count} flops in a row")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap", "cut", "reset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", help="hand-off file of the netlist's own chains")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--instance", help="register whose reset is cut")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.fault == "swap":
        # A, B and C follow each other. Rewired as B, A, C, so the chain keeps its length.
        first, second, third = middle_run(read_chains(arguments.chains), arguments.chain, 3)
        into_first = connection(text, first, "SCD")
        into_second = connection(text, second, "SCD")
        into_third = connection(text, third, "SCD")
        text = connect(text, second, "SCD", into_first)
        text = connect(text, first, "SCD", into_third)
        text = connect(text, third, "SCD", into_second)
        print(f"chain {arguments.chain}: {first} and {second} swapped")
    elif arguments.fault == "cut":
        (flop,) = middle_run(read_chains(arguments.chains), arguments.chain, 1)
        text = connect(text, flop, "SCD", "")
        print(f"chain {arguments.chain}: scan input of {flop} left open")
    else:
        if not arguments.instance:
            sys.exit("--instance names no register")
        text = connect(text, arguments.instance, "RESET_B", "")
        print(f"reset of {arguments.instance} left open")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
