#!/usr/bin/env python3
"""List the reset-domain crossings of a synthesized ECP5 netlist and compare them with the plan.

An event is the assertion of an asynchronous set/reset net, named by its root: a flip-flop that
is not a plain copy of its own set/reset, or a pin or PLL output. A three-valued evaluation of the
netlist with the root asserted, repeated clock cycle by clock cycle, gives the storage cells that
the event resets (their set/reset is driven active) and those it settles (they reach a known value
while it is held). Storage is every flip-flop, RAM write port, DSP input register, DDR register
and delay line.

The cells that the event resets change at an arbitrary point of a cycle. A register without
enable or feedback that samples them holds its value for one cycle only, so it is no crossing, but
each of its flip-flops becomes a token of that sampling register, and tokens pass through further
registers without enable or feedback. A destination register (the cells of one register name with
one enable) that is retaining (clock enable, feedback from its own output or a memory) and that
the event does not settle is a crossing when its cells together read a reset cell through logic,
or two different tokens of one sampling register, because the torn value outlives the reset. A
register that reads a single token takes one sample, the usual way to take an event across. This
holds for registers and memories without a reset too. The power-on event is left out, because no
register holds anything from before it.

A crossing is named by its destination register (by its source file when it has no reset), the event
(the first reset of the plan's Resets table that it asserts) and the destination's own reset. The
rows of the table under TABLE_TITLE in the clocks and resets plan give From, To, destination
patterns (only * is a wildcard) and a reason. The rows under NONE_TITLE give From, patterns and a
reason for destinations without a reset (To is none). Rows under OPEN_TITLE, a section that the
plan may leave out, give From, To, patterns and the reason a crossing is not yet safe; such a
crossing is reported as open and does not fail. Without that section no crossing may be open.
Every crossing must match a row of one of the tables, every pattern must match a crossing, and
From and To must agree. A missing input or required table, an unknown cell type, an unknown reset
or an unparsed row fails.
"""
import argparse
import collections
import json
import re
import sys

TABLE_TITLE = "Reset-domain crossings"
NONE_TITLE = "Registers without a reset"
OPEN_TITLE = "Open reset-domain crossings"
RESET_TABLE_TITLE = "Resets"
SETTLE_CYCLES = 16
EXAMPLES = 3

# combinational cells: output port -> input ports
COMBINATIONAL = {
    "LUT4": {"Z": ("A", "B", "C", "D")},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "$_TBUF_": {"Y": ("A", "E")},
    "CCU2C": {
        "S0": ("A0", "B0", "C0", "D0", "CIN"),
        "S1": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
        "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
    },
}

# clock cells: their outputs are free inputs, and they hold nothing that a reset could tear
CLOCKING = {"EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCSC", "DCCA", "ECLKBRIDGECS"}

# storage cells other than TRELLIS_FF: set/reset pins, inputs that change what is held, and
# whether the cell keeps its value without a write
STORAGE = {
    "TRELLIS_DPR16X4": ((), re.compile(r"(DI\d|WAD\d|WRE)"), True),
    "DP16KD": (("RSTA", "RSTB"), None, True),
    "MULT18X18D": (("RST0", "RST1", "RST2", "RST3"), re.compile(r"(A\d+|B\d+|C\d+|CE\d|SIGNED[AB]|SOURCE[AB])"), None),
    "IDDRX1F": (("RST",), re.compile(r"(D|ALIGNWD)"), False),
    "IDDRX2F": (("RST",), re.compile(r"(D|ALIGNWD)"), False),
    "ODDRX1F": (("RST",), re.compile(r"D\d"), False),
    "ODDRX2F": (("RST",), re.compile(r"D\d"), False),
    "DELAYF": ((), re.compile(r"(LOADN|MOVE|DIRECTION)"), True),
}

# outputs of storage cells that follow an input without a clock
TRANSPARENT = {
    "TRELLIS_DPR16X4": {f"DO{i}": ("RAD0", "RAD1", "RAD2", "RAD3") for i in range(4)},
    "DELAYF": {"Z": ("A",)},
}


def fail(message: str) -> None:
    raise SystemExit(f"FAIL: {message}")


