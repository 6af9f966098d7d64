#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


# READING
class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            self.tokens += [(word, number) for word in TOKEN.findall(line.split("#", 1)[0])]
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens)) - 1][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def more(self):
        return self.position < len(self.tokens)

    def take(self):
        if not self.more():
            self.fail("file ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1][0]

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(Decimal(word) if NUMBER.match(word) else word)
        return tuple(words)

    def skip_block(self, name):
        while not (self.take() == "END" and self.more() and self.tokens[self.position][0] == name):
            pass
        self.position += 1


def numbers(reader, words, keyword):
    if not words or not all(isinstance(value, Decimal) for value in words):
        reader.fail(f"{keyword} {text(words)} is not a list of coordinates")
    return words


def read_port(reader, pin):
    layer = None
    shapes = []
    while (keyword := reader.take()) != "END":
        words = reader.statement()
        if keyword == "LAYER" and words:
            layer = text(words)
        elif keyword in ("RECT", "POLYGON") and layer is None:
            reader.fail(f"pin {pin}: {keyword} before any LAYER")
        elif keyword == "RECT" and len(numbers(reader, words, keyword)) == 4:
            x0, y0, x1, y1 = words
            shapes.append((layer, "RECT", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword == "POLYGON" and len(numbers(reader, words, keyword)) >= 6 and len(words) % 2 == 0:
            shapes.append((layer, "POLYGON", words))
        else:
            reader.fail(f"pin {pin}: unparsed statement in PORT: {keyword} {text(words)}")
    if not shapes:
        reader.fail(f"pin {pin}: PORT without geometry")
    return shapes


def read_pin(reader, pin):
    statements = []
    ports = []
    while (keyword := reader.take()) != "END":
        if keyword == "PORT":
            ports.append(read_port(reader, pin))
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            statements.append((keyword, reader.statement()))
        else:
            reader.fail(f"pin {pin}: unparsed statement {keyword}")
    if reader.take() != pin:
        reader.fail(f"pin {pin}: END names another pin")
    if not ports:
        reader.fail(f"pin {pin}: no PORT geometry")
    return {"statements": statements, "ports": ports}


def read_macro(reader, name):
    macro = {"statements": [], "pins": {}}
    while (keyword := reader.take()) != "END":
        if keyword == "PIN":
            pin = reader.take()
            if pin in macro["pins"]:
                reader.fail(f"pin {pin} appears twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            while reader.take() != "END":
                reader.position -= 1
                reader.statement()
        elif keyword in MACRO_STATEMENTS:
            macro["statements"].append((keyword, reader.statement()))
        else:
            reader.fail(f"macro {name}: unparsed statement {keyword}")
    if reader.take() != name:
        reader.fail(f"macro {name}: END names another macro")
    if not macro["pins"]:
        reader.fail(f"macro {name} has no pins")
    return macro


def read_lef(path, name):
    reader = Reader(path)
    macro = None
    while reader.more():
        keyword = reader.take()
        if keyword == "MACRO":
            found = reader.take()
            if found != name:
                reader.skip_block(found)
            elif macro:
                reader.fail(f"macro {name} appears twice")
            else:
                macro = read_macro(reader, name)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.skip_block(keyword)
        elif keyword == "SITE":
            reader.skip_block(reader.take())
        elif keyword in HEADER_STATEMENTS:
            reader.statement()
        elif keyword == "END" and reader.take() == "LIBRARY":
            break
        else:
            reader.fail(f"unparsed statement {keyword}")
    if macro is None:
        raise LefError(f"{path}: no MACRO {name}")
    return macro


# COMPARING
def text(words):
    return " ".join(str(word) for word in words)


def compare_statements(where, reference, candidate, differences):
    for keyword in sorted({keyword for keyword, _ in reference + candidate}):
        old = Counter(words for found, words in reference if found == keyword)
        new = Counter(words for found, words in candidate if found == keyword)
        if old != new:
            old_text = " | ".join(sorted(map(text, old.elements()))) or "absent"
            new_text = " | ".join(sorted(map(text, new.elements()))) or "absent"
            differences.append(f"{where}: {keyword} is '{old_text}' in the reference, '{new_text}' in the candidate")


def compare(reference, candidate, differences):
    compare_statements("macro", reference["statements"], candidate["statements"], differences)
    old_pins, new_pins = reference["pins"], candidate["pins"]
    for pin in sorted(old_pins.keys() - new_pins.keys()):
        differences.append(f"pin {pin}: missing from the candidate")
    for pin in sorted(new_pins.keys() - old_pins.keys()):
        differences.append(f"pin {pin}: not in the reference")

    counts = Counter()
    for pin in sorted(old_pins.keys() & new_pins.keys()):
        old, new = old_pins[pin], new_pins[pin]
        compare_statements(f"pin {pin}", old["statements"], new["statements"], differences)
        old_shapes = Counter(shape for port in old["ports"] for shape in port)
        new_shapes = Counter(shape for port in new["ports"] for shape in port)
        for label, missing in (("reference", old_shapes - new_shapes), ("candidate", new_shapes - old_shapes)):
            for layer, kind, points in sorted(missing.elements()):
                differences.append(f"pin {pin} {layer}: {kind} {text(points)} only in the {label}")
        if old_shapes == new_shapes:
            old_ports = sorted(sorted(port) for port in old["ports"])
            if old_ports != sorted(sorted(port) for port in new["ports"]):
                differences.append(f"pin {pin}: same shapes, grouped into other PORTs "
                                   f"({len(old['ports'])} in the reference, {len(new['ports'])} in the candidate)")
        counts["pins"] += 1
        counts.update(kind for _, kind, _ in old_shapes.elements())
    return counts


# SELF-TEST
def bad_copies(reference_text):
    lines = reference_text.splitlines(keepends=True)
    use = next(index for index, line in enumerate(lines) if line.split() == ["USE", "SIGNAL", ";"])
    start = max(index for index in range(use) if lines[index].split()[:1] == ["PIN"])
    pin = lines[start].split()[1]
    end = lines.index(f"  END {pin}\n", start)
    port = next(index for index in range(start, end) if lines[index].strip() == "PORT")
    port_end = next(index for index in range(port, end) if lines[index].strip() == "END")
    layer = next(index for index in range(start, end) if lines[index].split()[:1] == ["LAYER"])
    rect = next(index for index in range(start, end) if lines[index].split()[:1] == ["RECT"])

    # Shift along the edge, which is the pin's narrow side, by one met2 pitch.
    x0, y0, x1, y1 = (Decimal(value) for value in lines[rect].split()[1:5])
    step = Decimal("0.46")
    if x1 - x0 <= y1 - y0:
        x0, x1 = x0 + step, x1 + step
    else:
        y0, y1 = y0 + step, y1 + step
    moved = lines.copy()
    moved[rect] = f"        RECT  {x0} {y0} {x1} {y1} ;\n"

    old_layer = lines[layer].split()[1]
    other_layer = "met3" if old_layer == "met2" else "met2"
    relayered = lines.copy()
    relayered[layer] = lines[layer].replace(old_layer, other_layer)

    return {
        "moved": ("".join(moved), 1, f"pin {pin} {old_layer}: RECT {x0} {y0} {x1} {y1} only in the candidate"),
        "layer": ("".join(relayered), 1, f"pin {pin} {other_layer}: RECT"),
        "no_pin": ("".join(lines[:start] + lines[end + 1:]), 1, f"pin {pin}: missing from the candidate"),
        "no_port": ("".join(lines[:port] + lines[port_end + 1:]), 2, f"pin {pin}: no PORT geometry"),
    }


def self_test(arguments):
    try:
        arguments.work.mkdir(parents=True, exist_ok=True)
        copies = bad_copies(arguments.reference.read_text())
    except (OSError, StopIteration, ValueError) as error:
        print(f"compare_pins self-test: cannot write the bad copies of {arguments.reference}: {error!r}")
        return 2
    same = arguments.work / "same.lef"
    same.write_bytes(arguments.reference.read_bytes())
    absent = arguments.work / "absent.lef"
    absent.unlink(missing_ok=True)
    cases = [(same, 0, "0 differences: PASS"), (ROOT / "views/eco/rxeq.lef", 0, "0 differences: PASS"),
             (absent, 2, "cannot compare")]
    for name, (content, expected, message) in copies.items():
        path = arguments.work / f"{name}.lef"
        path.write_text(content)
        cases.append((path, expected, message))

    misses = 0
    for path, expected, message in cases:
        command = [sys.executable, __file__, "--macro", arguments.macro, str(arguments.reference), str(path)]
        result = subprocess.run(command, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip()
        miss = result.returncode != expected or message not in output
        misses += miss
        print(f"self-test {path.name}: exit {result.returncode}, expected {expected}{': MISS' if miss else ''}")
        print("".join(f"    {line}\n" for line in output.splitlines()), end="")
    print(f"compare_pins self-test: {len(cases)} cases, {misses} missed: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description="Compare a candidate abstract's pins with the reference abstract.")
    parser.add_argument("reference", type=Path, nargs="?", default=ROOT / "views/rxeq.lef")
    parser.add_argument("candidate", type=Path, nargs="?")
    parser.add_argument("--macro", default="rxeq")
    parser.add_argument("--self-test", action="store_true",
                        help="write bad copies of the reference and expect the comparison to fail on each")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/compare_pins")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    if arguments.candidate is None:
        parser.error("a candidate abstract is needed")

    differences = []
    try:
        reference = read_lef(arguments.reference, arguments.macro)
        candidate = read_lef(arguments.candidate, arguments.macro)
        counts = compare(reference, candidate, differences)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"compare_pins: cannot compare: {error}")
        return 2

    for difference in differences:
        print(f"FAIL {difference}")
    result = f"{len(differences)} {'difference' if len(differences) == 1 else 'differences'}: " \
        f"{'FAIL' if differences else 'PASS'}"
    print(f"compare_pins: {arguments.candidate} against {arguments.reference}, macro {arguments.macro}: "
          f"{counts['pins']} pins with {counts['RECT']} rectangles and {counts['POLYGON']} polygons compared, {result}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
