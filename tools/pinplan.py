#!/usr/bin/env python3
"""Check the pin constraints of the jet board against the bank plan and the Trellis database.

  pinplan.py check LPF            ports, balls, banks, pairs, functions, I/O types, clocks
  pinplan.py table LPF [--doc F]  print the pin table, or fail if F does not contain it
  pinplan.py config LPF TEXTCFG   check that the I/O types, termination and I/O registers reached
                                  the configuration written by nextpnr

Every finding is printed and any finding makes the exit status 1.
"""

import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
TOP = "rtl/top/jet_board_top.sv"

BANK_VCCIO = {0: "2.5", 1: "3.3", 2: "2.5", 3: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
IO_VCCIO = {"LVDS": "2.5", "LVCMOS25": "2.5", "LVCMOS33": "3.3"}
LINK_BANKS = [7, 6, 2, 3]
SIDE_BANKS = {"left": (7, 6), "right": (2, 3)}

CLOCK_PORTS = {"bunch_clock": 40.08, "holdover_clock": 40.08, "eth_clock": 125.0,
               "rgmii_rx_clock": 125.0}
CLOCK_NETS = {"core_clock": 120.24, "edge_right_clock": 300.6, "lane_right_clock": 150.3,
              "edge_left_clock": 300.6, "lane_left_clock": 150.3}


class Findings:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)

    def report(self, what):
        for item in self.items:
            print(f"pinplan: {item}")
        if self.items:
            print(f"pinplan: {what} FAILED with {len(self.items)} findings")
            return 1
        print(f"pinplan: {what} passed")
        return 0


def database_root(option):
    root = option or os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    path = os.path.join(root, "ECP5", DEVICE)
    if not os.path.isfile(os.path.join(path, "iodb.json")):
        sys.exit(f"pinplan: no iodb.json under {path}")
    return os.path.join(root, "ECP5")


class Device:
    """Balls, banks, pairs and I/O capabilities of the device in its package."""

    def __init__(self, root):
        with open(os.path.join(root, DEVICE, "iodb.json")) as handle:
            iodb = json.load(handle)
        with open(os.path.join(root, DEVICE, "tilegrid.json")) as handle:
            self.tiles = {}
            for name, tile in json.load(handle).items():
                match = re.match(r"MIB_R(\d+)C(\d+):(\w+)$", name)
                if match:
                    self.tiles.setdefault((int(match[1]), int(match[2])), []).append(match[3])
        self.tiledata = os.path.join(root, "tiledata")
        metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.balls = {}
        self.sites = {}
        for ball, site in iodb["packages"][PACKAGE].items():
            key = (site["row"], site["col"], site["pio"])
            meta = metadata.get(key, {})
            self.balls[ball] = {"row": key[0], "col": key[1], "pio": key[2],
                                "bank": meta.get("bank"), "function": meta.get("function", "")}
            self.sites[key] = ball
        self.right_col = max(site["col"] for site in self.balls.values())
        self.enum_cache = {}

    def complement(self, ball):
        site = self.balls[ball]
        partner = {"A": "B", "C": "D"}.get(site["pio"])
        if partner is None:
            return None
        return self.sites.get((site["row"], site["col"], partner))

    def pairs(self, bank, true_pio):
        partner = {"A": "B", "C": "D"}[true_pio]
        found = []
        for ball, site in self.balls.items():
            if site["bank"] == bank and site["pio"] == true_pio:
                other = self.sites.get((site["row"], site["col"], partner))
                if other:
                    found.append((site["row"], ball, other))
        return sorted(found)

    def enums(self, tile_type):
        if tile_type not in self.enum_cache:
            options = {}
            current = None
            path = os.path.join(self.tiledata, tile_type, "bits.db")
            with open(path) as handle:
                for line in handle:
                    line = line.strip()
                    if line.startswith(".config_enum") or line.startswith(".mux"):
                        current = line.split()[1]
                        options[current] = set()
                    elif not line or line.startswith("."):
                        current = None
                    elif current:
                        options[current].add(line.split()[0])
            self.enum_cache[tile_type] = options
        return self.enum_cache[tile_type]

    def pad_tiles(self, ball):
        """I/O tiles that hold the settings of a pad: below it on the top edge, beside it on the
        left and right edges."""
        site = self.balls[ball]
        found = []
        for row in range(site["row"], site["row"] + 3):
            for col in (site["col"], site["col"] + 1):
                for tile_type in self.tiles.get((row, col), []):
                    if "PIC" in tile_type or tile_type.startswith("MIB_CIB_LR"):
                        found.append(((row, col), tile_type))
        return found

    def pio_options(self, ball, setting):
        """Values that the tiles of a pad offer for one of its PIO settings."""
        pio = self.balls[ball]["pio"]
        values = set()
        for _, tile_type in self.pad_tiles(ball):
            if "PIC" in tile_type:
                values |= self.enums(tile_type).get(f"PIO{pio}.{setting}", set())
        return values

    def pll_reference_pads(self, tile_type):
        """Ball behind each dedicated reference input of a PLL, from the fixed connections."""
        position = next(key for key, value in self.tiles.items() if tile_type in value)
        pads = {}
        with open(os.path.join(self.tiledata, tile_type, "bits.db")) as handle:
            for line in handle:
                match = re.match(r"\.fixed_conn (\S+_JREFCLK\d_\d) 85K_([NSEW\d]+)_JPADDI([A-D])_PIO", line)
                if not match:
                    continue
                row, col = position
                for direction, steps in re.findall(r"([NSEW])(\d+)", match[2]):
                    steps = int(steps)
                    row += {"N": -steps, "S": steps}.get(direction, 0)
                    col += {"W": -steps, "E": steps}.get(direction, 0)
                ball = self.sites.get((row, col, match[3]))
                if ball:
                    pads[match[1]] = ball
        return pads

    def edge_mux(self, side):
        return self.enums("ECLK_R" if side == "right" else "ECLK_L")


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("jet_board_top"):text.index(");")]
    ports = {}
    pattern = r"\b(input|output|inout)\s+(?:logic|wire)\s*(?:\[(\d+):0\])?\s*(\w+)"
    for direction, msb, name in re.findall(pattern, header):
        width = int(msb) + 1 if msb else 1
        bits = [f"{name}[{i}]" for i in range(width)] if msb else [name]
        for bit in bits:
            ports[bit] = direction
    if not ports:
        sys.exit(f"pinplan: no ports found in {path}")
    return ports


