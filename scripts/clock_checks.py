#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import statistics
import sys
from pathlib import Path

from checklib import ROOT, CheckError, fail, need_file, openroad, remove_old

TREE_CLOCKS = {"core_clk", "axi_clk"}
CLOCKS = TREE_CLOCKS | {"afe_clk"}
ORDER_MARGIN = 0.050
MACRO_CLOCK_PINS = {"clk0", "clk1"}
COLUMNS = ["record", "group", "pin", "clock", "kind", "late", "early", "hold", "reference", "point", "point_late",
           "point_early", "role", "slack", "start", "end", "count"]
NUMBERS = {
    "sink": ["late", "early"],
    "pattern": ["count"],
    "group": ["count"],
    "pair": ["point_late", "point_early"],
    "path": ["slack"],
    "hold_cells": ["count"],
    "stray": ["count"],
    "end": ["count"],
}
SCHEDULE_COLUMNS = ["group", "macro", "pins", "captures", "offset_ns", "lag_ns", "path", "reason"]
CAPTURES = "capture registers"

# repair_timing names its hold buffers hold<N>, after the tree and in the ECO.
HOLD_NAMES = r"^hold[0-9]+$"


def read_schedule(path):
    need_file(path, "schedule")
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        expected = SCHEDULE_COLUMNS
        if reader.fieldnames == [name for name in expected if name not in ("pins", "reason")]:
            fail(f"{path} has no pins column, so each row must name the macro clock pins of its group "
                 f"(columns {','.join(expected)})")
        if reader.fieldnames == expected[:-1]:
            fail(f"{path} has no reason column, which gives why each group's offset and lag were chosen "
                 f"(columns {','.join(expected)})")
        if reader.fieldnames != expected:
            fail(f"{path}: columns {reader.fieldnames}, expected {expected}")
        rows = []
        owners = {}
        for number, row in enumerate(reader, start=2):
            if not any(row.values()):
                continue
            if None in row or any(value is None for value in row.values()):
                fail(f"{path} line {number}: {len(SCHEDULE_COLUMNS)} fields expected")

            # The tree scripts split lines at commas, so only the last field may hold one.
            if any("," in row[key] or '"' in row[key] for key in SCHEDULE_COLUMNS[:-1]):
                fail(f"{path} line {number}: a comma or quote before the reason column")
            try:
                row["offset_ns"] = float(row["offset_ns"])
                row["lag_ns"] = float(row["lag_ns"])
            except (TypeError, ValueError):
                fail(f"{path} line {number}: offset_ns or lag_ns is not a number")
            row["captures"] = row["captures"].split()
            row["pins"] = (row["pins"] or "").split()
            if not row["group"] or not row["macro"] or not row["pins"] or not row["captures"]:
                fail(f"{path} line {number}: group, macro, pins and captures must all be given")
            row["reason"] = " ".join(row["reason"].split())
            if not row["reason"]:
                fail(f"{path} line {number}: group {row['group']} gives no reason for its offset and lag")
            if any(row["group"] == other["group"] for other in rows):
                fail(f"{path} line {number}: group {row['group']} is given twice")
            for index, pin in enumerate(row["pins"]):
                if pin not in MACRO_CLOCK_PINS:
                    fail(f"{path} line {number}: {pin} is not a macro clock pin "
                         f"({', '.join(sorted(MACRO_CLOCK_PINS))})")
                if pin in row["pins"][:index]:
                    fail(f"{path} line {number}: {pin} is listed twice in group {row['group']}")
                owner = owners.setdefault((row["macro"], pin), (row["group"], number))
                if owner != (row["group"], number):
                    fail(f"{path} line {number}: {row['macro']}/{pin} is in group {owner[0]} (line {owner[1]}) "
                         f"and in group {row['group']}")
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    for macro in dict.fromkeys(row["macro"] for row in rows):
        missing = sorted(pin for pin in MACRO_CLOCK_PINS if (macro, pin) not in owners)
        if missing:
            fail(f"{path}: {macro} has clock pins in no group: {', '.join(missing)}")
    return rows


