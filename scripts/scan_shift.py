#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of the final netlists in Icarus."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

TILE = "prach_tile"
BLOCK = "grazer_prach"
EXPECTED_CHAINS = {TILE: 2, BLOCK: 13}
CLOCKS = ("clk_core", "clk_ring")
RESETS = ("rst_n", "rst_core_n", "rst_ring_n")
TEST_ON = ("scan_en", "scan_mode")
MAX_BUFFER_DEPTH = 32


class CannotRun(Exception):
    pass


# Netlist as written by OpenROAD: port declarations and one instance a statement
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []

    def loads(self):
        found = defaultdict(list)
        for cell, name, pins in self.instances:
            for pin, net in pins.items():
                found[net].append((cell, name, pin))
        return found

    def pins_of(self):
        return {name: (cell, pins) for cell, name, pins in self.instances}


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]")


def parse_netlist(path):
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in match.group(3).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                width = 1
                if tokens[1] == "[":
                    width = int(tokens[2]) - int(tokens[4]) + 1
                    names = tokens[6:]
                else:
                    names = tokens[1:]
                for name in names:
                    if name != ",":
                        module.ports[name] = (tokens[0], width)
                continue
            if tokens[0] == "wire":
                continue
            if len(tokens) < 4 or tokens[2] != "(":
                raise CannotRun(f"{path}: unparsed statement in {module.name}: {statement.strip()[:120]!r}")
            cell, name = tokens[0], tokens[1]
            pins = {}
            index = 3
            while index < len(tokens) and tokens[index] == ".":
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise CannotRun(f"{path}: unparsed pin {pin} of {name}")
                index += 3
                nets = []
                depth = 0
                while True:
                    token = tokens[index]
                    index += 1
                    if token == "{":
                        depth += 1
                    elif token == "}":
                        depth -= 1
                    elif token == ")" and depth == 0:
                        break
                    elif token != ",":
                        nets.append(token)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if tokens[index] == ",":
                    index += 1
            if tokens[index:] != [")"]:
                raise CannotRun(f"{path}: unparsed end of instance {name}: {tokens[index:index + 5]}")
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        raise CannotRun(f"{path}: no module found")
    return modules


def kind_of(cell):
    if re.match(r"sg13g2_sdf", cell):
        return "flop"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffer"
    if re.match(r"sg13g2_inv_", cell):
        return "inverter"
    return None


