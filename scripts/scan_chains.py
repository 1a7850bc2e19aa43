# ============================================================================
# scan_chains.py
# Scan chain trace, shift patterns and shift response check
# ============================================================================

import argparse
import json
import random
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER    = re.compile(r"^(BUF|HB)")
INVERTER  = re.compile(r"^INV")
PORT_BIT  = re.compile(r"^(\S+)\[(\d+)\]$")

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+ | \d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.:=;])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- netlist reader
class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.widths    = {}
        self.instances = []
        self.assigns   = {}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        yield kind, match.group(kind)


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "symbol" and value == ";":
            yield statement
            statement = []
        elif kind == "name" and value == "endmodule":
            if statement:
                yield statement
            yield [("name", "endmodule")]
            statement = []
        elif kind == "name" and value == "module" and statement:
            raise NetlistError(f"statement before module cut short: {statement[:4]}")
        else:
            statement.append((kind, value))
    if statement:
        raise NetlistError("netlist ends inside a statement")


def range_width(items, at):
    if at < len(items) and items[at] == ("symbol", "["):
        high = int(items[at + 1][1])
        low  = int(items[at + 3][1])
        return (high, low), at + 5
    return None, at


def bits_of(module, items):
    """Bits of one expression, most significant first."""
    if len(items) == 0:
        return []
    if items[0] == ("symbol", "{"):
        bits = []
        part = []
        depth = 0
        for item in items[1:-1]:
            if item == ("symbol", "{"):
                depth += 1
            if item == ("symbol", "}"):
                depth -= 1
            if item == ("symbol", ",") and depth == 0:
                bits += bits_of(module, part)
                part = []
            else:
                part.append(item)
        return bits + bits_of(module, part)
    kind, value = items[0]
    if kind == "number":
        size, _, digits = value.partition("'")
        if not digits:
            return [f"const:{value}"]
        return [f"const:{digits[0]}{bit}" for bit in digits[1:].rjust(int(size), "0")[-int(size):]]
    if len(items) == 4 and items[1] == ("symbol", "["):
        return [f"{value}[{items[2][1]}]"]
    if len(items) == 6 and items[1] == ("symbol", "["):
        high, low = int(items[2][1]), int(items[4][1])
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]
    if len(items) != 1:
        raise NetlistError(f"{module.name}: expression not read: {' '.join(v for _, v in items)}")
    width = module.widths.get(value)
    if width is None:
        return [value]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{value}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path, modules):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    module = None
    for statement in statements(text):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: text outside a module: {head}")
        elif head in ("input", "output", "inout", "wire"):
            width, at = range_width(statement, 1)
            for kind, value in statement[at:]:
                if kind in ("name", "escaped"):
                    if head != "wire":
                        module.ports[value] = head
                    if width:
                        module.widths[value] = width
        elif head == "assign":
            split = statement.index(("symbol", "="))
            left  = bits_of(module, statement[1:split])
            right = bits_of(module, statement[split + 1:])
            module.assigns.update(zip(left, right))
        elif statement[0][0] in ("name", "escaped") and len(statement) > 2:
            read_instance(module, statement)
        else:
            raise NetlistError(f"{path}: statement not read in {module.name}: {head}")
    return modules


def read_instance(module, statement):
    cell, name = statement[0][1], statement[1][1]
    if statement[2] != ("symbol", "(") or statement[-1] != ("symbol", ")"):
        raise NetlistError(f"{module.name}: instance {name} not read")
    pins = {}
    at = 3
    while at < len(statement) - 1:
        if statement[at] == ("symbol", ","):
            at += 1
            continue
        if statement[at] != ("symbol", ".") or statement[at + 2] != ("symbol", "("):
            raise NetlistError(f"{module.name}: instance {name} has a connection by order")
        pin = statement[at + 1][1]
        depth = 1
        end = at + 3
        while depth:
            if statement[end] == ("symbol", "("):
                depth += 1
            if statement[end] == ("symbol", ")"):
                depth -= 1
            end += 1
        pins[pin] = bits_of(module, statement[at + 3:end - 1])
        at = end
    module.instances.append((cell, name, pins))