# SESSIONS
def run_corner(corner, spef, args):
    table = args.work / f"arrivals_{corner}.csv"
    log = args.work / f"arrivals_{corner}.log"
    table.unlink(missing_ok=True)
    env = os.environ | {
        "CLOCK_DATABASE": str(args.database),
        "CLOCK_SPEF": spef,
        "CLOCK_CORNER": corner,
        "CLOCK_SCHEDULE": str(args.schedule),
        "CLOCK_TABLE": str(table),
        "CLOCK_HOLD_NAMES": HOLD_NAMES,
    }
    print(f"clock_checks: {corner} corner, log {log}", flush=True)
    lines = openroad("scripts/clock_arrivals.tcl", env, log, args.timeout, args.threads, f"{corner}: openroad")

    # A SPEF that names pins the database lacks leaves parasitics out, and the
    # reader only warns.
    if spef != "estimate":
        spef_warnings = [line for line in lines if "WARNING" in line and spef in line]
        if spef_warnings:
            fail(f"{corner}: {len(spef_warnings)} or more warnings reading {spef}, such as\n  {spef_warnings[0]}\n"
                 "  the SPEF names pins the database lacks; use the database's own SPEF, "
                 "or --estimate while developing")
    return read_table(table)


def read_table(path):
    need_file(path, "arrival table")
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}")
        rows = list(reader)
    data = {"corner": None, "sinks": [], "patterns": [], "groups": {}, "pairs": [], "paths": [], "hold_cells": {},
            "stray": None}
    for number, row in enumerate(rows, start=2):
        record = row["record"]
        if record not in NUMBERS and record != "corner":
            fail(f"{path} line {number}: unknown record {record!r}")
        for key in NUMBERS.get(record, []):
            try:
                row[key] = float(row[key])
            except (TypeError, ValueError):
                fail(f"{path} line {number}: {key} {row[key]!r} is not a number")
        if record == "corner":
            data["corner"] = row
        elif record == "sink":
            if row["clock"] not in CLOCKS:
                fail(f"{path} line {number}: {row['pin']} has clocks {row['clock']!r}")
            data["sinks"].append(row)
        elif record == "pattern":
            data["patterns"].append(row)
        elif record == "group":
            data["groups"][row["group"]] = row
        elif record == "pair":
            data["pairs"].append(row)
        elif record == "path":
            if row["kind"] not in ("setup", "hold") or row["role"] not in ("launch", "capture"):
                fail(f"{path} line {number}: path record of kind {row['kind']!r} and role {row['role']!r}")
            data["paths"].append(row)
        elif record == "hold_cells":
            data["hold_cells"][(row["group"], row["pin"])] = int(row["count"])
        elif record == "stray":
            data["stray"] = int(row["count"])
        elif record == "end":
            if int(row["count"]) != len(rows) or number != len(rows) + 1:
                fail(f"{path}: end record counts {row['count']:.0f} rows, the table has {len(rows)}")
            data["end"] = True
    if not data.get("end"):
        fail(f"{path} has no end record (session cut short?)")
    if data["stray"]:
        fail(f"{path}: {data['stray']} registers are on neither clock tree")
    unmatched = [f"{row['group']} {row['pin']}" for row in data["patterns"] if row["count"] == 0]
    if unmatched:
        fail(f"capture patterns that match no register: {', '.join(unmatched)}")
    return data


# FIGURES
def corner_figures(data, schedule):
    unscheduled = [sink["late"] for sink in data["sinks"]
                   if sink["kind"] == "register" and sink["clock"] in TREE_CLOCKS and not sink["group"]]
    if not unscheduled:
        fail("no unscheduled registers on the core_clk tree")
    mean = statistics.fmean(unscheduled)
    figures = {"mean": mean, "insertion": max(unscheduled), "skew": max(unscheduled) - min(unscheduled),
               "count": len(unscheduled), "groups": {},
               "registers": {sink["pin"]: sink["late"] for sink in data["sinks"] if sink["kind"] == "register"}}
    for row in schedule:
        group = row["group"]
        if group not in data["groups"]:
            fail(f"group {group} is missing from the arrival table")
        captures = [sink for sink in data["sinks"] if sink["group"] == group and sink["kind"] == "register"]
        macro_pins = {sink["pin"]: sink for sink in data["sinks"] if sink["group"] == group and sink["kind"] == "macro"}
        expected_pins = {f"{row['macro']}/{pin}" for pin in row["pins"]}
        if set(macro_pins) != expected_pins:
            fail(f"group {group}: clock pins {', '.join(sorted(macro_pins)) or 'none'} on the trees, "
                 f"expected {', '.join(sorted(expected_pins))}")
        for sink in captures:
            if sink["hold"] == "":
                fail(f"{sink['pin']}: no hold check found at its data pin")
            sink["hold"] = float(sink["hold"])
        offsets = [sink["late"] - mean for sink in captures + list(macro_pins.values())]
        achieved = {CAPTURES: statistics.fmean(sink["late"] for sink in captures) - mean}
        achieved.update((pin, macro_pins[pin]["late"] - mean) for pin in sorted(macro_pins))

        # Worst served path of each kind for each pin and for the capture registers
        served = {}
        for label in achieved:
            name = "captures" if label == CAPTURES else label
            paths = [path for path in data["paths"] if path["group"] == group and path["pin"] == name]
            worst = {}
            for kind in ("setup", "hold"):
                candidates = [path for path in paths if path["kind"] == kind]
                if not candidates:
                    fail(f"group {group}: no {kind} path served by {label}")
                worst[kind] = min(candidates, key=lambda path: path["slack"])
            if (group, name) not in data["hold_cells"]:
                fail(f"group {group}: no hold cell count for {label}")
            worst["hold_cells"] = data["hold_cells"][(group, name)]
            served[label] = worst

        # Capture order, with the common path's pessimism given back
        margins = []
        for pair in data["pairs"]:
            if pair["group"] != group:
                continue
            register = next((sink for sink in captures if sink["pin"] == pair["pin"]), None)
            macro = macro_pins.get(pair["reference"])
            if register is None or macro is None:
                fail(f"pair {pair['pin']} and {pair['reference']} is not in group {group}")
            margin = (macro["early"] - register["late"] - register["hold"] - ORDER_MARGIN
                      + pair["point_late"] - pair["point_early"])
            margins.append((margin, register["pin"], macro["pin"], pair["point"]))
        if not margins:
            fail(f"group {group} has no pair of capture register and macro clock pin")
        figures["groups"][group] = {
            "achieved": achieved,
            "served": served,
            "worst_offset": max(offsets, key=abs),
            "order": min(margins),
        }
    return figures


