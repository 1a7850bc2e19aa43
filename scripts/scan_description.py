#!/usr/bin/env python3
# ============================================================================
# scan_description.py
# Chain order and scan description of a hand-off netlist
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import (BUFFER, INVERTER, PORT_BIT, SCAN_FLOP, NetlistError,  # noqa: E402
                         drivers, flop_count, read_netlist)


# ---------------------------------------------------------------- chain walk
# Each chain is walked back from its scan_out bit as the shift check's trace
# does, and every flop also keeps the parity from its SI pin to scan_out.
# A flop holds the complement of the bit shifted in at scan_in where that
# parity differs from the chain's own.
def walk(module_name, modules, memo):
    if module_name in memo:
        return memo[module_name]
    module = modules[module_name]
    driven = drivers(module, modules)
    high, low = module.widths.get("scan_out", (0, 0))
    chains = {}
    for index in range(low, high + 1):
        net = f"scan_out[{index}]" if "scan_out" in module.widths else "scan_out"
        chain = {"source": None, "broken": None, "parity": 0, "flops": []}
        inverted, seen = 0, set()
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
                inverted ^= 1
                chain["flops"].append((name, inverted))
                net = pins["SI"][0]
            elif BUFFER.match(cell) and pin == "Y":
                net = pins["A"][0]
            elif INVERTER.match(cell) and pin == "Y":
                inverted ^= 1
                net = pins["A"][0]
            elif cell in modules and pin.startswith("scan_out"):
                inner = walk(cell, modules, memo)[int(PORT_BIT.match(pin).group(2))]
                if inner["broken"]:
                    chain["broken"] = f"{name}: {inner['broken']}"
                    break
                chain["flops"].extend((f"{name}/{flop}", parity ^ inverted) for flop, parity in inner["flops"])
                inverted ^= inner["parity"]
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - inner["source"]]
            else:
                chain["broken"] = f"{net} is driven by {cell} {name} pin {pin}"
                break
        chain["parity"] = inverted
        chains[index] = chain
    memo[module_name] = chains
    return chains


# ---------------------------------------------------------------- scan enable
# The port that drives every flop's SE pin, through buffers and through the
# blocks' own scan_en ports.
def enable_ports(module_name, modules, memo):
    if module_name in memo:
        return memo[module_name]
    module = modules[module_name]
    driven = drivers(module, modules)

    def source(net):
        inverted, seen = 0, set()
        while net not in seen:
            seen.add(net)
            if net in module.ports and module.ports[net] == "input":
                return net, inverted
            if net in module.assigns:
                net = module.assigns[net]
                continue
            if net not in driven:
                return f"{net}, undriven", inverted
            cell, name, pins, pin = driven[net]
            if BUFFER.match(cell) and pin == "Y":
                net = pins["A"][0]
            elif INVERTER.match(cell) and pin == "Y":
                inverted ^= 1
                net = pins["A"][0]
            else:
                return f"{net}, driven by {cell} {name}", inverted
        return f"{net}, loop", inverted

    found = set()
    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell):
            found.add(source(pins["SE"][0]))
        elif cell in modules:
            for port, inverted in enable_ports(cell, modules, memo):
                if port in pins:
                    outer, outer_inverted = source(pins[port][0])
                    found.add((outer, inverted ^ outer_inverted))
                else:
                    found.add((f"{name}/{port}", inverted))
    memo[module_name] = found
    return found


# ---------------------------------------------------------------- description
def flop_lines(flops, parity):
    return ",\n".join(f'    {{"name": {json.dumps(name)}, "inverted": {parity ^ to_out}}}'
                      for name, to_out in reversed(flops))


def main():
    parser = argparse.ArgumentParser(description="Chain order and scan description of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()

    failures = []
    try:
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        chains = walk(arguments.top, modules, {})
        flops = flop_count(arguments.top, modules)
        enables = sorted(enable_ports(arguments.top, modules, {}))
    except (NetlistError, ValueError, KeyError, IndexError) as error:
        print(f"scan description: FAIL {error}")
        sys.exit(1)

    # checks
    on_chains = set()
    for index, chain in sorted(chains.items()):
        if chain["broken"]:
            failures.append(f"chain {index} is broken, {chain['broken']}")
        elif chain["source"] != index:
            failures.append(f"chain {index} starts at scan_in[{chain['source']}]")
        on_chains.update(name for name, _ in chain["flops"])
    if not chains:
        failures.append(f"{arguments.top} has no scan_out port")
    if len(on_chains) != flops:
        failures.append(f"{len(on_chains)} of {flops} scan flops are on chains")
    if len(enables) != 1 or not enables[0][0].startswith("scan_en"):
        failures.append("the SE pins are driven from " + ", ".join(f"{port} (inverted {inverted})"
                                                                  for port, inverted in enables))
    enable, enable_inverted = enables[0] if enables else ("-", 0)

    # description
    entries = []
    for index, chain in sorted(chains.items()):
        head = (f'  {{"chain": {index}, "scan_in": "scan_in[{index}]", "scan_out": "scan_out[{index}]", '
                f'"length": {len(chain["flops"])}, "inverted": {chain["parity"]},\n   "flops": [\n')
        entries.append(head + flop_lines(chain["flops"], chain["parity"]) + "\n   ]}")
    with open(arguments.output, "w") as stream:
        stream.write("{\n")
        stream.write(f'"module": "{arguments.top}",\n')
        stream.write(f'"netlists": {json.dumps([Path(path).name for path in arguments.netlist])},\n')
        stream.write(f'"scan_enable": {{"port": "{enable}", "shift": {0 if enable_inverted else 1}}},\n')
        stream.write('"order": "each chain from scan_in to scan_out, inverted 1 where the flop or scan_out '
                     'holds the complement of the bit shifted in",\n')
        stream.write('"chains": [\n' + ",\n".join(entries) + "\n]\n}\n")

    # summary
    lengths = [len(chain["flops"]) for chain in chains.values()] or [0]
    inverting = sum(chain["parity"] for chain in chains.values())
    lines = [f"{arguments.top} scan chains in {' and '.join(Path(path).name for path in arguments.netlist)}",
             f"  {'chains':<14} {len(chains)}, scan_in[n] to scan_out[n], {inverting} inverting at scan_out",
             f"  {'flops':<14} {len(on_chains)} of {flops} on chains, {min(lengths)} to {max(lengths)} a chain",
             f"  {'shift':<14} while {enable} is {'low' if enable_inverted else 'high'}"]
    lines += [f"  FAIL {failure}" for failure in failures]
    with open(arguments.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
