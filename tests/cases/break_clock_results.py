#!/usr/bin/env python3
import argparse
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
TYPICAL = "typ_1p20V_25C"


def shift_field(words, key, early, late):
    for index, word in enumerate(words):
        name, _, value = word.partition("=")
        if name == key:
            earliest, mean, latest, count = value.split("/")
            words[index] = (f"{key}={float(earliest) + early:.4f}/{float(mean) + (early + late) / 2:.4f}/"
                            f"{float(latest) + late:.4f}/{count}")
            return
    raise SystemExit(f"no {key} to break")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    args = parser.parse_args()

    with open(args.results) as reader:
        lines = [line for line in reader.read().splitlines() if line.strip()]

    # BROKEN RUNS
    # The late partition is moved in func alone, so the other modes' lines no longer match the judged one. The
    # top's spread grows by 0.5 ns, more than its whole limit at the fast corner, in every mode there, so that
    # shift still matches func.
    broken = set()
    output = []
    for line in lines:
        words = line.split()
        fields = dict(word.partition("=")[::2] for word in words)
        run = (fields.get("mode"), fields.get("corner"))
        if run == ("func", TYPICAL):
            broken.add("removed")
            continue
        if run == ("func", SLOW):
            shift_field(words, "registers:clk:u_channel2", 0.5, 0.5)
            broken.add("late")
        if run[1] == FAST:
            shift_field(words, "registers:clk:top", -0.25, 0.25)
            broken.add("spread")
        if run == ("capture", FAST):
            for index, word in enumerate(words):
                if word.startswith("registers:ring_clk:u_channel1=") and "/" in word:
                    words[index] = word.replace("/", "/x", 1)
                    broken.add("garbled")
        output.append(" ".join(words))

    missing = {"removed", "late", "spread", "garbled"} - broken
    if missing:
        raise SystemExit(f"{args.results} has no line for: {', '.join(sorted(missing))}")
    print("\n".join(output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
