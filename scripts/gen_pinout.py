#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_pinout.py : pin plan, LPF and pinout table writer
# ---------------------------------------------------------------------------
"""Writes constraints/vnet_top.lpf and doc/pinout.rst from the pin plan below.

Both outputs are generated files. Run `python3 scripts/gen_pinout.py` from
the repository root after changing the plan; `--check` fails when a committed
output differs from what the generator writes. Pin numbers and banks are
taken from the Project Trellis database of the LFE5U-85F (package CABGA756).
"""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LPF_OUT = ROOT / "constraints" / "vnet_top.lpf"
RST_OUT = ROOT / "doc" / "pinout.rst"
IODB = pathlib.Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

# ===========================================================================
# I/O standards
# ===========================================================================

RGMII_OUT = "IO_TYPE=LVCMOS25 SLEWRATE=FAST DRIVE=8"
RGMII_IN = "IO_TYPE=LVCMOS25"
SDRAM_OUT = "IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8"
SDRAM_IO = "IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8"
LVDS_OUT = "IO_TYPE=LVDS"
LVDS_IN = "IO_TYPE=LVDS DIFFRESISTOR=100"
BOARD_OUT = "IO_TYPE=LVCMOS33 DRIVE=8"
BOARD_IN = "IO_TYPE=LVCMOS33 PULLMODE=UP"

# ===========================================================================
# Pin plan
# ===========================================================================
# Each group is one interface: (title, clock, frequency lines, pins), where a
# pin is (port, package pin, direction, IOBUF attributes).


def rgmii(port, rxc, rx_ctl, rxd, txc, tx_ctl, txd):
    pins = [
        (f"rgmii_rxc[{port}]", rxc, "in", RGMII_IN),
        (f"rgmii_rx_ctl[{port}]", rx_ctl, "in", RGMII_IN),
    ]
    pins += [(f"rgmii_rxd[{4 * port + i}]", pin, "in", RGMII_IN)
             for i, pin in enumerate(rxd)]
    pins += [
        (f"rgmii_txc[{port}]", txc, "out", RGMII_OUT),
        (f"rgmii_tx_ctl[{port}]", tx_ctl, "out", RGMII_OUT),
    ]
    pins += [(f"rgmii_txd[{4 * port + i}]", pin, "out", RGMII_OUT)
             for i, pin in enumerate(txd)]
    return pins


def sdram(name, pins):
    ports = [f"{name}_clk", f"{name}_cke", f"{name}_cs_n", f"{name}_ras_n",
             f"{name}_cas_n", f"{name}_we_n"]
    ports += [f"{name}_ba[{i}]" for i in range(2)]
    ports += [f"{name}_addr[{i}]" for i in range(13)]
    for lane in range(4):
        ports.append(f"{name}_dqm[{lane}]")
        ports += [f"{name}_dq[{8 * lane + i}]" for i in range(8)]
    assert len(ports) == len(pins) == 57
    return [(port, pin, "io" if "_dq[" in port else "out",
             SDRAM_IO if "_dq[" in port else SDRAM_OUT)
            for port, pin in zip(ports, pins)]