def next_links(module, loads, net, tile_chains):
    """Scan links reached from a net through buffers and inverters: (polarity, kind, instance, pin)."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(MAX_BUFFER_DEPTH):
        following = []
        for current, polarity in frontier:
            if current.startswith("scan_out["):
                found.append((polarity, "port", current, None))
            for cell, name, pin in loads.get(current, []):
                kind = kind_of(cell)
                if kind == "flop" and pin == "SCD":
                    found.append((polarity, "flop", name, None))
                elif kind in ("buffer", "inverter") and pin == "A":
                    pins = module.pins_of_cache[name][1]
                    output = pins.get("X", pins.get("Y"))
                    if output and output not in seen:
                        seen.add(output)
                        following.append((output, polarity ^ (kind == "inverter")))
                elif cell == TILE and tile_chains is not None and pin.startswith("scan_in["):
                    found.append((polarity, "tile", name, pin))
        if not following:
            return found
        frontier = following
    raise CannotRun(f"more than {MAX_BUFFER_DEPTH} buffers after net {net}")


def trace_chains(module, tile_chains=None):
    """Length and polarity of each chain from scan_in[k] to scan_out[k]."""
    module.pins_of_cache = module.pins_of()
    loads = module.loads()
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise CannotRun(f"{module.name} has no scan_in or scan_out port")
    count = module.ports["scan_in"][1]
    chains = []
    on_chain = set()
    for chain in range(count):
        net = f"scan_in[{chain}]" if count > 1 else "scan_in"
        length = 0
        polarity = 0
        while True:
            links = next_links(module, loads, net, tile_chains)
            if len(links) != 1:
                raise CannotRun(f"{module.name} chain {chain}: {len(links)} scan links after net {net} "
                                f"after {length} flops: {links[:4]}")
            step, kind, name, pin = links[0]
            polarity ^= step
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise CannotRun(f"{module.name} chain {chain} ends on {name}")
                break
            if kind == "flop":
                if name in on_chain:
                    raise CannotRun(f"{module.name} chain {chain} reaches {name} twice")
                on_chain.add(name)
                length += 1
                net = module.pins_of_cache[name][1]["Q"]
            else:
                side = int(pin[len("scan_in["):-1])
                tile_length, tile_polarity = tile_chains[side]
                length += tile_length
                polarity ^= tile_polarity
                net = module.pins_of_cache[name][1].get(f"scan_out[{side}]")
                if net is None:
                    raise CannotRun(f"{module.name}: {name} has no scan_out[{side}] connection")
                on_chain.add(f"{name}:{side}")
        chains.append((length, polarity))
    # Spare flops stay off the chains; a spare on a chain still counts as a link
    flops = {name for cell, name, pins in module.instances
             if kind_of(cell) == "flop" and not name.startswith("spare_")}
    missing = flops - on_chain
    if missing:
        raise CannotRun(f"{module.name}: {len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    return chains


# Shift needs only the cones of the flops' clock, reset, scan enable and scan
# data pins and of the clock gates. The functional logic in front of the D
# pins is left out to keep the run short: with SCE at 1 it cannot reach Q,
# and a flop whose SCE is not 1 still shows as X or a mismatch.
SHIFT_PINS = ("CLK", "RESET_B", "SCE", "SCD")


def output_pins(models):
    outputs = defaultdict(set)
    for path in models:
        for match in re.finditer(r"^module (\S+)\((.*?)\);(.*?)^endmodule", path.read_text(), re.S | re.M):
            for name in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", match.group(3), re.M):
                outputs[match.group(1)].add(name)
    return outputs


def prune(module, outputs, used_inputs=None):
    """Instances in the fan-in of the shift pins and of the scan outputs; returns the inputs still read."""
    drivers = {}
    for cell, name, pins in module.instances:
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs.get(cell, ()):
                drivers[net] = name
    by_name = {name: (cell, pins) for cell, name, pins in module.instances}

    def inputs_of(cell, pins):
        if kind_of(cell) == "flop":
            return [pins[pin] for pin in SHIFT_PINS if pin in pins]
        if used_inputs is not None and cell in used_inputs:
            return [net for pin, net in pins.items() if pin in used_inputs[cell]]
        return [net for pin, net in pins.items() if pin.split("[")[0] not in outputs.get(cell, ())]

    pending = [net for net in drivers if net.startswith("scan_out")]
    for cell, name, pins in module.instances:
        if kind_of(cell) == "flop" or "gcp" in cell:
            pending.extend(inputs_of(cell, pins))
    kept = set()
    read = set()
    while pending:
        net = pending.pop()
        read.add(net)
        name = drivers.get(net)
        if name is None or name in kept:
            continue
        kept.add(name)
        pending.extend(inputs_of(*by_name[name]))
    module.instances = [entry for entry in module.instances if entry[1] in kept]
    used = set()
    for port, (direction, width) in module.ports.items():
        bits = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
        if direction == "input" and any(bit in read for bit in bits):
            used.update(bits)
    return used


def write_netlist(module, path):
    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for port, (direction, width) in module.ports.items():
        lines.append(f"  {direction} {'' if width == 1 else f'[{width - 1}:0] '}{port};")
    wires = set()
    buses = defaultdict(int)
    for cell, name, pins in module.instances:
        for net in pins.values():
            if re.match(r"\d", net):
                continue
            base = re.match(r"([^\\\[]+)\[(\d+)\]$", net)
            if net.startswith("\\"):
                wires.add(net)
            elif base and base.group(1) not in module.ports:
                buses[base.group(1)] = max(buses[base.group(1)], int(base.group(2)))
            elif not base and net not in module.ports:
                wires.add(net)
    lines += [f"  wire {net} ;" for net in sorted(wires)]
    lines += [f"  wire [{top}:0] {base};" for base, top in sorted(buses.items())]
    for cell, name, pins in module.instances:
        grouped = defaultdict(dict)
        for pin, net in pins.items():
            bus = re.match(r"(\w+)\[(\d+)\]$", pin)
            if bus:
                grouped[bus.group(1)][int(bus.group(2))] = net
            else:
                grouped[pin] = net
        connections = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bits = [f"{net[bit]} " if bit in net else "" for bit in range(max(net), -1, -1)]
                if "" in bits:
                    raise CannotRun(f"{name}: bus pin {pin} is partly connected")
                connections.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                connections.append(f".{pin}({net} )")
        lines.append(f"  {cell} {name} ({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Cell models from Liberty, with the clock gates and SRAM ports that it leaves out
CLOCK_GATE = """
module {name}(CLK, GATE, {test}GCLK);
  input CLK;
  input GATE;
  {test_decl}output GCLK;
  reg enable;
  always @(CLK or GATE{test_sense})
    if (!CLK)
      enable = GATE{test_or};
  assign GCLK = CLK & enable;
