#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import sys
from pathlib import Path

from checklib import ROOT, CheckError, fail, openroad, remove_old


# repair_timing names its hold buffers hold<N>, after the tree and in the ECO.
HOLD_NAMES = r"^hold[0-9]+$"


# Standard cells by function, for the report only
KINDS = [
    ("antenna diodes", r"__diode_"),
    ("flip-flops", r"__s?e?df"),
    ("clock gates", r"__s?dlclkp"),
    ("buffers and delay cells", r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)"),
    ("inverters", r"__(inv|clkinv|bufinv)"),
    ("tie cells", r"__conb"),
]


def function(name):
    return next((label for label, pattern in KINDS if re.search(pattern, name)), "logic gates")


def category(name, kind):
    if kind.startswith("BLOCK"):
        return "macro"
    if "__decap" in name:
        return "decap"
    if "__fill" in name or kind == "CORE_SPACER":
        return "fill"
    if "tapvpwrvgnd" in name or kind == "CORE_WELLTAP":
        return "tap"
    return "standard"


def measure(args):
    table = args.work / "hold_share.csv"
    log = args.work / "hold_share.log"
    table.unlink(missing_ok=True)
    env = os.environ | {"HOLD_DATABASE": str(args.database), "HOLD_TABLE": str(table), "HOLD_NAMES": HOLD_NAMES}
    openroad("scripts/hold_share.tcl", env, log, args.timeout)
    if not table.is_file():
        fail(f"openroad wrote no {table}")

    with open(table, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != ["record", "name", "type", "count", "area"]:
            fail(f"{table}: unexpected header")
        rows = list(reader)
    masters = {}
    holds = []
    strays = []
    clock_delays = []
    for number, row in enumerate(rows, start=2):
        if len(row) != 5 or row[0] not in ("hold", "delay", "clock", "master", "end"):
            fail(f"{table} line {number}: cannot read {row}")
        if row[0] == "end":
            if int(row[3]) != len(masters) or number != len(rows) + 1:
                fail(f"{table}: end record counts {row[3]} masters, the table has {len(masters)}")
            break
        try:
            count, area = int(row[3]), float(row[4])
        except ValueError:
            fail(f"{table} line {number}: count or area is not a number")
        if row[0] == "hold":
            holds.append((row[1], row[2], area))
        elif row[0] == "delay":
            strays.append((row[1], row[2]))
        elif row[0] == "clock":
            clock_delays.append((row[1], row[2]))
        else:
            masters[row[1]] = (category(row[1], row[2]), count, area)
    else:
        fail(f"{table} has no end record")
    if strays:
        fail(f"{len(strays)} delay cells carry no hold repair name, such as {strays[0][0]} ({strays[0][1]}), so "
             f"the names {HOLD_NAMES} do not find every hold cell")
    return masters, holds, clock_delays


def main():
    parser = argparse.ArgumentParser(description="Hold repair cells as a share of standard-cell area.")
    parser.add_argument("--database", type=Path, default=Path("build/rxeq/6_final.odb"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/hold_share"))
    parser.add_argument("--max-share", type=float, default=8.0, help="percent")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--source", help="how the table names the database (default: its path)")
    parser.add_argument("--table", type=Path, help="also write the figures as a reStructuredText table to this file")
    args = parser.parse_args()
    if args.table:
        args.table = args.table.resolve()
    os.chdir(ROOT)

    try:
        if args.table:
            remove_old(args.table)
        if not shutil.which("openroad"):
            fail("openroad not found on PATH")
        for path in (args.database, Path("scripts/hold_share.tcl")):
            if not path.is_file():
                fail(f"{path} not found")
        args.work.mkdir(parents=True, exist_ok=True)
        masters, holds, clock_delays = measure(args)

        totals = {}
        for kind, count, area in masters.values():
            total_count, total_area = totals.get(kind, (0, 0.0))
            totals[kind] = (total_count + count, total_area + count * area)
        if not holds:
            fail(f"no hold repair cells (names matching {HOLD_NAMES}) in {args.database}")
        hold_masters = {}
        for name, master, area in holds:
            if masters[master][0] != "standard":
                fail(f"hold cell {name} is a {masters[master][0]} cell ({master})")
            hold_masters[master] = hold_masters.get(master, 0) + 1
        standard = totals.get("standard", (0, 0.0))[1]
        if standard <= 0.0:
            fail("no standard cells")
    except CheckError as error:
        print(f"hold_share: ERROR {error}")
        return 2

    hold_area = sum(area for _, _, area in holds)
    share = 100.0 * hold_area / standard
    ok = share < args.max_share

    # Standard cells by function, hold cells on a row of their own
    functions = {}
    for name, (kind, count, area) in masters.items():
        if kind != "standard":
            continue
        count -= hold_masters.get(name, 0)
        label = function(name)
        total_count, total_area = functions.get(label, (0, 0.0))
        functions[label] = (total_count + count, total_area + count * area)
    other_buffers = functions.get("buffers and delay cells", (0, 0.0))[0]
    lines = [f"hold_share on {args.database}"]
    lines += [f"  {kind:<8} {count:7d} cells {area:12.1f} um2" + ("" if kind == "standard" else "  (left out)")
              for kind, (count, area) in sorted(totals.items())]
    lines.append("  fill, decap, tap cells and macros are left out, and clock tree cells and antenna diodes count as "
                 "standard cells")
    lines.append("  hold cells: " + ", ".join(f"{count} {master}" for master, count in sorted(hold_masters.items())))
    lines.append(f"  hold cells are the instances named as repair_timing names them ({HOLD_NAMES}); every delay cell "
                 f"carries such a name but {len(clock_delays)} between two clock nets (the clock tree's balance, "
                 f"counted as clock tree cells), and {other_buffers} other buffers carry other names")
    lines += [f"  standard {label:<24} {count:7d} cells {area:12.1f} um2"
              for label, (count, area) in sorted(functions.items(), key=lambda item: -item[1][1])]
    lines.append(f"hold_buffer_share: {len(holds)} hold cells with {hold_area:.1f} um2 of {standard:.1f} um2, "
                 f"{share:.2f}% (under {args.max_share}%)")
    lines.append(f"{'PASS' if ok else 'FAIL'} hold_buffer_share")
    print("\n".join(lines))
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    if args.table:
        rows = [[f"hold cells ({', '.join(f'{count} {short(master)}' for master, count in sorted(hold_masters.items()))})",
                 len(holds), hold_area, f"{share:.2f}%"]]
        rows += [[f"other standard cells: {label}", count, area, f"{100.0 * area / standard:.2f}%"]
                 for label, (count, area) in sorted(functions.items(), key=lambda item: -item[1][1])]
        count = totals["standard"][0]
        rows.append(["standard cells, the divisor", count, standard, "100%"])
        left_out = {"fill": "fill cells", "decap": "decap cells", "tap": "tap cells", "macro": "macros"}
        rows += [[f"left out: {left_out[kind]}", count, area, ""] for kind, (count, area) in sorted(totals.items())
                 if kind != "standard"]
        text = [f".. Generated by scripts/hold_share.py from {args.source or args.database}; not edited by hand.", "",
                f"Hold repair cells take {share:.2f}% of the standard-cell area, against a limit of {args.max_share}%. "
                f"A hold cell is an instance named as repair_timing names its hold buffers ({HOLD_NAMES}), so a "
                f"buffer placed for setup, slew or the clock tree is not counted. Every delay cell in the database "
                f"carries such a name, except {len(clock_delays)} whose input and output are both clock nets, which "
                f"balance the clock tree and count with its cells. The divisor is the area of every standard cell, hold cells, clock tree cells "
                f"and antenna diodes included. Fill, decap and tap cells and the macros are left out.", "",
                ".. list-table::", "   :header-rows: 1", "",
                "   * - Cells", "     - Count", "     - Area (um2)", "     - Share"]
        for label, count, area, part in rows:
            text += [f"   * - {label}", f"     - {count:,}", f"     - {area:,.1f}", f"     - {part}" if part else "     -"]
        try:
            args.table.parent.mkdir(parents=True, exist_ok=True)
            args.table.write_text("\n".join(text) + "\n")
        except OSError as error:
            print(f"hold_share: ERROR cannot write the table: {error}")
            return 2
        print(f"hold_share: wrote {args.table}")
    return 0 if ok else 1


def short(master):
    return master.removeprefix("sky130_fd_sc_hd__")


if __name__ == "__main__":
    sys.exit(main())
