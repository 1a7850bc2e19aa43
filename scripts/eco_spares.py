#!/usr/bin/env python3
# ============================================================================
# eco_spares.py
# Metal-only ECO patch and its spare cells
# ============================================================================

"""Builds a metal-only ECO from the spare cells of a final layout.

rectify compares every register of the given modules between the netlist
synthesized from the changed RTL and the final netlist, finds for each
changed register a small function of its old root and a few cut signals,
and writes it as the module eco_patch with a JSON record. assign places the
patch, mapped onto the spare cell types, on the nearest free spares and
writes the odb edits that wire them in.
"""

import argparse
import gzip
import json
import math
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

import numpy as np

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}

SCAN_PINS = {"SE", "SI"}
SPARE_ROLES = {"inv0": "INVx1", "inv1": "INVx1", "nand0": "NAND2x1", "nand1": "NAND2x1",
               "nor0": "NOR2x1", "nor1": "NOR2x1", "aoi": "AOI22x1", "oai": "OAI22x1",
               "xor": "XOR2x1", "buf": "BUFx2", "flop": "SDFHx1", "tie": "TIELOx1"}
LOGIC_ROLES = {role for role in SPARE_ROLES if role not in ("flop", "tie")}
SPARE_NAME = re.compile(r"^spare_([A-Za-z]\w*?)_(\d+)_(" + "|".join(SPARE_ROLES) + r")$")


def fail(message):
    raise SystemExit(f"eco_spares: {message}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def cell_type(master):
    """INVx1_ASAP7_75t_L gives INVx1."""
    return master.split("_ASAP7")[0]


# ============================================================================
# Libraries
# ============================================================================

def read_directions(lef_paths):
    directions, sizes = {}, {}
    for path in lef_paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                directions[master] = {}
            elif words[0] == "SIZE" and master and pin is None:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master:
                    master = pin = None
                elif words[1] == pin:
                    pin = None
    return directions, sizes


LIBERTY = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
                     r'|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
                     r'|(?<!\w)function\s*:\s*"([^"]*)"'
                     r'|\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]'
                     r'|\bclock\s*:\s*true\b', re.M)


LIBERTY_WORDS = ("cell", "pin", "function", "ff", "latch", "statetable", "clock")


class Library:
    """Output functions and sequential cells of the Liberty files."""

    def __init__(self, paths):
        self.functions = {}
        self.sequential = set()
        self.clocks = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = "\n".join(line for line in handle if line.lstrip().startswith(LIBERTY_WORDS))
            cell = pin = None
            for match in LIBERTY.finditer(text):
                name, pin_name, function, group = match.group(1, 2, 3, 4)
                if name:
                    cell, pin = name, None
                    if cell in self.functions:
                        cell = None
                    else:
                        self.functions[cell] = {}
                        self.clocks[cell] = set()
                elif cell is None:
                    continue
                elif pin_name:
                    pin = pin_name
                elif function is not None and pin:
                    self.functions[cell][pin] = parse_function(function, f"{path}: {cell}/{pin}")
                elif group:
                    self.sequential.add(cell)
                elif pin:
                    self.clocks[cell].add(pin)

    def function(self, master, pin):
        """The parsed function of an output pin, None for a cut point."""
        if master in self.sequential:
            return None
        return self.functions.get(master, {}).get(pin)


