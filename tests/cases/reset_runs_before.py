#!/usr/bin/env python3
"""Writes a sign-off configuration that runs only the bench runs of the rst_n mend (bist_answer_reset and
capture_reset) on the RTL of the release before it: that release's configuration and design file, with the mended
release's bench, the bench's runs cut to these two and the release's own clock period kept. The runs must fail
there and pass on the mended release."""
import argparse
import json
import re
from pathlib import Path

RUNS = ("bist_answer_reset", "capture_reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration of the release before the mend")
    parser.add_argument("--bench", required=True, help="design file of the mended release, whose bench is taken")
    parser.add_argument("--out", required=True, help="folder for the design file and configuration")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.config).read_text()
    match = re.search(r'^design = "([^"]+)"$', text, re.M)
    if not match:
        raise SystemExit(f"FAIL {args.config}: no design line")
    design = json.loads(Path(match.group(1)).read_text())
    period = [arg for arg in design["bench"]["plusargs"][0].split() if arg.startswith("+period_ns=")]
    mended = json.loads(Path(args.bench).read_text())
    design["bench"]["files"] = mended["bench"]["files"]
    design["bench"]["inc"] = mended["bench"]["inc"]
    design["bench"]["plusargs"] = [" ".join([f"+test={run}", "+cases=eco/cases"] + period) for run in RUNS]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (out / "config.toml").write_text(text.replace(match.group(0), f'design = "{out / "design.json"}"'))
    print(f"{out / 'config.toml'}: {args.config} with the runs {', '.join(RUNS)}")


if __name__ == "__main__":
    main()