def read_lpf(path, findings):
    lpf = {"locate": {}, "iobuf": {}, "port_frequency": {}, "net_frequency": {}, "vccio": {}}
    statement = re.compile(r"""
        (?P<locate>LOCATE\s+COMP\s+"(?P<lport>[^"]+)"\s+SITE\s+"(?P<site>[^"]+)")
      | (?P<iobuf>IOBUF\s+PORT\s+"(?P<iport>[^"]+)"(?P<attributes>(\s+\w+=\S+)*))
      | (?P<frequency>FREQUENCY\s+(?P<kind>PORT|NET)\s+"(?P<fname>[^"]+)"\s+(?P<value>[\d.]+)\s*MHZ)
      | (?P<bank>BANK\s+(?P<number>\d+)\s+VCCIO\s+(?P<volts>[\d.]+)\s*V)
    """, re.VERBOSE)
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#")[0].split("//")[0].strip()
            if not line:
                continue
            if not line.endswith(";"):
                findings.add(f"{path}:{number}: statement without ';': {line}")
                continue
            match = statement.fullmatch(line[:-1].strip())
            if not match:
                findings.add(f"{path}:{number}: unparsed statement: {line}")
            elif match["locate"]:
                if match["lport"] in lpf["locate"]:
                    findings.add(f"{path}:{number}: second LOCATE for {match['lport']}")
                lpf["locate"][match["lport"]] = match["site"]
            elif match["iobuf"]:
                attributes = dict(item.split("=") for item in match["attributes"].split())
                lpf["iobuf"][match["iport"]] = attributes
            elif match["frequency"]:
                target = "port_frequency" if match["kind"] == "PORT" else "net_frequency"
                lpf[target][match["fname"]] = float(match["value"])
            else:
                lpf["vccio"][int(match["number"])] = match["volts"]
    return lpf


