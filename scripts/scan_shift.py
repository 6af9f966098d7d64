#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

from checklib import ROOT, CheckError, fail, run

CELLS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
BENCH = ROOT / "tests/scan/rxeq_scan_tb.sv"
SRAM_STUB = ROOT / "tests/scan/sram_stub.v"
CHAINS = 9
AFE_CHAIN = 8

SCAN_FLOP = re.compile(r"__se?df[a-z]*_\d+$")
STORAGE = re.compile(r"__(s?e?df[a-z]*|dl[xr][a-z]*)_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


# The simulator's lines are copied to the log as they come, so that the time
# of each domain's result can be given.
def simulate(command, log, timeout):
    start = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    reported = set()
    with open(log, "w") as out:
        for line in process.stdout:
            out.write(line)
            out.flush()
            match = re.match(r"chain \d+ clock (\w+) ", line)
            if match and match[1] not in reported:
                reported.add(match[1])
                print(f"{match[1]} chains done after {time.time() - start:.0f} s")
    process.wait()
    timer.cancel()
    if time.time() - start >= timeout:
        fail(f"vvp: timed out after {timeout} s (log {log})")
    if process.returncode != 0:
        fail(f"vvp: exit code {process.returncode} (log {log})")
    return time.time() - start


# CELL PORTS

def output_pins():
    outputs = {}
    for path in [CELLS / "sky130_fd_sc_hd.v", SRAM_STUB]:
        module = None
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\S+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)", line)
            if match and module:
                outputs[module].add(match.group(1))
    return outputs


# NETLIST

