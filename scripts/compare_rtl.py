#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checklib import ROOT, CheckError, fail, run

PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref"
SRAM = PDK / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
GATE_CELL = ROOT / "tests/compare/clock_gate_cell.sv"
TOP = "rxeq"
CLOCK = "core_clk"
PASS_LINE = "BENCH PASS"
JOBS = 4

# Sign-off's bench build and run, so that both trees see the runs that sign-off sees
VERILATOR_FLAGS = ["--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
                   "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000"]
LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
SEED = "+verilator+seed+1"


# SOURCES
def tree_sources(design, tree):
    rtl = [tree / "rtl" / Path(name).name for name in design["files"]]
    bench = [tree / "tb" / Path(name).name for name in design["bench"]["files"]]
    folders = (design.get("inc") or []) + (design["bench"].get("inc") or [])
    include = [tree / "rtl"] + [tree / Path(folder).name for folder in folders]
    for path in rtl + bench + include:
        if not path.exists():
            fail(f"{path} does not exist")
    unlisted = sorted(set(p.name for p in (tree / "rtl").glob("*.sv")) - set(p.name for p in rtl))
    if unlisted:
        print(f"compare_rtl: {tree}/rtl has files the design JSON does not list: {', '.join(unlisted)}")
    return rtl, bench, include


def bench_files(tree):
    return {path.name: path.read_bytes() for path in sorted((tree / "tb").glob("*.sv*"))}


