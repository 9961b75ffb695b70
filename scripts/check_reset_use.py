#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_reset_use.py : reset_sync outputs never split a domain's registers
# ---------------------------------------------------------------------------
"""Fails when a reset_sync output is used where it can leave registers split.

Usage: check_reset_use.py [--top NAME FILE ...] [--reset-sync FILE] [--waivers FILE]
                          [--out DIR]
       check_reset_use.py --self-test

A reset_sync output rises asynchronously, falls just after an edge of its
own clock and is high for at least three of those edges. Its route is timed
for the fall, so the rise reaches every load within one period, and
registers that decide on the level can disagree at one edge only, the one
at which the rise arrives. At the next edge every one of them sees the
level high. The split is therefore overwritten, and cannot outlive the
reset, when every state element that the level reaches through logic is a
register on the same clock that takes a fixed value whenever the level is
high. The release then reaches all of them on one timed edge. Registers
that only read those registers see the same one-cycle change as after an
asynchronous reset and are not followed.

Accepted without logic in between (through OR, inversion and a DCCA with CE
tied high) are an asynchronous reset of matching polarity on the same
clock, rst_in of a further reset_sync, RST of an RGMII DDR register on the
same clock and D of the first register of a synchronizer. Any other input
is a level use. A register counts as reset by the output when, with the
output high and every other net unknown (three-valued evaluation), one of
its asynchronous reset, set or load inputs is asserted or its next clocked
value is a constant. This takes a synchronous reset whether Yosys folds it
into $sdff or leaves it as multiplexers or gates, joined by OR with other
resets or not, and refuses an $sdffce whose enable can block its reset. A
memory write port passes only when every word that it can write takes a
constant in the same way, which holds for a register array cleared in a
loop that Yosys keeps as a memory. Rejected are a register on another clock
or not reset by the output, any other memory write port, a top-level
output, an asynchronous or clock input through logic, a latch and a cell of
any other type. A peer reset (a reset_sync whose input is the domain reset
of another clock) obeys the same rule, and the report names it as such.

Without files the whole design (scripts/rtl_files.py, top vnet_top) is read
with reset_sync kept as a black box, flattened and optimized by Yosys without
technology mapping. The reset_sync body is elaborated alone and must release
its output on the rising edge of clk from a register that rst_in presets
asynchronously, with rst_in used for nothing else. A netlist that cannot be
built or read and a design without a reset_sync instance fail.
A rejected sink passes only when a line of the waiver list names it, and is
then reported as WAIVED with the reason given there. Each line holds a
register or memory path, a source file or file:line and the reason, split by
whitespace, and "*" in the path or source matches any text. A line that
matches no rejected sink fails, so the list holds only what the design still
needs. The whole design is read with tests/cases/reset_use/waivers.txt, and
files named on the command line with no waivers unless --waivers is given.
--self-test runs the designs under tests/cases/reset_use and fails unless
each gives its expected verdict.
"""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time
from collections import Counter, defaultdict

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "reset_use"
RESET_SYNC = ROOT / "rtl" / "common" / "reset_sync.sv"
SYNC_BIT = ROOT / "rtl" / "common" / "sync_bit.sv"
WAIVERS = CASES / "waivers.txt"

# Pass-through cells, with inversion. Joint resets are the OR of reset
# levels and an active-low reset is the inverted level, so only what these
# cells drive counts. DCCA carries the core reset on a primary clock network
# and passes only with CE tied high.
BITWISE_THROUGH = {"$or": False, "$pos": False, "$buf": False, "$not": True}
REDUCE_THROUGH = {"$logic_or": False, "$reduce_or": False, "$reduce_bool": False,
                  "$logic_not": True}

# Accepted asynchronous inputs, with the parameter that gives their polarity.
# Asserted with the source, they set or clear the register at once, and the
# release follows the synchronized edge. Opposite polarity fails, because the
# asynchronous rise of the source would then release the register.
ASYNC_PINS = {
    ("$adff", "ARST"): "ARST_POLARITY", ("$adffe", "ARST"): "ARST_POLARITY",
    ("$aldff", "L"): "ALOAD_POLARITY", ("$aldffe", "L"): "ALOAD_POLARITY",
    ("$dffsr", "SET"): "SET_POLARITY", ("$dffsr", "CLR"): "CLR_POLARITY",
    ("$dffsre", "SET"): "SET_POLARITY", ("$dffsre", "CLR"): "CLR_POLARITY",
}

# RST clears the RGMII DDR registers in IOLOGIC asynchronously, active high.
# rst_in of a further reset_sync is accepted once its body has passed.
IO_RESET_PINS = {("IDDRX1F", "RST"), ("ODDRX1F", "RST")}

# An asynchronous reset must be released on its register's own clock.
RESET_CLOCK_PINS = {"asynchronous reset": "CLK", "DDR register reset": "SCLK"}

# D of a synchronizer's first register (output marked async_reg and read only
# by D inputs on the same clock) is accepted: the level is captured at one
# point and used only after a second register, so every user sees it change
# on the same edge.
SYNCHRONIZER_FLOPS = {"$dff", "$adff"}

# cell classes
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
         "$sdffce", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2",
            "$meminit", "$meminit_v2"}
FLOP_ASYNC_INPUTS = {"ARST", "SET", "CLR", "L", "AD"}
SHARED_FLOP_INPUTS = {"EN", "SRST"}

# Combinational cells that a level is followed through. Any other cell ends
# the logic and fails unless it is a register that the level resets.
COMBINATIONAL = {
    "$not", "$pos", "$buf", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and",
    "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl",
    "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$mux", "$pmux", "$bmux", "$bwmux",
    "$demux",
}

# Output bit i depends on input bit i alone (A and B, and S where listed).
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}

