#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_reset_use.py : reset_sync outputs drive asynchronous resets only
# ---------------------------------------------------------------------------
"""Fails when a reset_sync output reaches anything but an asynchronous reset.

Usage: check_reset_use.py [--top NAME FILE ...] [--reset-sync FILE] [--out DIR]
       check_reset_use.py --self-test

Without files the whole design (scripts/rtl_files.py, top vnet_top) is read
with reset_sync kept as a black box, flattened and optimized by Yosys without
technology mapping, and every reset_sync output is traced bit by bit to the
cell inputs it reaches. The reset_sync body is elaborated alone and must
release its output from a register that rst_in presets asynchronously, with
rst_in used for nothing else. A netlist that cannot be built or read, a
design without a reset_sync instance and an input of unknown type fail.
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
PIN_ROLES = {"D": "data input", "EN": "enable input", "SRST": "synchronous reset input",
             "CLK": "clock input", "AD": "asynchronous load data input",
             "S": "select input"}

# self-test: case file, top, expected verdict, text a finding must hold
SELF_TEST = [
    ("good_async_only.sv", "reset_use_good", "pass", None),
    ("bad_data.sv", "reset_use_bad_data", "fail", "data input of $adff"),
    ("bad_enable.sv", "reset_use_bad_enable", "fail", "enable input of $adffe"),
    ("bad_sync_reset.sv", "reset_use_bad_sync_reset", "fail", "synchronous reset input"),
    ("bad_logic.sv", "reset_use_bad_logic", "fail", "combinational $logic_and"),
    ("bad_inverted_reset.sv", "reset_use_bad_inverted_reset", "fail", "opposite polarity"),
    ("bad_port.sv", "reset_use_bad_port", "fail", "top-level output"),
    ("bad_unknown_cell.sv", "reset_use_bad_unknown_cell", "fail", "unknown cell type"),
    ("bad_body.sv", "reset_use_bad_body", "fail", "reset_sync body"),
    ("bad_no_instance.sv", "reset_use_bad_no_instance", "fail", "no reset_sync instance"),
    ("bad_syntax.sv", "reset_use_bad_syntax", "fail", "netlist not built"),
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

    def line(self, cell):
        source = self.cells[cell].get("attributes", {}).get("src", "").split("|")[0]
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
    """None for an accepted input, else its role."""
    if cell is None:
        return "top-level output"
    kind = module.kind(cell)
    asserted_high = not inverted

    if (kind, port) in ASYNC_PINS:
        if bool(module.param(cell, ASYNC_PINS[(kind, port)])) == asserted_high:
            return None
        return f"asynchronous {port} of {kind} of opposite polarity"
    if kind == "reset_sync" and port == "rst_in":
        if not body_ok:
            return "rst_in of reset_sync, body not verified"
        return None if asserted_high else "rst_in of reset_sync of opposite polarity"
    if (kind, port) in IO_RESET_PINS:
        return None if asserted_high else f"{port} of {kind} of opposite polarity"
    if synchronizer_input(module, cell, port, index):
        return None

    if kind in FLOPS or kind in LATCHES:
        return f"{PIN_ROLES.get(port, port + ' input')} of {kind}"
    if kind in MEMORIES:
        return f"{port} input of memory port {kind}"
    if kind.startswith("$"):
        return f"combinational {kind} input {port}"
    return f"unknown cell type {kind} input {port}"


def trace(module, start, body_ok):
    """Every input that one net reaches: (cell, port, index, path, role or None)."""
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
                role = judge(module, cell, port, index, inverted, body_ok)
                found.append((cell, port, index, path, role))
    return found


def sampling_registers(module, cells):
    """Registers and memories at the end of the logic that starts at cells."""
    registers = set()
    seen = set(cells)
    todo = list(cells)
    while todo:
        for bit in module.outputs(todo.pop()):
            for user, _, _ in module.sinks.get(bit, []):
                if user is None or user in seen:
                    continue
                seen.add(user)
                kind = module.kind(user)
                if kind in FLOPS or kind in LATCHES:
                    registers.add(module.net_name(module.bit(user, "Q")) or user)
                elif kind in MEMORIES:
                    registers.add(module.cells[user]["parameters"].get("MEMID", user).lstrip("\\"))
                elif kind.startswith("$"):
                    todo.append(user)
    return registers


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
    for cell, port, index, path, role in trace(body, ports["rst_in"], False):
        if role or path:
            errors.append(f"rst_in reaches {role or 'logic'}")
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
    if body.bit(cell, "CLK") != ports["clk"]:
        errors.append("rst_out is not released on clk")
    return errors


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def describe(module, cell, indexes):
    kind = module.kind(cell)
    if kind in FLOPS or kind in LATCHES:
        return module.net_name(module.bit(cell, "Q", indexes[0])) or cell
    outputs = module.outputs(cell)
    name = module.net_name(outputs[0]) if outputs else None
    if name or not kind.startswith("$"):
        return name
    registers = sorted(sampling_registers(module, [cell]))
    return f"to {registers[0]}" if registers else None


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
    """Problems, findings by instance, and a tally of the accepted inputs."""
    problems = [f"reset_sync body: {e}" for e in body_errors(body)]
    body_ok = not problems
    accepted = Counter()
    instances = sorted(n for n, c in design.cells.items() if c["type"] == "reset_sync")
    if not instances:
        return problems + ["no reset_sync instance in the netlist"], [], accepted

    findings = []
    for instance in instances:
        bits = design.cells[instance]["connections"].get("rst_out", [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            problems.append(f"{instance}: rst_out is not one connected bit")
            continue
        found = trace(design, bits[0], body_ok)
        accepted.update(accepted_as(design, f[0], f[1]) for f in found if not f[4])
        failing = [f for f in found if f[4]]
        if failing:
            findings.append((instance, bits[0], failing))
    return problems, findings, accepted


def print_findings(design, findings):
    for instance, bit, failing in findings:
        clock = design.net_name(design.bit(instance, "clk")) or "?"
        aliases = sorted(set(design.names.get(bit, [])), key=len)
        shown = ", ".join(aliases[:3]) + (f" and {len(aliases) - 3} more" if len(aliases) > 3 else "")
        print(f"check_reset_use: {instance} (on {clock}, net {shown}): "
              f"{plural(len(failing), 'input')} other than an asynchronous reset")

        groups = defaultdict(lambda: defaultdict(list))
        for cell, port, index, path, role in failing:
            where = f"{port}[{index}]" if cell is None else design.line(cell) or "no source line"
            groups[(role, where)][cell].append(index)
        for (role, where), cells in sorted(groups.items()):
            names = sorted({describe(design, c, i) for c, i in cells.items() if c} - {None})
            listed = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
            print(f"check_reset_use:     {role:44s} x{len(cells):<4d} {where}"
                  + (f"  {listed}" if listed else ""))

        logic = {cell for cell, _, _, _, role in failing
                 if cell and role.startswith("combinational")}
        registers = sorted(sampling_registers(design, logic)) if logic else []
        if registers:
            print(f"check_reset_use:     through logic to {plural(len(registers), 'register')}: "
                  + ", ".join(registers[:10]) + (" ..." if len(registers) > 10 else ""))


def run(files, top, reset_sync, out, quiet=False):
    """Messages of one design (none when it passes), printed unless quiet."""
    start = time.monotonic()
    try:
        design, body = build(files, top, reset_sync, out)
        problems, findings, accepted = check(design, body)
    except CheckError as error:
        design, problems, findings, accepted = None, [str(error)], [], Counter()
    instances = sum(c["type"] == "reset_sync" for c in design.cells.values()) if design else 0
    failing = sum(len(f[2]) for f in findings)
    if not quiet:
        for problem in problems:
            print(f"check_reset_use: {problem}")
        print_findings(design, findings)
        tally = ", ".join(f"{count} {kind}" for kind, count in sorted(accepted.items()))
        print(f"check_reset_use: accepted inputs: {tally or 'none'}")
        verdict = "FAIL" if problems or findings else "PASS"
        print(f"check_reset_use: {verdict}, {top}: {plural(instances, 'reset_sync instance')}, "
              f"{plural(failing, 'input')} other than an asynchronous reset "
              f"from {len(findings)} of them, "
              f"{time.monotonic() - start:.1f} s")
    messages = problems + [role for _, _, failing in findings for *_, role in failing]
    return messages, instances, sum(accepted.values())


def case_sources(name):
    """Sources of a self-test case, and the reset_sync body it uses."""
    case = CASES / name
    if name == "bad_body.sv":
        return [SYNC_BIT, case], case
    return [RESET_SYNC, SYNC_BIT, case], RESET_SYNC


def self_test(out):
    wrong = 0
    for name, top, expected, text in SELF_TEST:
        files, reset_sync = case_sources(name)
        messages, instances, accepted = run(files, top, reset_sync, out / top, quiet=True)
        verdict = "fail" if messages else "pass"
        shown = next((m for m in messages if text and text in m), None)
        good = verdict == expected and (text is None or shown is not None)
        detail = shown or (messages[0] if messages
                           else f"{instances} instances, {accepted} inputs accepted")
        print(f"check_reset_use: {name:24s} expected {expected}, got {verdict} "
              f"({detail}) {'ok' if good else 'WRONG'}")
        wrong += not good
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="*")
    parser.add_argument("--top", default="vnet_top")
    parser.add_argument("--reset-sync", default=str(RESET_SYNC))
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
    if not files:
        listed = subprocess.run([sys.executable, str(ROOT / "scripts" / "rtl_files.py")],
                                capture_output=True, text=True)
        files = listed.stdout.split()
        if listed.returncode != 0 or not files:
            print("check_reset_use: FAIL, no source list from rtl_files.py")
            return 1
    messages, _, _ = run(files, args.top, args.reset_sync, out / args.top)
    return 1 if messages else 0


if __name__ == "__main__":
    sys.exit(main())
