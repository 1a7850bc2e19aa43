# ============================================================================
# drop_spares.py
# Netlist copy without its unused spare cells
# ============================================================================

# An unused spare gate has every input on its group's tie net, and an
# unused spare flop its D there. Neither has a function with scan off, so
# the copy for the equivalence check leaves them and their idle tie cells
# out, and the chain is joined across each dropped flop. Spares that an
# ECO wired stay in.

import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(spare_\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)")
INPUTS = {"A", "B", "A1", "A2", "B1", "B2", "D"}


def drop_spares(text):
    spares = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        spares[name] = (master, dict(PIN.findall(pins)), match.span())
    if not spares:
        sys.exit("drop_spares: the netlist has no spare cells")

    dropped = set()
    for name, (master, pins, _) in spares.items():
        group = re.match(r"(spare_\w+?_\d+)_", name)
        if group is None:
            sys.exit(f"drop_spares: {name} does not name its group")
        tie = group.group(1) + "_low"
        inputs = [net for pin, net in pins.items() if pin in INPUTS]
        if master.startswith("TIE"):
            continue
        if inputs and all(net == tie for net in inputs):
            dropped.add(name)

    # A tie cell goes when no kept cell reads its net.
    kept_nets = set()
    for name, (master, pins, _) in spares.items():
        if name not in dropped and not master.startswith("TIE"):
            kept_nets.update(pins.values())
    for name, (master, pins, _) in spares.items():
        if master.startswith("TIE"):
            tie_net = next(iter(pins.values()), "")
            outside = len(re.findall(rf"\(\s*{re.escape(tie_net)}\s*\)", text)) - \
                sum(1 for other in spares.values() for net in other[1].values() if net == tie_net)
            if tie_net not in kept_nets and outside == 0:
                dropped.add(name)

    pieces = []
    last = 0
    for name, (_, _, (start, end)) in sorted(spares.items(), key=lambda item: item[1][2][0]):
        if name in dropped:
            pieces.append(text[last:start])
            last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    # The chain runs on past a dropped flop: its output net's loads take its
    # scan input instead, so that no scan input is left undriven. Where
    # dropped flops follow each other on a chain, the loads take the scan
    # input of the first of them.
    bypass = {}
    for name in dropped:
        master, pins, _ = spares[name]
        if pins.get("QN") and pins.get("SI"):
            bypass[pins["QN"]] = pins["SI"]
    for output in bypass:
        source = bypass[output]
        while source in bypass:
            source = bypass[source]
        text = re.sub(rf"\(\s*{re.escape(output)}\s*\)", f"({source})", text)
    print(f"drop_spares: {len(dropped)} of {len(spares)} spare cells left out, "
          f"{len(spares) - len(dropped)} kept")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: drop_spares.py NETLIST COPY")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    with open(sys.argv[2], "w") as netlist:
        netlist.write(drop_spares(text))
