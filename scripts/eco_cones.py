#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of new and changed registers
# ============================================================================

"""Finds the logic that a functional ECO copies into a released layout.

The patched netlist is synthesized from the changed RTL. Registers and
clock gates that the released netlist lacks are new; registers named on the
command line keep their place but take a new next-state cone. For each of
them the combinational fan-in is traced back to registers, ports and block
pins, which the released layout has under the same names, and written as a
Tcl list that the ECO's import stage builds.
"""

import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.drivers = {}
        self.ports = set()
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        if not module:
            raise SystemExit(f"{path}: no module header")
        for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([\w\s,]+);", text, re.M):
            for name in match.group(2).replace(" ", "").split(","):
                self.ports.add(name)

        statement = []
        for line in text.splitlines():
            if not statement and (not INSTANCE.match(line) or line.lstrip().startswith("module")):
                continue
            statement.append(line)
            if line.rstrip().endswith(");"):
                self.add(" ".join(statement), directions, path)
                statement = []

    def add(self, text, directions, path):
        master, name = INSTANCE.match(text).groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in CONNECTION.findall(text[text.index("(") :]):
            if net:
                net = net.strip()
                pins[pin] = net[1:] if net.startswith("\\") else net
        if master not in directions:
            raise SystemExit(f"{path}: no LEF gives the pins of {master}")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                self.drivers[net] = (name, pin)

    def master(self, name):
        return self.cells[name][0]


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


# ============================================================================
# Cones
# ============================================================================

class Cones:
    def __init__(self, patched, released, directions):
        self.patched = patched
        self.released = released
        self.directions = directions
        self.cells = {}
        self.nets = {}

    def reference(self, net):
        """How the released layout names the driver of a patched net."""
        if net in self.patched.ports:
            return ["port", net]
        if net not in self.patched.drivers:
            raise SystemExit(f"patched net {net} has no driver")
        cell, pin = self.patched.drivers[net]
        master = self.patched.master(cell)
        if cell in self.cells or (is_sequential(master) and cell not in self.released.cells):
            return ["new", self.new_net(net)]
        if is_sequential(master) or master not in self.directions:
            if cell not in self.released.cells:
                raise SystemExit(f"{cell} drives {net} and is missing from the released netlist")
            return ["pin", cell, pin]
        return None

    def new_net(self, net):
        if net not in self.nets:
            self.nets[net] = f"eco_flare_net_{len(self.nets)}"
        return self.nets[net]

    def trace(self, net):
        """Copies the combinational cells behind a net and returns its reference."""
        found = self.reference(net)
        if found is not None:
            return found
        cell, _ = self.patched.drivers[net]
        master, pins = self.patched.cells[cell]
        entry = [f"eco_flare_{len(self.cells)}", master, []]
        self.cells[cell] = entry
        connections = entry[2]
        for pin, pin_net in sorted(pins.items()):
            if self.directions[master].get(pin) == "OUTPUT":
                connections += [pin, ["new", self.new_net(pin_net)]]
            else:
                connections += [pin, self.trace(pin_net)]
        return ["new", self.new_net(net)]


def clock_reference(netlist, net):
    """A register's clock: the root clock, or the output of a gate."""
    if net in netlist.ports:
        return ["clock", net]
    cell, pin = netlist.drivers[net]
    if CLOCK_GATE.match(netlist.master(cell)):
        return ["gate", cell]
    raise SystemExit(f"clock net {net} is driven by {cell}/{pin}, neither a port nor a gate")


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if re.fullmatch(r"[\w.$:\-]+", value):
        return value
    return "{" + value + "}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="netlist synthesized from the patched RTL")
    parser.add_argument("released", help="final netlist of the released layout")
    parser.add_argument("output", help="Tcl file for the import stage")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    parser.add_argument("--changed", nargs="*", default=[],
                        help="patterns of released registers whose next state changes")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    patched = Netlist(args.patched, directions)
    released = Netlist(args.released, directions)
    cones = Cones(patched, released, directions)

    registers = []
    changed = []
    for name, (master, pins) in sorted(patched.cells.items()):
        if not is_sequential(master):
            continue
        if name not in released.cells:
            if CLOCK_GATE.match(master):
                registers.append([name, master, ["CLK", clock_reference(patched, pins["CLK"]),
                                                 "ENA", cones.trace(pins["ENA"]),
                                                 "GCLK", ["new", cones.new_net(pins["GCLK"])]]])
            else:
                registers.append([name, master, ["CLK", clock_reference(patched, pins["CLK"]),
                                                 "D", cones.trace(pins["D"]),
                                                 "QN", ["new", cones.new_net(pins["QN"])]]])
        elif any(fnmatchcase(name, pattern) for pattern in args.changed):
            changed.append([name, "D", cones.trace(pins["D"])])

    for pattern in args.changed:
        if not any(fnmatchcase(name, pattern) for name, _, _ in changed):
            raise SystemExit(f"--changed {pattern} matches no register of both netlists")
    missing = [name for name, (master, _) in released.cells.items()
               if is_sequential(master) and name not in patched.cells]
    if missing:
        raise SystemExit(f"{len(missing)} released registers are missing from the patched netlist, "
                         f"e.g. {missing[0]}")

    lines = [f"# generated by scripts/eco_cones.py from {args.patched} and {args.released}",
             f"set eco_registers {{\n" + "\n".join(f"  {tcl(item)}" for item in registers) + "\n}",
             f"set eco_changed {{\n" + "\n".join(f"  {tcl(item)}" for item in changed) + "\n}",
             f"set eco_cells {{\n" + "\n".join(f"  {tcl(item)}" for item in cones.cells.values()) + "\n}"]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(registers)} new registers and gates, {len(changed)} changed registers, "
          f"{len(cones.cells)} logic cells, {len(cones.nets)} nets")


if __name__ == "__main__":
    sys.exit(main())
