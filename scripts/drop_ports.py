#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : turn netlist output ports into internal wires
# ============================================================================
"""Usage: drop_ports.py NETLIST_IN NETLIST_OUT PORT [PORT ...]

Scan outputs exist only in the netlist, so equivalence checking compares a
copy whose scan outputs are plain wires.
"""
import re
import sys

source, target, *ports = sys.argv[1:]
if not ports:
    sys.exit("drop_ports.py: no port named")

text = open(source).read()
for port in ports:
    header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.S)
    match = header.search(text)
    if match is None:
        sys.exit(f"drop_ports.py: no module header in {source}")
    names = [name.strip() for name in match.group(2).split(",")]
    if port not in names:
        sys.exit(f"drop_ports.py: {port} is not a port of {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"drop_ports.py: {count} output declarations of {port} in {source}")

open(target, "w").write(text)
