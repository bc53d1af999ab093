"""Copy a gate netlist with some output ports of its top turned into plain wires."""

import re
import sys


def drop(text, top, names):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"module {top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration of {name}")
    return text


if __name__ == "__main__":
    source, target, top, *names = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(drop(text, top, names))