# ---------------------------------------------------------------- chain trace
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN")


def drivers(module, modules):
    driven = {}
    for cell, name, pins in module.instances:
        if cell in modules:
            outputs = [pin for pin, way in modules[cell].ports.items() if way == "output"]
        else:
            outputs = [pin for pin in pins if pin in OUTPUT_PINS]
        for pin in outputs:
            width = modules[cell].widths.get(pin) if cell in modules else None
            for offset, bit in enumerate(pins.get(pin, [])):
                index = width[0] - offset if width else None
                driven[bit] = (cell, name, pins, pin if index is None else f"{pin}[{index}]")
    return driven


def trace(module_name, modules, memo):
    """Each scan_out bit traced back to its scan_in bit through flops and buffers."""
    if module_name in memo:
        return memo[module_name]
    module = modules[module_name]
    driven = drivers(module, modules)
    high, low = module.widths.get("scan_out", (0, 0))
    chains = {}
    for index in range(low, high + 1):
        net = f"scan_out[{index}]" if "scan_out" in module.widths else "scan_out"
        length, inverted, seen, flops = 0, 0, set(), []
        chain = {"length": 0, "parity": 0, "source": None, "broken": None, "flops": flops}
        while True:
            if net in seen:
                chain["broken"] = f"loop at {net}"
                break
            seen.add(net)
            match = PORT_BIT.match(net)
            if match and match.group(1) == "scan_in":
                chain["source"] = int(match.group(2))
                break
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in driven:
                chain["broken"] = f"{net} has no driver"
                break
            cell, name, pins, pin = driven[net]
            if SCAN_FLOP.match(cell) and pin == "QN":
                length += 1
                inverted ^= 1
                flops.append(name)
                net = pins["SI"][0]
            elif BUFFER.match(cell) and pin == "Y":
                net = pins["A"][0]
            elif INVERTER.match(cell) and pin == "Y":
                inverted ^= 1
                net = pins["A"][0]
            elif cell in modules and pin.startswith("scan_out"):
                inner = trace(cell, modules, memo)[int(PORT_BIT.match(pin).group(2))]
                if inner["broken"]:
                    chain["broken"] = f"{name}: {inner['broken']}"
                    break
                length += inner["length"]
                inverted ^= inner["parity"]
                flops.extend(f"{name}/{flop}" for flop in inner["flops"])
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - inner["source"]]
            else:
                chain["broken"] = f"{net} is driven by {cell} {name} pin {pin}"
                break
        chain["length"] = length
        chain["parity"] = inverted
        chains[index] = chain
    memo[module_name] = chains
    return chains


def flop_count(module_name, modules):
    count = 0
    for cell, name, pins in modules[module_name].instances:
        if SCAN_FLOP.match(cell):
            count += 1
        elif cell in modules:
            count += flop_count(cell, modules)
    return count


def command_trace(arguments):
    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    chains = trace(arguments.top, modules, {})
    flops  = flop_count(arguments.top, modules)
    on_chains = set()
    for chain in chains.values():
        on_chains.update(chain["flops"])
    summary = {
        "top":    arguments.top,
        "flops":  flops,
        "traced": len(on_chains),
        "chains": {str(index): {key: chain[key] for key in ("length", "parity", "source", "broken")}
                   for index, chain in sorted(chains.items())},
    }
    with open(arguments.output, "w") as stream:
        json.dump(summary, stream, indent=1)
    for index, chain in sorted(chains.items()):
        state = f"broken, {chain['broken']}" if chain["broken"] else f"from scan_in[{chain['source']}]"
        print(f"netlist chain {index:2d}  {chain['length']:5d} flops  parity {chain['parity']}  {state}")
    print(f"netlist {arguments.top}: {flops} scan flops, {len(on_chains)} on chains")


