#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

VIEW_CORNERS = ("slow", "fast", "typ")
TIMING_REPORTS = ("setup.rpt", "hold.rpt")
WHOLE_RUN_CHECKS = ("slack", "parasitics", "power", "ir", "drc", "lvs")
PHYSICAL_CELL = re.compile(r"sg13g2_(antenna|fill|decap)")
MACRO_INSTANCE = re.compile(r"(?m)^\s*RM_IHPSG13_\S+\s+\S+\s+\(")

# The gate-level runs of the routed netlists: level whose hand-off holds the log, run folder, netlists read,
# the line the log must hold, and whether the run must exit 0. The last run carries an unexpected fault, so its
# bench must fail.
GATE_RUNS = (
    ("fre_channel", "scan-fre_channel", ("fre_channel",), "SCAN PASS", True),
    ("swingle_fre", "scan-swingle_fre", ("fre_channel", "swingle_fre"), "SCAN PASS", True),
    ("swingle_fre", "xcheck", ("fre_channel", "swingle_fre"), "XCHECK PASS", True),
    ("swingle_fre", "bist", ("fre_channel", "swingle_fre"), "BIST PASS", True),
    ("swingle_fre", "bist-fault", ("fre_channel", "swingle_fre"), "BIST PASS", True),
    ("swingle_fre", "bist-fault-unexpected", ("fre_channel", "swingle_fre"), "BIST FAIL", False),
)

# Dates are compared with this margin, since one tool writes its log a moment after its report.
MARGIN_S = 2.0