def glob_match(pattern: str, name: str) -> bool:
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def lut_value(init: int, values: list):
    """Three-valued LUT4: the output when every unknown input gives the same, else None."""
    unknown = [i for i, v in enumerate(values) if v is None]
    result = None
    for combination in range(1 << len(unknown)):
        index = 0
        for i, v in enumerate(values):
            if v is None:
                v = (combination >> unknown.index(i)) & 1
            index |= v << i
        out = (init >> index) & 1
        if result is None:
            result = out
        elif result != out:
            return None
    return result


class Netlist:
    def __init__(self, path: str, module: str):
        try:
            design = json.load(open(path))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        if module not in design.get("modules", {}):
            fail(f"no module {module} in {path}")
        top = design["modules"][module]
        self.cells = top["cells"]
        self.netnames = top.get("netnames", {})
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for name, port in top["ports"].items():
            if port["direction"] != "output":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        unknown = collections.Counter()
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind not in COMBINATIONAL and kind not in CLOCKING and kind not in STORAGE and kind != "TRELLIS_FF":
                unknown[kind] += 1
                continue
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.readers[bit].append((name, port))
        if unknown:
            fail("unknown cell types: " + ", ".join(f"{kind} ({count})" for kind, count in unknown.items()))

    def bit(self, cell: str, port: str):
        bits = self.cells[cell]["connections"].get(port)
        return bits[0] if bits else "0"

    def inputs_of(self, bit):
        """Bits that drive bit without a clock, or None for a storage output, pin or constant."""
        source = self.driver.get(bit) if isinstance(bit, int) else None
        if source is None or source[0] == "port":
            return None
        cell_name, port = source
        kind = self.cells[cell_name]["type"]
        if kind in COMBINATIONAL:
            ports = COMBINATIONAL[kind][port]
        elif kind in TRANSPARENT and port in TRANSPARENT[kind]:
            ports = TRANSPARENT[kind][port]
        else:
            return None
        return [self.bit(cell_name, p) for p in ports]

    def source_cells(self, bits):
        """Storage and clock cells, pins and constants that reach the bits through logic."""
        found, seen, stack = set(), set(), list(bits)
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            inputs = self.inputs_of(current)
            if inputs is not None:
                stack.extend(inputs)
            elif isinstance(current, int) and current in self.driver:
                found.add(self.driver[current][0])
        return found


# What a net shows of an event: nothing (None), a torn value (TORN), or a map from each sampling
# register whose cells it reads to the one cell it reads, with PRIMARY as a key when it reads a
# cell that the event resets.
PRIMARY = ""
TORN = "torn"


def merge(values):
    """What a cone of nets shows: two cells of one sampling register give a torn value."""
    result = None
    for value in values:
        if value is None or value is result:
            continue
        if value is TORN or result is TORN:
            return TORN
        if result is None:
            result = value
            continue
        combined = dict(result)
        for group, cell in value.items():
            if combined.setdefault(group, cell) != cell:
                return TORN
        result = combined
    return result


GENERATED = re.compile(r"_(TRELLIS_FF|LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4|DP16KD)_")


def register_name(cell_name: str, cell: dict) -> str:
    """The register a storage cell belongs to, or the source line where synthesis renamed it."""
    if cell["type"] == "TRELLIS_FF":
        name = re.sub(r"_TRELLIS_FF_[A-Z]+(_\d+)?$", "", cell_name)
    elif cell["type"] == "TRELLIS_DPR16X4":
        name = re.sub(r"(\.\d+)+$", "", cell_name)
    else:
        name = re.sub(r"(\.\d+)+$", "", cell_name)
    if GENERATED.search(name):
        source = cell.get("attributes", {}).get("src", "").split("|")[0]
        match = re.fullmatch(r"(?:.*/)?([^/]+\.sv):(\d+)(?:\.\d+)?(?:-.*)?", source)
        name = f"{match.group(1)}:{match.group(2)}" if match else name[:GENERATED.search(name).start()] + "~"
    return name