def verdict(ok):
    return "PASS" if ok else "FAIL"


def judge(figures, schedule, args):
    lines = []
    results = {}
    ratio = figures["fast"]["mean"] / figures["slow"]["mean"]
    if not 0.0 < ratio <= 1.0:
        fail(f"the fast corner's mean arrival is {ratio:.3f} times the slow corner's; are the corners swapped?")

    # The tolerance is a distance in the tree's delay, so at ff it shrinks
    # with the tree, as the intended offsets do.
    scale = {"slow": 1.0, "fast": ratio}
    tolerance = {corner: args.tolerance * scale[corner] for corner in scale}

    # CLOCK TARGETS
    ok = True
    for corner in ("slow", "fast"):
        corner_data = figures[corner]
        worst = max(((group["worst_offset"], name) for name, group in corner_data["groups"].items()),
                    key=lambda item: abs(item[0]))
        corner_ok = (corner_data["insertion"] <= args.max_insertion and corner_data["skew"] <= args.max_skew
                     and abs(worst[0]) <= args.max_offset)
        ok &= corner_ok
        lines.append(f"clock_targets {corner}: {verdict(corner_ok)} insertion {corner_data['insertion']:.3f} ns "
                     f"(max {args.max_insertion}), skew {corner_data['skew']:.3f} ns (max {args.max_skew}) over "
                     f"{corner_data['count']} unscheduled registers (mean {corner_data['mean']:.3f} ns), "
                     f"worst offset {worst[0]:+.3f} ns in {worst[1]} (max +-{args.max_offset})")
    results["clock_targets"] = ok

    # CAPTURE ORDER
    ok = True
    for row in schedule:
        parts = []
        for corner in ("slow", "fast"):
            margin, register, macro_pin, point = figures[corner]["groups"][row["group"]]["order"]
            ok &= margin >= 0.0
            parts.append(f"{corner} {margin:+.3f} ns ({register} against {macro_pin.rsplit('/', 1)[1]}, common point "
                         f"{point})")
        lines.append(f"capture_order {row['group']} {row['macro']}/{{{','.join(row['pins'])}}}: worst margin "
                     + ", ".join(parts))
    lines.append(f"capture_order: {verdict(ok)} (late capture + hold + {ORDER_MARGIN:.3f} ns <= early macro clock, "
                 "common path pessimism removed)")
    results["capture_order"] = ok

    # SKEW SCHEDULE
    ok = True
    table = []
    for row in schedule:
        group = row["group"]
        for label in figures["slow"]["groups"][group]["achieved"]:
            intended = row["offset_ns"] + (0.0 if label == CAPTURES else row["lag_ns"])
            cells = {}
            for corner in ("slow", "fast"):
                wanted = intended * scale[corner]
                achieved = figures[corner]["groups"][group]["achieved"][label]
                good = abs(achieved - wanted) <= tolerance[corner]
                ok &= good
                cells[corner] = (wanted, achieved, good)
            served = {corner: figures[corner]["groups"][group]["served"][label] for corner in ("slow", "fast")}
            slacks = {(corner, kind): served[corner][kind]["slack"] for corner in served for kind in ("setup", "hold")}
            if not args.tree_only:
                ok &= min(slacks.values()) >= 0.0

            # An offset moves the clock of one end of each served path, so its
            # effect on that path's slack follows from which end it clocks.
            setup_path = served["slow"]["setup"]
            hold_path = served["fast"]["hold"]
            bought = offset_at(figures["slow"], group, label, setup_path) * (1 if setup_path["role"] == "capture" else -1)
            cost = offset_at(figures["fast"], group, label, hold_path) * (1 if hold_path["role"] == "capture" else -1)
            table.append({"group": group, "label": label, "cells": cells, "path": row["path"], "reason": row["reason"],
                          "setup_path": setup_path, "setup": slacks[("slow", "setup")],
                          "hold": slacks[("fast", "hold")], "bought": bought, "cost": cost,
                          "hold_cells": served["fast"]["hold_cells"]})
            parts = [f"{corner} intended {wanted:+.3f} achieved {achieved:+.3f} ns {verdict(good)}"
                     for corner, (wanted, achieved, good) in cells.items()]
            lines.append(f"skew_schedule {group} {label}: {', '.join(parts)}, setup slack "
                         f"{slacks[('slow', 'setup')]:.3f} ss {slacks[('fast', 'setup')]:.3f} ff, hold slack "
                         f"{slacks[('slow', 'hold')]:.3f} ss {slacks[('fast', 'hold')]:.3f} ff, setup bought "
                         f"{bought:+.3f} ss, hold cost {cost:+.3f} ff, {served['fast']['hold_cells']} hold cells")
    judged = ("served paths' slack reported, not judged: the tree alone" if args.tree_only
              else "served paths' setup and hold slack at both corners")
    lines.append(f"skew_schedule: {verdict(ok)} ({len(schedule)} groups, every capture pattern matched, tolerance "
                 f"{tolerance['slow']:.3f} ns at slow and {tolerance['fast']:.3f} ns at fast, intended offsets and "
                 f"tolerance scaled by {ratio:.3f} at fast, {judged})")
    results["skew_schedule"] = ok
    return lines, results, table, tolerance


