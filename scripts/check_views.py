#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import CheckError, fail

TOP = "rxeq"
MODES = ["func", "shift"]
CORNERS = ["ss", "ff", "tt"]
CHECKS = ["gds", "lef", "netlist", "lib", "sdc"]

# TOLERANCES
# A check or delay arc may differ from flat timing by 1 ps, which covers the
# 10 fs rounding of the Liberty and the interpolation of its load tables at
# the output's own load. Slack of a hand-off SDC must equal the project's to
# the 0.1 ps that both are printed to. The model's load tables are only
# reported at the environment's 10 fF, because OpenSTA builds them from the
# driver's table alone, without the wire between driver and port.
ARC_NS = 0.001
SLACK_NS = 0.00015
ENVIRONMENT_LOAD_PF = 0.010
GRID_UM = 0.0005

# The abstract leaves met5 open from the west and east edges to each supply
# strap end within reach, one met5 spacing around the strap and onto it.
MET5_SPACING_UM = 1.6
FEED_REACH_UM = 12.0


def run_session(arguments, work, name, environment):
    figures = work / f"{name}.tsv"
    log = work / f"{name}.log"
    figures.unlink(missing_ok=True)
    command = arguments.openroad.split() + ["scripts/check_views.tcl"]
    env = dict(os.environ, BUILD_DIR=str(arguments.build), FIGURES=str(figures), **environment)
    with open(log, "w") as output:
        result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout)
    if result.returncode != 0:
        fail(f"{name}: openroad exited with {result.returncode}, see {log}")
    if not figures.exists():
        fail(f"{name}: openroad wrote no figures, see {log}")
    text = log.read_text()
    error = re.search(r"^\[ERROR[^\n]*", text, re.M)
    if error:
        fail(f"{name}: {error.group(0)}")
    rows = [line.split("\t") for line in figures.read_text().splitlines() if line]
    if not rows:
        fail(f"{name}: no figures in {figures}")
    return rows


def read_die_outline(def_path):
    with open(def_path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA (.*);", line)
            if match:
                values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                points = [(values[i] / units, values[i + 1] / units) for i in range(0, len(values), 2)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                return points
            if line.startswith("COMPONENTS"):
                break
    fail(f"{def_path} has no DIEAREA")


def same(a, b, grid=GRID_UM):
    return abs(a - b) <= grid


def inside_polygon(x, y, polygon):
    # Closed test: a point on the outline counts as inside.
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and same(x, x0) and min(y0, y1) - GRID_UM <= y <= max(y0, y1) + GRID_UM:
            return True
        if y0 == y1 and same(y, y0) and min(x0, x1) - GRID_UM <= x <= max(x0, x1) + GRID_UM:
            return True
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y):
            if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
    return crossings % 2 == 1


def rect_inside(rect, polygon):
    x0, y0, x1, y1 = rect
    if not all(inside_polygon(x, y, polygon) for x, y in [(x0, y0), (x0, y1), (x1, y0), (x1, y1)]):
        return False
    return not any(x0 + GRID_UM < x < x1 - GRID_UM and y0 + GRID_UM < y < y1 - GRID_UM for x, y in polygon)


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def overlap(a, b):
    return a[0] < b[2] - GRID_UM and b[0] < a[2] - GRID_UM and a[1] < b[3] - GRID_UM and b[1] < a[3] - GRID_UM


def edge_of(rect, polygon):
    # The outline segments that the pin's shape touches, each named by its
    # side and its position.
    x0, y0, x1, y1 = rect
    found = []
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and (same(x0, ax) or same(x1, ax)) and min(ay, by) - GRID_UM <= y0 and y1 <= max(ay, by) + GRID_UM:
            found.append(f"x={ax:g}")
        if ay == by and (same(y0, ay) or same(y1, ay)) and min(ax, bx) - GRID_UM <= x0 and x1 <= max(ax, bx) + GRID_UM:
            found.append(f"y={ay:g}")
    return ",".join(found) if found else "none"


# ABSTRACT
def parse_lef(path):
    macro = None
    size = None
    pins = defaultdict(list)
    uses = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and macro:
            pin, section = words[1], "pin"
        elif keyword == "USE" and section == "pin":
            uses[pin] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section == "pin":
            pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
        elif keyword == "RECT" and section == "obs":
            obstructions.append((layer, "rect", [float(value) for value in words[1:5]]))
        elif keyword == "POLYGON" and section == "obs":
            values = [float(value) for value in words[1:]]
            obstructions.append((layer, "polygon", list(zip(values[::2], values[1::2]))))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "ORIGIN",
                         "DIRECTION", "PORT", "SHAPE", "SYMMETRY", "END", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "SITE"):
            pass
        else:
            fail(f"{path}:{number}: unexpected line '{line.strip()}'")
    if macro != TOP or size is None:
        fail(f"{path}: no MACRO {TOP} with a SIZE")
    return size, pins, uses, obstructions