class Design:
    def __init__(self, netlist: Netlist):
        self.netlist = netlist
        self.flip_flops = {n: c for n, c in netlist.cells.items() if c["type"] == "TRELLIS_FF"}
        self.storage = {n: c for n, c in netlist.cells.items() if c["type"] == "TRELLIS_FF" or c["type"] in STORAGE}
        self.registers = self.hdl_registers()
        self.copies = {}
        self.inputs = {name: self.storage_inputs(name, cell) for name, cell in self.storage.items()}
        self.retaining = {name: self.is_retaining(name, cell) for name, cell in self.storage.items()}

    def hdl_registers(self) -> dict:
        """Cells that are loaded together: a register name and, for a flip-flop, its enable net.
        Registers that synthesis merged under one source line but that load on their own
        enables stay apart."""
        result = {}
        for name, cell in self.storage.items():
            enable = self.netlist.bit(name, "CE") if cell["type"] == "TRELLIS_FF" and self.uses_enable(name, cell) else None
            result[name] = (register_name(name, cell), enable)
        return result

    @staticmethod
    def parameter(cell: dict, name: str, default: str) -> str:
        return cell["parameters"].get(name, default).strip()

    def is_async(self, cell: dict) -> bool:
        return self.parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC"

    def lsr_active(self, cell: dict) -> int:
        return 0 if self.parameter(cell, "LSRMUX", "LSR") == "INV" else 1

    def set_value(self, cell: dict) -> int:
        return 1 if self.parameter(cell, "REGSET", "RESET") == "SET" else 0

    def uses_enable(self, name: str, cell: dict) -> bool:
        return self.parameter(cell, "CEMUX", "1") in ("CE", "INV") and isinstance(self.netlist.bit(name, "CE"), int)

    def storage_inputs(self, name: str, cell: dict) -> list:
        kind = cell["type"]
        netlist = self.netlist
        if kind == "TRELLIS_FF":
            ports = ["DI", "LSR"] + (["CE"] if self.uses_enable(name, cell) else [])
        elif kind == "DP16KD":
            ports = []
            for side in "AB":
                if netlist.bit(name, f"WE{side}") != "0":
                    ports += [p for p in cell["connections"]
                              if re.fullmatch(rf"(DI{side}\d+|AD{side}\d+|WE{side}|CE{side}|CS{side}\d)", p)]
        else:
            ports = [p for p in cell["connections"] if STORAGE[kind][1].fullmatch(p)]
        return [netlist.bit(name, p) for p in ports]

    def is_retaining(self, name: str, cell: dict) -> bool:
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            if self.uses_enable(name, cell):
                return True
            return name in self.netlist.source_cells([self.netlist.bit(name, "DI")])
        if kind == "MULT18X18D":
            return any(self.netlist.bit(name, f"CE{i}") not in ("1",) and self.netlist.bit(name, f"CE{i}") != "0"
                       for i in range(4) if f"CE{i}" in cell["connections"])
        return STORAGE[kind][2]

    def is_copy(self, name: str, visiting=()) -> bool:
        """An asynchronous flip-flop whose data is a constant or another copy on its set/reset net."""
        if name in self.copies:
            return self.copies[name]
        cell = self.flip_flops[name]
        lsr = self.netlist.bit(name, "LSR")
        result = self.is_async(cell) and isinstance(lsr, int)
        ports = ["DI"] + (["CE"] if self.uses_enable(name, cell) else [])
        if result:
            for source in self.netlist.source_cells([self.netlist.bit(name, p) for p in ports]):
                if source not in self.flip_flops or source in visiting or self.netlist.bit(source, "LSR") != lsr \
                        or not self.is_copy(source, visiting + (name,)):
                    result = False
        self.copies[name] = result
        return result

    def roots(self) -> list:
        """Roots of every asynchronous set/reset net."""
        memo = {}
        netlist = self.netlist

        def roots_of(bit):
            if bit in memo:
                return memo[bit]
            memo[bit] = set()
            result = set()
            if isinstance(bit, int):
                source = netlist.driver.get(bit)
                inputs = netlist.inputs_of(bit)
                if inputs is not None:
                    for inner in inputs:
                        result |= roots_of(inner)
                elif source is not None and source[0] in self.flip_flops:
                    if self.is_copy(source[0]):
                        result = roots_of(netlist.bit(source[0], "LSR"))
                    else:
                        result = {bit}
                        if self.is_async(self.flip_flops[source[0]]):
                            result |= roots_of(netlist.bit(source[0], "LSR"))
                else:
                    result = {bit}
            memo[bit] = result
            return result

        asynchronous = set()
        for name, cell in self.storage.items():
            if cell["type"] == "TRELLIS_FF":
                if self.is_async(cell):
                    asynchronous.add(netlist.bit(name, "LSR"))
            elif cell["type"] != "DP16KD" or self.parameter(cell, "RESETMODE", "SYNC") == "ASYNC":
                asynchronous.update(netlist.bit(name, pin) for pin in STORAGE[cell["type"]][0])
        result = set()
        for bit in asynchronous:
            if isinstance(bit, int):
                result |= roots_of(bit)
        return sorted(result)

    def hold(self, root, level):
        """Net values while the root is held at level, over SETTLE_CYCLES clock cycles."""
        netlist = self.netlist
        values = {root: level}
        queue = collections.deque([root])
        changed_storage = set()

        def value(bit):
            if isinstance(bit, int):
                return values.get(bit)
            return {"0": 0, "1": 1}.get(bit)

        def assign(bit, v):
            if v is not None and isinstance(bit, int) and bit not in values:
                values[bit] = v
                queue.append(bit)

        def propagate():
            while queue:
                bit = queue.popleft()
                for name, port in netlist.readers.get(bit, ()):
                    cell = netlist.cells[name]
                    kind = cell["type"]
                    if kind == "LUT4":
                        init = int(cell["parameters"]["INIT"], 2)
                        assign(netlist.bit(name, "Z"),
                               lut_value(init, [value(netlist.bit(name, p)) for p in ("A", "B", "C", "D")]))
                    elif kind in ("PFUMX", "L6MUX21"):
                        select, one, zero = ("C0", "ALUT", "BLUT") if kind == "PFUMX" else ("SD", "D1", "D0")
                        s, a, b = (value(netlist.bit(name, p)) for p in (select, one, zero))
                        assign(netlist.bit(name, "Z"), a if s == 1 else b if s == 0 else a if a == b else None)
                    elif kind == "TRELLIS_FF":
                        changed_storage.add(name)

        propagate()
        for _ in range(SETTLE_CYCLES):
            updates = []
            for name in changed_storage:
                cell = netlist.cells[name]
                q = netlist.bit(name, "Q")
                if value(q) is not None:
                    continue
                if value(netlist.bit(name, "LSR")) == self.lsr_active(cell):
                    updates.append((q, self.set_value(cell)))
                    continue
                enable = value(netlist.bit(name, "CE")) if self.uses_enable(name, cell) else 1
                if self.parameter(cell, "CEMUX", "1") == "INV" and enable is not None:
                    enable = 1 - enable
                data = value(netlist.bit(name, "DI"))
                if enable == 1 and data is not None:
                    updates.append((q, data))
            changed_storage.clear()
            if not updates:
                break
            for bit, v in updates:
                assign(bit, v)
            propagate()
        return values

    def reset_and_settled(self, values):
        """Storage cells whose set/reset is active, and those that hold a known value."""
        netlist = self.netlist
        reset, settled = set(), set()

        def value(bit):
            if isinstance(bit, int):
                return values.get(bit)
            return {"0": 0, "1": 1}.get(bit)

        for name, cell in self.storage.items():
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                if value(netlist.bit(name, "LSR")) == self.lsr_active(cell):
                    reset.add(name)
                if value(netlist.bit(name, "Q")) is not None:
                    settled.add(name)
            elif any(value(netlist.bit(name, pin)) == 1 for pin in STORAGE[kind][0]):
                reset.add(name)
                if not STORAGE[kind][2]:
                    settled.add(name)
        return reset, settled