GROUPS = [
    ("Reference clock", "clk_25m",
     ['FREQUENCY PORT "clk_25m" 25 MHZ;'],
     [("clk_25m", "B3", "in", "IO_TYPE=LVCMOS25")]),

    ("Generated clocks", None,
     ['FREQUENCY NET "clk_core" 90 MHZ;',
      'FREQUENCY NET "clk_sdram" 125 MHZ;',
      'FREQUENCY NET "clk_sdram_forward" 125 MHZ;',
      'FREQUENCY NET "clk_tx125" 125 MHZ;',
      'FREQUENCY NET "link_tx_eclk" 300 MHZ;',
      '# geared link clocks, named after the host_link instance in vnet_top',
      'FREQUENCY NET "u_host_link.tx_sclk" 150 MHZ;',
      'FREQUENCY NET "u_host_link.rx_sclk" 150 MHZ;'],
     []),

    ("RGMII ports 0 and 1", "rgmii_rxc[0..1], clk_tx125",
     ['FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;',
      'FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;'],
     rgmii(0, "C17", "D17", ["B14", "A14", "D14", "C14"],
           "F14", "E14", ["C13", "A13", "F13", "D13"])
     + rgmii(1, "A17", "B17", ["B16", "A16", "D16", "C16"],
             "F16", "E16", ["C15", "A15", "F15", "D15"])),

    ("RGMII ports 2 and 3, management", "rgmii_rxc[2..3], clk_tx125",
     ['FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;',
      'FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;'],
     rgmii(2, "A18", "C18", ["D20", "F20", "A22", "B22"],
           "C22", "D22", ["E22", "F22", "A23", "B23"])
     + rgmii(3, "E17", "F17", ["D18", "F18", "A19", "B19"],
             "C19", "D19", ["E19", "F19", "A20", "C20"])
     + [("mdc", "C23", "out", "IO_TYPE=LVCMOS25 DRIVE=8"),
        ("mdio", "D23", "io", "IO_TYPE=LVCMOS25 DRIVE=8 PULLMODE=UP")]),

    ("Host link lanes 0 to 7", "link_tx_eclk, link_rx_eclk", [],
     [(f"link_tx_p[{i}]", pin, "out", LVDS_OUT) for i, pin in
      enumerate(["D4", "B1", "F3", "F2", "K2", "L2", "H6", "K6"])]
     + [("link_txclk_p", "H2", "out", LVDS_OUT)]
     + [(f"link_rx_p[{i}]", pin, "in", LVDS_IN) for i, pin in
        enumerate(["F4", "D3", "C1", "F1", "J3", "K1", "J4", "K5"])]),

    ("Host link lanes 8 to 15", "link_tx_eclk, link_rx_eclk",
     ['FREQUENCY PORT "link_rxclk_p" 300 MHZ;'],
     [("link_rxclk_p", "N27", "in", LVDS_IN)]
     + [(f"link_tx_p[{8 + i}]", pin, "out", LVDS_OUT) for i, pin in
        enumerate(["D29", "B32", "F30", "F31", "K31", "L31", "H27", "K27"])]
     + [(f"link_rx_p[{8 + i}]", pin, "in", LVDS_IN) for i, pin in
        enumerate(["F29", "D30", "C32", "F32", "J30", "K32", "J29", "K28"])]),

    ("SDRAM A", "clk_sdram", [],
     sdram("sdram_a", [
         "R6", "T6", "U6", "U7", "R4", "T5", "T4", "U5", "U4", "V6", "V7",
         "P2", "P3", "R3", "T3", "N1", "P1", "U2", "U3", "R1", "T2", "W3",
         "Y3", "T1", "U1", "V1", "W1", "Y7", "Y6", "Y5", "W5", "Y4", "W4",
         "AB7", "AC6", "AB5", "AB6", "AC7", "AD7", "AD6", "AE6", "AE5", "AE4",
         "AB3", "AB4", "AC5", "AD4", "W2", "Y1", "AD3", "AE3", "AC3", "AB2",
         "AC2", "AE2", "AB1", "AC1"])),

    ("SDRAM B", "clk_sdram", [],
     sdram("sdram_b", [
         "R27", "T27", "U27", "U26", "R29", "T28", "T29", "U28", "U29", "V27",
         "V26", "P31", "P30", "R30", "T30", "N32", "P32", "U31", "U30", "R32",
         "T31", "W30", "Y30", "T32", "U32", "V32", "W32", "Y26", "Y27", "Y28",
         "W28", "Y29", "W29", "AB26", "AC27", "AB28", "AB27", "AC26", "AD26",
         "AD27", "AE27", "AE28", "AE29", "AB30", "AB29", "AC28", "AD29", "W31",
         "Y32", "AD30", "AE30", "AC30", "AB31", "AC31", "AE31", "AB32",
         "AC32"])),

    ("Board control", "asynchronous", [],
     [(f"phy_reset_n[{i}]", pin, "out", BOARD_OUT)
      for i, pin in enumerate(["AM28", "AM29", "AL28", "AK28"])]
     + [("reset_n", "AK32", "in", BOARD_IN),
        ("host_alert_n", "AJ32", "out", BOARD_OUT),
        ("host_present_n", "AM30", "in", BOARD_IN)]
     + [(f"led[{i}]", pin, "out", BOARD_OUT)
        for i, pin in enumerate(["AL30", "AK31", "AJ31"])]),

    ("SPI flash", "clk_core (SCK through USRMCLK)", [],
     [("flash_cs_n", "AG3", "out", BOARD_OUT),
      ("flash_mosi", "AK2", "out", BOARD_OUT),
      ("flash_miso", "AJ2", "in", BOARD_IN)]),
]

# Banks hold a single VCCIO each, listed for the table header.
BANK_VCCIO = {0: "2.5", 1: "2.5", 2: "2.5", 3: "3.3", 4: "3.3", 6: "3.3",
              7: "2.5", 8: "3.3"}