def check_lef(arguments, layout, problems):
    path = arguments.lef or arguments.views / f"{TOP}.lef"
    first = Path(path).read_text().splitlines()[0]
    if not first.startswith("# Generated by"):
        problems.append(f"lef: first line does not say it is generated: {first}")
    outline = read_die_outline(arguments.build / "6_final.def")
    size, pins, uses, obstructions = parse_lef(path)
    die = [float(value) for value in layout["die"][0]]
    if not (same(size[0], die[2] - die[0]) and same(size[1], die[3] - die[1])):
        problems.append(f"lef: SIZE {size[0]:g} x {size[1]:g} is not the die's {die[2] - die[0]:g} x {die[3] - die[1]:g}")

    database = defaultdict(list)
    kinds = {}
    for name, kind, layer, *box in layout["pin"]:
        database[name].append((layer, tuple(float(value) for value in box)))
        kinds[name] = kind
    mismatches = 0
    for name in sorted(set(database) | set(pins)):
        if name not in pins:
            problems.append(f"lef: pin {name} of the database is missing")
            mismatches += 1
            continue
        if name not in database:
            problems.append(f"lef: pin {name} is not in the database")
            mismatches += 1
            continue
        if kinds[name] in ("POWER", "GROUND"):
            if uses.get(name) != kinds[name]:
                problems.append(f"lef: pin {name} has USE {uses.get(name)}, the database {kinds[name]}")
                mismatches += 1
            continue
        lef_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in pins[name])
        db_shapes = sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in database[name])
        lef_edges = sorted(edge_of(box, outline) for _, box in lef_shapes)
        db_edges = sorted(edge_of(box, outline) for _, box in db_shapes)
        if lef_shapes != db_shapes or lef_edges != db_edges:
            problems.append(f"lef: pin {name} is {lef_shapes} on edge {lef_edges}, "
                            f"the database has {db_shapes} on edge {db_edges}")
            mismatches += 1
        elif "none" in lef_edges or not all(rect_inside(box, outline) for _, box in lef_shapes):
            problems.append(f"lef: pin {name} {lef_shapes} is not on the outline's edge inside the block")
            mismatches += 1

    layers = defaultdict(list)
    for layer, kind, shape in obstructions:
        layers[layer].append((kind, shape))
        if kind == "polygon":
            if sorted(shape) != sorted(outline):
                problems.append(f"lef: blockage on {layer} is {shape}, not the die outline")
        elif not rect_inside(shape, outline):
            problems.append(f"lef: blockage {shape} on {layer} reaches outside the outline")
    if not layers:
        problems.append("lef: no blockages")

    # Each layer must be blocked over the whole L, except on met5 the feed
    # corridors from the west and east edges to the supply straps' ends.
    supply = [box for name, use in uses.items() if use in ("POWER", "GROUND")
              for layer, box in pins[name] if layer == "met5"]
    left, right = min(x for x, _ in outline), max(x for x, _ in outline)
    corridors = []
    for x0, y0, x1, y1 in supply:
        if x0 - left <= FEED_REACH_UM:
            corridors.append((left, y0 - MET5_SPACING_UM, x0 + MET5_SPACING_UM, y1 + MET5_SPACING_UM))
        if right - x1 <= FEED_REACH_UM:
            corridors.append((x1 - MET5_SPACING_UM, y0 - MET5_SPACING_UM, right, y1 + MET5_SPACING_UM))
    outline_area = polygon_area(outline)
    for layer, shapes in sorted(layers.items()):
        open_areas = corridors if layer == "met5" else []
        rects = [shape for kind, shape in shapes if kind == "rect"]
        area = sum(polygon_area(shape) for kind, shape in shapes if kind == "polygon")
        area += sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)
        overlaps = [(a, b) for index, a in enumerate(rects + open_areas)
                    for b in (rects + open_areas)[index + 1:] if overlap(a, b)]
        if overlaps:
            problems.append(f"lef: {len(overlaps)} blockages and feed corridors on {layer} overlap, such as "
                            f"{overlaps[0]}")
        if rects and any(kind == "polygon" for kind, _ in shapes):
            problems.append(f"lef: {layer} is blocked by both rectangles and a polygon")
        corridor_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in open_areas)
        if abs(area + corridor_area - outline_area) > GRID_UM * GRID_UM * 4 * (len(rects) + len(open_areas) + 1):
            problems.append(f"lef: blockages on {layer} cover {area:.3f} um2 and its feed corridors "
                            f"{corridor_area:.3f} um2, the outline {outline_area:.3f} um2")
    if not corridors:
        problems.append("lef: no met5 supply strap ends near the west or east edge")
    print(f"lef: {len(pins)} pins, {mismatches} mismatched; {len(obstructions)} blockages on "
          f"{len(layers)} layers, {len(corridors)} feed corridors on met5, outline {outline}")