# rejected sinks, by class
MEMORY = "memory write port"
NO_RESET = "register without this reset"
OTHER_CLOCK = "register on another clock"
OUTPUT = "top-level output"
SINK_CLASSES = (MEMORY, NO_RESET, OTHER_CLOCK, OUTPUT, "other")
LEVEL_ACCEPTED = "level use reaching only registers it resets"

# self-test: case file, top, expected verdict, text a finding must hold,
# waiver list
SELF_TEST = [
    ("good_async_only.sv", "reset_use_good", "pass", None, None),
    ("good_sync_reset.sv", "reset_use_good_sync_reset", "pass", None, None),
    ("bad_data.sv", "reset_use_bad_data", "fail", f"{NO_RESET} ($adff)", None),
    ("bad_enable.sv", "reset_use_bad_enable", "fail", f"{NO_RESET} ($adffe)", None),
    ("bad_sync_reset.sv", "reset_use_bad_sync_reset", "fail", f"{NO_RESET} ($sdffce)", None),
    ("bad_logic.sv", "reset_use_bad_logic", "fail", f"{NO_RESET} ($adff)", None),
    ("bad_memory.sv", "reset_use_bad_memory", "fail", f"{MEMORY} ($memwr_v2", None),
    ("bad_no_reset.sv", "reset_use_bad_no_reset", "fail", f"{NO_RESET} ($dffe)", None),
    ("bad_other_clock.sv", "reset_use_bad_other_clock", "fail", f"{OTHER_CLOCK} (", None),
    ("bad_inverted_reset.sv", "reset_use_bad_inverted_reset", "fail", "opposite polarity", None),
    ("bad_port.sv", "reset_use_bad_port", "fail", OUTPUT, None),
    ("bad_unknown_cell.sv", "reset_use_bad_unknown_cell", "fail", "unknown cell type", None),
    ("bad_body.sv", "reset_use_bad_body", "fail", "reset_sync body", None),
    ("bad_no_instance.sv", "reset_use_bad_no_instance", "fail", "no reset_sync instance", None),
    ("bad_syntax.sv", "reset_use_bad_syntax", "fail", "netlist not built", None),
    ("bad_data.sv", "reset_use_bad_data", "pass", "WAIVED", "waived_data.txt"),
    ("bad_data.sv", "reset_use_bad_data", "fail", "matches no rejected sink",
     "stale_waiver.txt"),
]


class CheckError(Exception):
    pass


# ===========================================================================
# Netlist
# ===========================================================================

def build(files, top, reset_sync, out):
    if shutil.which("yosys") is None or shutil.which("yosys-config") is None:
        raise CheckError("netlist not built: yosys not found")
    for path in [*files, reset_sync]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"netlist not built: missing source {path}")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    cells_bb = pathlib.Path(datdir.stdout.strip()) / "ecp5" / "cells_bb.v"
    if datdir.returncode != 0 or not cells_bb.is_file():
        raise CheckError(f"netlist not built: missing {cells_bb}")

    out.mkdir(parents=True, exist_ok=True)
    design_json = out / "design.json"
    body_json = out / "reset_sync.json"
    for path in (design_json, body_json):
        path.unlink(missing_ok=True)
    sources = " ".join(str(f) for f in files)

    # keep stops opt_clean from removing an instance whose output is unused,
    # so every instance of the source is counted.
    script = f"""
        read_slang {cells_bb} {sources} --top {top} --empty-blackboxes -DSYNTHESIS --blackboxed-module reset_sync
        hierarchy -top {top}
        setattr -set keep 1 t:reset_sync
        proc
        flatten
        opt
        write_json {design_json}
        design -reset
        read_slang {reset_sync} --top reset_sync
        proc
        opt
        write_json {body_json}
    """
    proc = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script],
                          cwd=ROOT, capture_output=True, text=True)
    if proc.returncode != 0:
        lines = [line for line in (proc.stdout + proc.stderr).splitlines() if line.strip()]
        raise CheckError(f"netlist not built: yosys exit {proc.returncode} "
                         f"({lines[-1] if lines else 'no message'})")
    return read_module(design_json, top), read_module(body_json, "reset_sync")


def read_module(path, name):
    try:
        data = json.loads(pathlib.Path(path).read_text())
        return Module(data["modules"][name], data["modules"])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise CheckError(f"netlist not read: {path} ({type(error).__name__}: {error})")


def as_int(value):
    if isinstance(value, int):
        return value
    return int(value, 2) if value and set(value) <= {"0", "1"} else 0


def marked(value):
    if isinstance(value, str) and value.lower() in ("true", "yes"):
        return True
    return as_int(value) != 0