def patched_copy(tree, patch, copy):
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(tree, copy, ignore=shutil.ignore_patterns("obj", "patched"))
    with open(patch) as text:
        result = subprocess.run(["patch", "-d", str(copy), "-p1", "--no-backup-if-mismatch"], stdin=text,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply to {tree}:\n  " + "\n  ".join(result.stdout.splitlines()[-10:]))
    if bench_files(copy) != bench_files(tree):
        fail(f"{patch} changes the bench, which is locked")
    print(f"compare_rtl: candidate is {tree} with {patch} applied, in {copy}")
    return copy


# The kit's model prints every access unless VERBOSE is 0, as sign-off sets it.
def sram_model(path):
    text = SRAM.read_text()
    verbose = "parameter VERBOSE = 1 ;"
    if text.count(verbose) != 1:
        fail(f"{SRAM} no longer has the line this check edits")
    path.write_text("`timescale 1ns/1ps\n" + text.replace(verbose, "parameter VERBOSE = 0 ;"))


# PORTS
# Verilator's parse of the tree gives the top's ports with their ranges.
def read_ports(label, rtl, models, work):
    tree_json = work / f"{label}_ports.json"
    run(["verilator", "--json-only", "--json-only-output", str(tree_json), "--Mdir", str(work / f"{label}_json"),
         *VERILATOR_FLAGS, "--top-module", TOP, *map(str, models + rtl)],
        work / f"{label}_ports.log", 300, f"{label}: port list")
    tree = json.loads(tree_json.read_text())
    types = {}

    def collect(node):
        if isinstance(node, dict):
            if node.get("type", "").endswith("DTYPE") and "addr" in node:
                types[node["addr"]] = node
            for value in node.values():
                collect(value)
        elif isinstance(node, list):
            for value in node:
                collect(value)

    collect(tree.get("typeTablep"))
    collect(tree.get("miscsp"))
    modules = [m for m in tree["modulesp"] if m.get("origName") == TOP]
    if len(modules) != 1:
        fail(f"{label}: {len(modules)} modules named {TOP} in {tree_json}")
    ports = []
    for item in modules[0].get("stmtsp") or []:
        if item.get("type") != "VAR" or item.get("varType") != "PORT":
            continue
        dtype = types.get(item["dtypep"], {})
        if dtype.get("type") != "BASICDTYPE":
            fail(f"{label}: port {item['name']} has type {dtype.get('type')}, which the trace cannot write")
        bits = dtype.get("range", "0:0")
        ports.append((item["name"], item["direction"].lower(), bits))
    if not any(direction == "output" for _, direction, _ in ports) or CLOCK not in [p[0] for p in ports]:
        fail(f"{label}: no outputs or no {CLOCK} among the ports of {TOP}")
    (work / f"{label}_ports.json").unlink()
    return ports


# LANE POINTS
# Inside the lanes, the points where the specification fixes the nine-cycle
# adaptation delay: each lane's error and decision registers, which take a
# pass's error nine edges after its last coefficient read and which the
# update reads, and the coefficient RAM's write port, through which the
# update writes. An RTL change keeps them cycle for cycle, as it keeps the
# ports. A change that renames one fails to build here, and this list is
# then changed with its reason.
LANE_POINTS = [(f"error_re[{p}]", "15:0") for p in range(4)] + [(f"error_im[{p}]", "15:0") for p in range(4)] + \
    [(f"decision[{p}][0]", "7:0") for p in range(4)] + \
    [("coef_csb0", "0:0"), ("coef_web0", "0:0"), ("coef_wmask0", "3:0"), ("coef_addr0", "7:0"), ("coef_din0", "31:0")]


def lane_points(lanes):
    points = []
    for lane in range(lanes):
        for signal, bits in LANE_POINTS:
            name = f"lane{lane}_" + signal.replace("][", "_").replace("[", "").replace("]", "")
            points.append((name, "lane point", bits, f"lane[{lane}].mac.{signal}"))
    return points


def trace_module(ports, points, path):
    signals = ports + [(name, direction, bits) for name, direction, bits, _ in points]
    lines = ["`timescale 1ps/1ps", "module compare_trace ("]
    lines.append(",\n".join(f"  input wire [{bits}] {name}" for name, _, bits in signals))
    lines += [");", "", "  integer trace_file = 0;", "  bit     started = 1'b0;", "  string  trace_path;", "",
              f"  always @({CLOCK}) begin",
              "    if (!started) begin",
              "      started = 1'b1;",
              '      if (!$value$plusargs("compare_trace=%s", trace_path)) $fatal(1, "no +compare_trace= file");',
              '      trace_file = $fopen(trace_path, "w");',
              '      if (trace_file == 0) $fatal(1, "cannot write %s", trace_path);']
    lines += [f'      $fwrite(trace_file, "%0d {name} %h\\n", $time, {name});' for name, _, _ in signals]
    lines += ["    end else begin",
              f'      $fwrite(trace_file, "%0d {CLOCK} %h\\n", $time, {CLOCK});',
              "    end",
              "    $fflush(trace_file);",
              "  end", ""]
    for name, _, _ in signals:
        if name != CLOCK:
            lines.append(f'  always @({name}) if (started) $fwrite(trace_file, "%0d {name} %h\\n", $time, {name});')
    lines += ["", "  final begin",
              "    if (started) begin",
              '      $fwrite(trace_file, "end %0d\\n", $time);',
              "      $fclose(trace_file);",
              "    end",
              "  end", "", "endmodule", ""]
    connections = ", ".join([f".{name}({name})" for name, _, _ in ports] +
                            [f".{name}({expression})" for name, _, _, expression in points])
    lines.append(f"bind {TOP} compare_trace compare_trace ({connections});")
    path.write_text("\n".join(lines) + "\n")


# BUILD AND RUNS
def build(label, rtl, bench, include, models, trace, design, work, make_jobs):
    objects = work / f"{label}_obj"
    if objects.exists():
        shutil.rmtree(objects)
    timescale = design["bench"].get("timescale", "1ns/1ps")
    defines = [f"-D{name}" for name in design.get("defines") or []]
    command = ["verilator", *VERILATOR_FLAGS, "--timescale", timescale, *defines, "--Mdir", str(objects), "--cc",
               "--main", "--exe", "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
               *[f"-I{folder}" for folder in include], *map(str, models + rtl + bench + [trace])]
    seconds = run(command, work / f"{label}_verilate.log", 900, f"{label}: verilator")
    seconds += run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{make_jobs}", "OPT_FAST=-O1",
                    "OPT_GLOBAL=-O1", "OBJCACHE="], work / f"{label}_make.log", 1800, f"{label}: C++ build")
    return objects / "bench", seconds


def run_name(plusargs):
    return ",".join(word.lstrip("+").split("=", 1)[-1] for word in plusargs.split())