# NETLISTS
def parse_netlist(path):
    text = Path(path).read_text()
    if not text.startswith("// Generated by"):
        fail(f"{path}: first line does not say it is generated")
    module = re.search(r"^module (\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not module or module.group(1) != TOP:
        fail(f"{path}: no module {TOP}")
    widths = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                widths[f"{name}[{bit}]"] = direction
        else:
            widths[name] = direction
    instances = {}
    supplied = 0
    body = text[module.end():]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        instances[name] = master
        if re.search(r"\.(VPWR|vccd1)\(", connections):
            supplied += 1
    return widths, instances, supplied


def unescape(name):
    return name.replace("\\", "")


def check_netlists(arguments, layout, problems):
    database = {unescape(name): master for name, master in layout["instance"]}
    signals = {name for name, kind, *_ in layout["pin"] if kind not in ("POWER", "GROUND")}
    supplies = {name for name, kind, *_ in layout["pin"] if kind in ("POWER", "GROUND")}
    for file, expected, powered in [(f"{TOP}.v", signals, False), (f"{TOP}_power.v", signals | supplies, True)]:
        ports, instances, supplied = parse_netlist(arguments.views / file)
        instances = {unescape(name): master for name, master in instances.items()}
        if set(ports) != expected:
            problems.append(f"netlist {file}: ports differ from the database's: "
                            f"{sorted(set(ports) ^ expected)[:10]}")
        missing = sorted(set(database) - set(instances))
        extra = sorted(set(instances) - set(database))
        wrong = sorted(name for name in set(instances) & set(database) if instances[name] != database[name])
        for label, names in [("missing", missing), ("not in the database", extra), ("of another master", wrong)]:
            if names:
                problems.append(f"netlist {file}: {len(names)} instances {label}, such as {names[:5]}")
        if powered and supplied != len(instances):
            problems.append(f"netlist {file}: {len(instances) - supplied} instances without a supply connection")
        if not powered and supplied:
            problems.append(f"netlist {file}: {supplied} instances with a supply connection")
        print(f"netlist {file}: {len(ports)} ports, {len(instances)} instances against {len(database)} in the database")


# LAYOUT STREAM
def check_gds(arguments, layout, problems):
    import klayout.db as kdb

    path = arguments.views / f"{TOP}.gds"
    stream = kdb.Layout()
    stream.read(str(path))
    tops = [cell.name for cell in stream.top_cells()]
    if tops != [TOP]:
        problems.append(f"gds: top cells {tops}, not [{TOP}]")
        return
    top = stream.cell(TOP)
    box = top.dbbox()
    die = [float(value) for value in layout["die"][0]]
    if not all(same(a, b, 0.001) for a, b in zip([box.left, box.bottom, box.right, box.top], die)):
        problems.append(f"gds: {TOP} spans {box}, the die {die}")
    masters = set(layout_masters(layout))
    empty = []
    for index in top.called_cells():
        cell = stream.cell(index)
        if cell.is_empty() or (cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in stream.layer_indexes())):
            empty.append(cell.name)
    absent = sorted(master for master in masters if stream.cell(master) is None)
    if empty:
        problems.append(f"gds: {len(empty)} referenced cells without a layout, such as {empty[:5]}")
    if absent:
        problems.append(f"gds: masters without a cell: {absent[:5]}")
    print(f"gds: top {TOP}, {len(list(top.called_cells()))} cells below it, {len(empty)} of them without a layout; "
          f"bounding box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g}")


