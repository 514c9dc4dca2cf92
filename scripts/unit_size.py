#!/usr/bin/env python3
"""Generates the table of cells by unit of one level from a hierarchical synthesis.

Usage: python3 scripts/unit_size.py LEVEL [BUILD]   (from the project's root)
"""
import json
import os
import pathlib
import re
import subprocess
import sys

level = sys.argv[1]
build = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "build") / "size" / level
kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
liberty = kit / "sg13g2_stdcell_slow_1p08V_125C.lib"

# Units by the module of an instance; children take their parent's unit
# unless they match a rule of their own
rules = {
    "prach_tile": [
        (r"prach_lane\$prach_tile\.gen_lane\[(\d+)\]\.u_lane$", "Lane {0}"),
        (r"prach_tile_broadcast_input$", "Broadcast input register"),
        (r"prach_tile_seed_input$", "Seed input register"),
        (r"prach_tile_result_serializer$", "Result serializer"),
        (r"prach_tile$", "Rest of the tile's own logic"),
    ],
    "grazer_prach": [
        (r"sram_\w+\$", "SRAM wrappers (standard cells)"),
        (r"reset_sync\$|grazer_prach_tile_resets$", "Resets"),
        (r"feeder\$", "Feeder"),
        (r"sample_writer\$", "Sample writer"),
        (r"seed_generator\$", "Seed generator"),
        (r"result_collector\$", "Result collector with its banks' control"),
        (r"bin_output\$", "Bin output"),
        (r"ring_control\$", "Ring control and station"),
        (r"grazer_prach$", "Rest of the block's own logic"),
    ],
}[level]

# Hierarchical synthesis
build.joinpath("reports").mkdir(parents=True, exist_ok=True)
files = subprocess.run(["python3", "flow/rtl_files.py", level, "rtl"], check=True,
                       capture_output=True, text=True).stdout.split()
env = dict(os.environ, LEVEL=level, BUILD_DIR=str(build), RTL_FILES=" ".join(files), TMPDIR="/tmp")
subprocess.run(["yosys", "-q", "-l", str(build / "unit_size.log"), "-c", "scripts/unit_size.tcl"],
               env=env, check=True, stdout=subprocess.DEVNULL)
stat = json.loads((build / "reports/unit_size.json").read_text())["modules"]
modules = {name.lstrip("\\"): data["num_cells_by_type"] for name, data in stat.items()}

# Area and kind of every standard cell
area, kind = {}, {}
for match in re.finditer(r"\n  cell \((\w+)\) \{(.*?)\n  \}", liberty.read_text(), re.S):
    name, body = match.groups()
    area[name] = float(re.search(r"\n    area : ([\d.]+);", body).group(1))
    kind[name] = ("gate" if "clock_gating_integrated_cell" in body
                  else "flop" if re.search(r"\n    (ff|latch) \(", body) else "logic")

totals = {}
macros = {}


def unit_of(module, parent):
    for pattern, label in rules:
        found = re.search(pattern, module)
        if found:
            return label.format(*found.groups())
    if parent is None:
        sys.exit(f"no unit for module {module}")
    return parent


def walk(module, parent):
    unit = unit_of(module, parent)
    row = totals.setdefault(unit, dict(cells=0, buffers=0, flops=0, gates=0, area=0.0, buffer_area=0.0))
    for cell, count in modules[module].items():
        cell = cell.lstrip("\\")
        if cell in modules:
            for _ in range(count):
                walk(cell, unit)
        elif cell.startswith("RM_IHPSG13_"):
            macros[cell] = macros.get(cell, 0) + count
        elif cell == "prach_tile" and level == "grazer_prach":
            continue
        elif cell in area:
            row["cells"] += count
            row["area"] += count * area[cell]
            if cell.startswith("sg13g2_buf_"):
                row["buffers"] += count
                row["buffer_area"] += count * area[cell]
            row["flops"] += count * (kind[cell] == "flop")
            row["gates"] += count * (kind[cell] == "gate")
        else:
            sys.exit(f"unknown cell {cell} in {module}")


walk(level, None)
if not any(row["cells"] for row in totals.values()):
    sys.exit("no cells counted")


def table(rows):
    header = ["Unit", "Cells", "ABC buffers", "Cells without them", "Flops", "Clock gates",
              "Area (um2)", "Area without buffers (um2)"]
    print(".. list-table::\n   :header-rows: 1\n")
    for values in [header] + [[unit, f"{row['cells']:,}", f"{row['buffers']:,}",
                               f"{row['cells'] - row['buffers']:,}", f"{row['flops']:,}",
                               f"{row['gates']:,}", f"{row['area']:,.0f}",
                               f"{row['area'] - row['buffer_area']:,.0f}"] for unit, row in rows]:
        print("\n".join(("   * - " if i == 0 else "     - ") + v for i, v in enumerate(values)))
    print()


