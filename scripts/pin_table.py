#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import sys
import textwrap
from pathlib import Path

from checklib import ROOT, CheckError, fail, openroad

COLUMNS = ["record", "name", "direction", "use", "layer", "x_min", "y_min", "x_max", "y_max"]
BEGIN = ".. pin table begin"
END = ".. pin table end"
TOUCH = 0.005
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def read_pins(args):
    table = args.work / "pins.csv"
    log = args.work / "pins.log"
    table.unlink(missing_ok=True)
    env = os.environ | {"PINS_DATABASE": str(args.database), "PINS_TABLE": str(table)}
    openroad("scripts/pin_table.tcl", env, log, args.timeout)
    if not table.is_file():
        fail(f"openroad wrote no {table}")

    with open(table, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != COLUMNS:
            fail(f"{table}: columns {reader.fieldnames}")
        rows = list(reader)
    outline = None
    pins = []
    for number, row in enumerate(rows, start=2):
        try:
            if row["record"] == "outline":
                values = [float(value) for value in row["x_min"].split()]
                outline = list(zip(values[0::2], values[1::2]))
            elif row["record"] == "pin":
                for key in ("x_min", "y_min", "x_max", "y_max"):
                    row[key] = float(row[key])
                pins.append(row)
            elif row["record"] == "end":
                if int(row["x_min"]) != len(rows) or number != len(rows) + 1:
                    fail(f"{table}: end record counts {row['x_min']} rows, the table has {len(rows)}")
                break
            else:
                fail(f"{table} line {number}: unknown record {row['record']!r}")
        except (TypeError, ValueError):
            fail(f"{table} line {number}: cannot read {row}")
    else:
        fail(f"{table} has no end record")
    if not outline or len(outline) < 4:
        fail(f"{table} gives no die outline")
    if not pins:
        fail(f"{table} lists no pins")
    return outline, pins


# EDGES
# Each side of the outline is named by the side of the bounding box it lies
# on, or else as a side of the notch.
def edges(outline):
    if outline[0] == outline[-1]:
        outline = outline[:-1]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    box = (min(xs), min(ys), max(xs), max(ys))
    sides = []
    for start, end in zip(outline, outline[1:] + outline[:1]):
        if start[1] == end[1]:
            fixed, low, high, axis = start[1], min(start[0], end[0]), max(start[0], end[0]), "y"
            name = {box[1]: "south", box[3]: "north"}.get(fixed, "notch's south")
        elif start[0] == end[0]:
            fixed, low, high, axis = start[0], min(start[1], end[1]), max(start[1], end[1]), "x"
            name = {box[0]: "west", box[2]: "east"}.get(fixed, "notch's west")
        else:
            fail(f"the outline has a slanted side from {start} to {end}")
        sides.append({"name": f"{name} edge", "axis": axis, "fixed": fixed, "low": low, "high": high})
    return sides, box


def pin_edge(pin, sides):
    for side in sides:
        if side["axis"] == "y":
            touches = min(abs(pin["y_min"] - side["fixed"]), abs(pin["y_max"] - side["fixed"])) <= TOUCH
            inside = side["low"] - TOUCH <= pin["x_min"] and pin["x_max"] <= side["high"] + TOUCH
            along = (pin["x_min"] + pin["x_max"]) / 2
        else:
            touches = min(abs(pin["x_min"] - side["fixed"]), abs(pin["x_max"] - side["fixed"])) <= TOUCH
            inside = side["low"] - TOUCH <= pin["y_min"] and pin["y_max"] <= side["high"] + TOUCH
            along = (pin["y_min"] + pin["y_max"]) / 2
        if touches and inside:
            return side, along
    return None, None


def bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_rows(pins, sides):
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, along = pin_edge(pin, sides)
        if side is None:
            fail(f"pin {pin['name']} at ({pin['x_min']}, {pin['y_min']}) lies on no edge of the outline")
        width, depth = pin["x_max"] - pin["x_min"], pin["y_max"] - pin["y_min"]
        if side["axis"] == "x":
            width, depth = depth, width
        size = f"{width:.2f} x {depth:.2f}"
        placed.append((side["name"], along, pin, size))
    names = [pin["name"] for _, _, pin, _ in placed]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        fail(f"ports with more than one pin shape: {', '.join(twice)}")

    # Runs of one bus in bit order along one edge make one row
    order = {"south edge": 0, "west edge": 1, "notch's south edge": 2, "notch's west edge": 3}
    placed.sort(key=lambda item: (order.get(item[0], 9), item[0], item[1]))
    rows = []
    for edge, along, pin, size in placed:
        base, bit = bus(pin["name"])
        last = rows[-1] if rows else None
        if (last and last["edge"] == edge and last["base"] == base and bit is not None and last["bits"]
                and bit == last["bits"][-1] + 1 and last["layer"] == pin["layer"] and last["size"] == size):
            last["bits"].append(bit)
            last["to"] = along
            continue
        rows.append({"edge": edge, "base": base, "bits": [] if bit is None else [bit], "direction":
                     DIRECTIONS.get(pin["direction"], pin["direction"]), "layer": pin["layer"], "size": size,
                     "from": along, "to": along})
    return rows, len(placed)


def power_rows(pins):
    straps = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        horizontal = pin["x_max"] - pin["x_min"] > pin["y_max"] - pin["y_min"]
        width = (pin["y_max"] - pin["y_min"]) if horizontal else (pin["x_max"] - pin["x_min"])
        ends = (pin["x_min"], pin["x_max"]) if horizontal else (pin["y_min"], pin["y_max"])
        centre = (pin["y_min"] + pin["y_max"]) / 2 if horizontal else (pin["x_min"] + pin["x_max"]) / 2
        key = (pin["name"], pin["layer"], "horizontal" if horizontal else "vertical", round(width, 3), ends)
        straps.setdefault(key, []).append(centre)
    rows = []
    for (net, layer, direction, width, ends), centres in sorted(straps.items(), key=lambda item: (item[0][0], min(item[1]))):
        centres.sort()
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append({"net": net, "layer": layer, "direction": direction, "width": width, "ends": ends,
                     "count": len(centres), "first": centres[0], "last": centres[-1],
                     "pitch": "/".join(f"{step:g}" for step in steps) or "-"})
    if not rows:
        fail("the database has no supply pins")
    return rows


# TABLES
def list_table(header, rows, widths=None):
    text = [".. list-table::", "   :header-rows: 1"]
    if widths:
        text.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    text.append("")
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return text


def render(source, signals, count, supplies):
    def port(row):
        if not row["bits"]:
            return row["base"]
        if len(row["bits"]) == 1:
            return f"{row['base']}[{row['bits'][0]}]"
        return f"{row['base']}[{row['bits'][-1]}:{row['bits'][0]}]"

    def paragraph(words):
        return textwrap.wrap(words, 78) + [""]

    text = [f".. Generated by scripts/pin_table.py from {source}; not edited by hand.", ""]
    text += paragraph(f"The {count} signal pins, by edge and in order along it (west to east on a horizontal edge, "
                      "south to north on a vertical one). A bus runs from bit 0 at the first position to its top "
                      "bit at the last. Positions are pin centres along the edge in um, and sizes are width x "
                      "depth in um.")
    signal_table = [[row["edge"], port(row), row["direction"], row["layer"], row["size"], f"{row['from']:.2f}",
                     f"{row['to']:.2f}"] for row in signals]
    text += list_table(["Edge", "Port", "Dir", "Layer", "Size", "First", "Last"], signal_table)
    layers = sorted({row["layer"] for row in supplies})
    text.append("")
    text += paragraph(f"The supply pins are the {' and '.join(layers)} straps themselves, in um: the centres across "
                      "the straps and the ends along them.")
    supply_table = [[row["net"], f"{row['layer']} ({row['direction']})", row["count"], f"{row['width']:g}", row["pitch"],
                     f"{row['first']:.2f} to {row['last']:.2f}", f"{row['ends'][0]:.2f} to {row['ends'][1]:.2f}"]
                    for row in supplies]
    text += list_table(["Net", "Layer", "Straps", "Width", "Pitch", "Centres", "Ends"], supply_table)
    return "\n".join(text) + "\n"


def write_into(path, text):
    if not path.is_file():
        fail(f"{path} not found")
    lines = path.read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.rstrip() == BEGIN]
    ends = [index for index, line in enumerate(lines) if line.rstrip() == END]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} needs exactly one '{BEGIN}' line followed by one '{END}' line")
    body = ["\n", text, "\n"]
    path.write_text("".join(lines[:starts[0] + 1] + body + lines[ends[0]:]))