def parse_function(text, where):
    """Liberty function to a tuple tree of var, const, not, and, or, xor."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"{where}: cannot read function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"{where}: unbalanced function {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            fail(f"{where}: cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"{where}: cannot read function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return values["__one__"] if tree[1] else values["__zero__"]
    if kind == "not":
        return ~evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        text = Path(path).read_text()
        if not re.search(r"\bmodule\s+\w+", text):
            fail(f"{path}: no module header")
        for match in DECLARATION.finditer(text):
            kind, high, low, names = match.groups()
            for name in (unescape(word.strip()) for word in names.split(",")):
                if not name:
                    continue
                if high is None:
                    bits = [name]
                else:
                    step = 1 if int(high) < int(low) else -1
                    bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for left, right in ASSIGN.findall(text):
            self.aliases[unescape(left)] = unescape(right)

        statement = []
        for line in text.splitlines():
            if not statement:
                if not INSTANCE.match(line) or re.match(r"\s*(module|assign)\b", line):
                    continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                self.add(" ".join(statement), directions)
                statement = []
        if statement:
            fail(f"{path}: unterminated instance {statement[0].strip()}")
        self.index()

    def index(self):
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.directions[master].get(pin) == "OUTPUT":
                    if net in self.drivers:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net in self.outputs:
            self.loads.setdefault(net, []).append((None, net))
        self.input_set = set(self.inputs)

    def add(self, text, directions):
        master, name = INSTANCE.match(text).groups()
        name = unescape(name)
        if master not in directions:
            fail(f"{self.path}: no LEF gives the pins of {master} ({name})")
        body = text[text.index("(", INSTANCE.match(text).end() - 1) + 1:]
        pins = {}
        for match in PIN.finditer(body):
            start = match.end()
            depth, end = 1, start
            while depth and end < len(body):
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            value = body[start:end - 1].strip()
            pin = match.group(1)
            if not value:
                continue
            if value.startswith("{"):
                parts = [unescape(part.strip()) for part in value.strip("{}").split(",")]
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            else:
                pins[pin] = unescape(value.split()[0]) if value.startswith("\\") else value
        self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def sequential_pins(netlist, library, name):
    """Functional data pins of a register or clock gate."""
    master, pins = netlist.cells[name]
    return sorted(pin for pin in pins
                  if netlist.directions[master].get(pin) == "INPUT" and pin not in SCAN_PINS
                  and pin not in library.clocks.get(master, set()))


def registers(netlist, library):
    return {name for name, (master, _) in netlist.cells.items() if master in library.sequential}


# ============================================================================
# Cones
# ============================================================================

class Cone:
    """Gates behind some nets, in evaluation order, and the cut points they reach."""

    def __init__(self, netlist, library, nets):
        self.netlist = netlist
        self.library = library
        self.order = []
        self.cuts = {}
        seen = set()
        stack = [(netlist.resolve(net), False) for net in nets]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                self.order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            cut = self.cut(net)
            if cut is not None:
                self.cuts[net] = cut
                continue
            stack.append((net, True))
            for input_net in self.gate_inputs(net).values():
                if input_net not in seen:
                    stack.append((input_net, False))

    def cut(self, net):
        """Cut key of a net, or None where a gate is traced through."""
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        if net in self.netlist.input_set:
            return ("port", net)
        if net not in self.netlist.drivers:
            fail(f"{self.netlist.path}: net {net} has no driver")
        cell, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[cell]
        tree = self.library.function(master, pin)
        if tree is None:
            return ("pin", cell, pin)
        if not variables(tree) and tree[0] == "const":
            return ("const", tree[1])
        return None

    def gate_inputs(self, net):
        cell, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[cell]
        found = {}
        for name in variables(self.library.function(master, pin)):
            if name not in pins:
                fail(f"{self.netlist.path}: {cell}/{name} is open")
            found[name] = self.netlist.resolve(pins[name])
        return found

    def evaluate(self, assignments, words):
        """Values of every cone net, given the arrays of the cut nets."""
        values = {}
        zero = np.zeros(words, dtype=np.uint64)
        one = ~zero
        for net, cut in self.cuts.items():
            if cut[0] == "const":
                values[net] = one if cut[1] else zero
            else:
                values[net] = assignments[cut]
        for net in self.order:
            cell, pin = self.netlist.drivers[net]
            master, _ = self.netlist.cells[cell]
            inputs = {name: values[input_net] for name, input_net in self.gate_inputs(net).items()}
            inputs["__one__"], inputs["__zero__"] = one, zero
            values[net] = evaluate(self.library.function(master, pin), inputs)
        return values


LOW_MASKS = [0xAAAAAAAAAAAAAAAA, 0xCCCCCCCCCCCCCCCC, 0xF0F0F0F0F0F0F0F0,
             0xFF00FF00FF00FF00, 0xFFFF0000FFFF0000, 0xFFFFFFFF00000000]
CHUNK_WORDS = 1 << 14


def truth_tables(support, jobs):
    """Packed truth tables of (cone, net) jobs over every value of the support.

    Minterm m sets support variable j to bit j of m. Fewer than six
    variables still fill one 64-bit word, in which the table repeats.
    """
    count = len(support)
    words = max(1, 1 << max(0, count - 6))
    chunk = min(words, CHUNK_WORDS)
    results = [[] for _ in jobs]
    for start in range(0, words, chunk):
        index = np.arange(start, start + chunk, dtype=np.uint64)
        assignments = {}
        for bit, key in enumerate(support):
            if bit < 6:
                assignments[key] = np.full(chunk, LOW_MASKS[bit], dtype=np.uint64)
            else:
                assignments[key] = np.where((index >> np.uint64(bit - 6)) & np.uint64(1),
                                            np.uint64(0xFFFFFFFFFFFFFFFF), np.uint64(0))
        memo = {}
        for position, (cone, net) in enumerate(jobs):
            if id(cone) not in memo:
                memo[id(cone)] = cone.evaluate(assignments, chunk)
            results[position].append(memo[id(cone)][cone.netlist.resolve(net)])
    return [np.concatenate(parts) for parts in results]


def unpack(table, count):
    bits = np.unpackbits(table.view(np.uint8), bitorder="little").astype(bool)
    return bits[: 1 << count]


# ============================================================================
# Rectification
# ============================================================================

def cut_net(netlist, key, where):
    """The net of a cut key in a netlist."""
    if key[0] == "port":
        if key[1] not in netlist.input_set:
            fail(f"{where}: port {key[1]} is missing from {netlist.path}")
        return key[1]
    _, cell, pin = key
    if cell not in netlist.cells or pin not in netlist.cells[cell][1]:
        fail(f"{where}: {cell}/{pin} is missing from {netlist.path}")
    return netlist.cells[cell][1][pin]


def identifier(text, taken):
    base = re.sub(r"\$.*$", "", text)
    base = re.sub(r"\W+", "_", base)
    base = re.sub(r"_+", "_", base).strip("_") or "n"
    if base[0].isdigit():
        base = "n" + base
    name, number = base, 1
    while name in taken:
        name, number = f"{base}_{number}", number + 1
    taken.add(name)
    return name


def root_path(base, library, flop, pin):
    """Walks from a register's data pin back through the buffers that only
    lead to it, and returns the root net and the load on it that moves."""
    load = (flop, pin)
    net = base.cells[flop][1][pin]
    while True:
        if len(base.loads.get(net, [])) != 1 or net not in base.drivers:
            return net, load
        cell, out = base.drivers[net]
        master, pins = base.cells[cell]
        tree = library.function(master, out)
        if tree is None or tree[0] != "var" or len(pins) != 2:
            return net, load
        load = (cell, tree[1])
        net = pins[tree[1]]


def project(bits, count, kept):
    """ORs a truth table over the variables that are not kept.

    Bit k of a position in the result is the k-th smallest kept variable.
    Each dropped variable halves the table, from the highest down, so the
    positions of the lower variables never move.
    """
    for bit in range(count - 1, -1, -1):
        if bit not in kept:
            pairs = bits.reshape(-1, 2, 1 << bit)
            bits = (pairs[:, 0, :] | pairs[:, 1, :]).ravel()
    return bits


def well_defined(new, root, count, kept, with_root):
    """Whether new is a function of the root and the kept variables, and its table."""
    kept = set(kept)
    tables = {}
    for root_value in (0, 1):
        if with_root:
            mask = root if root_value else ~root
        else:
            mask = np.ones_like(new)
            if root_value:
                break
        on = project(mask & new, count, kept)
        off = project(mask & ~new, count, kept)
        if np.any(on & off):
            return None
        tables[root_value] = (on, off)
    return tables


def table_string(tables, kept, with_root):
    """Truth table over [root] + kept, bit k of the index being input k."""
    size = 1 << len(kept)
    if not with_root:
        on, off = tables[0]
        return "".join("1" if on[position] else "0" if off[position] else "-" for position in range(size))
    entries = []
    for index in range(size * 2):
        on, off = tables[index & 1]
        position = index >> 1
        entries.append("1" if on[position] else "0" if off[position] else "-")
    return "".join(entries)


def prime_cover(count, table):
    """Sum of products over a table of 1, 0 and don't care (Quine-McCluskey)."""
    ones = {index for index, value in enumerate(table) if value == "1"}
    if not ones:
        return []
    if count > 14:
        return [(index, 0) for index in sorted(ones)]
    terms = {(index, 0) for index, value in enumerate(table) if value != "0"}
    primes = set()
    while terms:
        merged, used = set(), set()
        for value, dashes in terms:
            for bit in range(count):
                flag = 1 << bit
                if dashes & flag or value & flag:
                    continue
                partner = (value | flag, dashes)
                if partner in terms:
                    merged.add((value, dashes | flag))
                    used.update({(value, dashes), partner})
        primes |= terms - used
        terms = merged
    chosen, left = [], set(ones)

    def covers(term, index):
        value, dashes = term
        return (index & ~dashes) == value

    while left:
        best = max(sorted(primes), key=lambda term: (sum(covers(term, index) for index in left),
                                                     bin(term[1]).count("1")))
        chosen.append(best)
        left = {index for index in left if not covers(best, index)}
    return chosen


