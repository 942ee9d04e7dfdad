#!/usr/bin/env python3
# ============================================================================
# check_reset_assertion.py : raw reset pin reaches only its synchronizer
# ============================================================================
"""Usage: check_reset_assertion.py DESIGN_JSON --folder DIR [--liberty LIB]... [--source FILE=COPY]...
                                [--reset PORT] [--clock PORT] [--synchronizer INSTANCE]"""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(usage=__doc__.removeprefix("Usage: "))
parser.add_argument("design")
parser.add_argument("--folder", required=True)
parser.add_argument("--reset", default="cfg_rst_n")
parser.add_argument("--clock", default="cfg_clk")
parser.add_argument("--synchronizer", default="u_cfg_node.u_reset_sync")
parser.add_argument("--liberty", action="append", default=[])
parser.add_argument("--source", action="append", default=[], metavar="FILE=COPY")
args = parser.parse_args()

PREFIX = "reset assertion:"
LABEL = "reset_check_name"


def fail(text):
    print(f"{PREFIX} FAIL, {text}")
    sys.exit(1)


def yosys(name, commands):
    script = os.path.join(args.folder, name + ".ys")
    log = os.path.join(args.folder, name + ".log")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True, text=True)
    except OSError as error:
        fail(f"Yosys does not start ({error})")
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            errors = [line.rstrip() for line in handle if re.search(r"error", line, re.I)]
        for line in (errors or (result.stdout + result.stderr).strip().splitlines())[-6:]:
            print(f"  {line}")
        fail(f"Yosys stopped on {script}, see {log}")


# Shortest public name of each net bit
def net_names(module):
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: (len(item[0]), item[0])):
        if not net.get("hide_name"):
            for bit in net["bits"]:
                names.setdefault(bit, name)
    return names


def is_storage(kind):
    return re.match(r"\$_?(\w*dff\w*|ff|\w*dlatch\w*|sr\w*|mem\w*)$", kind, re.I) is not None


def storage_class(kind):
    if "latch" in kind.lower() or re.match(r"\$_?sr", kind, re.I):
        return "latch"
    if "mem" in kind.lower():
        return "memory"
    return "register"


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Macros without a model are the hardened slices and stay black boxes. The
# SRAM models are library files, read only where they are instantiated.
try:
    with open(args.design) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"{args.design} cannot be read ({error})")

substitutes = dict(item.split("=", 1) for item in args.source)
files = [substitutes.get(path, path) for path in design.get("files", [])]
models = [macro["model"] for macro in design.get("macros", []) if "model" in macro]
blackboxes = [macro["name"] for macro in design.get("macros", []) if "model" not in macro]
top = design.get("top")
if not top or not files:
    fail(f"{args.design} names no top or no files")
for path in files + models + args.liberty:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

os.makedirs(args.folder, exist_ok=True)

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read = f"read_slang {' '.join(files)} --top {top} --no-implicit-memories"
if models:
    read += f" -v {','.join(models)}"
for name in blackboxes:
    read += f" --blackboxed-module {name}"

elaborated = os.path.join(args.folder, "elaborated.json")
yosys("elaborate", [f"read_liberty -lib {path}" for path in args.liberty] + [
    read,
    f"hierarchy -check -top {top}",
    "proc",
    "flatten",
    "opt_clean",
    f"write_json {elaborated}",
])

with open(elaborated) as handle:
    netlist = json.load(handle)
module = netlist["modules"][top]
cells = module["cells"]
ports = module["ports"]

if ports.get(args.reset, {}).get("direction") != "input":
    fail(f"{top} has no input port {args.reset}")
if ports.get(args.clock, {}).get("direction") != "input":
    fail(f"{top} has no input port {args.clock}")
reset_bit = ports[args.reset]["bits"][0]
clock_bit = ports[args.clock]["bits"][0]

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# The chain is walked back from the synchronizer's output. Every stage must
# be a plain flip-flop on the reset's own clock, and the first one must take
# the pin directly.
output_net = module["netnames"].get(args.synchronizer + ".sync_out")
if output_net is None or len(output_net["bits"]) != 1:
    fail(f"no one-bit synchronizer {args.synchronizer} in {top}")

drivers = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "output":
            for bit in bits:
                drivers[bit] = name

stages = []
bit = output_net["bits"][0]
while bit != reset_bit:
    name = drivers.get(bit)
    cell = cells.get(name)
    if cell is None or cell["type"] != "$dff" or cell["connections"]["CLK"] != [clock_bit] or len(stages) == 8:
        fail(f"{args.synchronizer} is not a chain of flip-flops on {args.clock} from {args.reset}")
    stages.append(name)
    bit = cell["connections"]["D"][0]
