#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s?e?df\w+)\s+(\S+)\s*\(", re.M)
SLAVE_INSTANCE = "axi_slave."


class EcoError(Exception):
    pass


def flop_names(netlist):
    names = set()
    for master, name in FLOP.findall(Path(netlist).read_text()):
        names.add(name[1:] if name.startswith("\\") else name)
    if not names:
        raise EcoError(f"{netlist}: no flip-flops found")
    return names


def top_name(local, candidates):
    """The flattened name of a flop of the slave, among the given names."""
    matches = [name for name in (SLAVE_INSTANCE + local, local) if name in candidates]
    if len(matches) != 1:
        raise EcoError(f"flop {local} of the slave matches {matches or 'nothing'} in the full netlist")
    return matches[0]


def database_name(name):
    """An instance name as OpenDB keeps it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def bit_name(name, width, index):
    return name if width == 1 else f"{name}[{index}]"


def main():
    parser = argparse.ArgumentParser(description="Cells of the new registers and their decode, for the ECO stage.")
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--slave", help="JSON netlist of the patched slave alone; left out where the patch adds no "
                        "flop to the slave, as on the speed grade, whose slave already has the response registers")
    parser.add_argument("--out", required=True, help="Tcl file of cells and connections")
    parser.add_argument("--elsewhere", action="append", default=[], metavar="FLOP",
                        help="a new flop outside the slave, which the ECO stage adds by a rule of its own")
    args = parser.parse_args()

    base = flop_names(args.base)
    patched = flop_names(args.patched)
    elsewhere = set(args.elsewhere)
    missing = sorted(elsewhere - (patched - base))
    if missing:
        raise EcoError(f"{missing} are not new flops of the patched netlist")
    new_flops = sorted(patched - base - elsewhere)
    lost = sorted(base - patched)
    if lost:
        raise EcoError(f"the patch removes flops {lost[:5]}, which the ECO stage cannot do")
    if not args.slave:
        # Every new flop is then added by its own rule in the ECO stage.
        if new_flops:
            raise EcoError(f"new flops {new_flops[:5]} need the slave's netlist (--slave)")
        if not elsewhere:
            raise EcoError("the patched netlist has no new flops")
        write_cells(args.out, [], elsewhere, [], [])
        print(f"eco_cells: 0 new flops of the slave, {len(elsewhere)} elsewhere, 0 decode cells")
        return
    if not new_flops:
        raise EcoError("the patched netlist has no new flops")

    module = json.loads(Path(args.slave).read_text())["modules"].get("rxeq_axi_slave")
    if module is None:
        raise EcoError(f"{args.slave}: no module rxeq_axi_slave")

    # Bits of the slave's own ports and of every cell output
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("input", bit_name(name, len(port["bits"]), index))
    cells = module["cells"]
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            raise EcoError(f"cell {name} ({cell['type']}) has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    local_new = {}
    for flop in new_flops:
        local = flop[len(SLAVE_INSTANCE):] if flop.startswith(SLAVE_INSTANCE) else flop
        if local not in cells:
            raise EcoError(f"new flop {flop} is not a cell of the slave's netlist")
        local_new[local] = flop

    # Input cones of the new flops, cut at the slave's inputs and at its other
    # flops, whose outputs already exist in the base.
    chosen = []
    seen = set()
    boundary = {}
    stack = list(local_new)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        chosen.append(name)
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    raise EcoError(f"{name}/{pin} is tied to {bit}; the ECO adds no tie cells")
                source = drivers.get(bit)
                if source is None:
                    raise EcoError(f"{name}/{pin} has no driver")
                if source[0] == "input":
                    boundary[bit] = ["port", source[1]]
                    continue
                driver = source[1]
                if re.search(r"__s?e?df", cells[driver]["type"]) and driver not in local_new:
                    boundary[bit] = ["register", database_name(top_name(driver, base)), source[2]]
                    continue
                stack.append(driver)

    # Ports that a new flop drives, straight or through buffers
    outputs = []
    for name, port in module["ports"].items():
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            source = drivers.get(bit)
            while source and source[0] == "cell" and re.search(r"__(clk)?buf_", cells[source[1]]["type"]):
                source = drivers.get(cells[source[1]]["connections"]["A"][0])
            if source and source[0] == "cell" and source[1] in local_new:
                outputs.append((bit_name(name, len(port["bits"]), index), database_name(local_new[source[1]])))
    if not outputs:
        raise EcoError("no new flop drives a port of the slave")

    # Names: eco_ and a sequence number for every cell and net of the decode.
    # The registers keep their full names, as the full synthesis gives them.
    cell_names = {}
    number = 0
    for name in sorted(chosen, key=lambda item: (item not in local_new, item)):
        if name in local_new:
            cell_names[name] = database_name(local_new[name])
        else:
            number += 1
            cell_names[name] = f"eco_cell_{number}"
    net_names = {}
    for name in sorted(chosen, key=lambda item: cell_names[item]):
        cell = cells[name]
        for pin in sorted(cell["connections"]):
            for bit in cell["connections"][pin]:
                if bit in boundary or bit in net_names:
                    continue
                source = drivers.get(bit)
                if source and source[0] == "cell" and source[1] in local_new:
                    net_names[bit] = ["register", database_name(local_new[source[1]]), source[2]]
                else:
                    net_names[bit] = ["net", f"eco_net_{len(net_names) + 1}"]

    cell_lines = []
    for name in sorted(chosen, key=lambda item: cell_names[item]):
        cell = cells[name]
        pins = []
        for pin in sorted(cell["connections"]):
            bits = cell["connections"][pin]
            if len(bits) != 1:
                raise EcoError(f"{name}/{pin} is {len(bits)} bits wide")
            bit = bits[0]
            target = boundary.get(bit) or net_names[bit]
            pins.append(f"{pin} {{{' '.join('{' + part + '}' for part in target)}}}")
        cell_lines.append(f"  {{{{{cell_names[name]}}} {cell['type']} {{{' '.join(pins)}}}}}")
    write_cells(args.out, new_flops, elsewhere, outputs, cell_lines)
    print(f"eco_cells: {len(new_flops)} new flops, {len(chosen) - len(new_flops)} decode cells, "
          f"{len(set(tuple(item) for item in boundary.values()))} boundary signals")


def write_cells(path, new_flops, elsewhere, outputs, cell_lines):
    lines = ["# Written by scripts/eco_cells.py from the patched slave's synthesis. Do not edit.",
             f"set eco_new_registers {{{' '.join('{' + database_name(flop) + '}' for flop in new_flops)}}}",
             f"set eco_elsewhere {{{' '.join('{' + database_name(flop) + '}' for flop in sorted(elsewhere))}}}",
             f"set eco_outputs {{{' '.join('{' + port + '} {' + flop + '}' for port, flop in outputs)}}}",
             "set eco_cells {", *cell_lines, "}"]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cells: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
