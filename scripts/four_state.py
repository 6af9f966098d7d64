#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

from checklib import ROOT, CheckError, fail, run

PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref"
CELLS = PDK / "sky130_fd_sc_hd/verilog"
SRAM = PDK / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
BENCH = ROOT / "tests/four_state/rxeq_four_state_tb.sv"
OUTPUTS = ["dec_valid", "dec_pair", "dec_data", "axi_clk_out", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
           "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp", "scan_out"]


# The kit's model declares its memory after the blocks that print it, which
# Icarus cannot bind, and prints every access unless VERBOSE is 0.
def sram_model(path):
    text = SRAM.read_text()
    memory = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
    anchor = "  reg  csb0_reg;"
    verbose = "parameter VERBOSE = 1 ;"
    if text.count(memory) != 1 or text.count(anchor) != 1 or text.count(verbose) != 1:
        fail(f"{SRAM} no longer has the lines this check edits")
    text = text.replace(memory, "").replace(anchor, f"  {memory}\n{anchor}").replace(verbose, "parameter VERBOSE = 0 ;")
    path.write_text("`timescale 1ns/1ps\n" + text)


def read_log(log):
    unknown = {}
    reads = 0
    warnings = 0
    errors = []
    passed = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"output (\w+) unknown_samples (\d+)", line)
        if match:
            unknown[match[1]] = int(match[2])
        elif re.fullmatch(r"axi_clk_out first high at -?[\d.]+ ns, core_rst_n released at [\d.]+ ns", line):
            print(line)
        elif re.fullmatch(r"read 0x[0-9a-f]{3} [0-9a-f]{8}", line):
            reads += 1
        elif "WARNING: Writing and reading" in line:
            warnings += 1
        elif line == "FOUR_STATE PASS":
            passed = True
        elif line.startswith("FOUR_STATE FAIL"):
            errors.append(line)
        elif re.match(r".*: \$finish called at \d+", line):
            pass
        else:
            errors.append(f"unparsed simulator line: {line}")
    missing = [name for name in OUTPUTS if name not in unknown]
    if missing and not errors:
        errors.append(f"no result for {missing}")
    if not passed and not errors:
        errors.append("no FOUR_STATE PASS line")
    return unknown, reads, warnings, errors


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL under Icarus Verilog.")
    parser.add_argument("--work", default="build/checks/four_state", help="scratch folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--timeout", type=int, default=600, help="simulation time-out in seconds")
    parser.add_argument("--bench", type=Path, default=BENCH, help="four-state bench (default: %(default)s)")
    args = parser.parse_args()

    started = time.time()
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    files = list(design["files"])
    for replacement in args.replace:
        original, _, copy = replacement.partition("=")
        if original not in files or not copy:
            fail(f"--replace {replacement}: {original} is not a design file")
        files[files.index(original)] = copy
        print(f"four_state: {original} replaced by {copy}")
    sources = [Path(f) if Path(f).is_absolute() else ROOT / f for f in files]
    bench = args.bench if args.bench.is_absolute() else ROOT / args.bench
    for path in sources + [CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", SRAM, bench]:
        if not path.exists():
            fail(f"{path} does not exist")

    model = work / "sram_model.v"
    sram_model(model)

    image = work / "four_state.vvp"
    if image.exists():
        image.unlink()
    defines = [f"-D{name}" for name in design.get("defines") or []]
    seconds = run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-DUNIT_DELAY=", *defines,
                   "-s", "rxeq_four_state_tb", "-o", str(image), str(CELLS / "primitives.v"),
                   str(CELLS / "sky130_fd_sc_hd.v"), str(model), *map(str, sources), str(bench)],
                  work / "build.log", 600, "iverilog")
    print(f"built in {seconds:.1f} s")

    seconds = run(["vvp", "-n", str(image)], work / "run.log", args.timeout, "vvp")
    print(f"simulated in {seconds:.1f} s")

    unknown, reads, warnings, errors = read_log(work / "run.log")
    print("output          unknown samples")
    for name in OUTPUTS:
        print(f"{name:14s}  {unknown.get(name, '-')}")
    print(f"{reads} register reads without X")
    if warnings:
        print(f"{warnings} SRAM warnings of a write and read at one address")
    if errors:
        fail(f"{len(errors)} errors (log {work / 'run.log'})\n  " + "\n  ".join(errors[:20]))
    print(f"four_state: PASS, {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"four_state: FAIL: {error}")
        sys.exit(1)
    except Exception as error:  # a crash of the check is a failure too
        print(f"four_state: FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
