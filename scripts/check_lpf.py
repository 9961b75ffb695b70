#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_lpf.py : LPF check against the Trellis I/O database
# ---------------------------------------------------------------------------
"""Checks constraints/vnet_top.lpf against the LFE5U-85F CABGA756 pin list.

Every placed pin must exist, no pin may be taken twice (a differential port
also takes the complement pin of its pair), each bank must have one VCCIO,
LVDS outputs must sit on the A pin of an A/B pair in a left or right bank,
and the clock and bank rules of the pin plan must hold. With --netlist the
top-level ports and nets of a Yosys JSON netlist are checked as well: every
port placed with an IO_TYPE, no placed port missing from the netlist, and
every FREQUENCY NET naming a net of the netlist.
--self-test plants faults in the given LPF and fails unless each is caught.
"""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
IODB = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

# VCCIO that an output or single-ended input of each standard needs
VCCIO = {
    "LVCMOS33": "3.3", "LVTTL33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8",
    "LVCMOS15": "1.5", "LVCMOS12": "1.2", "LVDS": "2.5",
}
DIFFERENTIAL = {"LVDS"}
SIDE_BANKS = {2, 3, 6, 7}
COMPLEMENT = {"A": "B", "C": "D"}

# bank rules of the pin plan
BANK_RULES = [
    (r"clk_25m", {0}),
    (r"rgmii_(rxc|rx_ctl|txc|tx_ctl)\[[01]\]", {0}),
    (r"rgmii_(rxc|rx_ctl|txc|tx_ctl)\[[23]\]", {1}),
    (r"rgmii_(rx|tx)d\[([0-7])\]", {0}),
    (r"rgmii_(rx|tx)d\[([89]|1[0-5])\]", {1}),
    (r"md(c|io)", {1}),
    (r"link_(tx|rx)_p\[[0-7]\]", {7}),
    (r"link_txclk_p", {7}),
    (r"link_(tx|rx)_p\[([89]|1[0-5])\]", {2}),
    (r"link_rxclk_p", {2}),
    (r"sdram_a_\w+(\[\d+\])?", {6}),
    (r"sdram_b_\w+(\[\d+\])?", {3}),
    (r"(phy_reset_n\[\d\]|reset_n|host_\w+|led\[\d\])", {4}),
    (r"flash_\w+", {8}),
]

# dedicated clock pins of the pin plan
FUNCTION_RULES = {
    "clk_25m": r"ULC_GPLL1T_IN",
    "rgmii_rxc[0]": r"PCLKT0_0",
    "rgmii_rxc[1]": r"PCLKT0_1",
    "rgmii_rxc[2]": r"PCLKT1_0",
    "rgmii_rxc[3]": r"PCLKT1_1",
    "link_rxclk_p": r"PCLKT2_[01]",
    "flash_cs_n": r"SN/CSN",
    "flash_mosi": r"MOSI",
    "flash_miso": r"MISO",
}

FREQUENCY_PORTS = {"clk_25m", "rgmii_rxc[0]", "rgmii_rxc[1]", "rgmii_rxc[2]",
                   "rgmii_rxc[3]", "link_rxclk_p"}
FREQUENCY_NETS = {"clk_core", "clk_sdram", "clk_sdram_forward", "clk_tx125",
                  "link_tx_eclk", "u_host_link.tx_sclk", "u_host_link.rx_sclk"}

# clock plan of the specification, in MHz
CLOCK_PLAN = {
    "clk_25m": 25, "clk_core": 90, "clk_sdram": 125, "clk_sdram_forward": 125,
    "clk_tx125": 125, "link_tx_eclk": 300, "u_host_link.tx_sclk": 150,
    "u_host_link.rx_sclk": 150, "link_rxclk_p": 300,
    "rgmii_rxc[0]": 125, "rgmii_rxc[1]": 125, "rgmii_rxc[2]": 125, "rgmii_rxc[3]": 125,
}


# ===========================================================================
# Parsing
# ===========================================================================

def load_iodb():
    db = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    pins, sites = {}, {}
    for pin, loc in db["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[pin] = {"bank": info["bank"], "pio": loc["pio"],
                     "function": info.get("function", ""),
                     "site": (loc["row"], loc["col"])}
        sites[(loc["row"], loc["col"], loc["pio"])] = pin
    return pins, sites


LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;$')
FREQ = re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')


