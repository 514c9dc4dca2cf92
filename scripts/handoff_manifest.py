#!/usr/bin/env python3
"""Manifest of a hand-off folder, and the checks that every view is there."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

TILE = "prach_tile"
CORNERS = {"slow": "slow, max RC", "typ": "typical, nominal RC", "fast": "fast, min RC"}
MODES = ("func", "shift")


class Missing(Exception):
    pass


def signoff_gds(config):
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    path = settings["files"]["gds"]
    for name, value in settings.get("vars", {}).items():
        path = path.replace(f"${name}", value)
    if "$" in path:
        raise SystemExit(f"handoff: {config} names {path}, with a variable it does not set")
    return path


# Each file of a level's folder: name, the command that made it, corner or mode.
def expected(level, build):
    flow_views = "make LEVEL=prach_tile abstract (flow/abstract.tcl)"
    files = [
        (f"{level}.gds", f"copy of {signoff_gds(f'signoff/{level}.toml')} (flow/final.tcl, flow/stream.py, flow/gds_fill.py)",
         "layout with fill cells and metal fill"),
        (f"{level}.lef", flow_views if level == TILE else "scripts/handoff_layout.tcl (write_abstract_lef)", "abstract"),
        (f"{level}.v", "scripts/handoff_layout.tcl (write_verilog)", "netlist"),
        (f"{level}.pg.v", "scripts/handoff_layout.tcl (write_verilog -include_pwr_gnd)", "netlist, power pins"),
    ]
    for corner, name in CORNERS.items():
        if level == TILE:
            maker = "make LEVEL=prach_tile abstract (flow/abstract.tcl, scripts/liberty_supply.py)"
        else:
            maker = "scripts/handoff_liberty.tcl (write_timing_model, scripts/liberty_supply.py)"
        files.append((f"{level}_{corner}.lib", maker, name))
    for corner, suffix in (("typ", ""), ("slow", ".slow"), ("fast", ".fast")):
        files.append((f"{level}{suffix}.spef", f"copy of {build}/{level}/{level}{suffix}.spef (flow/final.tcl)",
                      CORNERS[corner]))
    for mode in MODES:
        for corner, name in CORNERS.items():
            files.append((f"{level}_{mode}_{corner}.sdc", f"scripts/handoff_sdc.tcl from constraints/{level}_{mode}.sdc",
                          f"{mode}, {name}"))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Every signal pin of the LEF needs its antenna area: gate area on an input,
# diffusion area on an output. An input that reaches no gate inside (the
# tile's scan_mode) has its diode's diffusion area alone.
def lef_antenna_faults(path):
    faults = []
    pin = direction = use = None
    areas = set()
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, direction, use, areas = words[1], None, None, set()
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            areas.add(words[0])
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                need = {"INPUT": {"ANTENNAGATEAREA"}, "OUTPUT": {"ANTENNADIFFAREA"}}.get(direction, {"ANTENNAGATEAREA"})
                if direction == "INPUT" and "ANTENNADIFFAREA" in areas:
                    need = set()
                if not need <= areas:
                    faults.append(f"{pin} ({direction}) has no {' '.join(sorted(need - areas))}")
            pin = None
    return faults


# An SDC stands alone: nothing sourced, no helper of the sign-off or the flow
def sdc_faults(folder):
    faults = []
    for path in sorted(folder.glob("*.sdc")):
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if re.search(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_tree_built|flow_scan_free", line):
                faults.append(f"{path.name}:{number}: {line.strip()}")
    return faults


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                           check=True).stdout.strip()
    return head + (" with uncommitted changes" if dirty else "")


def write(level, build, folder):
    files = expected(level, build)
    missing = [name for name, _, _ in files if not (folder / name).is_file()]
    if missing:
        raise Missing(f"{folder}: missing {' '.join(missing)}")
    faults = lef_antenna_faults(folder / f"{level}.lef")
    if faults:
        raise Missing(f"{folder / f'{level}.lef'}: {len(faults)} pins without antenna areas, first {'; '.join(faults[:5])}")

    faults = sdc_faults(folder)
    if faults:
        raise Missing(f"{folder}: SDC that does not stand alone: {'; '.join(faults[:5])}")

    hashes = {name: sha256(folder / name) for name, _, _ in files}
    lines = [f"# {level} hand-off, written by scripts/handoff_manifest.py from {build}/{level} at commit {commit()}"]
    report = Path(build) / "signoff" / level / "report.json"
    if report.is_file():
        signed = json.loads(report.read_text())
        inputs = signed.get("inputs", {})
        gds = signoff_gds(f"signoff/{level}.toml")
        same = inputs.get(gds) == hashes[f"{level}.gds"]
        lines.append(f"# sign-off report {report}: {signed.get('verdict')}, "
                     f"{'read this GDS' if same else 'read another GDS'}")
    else:
        lines.append(f"# no sign-off report at {report}")
    lines.append("# file | made by | view | sha256")
    for name, maker, view in files:
        lines.append(f"{name} | {maker} | {view} | {hashes[name]}")
    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"pass {level}: {len(files)} files, manifest {folder / 'MANIFEST'}")


def verify(level, folder):
    manifest = folder / "MANIFEST"
    if not manifest.is_file():
        raise Missing(f"{manifest} is missing")
    rows = [line.split(" | ") for line in manifest.read_text().splitlines() if line and not line.startswith("#")]
    names = {name for name, *_ in rows}
    wanted = {name for name, _, _ in expected(level, "build")}
    faults = [f"{name} not in the manifest" for name in sorted(wanted - names)]
    for row in rows:
        if len(row) != 4:
            raise Missing(f"{manifest}: unreadable row {' | '.join(row)}")
        name, _, _, digest = row
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif sha256(path) != digest:
            faults.append(f"{name} differs from its manifest entry")
    faults += [f"{fault} does not stand alone" for fault in sdc_faults(folder)]
    if faults:
        raise Missing(f"{folder}: {'; '.join(faults)}")
    print(f"pass {level}: {len(rows)} files as in the manifest, every SDC standing alone")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("gds", "write", "verify"))
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--folder")
    args = parser.parse_args()
    try:
        if args.action == "gds":
            print(signoff_gds(f"signoff/{args.level}.toml"))
        elif args.action == "write":
            write(args.level, args.build, Path(args.folder))
        else:
            verify(args.level, Path(args.folder))
    except (Missing, OSError, KeyError) as error:
        print(f"FAIL {args.level}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