class Module:
    def __init__(self, module, library):
        self.cells = module["cells"]
        self.memories = module.get("memories", {})
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        self.sinks = defaultdict(list)
        self.drivers = {}
        self.names = defaultdict(list)
        self.async_reg = set()

        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] in ("output", "inout"):
                    self.sinks[bit].append((None, name, index))
                if port["direction"] in ("input", "inout"):
                    self.drivers[bit] = (None, name, index)

        for name, cell in self.cells.items():
            directions = cell.get("port_directions") or {}
            if not directions and cell["type"] in library:
                directions = {p: v["direction"]
                              for p, v in library[cell["type"]]["ports"].items()}
            cell["port_directions"] = directions
            for port, bits in cell["connections"].items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError(f"netlist not read: cell {name} of type {cell['type']}, "
                                     f"direction of port {port} unknown")
                for index, bit in enumerate(bits):
                    if direction in ("input", "inout"):
                        self.sinks[bit].append((name, port, index))
                    if direction in ("output", "inout"):
                        self.drivers[bit] = (name, port, index)

        self.write_ports = defaultdict(list)
        for name, cell in self.cells.items():
            if cell["type"] == "$memwr_v2":
                memory = cell["parameters"].get("MEMID", "").lstrip("\\")
                self.write_ports[memory].append(name)
        for ports in self.write_ports.values():
            ports.sort(key=lambda name: self.param(name, "PORTID"))

        for name, net in module["netnames"].items():
            synchronizer = marked(net.get("attributes", {}).get("async_reg", 0))
            for bit in net["bits"]:
                if not isinstance(bit, int):
                    continue
                if not net.get("hide_name") and not name.startswith("$"):
                    self.names[bit].append(name)
                if synchronizer:
                    self.async_reg.add(bit)

    def kind(self, cell):
        return self.cells[cell]["type"]

    def param(self, cell, key):
        return as_int(self.cells[cell]["parameters"].get(key, "0"))

    def bit(self, cell, port, index=0):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[index] if index < len(bits) else None

    def outputs(self, cell):
        directions = self.cells[cell]["port_directions"]
        return [bit for port, bits in self.cells[cell]["connections"].items()
                if directions.get(port) == "output" for bit in bits]

    def net_name(self, bit):
        names = self.names.get(bit)
        return min(names, key=len) if names else None

    def register_name(self, bit):
        """Shortest hierarchical name, so a register is not named by a top-level port."""
        names = [n for n in self.names.get(bit, []) if "." in n]
        return min(names, key=len) if names else self.net_name(bit)

    def line(self, cell):
        attributes = self.cells[cell].get("attributes", {})
        if "src" not in attributes:
            memory = self.cells[cell].get("parameters", {}).get("MEMID", "")
            attributes = self.memories.get(memory.lstrip("\\"), {}).get("attributes", {})
        source = attributes.get("src", "").split("|")[0]
        match = re.match(r"(.+):(\d+)(\.\d+)?(-\d+\.\d+)?$", source)
        return f"{match.group(1)}:{match.group(2)}" if match else source


# ===========================================================================
# Tracing
# ===========================================================================

def through(module, cell, port, index):
    """Output bits that a pass-through cell drives from one input bit."""
    kind = module.kind(cell)
    if kind in BITWISE_THROUGH and port in ("A", "B"):
        width = module.param(cell, f"{port}_WIDTH")
        y_width = module.param(cell, "Y_WIDTH")
        outputs = [index] if index < y_width else []
        if module.param(cell, f"{port}_SIGNED") and index == width - 1:
            outputs += range(width, y_width)
        return [(module.bit(cell, "Y", i), BITWISE_THROUGH[kind]) for i in outputs]
    if kind in REDUCE_THROUGH and port in ("A", "B"):
        return [(module.bit(cell, "Y", 0), REDUCE_THROUGH[kind])]
    if kind == "DCCA" and port == "CLKI" and module.bit(cell, "CE") == "1":
        return [(module.bit(cell, "CLKO", 0), False)]
    return None


def synchronizer_input(module, cell, port, index):
    if module.kind(cell) not in SYNCHRONIZER_FLOPS or port != "D":
        return False
    first = module.bit(cell, "Q", index)
    users = module.sinks.get(first, [])
    if first not in module.async_reg or not users:
        return False
    clock = module.bit(cell, "CLK")
    return all(user is not None and module.kind(user) in FLOPS and user_port == "D"
               and module.bit(user, "CLK") == clock for user, user_port, _ in users)


def judge(module, cell, port, index, inverted, body_ok):
    """None for an accepted input, else (final, role). A final role fails at once,
    any other input is a level use, judged by the state elements it reaches."""
    if cell is None:
        return False, OUTPUT
    kind = module.kind(cell)
    asserted_high = not inverted

    if (kind, port) in ASYNC_PINS:
        if bool(module.param(cell, ASYNC_PINS[(kind, port)])) == asserted_high:
            return None
        return True, f"asynchronous {port} of {kind} of opposite polarity"
    if kind == "reset_sync" and port == "rst_in":
        if not body_ok:
            return True, "rst_in of reset_sync, body not verified"
        return None if asserted_high else (True, "rst_in of reset_sync of opposite polarity")
    if (kind, port) in IO_RESET_PINS:
        return None if asserted_high else (True, f"{port} of {kind} of opposite polarity")
    if synchronizer_input(module, cell, port, index):
        return None
    return False, f"{port} input of {kind}"


def trace(module, start, body_ok):
    """Every input that one net reaches through pass-through cells:
    (cell, port, index, path, verdict of judge)."""
    found = []
    seen = set()
    todo = [(start, False, ())]
    while todo:
        bit, inverted, path = todo.pop()
        if not isinstance(bit, int) or (bit, inverted) in seen:
            continue
        seen.add((bit, inverted))
        for cell, port, index in module.sinks.get(bit, []):
            onward = through(module, cell, port, index) if cell else None
            if onward is not None:
                todo += [(b, inverted ^ flip, path + (cell,)) for b, flip in onward]
            else:
                verdict = judge(module, cell, port, index, inverted, body_ok)
                found.append((cell, port, index, path, verdict))
    return found


def port_width(module, cell, port):
    width = module.param(cell, f"{port}_WIDTH")
    if not width:
        width = len(module.cells[cell]["connections"].get(port, []))
    return width, bool(module.param(cell, f"{port}_SIGNED"))