def add(rows):
    return {key: sum(row[key] for row in rows) for key in rows[0]}


# Units in rule order, then the sum
order = []
for _, label in rules:
    pattern = re.escape(label).replace(r"\{0\}", r"\d+")
    order += sorted(unit for unit in totals if re.fullmatch(pattern, unit))
rows = [(unit, totals[unit]) for unit in order]
table(rows + [("Sum", add([row for _, row in rows]))])

# Parts of the first lane: every flop by its register's name, and every other
# cell by the registers that it feeds. Logic that feeds the twiddle operand from
# the recursion's partial products counts with the recursion.
lane_parts = [
    ("Stage flags, clock gates and their enables", r"(operand|partial|product|term)_(valid|first|last)|result_load|u_\w+_gate"),
    ("Seed shadows and active step", r"seed_|active_"),
    ("Operand registers and twiddle select", r"operand_"),
    ("Sample products, partial (eight half multipliers)", r"partial_"),
    ("Twiddle recursion (eight half multipliers, sum, rounding)", r"rotation_"),
    ("Sample products, rounded sums of the halves", r"product_"),
    ("Terms of bins +r and -r", r"term_"),
    ("Accumulators", r"sum_"),
    ("Result shadow", r"result_words"),
]
if level == "prach_tile":
    netlist = json.loads((build / "unit_size_netlist.json").read_text())["modules"]
    lane = netlist["prach_lane$prach_tile.gen_lane[0].u_lane"]

    def part_of(name):
        for label, pattern in lane_parts:
            if re.match(pattern, name.lstrip("\\")):
                return label
        sys.exit(f"no lane part for {name}")

    driver, flop_part = {}, {}
    for name, cell in lane["cells"].items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"][pin] == "output":
                    driver[bit] = name
        if cell["type"] not in area or kind[cell["type"]] != "logic":
            flop_part[name] = part_of(name)

    # Registers fed by each cell, walking back from every register's inputs
    feeds = {name: set() for name in lane["cells"]}
    for name, part in flop_part.items():
        cell = lane["cells"][name]
        stack = [driver[bit] for pin, bits in cell["connections"].items()
                 if cell["port_directions"][pin] == "input" for bit in bits if bit in driver]
        while stack:
            current = stack.pop()
            if current in flop_part or part in feeds[current]:
                continue
            feeds[current].add(part)
            inputs = lane["cells"][current]["connections"]
            directions = lane["cells"][current]["port_directions"]
            stack += [driver[bit] for pin, bits in inputs.items()
                      if directions[pin] == "input" for bit in bits if bit in driver]
    recursion = lane_parts[4][0]
    # Cells fed by the recursion's partial products
    sinks = {}
    for name, cell in lane["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                for bit in bits:
                    sinks.setdefault(bit, []).append(name)
    reached = set()
    stack = [name for name, part in flop_part.items() if part == recursion]
    while stack:
        current = stack.pop()
        cell = lane["cells"][current]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    for other in sinks.get(bit, []):
                        if other not in flop_part and other not in reached:
                            reached.add(other)
                            stack.append(other)

    counts = {label: dict(cells=0, buffers=0, flops=0, gates=0, area=0.0, buffer_area=0.0)
              for label, _ in lane_parts + [("Shared by several parts", None)]}
    for name, cell in lane["cells"].items():
        if name in flop_part:
            part = flop_part[name]
        elif feeds[name] == {lane_parts[2][0]} and name in reached:
            part = recursion
        elif len(feeds[name]) == 1:
            part = next(iter(feeds[name]))
        else:
            part = "Shared by several parts"
        row = counts[part]
        if cell["type"] in modules:
            row["cells"] += 1
            row["gates"] += 1
            row["area"] += area["sg13g2_slgcp_1"]
            continue
        row["cells"] += 1
        row["area"] += area[cell["type"]]
        if cell["type"].startswith("sg13g2_buf_"):
            row["buffers"] += 1
            row["buffer_area"] += area[cell["type"]]
        row["flops"] += kind[cell["type"]] == "flop"
    rows = [(label, row) for label, row in counts.items() if row["cells"]]
    table(rows + [("Lane 0", add([row for _, row in rows]))])

if macros:
    print("Macros, not counted: " + ", ".join(f"{count} x {macro}" for macro, count in sorted(macros.items())))
