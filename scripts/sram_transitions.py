#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import sys
from pathlib import Path

from checklib import ROOT, CheckError, fail, need_file, openroad, remove_old

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLASSES = {"addr0": "address", "addr1": "address", "wmask0": "mask", "din0": "data", "csb0": "enable",
           "csb1": "enable", "web0": "enable"}
ORDER = ["address", "mask", "data", "enable"]

# The clock pins are judged by the clock checks.
CLOCK_PINS = {"clk0", "clk1"}
COLUMNS = ["record", "pin", "name", "net", "driver", "master", "distance", "transition", "driver_transition", "count"]
SRAM_LIBERTY = "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"


def pin_class(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base in CLOCK_PINS:
        return None
    if base not in CLASSES:
        fail(f"SRAM input {name} belongs to no pin class ({', '.join(sorted(CLASSES))})")
    return CLASSES[base]


# SESSIONS
def run_corner(corner, spef, args):
    table = args.work / f"pins_{corner}.csv"
    log = args.work / f"pins_{corner}.log"
    table.unlink(missing_ok=True)
    env = os.environ | {
        "SRAM_DATABASE": str(args.database),
        "SRAM_SPEF": str(spef),
        "SRAM_CORNER": corner,
        "SRAM_LIBERTY": str(args.liberty),
        "SRAM_TABLE": str(table),
    }
    print(f"sram_transitions: {corner}, log {log}", flush=True)
    openroad("scripts/sram_transitions.tcl", env, log, args.timeout, args.threads, f"{corner}: openroad")
    return read_table(table, corner)


def read_table(path, corner):
    need_file(path, "pin table")
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        rows = list(reader)
    pins = {}
    ended = False
    for number, row in enumerate(rows, start=2):
        if None in row or any(value is None for value in row.values()):
            fail(f"{path} line {number}: {len(COLUMNS)} fields expected")
        record = row["record"]
        if record == "corner":
            if row["name"] != corner:
                fail(f"{path} line {number}: corner {row['name']}, expected {corner}")
            continue
        if record == "end":
            if row["count"] != str(len(rows)) or number != len(rows) + 1:
                fail(f"{path}: end record counts {row['count']} rows, the table has {len(rows)}")
            ended = True
            continue
        if record not in ("pin", "tie"):
            fail(f"{path} line {number}: unknown record {record!r}")
        kind = pin_class(row["name"])
        if kind is None:
            continue
        if not row["driver"]:
            fail(f"{row['pin']} has no single driver")
        try:
            row["distance"] = float(row["distance"])
            if record == "pin":
                row["transition"] = float(row["transition"])
                row["driver_transition"] = float(row["driver_transition"])
        except ValueError:
            fail(f"{path} line {number}: distance or transition is not a number")
        if record == "pin" and row["transition"] <= 0.0:
            fail(f"{row['pin']}: no transition at {corner}, so the pin is not timed")
        row["class"] = kind
        row["tied"] = record == "tie"
        pins[row["pin"]] = row
    if not ended:
        fail(f"{path} has no end record (session cut short?)")
    if not pins:
        fail(f"{path}: no SRAM input pins")
    return pins


# FIGURES
def judge(data, args):
    names = list(data[CORNERS[0]])
    for corner in CORNERS[1:]:
        if set(data[corner]) != set(names):
            fail(f"{corner} lists other SRAM input pins than {CORNERS[0]}")
        for name in names:
            if data[corner][name]["tied"] != data[CORNERS[0]][name]["tied"]:
                fail(f"{name} is tied at one corner and driven at another")
    macros = sorted({name.rsplit("/", 1)[0] for name in names})
    lines = [f"  {len(macros)} macros, {len(names)} inputs without the clock pins"]
    worst = {}
    over = []
    for corner in CORNERS:
        for kind in ORDER:
            pins = [pin for pin in data[corner].values() if pin["class"] == kind]
            driven = [pin for pin in pins if not pin["tied"]]
            if not driven:
                fail(f"{corner}: no driven {kind} pins")
            top = max(driven, key=lambda pin: pin["transition"])
            worst[(corner, kind)] = top
            late = [pin for pin in driven if pin["transition"] > args.max_transition]
            over += [(corner, pin) for pin in late]
            lines.append(f"  {corner} {kind:<8} {len(driven):4d} driven {len(pins) - len(driven):3d} tied  worst "
                         f"{top['transition']:.4f} ns at {top['pin']} ({short(top['master'])} at "
                         f"{top['distance']:.1f} um, {top['driver_transition']:.4f} ns at its output)  "
                         f"{len(late)} over")
    masters = {}
    for pin in data[CORNERS[0]].values():
        if not pin["tied"]:
            masters[pin["master"]] = masters.get(pin["master"], 0) + 1
    lines.append("  drivers: " + ", ".join(f"{count} {short(master)}" for master, count in sorted(masters.items())))
    for corner, pin in sorted(over, key=lambda item: -item[1]["transition"])[:args.list]:
        lines.append(f"  over {corner} {pin['pin']} {pin['transition']:.4f} ns, driven by {pin['driver']} "
                     f"({short(pin['master'])}) at {pin['distance']:.1f} um")
    if len(over) > args.list:
        lines.append(f"  and {len(over) - args.list} more pin figures over the limit")
    figures = sum(1 for corner in CORNERS for pin in data[corner].values() if not pin["tied"])
    lines.append(f"sram_input_transition: {len(over)} of {figures} pin figures over {args.max_transition:.3f} ns "
                 f"({len({pin['pin'] for _, pin in over})} pins)")
    return lines, worst, over, names


def short(master):
    return master.removeprefix("sky130_fd_sc_hd__")


# TABLE
def write_table(path, data, worst, over, source, limit):
    text = [f".. Generated by scripts/sram_transitions.py from {source}; not edited by hand.", "",
            "SRAM input transitions", "======================", "",
            f"Worst transition at the SRAM inputs on {source}, one corner a session, against the specification's "
            f"limit of {limit:.3f} ns. The clock pins are left out. A transition at a macro pin is measured between "
            "10% and 90% of the swing, as the macro's view measures it, and a driver's between 20% and 80%, as the "
            "cells' views do. The distance runs from the driver's output pin to the macro pin (Manhattan).", "",
            ".. list-table::", "   :header-rows: 1", "",
            "   * - Pins", "     - Driven", "     - Tied"]
    text += [f"     - Worst {corner}" for corner in CORNERS]
    text.append("     - Over the limit")
    for kind in ORDER:
        pins = [pin for pin in data[CORNERS[0]].values() if pin["class"] == kind]
        driven = sum(1 for pin in pins if not pin["tied"])
        text += [f"   * - {kind}", f"     - {driven}", f"     - {len(pins) - driven}"]
        for corner in CORNERS:
            top = worst[(corner, kind)]
            text.append(f"     - {top['transition']:.3f} ns (``{top['pin']}``, {top['distance']:.0f} um)")
        count = len({pin["pin"] for _, pin in over if pin["class"] == kind})
        text.append(f"     - {count} pins")
    if over:
        text += ["", "Pins over the limit at any corner:", "", ".. list-table::", "   :header-rows: 1", "",
                 "   * - Pin", "     - Driver", "     - Distance"]
        text += [f"     - {corner}" for corner in CORNERS]
        for name in sorted({pin["pin"] for _, pin in over}, key=lambda name: -data[CORNERS[0]][name]["transition"]):
            pin = data[CORNERS[0]][name]
            text += [f"   * - ``{name}``", f"     - ``{pin['driver']}`` ({short(pin['master'])})",
                     f"     - {pin['distance']:.1f} um"]
            text += [f"     - {data[corner][name]['transition']:.3f} ns" for corner in CORNERS]
    path.write_text("\n".join(text) + "\n")


def write_pins(path, data, names):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["pin", "class", "driver", "master", "distance_um"] + [f"transition_{corner}" for corner in CORNERS])
        for name in sorted(names):
            pin = data[CORNERS[0]][name]
            figures = ["tied" if pin["tied"] else f"{data[corner][name]['transition']:.4f}" for corner in CORNERS]
            writer.writerow([name, pin["class"], pin["driver"], pin["master"], f"{pin['distance']:.1f}"] + figures)


