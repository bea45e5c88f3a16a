#!/usr/bin/env python3
import argparse
import shutil
from pathlib import Path

# A copy of a run's path reports with one corner gone, one line cut short and one report empty. The triage must
# fail on each of the three.
MISSING = ("shift", "fast_1p32V_m40C")
GARBLED = ("func", "slow_1p08V_125C", "setup.rpt")
EMPTY = ("bist", "typ_1p20V_25C", "hold.rpt")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = Path(args.run)
    out = Path(args.out)

    # COPY
    shutil.rmtree(out, ignore_errors=True)
    (out / "timing").mkdir(parents=True)
    shutil.copy(run / "report.json", out / "report.json")
    for report in sorted(run.glob("timing/*/*/*.rpt")):
        if report.name in ("setup.rpt", "hold.rpt"):
            target = out / report.relative_to(run)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(report, target)

    # FAULTS
    shutil.rmtree(out / "timing" / MISSING[0] / MISSING[1])
    print(f"removed {'/'.join(MISSING)}")

    garbled = out / "timing" / Path(*GARBLED)
    lines = garbled.read_text().splitlines(keepends=True)
    number = next(index for index, line in enumerate(lines) if index > 10 and "(sg13g2_" in line)
    lines[number] = lines[number][: lines[number].index("(sg13g2_") + 6] + "\n"
    garbled.write_text("".join(lines))
    print(f"cut {garbled} line {number + 1} short")

    empty = out / "timing" / Path(*EMPTY)
    empty.write_text("No paths found.\n")
    print(f"emptied {empty}")


if __name__ == "__main__":
    main()