def layout_masters(layout):
    return {master for _, master in layout["instance"]}


# TIMING MODELS
def parse_liberty(path):
    text = Path(path).read_text()
    if not text.startswith("/* Generated by"):
        fail(f"{path}: first line does not say it is generated")
    arcs = []
    capacitance = {}
    pin = None
    arc = None
    table = None
    depth = 0
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        elif stripped.startswith("timing()"):
            arc = {"pin": pin, "tables": {}}
            arc_depth = depth
        elif arc is not None:
            match = re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([\w\[\]]+)"?\s*;', stripped)
            if match:
                arc[match.group(1)] = match.group(2)
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\((\w+)\)", stripped)
            if match:
                table = {"index": None}
                arc["tables"][match.group(1)] = table
            match = re.match(r'index_1\("([^"]*)"\)', stripped)
            if match and table is not None:
                table["index"] = [float(value) for value in match.group(1).split(",")]
            match = re.match(r'values\("([^"]*)"\)', stripped)
            if match and table is not None:
                table["values"] = [float(value) for value in match.group(1).split(",")]
        elif pin is not None:
            match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)\s*;", stripped)
            if match:
                capacitance[pin] = float(match.group(1))
        depth += stripped.count("{") - stripped.count("}")
        if arc is not None and depth <= arc_depth:
            arcs.append(arc)
            arc = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if not arcs:
        fail(f"{path}: no timing arcs")
    return arcs, capacitance


