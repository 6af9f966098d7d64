#!/usr/bin/env python3
import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# repair_timing names its hold buffers hold<N>, after the tree and in the ECO.
HOLD_NAMES = r"^hold[0-9]+$"


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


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
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/hold_share.tcl"]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {args.timeout} s (log {log})")
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors:
        fail(f"openroad exit code {result.returncode} (log {log})\n  " + "\n  ".join((errors or lines)[-10:]))
    if not table.is_file():
        fail(f"openroad wrote no {table}")

    with open(table, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != ["record", "name", "type", "count", "area"]:
            fail(f"{table}: unexpected header")
        rows = list(reader)
    masters = {}
    holds = []
    for number, row in enumerate(rows, start=2):
        if len(row) != 5 or row[0] not in ("hold", "master", "end"):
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
        else:
            masters[row[1]] = (category(row[1], row[2]), count, area)
    else:
        fail(f"{table} has no end record")
    return masters, holds


def main():
    parser = argparse.ArgumentParser(description="Hold repair cells as a share of standard-cell area.")
    parser.add_argument("--database", type=Path, default=Path("build/rxeq/6_final.odb"))
    parser.add_argument("--work", type=Path, default=Path("build/checks/hold_share"))
    parser.add_argument("--max-share", type=float, default=8.0, help="percent")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    os.chdir(ROOT)

    try:
        if not shutil.which("openroad"):
            fail("openroad not found on PATH")
        for path in (args.database, Path("scripts/hold_share.tcl")):
            if not path.is_file():
                fail(f"{path} not found")
        args.work.mkdir(parents=True, exist_ok=True)
        masters, holds = measure(args)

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
    lines = [f"hold_share on {args.database}"]
    lines += [f"  {kind:<8} {count:7d} cells {area:12.1f} um2" + ("" if kind == "standard" else "  (left out)")
              for kind, (count, area) in sorted(totals.items())]
    lines.append("  fill, decap, tap cells and macros are left out, and clock tree cells and antenna diodes count as "
                 "standard cells")
    lines.append("  hold cells: " + ", ".join(f"{count} {master}" for master, count in sorted(hold_masters.items())))
    lines.append(f"hold_buffer_share: {len(holds)} hold cells with {hold_area:.1f} um2 of {standard:.1f} um2, "
                 f"{share:.2f}% (under {args.max_share}%)")
    lines.append(f"{'PASS' if ok else 'FAIL'} hold_buffer_share")
    print("\n".join(lines))
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