endmodule
"""


def write_models(work, kit, netlists):
    liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        raise CannotRun(f"{liberty} is missing")
    cells = work / "cells.v"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise CannotRun(f"yosys could not read {liberty}: {result.stderr.strip()[-300:]}")
    text = cells.read_text()
    have = set(re.findall(r"^module (\S+)\(", text, re.M))
    used = set()
    for path in netlists:
        used |= set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", path.read_text(), re.M))
    extra = []
    for cell in sorted(used - have):
        if cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            test = cell == "sg13g2_slgcp_1"
            extra.append(CLOCK_GATE.format(name=cell, test="SCE, " if test else "",
                                           test_decl="input SCE;\n  " if test else "",
                                           test_sense=" or SCE" if test else "", test_or=" | SCE" if test else ""))
        elif cell.startswith("RM_IHPSG13_"):
            source = kit / "sg13g2_sram/verilog" / f"{cell}.v"
            if not source.is_file():
                raise CannotRun(f"{source} is missing")
            header = re.search(r"(module\s+" + cell + r"\s*\(.*?\);.*?)`ifdef", source.read_text(), re.S)
            if not header:
                raise CannotRun(f"{source}: no port list found")
            extra.append(header.group(1) + "endmodule\n")
        else:
            raise CannotRun(f"no model for {cell}")
    (work / "extra_cells.v").write_text("\n".join(extra))
    return [cells, work / "extra_cells.v"]


def write_bench(work, module, chains):
    count = len(chains)
    longest = max(length for length, _ in chains)
    cycles = 2 * longest + 16
    connections = []
    for port, (direction, width) in sorted(module.ports.items()):
        if direction != "input":
            if port == "scan_out":
                connections.append(f".{port}(scan_out)")
            continue
        if port in CLOCKS:
            value = "clock"
        elif port in RESETS or port in TEST_ON:
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = f"{width}'d0"
        connections.append(f".{port}({value})")
    lengths = ", ".join(f"32'd{length}" for length, _ in reversed(chains))
    polarities = "".join(str(polarity) for _, polarity in reversed(chains))
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CHAINS = {count};
  localparam integer CYCLES = {cycles};
  localparam [32*CHAINS-1:0] LENGTHS = {{{lengths}}};
  localparam [CHAINS-1:0] INVERTED = {count}'b{polarities};
  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] sent [0:CYCLES-1];
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer seed = 20261225;
  integer cycle;
  integer chain;

  {module.name} dut ({", ".join(connections)});

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
      #15;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= LENGTHS[32*chain +: 32]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknown[chain] = unknown[chain] + 1;
          else if (scan_out[chain] !== (sent[cycle - LENGTHS[32*chain +: 32]][chain] ^ INVERTED[chain]))
            wrong[chain] = wrong[chain] + 1;
        end
      end
      #5 clock = 1'b1;
      #20 clock = 1'b0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d length %0d checked %0d mismatches %0d unknown %0d",
               chain, LENGTHS[32*chain +: 32], checked[chain], wrong[chain], unknown[chain]);
    $finish;
  end
endmodule
"""
    path = work / f"{module.name}_scan_tb.v"
    path.write_text(bench)
    return path


