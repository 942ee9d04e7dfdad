#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers of a level by the path they serve
# ============================================================================
"""Usage: hold_buffers.py NETLIST --lef FILE... [--output FILE] [--list FILE]

A hold buffer is a cell whose name starts with 'hold'. A chain of buffers
is followed forward to its loads and backward to its driver, and the
buffer is put in the first class that fits:

  shift, gated and ungated   loads are scan inputs, and the launching and
                             capturing registers hang on different clock
                             branches (one behind a clock gate)
  shift, other               loads are scan inputs
  output ports               every load is an output port
  input ports                driven from an input port
  functional                 the rest
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cells_by_unit import InputError, read_lef, read_netlist  # noqa: E402

CLASSES = (
    "shift, gated and ungated",
    "shift, other",
    "output ports",
    "input ports",
    "functional",
)

# Scan data pins: the flops' scan input, the lockup latches' data and a
# hardened block's scan inputs
SCAN_PINS = {("SDFH", "SI"), ("DLL", "D")}
BLOCK_SCAN_PIN = re.compile(r"^scan_in(\[\d+\])?$")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\\S+|\S+?)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def is_buffer(master):
    return master.startswith(("BUF", "HB")) and "ASAP7" in master


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read(path, macros):
    text = read_netlist(path)
    body = text[text.index(";") + 1:]
    inputs, outputs = set(), set()
    for direction, bits, name in PORT.findall(body):
        names = [net_name(name)]
        if bits:
            high, low = (int(value) for value in bits.strip()[1:-1].split(":"))
            step = -1 if high >= low else 1
            names = [f"{net_name(name)}[{bit}]" for bit in range(high, low + step, step)]
        (outputs if direction == "output" else inputs).update(names)

    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    for master, name, pins in STATEMENT.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        macro = macros.get(master)
        if macro is None:
            raise InputError(f"{path}: cell {master} of {name} is in none of the LEF files")
        if macro["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        name = net_name(name)
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            direction = macro["pins"].get(pin)
            if direction is None:
                raise InputError(f"{path}: {master} has no pin {pin} ({name})")
            net = net_name(net)
            connections[pin] = net
            if direction == "OUTPUT":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (master, connections)
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells, driver, loads, inputs, outputs


# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
def clock_branch(cells, driver, name, pin="CLK", depth=0):
    """The clock gate ahead of a register's clock pin, or '' for none."""
    master, connections = cells[name]
    net = connections.get(pin)
    while net is not None and depth < 64:
        source = driver.get(net)
        if source is None:
            return ""
        source_name, _ = source
        source_master, source_connections = cells[source_name]
        if source_master.startswith("ICG"):
            return source_name
        inputs = [value for key, value in source_connections.items() if key in ("A", "CLK")]
        if not inputs:
            return ""
        net = inputs[0]
        depth += 1
    return ""


def classify(cells, driver, loads, inputs, outputs):
    classes = {}
    for name, (master, connections) in cells.items():
        if not name.startswith("hold"):
            continue

        # Forward through buffers to the first loads that are not buffers
        ends = []
        frontier = [connections.get("Y")]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ends.append(("port", net))
            for load, pin in loads.get(net, ()):
                load_master = cells[load][0]
                if is_buffer(load_master):
                    frontier.append(cells[load][1].get("Y"))
                else:
                    ends.append((load, pin))

        # Backward through buffers to the driver
        net = connections.get("A")
        start = None
        for _ in range(256):
            if net in inputs:
                start = ("port", net)
                break
            source = driver.get(net)
            if source is None:
                break
            source_name, source_pin = source
            if is_buffer(cells[source_name][0]):
                net = cells[source_name][1].get("A")
                continue
            start = source
            break

        def scan_end(end):
            load, pin = end
            if load == "port":
                return False
            load_master = cells[load][0]
            if any(load_master.startswith(prefix) and pin == scan_pin for prefix, scan_pin in SCAN_PINS):
                return True
            return not load_master.endswith("_R") and BLOCK_SCAN_PIN.match(pin) is not None

        if ends and all(scan_end(end) for end in ends):
            crosses = False
            if start is not None and start[0] != "port":
                launch = clock_branch(cells, driver, start[0])
                for load, _ in ends:
                    load_master = cells[load][0]
                    if load_master.startswith(("SDFH", "DLL")):
                        if clock_branch(cells, driver, load) != launch:
                            crosses = True
            classes[name] = CLASSES[0] if crosses else CLASSES[1]
        elif ends and all(end[0] == "port" for end in ends):
            classes[name] = CLASSES[2]
        elif start is not None and start[0] == "port":
            classes[name] = CLASSES[3]
        else:
            classes[name] = CLASSES[4]
    return classes


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a level by the path they serve.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output")
    parser.add_argument("--list")
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        cells, driver, loads, inputs, outputs = read(arguments.netlist, macros)
        classes = classify(cells, driver, loads, inputs, outputs)
    except InputError as error:
        sys.exit(f"FAIL {error}")

    counts = collections.Counter(classes.values())
    width = max(len(label) for label in CLASSES)
    lines = [f"hold buffers of {arguments.netlist}"]
    for label in CLASSES:
        lines.append(f"  {label.ljust(width)}  {counts[label]:6d}")
    lines.append(f"  {'total'.ljust(width)}  {len(classes):6d}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for name in sorted(classes):
                handle.write(f"{name}\t{classes[name]}\n")


if __name__ == "__main__":
    main()