def parse(text):
    locates, iobufs, freqs, errors = {}, {}, [], []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if m := LOCATE.match(line):
            if m[1] in locates:
                errors.append(f"line {number}: {m[1]} placed twice")
            locates[m[1]] = (m[2], number)
        elif m := IOBUF.match(line):
            attrs = dict(a.split("=") for a in m[2].split())
            if m[1] in iobufs:
                errors.append(f"line {number}: {m[1]} has two IOBUF lines")
            iobufs[m[1]] = (attrs, number)
        elif m := FREQ.match(line):
            if float(m[3]) <= 0:
                errors.append(f"line {number}: frequency must be positive")
            freqs.append((m[1], m[2], float(m[3])))
        else:
            errors.append(f"line {number}: cannot parse '{raw.strip()}'")
    return locates, iobufs, freqs, errors


# ===========================================================================
# Checks
# ===========================================================================

def check(text, pins, sites, netlist=None):
    locates, iobufs, freqs, errors = parse(text)

    # placement and I/O standard
    owner = {}
    bank_vccio = {}
    for port, (pin, line) in locates.items():
        if pin not in pins:
            errors.append(f"line {line}: {port} on {pin}, not a {PACKAGE} pin")
            continue
        if port not in iobufs or "IO_TYPE" not in iobufs[port][0]:
            errors.append(f"line {line}: {port} has no IO_TYPE")
            continue
        attrs = iobufs[port][0]
        standard = attrs["IO_TYPE"]
        if standard not in VCCIO:
            errors.append(f"{port}: unknown IO_TYPE {standard}")
            continue
        info = pins[pin]
        taken = [pin]
        if standard in DIFFERENTIAL:
            pio = info["pio"]
            if pio not in COMPLEMENT:
                errors.append(f"{port}: {pin} is a complement (PIO {pio}) pin")
            else:
                row, col = info["site"]
                taken.append(sites[(row, col, COMPLEMENT[pio])])
        for used in taken:
            if used in owner:
                errors.append(f"{port}: pin {used} already taken by {owner[used]}")
            owner[used] = port

        # differential rules
        output = standard in DIFFERENTIAL and "DIFFRESISTOR" not in attrs
        if netlist is not None and port in netlist:
            output = netlist[port] == "output"
        if "DIFFRESISTOR" in attrs and info["bank"] not in SIDE_BANKS:
            errors.append(f"{port}: differential termination needs a left or right bank")
        if standard in DIFFERENTIAL and output:
            if info["bank"] not in SIDE_BANKS or info["pio"] != "A":
                errors.append(f"{port}: LVDS output on {pin} (bank {info['bank']}, "
                              f"PIO {info['pio']}) is not a true LVDS A/B pair")

        # bank voltage, from outputs and single-ended inputs
        if standard not in DIFFERENTIAL or output:
            need = VCCIO[standard]
            have = bank_vccio.setdefault(info["bank"], (need, port))
            if have[0] != need:
                errors.append(f"{port}: bank {info['bank']} needs {need} V but "
                              f"{have[1]} sets {have[0]} V")

        # plan rules
        for pattern, banks in BANK_RULES:
            if re.fullmatch(pattern, port) and info["bank"] not in banks:
                errors.append(f"{port}: on bank {info['bank']}, plan says {sorted(banks)}")
        if port in FUNCTION_RULES and not re.search(FUNCTION_RULES[port], info["function"]):
            errors.append(f"{port}: {pin} is '{info['function']}', plan says "
                          f"{FUNCTION_RULES[port]}")

    for port in iobufs:
        if port not in locates:
            errors.append(f"{port}: IOBUF without LOCATE")

    # clocks
    ports_with_freq = {name for kind, name, _ in freqs if kind == "PORT"}
    nets_with_freq = {name for kind, name, _ in freqs if kind == "NET"}
    for name in ports_with_freq - set(locates):
        errors.append(f"FREQUENCY PORT {name} is not a placed port")
    for name in FREQUENCY_PORTS - ports_with_freq:
        errors.append(f"clock port {name} has no FREQUENCY")
    for name in FREQUENCY_NETS - nets_with_freq:
        errors.append(f"clock net {name} has no FREQUENCY")
    for _, name, mhz in freqs:
        if name in CLOCK_PLAN and abs(mhz - CLOCK_PLAN[name]) > 1e-6:
            errors.append(f"clock {name} constrained to {mhz:g} MHz, the plan gives {CLOCK_PLAN[name]}")

    # netlist ports and nets
    if netlist is not None:
        for port in netlist:
            if not port.startswith("$net:") and port not in locates:
                errors.append(f"top-level port {port} is not placed")
        for port in locates:
            if port not in netlist:
                errors.append(f"{port} is placed but is not a top-level port")
        for name in nets_with_freq:
            if f"$net:{name}" not in netlist:
                errors.append(f"FREQUENCY NET {name} is not a net of the netlist")
    return errors



