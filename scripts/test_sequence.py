#!/usr/bin/env python3
# ============================================================================
# test_sequence.py : test-mode setup sequence checked and turned into testbench steps
# ============================================================================
"""Usage: test_sequence.py SEQUENCE OUT_DIR

Checks the sequence against the test access layout and the reset rules and
writes OUT_DIR/test_setup.svh, one testbench task a part, and
OUT_DIR/scan_shift.svh, the pins and clocks of the scan part's shift.
"""
import os
import re
import sys

# ----------------------------------------------------------------------------
# Test access layout
# ----------------------------------------------------------------------------
SLICES = 8
IR_LENGTH = 4
IR_CAPTURE = 0b0101
IR_IDCODE, IR_WIR_SCAN, IR_WDR_SCAN, IR_XTEST = 0b0001, 0b0010, 0b0011, 0b0100
WIR_LENGTH = 3
WS_EXTEST, WS_MBIST = 0b001, 0b010
WDR_LENGTH = {WS_EXTEST: 636, WS_MBIST: 10}

INPUT_PINS = ("test_mode", "scan_en", "core_rst_n", "cfg_rst_n", "trst_n", "tms", "tdi")
OUTPUT_PINS = ("l2_link_ready",)
CLOCKS = ("core_clk", "cfg_clk", "tck")

# Reset rules of the specification
CORE_RESET_CORE_CYCLES = 16
CORE_RESET_CFG_CYCLES = 3
CFG_RESET_CFG_CYCLES = 4
CORE_CYCLES_PER_TCK = 12

# Steps the testbench can play; the others belong to the tester only
BENCH_STEPS = ("pin", "clock", "cycles", "poll", "run", "tap")


class SequenceError(Exception):
    pass


def fail(line, message):
    raise SequenceError(f"line {line}: {message}")