class Handoff:
    def __init__(self, args):
        self.args = args
        self.build = Path(args.build)
        self.signoff = Path(args.signoff)
        self.gate = Path(args.gate)
        self.variants = dict(args.variant)
        self.failures = 0
        self.items = []
        self.runs = {}
        self.expected = {}
        self.hashes = {}

    # LEVELS TAKEN FROM ANOTHER CONFIGURATION
    def config_name(self, level):
        return self.variants[level][0] if level in self.variants else level

    def folder(self, level):
        return self.variants[level][1] if level in self.variants else self.build / level

    # RESULTS
    def passed(self, what, text):
        print(f"PASS {what}: {text}")

    def fail(self, what, text):
        self.failures += 1
        print(f"FAIL {what}: {text}")

    def note(self, what, text):
        print(f"NOTE {what}: {text}")

    def sha256(self, path):
        key = os.path.realpath(path)
        if key not in self.hashes:
            digest = hashlib.sha256()
            with open(path, "rb") as source:
                for block in iter(lambda: source.read(1 << 22), b""):
                    digest.update(block)
            self.hashes[key] = digest.hexdigest()
        return self.hashes[key]

    def present(self, what, path):
        if not path.is_file():
            self.fail(what, f"{path} is missing")
            return False
        if path.stat().st_size == 0:
            self.fail(what, f"{path} is empty")
            return False
        return True

    def add(self, level, name, run, source=None, text=None, notes=()):
        self.items.append({"path": f"{level}/{name}", "source": source, "text": text, "run": run,
                           "notes": list(notes)})

    # SIGN-OFF RUN
    def signoff_run(self, level):
        name = self.config_name(level)
        folder = self.signoff / name
        report_path = folder / "report.json"
        log_path = self.signoff / f"signoff-{name}.log"
        marker = folder / ".signoff"
        what = f"signoff {level}"
        failures = self.failures
        if not (self.present(what, report_path) and self.present(what, log_path) and marker.is_file()):
            if not marker.is_file():
                self.fail(what, f"{marker} is missing, so the start of the run is unknown")
            return None
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            self.fail(what, f"{report_path} does not parse: {error}")
            return None

        if report.get("verdict") != "PASS":
            self.fail(what, f"the run's verdict is {report.get('verdict')}, not PASS")
        if report.get("not_run"):
            self.fail(what, f"checks not run: {', '.join(report['not_run'])}")
        checks = report.get("checks", {})
        for check in WHOLE_RUN_CHECKS:
            status = checks.get(check, {}).get("status")
            if status != "pass":
                self.fail(what, f"check {check} is {status or 'absent'}, so this is not a whole passing run")
        verdict = [line for line in log_path.read_text().splitlines() if line.startswith("SIGNOFF ")]
        if not verdict or not re.match(rf"SIGNOFF PASS {re.escape(name)}\b", verdict[-1]):
            self.fail(what, f"{log_path} ends with no SIGNOFF PASS {name}")
        steps = self.signoff / "steps.txt"
        if not steps.is_file() or f"pass signoff-{name} " not in steps.read_text():
            self.fail(what, f"{steps} does not list signoff-{name} as passed")

        for read, digest in report.get("inputs", {}).items():
            self.expected.setdefault(os.path.realpath(read), []).append((digest, f"signoff/{name}"))
        run = {
            "kind": "sign-off, whole run of make signoff",
            "folder": str(folder),
            "command": log_path.read_text().splitlines()[0],
            "version": report.get("version"),
            "verdict": report.get("verdict"),
            "started": stamp(marker.stat().st_mtime),
            "finished": stamp(report_path.stat().st_mtime),
            "report": str(report_path),
            "report_sha256": self.sha256(report_path),
            "log": str(log_path),
            "result": verdict[-1] if verdict else None,
        }
        self.runs[f"signoff/{name}"] = run
        if self.failures == failures:
            self.passed(what, f"{run['result']} ({run['version']}, {run['started']} to {run['finished']})")
        return {"folder": folder, "report": report, "start": marker.stat().st_mtime,
                "end": report_path.stat().st_mtime, "run": f"signoff/{name}"}

    def in_run(self, what, path, run):
        mtime = path.stat().st_mtime
        if mtime < run["start"] - MARGIN_S or mtime > run["end"] + MARGIN_S:
            self.fail(what, f"{path} was written at {stamp(mtime)}, outside the run {run['run']}")
            return False
        return True

    # LAYOUT AND VIEWS
    def layout(self, level, config, run):
        folder = self.folder(level)
        name = self.config_name(level)
        what = f"layout {level}"
        files = config.get("files", {})
        gds, netlist, chains = folder / "final.gds", folder / "final.v", folder / "scan_chains.txt"
        if not all(self.present(what, path) for path in (gds, folder / "final.def", folder / "final.odb",
                                                          netlist, chains)):
            return
        for key, path in (("gds", gds), ("def", folder / "final.def")):
            read = files.get(key)
            if read is None or os.path.realpath(read) != os.path.realpath(path):
                self.fail(what, f"signoff/{name}.toml reads {key} from {read}, not from {path}")
            elif run is not None:
                digest = run["report"].get("inputs", {}).get(read)
                if digest is None:
                    self.fail(what, f"{run['run']} keeps no checksum of {read}")
                elif digest != self.sha256(path):
                    self.fail(what, f"{path} ({self.sha256(path)[:12]}) is not the file {run['run']} read "
                                    f"({digest[:12]})")
                else:
                    self.passed(what, f"{path} is the {key.upper()} that {run['run']} read ({digest[:12]})")

        if level in self.variants:
            layout = {
                "kind": f"layout of {level} from {folder}, signed off by signoff/{name}.toml",
                "configuration": f"signoff/{name}.toml",
                "folder": str(folder),
                "logs": sorted(str(log) for log in folder.glob("*.log")),
            }
        else:
            layout = {"kind": "layout, make gds-" + level, "folder": str(folder), "log": str(folder / "final.log")}
        layout["finished"] = stamp((folder / "final.def").stat().st_mtime)
        self.runs[f"layout/{level}"] = layout
        self.add(level, f"{level}.gds", f"layout/{level}", gds,
                 notes=[f"equals the GDS read by signoff/{name}"])
        if chains.stat().st_mtime > (folder / "final.def").stat().st_mtime + MARGIN_S:
            self.fail(what, f"{chains} is newer than the layout {folder / 'final.def'}")
        else:
            self.passed(what, f"{chains} is older than the layout it was stitched into")
        self.add(level, f"{level}_scan_chains.txt", f"layout/{level}", chains)

        notes = []
        if run is not None:
            signed = run["folder"] / "layout" / "final.v"
            if self.present(what, signed):
                missing, extra = compare_netlists(netlist, signed)
                logical = [item for item in missing + extra if not PHYSICAL_CELL.match(item)]
                if logical:
                    self.fail(what, f"{netlist} and the netlist of {run['run']} differ in {len(logical)} "
                                    f"statements, such as {logical[0][:120]}")
                else:
                    self.passed(what, f"{netlist} has the logic of the netlist that {run['run']} wrote from its DEF")
                    if missing or extra:
                        notes.append(f"{len(missing) + len(extra)} physical-only cells (antenna diodes) are in the "
                                     f"GDS and the sign-off's netlist but not in this netlist")
        self.add(level, f"{level}.v", f"layout/{level}", netlist, notes=notes)

    def views(self, level, run):
        folder = self.folder(level) / "views"
        what = f"views {level}"
        database = self.folder(level) / "final.odb"
        names = [f"{level}.lef"] + [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in VIEW_CORNERS]
        paths = [folder / name for name in names]
        if not all(self.present(what, path) for path in paths) or not database.is_file():
            return
        logs = [folder / f"views_{corner}.log" for corner in VIEW_CORNERS]
        self.runs[f"views/{level}"] = {
            "kind": "views of the routed level, one session a corner",
            "folder": str(folder),
            "logs": [str(log) for log in logs if log.is_file()],
            "finished": stamp(max(path.stat().st_mtime for path in paths)),
        }
        signed = self.signoff / self.config_name(level) / "parasitics"
        older = [path for path in paths if path.stat().st_mtime < database.stat().st_mtime - MARGIN_S]
        for path in older:
            self.fail(what, f"{path} is older than the database {database} it was written from")
        if not older:
            self.passed(what, f"{len(paths)} views written from {database} after it was saved")
        for name, path in zip(names, paths):
            notes = []
            if path.suffix == ".spef":
                unit = spef_unit(path)
                corner = path.stem.rsplit("_", 1)[1]
                notes.append(f"wire capacitance unit {unit}")
                own = [spef for spef in signed.glob(f"{corner}_*.spef")] if signed.is_dir() else []
                if own and spef_unit(own[0]) != unit:
                    self.note(what, f"{name} states *C_UNIT {unit}, the sign-off's own {own[0].name} "
                                    f"{spef_unit(own[0])}")
            self.add(level, name, f"views/{level}", path, notes=notes)

    # CONSTRAINTS
    def constraints(self, level, config, run):
        what = f"constraints {level}"
        config_name = self.config_name(level)
        modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
        sourced = []
        for mode in self.args.modes:
            if mode not in modes:
                self.fail(what, f"signoff/{config_name}.toml has no mode {mode}")
                continue
            for name in modes[mode]:
                path = Path(name)
                if not self.present(what, path):
                    continue
                self.add(level, name, "repository", path)
                for line in path.read_text().splitlines():
                    match = re.match(r"\s*source\s+(\S+)", line)
                    if match and match.group(1) not in sourced:
                        sourced.append(match.group(1))

        # The mode files carry their checksums in the report, the files they source do not. Those must be
        # committed before the run started and unchanged since.
        label = run["run"] if run is not None else f"signoff/{config_name}"
        for name in sourced:
            path = Path(name)
            if not self.present(what, path):
                continue
            changed = git("status", "--porcelain", "--", name)
            committed = git("log", "-1", "--format=%ct", "--", name)
            if changed is None or committed is None:
                self.fail(what, f"git could not tell the state of {name}")
            elif changed.strip():
                self.fail(what, f"{name} differs from the commit, so it is not the file the run sourced")
            elif not committed or run is None or int(committed) > run["start"]:
                self.fail(what, f"{name} was not committed before {label} started")
            else:
                self.passed(what, f"{name} is unchanged since before {label} started")
            self.add(level, name, "repository", path)

    # REPORTS
    def timing(self, level, run):
        what = f"timing {level}"
        figures = run["report"].get("figures", {})
        rows = []
        for mode in self.args.modes:
            for corner in self.args.corners:
                for name in TIMING_REPORTS:
                    path = run["folder"] / "timing" / mode / corner / name
                    if self.present(what, path) and self.in_run(what, path, run):
                        self.add(level, f"reports/timing/{mode}/{corner}/{name}", run["run"], path)
                setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
                hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
                if setup is None or hold is None:
                    self.fail(what, f"{run['run']} has no setup or hold slack for {mode} at {corner}")
                    continue
                rows.append((mode, corner, f"{setup:+.3f}", f"{hold:+.3f}"))

        items = run["report"].get("checks", {}).get("slack", {}).get("items", [])
        paths = []
        for item in items:
            parts = item["name"].split("/")
            if len(parts) == 3 and parts[1] in self.args.modes and parts[2] in self.args.corners:
                paths.append((parts[1], parts[2], parts[0], item["status"], item["text"]))
        if not paths:
            self.fail(what, f"{run['run']} lists no slack items")
        text = [f"Timing of {level}, generated by flow/handoff.py from {run['folder']}/report.json.", "",
                "Worst slack of every mode and corner (ns):", ""]
        text += table(("mode", "corner", "setup", "hold"), rows)
        text += ["", "Worst path of each check, as the sign-off run reports it:", ""]
        text += table(("mode", "corner", "check", "status", "slack and path"), paths)
        self.add(level, "reports/timing/summary.txt", run["run"], text="\n".join(text) + "\n")
        self.passed(what, f"{len(rows)} mode and corner pairs, {len(paths)} worst paths")

    def power(self, level, run):
        what = f"power {level}"
        check = run["report"].get("checks", {}).get("power", {})
        path = run["folder"] / "power" / "instances.tsv"
        if self.present(what, path) and self.in_run(what, path, run):
            self.add(level, "reports/power/instances.tsv", run["run"], path)
        figures = check.get("figures", {})
        if "power_mw" not in figures:
            self.fail(what, f"{run['run']} has no power figure")
            return
        rows = [(name, f"{figure['value']:.4f}") for name, figure in figures.items() if name.endswith("_mw")]
        rows += [(name, f"{figure['value']:.2f}") for name, figure in figures.items() if not name.endswith("_mw")]
        text = [f"Power of {level}, generated by flow/handoff.py from {run['folder']}/report.json.", ""]
        text += [f"- {item['text']}" for item in check.get("items", []) if item["name"] == "total"]
        text += [f"- {note}" for note in check.get("notes", [])]
        text += [""] + table(("figure", "value"), rows)
        self.add(level, "reports/power/summary.txt", run["run"], text="\n".join(text) + "\n")
        self.passed(what, f"{figures['power_mw']['value']:.3f} mW")

    def ir(self, level, config, run):
        what = f"ir {level}"
        check = run["report"].get("checks", {}).get("ir", {})
        drops = {item["name"].split("/", 1)[1]: item for item in check.get("items", [])
                 if item["name"].startswith("drop/")}
        if not drops:
            self.fail(what, f"{run['run']} reports no rail")
            return
        unit = def_unit(run["folder"] / "layout" / "final.def")
        if unit is None:
            self.fail(what, f"no distance unit in {run['folder'] / 'layout' / 'final.def'}")
            return
        configured = config.get("power", {}).get("sources", {})
        config_name = self.config_name(level)
        flow_file = self.folder(level) / "power_sources.toml"
        flow_sources = {}
        if flow_file.is_file():
            flow_sources = tomllib.loads(flow_file.read_text()).get("power", {}).get("sources", {})

        text = [f"Static IR drop of {level}, generated by flow/handoff.py from {run['folder']}/report.json and "
                f"the run's ir folder.", ""]
        text += [f"- {note}" for note in check.get("notes", [])]
        text += [""] + table(("rail", "status", "drop"), [(rail, item["status"], item["text"])
                                                          for rail, item in drops.items()])
        for rail in drops:
            for suffix in ("log", "voltage.csv", "current.csv", "tcl"):
                path = run["folder"] / "ir" / f"{rail}.{suffix}"
                if not (self.present(what, path) and self.in_run(what, path, run)):
                    return
            self.add(level, f"reports/ir/{rail}.rpt", run["run"], run["folder"] / "ir" / f"{rail}.log")
            self.add(level, f"reports/ir/{rail}.voltage.csv", run["run"], run["folder"] / "ir" / f"{rail}.voltage.csv")
            self.add(level, f"reports/ir/{rail}.current.csv", run["run"], run["folder"] / "ir" / f"{rail}.current.csv")
            boxes = feed_boxes((run["folder"] / "ir" / f"{rail}.tcl").read_text(), unit)
            points = centres(boxes)
            if not points:
                self.fail(what, f"no feed point of {rail} could be read from the run's ir folder")
                continue
            if rail in configured:
                listed = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in configured[rail])
                if listed != points:
                    self.fail(what, f"the run fed {rail} at other points than [power] sources of "
                                    f"signoff/{config_name}.toml")
                    continue
                self.passed(what, f"{rail} fed at the {len(points)} points of signoff/{config_name}.toml, "
                                  f"as the run did")
                source = f"[power] sources.{rail} of signoff/{config_name}.toml, which the run used"
            else:
                self.passed(what, f"{rail} fed over {len(points)} pin shapes, as the run did")
                source = f"the rail's own pin shapes, since signoff/{config_name}.toml has no [power] sources"
            if rail in flow_sources:
                layout = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in flow_sources[rail])
                if layout != points:
                    offset = max(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(layout, points))
                    self.note(what, f"{flow_file} of the layout places the {rail} feed points up to {offset:.3f} um "
                                    f"from those the run used")
                    text += ["", f"Note that {flow_file} of the layout places the {rail} feed points up to "
                                 f"{offset:.3f} um from those below."]
            currents = feed_currents(boxes, run["folder"] / "ir" / f"{rail}.current.csv")
            if currents is None:
                self.fail(what, f"{rail}.current.csv of the run could not be read, or a feed point carries no current")
                continue
            total = sum(currents.values())
            self.passed(what, f"{rail} feed points carry {total * 1000:.2f} mA together")
            text += ["", f"Feed points of {rail} as the run used them, from {source} (um), with the current that "
                         f"leaves each through the grid (the segments from inside its box to outside):", ""]
            text += table(("layer", "x0", "y0", "x1", "y1", "mA"),
                          [(box[0], *(f"{value:.3f}" for value in box[1:]), f"{currents[box] * 1000:.3f}")
                           for box in sorted(boxes)])
            text += ["", f"Total {total * 1000:.2f} mA."]
        self.add(level, "reports/ir/summary.txt", run["run"], text="\n".join(text) + "\n")

    def signoff_record(self, level, run):
        self.add(level, "reports/signoff_report.json", run["run"], run["folder"] / "report.json")
        self.add(level, "reports/signoff.log", run["run"], self.signoff / f"signoff-{self.config_name(level)}.log")

    # GATE-LEVEL SIMULATION
    def gate_runs(self):
        what = "gate"
        log = self.signoff / "gate-routed.log"
        steps = self.signoff / "steps.txt"
        if not self.present(what, log):
            return
        text = log.read_text()
        if not steps.is_file() or "pass gate-routed " not in steps.read_text():
            self.fail(what, f"{steps} does not list gate-routed as passed")
        netlists = {}
        for level in self.args.levels:
            netlist = self.folder(level) / "final.v"
            given = re.search(rf"GATE_NETLIST_{level}=(\S+)", text)
            if given is None or os.path.realpath(given.group(1)) != os.path.realpath(netlist):
                self.fail(what, f"{log} does not simulate {netlist}")
            netlists[level] = netlist

            # Left unset, the simulator takes the chain order from build/L, which a variant's netlist need not
            # follow.
            if level in self.variants:
                chains = self.folder(level) / "scan_chains.txt"
                given = re.search(rf"GATE_CHAINS_{level}=(\S+)", text)
                if given is None or os.path.realpath(given.group(1)) != os.path.realpath(chains):
                    self.fail(what, f"{log} does not shift the chains of {chains}")
        self.runs["gate-routed"] = {
            "kind": "gate-level simulations of the routed netlists, make gate-routed within make signoff",
            "folder": str(self.gate),
            "log": str(log),
            "finished": stamp(log.stat().st_mtime),
        }
        for level, name, reads, verdict, clean in GATE_RUNS:
            if level not in self.args.levels:
                continue
            folder = self.gate / name
            sim, status = folder / "sim.log", folder / "status.txt"
            if not (self.present(what, sim) and self.present(what, status)):
                continue
            line = status.read_text().strip()
            if line not in text:
                self.fail(what, f"{status} ({line}) is not the result that {log} shows")
                continue
            if sim.stat().st_mtime > log.stat().st_mtime + MARGIN_S:
                self.fail(what, f"{sim} was written after the gate-routed run ended")
                continue
            stale = [str(netlists[read]) for read in reads
                     if netlists[read].is_file() and sim.stat().st_mtime < netlists[read].stat().st_mtime]
            if stale:
                self.fail(what, f"{sim} is older than the netlist {', '.join(stale)} it simulated")
                continue
            if (" exit 0 " in line) != clean or verdict not in sim.read_text():
                self.fail(what, f"{sim} does not show {verdict} with {'exit 0' if clean else 'a failing exit'}")
                continue
            if name == "bist" and not self.bist_complete(sim, netlists):
                continue
            self.passed(what, f"{name}: {verdict}, {line.split(': ', 1)[1]}")
            self.add(level, f"reports/gate/{name}.log", "gate-routed", sim, notes=[line])
        for level in self.args.levels:
            self.add(level, "reports/gate/gate-routed.log", "gate-routed", log)

    def bist_complete(self, sim, netlists):
        count = len(MACRO_INSTANCE.findall(netlists["swingle_fre"].read_text()))
        channels = len(re.findall(r"(?m)^\s*fre_channel\s+\S+\s+\(", netlists["swingle_fre"].read_text()))
        count += channels * len(MACRO_INSTANCE.findall(netlists["fre_channel"].read_text()))
        passing = re.findall(r"(?m)^\s*\d+\s+pass\s", sim.read_text())
        if len(passing) != count or count == 0:
            self.fail("gate", f"{sim} shows {len(passing)} macros passing BIST of the {count} in the netlists")
            return False
        return True

    # HAND-OFF
    def write(self, out, head, dirty):
        partial = out.with_name(out.name + ".partial")
        shutil.rmtree(partial, ignore_errors=True)
        files = {}
        for item in self.items:
            target = partial / item["path"]
            target.parent.mkdir(parents=True, exist_ok=True)
            if item["source"] is not None:
                shutil.copyfile(item["source"], target)
                if hashlib.sha256(target.read_bytes()).hexdigest() != self.sha256(item["source"]):
                    self.fail("copy", f"{item['source']} changed while it was copied")
            else:
                target.write_text(item["text"])
            if target.stat().st_size == 0:
                self.fail("copy", f"{item['path']} came out empty")
            entry = {
                "sha256": hashlib.sha256(target.read_bytes()).hexdigest(),
                "bytes": target.stat().st_size,
                "source": str(item["source"]) if item["source"] is not None else "generated by flow/handoff.py",
                "run": item["run"],
                "commit": head,
            }
            if item["notes"]:
                entry["notes"] = item["notes"]
            files[item["path"]] = entry
        if self.failures:
            shutil.rmtree(partial)
            return False

        manifest = {
            "generated_by": "flow/handoff.py",
            "written": stamp(time.time()),
            "commit": head,
            "tree": "clean" if not dirty else "dirty at hand-off: " + ", ".join(dirty),
            "runs": self.runs,
        }
        if self.variants:
            manifest["variants"] = {level: {"configuration": f"signoff/{name}.toml", "run": f"signoff/{name}",
                                            "folder": str(folder)}
                                    for level, (name, folder) in self.variants.items()}
        manifest["files"] = files
        (partial / "MANIFEST.json").write_text(json.dumps(manifest, indent=1) + "\n")
        listed = sorted(files) + ["MANIFEST.json"]
        sums = [f"{hashlib.sha256((partial / name).read_bytes()).hexdigest()}  {name}" for name in listed]
        (partial / "MANIFEST.sha256").write_text("\n".join(sums) + "\n")
        if out.exists():
            shutil.rmtree(out)
        partial.rename(out)
        return True


