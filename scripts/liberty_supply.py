#!/usr/bin/env python3
"""Supply pins, leakage and outline area for a view from write_timing_model."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

POWER, GROUND = "VDD", "VSS"
UNITS = {"fW": Decimal("1e-15"), "pW": Decimal("1e-12"), "nW": Decimal("1e-9"),
         "uW": Decimal("1e-6"), "mW": Decimal("1e-3"), "W": Decimal(1)}
HEADER = re.compile(r"^(\s*)(\w+)\s*\(([^)]*)\)\s*\{\s*$")


class Fault(Exception):
    pass


def number(text, what):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Fault(f"{what}: '{text}' is not a number") from None


def only(matches, what):
    if len(matches) != 1:
        raise Fault(f"{what}: found {len(matches)}, expected one")
    return matches[0]


def kit_voltage(path):
    text = Path(path).read_text()
    return only(re.findall(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M), f"nom_voltage in {path}")


# Leakage column of the Total row, in watts, and as written
def report_leakage(path):
    lines = Path(path).read_text().splitlines()
    columns = only([line.split() for line in lines if line.split()[:1] == ["Group"]], f"column header in {path}")
    if columns != ["Group", "Internal", "Switching", "Leakage", "Total"]:
        raise Fault(f"{path}: unexpected columns {' '.join(columns)}")
    total = only([line.split() for line in lines if line.split()[:1] == ["Total"]], f"Total row in {path}")
    if len(total) < 5:
        raise Fault(f"{path}: short Total row {' '.join(total)}")
    watts = number(total[3], f"leakage in {path}")
    if watts <= 0:
        raise Fault(f"{path}: leakage {total[3]} W is not positive")
    return watts, total[3]


# SIZE of the cell's MACRO, and its supply pins' USE
def lef_outline(path, cell):
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}\n", text, re.M | re.S)
    if not body:
        raise Fault(f"{path}: no MACRO {cell}")
    width, height = only(re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body.group(1), re.M),
                         f"SIZE of {cell} in {path}")
    for pin, use in ((POWER, "POWER"), (GROUND, "GROUND")):
        if not re.search(rf"^  PIN {pin}\n(?:    .*\n)*?    USE {use} ;", body.group(1), re.M):
            raise Fault(f"{path}: no PIN {pin} with USE {use}")
    return number(width, "LEF width"), number(height, "LEF height")


def plain(value):
    return format(value.normalize(), "f")


def edit(view, lef, supply, report):
    lines = Path(view).read_text().splitlines()
    if any("voltage_map" in line or "pg_pin" in line or "cell_leakage_power" in line for line in lines):
        raise Fault(f"{view}: already carries supply pins or leakage")

    library = only([line for line in lines if line.startswith("library (")], f"library group in {view}")
    unit = only([re.sub(r"[\s\";]", "", line.split(":", 1)[1]) for line in lines
                 if line.strip().startswith("leakage_power_unit")], f"leakage_power_unit in {view}")
    scale = re.fullmatch(r"(1|10|100)(fW|pW|nW|uW|mW|W)", unit)
    if not scale:
        raise Fault(f"{view}: unknown leakage_power_unit {unit}")
    unit_watts = Decimal(scale.group(1)) * UNITS[scale.group(2)]

    voltage = kit_voltage(supply)
    written = only([line.split(":", 1)[1].strip(" ;") for line in lines if line.strip().startswith("nom_voltage")],
                   f"nom_voltage in {view}")
    if number(written, "view nom_voltage") != number(voltage, "kit nom_voltage"):
        raise Fault(f"{view}: nom_voltage {written}, the kit's library {Path(supply).name} has {voltage}")

    watts, written_watts = report_leakage(report)
    leakage = plain(watts / unit_watts)
    cell_line = only([line for line in lines if re.match(r"^\s*cell\s*\(", line)], f"cell group in {view}")
    cell = re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', cell_line).group(1)
    width, height = lef_outline(lef, cell)
    area = plain(width * height)

    # Walk the groups: library, cell, pins and buses with their members
    out = []
    stack = []
    signal_pins = 0
    removed = []
    skip_depth = None
    pg_done = area_done = voltage_done = False
    for line in lines:
        braces = line.count("{") + line.count("}")
        if braces > 1:
            raise Fault(f"{view}: more than one brace on a line: {line.strip()}")
        header = HEADER.match(line)
        if skip_depth is not None:
            if header:
                stack.append(header.group(2))
            elif line.strip() == "}":
                stack.pop()
                if len(stack) == skip_depth:
                    skip_depth = None
            continue

        if header:
            indent, kind, name = header.group(1), header.group(2), header.group(3).strip('"')
            in_cell = stack == ["library", "cell"]
            in_bus = stack == ["library", "cell", "bus"]
            if in_cell and kind == "pin" and name in (POWER, GROUND):
                removed.append(name)
                skip_depth = len(stack)
                stack.append(kind)
                continue
            if in_cell and kind in ("pin", "bus") and not pg_done:
                out += [f"{indent}pg_pin ({POWER}) {{", f"{indent}  voltage_name : {POWER};",
                        f"{indent}  pg_type : primary_power;", f"{indent}}}",
                        f"{indent}pg_pin ({GROUND}) {{", f"{indent}  voltage_name : {GROUND};",
                        f"{indent}  pg_type : primary_ground;", f"{indent}}}"]
                pg_done = True
            out.append(line)
            stack.append(kind)
            if (in_cell and kind in ("pin", "bus")) or (in_bus and kind == "pin"):
                out += [f"{indent}  related_power_pin : {POWER};", f"{indent}  related_ground_pin : {GROUND};"]
                signal_pins += 1
            continue

        if line.strip() == "}":
            if not stack:
                raise Fault(f"{view}: unbalanced braces")
            stack.pop()
        elif "{" in line or "}" in line:
            raise Fault(f"{view}: unexpected group line: {line.strip()}")
        elif stack == ["library"] and line.strip().startswith("nom_voltage"):
            indent = re.match(r"^\s*", line).group(0)
            out += [line, f"{indent}voltage_map ({POWER}, {voltage});", f"{indent}voltage_map ({GROUND}, 0);"]
            voltage_done = True
            continue
        elif stack == ["library", "cell"] and re.match(r"^\s*area\s*:", line):
            indent = re.match(r"^\s*", line).group(0)
            out += [f"{indent}area : {area};", f"{indent}cell_leakage_power : {leakage};"]
            area_done = True
            continue
        out.append(line)

    if stack:
        raise Fault(f"{view}: unbalanced braces")
    for done, what in ((voltage_done, "nom_voltage in the library group"), (area_done, "area in the cell group"),
                       (pg_done, "signal pin or bus in the cell group")):
        if not done:
            raise Fault(f"{view}: no {what}")

    comment = ["/* Edited by scripts/liberty_supply.py after write_timing_model:",
               f"   voltage_map and pg_pin {POWER} at {voltage} V (nom_voltage of {Path(supply).name}), {GROUND} at 0 V,",
               f"   related_power_pin and related_ground_pin on {signal_pins} pin and bus groups,",
               f"   cell_leakage_power {leakage} (unit {unit}) from the Total row of {report} ({written_watts} W),",
               f"   area {area} um2 from SIZE {width} BY {height} in {lef}"]
    if removed:
        comment.append(f"   signal pin groups {' '.join(removed)} replaced by the pg_pin groups")
    comment[-1] += " */"
    Path(view).write_text("\n".join(comment + out) + "\n")
    print(f"liberty_supply {library.split()[1]}: {POWER} {voltage} V, leakage {leakage} (unit {unit}, {written_watts} W) "
          f"from {report}, area {area} um2, {signal_pins} pin and bus groups, "
          f"{len(removed)} supply signal pins taken out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty written by write_timing_model, edited in place")
    parser.add_argument("--lef", required=True, help="the level's LEF, whose SIZE gives the area")
    parser.add_argument("--supply", required=True, help="the kit's cell Liberty of the corner, for nom_voltage")
    parser.add_argument("--power", required=True, help="report_power of the level at the corner")
    args = parser.parse_args()
    try:
        edit(args.view, args.lef, args.supply, args.power)
    except (Fault, OSError) as error:
        print(f"liberty_supply: FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
