#!/usr/bin/env python3
# Broken copies of the files named in a digest list: the top's DEF with one byte changed, the partition's GDS with
# another date in its library header, the top's chain list missing, the rest copied as they are.
import argparse
import shutil
import struct
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--digests", required=True)
parser.add_argument("--root", default=".")
parser.add_argument("--out", required=True)
args = parser.parse_args()

names = [line.split()[0] for line in Path(args.digests).read_text().splitlines() if line and not line.startswith("#")]
for name in names:
    target = Path(args.out) / name
    target.parent.mkdir(parents=True, exist_ok=True)
    if name.endswith("swingle_fre/scan_chains.txt"):
        continue
    shutil.copyfile(Path(args.root) / name, target)
    if name.endswith("swingle_fre/final.def"):
        data = bytearray(target.read_bytes())
        data[data.index(b"DIEAREA") + 12] ^= 0x01
        target.write_bytes(bytes(data))
    if name.endswith("fre_channel/final.gds"):
        data = bytearray(target.read_bytes())
        offset = 0
        while offset < len(data):
            length, kind = struct.unpack(">HH", data[offset:offset + 4])
            if kind == 0x0102:
                data[offset + 4:offset + 6] = struct.pack(">H", 2026)
                break
            offset += length
        target.write_bytes(bytes(data))