def load_netlist(path, top):
    data = json.loads(pathlib.Path(path).read_text())
    module = data["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports[name] = port["direction"]
        else:
            for bit in range(width):
                ports[f"{name}[{bit}]"] = port["direction"]
    for name in module["netnames"]:
        ports[f"$net:{name}"] = "net"
    return ports


# ===========================================================================
# Planted faults
# ===========================================================================

def plant(text):
    faults = []

    def swap(label, old, new):
        bad, count = re.subn(old, new, text, count=1)
        if not count:
            sys.exit(f"check_lpf: self-test cannot plant '{label}'")
        faults.append((label, bad))

    swap("pin not in package", 'SITE "B3";', 'SITE "Z99";')
    swap("pin used twice", 'SITE "C13";', 'SITE "A13";')
    swap("3.3 V port in a 2.5 V bank",
         r'(IOBUF PORT "mdc"\s+)IO_TYPE=LVCMOS25', r'\1IO_TYPE=LVCMOS33')
    swap("LVDS output on a C/D pair", 'SITE "D4";', 'SITE "C4";')
    swap("port on the complement of an LVDS pair", 'SITE "B1";', 'SITE "E4";')
    swap("receive clock off its PCLK pin", 'SITE "C17";', 'SITE "C7";')
    swap("unparsed line", r'FREQUENCY PORT "clk_25m" 25 MHZ;',
         'FREQUENCY PORT "clk_25m" 25 MHZ; BLOCK RESETPATHS;')
    swap("clock without frequency", r'FREQUENCY NET "clk_core" 90 MHZ;', '')
    swap("clock off the plan", r'FREQUENCY NET "clk_core" 90 MHZ;',
         'FREQUENCY NET "clk_core" 45 MHZ;')
    return faults


def plant_netlist(text, netlist):
    """Faults of the netlist mode: each pairs an LPF text with a netlist."""
    faults = []
    port = next(p for p in netlist if not p.startswith("$net:"))
    added = dict(netlist, new_port="input")
    faults.append(("port added without LOCATE", text, added))

    bad, count = re.subn(r'(?m)^IOBUF PORT "' + re.escape(port) + r'".*\n', "", text)
    if not count:
        sys.exit(f"check_lpf: self-test cannot remove the IOBUF line of {port}")
    faults.append((f"port {port} without IOBUF", bad, netlist))

    renamed = {k: v for k, v in netlist.items() if k != "$net:clk_core"}
    renamed["$net:clk_core_renamed"] = "net"
    faults.append(("FREQUENCY NET naming no net", text, renamed))

    removed = {k: v for k, v in netlist.items() if k != port}
    faults.append((f"LOCATE of a port {port} the netlist lacks", text, removed))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lpf", nargs="?", default=str(ROOT / "constraints" / "vnet_top.lpf"))
    parser.add_argument("--netlist", help="Yosys JSON netlist of the top level")
    parser.add_argument("--top", default="vnet_top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if not IODB.is_file():
        sys.exit(f"check_lpf: missing {IODB}")
    pins, sites = load_iodb()
    text = pathlib.Path(args.lpf).read_text()
    netlist = load_netlist(args.netlist, args.top) if args.netlist else None

    errors = check(text, pins, sites, netlist)
    for error in errors:
        print(f"check_lpf: {error}")
    if errors:
        sys.exit(f"check_lpf: FAIL, {len(errors)} errors in {args.lpf}")
    placed = len(parse(text)[0])
    print(f"check_lpf: PASS, {placed} ports in {args.lpf}")

    if args.self_test:
        missed = 0
        planted = [(label, bad, netlist) for label, bad in plant(text)]
        if netlist is not None:
            planted += plant_netlist(text, netlist)
        for label, bad, bad_netlist in planted:
            found = check(bad, pins, sites, bad_netlist)
            print(f"check_lpf: planted '{label}': "
                  + (f"caught ({found[0]})" if found else "MISSED"))
            missed += not found
        if missed:
            sys.exit(f"check_lpf: FAIL, {missed} planted faults missed")
        print("check_lpf: self-test PASS")


if __name__ == "__main__":
    main()