def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S)
    tokens = TOKEN.findall(text)
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token in ("endmodule",):
            if current:
                fail(f"netlist: unterminated statement before endmodule: {' '.join(current[:12])}")
        else:
            current.append(token)
    if current:
        fail(f"netlist: trailing text: {' '.join(current[:12])}")

    modules = [s for s in statements if s and s[0] == "module"]
    if len(modules) != 1 or modules[0][1] != "rxeq":
        fail(f"netlist: expected one module rxeq, found {[s[1] for s in modules]}")

    widths = {}
    ports = {}
    instances = []
    assigns = []
    for statement in statements:
        head = statement[0] if statement else ""
        if head == "module":
            continue
        if head in ("input", "output", "inout", "wire"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for name in [t for t in rest if t != ","]:
                widths[name] = width
                if head != "wire":
                    ports[name] = head
        elif head == "assign":
            if "=" not in statement:
                fail(f"netlist: unparsed assign: {' '.join(statement)}")
            split = statement.index("=")
            assigns.append((statement[1:split], statement[split + 1:]))
        elif len(statement) >= 3 and statement[2] == "(":
            master, name = statement[0], statement[1]
            pins = {}
            body = statement[3:-1]
            i = 0
            while i < len(body):
                if body[i] == ",":
                    i += 1
                    continue
                if body[i] != "." or body[i + 2] != "(":
                    fail(f"netlist: unparsed connection in {name}: {' '.join(body[i:i + 8])}")
                pin = body[i + 1]
                depth = 0
                j = i + 2
                while True:
                    if body[j] == "(":
                        depth += 1
                    elif body[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    j += 1
                pins[pin] = body[i + 3:j]
                i = j + 1
            instances.append((master, name, pins))
        else:
            fail(f"netlist: unparsed statement: {' '.join(statement[:12])}")
    return widths, ports, instances, assigns


def bits(expression, widths):
    """Net bits of an expression, as (name, index) pairs; constants give none."""
    result = []
    tokens = [t for t in expression if t not in ("{", "}")]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == ",":
            i += 1
            continue
        if re.match(r"\d", token):
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            result.append((token, int(tokens[i + 2])))
            i += 4
            continue
        width = widths.get(token, 1)
        if isinstance(width, tuple):
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            result.extend((token, index) for index in range(msb, lsb + step, step))
        else:
            result.append((token, None))
        i += 1
    return result


def reference(bit):
    name, index = bit
    text = "dut." + name + (" " if name.startswith("\\") else "")
    return text if index is None else f"{text}[{index}]"


def check_netlist(netlist, work):
    outputs = output_pins()
    widths, ports, instances, assigns = parse_netlist(netlist)

    drivers = {}
    for name, direction in ports.items():
        if direction == "input":
            for bit in bits([name], widths):
                drivers.setdefault(bit, []).append("port " + name)
    unknown = set()
    for master, name, pins in instances:
        if master not in outputs:
            unknown.add(master)
            continue
        for pin, expression in pins.items():
            if pin in outputs[master]:
                for bit in bits(expression, widths):
                    drivers.setdefault(bit, []).append(f"{name}/{pin}")
    for left, _ in assigns:
        for bit in bits(left, widths):
            drivers.setdefault(bit, []).append("assign")
    if unknown:
        fail(f"netlist: no model for {sorted(unknown)}")

    problems = []
    multiple = {bit: who for bit, who in drivers.items() if len(who) > 1}
    if multiple:
        lines = [f"{reference(bit)[4:]}: {', '.join(who)}" for bit, who in sorted(multiple.items())[:10]]
        problems.append(f"{len(multiple)} nets have more than one driver\n    " + "\n    ".join(lines))
    clashes = sorted(name for _, name, _ in instances if name in widths)
    if clashes:
        problems.append(f"{len(clashes)} instances share their name with a net, which Verilog forbids: "
                        f"{', '.join(clashes[:6])}")
    scan = [name for master, name, _ in instances if SCAN_FLOP.search(master)]
    plain = [f"{name} ({master})" for master, name, _ in instances
             if STORAGE.search(master) and not SCAN_FLOP.search(master)]
    if plain:
        problems.append(f"{len(plain)} flops or latches are no scan flops: {plain[:8]}")
    if not scan:
        problems.append("no scan flop found")
    if problems:
        fail("netlist:\n  " + "\n  ".join(problems))

    reset_bits = set()
    for master, name, pins in instances:
        if not STORAGE.search(master):
            continue
        for pin in ("RESET_B", "SET_B"):
            if pin not in pins:
                continue
            expression = pins[pin]
            if not expression:
                fail(f"netlist: {name}/{pin} is unconnected")
            if len(expression) == 1 and re.match(r"1'b0", expression[0]):
                fail(f"netlist: {name}/{pin} is tied low")
            reset_bits.update(bits(expression, widths))
    if not reset_bits:
        fail("netlist: no flop has a reset or set pin")

    include = Path(work) / "reset_pins.svh"
    with open(include, "w") as out:
        out.write(f"localparam int reset_nets = {len(reset_bits)};\n")
        out.write("wire reset_pins_high = &{\n  " + ",\n  ".join(reference(b) for b in sorted(reset_bits)) + "\n};\n")
    return len(scan), len(reset_bits), len(instances)


# FLOW REPORT

def flow_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{report}: unparsed line: {line}")
        lengths[int(fields[0])] = int(fields[2])
    return lengths


# SIMULATION OUTPUT

def read_simulation(log, reset_nets):
    lengths = {}
    errors = []
    passed = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+) clock (\w+) length (\d+) mismatches (\d+)", line)
        if match:
            chain, clock, length, mismatches = int(match[1]), match[2], int(match[3]), int(match[4])
            expected = "afe_clk" if chain == AFE_CHAIN else "core_clk"
            if clock != expected:
                errors.append(f"chain {chain} shifted on {clock}, expected {expected}")
            if mismatches:
                errors.append(f"chain {chain}: {mismatches} bits wrong")
            lengths[chain] = length
        elif re.fullmatch(r"reset nets (\d+)", line):
            if int(line.split()[2]) != reset_nets:
                errors.append(f"bench saw {line.split()[2]} reset nets, netlist has {reset_nets}")
        elif line == "SCAN PASS":
            passed = True
        elif line.startswith("SCAN FAIL"):
            errors.append(line)
        elif re.match(r".*: \$finish called at \d+", line):
            pass
        else:
            errors.append(f"unparsed simulator line: {line}")
    missing = [k for k in range(CHAINS) if k not in lengths]
    if missing and not errors:
        errors.append(f"no result for chains {missing}")
    if not passed and not errors:
        errors.append("no SCAN PASS line")
    return lengths, errors


def default_database():
    for stage in ("6_final", "3_place"):
        path = ROOT / "build/rxeq" / f"{stage}.odb"
        if path.exists():
            return path
    return ROOT / "build/rxeq/3_place.odb"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlist.")
    parser.add_argument("design", nargs="?", help=".odb database or Verilog netlist (default: the latest stage)")
    parser.add_argument("--work", default="build/checks/scan_shift", help="scratch folder")
    parser.add_argument("--report", help="flow chain report to compare with (default: reports/ beside the .odb)")
    parser.add_argument("--max-length", type=int, default=4096, help="longest chain searched for")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation time-out in seconds")
    args = parser.parse_args()

    started = time.time()
    design = Path(args.design) if args.design else default_database()
    if not design.is_absolute():
        design = Path.cwd() / design
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift: {design}")

    if not design.exists():
        fail(f"{design} does not exist")
    for path in (CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", BENCH, SRAM_STUB):
        if not path.exists():
            fail(f"{path} does not exist")

    # NETLIST
    if design.suffix == ".odb":
        netlist = work / "rxeq.v"
        if netlist.exists():
            netlist.unlink()
        environment = dict(os.environ, SCAN_DATABASE=str(design), SCAN_NETLIST=str(netlist))
        log = work / "netlist.log"
        try:
            with open(log, "w") as out:
                result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/scan_shift.tcl"],
                                        stdout=out, stderr=subprocess.STDOUT, timeout=900, cwd=ROOT,
                                        env=environment)
        except FileNotFoundError:
            fail("openroad not found")
        except subprocess.TimeoutExpired:
            fail(f"openroad timed out (log {log})")
        text = log.read_text(errors="replace")
        if result.returncode != 0 or "scan_shift: netlist written" not in text or not netlist.exists():
            fail(f"openroad could not write the netlist (log {log})")
        print(f"netlist written in {time.time() - started:.0f} s")
        report = Path(args.report) if args.report else design.parent / "reports/scan_chains.txt"
    else:
        netlist = design
        report = Path(args.report) if args.report else None

    scan_flops, reset_nets, instances = check_netlist(netlist, work)
    print(f"netlist: {instances} instances, {scan_flops} scan flops, {reset_nets} reset and set nets")

    # BUILD AND RUN
    image = work / "scan.vvp"
    if image.exists():
        image.unlink()
    seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(work), "-s", "rxeq_scan_tb",
                   "-o", str(image), str(CELLS / "primitives.v"), str(CELLS / "sky130_fd_sc_hd.v"),
                   str(SRAM_STUB), str(netlist), str(BENCH)],
                  work / "build.log", 900, "iverilog")
    print(f"built in {seconds:.0f} s")

    max_length = min(args.max_length, scan_flops)
    seconds = simulate(["vvp", "-n", str(image), f"+max_length={max_length}"], work / "shift.log", args.timeout)
    print(f"simulated in {seconds:.0f} s")

    lengths, errors = read_simulation(work / "shift.log", reset_nets)
    if lengths and not errors and sum(lengths.values()) != scan_flops:
        errors.append(f"chains hold {sum(lengths.values())} flops, the netlist has {scan_flops} scan flops")
    if report is not None and report.exists():
        expected = flow_lengths(report)
        for chain, length in sorted(lengths.items()):
            if expected.get(chain) != length:
                errors.append(f"chain {chain}: {length} flops shifted, {expected.get(chain)} in {report}")
    elif report is not None:
        print(f"no flow report at {report} to compare with")

    print("chain  clock     length")
    for chain, length in sorted(lengths.items()):
        print(f"{chain:5d}  {'afe_clk' if chain == AFE_CHAIN else 'core_clk':8s}  {length:6d}")
    if errors:
        fail(f"{len(errors)} errors (log {work / 'shift.log'})\n  " + "\n  ".join(errors[:20]))
    print(f"scan_shift: PASS, {len(lengths)} chains, {sum(lengths.values())} flops, "
          f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"scan_shift: FAIL: {error}")
        sys.exit(1)
    except Exception as error:  # a crash of the check is a failure too
        print(f"scan_shift: FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
