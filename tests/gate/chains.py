#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    """Chains of one hand-off file by number, each with its flops and lockup latches in shift order."""
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 6:
                chains[int(words[1])] = {"declared": int(words[4]), "declared_lockups": int(words[5]),
                                         "flops": [], "lockups": 0, "items": [], "ended": False}
            elif words[0] == "begin" and len(words) == 2:
                current = chains.get(int(words[1]))
                if current is None:
                    sys.exit(f"{path}:{number}: chain {words[1]} has no header line")
            elif words[0] == "end" and len(words) == 2 and current is not None:
                current["ended"] = True
                current = None
            elif words[0] == "flop" and len(words) == 3 and current is not None:
                current["flops"].append(words[1].replace("\\", ""))
                current["items"].append(("flop", words[1].replace("\\", "")))
            elif words[0] == "lockup" and len(words) == 3 and current is not None:
                current["lockups"] += 1
                current["items"].append(("lockup", words[1]))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")

    if not chains:
        sys.exit(f"{path}: no chains")
    for index, chain in sorted(chains.items()):
        if not chain["ended"]:
            sys.exit(f"{path}: chain {index} has no end line")
        if len(chain["flops"]) != chain["declared"] or chain["lockups"] != chain["declared_lockups"]:
            sys.exit(f"{path}: chain {index} lists {len(chain['flops'])} flops and {chain['lockups']} "
                     f"lockups, its header {chain['declared']} and {chain['declared_lockups']}")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"{path}: chains are not numbered from 0")
    return chains


def reference(path, name):
    """Hierarchical reference to the Q pin of a flop in the netlist, with an escaped name where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{path}.{name}.Q"
    return f"{path}.\\{name} .Q"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="hand-off file of the level")
    parser.add_argument("--partition-chains", help="hand-off file of the partition, for the top")
    parser.add_argument("--partition-instance", default="u_channel{n}",
                        help="instance name of partition n at the top")
    parser.add_argument("--plusargs", required=True, help="option file with the chain lengths")
    parser.add_argument("--order", required=True, help="SystemVerilog include with the order checks")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)

    # Chain 3n + k of the top runs through partition n's chain k and then the top's own share.
    paths = {}
    if arguments.partition_chains:
        inner = read_chains(arguments.partition_chains)
        if len(chains) % len(inner):
            sys.exit(f"{len(chains)} top chains do not divide into partitions of {len(inner)}")
        for index in chains:
            instance = arguments.partition_instance.format(n=index // len(inner))
            paths[index] = [("dut." + instance, name) for name in inner[index % len(inner)]["flops"]]
    for index, chain in chains.items():
        paths.setdefault(index, [])
        paths[index] += [("dut", name) for name in chain["flops"]]

    lengths = [len(paths[index]) for index in sorted(paths)]
    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={len(lengths)}\n")
        for index, length in enumerate(lengths):
            handle.write(f"+length{index}={length}\n")

    with open(arguments.order, "w") as handle:
        handle.write("task automatic check_order(input int t);\n")
        for index in sorted(paths):
            for position, (path, name) in enumerate(paths[index], 1):
                handle.write(f"  order_flop({index}, {position}, t, {reference(path, name)});\n")
        handle.write("endtask\n")

    print(f"{arguments.chains}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
