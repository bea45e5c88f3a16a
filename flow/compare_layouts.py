#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys
from pathlib import Path

# A stream's library and structure headers hold the dates it was written on; the dateless digest zeroes them.
GDS_DATED_RECORDS = {0x0102, 0x0502}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_dateless_digest(path):
    data = Path(path).read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: stream ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in GDS_DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def digests(root, names):
    rows = []
    for name in names:
        path = Path(root) / name
        if not path.is_file():
            raise FileNotFoundError(f"missing {path}")
        rows.append((name, file_digest(path), gds_dateless_digest(path) if name.endswith(".gds") else "-"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--write", help="write the reference digests of the named files to this file")
    parser.add_argument("--check", help="compare the files named in this reference")
    parser.add_argument("--header", default="", help="comment lines for a written reference")
    parser.add_argument("files", nargs="*")
    args = parser.parse_args()

    if args.write:
        rows = digests(args.root, args.files)
        lines = [f"# {line}" for line in args.header.splitlines()]
        lines += [f"{name} {whole} {dateless}" for name, whole, dateless in rows]
        Path(args.write).write_text("\n".join(lines) + "\n")
        print(f"wrote {len(rows)} digests to {args.write}")
        return 0

    if not args.check:
        parser.error("give --write or --check")
    reference = []
    for number, line in enumerate(Path(args.check).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or len(words[1]) != 64:
            print(f"FAIL {args.check}:{number}: unreadable line: {line}")
            return 1
        reference.append(words)
    if not reference:
        print(f"FAIL {args.check}: no digests")
        return 1

    failed = 0
    for name, whole, dateless in reference:
        path = Path(args.root) / name
        if not path.is_file():
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        if file_digest(path) == whole:
            print(f"same {name}")
            continue
        failed += 1
        if dateless != "-" and gds_dateless_digest(path) == dateless:
            print(f"FAIL {name}: differs in its dates only")
        else:
            print(f"FAIL {name}: differs")
    print(f"layout compare: {len(reference) - failed} same, {failed} differ or missing, of {len(reference)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
