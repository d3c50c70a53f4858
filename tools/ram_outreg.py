#!/usr/bin/env python3
"""Move the register behind a block RAM read port into the RAM's own output register.

Yosys infers DP16KD only with unregistered outputs (REGMODE NOREG), whose clock-to-output
delay is about 4.3 ns in nextpnr's model. Where every data output of a port drives exactly one
plain flip-flop on the port's clock (clock enable tied on, set/reset tied off, no other load),
that flip-flop and the port's output register (REGMODE OUTREG, OCE tied on, RST tied off) do
the same thing (outputs without a load do not count), so the flip-flops are removed and the port
is switched to OUTREG. Any other port is left alone. The number of flip-flops moved must equal
--expect, otherwise nothing is written and the exit code is 1.

A 36-bit read of the pseudo dual port comes out on DOA and DOB. Which of the two REGMODE settings
registers the DOA half is not documented here, so such a read is moved only as a whole, with both
clocks on one net, and both REGMODE settings and both OCE pins are set alike.
"""
import argparse
import json
import sys


def plain_register(cell, clock):
    parameters = cell["parameters"]
    connections = cell["connections"]
    return (cell["type"] == "TRELLIS_FF"
            and parameters.get("CEMUX", "").strip() == "1"
            and parameters.get("CLKMUX") == "CLK"
            and connections.get("LSR") == ["0"]
            and connections.get("CLK") == clock)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--expect", type=int, required=True, help="flip-flops that must be moved")
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.netlist))
        cells = design["modules"][arguments.module]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: cannot read {arguments.module} from {arguments.netlist}: {error}")
        return 1

    # loads of every net bit
    loads = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, pin))

    def width(cell, port):
        value = cell["parameters"].get(f"DATA_WIDTH_{port}", "")
        try:
            return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value)
        except ValueError:
            return 0

    moved = []
    ports = 0
    for name, cell in sorted(cells.items()):
        if cell["type"] != "DP16KD":
            continue
        connections = cell["connections"]
        wide_read = width(cell, "B") == 36
        # a wide read is port B on the pins of both ports
        groups = [("B", "AB")] if wide_read else [("A", "A"), ("B", "B")]
        for port, pins in groups:
            if any(cell["parameters"].get(f"REGMODE_{side}") != "NOREG" for side in pins):
                continue
            if connections.get(f"OCE{port}") != ["1"] or any(connections.get(f"RST{side}") != ["0"] for side in pins):
                continue
            clock = connections.get(f"CLK{port}")
            if any(connections.get(f"CLK{side}") != clock for side in pins):
                continue
            outputs = {pin: bits[0] for pin, bits in connections.items()
                       if pin[:3] in {f"DO{side}" for side in pins}
                       and isinstance(bits[0], int) and loads.get(bits[0])}
            registers = {}
            for pin, bit in outputs.items():
                sinks = loads.get(bit, [])
                if len(sinks) == 1 and sinks[0][1] == "DI" and plain_register(cells[sinks[0][0]], clock):
                    registers[pin] = sinks[0][0]
            if not outputs or len(registers) != len(outputs):
                continue
            for pin, register in registers.items():
                connections[pin] = cells[register]["connections"]["Q"]
                moved.append(register)
            for side in pins:
                cell["parameters"][f"REGMODE_{side}"] = "OUTREG"
                connections[f"OCE{side}"] = ["1"]
            ports += 1

    if len(moved) != arguments.expect:
        print(f"FAIL: {len(moved)} flip-flops on {ports} ports could move, {arguments.expect} expected")
        return 1
    for register in moved:
        del cells[register]
    json.dump(design, open(arguments.output, "w"))
    print(f"{len(moved)} flip-flops moved into the output registers of {ports} RAM ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