def expected_site(port):
    """Bank, PIO letter, function prefix, I/O type and termination that the plan gives a port."""
    name, _, index = port.partition("[")
    index = int(index[:-1]) if index else None
    if name == "link_rx":
        return {"bank": LINK_BANKS[index // 8], "pio": "C", "type": "LVDS", "termination": "100",
                "side": "left" if index < 16 else "right"}
    if name == "link_tx":
        return {"bank": 2, "pio": "A", "type": "LVDS", "termination": None, "side": "right"}
    if name == "timing_rx":
        return {"bank": 2, "pio": "A", "type": "LVDS", "termination": "100"}
    if name == "bunch_clock":
        return {"bank": 2, "pio": "A", "type": "LVDS", "termination": "100",
                "function": "URC_GPLL0T_IN"}
    if name == "holdover_clock":
        return {"bank": 1, "type": "LVCMOS33", "function": "URC_GPLL1T_IN"}
    if name in ("eth_clock", "rgmii_rx_clock"):
        return {"bank": 0, "type": "LVCMOS25", "function": "PCLKT"}
    if name.startswith("rgmii") or name.startswith("mdio") or name == "phy_reset_n":
        return {"bank": 0, "type": "LVCMOS25"}
    if name in ("geographic_address", "led"):
        return {"bank": 1, "type": "LVCMOS33"}
    return None


def check(device, ports, lpf, findings):
    used = {}
    for port in ports:
        if port not in lpf["locate"]:
            findings.add(f"{port}: no LOCATE")
        if port not in lpf["iobuf"]:
            findings.add(f"{port}: no IOBUF")
    for port in lpf["locate"]:
        if port not in ports:
            findings.add(f"{port}: LOCATE for a port the top does not have")
    for port in lpf["iobuf"]:
        if port not in ports:
            findings.add(f"{port}: IOBUF for a port the top does not have")

    for port, ball in sorted(lpf["locate"].items()):
        if ball not in device.balls:
            findings.add(f"{port}: ball {ball} is not bonded in {PACKAGE}")
            continue
        site = device.balls[ball]
        plan = expected_site(port)
        attributes = lpf["iobuf"].get(port, {})
        io_type = attributes.get("IO_TYPE")
        if plan is None:
            findings.add(f"{port}: not in the bank plan")
            continue
        if site["bank"] != plan["bank"]:
            findings.add(f"{port}: ball {ball} is in bank {site['bank']}, the plan says {plan['bank']}")
        if "pio" in plan and site["pio"] != plan["pio"]:
            findings.add(f"{port}: ball {ball} is PIO {site['pio']}, the plan says PIO {plan['pio']}, "
                         f"the true pin of a pair")
        if "function" in plan and not site["function"].startswith(plan["function"]):
            findings.add(f"{port}: ball {ball} has function '{site['function']}', "
                         f"the plan needs {plan['function']}")
        if "side" in plan:
            on_right = site["col"] == device.right_col
            if (plan["side"] == "right") != on_right or (not on_right and site["col"] != 0):
                findings.add(f"{port}: ball {ball} is not on the {plan['side']} edge")
        if io_type != plan["type"]:
            findings.add(f"{port}: IO_TYPE {io_type}, the plan says {plan['type']}")
        termination = attributes.get("DIFFRESISTOR")
        if plan.get("termination") != termination:
            findings.add(f"{port}: DIFFRESISTOR {termination}, the plan says {plan.get('termination')}")
        vccio = lpf["vccio"].get(site["bank"])
        if vccio != BANK_VCCIO.get(site["bank"]):
            findings.add(f"bank {site['bank']}: VCCIO {vccio} in the LPF, the plan says "
                         f"{BANK_VCCIO.get(site['bank'])}")
        if io_type in IO_VCCIO and IO_VCCIO[io_type] != BANK_VCCIO.get(site["bank"]):
            findings.add(f"{port}: {io_type} needs VCCIO {IO_VCCIO[io_type]} in bank {site['bank']}")

        for taken in [ball] + ([device.complement(ball)] if io_type == "LVDS" else []):
            if taken is None:
                findings.add(f"{port}: ball {ball} has no complement for a differential pair")
            elif taken in used:
                findings.add(f"{port}: ball {taken} is also used by {used[taken]}")
            else:
                used[taken] = port

        if io_type == "LVDS":
            direction = ports.get(port)
            wanted = "OUTPUT_LVDS" if direction == "output" else "INPUT_LVDS"
            if wanted not in device.pio_options(ball, "BASE_TYPE"):
                findings.add(f"{port}: PIO {site['pio']} at {ball} has no {wanted}")
            if termination and termination not in device.pio_options(ball, "DIFFRESISTOR"):
                findings.add(f"{port}: PIO {site['pio']} at {ball} has no DIFFRESISTOR={termination}")

    # every input bank has exactly eight true-differential C/D pairs for its eight links
    for bank in LINK_BANKS:
        pairs = device.pairs(bank, "C")
        if len(pairs) != 8:
            findings.add(f"bank {bank}: {len(pairs)} bonded C/D pairs, the plan needs 8")
        for _, true_ball, _ in pairs:
            if "INPUT_LVDS" not in device.pio_options(true_ball, "BASE_TYPE"):
                findings.add(f"bank {bank}: pair at {true_ball} cannot receive LVDS")
            if "100" not in device.pio_options(true_ball, "DIFFRESISTOR"):
                findings.add(f"bank {bank}: pair at {true_ball} has no 100 ohm termination")

    # one edge clock synchronizer per side reaches both banks of that side, and the divider of
    # that side takes either bank's edge clock
    for side, banks in SIDE_BANKS.items():
        muxes = device.edge_mux(side)
        edge_inputs = [options for name, options in muxes.items() if name.endswith("JECLK0")]
        if len(edge_inputs) != 2 or not all(any("NEIGHBORECLK0" in o for o in options)
                                            for options in edge_inputs):
            findings.add(f"{side} side: the edge clock of one bank cannot drive the other")
        divider_inputs = set().union(*[options for name, options in muxes.items()
                                       if name.endswith("CLKI0")])
        for bank in banks:
            if f"G_BANK{bank}ECLK0" not in divider_inputs:
                findings.add(f"{side} side: the divider cannot take the edge clock of bank {bank}")

    for port, frequency in CLOCK_PORTS.items():
        if lpf["port_frequency"].get(port) != frequency:
            findings.add(f"{port}: FREQUENCY {lpf['port_frequency'].get(port)}, needs {frequency} MHz")
    for net, frequency in CLOCK_NETS.items():
        if lpf["net_frequency"].get(net) != frequency:
            findings.add(f"{net}: FREQUENCY {lpf['net_frequency'].get(net)}, needs {frequency} MHz")


def table_lines(device, ports, lpf):
    rows = []
    for port in ports:
        ball = lpf["locate"].get(port)
        if ball not in device.balls:
            continue
        site = device.balls[ball]
        attributes = lpf["iobuf"].get(port, {})
        io_type = attributes.get("IO_TYPE", "")
        pair = f"{ball}/{device.complement(ball)}" if io_type == "LVDS" else ball
        termination = "100 ohm" if attributes.get("DIFFRESISTOR") == "100" else ""
        if attributes.get("PULLMODE") == "UP":
            termination = "pull-up"
        rows.append((port, pair, str(site["bank"]), site["pio"], site["function"] or "",
                     io_type, termination))
    header = ("Port", "Ball", "Bank", "PIO", "Function", "I/O type", "Termination")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def read_config(path):
    tiles = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith(".tile ") or line.startswith(".tile_group "):
                current = tiles.setdefault(line.split()[1], {})
            elif line.startswith(".") or not line:
                current = None if line.startswith(".") else current
            elif current is not None and line.startswith(("enum:", "word:", "arc:")):
                parts = line.split()
                key = parts[1] if parts[0] != "arc:" else "arc " + parts[1]
                current[key] = parts[2] if len(parts) > 2 else ""
    return tiles


def check_config(device, ports, lpf, config, findings):
    by_position = {}
    for name, settings in config.items():
        match = re.match(r"MIB_R(\d+)C(\d+):", name)
        if match:
            by_position.setdefault((int(match[1]), int(match[2])), {}).update(settings)

    def pad_settings(ball, prefix):
        pio = device.balls[ball]["pio"]
        found = {}
        for position in {position for position, _ in device.pad_tiles(ball)}:
            for key, value in by_position.get(position, {}).items():
                if key.startswith(f"{prefix}{pio}."):
                    found[key.split(".", 1)[1]] = value
        return found

    for port, ball in sorted(lpf["locate"].items()):
        if ball not in device.balls:
            continue
        attributes = lpf["iobuf"].get(port, {})
        pio = pad_settings(ball, "PIO")
        direction = ports.get(port)
        base = pio.get("BASE_TYPE", "")
        wanted = f"{'BIDIR' if direction == 'inout' else direction.upper()}_{attributes.get('IO_TYPE')}"
        if base != wanted and not (direction == "output" and base == f"BIDIR_{attributes.get('IO_TYPE')}"):
            findings.add(f"{port}: configuration has BASE_TYPE {base or 'none'}, wanted {wanted}")
        if attributes.get("DIFFRESISTOR") and pio.get("DIFFRESISTOR") != attributes["DIFFRESISTOR"]:
            findings.add(f"{port}: configuration has DIFFRESISTOR {pio.get('DIFFRESISTOR')}")
        logic = pad_settings(ball, "IOLOGIC")
        name = port.partition("[")[0]
        if name == "link_rx":
            if logic.get("IDDRXN.MODE") != "IDDRX2" or logic.get("LOADNMUX") != "LOADN":
                findings.add(f"{port}: no IDDRX2F with a DELAYF in its I/O logic")
        elif name == "link_tx" and logic.get("ODDRXN.MODE") != "ODDRX2":
            findings.add(f"{port}: no ODDRX2F in its I/O logic")
        elif name == "timing_rx" and logic.get("MODE") != "IDDRX1_ODDRX1":
            findings.add(f"{port}: no IDDRX1F in its I/O logic")

    merged = {}
    for name, settings in config.items():
        kind = name.split(":")[-1]
        if kind.startswith("PLL"):
            merged.setdefault(kind[-2:], {}).update(settings)
    for corner in ("UR", "UL", "LR"):
        if merged.get(corner, {}).get("MODE") != "EHXPLLL":
            findings.add(f"no PLL in the {corner} corner")
        elif merged[corner].get("FEEDBK_PATH") != "INT_OS2":
            findings.add(f"PLL {corner}: feedback {merged[corner].get('FEEDBK_PATH')}, wanted INT_OS2")
    chosen = {value for key, value in merged.get("UR", {}).items() if key.startswith("arc W1_REFCLK")}
    pads = device.pll_reference_pads("PLL0_UR")
    if not any(pads.get(option) == lpf["locate"].get("bunch_clock") for option in chosen):
        findings.add("PLL_R does not take the bunch clock on its dedicated input")

    for side, tile in (("right", "ECLK_R"), ("left", "ECLK_L")):
        settings = {}
        for name, values in config.items():
            if name.endswith(":" + tile):
                settings.update(values)
        # the right side's ECLKSYNCB sits behind the bridge select, whose clock reaches both banks
        if not any(key.endswith(".MODE") and key.startswith(("ECLKSYNC", "BRGECLKSYNC"))
                   and value == "ECLKSYNCB" for key, value in settings.items()):
            findings.add(f"{side} side: no ECLKSYNCB in use")
        if not any(key.startswith("CLKDIV") and key.endswith(".DIV") and value == "2.0"
                   for key, value in settings.items()):
            findings.add(f"{side} side: no CLKDIVF dividing by 2")
        bridged = {key for key, value in settings.items()
                   if key.startswith("arc") and key.endswith("JECLK0") and value.endswith("JBRGECLK0")}
        if len(bridged) < 2 and not any("NEIGHBORECLK0" in value for key, value in settings.items()
                                        if key.startswith("arc")):
            findings.add(f"{side} side: the edge clock does not reach the second bank")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["check", "table", "config"])
    parser.add_argument("lpf")
    parser.add_argument("textcfg", nargs="?")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--database")
    parser.add_argument("--doc")
    args = parser.parse_args()

    device = Device(database_root(args.database))
    ports = read_ports(args.top)
    findings = Findings()
    lpf = read_lpf(args.lpf, findings)

    if args.command == "check":
        check(device, ports, lpf, findings)
        return findings.report(f"{args.lpf} against {DEVICE} {PACKAGE}")
    if args.command == "table":
        lines = table_lines(device, ports, lpf)
        if args.doc:
            with open(args.doc) as handle:
                text = handle.read()
            if "\n".join(lines) not in text:
                findings.add(f"{args.doc} does not contain the pin table of {args.lpf}")
            return findings.report("pin table")
        print("\n".join(lines))
        return findings.report("pin table") if findings.items else 0
    if not args.textcfg or not os.path.isfile(args.textcfg):
        sys.exit("pinplan: config needs the nextpnr text configuration")
    check_config(device, ports, lpf, read_config(args.textcfg), findings)
    return findings.report(f"configuration {args.textcfg}")


if __name__ == "__main__":
    sys.exit(main())