def onward(module, cell, port, index):
    """Output bits of a combinational cell that one input bit can change, None
    for a state element or any other cell that ends the logic."""
    kind = module.kind(cell)
    connections = module.cells[cell]["connections"]
    if kind == "DCCA":
        return list(connections["CLKO"]) if port == "CLKI" and module.bit(cell, "CE") == "1" \
            else None
    if kind in ("$memrd", "$memrd_v2") and not module.param(cell, "CLK_ENABLE"):
        return list(connections["DATA"])
    if kind not in COMBINATIONAL:
        return None
    y = connections.get("Y", [])
    if kind in BITWISE and (port != "S" or kind == "$bwmux"):
        width, signed = port_width(module, cell, port)
        reached = [index] if index < len(y) else []
        if signed and index == width - 1:
            reached += range(width, len(y))
        return [y[i] for i in reached]
    if kind in ("$mux", "$pmux") and port in ("A", "B") and y:
        return [y[index % len(y)]]
    return module.outputs(cell)


def reach(module, starts):
    """Sinks (cell, port, index) that input bits reach through combinational logic;
    cell None is a top-level output."""
    sinks = set()
    seen = set()
    todo = list(starts)
    while todo:
        cell, port, index = todo.pop()
        outputs = onward(module, cell, port, index) if cell is not None else None
        if outputs is None:
            sinks.add((cell, port, index))
            continue
        for bit in outputs:
            if isinstance(bit, int) and bit not in seen:
                seen.add(bit)
                todo += module.sinks.get(bit, [])
    return sinks


def clock_root(module, bit):
    """Clock net behind buffers, inverters and DCCA. Either edge of it counts as
    the same clock, because a path between the edges is timed as a half cycle."""
    seen = set()
    while isinstance(bit, int) and bit not in seen:
        seen.add(bit)
        driver = module.drivers.get(bit)
        if driver is None or driver[0] is None:
            break
        cell, port, index = driver
        kind = module.kind(cell)
        if kind in ("$buf", "$pos", "$not") and port == "Y":
            bit = module.bit(cell, "A", index)
        elif kind == "DCCA" and module.bit(cell, "CE") == "1":
            bit = module.bit(cell, "CLKI")
        else:
            break
    return bit


def clock_name(module, bit):
    return module.net_name(bit) or str(bit)


def feeding_resets(module, instance):
    """reset_sync instances whose outputs reach rst_in through pass-through cells."""
    sources = set()
    seen = set()
    todo = [module.bit(instance, "rst_in")]
    while todo:
        bit = todo.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        driver = module.drivers.get(bit)
        if driver is None or driver[0] is None:
            continue
        cell, port, index = driver
        kind = module.kind(cell)
        connections = module.cells[cell]["connections"]
        if kind == "reset_sync":
            sources.add(cell)
        elif kind in BITWISE_THROUGH:
            todo += [connections[p][index] for p in ("A", "B")
                     if index < len(connections.get(p, []))]
        elif kind in REDUCE_THROUGH:
            todo += connections.get("A", []) + connections.get("B", [])
        elif kind == "DCCA" and module.bit(cell, "CE") == "1":
            todo.append(module.bit(cell, "CLKI"))
    return sources


# ===========================================================================
# Three-valued evaluation
# ===========================================================================

def extend(values, width, signed):
    values = list(values[:width])
    fill = values[-1] if signed and values else 0
    return values + [fill] * (width - len(values))


def invert(value):
    return None if value is None else 1 - value


def all_of(values):
    if 0 in values:
        return 0
    return None if None in values else 1


def any_of(values):
    if 1 in values:
        return 1
    return None if None in values else 0


def choose(select, low, high):
    if select == 1:
        return high
    if select == 0:
        return low
    return low if low == high else None


def parallel_choice(default, cases, selects):
    width = len(default)
    words = [cases[i * width:(i + 1) * width] for i in range(len(selects))]
    ones = [i for i, s in enumerate(selects) if s == 1]
    open_selects = [i for i, s in enumerate(selects) if s is None]
    if len(ones) > 1 or (ones and open_selects) or len(open_selects) > 1:
        return [None] * width
    if ones:
        return words[ones[0]]
    if open_selects:
        return [choose(None, a, b) for a, b in zip(default, words[open_selects[0]])]
    return list(default)


def indexed(selects):
    """Indices that a select with unknown bits can take."""
    return [i for i in range(2 ** len(selects))
            if all(s is None or s == (i >> k) & 1 for k, s in enumerate(selects))]


