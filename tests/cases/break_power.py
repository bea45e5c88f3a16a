#!/usr/bin/env python3
import argparse
import json
import shutil
from pathlib import Path

# Copies of a power run, each with one fault: report.json without macro_power_mw, an instance table with a flop
# that is in no netlist, an activity file without the first SRAM's A_MEN and an instance table with a line cut
# short. The power breakdown must fail on each of the four.
FILES = ["report.json", "power/instances.tsv", "activity/activity.tcl"]
CUT_LINE = 1000


def copy_run(run, target):
    shutil.rmtree(target, ignore_errors=True)
    for name in FILES:
        (target / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(run / name, target / name)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off folder of a passing power run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = Path(args.signoff)
    out = Path(args.out)
    rows = (run / "power/instances.tsv").read_text().splitlines(keepends=True)

    # FAULTS
    report = copy_run(run, out / "no_macro_figure") / "report.json"
    data = json.loads(report.read_text())
    del data["figures"]["macro_power_mw"]
    report.write_text(json.dumps(data, indent=1))
    print(f"removed macro_power_mw from {report}")

    table = copy_run(run, out / "extra_instance") / "power/instances.tsv"
    flop = next(row for row in rows[1:] if row.startswith("u_") and row.split("\t")[1].startswith("sg13g2_sdf"))
    extra = flop.split("\t")[0] + "_copy"
    table.write_text("".join(rows) + "\t".join([extra] + flop.split("\t")[1:]))
    print(f"added {extra} to {table}")

    activity = copy_run(run, out / "no_macro_enable") / "activity/activity.tcl"
    macro = next(row.split("\t")[0] for row in rows[1:] if row.split("\t")[1].startswith("RM_"))
    setting = f'set "::so::activity({macro}.A_MEN)" '
    lines = activity.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.replace("\\", "").startswith(setting)]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"{activity}: no single line sets {macro}.A_MEN")
    activity.write_text("".join(kept))
    print(f"removed {macro}.A_MEN from {activity}")

    table = copy_run(run, out / "cut_line") / "power/instances.tsv"
    cut = rows[:]
    cut[CUT_LINE - 1] = cut[CUT_LINE - 1][:len(cut[CUT_LINE - 1]) // 2] + "\n"
    table.write_text("".join(cut))
    print(f"cut {table} line {CUT_LINE} short")


if __name__ == "__main__":
    main()
