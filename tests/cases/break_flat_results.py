#!/usr/bin/env python3
import argparse

GROUPS = ["u_channel0", "u_channel1", "u_channel2", "u_channel3", "top"]


def line(mode, corner, setup=0.5, hold=0.1, unconstrained=(), late_top=0.0):
    means = {group: 4.80 for group in GROUPS}
    means["top"] += late_top
    fields = [f"mode={mode}", f"corner={corner}", f"setup_wns={setup:.4f}", f"setup_tns={min(setup, 0):.4f}",
              f"hold_wns={hold:.4f}", f"hold_tns={min(hold, 0):.4f}", f"unconstrained={len(unconstrained)}",
              f"unconstrained_pins={','.join(unconstrained)}", "bounded=0", "unannotated=0", "unannotated_pins=",
              "dangling=0"]
    for group in GROUPS:
        mean = means[group]
        fields.append(f"registers:clk:{group}={mean - 0.3:.4f}/{mean:.4f}/{mean + 0.3:.4f}/3000")
    fields.append(f"clk_spread={max(means.values()) - min(means.values()):.4f}")
    return " ".join(fields)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    # BROKEN RUNS
    faults = {
        ("func", "slow_1p08V_125C"): {"setup": -0.12},
        ("shift", "fast_1p32V_m40C"): {"hold": -0.03},
        ("capture", "slow_1p08V_125C"): {"unconstrained": ["u_channel2/u_broken_reg/D"]},
        ("func", "fast_1p32V_m40C"): {"late_top": 0.45},
    }
    missing = ("bist", "fast_1p32V_m40C")

    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) != missing:
                print(line(mode, corner, **faults.get((mode, corner), {})))
    print("setup_wns 0.5 without its mode and corner")


if __name__ == "__main__":
    main()