def evaluate(module, cell, level):
    """Levels of the output ports of one cell; an absent port is unknown."""
    kind = module.kind(cell)
    connections = module.cells[cell]["connections"]

    def get(port):
        return [level(bit) for bit in connections.get(port, [])]

    if kind == "DCCA":
        return {"CLKO": get("CLKI") if level(module.bit(cell, "CE")) == 1 else [None]}
    y = connections.get("Y")
    if y is None:
        return {}
    width = len(y)

    def operand(port, size):
        return extend(get(port), size, port_width(module, cell, port)[1])

    def flag(value):
        return {"Y": [value] + [0] * (width - 1)}

    if kind == "$not":
        return {"Y": [invert(v) for v in operand("A", width)]}
    if kind in ("$pos", "$buf"):
        return {"Y": operand("A", width)}
    if kind in ("$and", "$or", "$xor", "$xnor"):
        pairs = list(zip(operand("A", width), operand("B", width)))
        if kind == "$and":
            return {"Y": [all_of(p) for p in pairs]}
        if kind == "$or":
            return {"Y": [any_of(p) for p in pairs]}
        out = [None if None in p else p[0] ^ p[1] for p in pairs]
        return {"Y": out if kind == "$xor" else [invert(v) for v in out]}
    if kind == "$bwmux":
        return {"Y": [choose(s, a, b) for a, b, s in zip(get("A"), get("B"), get("S"))]}
    if kind == "$mux":
        select = level(module.bit(cell, "S"))
        return {"Y": [choose(select, a, b) for a, b in zip(get("A"), get("B"))]}
    if kind == "$pmux":
        return {"Y": parallel_choice(get("A"), get("B"), get("S"))}
    if kind in ("$bmux", "$demux") and len(connections["S"]) > 12:
        return {}
    if kind == "$bmux":
        data, candidates = get("A"), indexed(get("S"))
        words = [data[i * width:(i + 1) * width] for i in candidates]
        return {"Y": [v[0] if len(set(v)) == 1 else None for v in zip(*words)]}
    if kind == "$demux":
        data, candidates = get("A"), indexed(get("S"))
        size = len(data)
        out = []
        for i in range(width // size if size else 0):
            if i not in candidates:
                out += [0] * size
            else:
                out += data if len(candidates) == 1 else [choose(None, 0, v) for v in data]
        return {"Y": out}
    if kind == "$reduce_and":
        return flag(all_of(get("A")))
    if kind in ("$reduce_or", "$reduce_bool"):
        return flag(any_of(get("A")))
    if kind == "$logic_not":
        return flag(invert(any_of(get("A"))))
    if kind in ("$reduce_xor", "$reduce_xnor"):
        bits = get("A")
        parity = None if None in bits else sum(bits) % 2
        return flag(parity if kind == "$reduce_xor" else invert(parity))
    if kind == "$logic_and":
        return flag(all_of([any_of(get("A")), any_of(get("B"))]))
    if kind == "$logic_or":
        return flag(any_of([any_of(get("A")), any_of(get("B"))]))
    if kind in ("$eq", "$ne", "$eqx", "$nex"):
        size = max(port_width(module, cell, "A")[0], port_width(module, cell, "B")[0])
        signed = port_width(module, cell, "A")[1] and port_width(module, cell, "B")[1]
        pairs = zip(extend(get("A"), size, signed), extend(get("B"), size, signed))
        equal = invert(any_of([None if None in p else int(p[0] != p[1]) for p in pairs]))
        return flag(equal if kind in ("$eq", "$eqx") else invert(equal))
    return {}


def logic_order(module, source):
    """Combinational cells that the source reaches, each after its drivers;
    cells on a loop are left out and their outputs stay unknown."""
    cells = set()
    seen = {source}
    todo = [source]
    while todo:
        for cell, port, index in module.sinks.get(todo.pop(), []):
            outputs = onward(module, cell, port, index) if cell is not None else None
            if outputs is None:
                continue
            cells.add(cell)
            for bit in outputs:
                if isinstance(bit, int) and bit not in seen:
                    seen.add(bit)
                    todo.append(bit)

    waiting = {}
    followers = defaultdict(set)
    for cell in cells:
        directions = module.cells[cell]["port_directions"]
        drivers = {module.drivers.get(bit, (None,))[0]
                   for port, bits in module.cells[cell]["connections"].items()
                   if directions.get(port) == "input" for bit in bits if isinstance(bit, int)}
        drivers = {d for d in drivers if d in cells and d != cell}
        waiting[cell] = len(drivers)
        for driver in drivers:
            followers[driver].add(cell)
    ready = sorted(cell for cell, count in waiting.items() if count == 0)
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for follower in followers[cell]:
            waiting[follower] -= 1
            if waiting[follower] == 0:
                ready.append(follower)
    return order


class Levels:
    """Levels with the source at one value and every other net unknown."""

    def __init__(self, module, order, source, value):
        self.values = {source: value}
        for cell in order:
            computed = evaluate(module, cell, self)
            directions = module.cells[cell]["port_directions"]
            for port, bits in module.cells[cell]["connections"].items():
                if directions.get(port) != "output":
                    continue
                levels = computed.get(port, [])
                for i, bit in enumerate(bits):
                    if isinstance(bit, int) and bit != source:
                        self.values[bit] = levels[i] if i < len(levels) else None

    def __call__(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        return self.values.get(bit) if isinstance(bit, int) else None


# ===========================================================================
# Registers
# ===========================================================================

def asserted(module, cell, port, key, level, index=0):
    value = level(module.bit(cell, port, index))
    return None if value is None else int(value == module.param(cell, key))


def parameter_bit(module, cell, key, index):
    text = module.cells[cell]["parameters"].get(key, "")
    bit = text[::-1][index:index + 1] if isinstance(text, str) else ""
    return int(bit) if bit in ("0", "1") else None


def asynchronously_reset(module, cell, index, level):
    kind = module.kind(cell)
    if kind in ("$adff", "$adffe"):
        return asserted(module, cell, "ARST", "ARST_POLARITY", level) == 1
    if kind in ("$dffsr", "$dffsre"):
        return (asserted(module, cell, "SET", "SET_POLARITY", level, index) == 1
                or asserted(module, cell, "CLR", "CLR_POLARITY", level, index) == 1)
    if kind in ("$aldff", "$aldffe"):
        return (asserted(module, cell, "L", "ALOAD_POLARITY", level) == 1
                and level(module.bit(cell, "AD", index)) is not None)
    return False


def clocked_next(module, cell, index, level):
    """Level that one register bit takes at the next edge; None if unknown or held."""
    kind = module.kind(cell)
    value = level(module.bit(cell, "D", index))
    if kind == "$sdffce":
        value = choose(asserted(module, cell, "SRST", "SRST_POLARITY", level), value,
                       parameter_bit(module, cell, "SRST_VALUE", index))
    if "EN" in module.cells[cell]["connections"]:
        value = choose(asserted(module, cell, "EN", "EN_POLARITY", level), None, value)
    if kind in ("$sdff", "$sdffe"):
        value = choose(asserted(module, cell, "SRST", "SRST_POLARITY", level), value,
                       parameter_bit(module, cell, "SRST_VALUE", index))
    return value


class SinkJudge:
    """Rejections of the sinks that one reset_sync output reaches, cached."""

    def __init__(self, module, source, clock):
        self.module = module
        self.clock = clock
        self.high = Levels(module, logic_order(module, source), source, 1)
        self.cache = {}
        self.memory_ports = {}
        self.word_cache = {}

    def reset_by_source(self, cell, index):
        return (asynchronously_reset(self.module, cell, index, self.high)
                or clocked_next(self.module, cell, index, self.high) is not None)

    def words_reset(self, cell, port, index):
        """A register array that Yosys keeps as a memory counts as reset when every
        word that this port can write takes a fixed value while the level is high."""
        module = self.module
        memory = module.cells[cell]["parameters"].get("MEMID", "").lstrip("\\")
        layout = module.memories.get(memory, {})
        width, size = layout.get("width", 0), layout.get("size", 0)
        writers = self.writers(memory, width)
        if not size or writers is None or port not in ("EN", "DATA", "ADDR"):
            return False

        fixed = {k: int(b) for k, b in enumerate(module.cells[cell]["connections"]["ADDR"])
                 if b in ("0", "1")}
        offset = layout.get("start_offset", 0)
        words = [w for w in range(offset, offset + size)
                 if all((w >> k) & 1 == v for k, v in fixed.items())]
        bits = range(width) if port == "ADDR" else [index % width]
        return all(self.word_next(memory, writers, word, bit) is not None
                   for word in words for bit in bits)

    def writers(self, memory, width):
        """Write ports of a memory in PORTID order with their address levels, or
        None when one is wider, unclocked or on another clock."""
        if memory not in self.memory_ports:
            module = self.module
            ports = module.write_ports.get(memory, [])
            usable = width and all(
                module.param(p, "WIDTH") == width and module.param(p, "CLK_ENABLE")
                and clock_root(module, module.bit(p, "CLK")) == self.clock for p in ports)
            self.memory_ports[memory] = [
                (p, [self.high(b) for b in module.cells[p]["connections"]["ADDR"]])
                for p in ports] if usable else None
        return self.memory_ports[memory]

    def word_next(self, memory, writers, word, bit):
        """Level of one memory bit after the next edge with the level high. A later
        port must take priority over every earlier port that can write the word."""
        key = (memory, word, bit)
        if key in self.word_cache:
            return self.word_cache[key]
        module = self.module
        value = None
        earlier = []
        for port, address in writers:
            enable = self.high(module.bit(port, "EN", bit))
            if enable == 0 or any(v is not None and v != (word >> k) & 1
                                  for k, v in enumerate(address)):
                continue
            if None in address:
                enable = None
            if any(parameter_bit(module, port, "PRIORITY_MASK", w) != 1 for w in earlier):
                value = None
                break
            value = choose(enable, value, self.high(module.bit(port, "DATA", bit)))
            earlier.append(module.param(port, "PORTID"))
        self.word_cache[key] = value
        return value

    def __call__(self, sink):
        if sink not in self.cache:
            self.cache[sink] = self.rejections(sink)
        return self.cache[sink]

    def rejections(self, sink):
        """(key, class, description, kind, source line, name) per rejected element;
        the key of a register or memory is its name, so split cells count once."""
        module = self.module
        cell, port, index = sink
        if cell is None:
            return [((None, port), OUTPUT, f"{OUTPUT} ({port})", "port", f"{port}[{index}]", port)]
        kind = module.kind(cell)
        line = module.line(cell) or "no source line"

        def other(description):
            return [((cell, port), "other", description, kind, line, cell)]

        if kind in MEMORIES and kind not in ("$memrd", "$memrd_v2"):
            name = module.cells[cell]["parameters"].get("MEMID", cell).lstrip("\\")
            if kind == "$memwr_v2" and self.words_reset(cell, port, index):
                return []
            return [(name, MEMORY, f"{MEMORY} ({kind} {port})", kind, line, name)]
        if kind in MEMORIES:
            return other(f"{port} of synchronous memory read port {kind}")
        if kind in LATCHES:
            return other(f"{port} input of latch {kind}")
        if kind == "reset_sync":
            return other(f"{port} of reset_sync through logic")
        if kind not in FLOPS:
            return other(f"unknown cell type {kind} input {port}")
        if port == "CLK":
            return other(f"clock input of {kind} through logic")
        if port in FLOP_ASYNC_INPUTS:
            return other(f"asynchronous {port} of {kind} through logic")

        width = module.param(cell, "WIDTH")
        bits = range(width) if port in SHARED_FLOP_INPUTS else [index]
        name = module.register_name(module.bit(cell, "Q", bits[0])) or cell
        clock = clock_root(module, module.bit(cell, "CLK"))
        if clock != self.clock:
            return [(name, OTHER_CLOCK, f"{OTHER_CLOCK} ({kind} on {clock_name(module, clock)})",
                     kind, line, name)]
        failing = [i for i in bits if not self.reset_by_source(cell, i)]
        if not failing:
            return []
        name = module.register_name(module.bit(cell, "Q", failing[0])) or cell
        return [(name, NO_RESET, f"{NO_RESET} ({kind})", kind, line, name)]


# ===========================================================================
# Checks
# ===========================================================================

def body_errors(body):
    """rst_in presets the register that drives rst_out, and does nothing else."""
    ports = {}
    for name in ("clk", "rst_in", "rst_out"):
        bits = body.ports.get(name, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return [f"port {name} is not one bit"]
        ports[name] = bits[0]

    errors = []
    for cell, port, index, path, verdict in trace(body, ports["rst_in"], False):
        if verdict or path:
            errors.append(f"rst_in reaches {verdict[1] if verdict else 'logic'}")
    driver = body.drivers.get(ports["rst_out"])
    if driver is None or driver[0] is None or driver[1] != "Q" \
            or (body.kind(driver[0]), "ARST") not in ASYNC_PINS:
        errors.append("rst_out is not driven by an asynchronously reset register")
        return errors
    cell, _, index = driver
    value = body.cells[cell]["parameters"].get("ARST_VALUE", "")
    if body.bit(cell, "ARST") != ports["rst_in"] or not body.param(cell, "ARST_POLARITY") \
            or value[::-1][index:index + 1] != "1":
        errors.append("rst_out is not set by rst_in")
    if body.bit(cell, "CLK") != ports["clk"] or not body.param(cell, "CLK_POLARITY"):
        errors.append("rst_out is not released on the rising edge of clk")
    return errors


def plural(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def accepted_as(module, cell, port):
    kind = module.kind(cell)
    if (kind, port) in ASYNC_PINS:
        return "asynchronous reset"
    if kind == "reset_sync":
        return "reset_sync input"
    if (kind, port) in IO_RESET_PINS:
        return "DDR register reset"
    return "synchronizer input"


def check(design, body):
    """Problems, one report per instance, and a tally of the accepted inputs.
    A report is (instance, peers, level uses, rejected level uses, rejections by key)."""
    problems = [f"reset_sync body: {e}" for e in body_errors(body)]
    body_ok = not problems
    accepted = Counter()
    instances = sorted(n for n, c in design.cells.items() if c["type"] == "reset_sync")
    if not instances:
        return problems + ["no reset_sync instance in the netlist"], [], accepted

    clocks = {i: clock_root(design, design.bit(i, "clk")) for i in instances}
    reports = []
    for instance in instances:
        bits = design.cells[instance]["connections"].get("rst_out", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            problems.append(f"{instance}: rst_out is not one connected bit")
            continue
        peers = sorted(s for s in feeding_resets(design, instance)
                       if clocks.get(s) != clocks[instance])

        rejected = {}
        uses = []
        for cell, port, index, path, verdict in trace(design, bits[0], body_ok):
            kind = design.kind(cell) if cell else None
            sink_class = "other"
            if verdict is None:
                role = accepted_as(design, cell, port)
                pin = RESET_CLOCK_PINS.get(role)
                clock = clock_root(design, design.bit(cell, pin)) if pin else clocks[instance]
                if clock == clocks[instance]:
                    accepted[role] += 1
                    continue
                sink_class = OTHER_CLOCK
                verdict = True, f"{OTHER_CLOCK} ({port} of {kind} on {clock_name(design, clock)})"
            if verdict[0]:
                name = design.register_name(design.bit(cell, "Q")) if kind in FLOPS else cell
                rejected[name or cell] = (sink_class, verdict[1], kind,
                                          design.line(cell) or "no source line", name or cell)
            else:
                uses.append((cell, port, index))

        failed_uses = 0
        if uses:
            judge_sink = SinkJudge(design, bits[0], clocks[instance])
            for use in uses:
                found = [r for sink in sorted(reach(design, [use]), key=str) for r in judge_sink(sink)]
                rejected.update((key, rest) for key, *rest in found)
                failed_uses += bool(found)
            if len(uses) > failed_uses:
                accepted[LEVEL_ACCEPTED] += len(uses) - failed_uses
        if rejected:
            reports.append((instance, peers, len(uses), failed_uses, rejected))
    return problems, reports, accepted


# ===========================================================================
# Waivers
# ===========================================================================

def pattern(text):
    return re.compile("".join(".*" if c == "*" else re.escape(c) for c in text) + "$")


def read_waivers(path):
    """Waiver lines as (place, path pattern, source pattern, reason)."""
    if path is None:
        return []
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"waiver list not read: {path} ({error.strerror})")
    waivers = []
    for number, line in enumerate(lines, 1):
        fields = line.split(None, 2)
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3:
            raise CheckError(f"waiver list {path}:{number}: path, source and reason needed")
        waivers.append((f"{pathlib.Path(path).name}:{number}", pattern(fields[0]),
                        pattern(fields[1]), fields[2].strip()))
    return waivers


def waiver_for(waivers, name, line):
    """First waiver that names one rejected sink, None if there is none."""
    source = line.split(":")[0]
    for waiver in waivers:
        _, path, place, _ = waiver
        if path.match(name) and (place.match(line) or place.match(source)):
            return waiver
    return None


def apply_waivers(reports, waivers):
    """Reports with the waived sinks taken out, the waived sinks by instance,
    and the waivers that match nothing."""
    kept, waived, used = [], defaultdict(dict), set()
    for instance, peers, uses, failed_uses, rejected in reports:
        left = {}
        for key, value in rejected.items():
            waiver = waiver_for(waivers, value[4], value[3])
            if waiver is None:
                left[key] = value
            else:
                waived[instance][key] = (*value, waiver[3])
                used.add(waiver[0])
        if left:
            kept.append((instance, peers, uses, failed_uses, left))
    stale = [w[0] for w in waivers if w[0] not in used]
    return kept, waived, stale


def print_waived(waived):
    for instance, sinks in sorted(waived.items()):
        groups = defaultdict(list)
        for _, description, _, line, name, reason in sinks.values():
            groups[(line, description, reason)].append(name)
        for (line, description, reason), names in sorted(groups.items()):
            names = sorted(set(names))
            listed = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
            print(f"check_reset_use: WAIVED {instance}: {description} x{len(names)} {line}  "
                  f"{listed}: {reason}")


def print_reports(design, reports):
    for instance, peers, uses, failed_uses, rejected in reports:
        clock = clock_name(design, clock_root(design, design.bit(instance, "clk")))
        bit = design.bit(instance, "rst_out")
        aliases = sorted(set(design.names.get(bit, [])), key=len)
        shown = ", ".join(aliases[:3]) + (f" and {len(aliases) - 3} more" if len(aliases) > 3 else "")
        origin = f"peer reset from {', '.join(peers)}" if peers else "own reset"
        print(f"check_reset_use: {instance} (on {clock}, {origin}, net {shown}): "
              f"{failed_uses} of {plural(uses, 'level use')} rejected, "
              f"{plural(len(rejected), 'sink')} rejected")

        groups = defaultdict(list)
        for sink_class, description, kind, line, name in rejected.values():
            groups[(SINK_CLASSES.index(sink_class), description, line)].append(name)
        for (_, description, line), names in sorted(groups.items()):
            names = sorted(set(names))
            listed = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
            print(f"check_reset_use:     {description:42s} x{len(names):<4d} {line}  {listed}")

    for title, chosen in (("peer resets", True), ("own resets", False)):
        tally = Counter(r[0] for instance, peers, *_, rejected in reports
                        if bool(peers) == chosen for r in rejected.values())
        listed = ", ".join(f"{c} {tally[c]}" for c in SINK_CLASSES if tally[c])
        print(f"check_reset_use: rejected sinks of {title}: {sum(tally.values())}"
              + (f" ({listed})" if listed else ""))


def run(files, top, reset_sync, out, quiet=False, waiver_file=None):
    """Messages of one design (none when it passes) and notes of the waived
    sinks, printed unless quiet."""
    start = time.monotonic()
    waived, stale = {}, []
    try:
        waivers = read_waivers(waiver_file)
        design, body = build(files, top, reset_sync, out)
        problems, reports, accepted = check(design, body)
        reports, waived, stale = apply_waivers(reports, waivers)
    except CheckError as error:
        design, problems, reports, accepted = None, [str(error)], [], Counter()
    problems += [f"waiver at {place} matches no rejected sink" for place in stale]
    instances = sum(c["type"] == "reset_sync" for c in design.cells.values()) if design else 0
    sinks = sum(len(r[4]) for r in reports)
    waived_sinks = sum(len(w) for w in waived.values())
    if not quiet:
        for problem in problems:
            print(f"check_reset_use: {problem}")
        print_waived(waived)
        print_reports(design, reports)
        tally = ", ".join(f"{count} {kind}" for kind, count in sorted(accepted.items()))
        print(f"check_reset_use: accepted inputs: {tally or 'none'}")
        verdict = "FAIL" if problems or reports else "PASS"
        failed = sum(r[3] for r in reports)
        uses = failed + accepted[LEVEL_ACCEPTED]
        print(f"check_reset_use: {verdict}, {top}: {plural(instances, 'reset_sync instance')}, "
              f"{plural(uses, 'level use')} with {failed:,} rejected, "
              f"{plural(sinks, 'rejected sink')} from {plural(len(reports), 'instance')}, "
              f"{waived_sinks} waived, {time.monotonic() - start:.1f} s")
    messages = problems + [f"{instance}: {r[1]} at {r[3]}"
                           for instance, *_, rejected in reports for r in rejected.values()]
    notes = [f"{instance}: WAIVED {r[1]} at {r[3]}: {r[5]}"
             for instance, sinks in waived.items() for r in sinks.values()]
    return messages, notes, instances, sum(accepted.values())


def case_sources(name):
    """Sources of a self-test case, and the reset_sync body it uses."""
    case = CASES / name
    if name == "bad_body.sv":
        return [SYNC_BIT, case], case
    return [RESET_SYNC, SYNC_BIT, case], RESET_SYNC


def self_test(out):
    wrong = 0
    for name, top, expected, text, waivers in SELF_TEST:
        files, reset_sync = case_sources(name)
        waiver_file = CASES / waivers if waivers else None
        messages, notes, instances, accepted = run(files, top, reset_sync,
                                                   out / (waivers or top), quiet=True,
                                                   waiver_file=waiver_file)
        verdict = "fail" if messages else "pass"
        shown = next((m for m in messages + notes if text and text in m), None)
        good = verdict == expected and (text is None or shown is not None)
        detail = shown or (messages[0] if messages
                           else f"{instances} instances, {accepted} inputs accepted")
        label = f"{name} + {waivers}" if waivers else name
        print(f"check_reset_use: {label:24s} expected {expected}, got {verdict} "
              f"({detail}) {'ok' if good else 'WRONG'}")
        wrong += not good
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*")
    parser.add_argument("--top", default="vnet_top")
    parser.add_argument("--reset-sync", default=str(RESET_SYNC))
    parser.add_argument("--waivers", default=None)
    parser.add_argument("--out", default=str(ROOT / "build" / "reset_use"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    if args.self_test:
        wrong = self_test(out / "self_test")
        if wrong:
            print(f"check_reset_use: self-test FAIL, {wrong} of {len(SELF_TEST)} cases wrong")
            return 1
        print(f"check_reset_use: self-test PASS, {len(SELF_TEST)} cases")
        return 0

    files = args.files
    waiver_file = args.waivers
    if not files:
        waiver_file = waiver_file or str(WAIVERS)
        listed = subprocess.run([sys.executable, str(ROOT / "scripts" / "rtl_files.py")],
                                capture_output=True, text=True)
        files = listed.stdout.split()
        if listed.returncode != 0 or not files:
            print("check_reset_use: FAIL, no source list from rtl_files.py")
            return 1
    messages, *_ = run(files, args.top, args.reset_sync, out / args.top,
                       waiver_file=waiver_file)
    return 1 if messages else 0


if __name__ == "__main__":
    sys.exit(main())
