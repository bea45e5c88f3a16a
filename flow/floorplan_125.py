#!/usr/bin/env python3
# The 125 MHz grade's floorplan: release 1.1's outline, macro places and pins, from flow/floorplan.py. The top
# region keeps release 1.1's width (1,080.48 um) instead of the width that the grade's own netlist would size,
# so that the grade drops into the same gap; a utilization of 1 keeps the netlist's term below that width.
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan  # noqa: E402

RELEASE_TOP_REGION_UM = 1080.48

# The banks stand at the core's east edge instead of centred in the top region, which widens the
# channel west of them from 128 to 276 um: the lanes' wires and the queue's output to the stream stage pass there
# between the band that holds the datapath and the south channel, and overflowed at 128 um.
_place = floorplan.Plan.place


def place_banks_east(self, name, master, x, y, orientation, halo=floorplan.HALO):
    if master == floorplan.BANK_MASTER:
        # A site's margin inside the core, since placing the macro aligns its pins to the tracks and may move it
        # by a fraction of a track.
        x = floorplan.snap(self.core[2] - BANK_WIDTH_UM - 1.0, floorplan.SITE_W)
    _place(self, name, master, x, y, orientation, halo)


if __name__ == "__main__":
    floorplan.TOP_REGION_MIN = RELEASE_TOP_REGION_UM
    lefs = [sys.argv[i + 1] for i, word in enumerate(sys.argv) if word == "--lef"]
    BANK_WIDTH_UM = floorplan.read_lefs(lefs)[floorplan.BANK_MASTER]["width"] if "top" in sys.argv else 0.0
    floorplan.Plan.place = place_banks_east
    if "top" in sys.argv[sys.argv.index("--level") + 1:][:1]:
        sys.argv += ["--utilization", "1.0"]
    floorplan.main()
