#!/usr/bin/env python3
# Layers whose drawn wiring differs between two routed DEFs of one die, for the record of a metal-only change.
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": 0, "Via2": 1, "Via3": 2, "Via4": 3, "TopVia1": 4, "TopVia2": 5}
STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+")


def cut_of(via):
    # Vias that the power grid step generates are named after the metals they join (via5_6_...).
    generated = re.match(r"via(\d)_(\d)_", via)
    if generated and int(generated.group(2)) == int(generated.group(1)) + 1 <= len(METALS):
        return list(CUTS)[int(generated.group(1)) - 1]
    for cut in sorted(CUTS, key=len, reverse=True):
        if via.startswith(cut):
            return cut
    return None


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"END {name}", start)
    if start < 0 or end < 0:
        raise ValueError(f"no {name} section")
    return text[start:end]


def shapes(path):
    text = Path(path).read_text()
    found = {}
    for name in ("NETS", "SPECIALNETS"):
        counts = Counter()
        for block in section(text, name).split("\n    - ")[1:]:
            net = block.split(None, 1)[0]
            for statement in STATEMENT.split(block)[1:]:
                statement = " ".join(statement.replace(";", " ").split())
                words = statement.split()
                if not words or words[0] not in METALS:
                    continue
                layers = set()
                if len(re.findall(r"\(", statement)) > 1 or "RECT" in statement:
                    layers.add(words[0])
                for via in re.findall(r"\)\s+([A-Za-z]\w*)", statement):
                    if via in ("RECT", "MASK", "NEW"):
                        continue
                    cut = cut_of(via)
                    if cut is None:
                        raise ValueError(f"{path}: via {via} of net {net} names no known cut layer")
                    layers.update({cut, METALS[CUTS[cut]], METALS[CUTS[cut] + 1]})
                for layer in layers:
                    counts[(layer, net, statement)] += 1
        found[name] = counts
    components = section(text, "COMPONENTS")
    return found, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        before, cells_before = shapes(args.start)
        after, cells_after = shapes(args.final)
    except (OSError, ValueError) as error:
        print(f"FAIL masks: {error}")
        return 1

    layers = METALS + list(CUTS)
    lines = [f"start {args.start}", f"final {args.final}",
             f"components {'identical' if cells_before == cells_after else 'DIFFER'}"]
    for layer in sorted(layers, key=lambda name: (METALS + list(CUTS)).index(name)):
        for kind in ("NETS", "SPECIALNETS"):
            old = Counter({key: n for key, n in before[kind].items() if key[0] == layer})
            new = Counter({key: n for key, n in after[kind].items() if key[0] == layer})
            gone, added = old - new, new - old
            nets = {key[1] for key in gone + added}
            state = "changed" if nets else "held"
            lines.append(f"{layer:10s} {kind.lower():12s} {state:8s} {sum(gone.values()):6d} shapes gone "
                         f"{sum(added.values()):6d} new, {len(nets)} nets")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