def sum_of_products(cover, names):
    if not cover:
        return "1'b0"
    products = []
    for value, dashes in cover:
        literals = [(name if value >> bit & 1 else f"~{name}")
                    for bit, name in enumerate(names) if not dashes >> bit & 1]
        products.append(" & ".join(literals) if literals else "1'b1")
    if len(products) == 1:
        return products[0]
    return "\n    | ".join(f"({product})" for product in products)


def rectify(args):
    directions, _ = read_directions(args.lef)
    library = Library(args.liberty)
    patched = Netlist(args.patched, directions)
    base = Netlist(args.base, directions)

    # ---------------------------------------------------------------- registers compared
    def in_scope(name):
        return any(name.startswith(scope + ".") for scope in args.scope)

    def is_changed(name):
        return any(fnmatchcase(name, pattern) for pattern in args.changed)

    patched_registers = registers(patched, library)
    base_registers = registers(base, library)
    compared = sorted(name for name in patched_registers | base_registers
                      if in_scope(name) or is_changed(name))
    for pattern in args.changed:
        if not any(fnmatchcase(name, pattern) for name in compared):
            fail(f"--changed {pattern} matches no register")
    for name in compared:
        if name not in patched_registers or name not in base_registers:
            where = "patched" if name not in patched_registers else "base"
            fail(f"register {name} is missing from the {where} netlist")

    # ---------------------------------------------------------------- next-state functions
    changed = []
    for name in compared:
        patched_pins = sequential_pins(patched, library, name)
        base_pins = sequential_pins(base, library, name)
        if patched_pins != base_pins:
            fail(f"register {name} has data pins {patched_pins} in the patched netlist "
                 f"and {base_pins} in the base")
        for pin in patched_pins:
            new_net = patched.cells[name][1][pin]
            old_net = base.cells[name][1][pin]
            new_cone = Cone(patched, library, [new_net])
            old_cone = Cone(base, library, [old_net])
            new_support = sorted({key for key in new_cone.cuts.values() if key[0] != "const"})
            old_support = sorted({key for key in old_cone.cuts.values() if key[0] != "const"})
            for key in new_support:
                cut_net(base, key, f"cone of {name}/{pin}")
            support = sorted(set(new_support) | set(old_support))
            if len(support) > args.max_support:
                fail(f"{name}/{pin} depends on {len(support)} signals, more than the "
                     f"{args.max_support} that are evaluated exhaustively")
            new_table, old_table = truth_tables(support, [(new_cone, new_net), (old_cone, old_net)])
            equal = np.array_equal(new_table, old_table)
            if is_changed(name):
                if equal:
                    fail(f"{name}/{pin} is listed as changed, but its next state is the same")
                changed.append((name, pin, support, new_support, old_support, new_table, old_table))
            elif not equal:
                fail(f"{name}/{pin} is not listed as changed, but its next state differs")

    # ---------------------------------------------------------------- patch functions
    taken = set()
    inputs = {}
    outputs = []
    records = []
    for name, pin, support, new_support, old_support, new_table, old_table in changed:
        count = len(support)
        new = unpack(new_table, count)
        old = unpack(old_table, count)
        candidates = [support.index(key) for key in new_support]
        candidates.sort(key=lambda bit: (support[bit] not in old_support, support[bit]))
        kept = list(candidates)
        with_root = True
        for bit in candidates:
            trial = [other for other in kept if other != bit]
            if well_defined(new, old, count, trial, with_root) is not None:
                kept = trial
        if well_defined(new, old, count, kept, False) is not None:
            with_root = False
        kept.sort()
        tables = well_defined(new, old, count, kept, with_root)

        d_net = base.cells[name][1][pin]
        root_net, load = root_path(base, library, name, pin)
        root_gate = base.drivers.get(root_net, (None, None))[0]
        names, nets = [], []
        if with_root:
            port = identifier("old_" + name, taken)
            inputs[port] = {"net": root_net, "source": ["root", name, pin]}
            names.append(port)
            nets.append(root_net)
        for bit in kept:
            key = support[bit]
            net = cut_net(base, key, name)
            port = next((port for port, entry in inputs.items()
                         if entry["source"] == list(key)), None)
            if port is None:
                label = key[1] if key[0] == "port" else re.sub(r"\$.*$", "", key[1]) + "_" + key[2].lower()
                port = identifier(label, taken)
                inputs[port] = {"net": net, "source": list(key)}
            names.append(port)
            nets.append(net)
        output = identifier("new_" + name, taken)
        outputs.append(output)
        table = table_string(tables, kept, with_root)
        cover = prime_cover(len(names), table)
        records.append({
            "register": name, "pin": pin, "d_net": d_net,
            "root_net": root_net, "root_gate": root_gate, "moved_loads": [list(load)],
            "output": output, "inputs": names, "input_nets": nets,
            "truth_table": table, "function": sum_of_products(cover, names).replace("\n    ", " "),
            "support": len(support),
        })

    # ---------------------------------------------------------------- roots left without loads
    moved = {tuple(load) for entry in records for load in entry["moved_loads"]}
    for record in records:
        remaining = [load for load in base.loads.get(record["root_net"], []) if tuple(load) not in moved]
        feeds = any(record["root_net"] == entry["net"] for entry in inputs.values())
        record["root_left_without_loads"] = not remaining and not feeds and record["root_gate"] is not None

    # ---------------------------------------------------------------- outputs
    output_dir = Path(args.output)
    output_dir.mkdir(parents=True, exist_ok=True)
    lines = [f"// eco_patch: generated by scripts/eco_spares.py from {args.patched} and {args.base}",
             f"module eco_patch ({', '.join(list(inputs) + outputs)});"]
    lines += [f"  input  {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    for record in records:
        cover = prime_cover(len(record["inputs"]), record["truth_table"])
        lines.append("")
        lines.append(f"  // {record['register']}")
        lines.append(f"  assign {record['output']} = {sum_of_products(cover, record['inputs'])};")
    lines.append("endmodule")
    (output_dir / "patch.v").write_text("\n".join(lines) + "\n")
    record = {"patched": str(args.patched), "base": str(args.base), "module": "eco_patch",
              "inputs": inputs, "registers": records,
              "unloaded_roots": [entry["root_gate"] for entry in records if entry["root_left_without_loads"]]}
    (output_dir / "patch.json").write_text(json.dumps(record, indent=2) + "\n")

    print(f"eco rectify: {len(compared)} registers compared, {len(records)} changed")
    for entry in records:
        print(f"  {entry['register']}/{entry['pin']}: support {entry['support']}, "
              f"inputs {', '.join(entry['inputs'])}")
        print(f"    {entry['output']} = {entry['function']}")
        if entry["root_left_without_loads"]:
            print(f"    root {entry['root_gate']} is left without loads")


# ============================================================================
# Layout
# ============================================================================

def def_statements(path, section):
    """Statements of one DEF section, joined across lines."""
    inside, parts = False, []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith(section + " ") or stripped == section
                continue
            if stripped.startswith("END " + section):
                return
            parts.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(parts)
                parts = []
    if not inside:
        fail(f"{path}: no {section} section")
    fail(f"{path}: {section} section does not end")


class Layout:
    def __init__(self, path, sizes):
        self.path = path
        self.raw = {}
        self.places = {}
        self.masters = {}
        self.scale = 1000.0
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    self.scale = float(match.group(1))
                    break
                if line.startswith("COMPONENTS"):
                    break
        for statement in def_statements(path, "COMPONENTS"):
            words = statement.split()
            if words[0] != "-":
                continue
            name, master = words[1].replace("\\", ""), words[2]
            self.raw[name] = words[1]
            self.masters[name] = master
            match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if match:
                x, y = int(match.group(1)) / self.scale, int(match.group(2)) / self.scale
                width, height = sizes.get(master, (0.0, 0.0))
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.places[name] = (x + width / 2, y + height / 2)
        self.pins = {}
        for statement in def_statements(path, "PINS"):
            words = statement.split()
            if words[0] != "-":
                continue
            match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if match:
                self.pins[words[1].replace("\\", "")] = (int(match.group(1)) / self.scale,
                                                         int(match.group(2)) / self.scale)
        self.nets = {}
        self.net_raw = {}
        self.pin_nets = {}
        for statement in def_statements(path, "NETS"):
            words = statement.split()
            if words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            head = statement.split(" + ")[0]
            connections = [(cell.replace("\\", ""), pin.replace("\\", ""))
                           for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_raw[name] = words[1]
            self.nets[name] = connections
            for connection in connections:
                self.pin_nets[connection] = name

    def location(self, name):
        if name in self.places:
            return self.places[name]
        fail(f"{self.path}: {name} is not placed")

    def driver_location(self, net, directions):
        for cell, pin in self.nets.get(net, []):
            if cell == "PIN":
                if pin in self.pins:
                    return self.pins[pin]
                continue
            master = self.masters.get(cell)
            if master and directions.get(master, {}).get(pin) == "OUTPUT":
                return self.location(cell)
        if net in self.pins:
            return self.pins[net]
        return None


class Spare:
    def __init__(self, name, region, group, role, master, location):
        self.name = name
        self.region = region
        self.group = group
        self.role = role
        self.master = master
        self.type = SPARE_ROLES[role]
        self.location = location


def spares(layout, directions):
    """Spare cells of the layout, and which are free."""
    found = []
    for name, master in sorted(layout.masters.items()):
        match = SPARE_NAME.match(name)
        if not match:
            continue
        region, number, role = match.groups()
        if master not in directions:
            fail(f"no LEF gives the pins of {master} ({name})")
        if cell_type(master) != SPARE_ROLES[role]:
            fail(f"spare {name} is {master}, its role asks for {SPARE_ROLES[role]}")
        found.append(Spare(name, region, f"spare_{region}_{number}", role, master, layout.location(name)))
    free = []
    for spare in found:
        if spare.role not in LOGIC_ROLES:
            continue
        tie = f"{spare.group}_low"
        used = False
        for pin, direction in directions[spare.master].items():
            net = layout.pin_nets.get((spare.name, pin))
            if direction == "OUTPUT":
                if net and any(connection != (spare.name, pin) for connection in layout.nets[net]):
                    used = True
            elif direction == "INPUT" and net != tie:
                used = True
        if not used:
            free.append(spare)
    return found, free


def tcl_word(name):
    return "{" + name + "}"


def assign(args):
    directions, sizes = read_directions(args.lef)
    record = json.loads(Path(args.patch).read_text())
    mapped = Netlist(args.mapped, directions)
    layout = Layout(args.layout, sizes)
    all_spares, free = spares(layout, directions)

    # ---------------------------------------------------------------- patch ports
    outputs = {entry["output"]: entry for entry in record["registers"]}
    for port in record["inputs"]:
        if port not in mapped.input_set:
            fail(f"{args.mapped}: input {port} of the patch is missing")
    for port in outputs:
        if port not in mapped.outputs:
            fail(f"{args.mapped}: output {port} of the patch is missing")
    gates = []
    for name, (master, pins) in sorted(mapped.cells.items()):
        if cell_type(master) not in {SPARE_ROLES[role] for role in LOGIC_ROLES}:
            fail(f"{args.mapped}: {name} is {master}, which no spare provides")
        gates.append(name)

    def base_net(net):
        net = mapped.resolve(net)
        if net in record["inputs"]:
            return record["inputs"][net]["net"]
        return None

    for port in outputs:
        if mapped.resolve(port) not in mapped.drivers and base_net(port) is None:
            fail(f"{args.mapped}: output {port} is driven by no gate")

    # ---------------------------------------------------------------- order from the inputs
    order, placed_nets = [], set(mapped.inputs)
    waiting = list(gates)
    while waiting:
        ready = [name for name in waiting
                 if all(mapped.resolve(net) in placed_nets or net in CONSTANTS
                        for pin, net in mapped.cells[name][1].items()
                        if directions[mapped.cells[name][0]].get(pin) != "OUTPUT")]
        if not ready:
            fail(f"{args.mapped}: the patch has a loop or an undriven net")
        for name in ready:
            order.append(name)
            waiting.remove(name)
            for pin, net in mapped.cells[name][1].items():
                if directions[mapped.cells[name][0]].get(pin) == "OUTPUT":
                    placed_nets.add(net)

    # ---------------------------------------------------------------- spare choice
    chosen, groups = {}, set()
    by_type = {}
    for spare in free:
        by_type.setdefault(spare.type, []).append(spare)
    output_loads = {}
    for port, entry in outputs.items():
        output_loads[mapped.resolve(port)] = [tuple(load) for load in entry["moved_loads"]]

    for name in order:
        master, pins = mapped.cells[name]
        points = []
        for pin, net in pins.items():
            net = mapped.resolve(net)
            if directions[master].get(pin) == "OUTPUT":
                for cell, _ in output_loads.get(net, []):
                    points.append(layout.location(cell))
            elif base_net(net) is not None:
                where = layout.driver_location(base_net(net), directions)
                if where:
                    points.append(where)
            elif net in mapped.drivers:
                points.append(chosen[mapped.drivers[net][0]].location)
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) \
            if points else (0.0, 0.0)
        candidates = by_type.get(cell_type(master), [])
        if not candidates:
            fail(f"no free spare {cell_type(master)} is left for patch gate {name}")

        def distance(spare):
            return math.dist(spare.location, centre)

        nearest = min(candidates, key=lambda spare: (distance(spare), spare.name))
        grouped = [spare for spare in candidates
                   if spare.group in groups and distance(spare) <= distance(nearest) + args.group_slack]
        spare = min(grouped, key=lambda spare: (distance(spare), spare.name)) if grouped else nearest
        candidates.remove(spare)
        chosen[name] = spare
        groups.add(spare.group)

    # ---------------------------------------------------------------- nets and edits
    new_nets = {}

    def target(net):
        net = mapped.resolve(net)
        if base_net(net) is not None:
            return base_net(net)
        if net not in new_nets:
            new_nets[net] = f"{args.net_prefix}{len(new_nets)}"
        return new_nets[net]

    edits = []
    for name in order:
        spare = chosen[name]
        master, pins = mapped.cells[name]
        for pin, net in sorted(pins.items()):
            if net in CONSTANTS:
                if CONSTANTS[net]:
                    fail(f"{args.mapped}: {name}/{pin} is tied high, which no spare group provides")
                continue
            before = layout.pin_nets.get((spare.name, pin), "")
            edits.append((spare.name, pin, before, target(net), f"{name} {cell_type(master)}"))
    for port, entry in outputs.items():
        for cell, pin in entry["moved_loads"]:
            before = layout.pin_nets.get((cell, pin), "")
            if before != entry["root_net"]:
                fail(f"{args.layout}: {cell}/{pin} is on {before or 'no net'}, not on the root "
                     f"{entry['root_net']}")
            edits.append((cell, pin, before, target(port), f"{entry['register']} {entry['pin']}"))

    # ---------------------------------------------------------------- roots left without loads
    moved = {(cell, pin) for entry in outputs.values() for cell, pin in entry["moved_loads"]}
    used_nets = {base_net(net) for name in order for net in mapped.cells[name][1].values()} - {None}
    unloaded = []
    for entry in record["registers"]:
        net = entry["root_net"]
        remaining = [connection for connection in layout.nets.get(net, [])
                     if connection not in moved
                     and directions.get(layout.masters.get(connection[0]), {}).get(connection[1]) != "OUTPUT"]
        if not remaining and net not in used_nets and entry["root_gate"]:
            unloaded.append(entry["root_gate"])

    # ---------------------------------------------------------------- Tcl
    raw_net = dict(layout.net_raw)
    lines = [f"# generated by scripts/eco_spares.py from {args.patch} and {args.layout}",
             "set block [ord::get_db_block]",
             "",
             "proc eco_move {block instance pin before after} {",
             "  set inst [$block findInst $instance]",
             "  if {$inst eq \"NULL\" || $inst eq \"\"} { error \"no instance $instance\" }",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\" || $iterm eq \"\"} { error \"no pin $instance/$pin\" }",
             "  set net [$iterm getNet]",
             "  set name [expr {$net eq \"NULL\" || $net eq \"\" ? \"\" : [$net getName]}]",
             "  if {$name ne $before} { error \"$instance/$pin is on '$name', not on '$before'\" }",
             "  set target [$block findNet $after]",
             "  if {$target eq \"NULL\" || $target eq \"\"} { error \"no net $after\" }",
             "  if {$name ne \"\"} { $iterm disconnect }",
             "  $iterm connect $target",
             "}",
             "",
             "# new nets"]
    for net in new_nets.values():
        lines.append(f"if {{[odb::dbNet_create $block {net}] eq \"NULL\"}} {{ error \"net {net} exists\" }}")
    lines += ["", "# spare gates and moved loads"]
    for cell, pin, before, after, note in edits:
        lines.append(f"eco_move $block {tcl_word(layout.raw.get(cell, cell))} {pin} "
                     f"{tcl_word(raw_net.get(before, before))} {tcl_word(raw_net.get(after, after))}")
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # ---------------------------------------------------------------- report
    left = {}
    taken = {spare.name for spare in chosen.values()}
    for spare in free:
        if spare.name not in taken:
            left.setdefault(spare.region, {}).setdefault(spare.type, 0)
            left[spare.region][spare.type] += 1
    types = sorted({SPARE_ROLES[role] for role in LOGIC_ROLES})
    report = [f"ECO spares: {len(chosen)} patch gates on spares, {len(new_nets)} new nets, "
              f"{sum(len(entry['moved_loads']) for entry in outputs.values())} loads moved",
              "",
              "Spares used",
              f"{'instance':<28} {'region':<10} {'role':<6} {'x (um)':>10} {'y (um)':>10}  patch gate"]
    for name in order:
        spare = chosen[name]
        report.append(f"{spare.name:<28} {spare.region:<10} {spare.role:<6} {spare.location[0]:>10.3f} "
                      f"{spare.location[1]:>10.3f}  {name} ({cell_type(mapped.cells[name][0])})")
    report += ["", "Free spares left", f"{'region':<10} " + " ".join(f"{kind:>8}" for kind in types)]
    regions = sorted({spare.region for spare in all_spares})
    for region in regions:
        report.append(f"{region:<10} " + " ".join(f"{left.get(region, {}).get(kind, 0):>8}" for kind in types))
    report += ["", "Roots left without loads"]
    report += [f"  {name}" for name in unloaded] or ["  none"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")
    print(f"eco assign: {len(chosen)} gates on spares, {len(new_nets)} nets, "
          f"{len(unloaded)} roots left without loads")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    rectify_parser = commands.add_parser("rectify", help="patch functions of the changed registers")
    rectify_parser.add_argument("patched", help="netlist synthesized from the changed RTL")
    rectify_parser.add_argument("base", help="final netlist of the base layout")
    rectify_parser.add_argument("output", help="folder for patch.v and patch.json")
    rectify_parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    rectify_parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    rectify_parser.add_argument("--changed", nargs="+", required=True, help="patterns of changed registers")
    rectify_parser.add_argument("--scope", nargs="+", required=True,
                                help="module paths whose registers are all compared")
    rectify_parser.add_argument("--max-support", type=int, default=24,
                                help="most signals a next state may depend on")

    assign_parser = commands.add_parser("assign", help="place the mapped patch on free spares")
    assign_parser.add_argument("patch", help="patch.json written by rectify")
    assign_parser.add_argument("mapped", help="patch netlist mapped onto the spare types")
    assign_parser.add_argument("layout", help="DEF of the base layout")
    assign_parser.add_argument("--lef", nargs="+", required=True, help="cell and block LEF files")
    assign_parser.add_argument("--tcl", required=True, help="odb edits to write")
    assign_parser.add_argument("--report", required=True, help="report of the spares to write")
    assign_parser.add_argument("--net-prefix", default="eco_reserved_net_", help="name prefix of new nets")
    assign_parser.add_argument("--group-slack", type=float, default=10.0,
                               help="um farther that a spare of a group already used may be")

    args = parser.parse_args()
    if args.command == "rectify":
        rectify(args)
    else:
        assign(args)


if __name__ == "__main__":
    sys.exit(main())
