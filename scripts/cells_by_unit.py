#!/usr/bin/env python3
# ============================================================================
# cells_by_unit.py : placed cells of a level by design unit
# ============================================================================
"""Usage: cells_by_unit.py NETLIST --lef FILE... --liberty FILE... [--output FILE]"""
import argparse
import collections
import fnmatch
import os
import re
import sys
import time

# ----------------------------------------------------------------------------
# Units of each level
# ----------------------------------------------------------------------------
# A named cell belongs to the first level of its hierarchy, or to the first
# two under an instance listed in split. Instances matching a group pattern
# share one row.
LEVELS = {
    "ischia_slice": {"split": ("u_core",), "groups": ()},
    "ischia_tl15": {"split": (), "groups": (("u_client*", "client stops"), ("u_slice*", "slices"))},
}

# Layout-added cells that get rows of their own, whatever they drive
OWN_ROWS = (
    ("clkbuf_", "clock tree buffers"),
    ("scan_enable_", "scan-enable tree buffers"),
    ("scan_lockup_", "scan lockup latches"),
)
PORTS_ROW = "output ports only"
UNLOADED_ROW = "no load"

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Library views
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Class and pin directions of every macro, by macro name."""
    macros = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise InputError(f"{path}: cannot be read ({error})")

        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "pins": {}}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] == "CLOCK":
                macro["clocked"] = True
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not macros:
        raise InputError("no MACRO in the LEF files given")
    return macros


def read_liberty_kinds(paths):
    """Flip-flop, latch or clock gate, for every sequential cell."""
    kinds = {}
    group = re.compile(r'^\s*(cell|ff|latch|statetable)\s*\(\s*"?([^",)]*)')
    for path in paths:
        try:
            with open(path) as handle:
                cell = None
                for line in handle:
                    match = group.match(line)
                    if not match:
                        continue
                    if match.group(1) == "cell":
                        cell = match.group(2).strip()
                    elif cell is not None:
                        kind = {"ff": "flop", "latch": "latch", "statetable": "clock gate"}[match.group(1)]
                        kinds.setdefault(cell, kind)
        except OSError as error:
            raise InputError(f"{path}: cannot be read ({error})")
    if not kinds:
        raise InputError("no sequential cell in the Liberty files given")
    return kinds


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)"
    r"|([()\[\]{},.:;=])"
    r"|(.)",
    re.S,
)
ESCAPED, NAME, NUMBER, PUNCT, BAD = 1, 2, 3, 4, 5


class Netlist:
    """A flat structural netlist: ports, nets and cell pins."""

    def __init__(self, text, path, macros):
        self.text = text
        self.path = path
        self.macros = macros
        self.tokens = self.scan()
        self.token = None
        self.position = 0
        self.advance()

        self.module = None
        self.ranges = {}
        self.output_ports = set()
        self.net_ids = {}
        self.cells = []
        self.physical = 0
        self.aliases = []
        self.duplicate_pins = []
        self.parse()

    def scan(self):
        for match in TOKEN.finditer(self.text):
            kind = match.lastindex
            if kind is None:
                continue
            if kind == BAD:
                raise self.error(f"unexpected character {match.group(BAD)!r}", match.start())
            yield kind, match.group(kind), match.start()
        yield None, "end of file", len(self.text)

    def error(self, message, position=None):
        if position is None:
            position = self.position
        line = self.text.count("\n", 0, position) + 1
        return InputError(f"{self.path}:{line}: {message}")

    def advance(self):
        kind, value, self.position = next(self.tokens)
        self.token = (kind, value)
        return kind, value

    def expect(self, value):
        if self.token[1] != value or self.token[0] not in (PUNCT, NAME):
            raise self.error(f"expected {value!r}, found {self.token[1]!r}")
        self.advance()

    def name(self):
        kind, value = self.token
        if kind == NAME:
            self.advance()
            return value
        if kind == ESCAPED:
            self.advance()
            return value[1:]
        raise self.error(f"expected a name, found {value!r}")

    def number(self):
        kind, value = self.token
        if kind != NUMBER or not value.isdigit():
            raise self.error(f"expected an index, found {value!r}")
        self.advance()
        return int(value)

    def bit_range(self):
        self.expect("[")
        high = self.number()
        low = high
        if self.token == (PUNCT, ":"):
            self.advance()
            low = self.number()
        self.expect("]")
        return high, low

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    # Nets and expressions
    def net(self, name):
        net = self.net_ids.get(name)
        if net is None:
            net = len(self.net_ids)
            self.net_ids[name] = net
        return net

    def expression(self):
        """Net ids of an expression, most significant bit first; None for a constant bit."""
        kind, value = self.token
        if kind == NUMBER:
            self.advance()
            return [None]
        if self.token == (PUNCT, "{"):
            self.advance()
            bits = self.expression()
            while self.token == (PUNCT, ","):
                self.advance()
                bits += self.expression()
            self.expect("}")
            return bits
        name = self.name()
        if self.token == (PUNCT, "["):
            high, low = self.bit_range()
            return [self.net(f"{name}[{bit}]") for bit in self.span(high, low)]
        if name in self.ranges:
            return [self.net(f"{name}[{bit}]") for bit in self.span(*self.ranges[name])]
        return [self.net(name)]

    # Statements
    def parse(self):
        if self.token != (NAME, "module"):
            raise self.error(f"expected 'module', found {self.token[1]!r}")
        self.advance()
        self.module = self.name()
        self.expect("(")
        while self.token != (PUNCT, ")"):
            self.name()
            if self.token == (PUNCT, ","):
                self.advance()
        self.advance()
        self.expect(";")

        while True:
            kind, value = self.token
            if kind is None:
                raise self.error("ends before endmodule")
            if kind == NAME and value == "endmodule":
                self.advance()
                break
            if kind == NAME and value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif kind == NAME and value == "assign":
                self.assignment()
            elif kind in (NAME, ESCAPED):
                self.instance()
            else:
                raise self.error(f"cannot read a statement starting with {value!r}")

        if self.token[0] is not None:
            raise self.error(f"more than one module, or text after endmodule ({self.token[1]!r})")

    def declaration(self, keyword):
        self.advance()
        bits = None
        if self.token == (PUNCT, "["):
            bits = self.bit_range()
        while True:
            name = self.name()
            if bits is not None:
                self.ranges[name] = bits
            if keyword in ("output", "inout"):
                names = [f"{name}[{bit}]" for bit in self.span(*bits)] if bits else [name]
                self.output_ports.update(self.net(net) for net in names)
            if self.token != (PUNCT, ","):
                break
            self.advance()
        self.expect(";")

    def assignment(self):
        self.advance()
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            raise self.error(f"assign of {len(right)} bits to {len(left)}")
        self.aliases.extend(zip(left, right))

    def instance(self):
        start = self.position
        cell_type = self.name()
        name = self.name()
        macro = self.macros.get(cell_type)
        if macro is None:
            raise self.error(f"cell {cell_type} of {name} is in none of the LEF files", start)

        self.expect("(")
        inputs = []
        outputs = []
        seen = set()
        while self.token != (PUNCT, ")"):
            self.expect(".")
            pin = self.name()
            direction = macro["pins"].get(pin)
            if direction is None:
                raise self.error(f"{cell_type} has no pin {pin} in LEF ({name})")
            if pin in seen:
                self.duplicate_pins.append(f"{name}.{pin}")
            seen.add(pin)
            self.expect("(")
            bits = [] if self.token == (PUNCT, ")") else self.expression()
            self.expect(")")
            bits = [bit for bit in bits if bit is not None]
            if direction in ("OUTPUT", "INOUT"):
                outputs += bits
            if direction in ("INPUT", "INOUT"):
                inputs += bits
            if self.token == (PUNCT, ","):
                self.advance()
            elif self.token != (PUNCT, ")"):
                raise self.error(f"expected ',' or ')' in the pins of {name}, found {self.token[1]!r}")
        self.advance()
        self.expect(";")

        if macro["class"] in PHYSICAL_CLASSES:
            self.physical += 1
            return
        self.cells.append((name, cell_type, inputs, outputs))


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def named_unit(name, level):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    unit = parts[0]
    if unit in level["split"] and len(parts) > 2:
        unit = f"{parts[0]}.{parts[1]}"
    return unit


def attribute(netlist, macros, kinds, level):
    """Unit of every cell, named ones by name and the rest by the units they feed."""
    parent = list(range(len(netlist.net_ids)))

    def find(net):
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if left is not None and right is not None:
            parent[find(left)] = find(right)

    loads = collections.defaultdict(list)
    for index, (_, _, inputs, _) in enumerate(netlist.cells):
        for net in inputs:
            loads[find(net)].append(index)
    ports = {find(net) for net in netlist.output_ports}

    units = [None] * len(netlist.cells)
    endpoint = [False] * len(netlist.cells)
    for index, (name, cell_type, _, _) in enumerate(netlist.cells):
        row = next((label for prefix, label in OWN_ROWS if name.startswith(prefix)), None)
        if row is not None:
            units[index] = row
            continue
        unit = named_unit(name, level)
        if unit is None and macros[cell_type]["class"].startswith("BLOCK"):
            unit = name
        if unit is None and cell_type in kinds:
            unit = f"{netlist.module} own registers"
        if unit is not None:
            units[index] = unit
            endpoint[index] = True

    # Breadth first over output nets, stopping at the first depth that reaches a named cell
    for index in range(len(netlist.cells)):
        if units[index] is not None:
            continue
        visited = {index}
        frontier = [index]
        reached = collections.Counter()
        reaches_port = False
        while frontier and not reached:
            following = []
            for cell in frontier:
                for net in netlist.cells[cell][3]:
                    net = find(net)
                    if net in ports:
                        reaches_port = True
                    for load in loads.get(net, ()):
                        if load in visited:
                            continue
                        visited.add(load)
                        if endpoint[load]:
                            reached[units[load]] += 1
                        else:
                            following.append(load)
            frontier = following
        if reached:
            units[index] = min(reached.items(), key=lambda item: (-item[1], item[0]))[0]
        else:
            units[index] = PORTS_ROW if reaches_port else UNLOADED_ROW
    return units


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def rst_table(header, rows, total=None):
    lines_in = [header] + rows + ([total] if total else [])
    widths = [max(len(row[column]) for row in lines_in) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    lines = [border, line(header), border] + [line(row) for row in rows]
    if total:
        lines += ["  ".join("-" * width for width in widths), line(total)]
    lines.append(border)
    return "\n".join(lines) + "\n"


def tables(netlist, units, macros, kinds, level):
    # Macros are counted apart, as the run tables count cells without them
    def zero():
        return {"cells": 0, "flops": 0, "macros": 0}

    rows = collections.defaultdict(zero)
    groups = collections.defaultdict(lambda: collections.defaultdict(zero))
    for (_, cell_type, _, _), unit in zip(netlist.cells, units):
        label = next((label for pattern, label in level["groups"] if fnmatch.fnmatchcase(unit, pattern)), None)
        targets = [rows[label], groups[label][unit]] if label else [rows[unit]]
        field = "macros" if macros[cell_type]["class"].startswith("BLOCK") else "cells"
        for figures in targets:
            figures[field] += 1
            figures["flops"] += kinds.get(cell_type) == "flop"

    total = {field: sum(figures[field] for figures in rows.values()) for field in zero()}
    special = [label for _, label in OWN_ROWS] + [PORTS_ROW, UNLOADED_ROW]
    order = sorted((row for row in rows if row not in special), key=lambda row: (-rows[row]["cells"], row))
    order += [row for row in special if row in rows]

    def line(name, figures):
        share = 100.0 * figures["cells"] / total["cells"]
        return [name, f"{figures['cells']:,}", f"{figures['flops']:,}", f"{figures['macros']:,}", f"{share:.1f}"]

    header = ["Unit", "Cells", "Flip-flops", "Macros", "Share %"]
    names = {row: f"{row} ({len(groups[row])})" if row in groups else row for row in order}
    text = rst_table(header, [line(names[row], rows[row]) for row in order], line("Total", total))

    for group, members in sorted(groups.items()):
        body = [line(member, members[member]) for member in sorted(members)]
        text += "\n" + rst_table(["Instance"] + header[1:], body)
    return text, total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def read_netlist(path):
    """The netlist text, refused if the file changes while it is read."""
    try:
        before = os.stat(path)
        with open(path, encoding="ascii") as handle:
            text = handle.read()
        after = os.stat(path)
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot be read ({error})")
    if (before.st_mtime_ns, before.st_size) != (after.st_mtime_ns, after.st_size):
        raise InputError(f"{path}: changed while it was read, run again")
    if not text.strip():
        raise InputError(f"{path}: empty")
    return text


def main():
    parser = argparse.ArgumentParser(description="Placed cells of a level by design unit.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output")
    arguments = parser.parse_args()

    start = time.monotonic()
    try:
        macros = read_lef(arguments.lef)
        kinds = read_liberty_kinds(arguments.liberty)

        # Every clocked cell must have a Liberty kind, or its flip-flops go uncounted
        used_clocked = {name for name, macro in macros.items() if macro.get("clocked")} - set(kinds)

        netlist = Netlist(read_netlist(arguments.netlist), arguments.netlist, macros)
        level = LEVELS.get(netlist.module)
        if level is None:
            raise InputError(f"{arguments.netlist}: module {netlist.module} is not a level of this design")
        if not netlist.cells:
            raise InputError(f"{arguments.netlist}: no placed cells")
        missing = sorted({cell_type for _, cell_type, _, _ in netlist.cells} & used_clocked)
        if missing:
            raise InputError(f"no sequential model in the Liberty files for {', '.join(missing)}")

        units = attribute(netlist, macros, kinds, level)
        text, total = tables(netlist, units, macros, kinds, level)
    except InputError as error:
        sys.exit(f"FAIL {error}")

    if arguments.output:
        with open(arguments.output + ".tmp", "w") as handle:
            handle.write(text)
        os.replace(arguments.output + ".tmp", arguments.output)
    else:
        sys.stdout.write(text)

    if netlist.duplicate_pins:
        print(f"warning: {len(netlist.duplicate_pins)} pins connected twice, first {netlist.duplicate_pins[0]}",
              file=sys.stderr)
    print(f"{netlist.module}: {total['cells']} cells and {total['macros']} macros by unit, "
          f"{netlist.physical} tap, edge, fill and decap cells left out, "
          f"{time.monotonic() - start:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