def read_table(document: str, title: str, optional: bool = False):
    """Rows of the first simple table after the heading, continuation lines joined; an optional
    section that is absent gives no rows."""
    try:
        lines = open(document).read().splitlines()
    except OSError as error:
        fail(f"cannot read {document}: {error}")
    starts = [i for i in range(len(lines) - 1) if lines[i] == title and re.fullmatch(r"[-~=^]+", lines[i + 1])]
    if not starts:
        if optional:
            return []
        fail(f"no section '{title}' in {document}")
    rules = [i for i in range(starts[0] + 2, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i])]
    if len(rules) < 3:
        fail(f"section '{title}' has no simple table")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        for a, b in columns[1:]:
            if a > 0 and len(line) > a and line[a - 1] != " ":
                fail(f"unparsed row in '{title}': {line!r}")
        cells = [line[a:b if i < len(columns) - 1 else None].strip() for i, (a, b) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
        else:
            fail(f"unparsed row in '{title}': {line!r}")
    if not rows:
        fail(f"table '{title}' has no rows")
    return rows


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("document", nargs="?", help="clocks and resets plan; without it no crossing is allowed")
    parser.add_argument("--module", default="jet_board_top")
    parser.add_argument("--power-on", default="power_on_reset", help="net of the power-on reset")
    parser.add_argument("--list", action="store_true", help="print every crossing with its sources")
    parser.add_argument("--omit", default="", help="drop these patterns, comma separated, from the plan (a planted fault)")
    parser.add_argument("--resets", default=None, help="reset nets, comma separated, in place of the plan")
    arguments = parser.parse_args()

    if arguments.document:
        reset_names = [row[0] for row in read_table(arguments.document, RESET_TABLE_TITLE)
                       if re.fullmatch(r"[a-z_][a-z0-9_]*", row[0])]
        listed = read_table(arguments.document, TABLE_TITLE)
        for row in read_table(arguments.document, NONE_TITLE):
            if len(row) < 3 or not all(row[:3]):
                fail(f"row {row[0]!r} of '{NONE_TITLE}' lacks a column")
            listed.append([row[0], "none", row[1], row[2]])
        unsafe = read_table(arguments.document, OPEN_TITLE, optional=True)
    elif arguments.resets:
        reset_names = [name for name in arguments.resets.split(",") if name]
        listed, unsafe = [], []
    else:
        fail("neither a plan nor --resets given")

    netlist = Netlist(arguments.netlist, arguments.module)
    design = Design(netlist)
    for name in reset_names + [arguments.power_on]:
        if name not in netlist.netnames:
            fail(f"reset {name} of the plan is not a net of the netlist")
    power_on = netlist.netnames[arguments.power_on]["bits"][0]
    roots = design.roots()
    if power_on not in roots:
        fail(f"{arguments.power_on} is not the root of an asynchronous reset")

    # each event: the level that resets the most, the cells it resets and settles, and its name
    events = []
    for root in roots:
        if root == power_on:
            continue
        held = max((design.hold(root, level) for level in (0, 1)),
                   key=lambda values: len(design.reset_and_settled(values)[0]))
        reset, settled = design.reset_and_settled(held)
        asserted = [n for n in reset_names if held.get(netlist.netnames[n]["bits"][0]) == 1]
        if asserted:
            name = asserted[0]
        else:
            aliases = [n for n, net in netlist.netnames.items() if net["bits"] == [root]]
            name = min(aliases, key=lambda n: (n.count("."), len(n))) if aliases else f"net {root}"
        events.append((name, reset, settled))

    # reset of each destination, for the To column: the named resets on its set/reset net
    named = {netlist.netnames[n]["bits"][0]: n for n in reset_names}

    def own_reset(name):
        cell = design.storage[name]
        pins = ["LSR"] if cell["type"] == "TRELLIS_FF" else list(STORAGE[cell["type"]][0])
        found, seen, stack = set(), set(), [netlist.bit(name, pin) for pin in pins]
        while stack:
            bit = stack.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in named:
                found.add(named[bit])
                continue
            inputs = netlist.inputs_of(bit)
            source = netlist.driver.get(bit)
            if inputs is not None:
                stack.extend(inputs)
            elif source and source[0] in design.flip_flops and design.is_copy(source[0]):
                stack.append(netlist.bit(source[0], "LSR"))
        return "+".join(sorted(found)) if found else "none"

    def unit_of(name):
        """Group of a destination without a reset: its source file, or its register."""
        cell = design.storage[name]
        for source in cell.get("attributes", {}).get("src", "").split("|"):
            match = re.fullmatch(r"(?:.*/)?rtl/[^|]*?([^/]+\.sv):\d+.*", source)
            if match:
                return match.group(1)
        return re.sub(r"\[\d+\]", "[*]", register_name(name, cell))

    crossings = {}
    examples = {}
    for event_name, reset, settled in events:
        # What a cell shows of the event: PRIMARY for a cell that the event resets, since it
        # changes at any point of a cycle, or a map from sampling register to sampling cell. A
        # cone that reaches the event's cells directly, or two cells of one sampling register,
        # carries a torn value (TORN).
        shown = {name: {PRIMARY: True} for name in reset}
        findings = {}
        while True:
            cones = {}

            def cone(bit):
                stack = [bit]
                while stack:
                    current = stack[-1]
                    if current in cones:
                        stack.pop()
                        continue
                    inputs = netlist.inputs_of(current)
                    if inputs is None:
                        source = netlist.driver.get(current) if isinstance(current, int) else None
                        cones[current] = shown.get(source[0]) if source is not None else None
                        stack.pop()
                        continue
                    pending = [i for i in inputs if i not in cones]
                    if pending:
                        stack.extend(pending)
                        continue
                    cones[current] = merge(cones[i] for i in inputs)
                    stack.pop()
                return cones[bit]

            # each destination register, seen as a whole
            seen_by = {}
            for name in design.storage:
                if name not in reset:
                    seen = merge(cone(bit) for bit in design.inputs[name])
                    if seen is not None:
                        seen_by[name] = seen
            whole = collections.defaultdict(list)
            for name, seen in seen_by.items():
                whole[design.registers[name]].append(seen)
            whole = {register: merge(values) for register, values in whole.items()}

            grew = False
            for name, seen in seen_by.items():
                if design.retaining[name]:
                    together = whole[design.registers[name]]
                    if name not in settled and (together is TORN or PRIMARY in together):
                        findings[name] = together
                    continue
                # A register without enable or feedback holds what it samples for one cycle. A
                # sampled cell of the event becomes a token of its register, and tokens pass on.
                if seen is TORN:
                    value = TORN
                else:
                    value = {group: cell for group, cell in seen.items() if group != PRIMARY}
                    if PRIMARY in seen:
                        value = merge([value, {design.registers[name]: name}])
                if shown.get(name) != value:
                    shown[name] = value
                    grew = True
            if not grew:
                break

        for name in findings:
            to = own_reset(name)
            group = register_name(name, design.storage[name]) if to != "none" else unit_of(name)
            crossings.setdefault((group, event_name), set()).add(name)
            if arguments.list and (group, event_name) not in examples:
                sources = netlist.source_cells(design.inputs[name]) & set(shown)
                examples[(group, event_name)] = sorted(
                    {register_name(c, netlist.cells[c]) for c in sources})[:EXAMPLES]

    # compare with the plan
    omitted = set(arguments.omit.split(","))
    def plan_rows(table, title):
        result = []
        for row in table:
            if len(row) < 4 or not all(row[:4]):
                fail(f"row {row[0]!r} of '{title}' lacks a column")
            patterns = [p for p in re.split(r"[,\s]+", row[2]) if p and p not in omitted]
            result.append((row[0], row[1], patterns, row[3]))
        return result

    rows = plan_rows(listed, TABLE_TITLE)
    open_rows = plan_rows(unsafe, OPEN_TITLE)
    used, open_used = set(), set()
    problems, open_lines = [], []
    for (group, event_name), names in sorted(crossings.items()):
        to = own_reset(next(iter(names)))
        line = f"{group} ({len(names)} cells, {to}) from {event_name}"
        for table, table_used in ((rows, used), (open_rows, open_used)):
            matches = [(r, p) for r, row in enumerate(table) for p in row[2]
                       if row[0] == event_name and glob_match(p, group)]
            # a wildcard of one row can reach a register of another reset, which its own row lists
            agreeing = [(r, p) for r, p in matches if table[r][1] == to]
            for r, p in agreeing or matches:
                table_used.add((r, p))
                if table[r][1] != to:
                    problems.append(f"{group}: reset {to}, listed as {table[r][1]}")
            if matches:
                break
        if arguments.list:
            print(line + "  <- " + ", ".join(examples.get((group, event_name), [])))
        if not matches:
            problems.append(f"unlisted crossing: {line}")
        elif table is open_rows:
            open_lines.append((line, len(names)))
    for table, table_used, title in ((rows, used, TABLE_TITLE), (open_rows, open_used, OPEN_TITLE)):
        for r, row in enumerate(table):
            for p in row[2]:
                if (r, p) not in table_used:
                    problems.append(f"pattern of '{title}' no longer found: {p} from {row[0]}")
    for line, _ in open_lines:
        print(f"open: {line}")
    for problem in problems:
        print(f"FAIL: {problem}")
    unreset = [names for (group, event_name), names in crossings.items() if own_reset(next(iter(names))) == "none"]
    print(f"reset-domain crossings: {len(crossings)} found ({len(unreset)} of them into "
          f"{sum(len(n) for n in unreset)} cells without a reset), {sum(len(r[2]) for r in rows)} patterns listed, "
          f"{len(problems)} problems; {len(open_lines)} open crossings of {sum(n for _, n in open_lines)} cells")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
