# ============================================================================
# drop_ports.py
# Netlist copy with named output ports made internal
# ============================================================================

import re
import sys


def drop_ports(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit("drop_ports: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: no port {', '.join(missing)}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    text = text[: header.start(1)] + kept + text[header.end(1) :]

    # Each dropped output becomes a wire of the same width, so its drivers stay.
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {name} is not declared as an output")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    with open(copy, "w") as netlist:
        netlist.write(drop_ports(text, names))