def interpolate(table, load):
    index, values = table["index"], table["values"]
    if index is None:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def check_lib(arguments, mode, corner, rows, problems):
    path = arguments.views / f"{TOP}_{mode}_{corner}.lib"
    arcs, capacitance = parse_liberty(path)
    flat = {}
    unannotated = None
    for row in rows:
        kind = row[0]
        if kind == "unannotated":
            unannotated = int(row[1])
        elif kind == "check":
            _, pin, check, clock, edge, data, value = row
            flat[("check", pin, check, clock, edge, data)] = float(value)
        elif kind == "output":
            _, pin, clock, launch, out, load, value = row
            flat[("output", pin, clock, launch, out, float(load))] = float(value)
        elif kind == "through":
            _, pin, output, data, out, value = row
            key = ("through", pin, output, out)
            flat[key] = max(flat.get(key, float("-inf")), float(value))
        elif kind == "tree":
            _, clock, edge, least, most = row
            flat[("tree", clock, edge, "min")] = float(least)
            flat[("tree", clock, edge, "max")] = float(most)
        else:
            fail(f"arcs_{mode}_{corner}: unknown figure {row}")
    if unannotated is None:
        fail(f"arcs_{mode}_{corner}: no parasitic annotation figure")
    if unannotated:
        problems.append(f"spef {TOP}_{corner}.spef: {unannotated} drivers unannotated")

    used = set()
    loaded = []
    worst = 0.0
    compared = 0
    mismatched = 0

    def compare(label, model, key, tolerance):
        nonlocal worst, compared, mismatched
        compared += 1
        if key not in flat:
            problems.append(f"lib {mode} {corner}: {label} has no flat path")
            mismatched += 1
            return
        used.add(key)
        difference = model - flat[key]
        worst = max(worst, abs(difference))
        if abs(difference) > tolerance:
            problems.append(f"lib {mode} {corner}: {label} is {model:.5f} ns, flat {flat[key]:.5f} ns")
            mismatched += 1

    for arc in arcs:
        kind = arc.get("timing_type")
        pin = arc["pin"]
        related = arc.get("related_pin")
        tables = arc["tables"]
        check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind or "")
        if check:
            edge = "rise" if check.group(2) == "rising" else "fall"
            for name, data in [("rise_constraint", "rise"), ("fall_constraint", "fall")]:
                if name in tables:
                    compare(f"{check.group(1)} {pin} to {related} {edge}, data {data}", tables[name]["values"][0],
                            ("check", pin, check.group(1), related, edge, data), ARC_NS)
        elif kind in ("rising_edge", "falling_edge"):
            launch = "rise" if kind == "rising_edge" else "fall"
            for name, out in [("cell_rise", "rise"), ("cell_fall", "fall")]:
                if name not in tables:
                    continue
                own = capacitance[pin]
                compare(f"{related} {launch} to {pin} {out}", interpolate(tables[name], own),
                        ("output", pin, related, launch, out, 0.0), ARC_NS)
                key = ("output", pin, related, launch, out, ENVIRONMENT_LOAD_PF)
                if key in flat:
                    used.add(key)
                    loaded.append((interpolate(tables[name], own + ENVIRONMENT_LOAD_PF) - flat[key], pin))
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            side = kind[:3]
            for name, edge in [("cell_rise", "rise"), ("cell_fall", "fall")]:
                if name in tables:
                    compare(f"{pin} {edge} {side} clock tree", tables[name]["values"][0], ("tree", pin, edge, side), ARC_NS)
        elif kind in (None, "combinational"):
            for name, out in [("cell_rise", "rise"), ("cell_fall", "fall")]:
                if name in tables:
                    compare(f"{related} to {pin} {out}", interpolate(tables[name], capacitance[pin]),
                            ("through", related, pin, out), ARC_NS)
        else:
            problems.append(f"lib {mode} {corner}: arc type {kind} on {pin} is not checked")
            mismatched += 1

    for key in sorted(set(flat) - used, key=str):
        problems.append(f"lib {mode} {corner}: flat timing has {key}, the model no arc")
        mismatched += 1
    print(f"lib {mode} {corner}: {compared} arc figures, {mismatched} off, largest difference {worst * 1000:.2f} ps")
    if loaded:
        low, high = min(loaded), max(loaded)
        print(f"lib {mode} {corner}: note: at 10 fF the load tables differ from flat timing by "
              f"{low[0] * 1000:+.1f} ps ({low[1]}) to {high[0] * 1000:+.1f} ps ({high[1]})")


