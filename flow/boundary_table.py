import argparse
import re
import sys

KEY = re.compile(r"^(setup|hold)_(in|out):(u_channel\d+)$")


def read(path):
    table = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = dict(item.split("=", 1) for item in line.split() if "=" in item)
            if "mode" not in fields or "corner" not in fields:
                sys.exit(f"FAIL parse {path}:{number}: no mode or corner")
            for key, value in fields.items():
                match = KEY.match(key)
                if match:
                    table[(fields["mode"], fields["corner"], *match.groups())] = float(value)
    return table


parser = argparse.ArgumentParser()
parser.add_argument("--boundary", required=True)
parser.add_argument("--flat", required=True)
arguments = parser.parse_args()
views = read(arguments.boundary)
flat = read(arguments.flat)
missing = sorted(set(views) ^ set(flat))
if missing or not views:
    sys.exit(f"FAIL keys in one result only: {missing[:4]}")

# Worst pin of each partition side, check, mode and corner, with the views' slack beside the flat one.
print(f"{'mode':8} {'corner':16} {'check':6} {'way':4} {'views':>8} {'flat':>8} {'views-flat':>10}  worst partition")
worst_gap = 0.0
for mode, corner, check, way in sorted({key[:4] for key in views}):
    keys = [key for key in views if key[:4] == (mode, corner, check, way)]
    key = min(keys, key=lambda item: flat[item])
    gap = views[key] - flat[key]
    worst_gap = max(worst_gap, abs(gap))
    print(f"{mode:8} {corner:16} {check:6} {way:4} {views[key]:8.4f} {flat[key]:8.4f} {gap:10.4f}  {key[4]}")
print(f"largest difference between views and flat timing: {worst_gap:.4f} ns")
