#!/usr/bin/env python3
"""Four-state check of the RTL in Icarus: no X or Z on control outputs and SRAM controls after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BENCH = Path(__file__).with_name("xprop_tb.sv")
SIGNALS = 36

# The kit leaves the integrated clock gate to Liberty, so the bench brings a latch model
CLOCK_GATE = """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD", "build"), "checks", "xprop"))
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    try:
        design = json.loads(Path(args.design).read_text())
        files = [name for name in design["files"] if not name.startswith("tb/")]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL xprop: cannot run, {args.design} gives no RTL files: {error}")
        return 1
    if "PDK_ROOT" not in os.environ:
        print("FAIL xprop: cannot run, PDK_ROOT is not set")
        return 1
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s+u_", "".join(Path(name).read_text() for name in files))))
    models = [sram / f"{name}.v" for name in macros]
    models += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    missing = [str(path) for path in models + [Path(name) for name in files] + [BENCH] if not path.is_file()]
    if missing:
        print(f"FAIL xprop: cannot run, missing {', '.join(missing)}")
        return 1
    gate = work / "clock_gate_model.v"
    gate.write_text(CLOCK_GATE)

    # Icarus cannot elaborate the RTL's packed-array selects and casts, so the
    # RTL goes through Yosys's SystemVerilog front end and proc, with no
    # optimization, into a word-level model. Its muxes merge X where the RTL's
    # if statements would pick a branch, so it is the more pessimistic of the two.
    # Writes to a bit picked by a signal become $bwmux cells, which Icarus does
    # not know, so they are mapped to gates first.
    stubs = work / "macro_stubs.v"
    headers = []
    for path in models[:len(macros)]:
        header = re.search(r"(module\s+\w+\s*\(.*?\);.*?)`ifdef", path.read_text(), re.S)
        if not header:
            print(f"FAIL xprop: cannot run, no port list in {path}")
            return 1
        headers.append("(* blackbox *)\n" + header.group(1) + "endmodule\n")
    headers.append("(* blackbox *)\nmodule sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n")
    stubs.write_text("\n".join(headers))
    model = work / "rtl_model.v"
    script = f"read_verilog -sv {stubs}; read_slang {' '.join(files)} --top {design['top']}; " \
             f"hierarchy -top {design['top']}; proc; bwmuxmap; write_verilog -noattr {model}"
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(f"FAIL xprop: cannot run, yosys failed:\n{result.stderr.strip()[-2000:]}")
        return 1

    binary = work / "xprop.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xprop_tb", "-o", str(binary),
               str(model), *map(str, models), str(gate), str(BENCH)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"FAIL xprop: cannot run, iverilog failed:\n{result.stderr.strip()[-2000:]}")
        return 1
    try:
        result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL xprop: cannot run, the simulation timed out")
        return 1
    (work / "xprop.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL xprop: cannot run, vvp failed:\n{result.stderr.strip()[-2000:]}")
        return 1
    reports = re.findall(r"^signal (.+) checked (\d+) unknown (\d+)$", result.stdout, re.M)
    if len(reports) != SIGNALS:
        print(f"FAIL xprop: cannot run, {len(reports)} of {SIGNALS} signals reported")
        return 1

    failures = 0
    for name, checked, unknown in reports:
        checked, unknown = int(checked), int(unknown)
        print(f"{name:36} {checked:4d} samples, {unknown} X or Z")
        if unknown or checked == 0:
            failures += 1
    print(f"xprop signals {len(reports)}")
    print(f"xprop signals_with_x {failures}")
    if failures:
        print(f"FAIL xprop: {failures} signals X or Z (or never sampled) after reset")
        return 1
    print("pass xprop: every control output and SRAM control pin is 0 or 1 from the third edge after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