def main():
    parser = argparse.ArgumentParser(description="Worst transition at every SRAM input pin, at each corner.")
    parser.add_argument("--database", type=Path, default=Path("build/rxeq/6_final.odb"))
    parser.add_argument("--parasitics", type=Path, default=Path("build/signoff/rxeq/parasitics"),
                        help="folder holding one SPEF for each corner, named after it")
    parser.add_argument("--liberty", type=Path, default=Path("build/rxeq/lib") / SRAM_LIBERTY,
                        help="the SRAM's run-time Liberty")
    parser.add_argument("--max-transition", type=float, default=0.15, help="ns")
    parser.add_argument("--work", type=Path, default=Path("build/checks/sram_transitions"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each openroad session")
    parser.add_argument("--list", type=int, default=20, help="pins over the limit listed in the summary")
    parser.add_argument("--source", help="how the table names the database (default: its path)")
    parser.add_argument("--table", type=Path, help="also write the table to this file")
    args = parser.parse_args()
    for name in ("database", "parasitics", "liberty", "work"):
        setattr(args, name, getattr(args, name).resolve())
    if args.table:
        args.table = args.table.resolve()
    os.chdir(ROOT)

    try:
        if args.table:
            remove_old(args.table)
        if args.max_transition <= 0.0:
            fail(f"--max-transition {args.max_transition} is not a transition")
        if not shutil.which("openroad"):
            fail("openroad not found on PATH")
        need_file(args.database, "database")
        need_file(args.liberty, "SRAM Liberty")
        for path in ("scripts/sram_transitions.tcl", "constraints/rxeq_func.sdc"):
            need_file(path, "file")
        spefs = {corner: args.parasitics / f"{corner}.spef" for corner in CORNERS}
        for spef in spefs.values():
            need_file(spef, "SPEF")
        args.work.mkdir(parents=True, exist_ok=True)
        (args.work / "summary.txt").unlink(missing_ok=True)

        data = {corner: run_corner(corner, spefs[corner], args) for corner in CORNERS}
        lines, worst, over, names = judge(data, args)
    except CheckError as error:
        print(f"sram_transitions: ERROR {error}")
        return 2

    source = f"{args.database} with {args.parasitics}/{{{','.join(CORNERS)}}}.spef"
    ok = not over
    lines.insert(0, f"sram_transitions on {source}")
    lines.append(f"{'PASS' if ok else 'FAIL'} sram_input_transition")
    print("\n".join(lines))
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    write_pins(args.work / "pins.csv", data, names)
    written = [args.work / "summary.txt", args.work / "pins.csv", args.work / "table.rst"]
    write_table(written[2], data, worst, over, args.source or source, args.max_transition)
    if args.table:
        try:
            args.table.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(written[2], args.table)
        except OSError as error:
            print(f"sram_transitions: ERROR cannot write the table: {error}")
            return 2
        written.append(args.table)
    print(f"sram_transitions: wrote {', '.join(str(path) for path in written)}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
