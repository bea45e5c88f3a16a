#!/usr/bin/env python3
import argparse
import json
import os
import shutil
from pathlib import Path

# Mirrors the sign-off and gate folders by links, then breaks four items: the partition's run keeps another
# GDS checksum, one hold report of the top is gone, the top's VSS current file holds no segment, and the BIST
# log predates the top's netlist.
parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True)
parser.add_argument("--gate", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--top-run", default="swingle_fre")  # run folder of the top, named after its configuration
parser.add_argument("--out", required=True)
args = parser.parse_args()

signoff, gate, out = Path(args.signoff), Path(args.gate), Path(args.out)
missing = Path("timing/func/fast_1p32V_m40C/hold.rpt")
currents = Path(args.top_run) / "ir" / "VSS.current.csv"


def mirror(source, target, keep=()):
    target.mkdir(parents=True, exist_ok=True)
    for entry in source.iterdir():
        relative = entry.name
        if any(str(path).startswith(relative + "/") for path in keep):
            inner = [path.relative_to(relative) for path in keep if str(path).startswith(relative + "/")]
            mirror(entry, target / relative, inner)
        elif Path(relative) not in keep:
            os.symlink(entry.resolve(), target / relative)


# PARTITION RUN WITH ANOTHER GDS
mirror(signoff, out / "signoff", keep=[Path("fre_channel/report.json"), Path(args.top_run) / missing, currents])
report_path = signoff / "fre_channel" / "report.json"
report = json.loads(report_path.read_text())
gds = "build/fre_channel/final.gds"
report["inputs"][gds] = "0" * 64
broken = out / "signoff" / "fre_channel" / "report.json"
broken.write_text(json.dumps(report, indent=1))
shutil.copystat(report_path, broken)
print(f"{broken}: {gds} recorded as {'0' * 64}")
print(f"{out / 'signoff' / args.top_run / missing}: left out")

# CURRENT FILE WITHOUT SEGMENTS
source = signoff / currents
with open(source) as handle:
    header = handle.readline()
(out / "signoff" / currents).write_text(header)
shutil.copystat(source, out / "signoff" / currents)
print(f"{out / 'signoff' / currents}: header only")

# BIST LOG OLDER THAN THE NETLIST
mirror(gate, out / "gate", keep=[Path("bist/sim.log")])
log = out / "gate" / "bist" / "sim.log"
shutil.copyfile(gate / "bist" / "sim.log", log)
before = Path(args.netlist).stat().st_mtime - 3600
os.utime(log, (before, before))
print(f"{log}: dated an hour before {args.netlist}")
