#!/usr/bin/env python3
"""A fake board that answers a case's frame list as the specification says, so that the checks can
be shown to pass on good replies and to fail on planted faults before the RTL exists."""
import argparse
import struct
import sys
from pathlib import Path

import eth_cases
import eth_frames as ef
import eth_host as eh

CYCLE = eh.ETH_CYCLE
RESET_CYCLES = 125
FAULTS = ("fcs", "ip_checksum", "udp_checksum", "replay", "cut_effect", "extra_frame", "no_monitor", "early_access",
          "mdio_busy", "event_rate", "input_errors")
# every link is bad for this long once both lane domains have been reset together
LANE_OUTAGE = 60_000_000


class FakeBoard:
    def __init__(self, slot, faults=()):
        self.faults = set(faults)
        self.mac = ef.board_mac(slot)
        self.ip = ef.board_ip(slot)
        self.registers = eh.register_map(slot)
        self.values = {address: (0 if register.reset is None else register.reset)
                       for address, register in self.registers.items()}
        self.values[0x0004] = 0xF
        self.expected = 1
        self.executed = False
        self.stored = None
        self.identification = 0
        self.time = 0
        self.transmit_free = 0
        self.bus_time = 0
        self.capture = []
        self.monitor = ["bus connected"]
        self.resets = {}
        self.ethernet_reset_pending = False
        self.cut_next_request = False
        self.discard_next_frame = False
        self.transmitted = 0
        self.transmit_base = 0
        self.ethernet_reset_after_response = False
        self.force = None
        self.cut_now = False
        self.mdio_busy_until = 0
        self.phy_registers = {}
        self.event_base = 0
        self.lane_outage = None

        # a running board: timing valid, clocks locked and every link aligned once
        self.values.update({0x0006: 0x000A000D, 0x0120: 1, 0x0121: 100})
        for link in range(32):
            self.values[0x0400 + 16 * link] = 1
            self.values[0x0407 + 16 * link] = 1

    # register bus
    def domain_state(self, domain, time):
        """Status an access to the domain gets when issued at `time`, and when it is answered."""
        window = self.resets.get(domain)
        if window is None:
            return 0, time + 10 * CYCLE
        assertion, release = window
        if time < assertion - 2 * CYCLE or time > release + 2 * CYCLE:
            return 0, time + 10 * CYCLE
        if time < assertion + 3 * CYCLE:
            return 3, release + CYCLE
        return 1, time + CYCLE

    def access(self, write, address, value):
        register = self.registers.get(address)
        time = self.bus_time
        if register is None or (write and register.access == "R"):
            self.bus_time += CYCLE
            return 2, 0
        if self.force:
            self.forced_reset(register.domain, time)
        if register.domain == eh.ETHERNET:
            self.bus_time += CYCLE
            if address == eth_cases.MDIO_COMMAND:
                return self.mdio(write, value)
            if write:
                self.write_register(register, value)
            return 0, 0 if write else self.values[address]
        status, answered = self.domain_state(register.domain, time)
        if "early_access" in self.faults and status == 1 and time <= self.resets[register.domain][1]:
            status = 0
        self.monitor.append(f"request {time} {int(write)} {address:04x} {value & 0xFFFFFFFF:08x}")
        self.bus_time = answered
        data = 0
        if status == 0 or (status == 3 and write and "cut_effect" in self.faults):
            if write:
                self.write_register(register, value)
                if address == eth_cases.EVENT_COUNT:
                    self.event_base = time
            elif address in (eth_cases.EVENT_COUNT, eth_cases.ERROR_FRAME_COUNT, eth_cases.INPUT_ERROR_EVENTS):
                data = self.event_counters(time)[address - eth_cases.EVENT_COUNT]
            elif status == 0:
                data = self.values[address]
        self.monitor.append(f"answer {answered} {status} {data:08x}")
        return status, data

    def event_counters(self, time):
        """EVENT_COUNT, ERROR_FRAME_COUNT and INPUT_ERROR_EVENTS: one frame every event, an error
        frame while every link is bad, and each of those an input error event."""
        period = eth_cases.EVENT_PERIOD_NS * 1000 / (2 if "event_rate" in self.faults else 1)
        frames = int((time - self.event_base) / period)
        errors = 0
        if self.lane_outage is not None:
            start = max(self.lane_outage, self.event_base)
            errors = max(0, int((min(time, self.lane_outage + LANE_OUTAGE) - start) / period))
        inputs = 0 if "input_errors" in self.faults else errors
        return frames - errors, errors, inputs

    def mdio(self, write, value):
        """MDIO_COMMAND with a PHY at address 1 whose registers read 0x7940 + register."""
        busy = self.bus_time < self.mdio_busy_until
        if not write:
            return 0, self.values[eth_cases.MDIO_COMMAND] | (0x80000000 if busy else 0)
        if busy and "mdio_busy" not in self.faults:
            return 0, 0
        command = value & 0x43FFFFFF
        self.values[eth_cases.MDIO_COMMAND] = command
        self.mdio_busy_until = self.bus_time + 4200 * CYCLE
        phy, number = command >> 21 & 0x1F, command >> 16 & 0x1F
        if not command >> 30:
            self.phy_registers[(phy, number)] = command & 0xFFFF
        else:
            self.values[eth_cases.MDIO_READ_DATA] = self.phy_registers.get((phy, number), 0x7940 + number) \
                if phy == 1 else 0xFFFF
        return 0, 0

    def write_register(self, register, value):
        address = register.address
        if register.access == "RW" and not eh.write_ignored(address, value):
            self.values[address] = value & register.mask
        elif register.access == "RWC":
            self.values[address] = 0
            if address == eh.TX_FRAMES:
                self.transmit_base = self.transmitted
        elif register.access == "W1P":
            if value >> eh.LANE_LEFT & value >> eh.LANE_RIGHT & 1:
                self.lane_outage = self.bus_time
            for domain in range(5):
                if value >> domain & 1:
                    self.request_reset(domain)

    def request_reset(self, domain):
        if domain == eh.ETHERNET:
            self.ethernet_reset_pending = True
            return
        self.set_reset(domain, self.bus_time + 6 * CYCLE)
        if domain == eh.PHY_RECEIVE:
            self.values[eh.RX_FRAMES] = self.values[eh.RX_FCS_ERRORS] = 0
            self.discard_next_frame = True

    def forced_reset(self, domain, time):
        """A held request line: the reset asserts after the third access to its domain, or from the
        first access of the request and ends just before the 24th access to the domain."""
        target, step, count, release_mode = self.force
        if target == eh.ETHERNET:
            self.force[2] += domain == eh.CORE
            self.cut_now = self.force[2] == 3
            return
        if release_mode and count == 0:
            self.resets[target] = (time + 2 * CYCLE, time + 10 ** 9)
        if domain != target:
            self.force[2] += release_mode and count == 0
            return
        self.force[2] += 1
        if not release_mode and self.force[2] == 3:
            self.set_reset(target, time + (1 + step) * CYCLE)
            self.force = None
        elif release_mode and self.force[2] == 24:
            self.set_reset(target, self.resets[target][0], time - (2 - step) * CYCLE // 2)
            self.force = None

    def set_reset(self, domain, assertion, release=None):
        release = release or assertion + RESET_CYCLES * CYCLE
        self.resets[domain] = (assertion, release)
        self.monitor.append(f"reset {domain} rise {assertion}")
        self.monitor.append(f"reset {domain} fall {release}")

    # register protocol
    def protocol(self, payload, align):
        if len(payload) < 8:
            return None
        version, kind, sequence, count, _, _ = struct.unpack(">BBHBBH", payload[:8])
        operations, offset, size, malformed = [], 8, 8, version != 2 or kind > 1 or count > 64
        for _ in range(count):
            if offset + 8 > len(payload):
                malformed = True
                break
            code, _, words, address = struct.unpack(">BBHI", payload[offset:offset + 8])
            offset += 8
            limit = 1 if code in (ef.READ, ef.WRITE) else 256
            if code not in (1, 2, 3, 4) or not 1 <= words <= limit:
                malformed = True
                break
            data = []
            if code in (ef.WRITE, ef.BLOCK_WRITE):
                data = list(struct.unpack(f">{words}I", payload[offset:offset + 4 * words]))
                offset += 4 * words
            size += 8 + (4 * words if code in (ef.READ, ef.BLOCK_READ) else 0)
            operations.append((code, words, address, data))
        if offset != len(payload) or size > ef.MAXIMUM_PAYLOAD:
            malformed = True

        def header(status, count):
            return struct.pack(">BBHBBH", 2, 0x80 + kind, sequence, count, status, self.expected)
        if malformed:
            return header(4, 0)
        if kind == ef.KIND_QUERY:
            return header(0, 0)
        previous = self.expected - 1 or 0xFFFF
        if sequence != 0 and sequence != self.expected:
            if sequence == previous and self.executed and "replay" not in self.faults:
                return self.stored[:5] + b"\x01" + self.stored[6:] if self.stored else header(2, 0)
            if sequence != previous or not self.executed:
                return header(3, 0)
        if sequence != 0:
            self.expected = eh.next_sequence(sequence)
            self.executed = True
        if align >= 0:
            domain, step = align // 100, align % 100 - 50
            self.bus_time = max(self.bus_time, self.resets[domain][1] + (step + 1) * CYCLE)
        body = b""
        limit = 5 if self.cut_next_request else len(operations)
        for index, (code, words, address, data) in enumerate(operations):
            if index == limit or self.cut_now:
                break
            status, read = 0, []
            for word in range(words):
                write = code in (ef.WRITE, ef.BLOCK_WRITE)
                word_status, value = self.access(write, address + word, data[word] if write else 0)
                status = status or word_status
                if not write:
                    read.append(value if word_status == 0 else 0)
            body += struct.pack(">BBHI", code, status, words, address) + b"".join(struct.pack(">I", v) for v in read)
            self.bus_time += 5 * CYCLE
        if self.cut_now:
            self.cut_now = False
            self.force = None
            self.monitor.append(f"reset {eh.ETHERNET} rise {self.bus_time}")
            self.monitor.append(f"reset {eh.ETHERNET} fall {self.bus_time + RESET_CYCLES * CYCLE}")
            self.cut_next_request = True
        if self.cut_next_request:
            self.cut_next_request = False
            self.stored = None
            return None
        response = header(0, len(operations)) + body
        if sequence != 0:
            self.stored = response
        return response

    # frames
    def receive(self, data, error, align, follows):
        body = data[8:]
        good = data[:8] == ef.PREAMBLE and ef.fcs(body[:-4]) == body[-4:]
        if self.discard_next_frame and not follows:
            self.discard_next_frame = False
        if self.discard_next_frame:
            self.discard_next_frame = False
            self.values[eh.RX_DROPPED] += 1
            return []
        self.values[eh.RX_FRAMES if good else eh.RX_FCS_ERRORS] += 1
        if not good or error >= 0 or len(body) < ef.MINIMUM_FRAME:
            return []
        frame = body[:-4]
        destination, source, ethertype = frame[:6], frame[6:12], struct.unpack(">H", frame[12:14])[0]
        if ethertype == ef.ETHERTYPE_ARP:
            fields = struct.unpack(">HHBBH6s4s6s4s", frame[14:42])
            if fields[4] == 1 and fields[8] == self.ip:
                reply = struct.pack(">HHBBH6s4s6s4s", 1, 0x0800, 6, 4, 2, self.mac, self.ip, fields[5], fields[6])
                return [ef.ethernet(source, self.mac, ef.ETHERTYPE_ARP, reply)]
            return []
        if ethertype != ef.ETHERTYPE_IPV4 or destination not in (self.mac, ef.BROADCAST):
            return []
        header = frame[14:34]
        total = struct.unpack(">H", header[2:4])[0]
        flags = struct.unpack(">H", header[6:8])[0]
        if ef.checksum(header) or header[16:20] != self.ip or flags & 0x3FFF:
            return []
        packet = frame[14:14 + total]
        source_ip = header[12:16]
        if header[9] == ef.PROTOCOL_ICMP:
            message = packet[20:]
            if message[0] != 8 or ef.checksum(message):
                return []
            reply = b"\x00\x00\x00\x00" + message[4:]
            reply = reply[:2] + struct.pack(">H", ef.checksum(reply)) + reply[4:]
            return [self.ip_frame(source, source_ip, ef.PROTOCOL_ICMP, reply)]
        segment = packet[20:]
        source_port, port, _, value = struct.unpack(">HHHH", segment[:8])
        if port != ef.REGISTER_PORT:
            return []
        if value and ef.udp_checksum(source_ip, self.ip, segment[:6] + b"\x00\x00" + segment[8:]) != value:
            self.values[eh.RX_DROPPED] += 1
            return []
        self.values[eh.TX_FRAMES] = self.transmitted - self.transmit_base
        if self.ethernet_reset_pending:
            self.ethernet_reset_pending = False
            self.cut_next_request = True
        old_ip = self.ip
        response = self.protocol(segment[8:], align)
        if response is None:
            return []
        datagram = struct.pack(">HHHH", ef.REGISTER_PORT, source_port, 8 + len(response), 0) + response
        frames = [self.ip_frame(source, source_ip, ef.PROTOCOL_UDP, datagram, old_ip)]
        self.ip = struct.pack(">I", self.values[0x0010])
        if self.ethernet_reset_pending:
            self.ethernet_reset_after_response = True
        return frames

    def ip_frame(self, mac, ip, protocol, payload, source_ip=None):
        self.identification += 1
        packet = ef.ipv4(source_ip or self.ip, ip, protocol, payload, self.identification,
                         corrupt_checksum="ip_checksum" in self.faults and self.identification == 3)
        if "udp_checksum" in self.faults and protocol == ef.PROTOCOL_UDP and self.identification == 2:
            packet = packet[:26] + b"\x12\x34" + packet[28:]
        return ef.ethernet(mac, self.mac, ef.ETHERTYPE_IPV4, packet)

    def send(self, frame, after):
        start = max(after + 1_000_000, self.transmit_free)
        data = ef.wire(frame)
        if "fcs" in self.faults and len(self.capture) == 2:
            data = data[:-1] + bytes([data[-1] ^ 0x80])
        end = start + len(data) * CYCLE
        self.capture.append(f"tx {start} {end} 0 {data.hex()}")
        self.transmit_free = end + 12 * CYCLE
        self.transmitted += 1

    def run(self, lines):
        self.capture.append("ppm 0")
        for index, (wait, timeout, flags, gap, error, delay, align, data) in enumerate(lines):
            start = self.time + gap * CYCLE + delay * 1000
            if wait >= 0:
                start = max(start, self.transmit_free + 1000 * CYCLE)
            end = start + len(data) * CYCLE
            self.capture.append(f"rx {index} {start} {end} {len(data)}")
            self.time = end
            if align < 0:
                self.bus_time = max(self.bus_time, end + 50 * CYCLE)
            if flags & eh.FLAG_FORCE:
                self.force = [flags // 16 % 16, flags // 256 % 256 - 16, 0, bool(flags & eh.FLAG_FORCE_RELEASE)]
            for frame in self.receive(data, error, align, wait < 0):
                self.send(frame, end)
            if self.ethernet_reset_after_response:
                self.ethernet_reset_after_response = False
                self.monitor.append(f"reset {eh.ETHERNET} rise {self.transmit_free}")
                self.monitor.append(f"reset {eh.ETHERNET} fall {self.transmit_free + RESET_CYCLES * CYCLE}")
        if "extra_frame" in self.faults:
            self.send(ef.ethernet(ef.BROADCAST, self.mac, 0x0806, bytes(28)), self.time)
        self.capture.append(f"done {self.transmit_free + 20_000_000} {self.transmitted}")
        self.capture.sort(key=capture_order)
        return "\n".join(self.capture) + "\n", "\n".join(self.monitor) + "\n"


def capture_order(line):
    fields = line.split()
    return (0, 0) if fields[0] == "ppm" else (2, 0) if fields[0] == "done" else (1, int(fields[2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("run", type=Path)
    parser.add_argument("--fault", choices=FAULTS, action="append", default=[])
    arguments = parser.parse_args()
    script = eth_cases.build(arguments.case)
    board = FakeBoard(eth_cases.SLOT, arguments.fault)
    capture, monitor = board.run(script.lines)
    arguments.run.mkdir(parents=True, exist_ok=True)
    ppm = eth_cases.PPM.get(arguments.case, -100)
    (arguments.run / "phy_capture.txt").write_text(capture.replace("ppm 0", f"ppm {ppm}", 1))
    monitor_file = arguments.run / "monitor.txt"
    if "no_monitor" in arguments.fault:
        monitor_file.unlink(missing_ok=True)
    else:
        monitor_file.write_text(monitor)
    return 0


if __name__ == "__main__":
    sys.exit(main())
