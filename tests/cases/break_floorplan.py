#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A copy of a placed partition with two faults the floorplan check must catch: list SRAM A turned by 90
# degrees, and fail_valid moved from the north edge to the south edge.
text = Path(sys.argv[1]).read_text()
text, turned = re.subn(r"(- \S+ RM_IHPSG13_1P_256x48_c2_bm_bist \+ FIXED \( -?\d+ -?\d+ \)) N ;", r"\1 W ;", text, count=1)
text, moved = re.subn(r"(- fail_valid \+ NET.*?\+ FIXED \( -?\d+ )-?\d+( \))", r"\g<1>600\2", text, count=1, flags=re.S)
if not turned or not moved:
    sys.exit("break_floorplan: the placed design has no list SRAM in R0 or no fail_valid pin")
Path(sys.argv[2]).write_text(text)