def simulate(label, binary, plusargs, period, work, timeout):
    name = run_name(plusargs)
    log = work / f"{label}.{name}.log"
    trace = work / f"{label}.{name}.trace"
    if trace.exists():
        trace.unlink()
    command = [*LIMITS, str(binary), SEED, *plusargs.split(), f"+period_ns={period}", f"+compare_trace={trace}"]
    (work / f"{label}.{name}.cmd").write_text(" ".join(command) + "\n")
    problems = []
    start = time.time()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        if result.returncode != 0:
            problems.append(f"exit code {result.returncode}")
    except subprocess.TimeoutExpired:
        problems.append(f"timed out after {timeout} s")
    # Sign-off's rule: the bench's last line is the pass line, and nothing failed
    lines = log.read_text(errors="replace").splitlines()
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    errors = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line]
    if errors:
        problems.append(errors[0].strip())
    if not printed or printed[-1].strip() != PASS_LINE:
        problems.append(f"last line is not {PASS_LINE} ({printed[-1].strip() if printed else 'empty log'})")
    return {"log": log, "trace": trace, "problems": problems, "seconds": time.time() - start}


# COMPARISON
# A run that stops without $finish leaves its last time step half written, so
# that step is left out of the comparison.
def trace_end(path):
    with open(path, "rb") as text:
        text.seek(0, os.SEEK_END)
        text.seek(max(0, text.tell() - 4096))
        lines = text.read().decode(errors="replace").splitlines()
    if not lines:
        return None, None
    fields = lines[-1].split()
    if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
        return int(fields[1]), None
    if fields and fields[0].isdigit():
        return None, int(fields[0])
    return None, 0


def trace_steps(path, names):
    current = None
    changes = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) == 2 and fields[0] == "end":
                break
            if len(fields) != 3 or fields[1] not in names or not fields[0].isdigit():
                raise CheckError(f"{path}:{number}: unreadable trace line {line.strip()!r}")
            stamp = int(fields[0])
            if stamp != current:
                if current is not None:
                    yield current, changes
                current, changes = stamp, {}
            changes[fields[1]] = fields[2]
    if current is not None:
        yield current, changes


def where(stamp, cycle, clock_edge):
    ns = f"{stamp / 1000:.3f} ns"
    if clock_edge == "1":
        return f"cycle {cycle}, rising edge at {ns}"
    if clock_edge == "0":
        return f"cycle {cycle}, falling edge at {ns}"
    return f"cycle {cycle}, {ns} between core_clk edges"


def compare(traces, ports, period_ps):
    labels = ("reference", "candidate")
    names = {name for name, _, _ in ports}
    direction = {name: kind for name, kind, _ in ports}
    for label, path in zip(labels, traces):
        if not path.exists() or path.stat().st_size == 0:
            return {"cycles": 0, "between": 0, "error": f"{label} trace {path} is empty or missing"}
    ends, limits = zip(*(trace_end(path) for path in traces))
    limits = [limit if limit is not None else float("inf") for limit in limits]
    steps = [trace_steps(path, names) for path in traces]
    pending = [next(step, None) for step in steps]
    for label, path, step in zip(labels, traces, pending):
        if step is None or set(step[1]) != names:
            return {"cycles": 0, "between": 0, "error": f"{label} trace {path} does not begin with every port"}
    states = [{}, {}]
    cycle = 0
    between = 0
    last_rise = None
    result = {"cycles": 0, "between": 0, "error": None}

    while all(step is not None and step[0] < limit for step, limit in zip(pending, limits)):
        stamp = min(pending[0][0], pending[1][0])
        touched = set()
        for side in (0, 1):
            if pending[side][0] == stamp:
                states[side].update(pending[side][1])
                touched.update(pending[side][1])
                pending[side] = next(steps[side], None)
        clock_edge = states[0].get(CLOCK) if CLOCK in touched else None
        if clock_edge == "1":
            cycle += 1
            if last_rise is not None and stamp - last_rise != period_ps:
                result["error"] = (f"core_clk rises {stamp - last_rise} ps after its previous edge at "
                                   f"{where(stamp, cycle, clock_edge)}, not every {period_ps} ps")
                break
            last_rise = stamp
        elif clock_edge is None and any(direction[name] == "output" for name in touched):
            between += 1
        differing = [name for name, _, _ in ports if name in touched and states[0].get(name) != states[1].get(name)]
        if differing:
            name = differing[0]
            result["error"] = (f"{direction[name]} {name} differs at {where(stamp, cycle, clock_edge)}: "
                               f"reference {states[0].get(name)}, candidate {states[1].get(name)}")
            if len(differing) > 1:
                result["error"] += f" (also {', '.join(differing[1:])})"
            break

    result["cycles"] = cycle
    result["between"] = between
    if result["error"]:
        return result
    stopped = [f"{label} trace stops at {limit / 1000:.3f} ns without its end line"
               for label, limit in zip(labels, limits) if limit != float("inf")]
    if stopped:
        result["error"] = f"{' and '.join(stopped)}, ports equal up to cycle {cycle}"
    elif pending[0] is not None or pending[1] is not None or ends[0] != ends[1]:
        result["error"] = (f"traces of unequal length: reference ends at {ends[0] / 1000:.3f} ns, candidate at "
                           f"{ends[1] / 1000:.3f} ns, ports equal up to cycle {cycle}")
    elif cycle == 0:
        result["error"] = "no core_clk cycle in the traces"
    return result