# UTILITIES
def stamp(seconds):
    return time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime(seconds))


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    return result.stdout.rstrip("\n") if result.returncode == 0 else None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def netlist_statements(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statements = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("wire "):
            continue
        match = re.match(r"(\S+) (\S+) \((.*)\)$", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "assign"):
            pins = sorted(re.findall(r"\.\S+\s*\([^()]*\)", match.group(3)))
            statement = f"{match.group(1)} {match.group(2)} {','.join(pins)}"
        statements.append(statement)
    return statements


# Wire declarations are left out, because the two writers list them in different orders.
def compare_netlists(handed, signed):
    ours, theirs = set(netlist_statements(handed)), set(netlist_statements(signed))
    return sorted(theirs - ours), sorted(ours - theirs)


def spef_unit(path):
    with open(path) as spef:
        for _, line in zip(range(40), spef):
            if line.startswith("*C_UNIT"):
                return " ".join(line.split()[1:])
    return "none"


def def_unit(path):
    if not path.is_file():
        return None
    with open(path) as layout:
        for _, line in zip(range(40), layout):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    return None


# Each feed point is a box in database units on one layer.
def feed_boxes(script, unit):
    boxes = []
    for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', script):
        boxes.append((layer, *(int(value) / unit for value in box)))
    return boxes


def feed_currents(boxes, path):
    currents = {box: 0.0 for box in boxes}

    def inside(box, layer, x, y):
        return layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]

    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            next(rows)
            for row in rows:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                for box in boxes:
                    if inside(box, *first) != inside(box, *second):
                        currents[box] += abs(float(row[6]))
    except (OSError, StopIteration, IndexError, ValueError):
        return None
    if not all(currents.values()):
        return None
    return currents