if len(stages) < 2:
    fail(f"{args.synchronizer} has {len(stages)} stage, two at least expected")
first_stage, last_stage = stages[-1], stages[0]

# ----------------------------------------------------------------------------
# Last stage held at 1
# ----------------------------------------------------------------------------
# The first stage and every other storage cell are kept, so that no load of
# the pin is removed for having nothing to drive. Each one carries the name
# of the variable that it holds, because constant propagation may split or
# rename it.
names = net_names(module)
held_bit = cells[last_stage]["connections"]["Q"][0]
del cells[last_stage]
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        cell["connections"][port] = ["1" if bit == held_bit else bit for bit in bits]
    if is_storage(cell["type"]):
        output = cell["connections"].get("Q") or cell["connections"].get("RD_DATA") or [None]
        label = name[len("$driver$"):] if name.startswith("$driver$") else names.get(output[0], name)
        cell["attributes"]["keep"] = "00000000000000000000000000000001"
        cell["attributes"][LABEL] = re.sub(r"\[\d+\]$", "", label)
for net in module["netnames"].values():
    net["bits"] = ["1" if bit == held_bit else bit for bit in net["bits"]]

held = os.path.join(args.folder, "held.json")
with open(held, "w") as handle:
    json.dump(netlist, handle)

propagated = os.path.join(args.folder, "propagated.json")
yosys("propagate", [
    f"read_json {held}",
    f"hierarchy -top {top}",
    "opt -full",
    "opt_clean",
    f"write_json {propagated}",
])

with open(propagated) as handle:
    module = json.load(handle)["modules"][top]
cells = module["cells"]
if first_stage not in cells:
    fail(f"the first stage {first_stage} was lost in constant propagation")

# ----------------------------------------------------------------------------
# Loads of the pin through logic
# ----------------------------------------------------------------------------
loads = collections.defaultdict(list)
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) != "output":
            for bit in bits:
                loads[bit].append((name, port))
outputs = {}
for name, port in module["ports"].items():
    if port["direction"] != "input":
        for bit in port["bits"]:
            outputs[bit] = name

names = net_names(module)

# Logic cells pass the pin on from any input to every output, which can
# only add loads.
came_from = {reset_bit: None}
queue = collections.deque([reset_bit])
reached = collections.defaultdict(set)
entry = {}
while queue:
    bit = queue.popleft()
    if bit in outputs:
        reached[("port", outputs[bit])].add("")
    for name, port in loads[bit]:
        cell = cells[name]
        directions = cell.get("port_directions", {})
        is_logic = cell["type"].startswith("$") and not is_storage(cell["type"]) and "output" in directions.values()
        if not is_logic:
            reached[("cell", name)].add(port)
            entry.setdefault(name, bit)
            continue
        for out_port, bits in cell["connections"].items():
            if directions.get(out_port) == "output":
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in came_from:
                        came_from[out_bit] = bit
                        queue.append(out_bit)


def path(bit):
    steps = []
    while bit is not None:
        name = names.get(bit)
        if name and (not steps or steps[-1] != name):
            steps.append(name)
        bit = came_from[bit]
    return " > ".join(reversed(steps))


def describe(name):
    cell = cells[name]
    source = cell["attributes"].get("src", "").split("|")[0].rsplit(".", 1)[0]
    if source.startswith(".."):
        source = os.path.abspath(source)
    if is_storage(cell["type"]):
        return f"{storage_class(cell['type'])} {cell['attributes'].get(LABEL, name)}", source
    return f"cell {name} ({cell['type']})", source


found = {}
for (kind, name), pins in reached.items():
    if kind == "port":
        found[f"output port {name}"] = [set(), "", ""]
    elif not (name == first_stage and pins == {"D"}):
        label, source = describe(name)
        if label not in found:
            found[label] = [set(), source, path(entry[name])]
        found[label][0] |= pins
others = [f"{label} pin {','.join(sorted(pins))} ({source}) from {route}" if route else label
          for label, (pins, source, route) in sorted(found.items())]

if others:
    print(f"{PREFIX} FAIL, {args.reset} reaches {len(others)} loads other than the first stage of "
          f"{args.synchronizer} while its last stage is held at 1")
    for line in others:
        print(f"  {line}")
    sys.exit(1)
if ("cell", first_stage) not in reached:
    fail(f"{args.reset} does not reach the first stage of {args.synchronizer}")
print(f"{PREFIX} PASS, {args.reset} reaches only the first stage of {args.synchronizer} "
      f"({len(stages)} stages on {args.clock}) while its last stage is held at 1")
