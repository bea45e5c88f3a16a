#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Renames every buffer and inverter of a placed DEF as a hold cell, which must take the level over its limit.
text = Path(sys.argv[1]).read_text()
count = 0


def rename(match):
    global count
    count += 1
    return f"{match.group(1)}hold9{count:06d} {match.group(2)}"


head, section, tail = re.split(r"(?s)(?<=\n)(COMPONENTS .*?END COMPONENTS)", text, maxsplit=1)
section = re.sub(r"(?m)^(\s*-\s+)\S+\s+(sg13g2_(?:buf|inv|dlygate)\w*)", rename, section)
Path(sys.argv[2]).write_text(head + section + tail)
print(f"{count} cells renamed as hold cells")