def main():
    parser = argparse.ArgumentParser(description="The block's pin table from its final database.")
    parser.add_argument("--database", type=Path, default=Path("build/rxeq/6_final.odb"))
    parser.add_argument("--source", help="how the table names the database (default: its path)")
    parser.add_argument("--work", type=Path, default=Path("build/checks/pins"))
    parser.add_argument("--table", type=Path, help="write the table to this file")
    parser.add_argument("--into", type=Path, help=f"replace the lines between '{BEGIN}' and '{END}' in this file")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()
    args.table = args.table and args.table.resolve()
    args.into = args.into and args.into.resolve()
    os.chdir(ROOT)

    try:
        if not shutil.which("openroad"):
            fail("openroad not found on PATH")
        for path in (args.database, Path("scripts/pin_table.tcl")):
            if not path.is_file():
                fail(f"{path} not found")
        args.work.mkdir(parents=True, exist_ok=True)
        outline, pins = read_pins(args)
        sides, _ = edges(outline)
        signals, count = signal_rows(pins, sides)
        supplies = power_rows(pins)
        text = render(args.source or str(args.database), signals, count, supplies)
        (args.work / "pins.rst").write_text(text)
        if args.table:
            args.table.parent.mkdir(parents=True, exist_ok=True)
            args.table.write_text(text)
        if args.into:
            write_into(args.into, text)
    except (CheckError, OSError) as error:
        print(f"pin_table: ERROR {error}")
        return 2
    print(f"pin_table: {count} signal pins in {len(signals)} rows, {len(supplies)} supply rows, "
          f"written to {args.table or args.into or args.work / 'pins.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