# ---------------------------------------------------------------- shift patterns
# The stream is a flush of zeros, a walking one, zeros again, an alternating
# run and a random run, each phase as long as the bound. Each chain gets its
# own random run, so that a crossed chain cannot pass.
def command_patterns(arguments):
    summary = json.load(open(arguments.trace))
    count   = len(summary["chains"])
    longest = max(chain["length"] for chain in summary["chains"].values())
    phase   = max(longest, arguments.minimum) + arguments.margin
    draw    = random.Random(arguments.seed)

    columns = []
    for chain in range(count):
        stream  = [0] * phase + [1] + [0] * phase
        stream += [(step + chain) % 2 for step in range(phase)]
        stream += [draw.randint(0, 1) for _ in range(phase)]
        columns.append(stream)
    with open(arguments.output, "w") as stream:
        for step in range(len(columns[0])):
            stream.write("".join(str(columns[chain][step]) for chain in reversed(range(count))) + "\n")
    print(f"patterns: {count} chains, {len(columns[0])} cycles, phase {phase}")


# ---------------------------------------------------------------- response check
def read_vectors(path, width):
    try:
        lines = open(path).read().split()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if len(line) != width or set(line) - set("01xzXZ"):
            raise NetlistError(f"{path} line {number} not read: {line[:40]}")
    return [line[::-1].lower() for line in lines]


def command_check(arguments):
    summary  = json.load(open(arguments.trace))
    count    = len(summary["chains"])
    applied  = read_vectors(arguments.patterns, count)
    response = read_vectors(arguments.response, count)
    phase    = (len(applied) - 1) // 4
    failures = []

    if len(response) != len(applied):
        failures.append(f"response has {len(response)} cycles, patterns {len(applied)}")
        response = response + ["x" * count] * (len(applied) - len(response))

    measured_total = 0
    for chain in range(count):
        name     = f"chain {chain:2d}"
        expected = summary["chains"][str(chain)]
        flushed  = response[phase - 1][chain]
        if flushed not in "01":
            failures.append(f"{name}: scan_out is {flushed} after a flush of {phase} cycles")
            print(f"{name}  length ?  parity ?")
            continue
        length = next((step - phase for step in range(phase, 2 * phase + 1)
                       if response[step][chain] != flushed), None)
        if length is None:
            failures.append(f"{name}: walking one not seen within {phase} cycles")
            print(f"{name}  length ?  parity {flushed}")
            continue
        parity = int(flushed)
        wrong = [step for step in range(length, len(applied))
                 if response[step][chain] != str(int(applied[step - length][chain]) ^ parity)]
        measured_total += length
        print(f"{name}  length {length:5d}  parity {parity}  mismatches {len(wrong)}")
        if wrong:
            failures.append(f"{name}: {len(wrong)} bits differ after {length} cycles, first at cycle {wrong[0]}")
        if expected["broken"]:
            failures.append(f"{name}: netlist chain broken, {expected['broken']}")
        elif expected["source"] != chain:
            failures.append(f"{name}: netlist chain starts at scan_in[{expected['source']}]")
        if length != expected["length"] or parity != expected["parity"]:
            failures.append(f"{name}: simulated {length} flops parity {parity}, "
                            f"netlist {expected['length']} flops parity {expected['parity']}")

    if measured_total != summary["flops"]:
        failures.append(f"chains hold {measured_total} flops, {summary['top']} has {summary['flops']}")
    print(f"{summary['top']}: {count} chains, {measured_total} of {summary['flops']} scan flops shifted")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS scan shift {summary['top']}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift check")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("--top", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("netlist", nargs="+")
    command.set_defaults(run=command_trace)

    command = commands.add_parser("patterns")
    command.add_argument("--trace", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--minimum", type=int, default=16)
    command.add_argument("--margin", type=int, default=64)
    command.set_defaults(run=command_patterns)

    command = commands.add_parser("check")
    command.add_argument("--trace", required=True)
    command.add_argument("--patterns", required=True)
    command.add_argument("--response", required=True)
    command.set_defaults(run=command_check)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (NetlistError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