def period_ps(line, text):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)(ps|ns)", text)
    if not match:
        fail(line, f"period '{text}' is not a number with ps or ns")
    value = float(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
    if value <= 0 or value != int(value):
        fail(line, f"period '{text}' is not a whole number of picoseconds")
    return int(value)


def count(line, text):
    if not re.fullmatch(r"\d+", text):
        fail(line, f"'{text}' is not a count")
    return int(text)


def level(line, text):
    if text not in ("0", "1"):
        fail(line, f"'{text}' is not 0 or 1")
    return int(text)


def hex_value(line, text, length, what):
    if not re.fullmatch(r"0x[0-9a-fA-F_]+", text):
        fail(line, f"{what} '{text[:20]}' is not hexadecimal with 0x")
    value = int(text[2:].replace("_", ""), 16)
    if value >> length:
        fail(line, f"{what} has bits above its length of {length}")
    return value


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_parts(path):
    """Parts in file order, each a list of (line, words)."""
    parts = {}
    current = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "part":
                if len(words) != 2:
                    fail(number, "part takes one name")
                if words[1] in parts:
                    fail(number, f"part {words[1]} given twice")
                current = parts.setdefault(words[1], [])
                continue
            if current is None:
                fail(number, "step before the first part")
            current.append((number, words))
    if not parts:
        raise SequenceError("no part")
    return parts


# ----------------------------------------------------------------------------
# Checking
# ----------------------------------------------------------------------------
class State:
    """Pins, clocks, TAP and wrapper state while a part is walked."""

    def __init__(self):
        self.pins = {}
        self.clocks = {}
        self.time_ps = 0
        self.reset_start = {}
        self.ir = IR_IDCODE
        self.wir = [0] * SLICES
        self.reset_tap()

    def reset_tap(self):
        self.ir = IR_IDCODE
        self.wir = [0] * SLICES

    def dr_length(self):
        if self.ir == IR_IDCODE:
            return 32
        if self.ir == IR_WIR_SCAN:
            return SLICES * WIR_LENGTH + 1
        if self.ir == IR_WDR_SCAN:
            return 1 + sum(WDR_LENGTH.get(code, 1) for code in self.wir)
        if self.ir == IR_XTEST:
            return 1 + sum(636 if code == WS_EXTEST else 1 for code in self.wir)
        return 1

    def load_wir(self, value):
        # The first bit shifted in ends in S7's bit 0.
        for position in range(SLICES * WIR_LENGTH):
            slice_index = SLICES - 1 - position // WIR_LENGTH
            if position % WIR_LENGTH == 0:
                self.wir[slice_index] = 0
            self.wir[slice_index] |= ((value >> position) & 1) << (position % WIR_LENGTH)

    def elapse(self, clock, cycles):
        self.time_ps += cycles * self.clocks.get(clock, 0)


def check_tap_ready(line, state):
    if not state.clocks.get("tck"):
        fail(line, "TAP step with tck stopped")
    if state.pins.get("trst_n") != 1:
        fail(line, "TAP step with trst_n not high")
    core = state.clocks.get("core_clk")
    if state.ir in (IR_WIR_SCAN, IR_WDR_SCAN, IR_XTEST):
        if not core or state.clocks["tck"] < CORE_CYCLES_PER_TCK * core:
            fail(line, f"wrapper access needs core_clk running at {CORE_CYCLES_PER_TCK} cycles per TCK period at least")
        if state.pins.get("test_mode") != 0 or state.pins.get("scan_en") != 0:
            fail(line, "wrapper access needs test_mode and scan_en low")


def check_reset_length(line, state, pin):
    start = state.reset_start.pop(pin, None)
    if start is None:
        return
    low_ps = state.time_ps - start
    if pin == "core_rst_n":
        needed = [("core_clk", CORE_RESET_CORE_CYCLES), ("cfg_clk", CORE_RESET_CFG_CYCLES)]
    elif pin == "cfg_rst_n":
        needed = [("cfg_clk", CFG_RESET_CFG_CYCLES)]
    else:
        needed = []
    for clock, cycles in needed:
        period = state.clocks.get(clock)
        if not period or low_ps < cycles * period:
            fail(line, f"{pin} low for {low_ps} ps, less than {cycles} {clock} cycles")


def check_part(name, steps, parts):
    state = State()
    last_tap = None
    core_reset_after_tap = []
    for index, (line, words) in enumerate(steps):
        kind = words[0]
        if kind == "pin":
            if len(words) != 3 or words[1] not in INPUT_PINS:
                fail(line, f"pin takes one of {', '.join(INPUT_PINS)} and a level")
            value = level(line, words[2])
            if words[1] == "trst_n" and value == 0:
                state.reset_tap()
            if words[1] in ("core_rst_n", "cfg_rst_n"):
                if value == 0 and state.pins.get(words[1]) != 0:
                    state.reset_start[words[1]] = state.time_ps
                elif value == 1:
                    check_reset_length(line, state, words[1])
            if words[1] == "core_rst_n" and last_tap is not None:
                core_reset_after_tap.append(value)
            state.pins[words[1]] = value
        elif kind == "clock":
            if len(words) != 3 or words[1] not in CLOCKS:
                fail(line, f"clock takes one of {', '.join(CLOCKS)} and a period or off")
            state.clocks[words[1]] = 0 if words[2] == "off" else period_ps(line, words[2])
        elif kind == "cycles":
            if len(words) != 3 or words[1] not in CLOCKS:
                fail(line, "cycles takes a clock and a count")
            if not state.clocks.get(words[1]):
                fail(line, f"{words[1]} is stopped")
            state.elapse(words[1], count(line, words[2]))
        elif kind == "poll":
            if len(words) != 5 or words[1] not in OUTPUT_PINS or words[3] not in CLOCKS:
                fail(line, "poll takes an output pin, a level, a clock and a count")
            level(line, words[2])
            count(line, words[4])
            if not state.clocks.get(words[3]):
                fail(line, f"{words[3]} is stopped")
        elif kind == "shift":
            if len(words) != 2:
                fail(line, "shift takes the chain definitions")
            if state.pins.get("scan_en") != 1 or state.pins.get("test_mode") != 1:
                fail(line, "shift needs test_mode and scan_en high")
        elif kind == "pulse":
            if len(words) != 4 or words[1] not in CLOCKS:
                fail(line, "pulse takes a clock, a count and a period")
            if state.clocks.get(words[1]):
                fail(line, f"pulse on {words[1]}, which is running")
            count(line, words[2])
            period_ps(line, words[3])
        elif kind == "run":
            if len(words) != 2 or words[1] not in parts or words[1] == name:
                fail(line, "run takes the name of another part")
        elif kind == "tap":
            last_tap = line
            core_reset_after_tap = [state.pins.get("core_rst_n")]
            check_tap_step(line, words, state)
        else:
            fail(line, f"unknown step '{kind}'")

    # Every part ends in functional operation: a TAP reset, then a core reset
    # with the L2 following l2_link_ready, or another part that ends so.
    final_line, final_words = steps[-1] if steps else (0, [""])
    if final_words[0] == "run":
        return
    core_reset = core_reset_after_tap in ([0, 1], [1, 0, 1])
    if not (final_words[:3] == ["poll", "l2_link_ready", "1"] and core_reset):
        fail(final_line, f"part {name} does not end with a TAP reset, a core reset and a poll of l2_link_ready")
    tap_words = next(words for line, words in steps if line == last_tap)
    if tap_words != ["tap", "reset"]:
        fail(last_tap, f"the last TAP step of part {name} is not a TAP reset")


def check_tap_step(line, words, state):
    if len(words) < 2:
        fail(line, "tap takes reset, idle, ir or dr")
    operation = words[1]
    if operation == "reset":
        if len(words) != 2:
            fail(line, "tap reset takes nothing more")
        check_tap_ready(line, state)
        state.reset_tap()
        state.elapse("tck", 6)
        return
    if operation == "idle":
        if len(words) != 3:
            fail(line, "tap idle takes a count")
        check_tap_ready(line, state)
        state.elapse("tck", count(line, words[2]))
        return
    if operation not in ("ir", "dr") or len(words) not in (4, 6, 8):
        fail(line, "tap ir and tap dr take a length, a value and an optional expect and mask")
    length = count(line, words[2])
    value = hex_value(line, words[3], length, "value")
    options = dict(zip(words[4::2], words[5::2]))
    if set(options) - {"expect", "mask"} or ("mask" in options and "expect" not in options):
        fail(line, "only expect, and a mask after it, may follow the value")
    for option, text in options.items():
        hex_value(line, text, length, option)
    if operation == "ir":
        check_tap_ready(line, state)
        if length != IR_LENGTH:
            fail(line, f"the instruction register has {IR_LENGTH} bits, not {length}")
        if "expect" in options and hex_value(line, options["expect"], length, "expect") != IR_CAPTURE:
            fail(line, f"the instruction register captures {IR_CAPTURE:04b}")
        state.ir = value
        state.elapse("tck", length + 6)
        return
    check_tap_ready(line, state)
    expected = state.dr_length()
    if length != expected:
        fail(line, f"the selected data register path has {expected} bits, not {length}")
    if state.ir == IR_WIR_SCAN:
        state.load_wir(value)
    state.elapse("tck", length + 5)


# ----------------------------------------------------------------------------
# Testbench steps
# ----------------------------------------------------------------------------
def sv_value(length, value):
    return f"{length}'h{value:x}"


def bench_call(line, words):
    kind = words[0]
    if kind == "pin":
        return f'sequence_pin({line}, "{words[1]}", 1\'b{words[2]});'
    if kind == "clock":
        return f'sequence_clock({line}, "{words[1]}", {0 if words[2] == "off" else period_ps(line, words[2])});'
    if kind == "cycles":
        return f'sequence_cycles({line}, "{words[1]}", {words[2]});'
    if kind == "poll":
        return f'sequence_poll({line}, "{words[1]}", 1\'b{words[2]}, "{words[3]}", {words[4]});'
    if kind == "run":
        return f"sequence_{words[1]}();"
    operation = words[1]
    if operation == "reset":
        return f"sequence_tap_reset({line});"
    if operation == "idle":
        return f"sequence_tap_idle({line}, {words[2]});"
    length = int(words[2])
    options = dict(zip(words[4::2], words[5::2]))
    value = int(words[3][2:].replace("_", ""), 16)
    expect = int(options.get("expect", "0x0")[2:].replace("_", ""), 16)
    mask = int(options["mask"][2:].replace("_", ""), 16) if "mask" in options else (1 << length) - 1
    check = "1'b1" if "expect" in options else "1'b0"
    if operation == "ir":
        return f"sequence_tap_ir({line}, {sv_value(length, value)}, {sv_value(length, expect)}, {check});"
    return (f"sequence_tap_dr({line}, {length}, {sv_value(length, value)}, {sv_value(length, expect)},\n"
            f"                    {sv_value(length, mask)}, {check});")


def write_bench(path, source, parts):
    played = [name for name, steps in parts.items() if all(words[0] in BENCH_STEPS for _, words in steps)]
    for name in played:
        for line, words in parts[name]:
            if words[0] == "run" and words[1] not in played:
                fail(line, f"part {name} runs part {words[1]}, which the testbench cannot play")
            if words[0] == "clock" and words[2] == "off":
                fail(line, f"part {name} stops a clock, which the testbench cannot play")
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/test_sequence.py from {source}\n")
        for name in played:
            handle.write(f"\ntask automatic sequence_{name}();\n")
            for line, words in parts[name]:
                handle.write(f"  {bench_call(line, words)}\n")
            handle.write("endtask\n")
    return played


def write_scan(path, source, parts):
    """Pins and clocks in force at the first shift of the scan part."""
    steps = parts.get("scan")
    if not steps:
        raise SequenceError("no part scan")
    pins = {}
    clocks = {}
    for line, words in steps:
        if words[0] == "pin":
            pins[words[1]] = int(words[2])
        elif words[0] == "clock":
            clocks[words[1]] = 0 if words[2] == "off" else period_ps(line, words[2])
        elif words[0] == "shift":
            break
    else:
        raise SequenceError("part scan has no shift")
    missing = [pin for pin in INPUT_PINS if pin not in pins]
    if missing:
        fail(line, f"shift with {', '.join(missing)} not set")
    if clocks.get("core_clk") != clocks.get("cfg_clk") or not clocks.get("core_clk"):
        fail(line, "shift needs core_clk and cfg_clk running as one clock")
    if clocks.get("tck"):
        fail(line, "shift with tck running")
    with open(path, "w") as handle:
        handle.write(f"// Written by scripts/test_sequence.py from {source}\n")
        handle.write(f"localparam real  SHIFT_PERIOD_NS = {clocks['core_clk'] / 1000.0};\n")
        for pin in INPUT_PINS:
            handle.write(f"localparam logic SHIFT_{pin.upper():<10} = 1'b{pins[pin]};\n")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, out_dir = sys.argv[1:]
    try:
        parts = read_parts(source)
        for name, steps in parts.items():
            check_part(name, steps, parts)
        os.makedirs(out_dir, exist_ok=True)
        played = write_bench(os.path.join(out_dir, "test_setup.svh"), source, parts)
        write_scan(os.path.join(out_dir, "scan_shift.svh"), source, parts)
    except (OSError, SequenceError) as error:
        sys.exit(f"FAIL {source}: {error}")
    print(f"{source}: parts {', '.join(parts)} checked, testbench plays {', '.join(played)}")


if __name__ == "__main__":
    main()