def offset_at(corner_figures, group, label, path):
    """Offset of the clock that the row gives the path's end: the register's own for the capture registers."""
    if label != CAPTURES:
        return corner_figures["groups"][group]["achieved"][label]
    register = path["end"].rsplit("/", 1)[0] + "/CLK"
    return corner_figures["registers"].get(register, corner_figures["mean"]) - corner_figures["mean"]


# SCHEDULE TABLE
def write_schedule(path, table, figures, source, tolerance):
    means = {corner: figures[corner]["mean"] for corner in ("slow", "fast")}
    rows = []
    for entry in table:
        arrivals = [f"{means[corner] + entry['cells'][corner][index]:.3f}"
                    for corner in ("slow", "fast") for index in (0, 1)]
        setup_path = entry["setup_path"]
        verb = "captures" if setup_path["role"] == "capture" else "launches"
        label = entry["label"]
        rows.append([entry["group"], f"``{label}``" if "/" in label else label, *arrivals, entry["path"],
                     f"{verb} ``{setup_path['start']}`` to ``{setup_path['end']}``", f"{entry['setup']:.3f}",
                     f"{entry['hold']:.3f}", f"{entry['bought']:+.3f}",
                     f"{entry['cost']:+.3f} ({entry['hold_cells']} hold cells)", entry["reason"]])
    header = ["Group", "Clock pin", "Intended ss", "Achieved ss", "Intended ff", "Achieved ff", "Path served",
              "Worst setup path at ss", "Setup slack ss", "Hold slack ff", "Setup bought ss", "Hold cost ff",
              "Reason"]
    text = [f".. Generated by scripts/clock_checks.py from {source}; not edited by hand.", "",
            "Skew schedule", "=============", "",
            f"Clock arrivals of the skew schedule on {source}, with the served paths' slacks and what each offset "
            "costs and buys. Every figure is in ns.", "",
            "- An arrival is the late arrival at the clock pin, and a capture group's is the mean of its registers. "
            "The intended arrival is the mean late arrival of the unscheduled core_clk-tree registers "
            f"({means['slow']:.3f} ns at ss and {means['fast']:.3f} ns at ff) plus the schedule's offset, and for a "
            "macro pin its lag as well. At ff the offset and lag are scaled by the ratio of the two means "
            f"({means['fast'] / means['slow']:.3f}).",
            "- A macro pin serves the paths that its port launches (read data) and captures (address, control and "
            "write data), and the capture registers serve the read paths into them. The path shown is the worst "
            "setup path at ss among them. The setup slack at ss and the hold slack at ff are the worst over them.",
            "- The setup bought at ss is the slack that the pin's offset (its achieved arrival less the mean) gives "
            "the path shown: the offset when the pin captures the path, less the offset when it launches it. The "
            "hold cost at ff is the hold slack that the offset takes from the worst hold path at ff, found in the "
            "same way, with the number of hold repair cells on the buffer chains into the pins it clocks. Both are "
            "read from the arrivals without a second timing run, so they leave out any change in common path "
            "pessimism.",
            f"- The check holds every achieved arrival within {tolerance['slow']:.3f} ns of its intended one at ss, "
            f"half the skew limit among the unscheduled registers, and within {tolerance['fast']:.3f} ns at ff, the "
            "same figure scaled by the ratio of the two means. It also requires setup and hold slack on the "
            "served paths at the other corner, and those figures are in the check's summary.", "",
            ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Clock tree targets, capture order and skew schedule.")
    parser.add_argument("--database", type=Path, default=Path("build/rxeq/6_final.odb"))
    parser.add_argument("--spef-slow", default="build/rxeq/6_final.spef")
    parser.add_argument("--spef-fast", default="build/rxeq/6_final.spef")
    parser.add_argument("--estimate", action="store_true", help="placement parasitics instead of a SPEF")
    parser.add_argument("--schedule", type=Path, default=Path("flow/skew_schedule.csv"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/clocks"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each openroad session")
    parser.add_argument("--max-insertion", type=float, default=3.5)
    parser.add_argument("--max-skew", type=float, default=0.7)
    parser.add_argument("--max-offset", type=float, default=2.0)
    parser.add_argument("--tolerance", type=float,
                        help="largest distance of an achieved arrival from its intended one at the slow corner, "
                             "scaled at the fast corner by the ratio of the mean arrivals (default: half of "
                             "--max-skew)")
    parser.add_argument("--tree-only", action="store_true",
                        help="judge the tree alone: the schedule's arrivals, but not the slack of the paths that its "
                             "rows serve, which the hold repair after detailed routing has yet to mend")
    parser.add_argument("--source", help="how the table names the database (default: its path)")
    parser.add_argument("--table", type=Path, help="also write the schedule table to this file")
    args = parser.parse_args()

    # A row at offset 0 is clocked with the unscheduled registers, whose
    # paths are budgeted for the skew limit, so it may stray from their mean
    # by half of that window.
    if args.tolerance is None:
        args.tolerance = args.max_skew / 2
    if args.table:
        args.table = args.table.resolve()
    os.chdir(ROOT)

    try:
        if args.table:
            remove_old(args.table)

        if not shutil.which("openroad"):
            fail("openroad not found on PATH")
        need_file(args.database, "database")
        for path in ("scripts/clock_arrivals.tcl", "constraints/rxeq_func.sdc"):
            need_file(path, "file")
        spefs = {"slow": args.spef_slow, "fast": args.spef_fast}
        if args.estimate:
            spefs = {"slow": "estimate", "fast": "estimate"}
            source = f"{args.database} with placement-estimated parasitics (an estimate, not sign-off parasitics)"
        else:
            for spef in spefs.values():
                need_file(spef, "SPEF")
            source = f"{args.database} with {args.spef_slow} (ss) and {args.spef_fast} (ff)"
        schedule = read_schedule(args.schedule)
        args.work.mkdir(parents=True, exist_ok=True)

        if args.estimate:
            print("clock_checks: NOTE parasitics are estimated from placement, so every figure is an estimate")

        data = {corner: run_corner(corner, spefs[corner], args) for corner in ("slow", "fast")}
        figures = {corner: corner_figures(data[corner], schedule) for corner in data}
        lines, results, table, tolerance = judge(figures, schedule, args)
    except CheckError as error:
        print(f"clock_checks: ERROR {error}")
        return 2

    lines.insert(0, f"clock_checks on {source}")
    lines += [f"{verdict(ok)} {key}" for key, ok in results.items()]
    print("\n".join(lines))
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    written = [args.work / "summary.txt", args.work / "schedule.rst"]
    write_schedule(written[1], table, figures, args.source or source, tolerance)
    if args.table:
        try:
            args.table.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(written[1], args.table)
        except OSError as error:
            print(f"clock_checks: ERROR cannot write the table: {error}")
            return 2
        written.append(args.table)
    print(f"clock_checks: wrote {', '.join(str(path) for path in written)}")
    return 0 if all(results.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