def main():
    parser = argparse.ArgumentParser(description="Compare every port of rxeq and the lanes' adaptation points in "
                                                 "every core_clk cycle between two RTL source trees on every bench "
                                                 "run.")
    parser.add_argument("--reference", type=Path, default=Path("build/rxeq_eco/src"), help="reference tree")
    parser.add_argument("--candidate", type=Path, default=Path("build/rxeq_80/src"), help="candidate tree")
    parser.add_argument("--design", type=Path, default=Path("grade/design.json"), help="design JSON for runs and files")
    parser.add_argument("--period", type=float, help="core_clk period in ns (default: the JSON's first clock)")
    parser.add_argument("--candidate-patch", type=Path, help="patch applied to a copy of the candidate tree")
    parser.add_argument("--run", action="append", default=[], metavar="NAME", help="only this +test= run")
    parser.add_argument("--work", type=Path, default=Path("build/checks/compare_rtl"), help="scratch folder")
    parser.add_argument("--timeout", type=int, help="time-out of one run in seconds (default: 5 x the JSON's)")
    parser.add_argument("--lanes", type=int, default=4, help="MAC lanes whose points are traced (the LANES parameter)")
    args = parser.parse_args()

    started = time.time()
    for tool in ("verilator", "make", "prlimit", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    work = args.work if args.work.is_absolute() else ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    design_path = args.design if args.design.is_absolute() else ROOT / args.design
    if not design_path.exists():
        fail(f"{design_path} does not exist")
    design = json.loads(design_path.read_text())
    trees = {}
    for label, tree in (("reference", args.reference), ("candidate", args.candidate)):
        tree = tree if tree.is_absolute() else ROOT / tree
        if not (tree / "rtl").is_dir() or not (tree / "tb").is_dir():
            fail(f"{label} tree {tree} has no rtl/ and tb/")
        trees[label] = tree
    if args.candidate_patch:
        patch = args.candidate_patch if args.candidate_patch.is_absolute() else ROOT / args.candidate_patch
        if not patch.exists():
            fail(f"{patch} does not exist")
        trees["candidate"] = patched_copy(trees["candidate"], patch, work / "candidate_src")
    if bench_files(trees["reference"]) != bench_files(trees["candidate"]):
        fail("the two trees have different benches, so their stimulus is not the same")

    # Runs and clock
    period = args.period if args.period is not None else float(design["clocks"][0]["period_ns"])
    if design["clocks"][0]["port"] != CLOCK:
        fail(f"the design JSON's first clock is {design['clocks'][0]['port']}, not {CLOCK}")
    plusargs = list(design["bench"]["plusargs"])
    if args.run:
        plusargs = [entry for entry in plusargs if run_name(entry) in args.run]
        missing = set(args.run) - {run_name(entry) for entry in plusargs}
        if missing:
            fail(f"the design JSON has no run {', '.join(sorted(missing))}")
    if not plusargs:
        fail("the design JSON lists no runs")
    for folder in design["bench"].get("data") or []:
        if not (ROOT / folder).is_dir():
            fail(f"{ROOT / folder} does not exist")
    timeout = args.timeout or 5 * int(design["bench"].get("seconds", 60))
    version = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, text=True).stdout.strip()
    print(f"compare_rtl: {len(plusargs)} runs at core_clk {period:g} ns under {version}")
    print(f"compare_rtl: reference {trees['reference']}, candidate {trees['candidate']}")

    # Models and port lists
    if not SRAM.exists() or not GATE_CELL.exists():
        fail(f"{SRAM if not SRAM.exists() else GATE_CELL} does not exist")
    sram = work / "sram_model.v"
    sram_model(sram)
    models = [sram, GATE_CELL]
    sources = {label: tree_sources(design, tree) for label, tree in trees.items()}
    ports = {label: read_ports(label, sources[label][0], models, work) for label in trees}
    if ports["reference"] != ports["candidate"]:
        only_reference = sorted(set(ports["reference"]) - set(ports["candidate"]))
        only_candidate = sorted(set(ports["candidate"]) - set(ports["reference"]))
        if not only_reference and not only_candidate:
            fail(f"the ports of {TOP} are declared in another order in the candidate")
        fail(f"the ports of {TOP} differ: reference only {only_reference}, candidate only {only_candidate}")
    ports = ports["reference"]
    outputs = [name for name, direction, _ in ports if direction == "output"]
    points = lane_points(args.lanes)
    trace = work / "compare_trace.sv"
    trace_module(ports, points, trace)
    print(f"compare_rtl: {len(ports)} ports of {TOP} traced, {len(outputs)} of them outputs ({', '.join(outputs)}), "
          f"and {len(points)} lane points ({len(LANE_POINTS)} in each of {args.lanes} lanes)")
    signals = ports + [(name, direction, bits) for name, direction, bits, _ in points]

    # Builds
    with ThreadPoolExecutor(max_workers=2) as pool:
        builds = {label: pool.submit(build, label, *sources[label], models, trace, design, work, JOBS // 2)
                  for label in trees}
        binaries = {}
        for label, job in builds.items():
            binaries[label], seconds = job.result()
            print(f"compare_rtl: {label} built in {seconds:.0f} s")

    # Runs, two trees side by side
    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        jobs = {(label, plusarg): pool.submit(simulate, label, binaries[label], plusarg, period, work, timeout)
                for plusarg in plusargs for label in trees}
        results = {key: job.result() for key, job in jobs.items()}

    # Comparison
    rows = []
    failures = []
    for plusarg in plusargs:
        name = run_name(plusarg)
        reference, candidate = results[("reference", plusarg)], results[("candidate", plusarg)]
        outcome = compare([reference["trace"], candidate["trace"]], signals, round(period * 1000))
        problems = [outcome["error"]] if outcome["error"] else []
        for label, record in (("reference", reference), ("candidate", candidate)):
            if record["problems"]:
                problems.append(f"{label} run: {', '.join(record['problems'])}, log {record['log']}")
        rows.append((name, outcome["cycles"], len(signals), outcome["between"],
                     max(reference["seconds"], candidate["seconds"]), "FAIL" if problems else "PASS"))
        failures += [f"run {name}: {problem}" for problem in problems]

    print(f"{'run':12s} {'cycles':>9s} {'traced':>6s} {'off-edge':>9s} {'seconds':>8s}  result")
    for name, cycles, count, between, seconds, result in rows:
        print(f"{name:12s} {cycles:9d} {count:6d} {between:9d} {seconds:8.1f}  {result}")
    if failures:
        fail(f"{len(failures)} problems\n  " + "\n  ".join(failures))
    print(f"compare_rtl: PASS, {len(rows)} runs, every port and lane point equal in every cycle, "
          f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"compare_rtl: FAIL: {error}")
        sys.exit(1)