def run_level(level, netlists, work, kit, chains):
    models = write_models(work, kit, netlists)
    outputs = output_pins(models)
    tile = level_module(netlists[0], TILE)
    used = prune(tile, outputs)
    shift_netlists = [work / f"{TILE}_shift.v"]
    write_netlist(tile, shift_netlists[0])
    if level == BLOCK:
        block = level_module(netlists[1], BLOCK)
        outputs[TILE] = {port for port, (direction, _) in tile.ports.items() if direction == "output"}
        prune(block, outputs, {TILE: used})
        shift_netlists.append(work / f"{BLOCK}_shift.v")
        write_netlist(block, shift_netlists[1])
    bench = write_bench(work, level_module(netlists[-1], level), chains)
    binary = work / f"{level}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", *map(str, models),
               *map(str, shift_netlists), str(bench)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"iverilog failed for {level}: {result.stderr.strip()[-600:]}")
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=1800)
    (work / f"{level}_sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CannotRun(f"vvp failed for {level}: {result.stderr.strip()[-600:]}")
    reports = re.findall(r"^chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+)$",
                         result.stdout, re.M)
    if len(reports) != len(chains):
        raise CannotRun(f"{level}: the simulation reported {len(reports)} of {len(chains)} chains")
    return [tuple(int(field) for field in report) for report in reports]


_parsed = {}


def level_module(path, level):
    if path not in _parsed:
        _parsed[path] = parse_netlist(path)
    if level not in _parsed[path]:
        raise CannotRun(f"{path} has no module {level}")
    return _parsed[path][level]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--work", help="scratch folder (default BUILD/checks/scan_shift)")
    parser.add_argument("--levels", nargs="+", default=[TILE, BLOCK], choices=[TILE, BLOCK])
    args = parser.parse_args()
    build = Path(args.build)
    work = Path(args.work) if args.work else build / "checks" / "scan_shift"
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        if "PDK_ROOT" not in os.environ:
            raise CannotRun("PDK_ROOT is not set")
        kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
        tile_netlist = build / TILE / "12_final.v"
        tile_chains = trace_chains(level_module(tile_netlist, TILE))
        for level in args.levels:
            if level == TILE:
                netlists = [tile_netlist]
                chains = tile_chains
            else:
                netlists = [tile_netlist, build / BLOCK / "12_final.v"]
                chains = trace_chains(level_module(netlists[-1], BLOCK), tile_chains)
            print(f"{level}: {len(chains)} chains traced in {netlists[-1]}, lengths "
                  f"{', '.join(str(length) for length, _ in chains)}")
            if len(chains) != EXPECTED_CHAINS[level]:
                failures.append(f"{level}: {len(chains)} chains, {EXPECTED_CHAINS[level]} expected")
            inverted = [str(index) for index, (_, polarity) in enumerate(chains) if polarity]
            if inverted:
                print(f"{level}: chains {', '.join(inverted)} invert the data")
            for chain, length, checked, wrong, unknown in run_level(level, netlists, work, kit, chains):
                print(f"{level} chain {chain:2d}: length {length}, {checked} bits checked, "
                      f"{wrong} mismatches, {unknown} X or Z")
                if wrong or unknown or checked <= length:
                    failures.append(f"{level} chain {chain}: {wrong} mismatches, {unknown} X or Z "
                                    f"in {checked} bits")
            print(f"scan {level}_chains {len(chains)}")
            print(f"scan {level}_longest_chain {max(length for length, _ in chains)}")
    except (CannotRun, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan: cannot run, {error}")
        return 1
    for failure in failures:
        print(f"FAIL scan: {failure}")
    if failures:
        return 1
    print("pass scan: every chain shifted its pattern unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