# ===========================================================================
# Writers
# ===========================================================================

def load_banks():
    db = json.loads(IODB.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in db["pio_metadata"]}
    banks = {}
    for pin, loc in db["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        banks[pin] = (info["bank"], info.get("function", ""))
    return banks


def io_standard(attrs):
    return attrs.split()[0].split("=")[1]


def render_lpf():
    lines = [
        "# " + "-" * 75,
        "# vnet_top.lpf : pins, I/O standards and clocks (generated by scripts/gen_pinout.py)",
        "# " + "-" * 75,
        "",
    ]
    for title, clock, frequencies, pins in GROUPS:
        lines.append("# " + "=" * 75)
        lines.append(f"# {title}" + (f" ({clock})" if clock else ""))
        lines.append("# " + "=" * 75)
        lines += frequencies
        width = max((len(port) for port, _, _, _ in pins), default=0) + 2
        for port, pin, _, attrs in pins:
            quoted = f'"{port}"'
            lines.append(f"LOCATE COMP {quoted:<{width}} SITE \"{pin}\";")
        for port, pin, _, attrs in pins:
            quoted = f'"{port}"'
            lines.append(f"IOBUF PORT {quoted:<{width}} {attrs};")
        lines.append("")
    return "\n".join(lines)


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column)
              for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(
        f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def render_rst(banks):
    by_bank = {}
    for title, _, _, pins in GROUPS:
        for port, pin, direction, attrs in pins:
            by_bank.setdefault(banks[pin][0], []).append(
                (port, pin, direction, io_standard(attrs), banks[pin][1]))
    width = lambda row: 2 if row[3] == "LVDS" else 1
    ports = sum(len(rows) for rows in by_bank.values())
    pins = sum(width(row) for rows in by_bank.values() for row in rows)

    out = [
        ".. Generated by scripts/gen_pinout.py from the pin plan in that script.",
        "",
        "Pinout",
        "======",
        "",
        "The pins below are those of the LFE5U-85F in the CABGA756 package as",
        "listed by the Project Trellis I/O database. The design places "
        f"{ports} ports on",
        f"{pins} package pins. The flash clock leaves on the dedicated",
        "configuration clock pin (CCLK) through USRMCLK and is not placed in",
        f"the constraints, so {pins + 1} of the 365 user I/O are used.",
        "",
        "An LVDS port lists only its true pin, and the complement pin of the",
        "same pair is taken with it. Transmit lanes and the forwarded transmit",
        "clock sit on the A pin of an A/B pair, the only pairs of the left and",
        "right banks with a true LVDS driver (ECP5 and ECP5-5G sysI/O Usage",
        "Guide, section sysI/O Buffer Overview). Receive lanes use C/D pairs",
        "with the 100 ohm on-chip differential termination. The VREF pins, the",
        "PLL inputs and the primary clock pins that the plan does not need are",
        "left free in the side banks.",
        "",
        "1. Bank summary",
        "---------------",
        "",
        "Every bank holds one VCCIO, given in the table below.",
        "",
    ]
    out += simple_table(
        ["Bank", "VCCIO (V)", "Ports", "Package pins"],
        [[bank, BANK_VCCIO[bank], len(rows), sum(width(row) for row in rows)]
         for bank, rows in sorted(by_bank.items())])
    out.append("")

    section = 2
    for bank in sorted(by_bank):
        title = f"{section}. Bank {bank}"
        out += [title, "-" * len(title), "",
                f"Bank {bank} is powered at {BANK_VCCIO[bank]} V and holds the "
                "ports below.", ""]
        out += simple_table(
            ["Port", "Pin", "Bank", "Direction", "I/O standard", "Pin function"],
            [[f"``{port}``", pin, bank, direction, standard, function or "-"]
             for port, pin, direction, standard, function in by_bank[bank]])
        out.append("")
        section += 1
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true",
                        help="fail if a committed output is out of date")
    args = parser.parse_args()

    if not IODB.is_file():
        sys.exit(f"gen_pinout: missing {IODB}")
    banks = load_banks()
    for _, _, _, pins in GROUPS:
        for port, pin, _, _ in pins:
            if pin not in banks:
                sys.exit(f"gen_pinout: {port} on {pin}, not a {PACKAGE} pin")

    outputs = {LPF_OUT: render_lpf(), RST_OUT: render_rst(banks)}
    stale = []
    for path, text in outputs.items():
        if args.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        sys.exit("gen_pinout: out of date: " + ", ".join(stale))


if __name__ == "__main__":
    main()