# HAND-OFF CONSTRAINTS
def check_sdc(arguments, mode, corner, sessions, problems):
    path = arguments.views / f"{TOP}_{mode}_{corner}.sdc"
    text = Path(path).read_text()
    if not text.startswith("# Generated by"):
        problems.append(f"sdc {mode} {corner}: first line does not say it is generated")
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\b", line) or "$" in line.split("#")[0]:
            problems.append(f"sdc {mode} {corner}:{number}: '{line.strip()}' is not resolved")
    reasons = [line.strip() for line in text.splitlines() if line.strip().startswith("#")]
    pending = [f"constraints/{arguments.constraints}_{mode}.sdc"]
    seen = set()
    while pending:
        sdc = pending.pop(0)
        if sdc in seen:
            continue
        seen.add(sdc)
        source = Path(sdc).read_text()
        pending += [f"constraints/{name}" for name in re.findall(r"constraints_dir/(\S+\.sdc)", source)]
        for line in source.splitlines():
            if line.strip().startswith("#") and line.strip() not in reasons:
                problems.append(f"sdc {mode} {corner}: comment '{line.strip()}' of {sdc} is missing")

    figures = {}
    for label in ("project", "handoff"):
        figures[label] = {tuple(row[:-1]): float(row[-1]) for row in sessions[(mode, corner, label)].result()}
    worst = 0.0
    for key in sorted(set(figures["project"]) | set(figures["handoff"])):
        if key not in figures["project"] or key not in figures["handoff"]:
            problems.append(f"sdc {mode} {corner}: {' '.join(key)} only in the "
                            f"{'project' if key in figures['project'] else 'hand-off'} SDC")
            continue
        project, handoff = figures["project"][key], figures["handoff"][key]
        if key[0] == "endpoints":
            if project != handoff:
                problems.append(f"sdc {mode} {corner}: {project:g} constrained {key[1]} endpoints, hand-off {handoff:g}")
            continue
        worst = max(worst, abs(project - handoff))
        if abs(project - handoff) > SLACK_NS:
            problems.append(f"sdc {mode} {corner}: {' '.join(key)} slack {handoff:.4f} ns, project SDC {project:.4f} ns")
    print(f"sdc {mode} {corner}: {len(figures['handoff'])} figures, largest slack difference {worst * 1000:.2f} ps")


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final database.")
    parser.add_argument("--build", type=Path, default=Path("build/rxeq"))
    parser.add_argument("--views", type=Path, help="default: BUILD/views")
    parser.add_argument("--lef", type=Path, help="abstract to check in place of VIEWS/rxeq.lef")
    parser.add_argument("--constraints", default=TOP, help="the level's SDC name, constraints/NAME_MODE.sdc")
    parser.add_argument("--work", type=Path, default=Path("build/checks/views"))
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=CORNERS)
    parser.add_argument("--openroad", default="openroad -exit -no_init -threads 4")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=2, help="openroad sessions at once")
    arguments = parser.parse_args()
    arguments.views = arguments.views or arguments.build / "views"
    arguments.work.mkdir(parents=True, exist_ok=True)

    problems = []
    try:
        layout = None
        if {"gds", "lef", "netlist"} & set(arguments.only):
            rows = run_session(arguments, arguments.work, "layout", {"CHECK": "layout"})
            layout = defaultdict(list)
            for row in rows:
                layout[row[0]].append(row[1:])
            if not layout["die"] or not layout["pin"] or not layout["instance"]:
                fail("layout: the database dump lacks die, pins or instances")
        if "gds" in arguments.only:
            check_gds(arguments, layout, problems)
        if "lef" in arguments.only:
            check_lef(arguments, layout, problems)
        if "netlist" in arguments.only:
            check_netlists(arguments, layout, problems)
        # Sessions run a few at a time and are judged in order.
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            sessions = {}
            if "lib" in arguments.only:
                for corner in arguments.corners:
                    for mode in arguments.modes:
                        sessions[(mode, corner)] = pool.submit(
                            run_session, arguments, arguments.work, f"arcs_{mode}_{corner}",
                            {"CHECK": "arcs", "MODE": mode, "CORNER": corner})
            if "sdc" in arguments.only:
                for corner in arguments.corners:
                    for mode in arguments.modes:
                        for label, sdc in [("project", f"constraints/{arguments.constraints}_{mode}.sdc"),
                                           ("handoff", str(arguments.views / f"{TOP}_{mode}_{corner}.sdc"))]:
                            sessions[(mode, corner, label)] = pool.submit(
                                run_session, arguments, arguments.work, f"slack_{mode}_{corner}_{label}",
                                {"CHECK": "slack", "MODE": mode, "CORNER": corner, "SDC": sdc})
            if "lib" in arguments.only:
                for corner in arguments.corners:
                    for mode in arguments.modes:
                        check_lib(arguments, mode, corner, sessions[(mode, corner)].result(), problems)
            if "sdc" in arguments.only:
                for corner in arguments.corners:
                    for mode in arguments.modes:
                        check_sdc(arguments, mode, corner, sessions, problems)
    except (CheckError, OSError, subprocess.TimeoutExpired, KeyError, ValueError, IndexError) as error:
        print(f"check_views: cannot run: {error}")
        return 2

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"check_views: {len(problems)} problems in {', '.join(arguments.only)}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
