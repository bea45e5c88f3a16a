#!/usr/bin/env python3
# The 125 MHz grade's floorplan: release 1.1's outline, macro places and pins, from flow/floorplan.py. The top
# region keeps release 1.1's width (1,080.48 um) instead of the width that the grade's own netlist would size,
# so that the grade drops into the same gap; a utilization of 1 keeps the netlist's term below that width.
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

RELEASE_TOP_REGION_UM = 1080.48

if __name__ == "__main__":
    floorplan.TOP_REGION_MIN = RELEASE_TOP_REGION_UM
    if "top" in sys.argv[sys.argv.index("--level") + 1:][:1]:
        sys.argv += ["--utilization", "1.0"]
    floorplan.main()