def centres(boxes):
    return sorted((layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)) for layer, x0, y0, x1, y1 in boxes)


def variant(text):
    match = re.fullmatch(r"([\w.-]+)=([\w.-]+):(.+)", text)
    if match is None:
        raise argparse.ArgumentTypeError(f"{text} is not LEVEL=CONFIG:FOLDER")
    return match.group(1), (match.group(2), Path(match.group(3)))


def extra(text):
    match = re.fullmatch(r"([\w.-]+):([\w./-]+)=(.+)", text)
    if match is None:
        raise argparse.ArgumentTypeError(f"{text} is not LEVEL:NAME=PATH")
    return match.group(1), match.group(2), Path(match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--config", default="signoff")
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", action="append", type=variant, default=[], metavar="LEVEL=CONFIG:FOLDER")
    parser.add_argument("--extra", action="append", type=extra, default=[], metavar="LEVEL:NAME=PATH",
                        help="a further file of a level's layout, such as a metal-only change's records")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists() and any(out.iterdir()) and not (out / "MANIFEST.json").exists() \
            and not (out / "MANIFEST.sha256").exists():
        print(f"FAIL out: {out} holds files but no manifest, so it is left alone")
        return 1

    handoff = Handoff(args)
    for level, (name, folder) in handoff.variants.items():
        if level not in args.levels:
            handoff.fail("variant", f"{level}={name}:{folder} names no level of --levels")
    head = git("rev-parse", "HEAD")
    status = git("status", "--porcelain")
    if head is None or status is None:
        handoff.fail("git", "no commit could be read")
    dirty = [line[3:] for line in (status or "").splitlines()]

    for level in args.levels:
        config_path = Path(args.config) / f"{handoff.config_name(level)}.toml"
        if not config_path.is_file():
            handoff.fail(f"signoff {level}", f"{config_path} is missing")
            continue
        config = tomllib.loads(config_path.read_text())
        run = handoff.signoff_run(level)
        handoff.layout(level, config, run)
        handoff.views(level, run)
        handoff.constraints(level, config, run)
        if run is not None:
            handoff.timing(level, run)
            handoff.power(level, run)
            handoff.ir(level, config, run)
            handoff.signoff_record(level, run)
    handoff.gate_runs()
    for level, name, path in args.extra:
        if level not in args.levels:
            handoff.fail("extra", f"{level}:{name} names no level of --levels")
        elif handoff.present(f"extra {level}", path):
            handoff.add(level, name, f"layout/{level}", path)

    # Every file that some sign-off run kept a checksum of must be that file still.
    matched, differing = 0, 0
    for item in handoff.items:
        if item["source"] is None:
            continue
        for digest, run in handoff.expected.get(os.path.realpath(item["source"]), []):
            if digest != handoff.sha256(item["source"]):
                handoff.fail("stale", f"{item['source']} is not the file that {run} read")
                differing += 1
            else:
                matched += 1
    if not differing:
        handoff.passed("stale", f"{matched} checksums kept by the sign-off runs match the files handed off")

    if handoff.failures == 0 and handoff.write(out, head, dirty):
        if dirty:
            handoff.note("git", f"the tree differs from {head[:12]} in {len(dirty)} files")
        print(f"hand-off written to {out}: {len(handoff.items)} files, commit {head[:12]}, manifest MANIFEST.json")
        return 0
    if out.exists():
        shutil.rmtree(out)
    print(f"HAND-OFF FAILED: {handoff.failures} items, nothing written to {out}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
