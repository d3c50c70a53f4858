#!/usr/bin/env python3
"""Scripts and expected records of the readout testbench, and the comparison of its logs."""

import argparse
import json
import pathlib
import random
import re
import sys
import zlib

MASK = 0xFFFFFFFF
ORBIT = 3564
ACCEPT_DELAY = 4            # cycles from the crossing edge of the L1A to l1a_own, as the testbench
EVENT_CYCLES = 108
GEOGRAPHIC_ADDRESS = 0x2A
JETS = 12
SOURCE_PORT = 50002
PART_LENGTH = (912, 784)
CORE_NS, ETH_NS = 8.334, 8.0

# wire time of a record in byte times: preamble and SFD, Ethernet, IPv4 and UDP headers, FCS and
# the inter-frame gap around each part, as the specification derives it
FRAME_OVERHEAD = 8 + 14 + 20 + 8 + 4 + 12
PART_WIRE = tuple(length + FRAME_OVERHEAD for length in PART_LENGTH)
RECORD_WIRE = sum(PART_WIRE)
BOARD_MAC, BOARD_IP = 0x024C314A4205, 0xC0A82469

# limits in core cycles from an event's t_ref, from the specification
RESULTS_FINAL = 3 * 58      # results final at k = 174
OVERWRITE = 3 * 585         # slot overwritten from 585 crossings after t_ref
COPY = 3 * 36               # copy within 36 crossings of the accept
BAND = 14                   # cycles either side of a limit in which the outcome is not fixed

ACCEPT_COUNT, ACCEPT_OWN_COUNT, ACCEPT_LOST_COUNT, ACCEPT_UNMATCHED_COUNT = 0x126, 0x127, 0x128, 0x129
READOUT_CONTROL, READOUT_OCCUPANCY, READOUT_DROPPED = 0x600, 0x601, 0x602
READOUT_SENT, DESTINATION_IP, DESTINATION_PORT, MAC_HIGH, MAC_LOW = 0x603, 0x604, 0x605, 0x606, 0x607


def mix(a, b):
    x = ((a * 0x9E3779B1) ^ (b * 0x85EBCA77)) & MASK
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK
    return x ^ (x >> 12)


def towers(crossing):
    return bytes(mix(crossing, eta * 64 + phi) & 0xFF for eta in range(24) for phi in range(64))


def link_status(crossing):
    status = bytearray()
    for link in range(32):
        missing = any(mix(crossing, 8192 + eta * 32 + link) & 63 == 0 for eta in range(24))
        missing = missing or mix(crossing, 16416 + link) & 31 == 0
        zeroed = any(mix(crossing, 12288 + eta * 32 + link) & 63 == 0 for eta in range(24))
        bad = mix(crossing, 16384 + link) & 15 == 0
        status.append((missing or zeroed or bad) | missing << 1 | zeroed << 2 | bad << 3)
    return bytes(status)


def payload(crossing):
    return bytes(mix(crossing, 4096 + index) & 0xFF for index in range(96))


class Unclear(Exception):
    pass


class Case:
    """Script writer and model of one run, in core cycles of the testbench."""

    def __init__(self, name, start, slot=5, latency=2, board_path=False):
        self.name, self.slot, self.latency = name, slot, latency
        self.lines = [f"start {start} {slot} {latency}"] + ["board_path"] * board_path
        self.board_path = board_path
        self.now = 3 * start
        self.stream_start = self.now
        self.offset_register = self.offset_true = 400
        self.enabled = False
        self.hold = 0
        self.nolink = set()
        self.pending = []             # (decode cycle, true crossing, register offset)
        self.resets = []              # core resets as (first, last) cycle
        self.eth_windows = []         # Ethernet domain not ready, in core cycles
        self.last_start = None
        self.outstanding = []         # committed records not yet sent
        self.core_pending = 0
        self.eth_carried = 0
        self.records = []             # records in the order they must leave
        self.counts = {"accept": 0, "own": 0, "lost": 0, "unmatched": 0}
        self.dropped = 0
        self.sent = 0
        self.destination = {"ip": 0, "port": 50002, "mac": 0}
        self.reads = []
        self.cuts = 0
        self.blocked = {"core": False, "eth": False}
        self.timing_reset_cycles = None

    # script commands
    def own(self, after):
        """First own crossing at or after a crossing."""
        return after + (self.slot - after) % 36

    def until(self, crossing):
        # an accept is settled once a reset can no longer cut its copy
        self.lines.append(f"until {crossing}")
        self.now = 3 * crossing
        self.advance(self.now - 120)

    def offset(self, register, true):
        self.advance(self.now)
        if any(entry[0] > self.now for entry in self.pending):
            raise Unclear(f"{self.name}: offset changed with an accept pending")
        self.offset_register, self.offset_true = register, true
        self.lines.append(f"offset {register} {true}")

    def accept(self, crossing):
        cycle = 3 * (crossing + self.offset_true) + ACCEPT_DELAY
        if cycle <= self.now + 3:
            raise Unclear(f"{self.name}: accept for {crossing} scheduled in the past")
        self.pending.append((cycle, crossing, self.offset_register, False))
        self.lines.append(f"accept {crossing}")
        return cycle

    def accept_at(self, crossing, decode_crossing):
        cycle = 3 * decode_crossing + ACCEPT_DELAY
        if cycle <= self.now + 3:
            raise Unclear(f"{self.name}: accept for {crossing} scheduled in the past")
        self.pending.append((cycle, crossing, 0, True))
        self.lines.append(f"accept_at {crossing} {decode_crossing}")
        return cycle

    def no_good_link(self, crossing):
        self.nolink.add(crossing)
        self.lines.append(f"nolink {crossing}")

    def set_hold(self, value):
        self.advance(self.now)
        self.hold = value
        self.lines.append(f"hold {value}")

    def block(self, domain, value):
        # retained writes blocked before a reset: they have no effect, other writes do
        self.blocked[domain] = value
        self.lines.append(f"block {int(domain == 'eth')} {int(value)}")

    def core_write(self, address, value):
        self.advance(self.now)
        self.lines.append(f"core_write {address} {value}")
        if address == READOUT_CONTROL and self.blocked["core"]:
            return
        if address == READOUT_CONTROL:
            self.enabled = bool(value & 1)
        elif address == READOUT_DROPPED:
            self.dropped = 0
        elif ACCEPT_COUNT <= address <= ACCEPT_UNMATCHED_COUNT:
            self.counts[("accept", "own", "lost", "unmatched")[address - ACCEPT_COUNT]] = 0

    def eth_write(self, address, value):
        self.advance(self.now)
        if DESTINATION_IP <= address <= MAC_LOW and self.hold == 0 and len(self.outstanding) > 1:
            raise Unclear(f"{self.name}: destination changed while records are being sent")
        self.lines.append(f"eth_write {address} {value}")
        if address == READOUT_SENT:
            self.sent = 0
        elif self.blocked["eth"]:
            return
        elif address == DESTINATION_IP:
            self.destination["ip"] = value
        elif address == DESTINATION_PORT:
            self.destination["port"] = value & 0xFFFF
        elif address == MAC_HIGH:
            self.destination["mac"] = (self.destination["mac"] & MASK) | (value & 0xFFFF) << 32
        elif address == MAC_LOW:
            self.destination["mac"] = (self.destination["mac"] & ~MASK) | value

    def register(self, address):
        counts = self.counts
        values = {
            ACCEPT_COUNT: counts["accept"], ACCEPT_OWN_COUNT: counts["own"],
            ACCEPT_LOST_COUNT: counts["lost"], ACCEPT_UNMATCHED_COUNT: counts["unmatched"],
            READOUT_CONTROL: int(self.enabled), READOUT_OCCUPANCY: len(self.outstanding),
            READOUT_DROPPED: self.dropped, READOUT_SENT: self.sent,
            DESTINATION_IP: self.destination["ip"], DESTINATION_PORT: self.destination["port"],
            MAC_HIGH: self.destination["mac"] >> 32, MAC_LOW: self.destination["mac"] & MASK,
        }
        return values[address] & MASK

    def read(self, address, label):
        self.advance(self.now)
        domain = "eth" if READOUT_SENT <= address <= MAC_LOW else "core"
        self.lines.append(f"{domain}_read {address} 0 {label}")
        self.reads.append((domain, address, self.register(address), label))

    def core_reset(self, cycles, address, label):
        first = self.now + 1
        last = first + cycles
        self.resets.append((first, last))
        self.advance(last)
        self.dropped = 0
        self.stream_start = last + EVENT_CYCLES
        self.lines.append(f"core_reset {cycles} {address} {label}")
        self.reads.append(("core", address, self.register(address), label))
        self.now = last + 2

    def timing_reset_at_start(self, cycles):
        """A timing reset asserted in the cycle of the next copy start: the counters are cleared,
        and that copy is discarded and counted as lost."""
        self.advance(self.now)
        self.timing_reset_cycles = cycles
        self.lines.append(f"timing_reset_at_start {cycles}")

    def eth_reset(self, cycles, address, label):
        first = self.now + 1
        release = first + cycles * ETH_NS / CORE_NS
        self.eth_windows.append((first, release + 4))
        # records committed before the release are flushed with their carried counts
        self.advance(release + 4, commit_before=release)
        if self.hold == 2 and self.outstanding:
            self.cuts += 1
        for record in self.outstanding:
            self.eth_carried += 1 + record["core_dropped"]
            self.dropped += 1
        self.outstanding = []
        self.sent = 0
        self.lines.append(f"eth_reset {cycles} {address} {label}")
        self.reads.append(("eth", address, self.register(address), label))
        self.now = int(release) + 3

    def drain(self, crossings=None):
        """Let every committed record leave, then check that the sender is idle."""
        self.advance(self.now)
        if self.hold:
            raise Unclear(f"{self.name}: drain while the sender is held")
        self.until(self.now // 3 + (crossings or 80 + 620 * len(self.outstanding)))
        for record in self.outstanding:
            record["dropped"] = min(record["core_dropped"] + self.eth_carried, 0xFFFF)
            record["destination"] = record["destination"] or dict(self.destination)
            self.eth_carried = 0
            self.records.append(record)
            self.sent += 1
        self.outstanding = []
        self.lines.append("idle")

    # model of the accepts, in order of decode
    def in_reset(self, cycle):
        return any(first <= cycle <= last for first, last in self.resets)

    def near(self, value, limit, what):
        if abs(value - limit) <= BAND:
            raise Unclear(f"{self.name}: {what} is {value - limit} cycles from its limit")

    def advance(self, until, commit_before=None):
        for entry in sorted(self.pending):
            cycle, crossing, register, given = entry
            if cycle > until:
                break
            if commit_before is not None and cycle > commit_before - 110 - BAND:
                self.near(cycle + 110, commit_before, "a commit against an Ethernet release")
                if cycle + 110 > commit_before:
                    break
            self.pending.remove(entry)
            self.decode(cycle, crossing, register, given)

    def decode(self, cycle, true_crossing, register, given=False):
        self.counts["accept"] += 1
        valid_from = max([self.stream_start] + [last + EVENT_CYCLES for first, last in self.resets if last < cycle])
        for first, last in self.resets:
            self.near(cycle, first, "an L1A against a core reset")
            self.near(cycle, last + EVENT_CYCLES, "an L1A against the first valid crossing")
        if self.in_reset(cycle) or cycle < valid_from:
            self.counts["unmatched"] += 1
            return
        accepted = true_crossing if given else true_crossing + self.offset_true - register
        if (accepted - self.slot) % 36:
            return
        self.counts["own"] += 1
        number = self.counts["own"]
        if not self.enabled:
            return
        # a copy reads the ring for 106 of the 108 cycles between own crossings
        if self.last_start is not None and cycle - self.last_start <= EVENT_CYCLES - 3:
            self.counts["lost"] += 1
            return
        t_ref = 3 * (accepted + self.latency)
        age = cycle - t_ref
        for limit, what in ((RESULTS_FINAL, "final"), (OVERWRITE, "overwrite"), (OVERWRITE - COPY, "copy end")):
            self.near(age, limit, f"the accept of {accepted} against its {what}")
        self.near(t_ref, valid_from, "an event against the first valid crossing")
        exists = t_ref >= valid_from and accepted not in self.nolink
        if not exists or age < RESULTS_FINAL or age >= OVERWRITE:
            self.counts["lost"] += 1
            return
        for first, last in self.eth_windows:
            self.near(cycle, first, "a decision against an Ethernet reset")
            self.near(cycle, last, "a decision against an Ethernet release")
        eth_ready = not any(first <= cycle <= last for first, last in self.eth_windows)
        if self.hold == 0 and len(self.outstanding) >= 7:
            raise Unclear(f"{self.name}: derandomizer near full while the sender runs")
        if len(self.outstanding) >= 8 or not eth_ready:
            self.dropped += 1
            self.core_pending = min(self.core_pending + 1, 0xFFFF)
            return
        self.last_start = cycle
        for first, last in self.resets:
            self.near(first, cycle + 110, "a core reset against a commit")
        if any(cycle < first <= cycle + 110 for first, last in self.resets):
            self.counts["lost"] += 1
            return
        if age + COPY >= OVERWRITE:
            self.counts["lost"] += 1
            return
        if self.timing_reset_cycles is not None:
            self.timing_reset_cycles = None
            self.counts = {"accept": 0, "own": 0, "lost": 1, "unmatched": 0}
            return
        # the sender takes the destination when it loads a record, at once when it is idle
        destination = None if self.outstanding else dict(self.destination)
        self.outstanding.append({"crossing": accepted, "accept": number, "core_dropped": self.core_pending,
                                 "destination": destination})
        self.core_pending = 0

    def finish(self):
        self.advance(self.now + 10 ** 9)
        return {
            "name": self.name, "slot": self.slot, "cuts": self.cuts, "reads": self.reads,
            "board_path": self.board_path,
            "records": [{"crossing": r["crossing"], "accept": r["accept"], "dropped": r["dropped"],
                         "destination": r["destination"]} for r in self.records],
        }


def setup(case, port=50002):
    case.core_write(READOUT_CONTROL, 1)
    case.eth_write(DESTINATION_IP, 0x0A000102)
    case.eth_write(DESTINATION_PORT, port)
    case.eth_write(MAC_HIGH, 0x0200)
    case.eth_write(MAC_LOW, 0x5E0000A1)


def read_all(case, label):
    for address in (ACCEPT_COUNT, ACCEPT_OWN_COUNT, ACCEPT_LOST_COUNT, ACCEPT_UNMATCHED_COUNT,
                    READOUT_CONTROL, READOUT_OCCUPANCY, READOUT_DROPPED, READOUT_SENT, DESTINATION_IP,
                    DESTINATION_PORT, MAC_HIGH, MAC_LOW):
        case.read(address, f"{label}_{address:04x}")


def offsets_case():
    """Offsets 399 to 402 and the largest supported, each with an accept of a crossing that is
    not own; then offsets past the limit, where the slot is overwritten during the copy or
    before the lookup."""
    case = Case("offsets", start=100)
    setup(case)
    crossing = case.own(120)
    for offset in (399, 400, 401, 402, 540, 560, 600):
        case.offset(offset, offset)
        fire = case.accept(crossing) // 3
        case.accept(crossing + 7)
        case.until(fire + 40)
        crossing += 36 * 4
    case.drain()
    read_all(case, "end")
    return case


def mismatch_case():
    """Register offset one away from the true one, both ways: own crossings are not read out and
    a neighbour's accept reads out an own crossing that was never accepted."""
    case = Case("mismatch", start=3300)
    setup(case, port=50123)
    # across the orbit wrap, and one event without a good link
    crossing = case.own(3530)
    case.accept(crossing)
    case.no_good_link(crossing + 36)
    case.accept(crossing + 36)
    fire = case.accept(crossing + 72) // 3
    case.until(fire + 40)
    crossing = case.own(fire + 80 - 400)
    for register, true in ((400, 401), (401, 400)):
        case.offset(register, true)
        case.accept(crossing)
        neighbour = crossing + 36 + (true - register) * -1
        fire = case.accept(neighbour) // 3
        case.until(fire + 40)
        crossing += 36 * 4
    case.offset(400, 400)
    case.drain()
    # disabled: counted as own only
    case.core_write(READOUT_CONTROL, 0)
    crossing = case.own(case.now // 3 - 380)
    fire = case.accept(crossing) // 3
    case.until(fire + 40)
    case.core_write(READOUT_CONTROL, 1)
    case.core_write(ACCEPT_COUNT, 0)
    # retained writes while blocked
    case.block("core", True)
    case.core_write(READOUT_CONTROL, 0)
    case.core_write(READOUT_DROPPED, 0)
    case.block("core", False)
    case.block("eth", True)
    case.eth_write(DESTINATION_PORT, 50999)
    case.eth_write(READOUT_SENT, 0)
    case.block("eth", False)
    read_all(case, "end")
    return case


def window_case():
    """Input latency of 330 crossings: an offset of 399 finds its results final, 380 does not."""
    case = Case("window", start=200, slot=17, latency=330)
    setup(case)
    crossing = case.own(240)
    for offset in (399, 380, 399):
        case.offset(offset, offset)
        fire = case.accept(crossing) // 3
        case.until(fire + 40)
        crossing += 36 * 3
    case.drain()
    read_all(case, "end")
    return case


def burst_case():
    """Accepts for four own crossings in a row, 36 crossings apart: each is copied in turn. Then
    own accepts one and 35 crossings after one being copied: both are lost."""
    case = Case("burst", start=100, slot=0)
    setup(case)
    crossing = case.own(130)
    fire = 0
    for index in range(4):
        fire = case.accept(crossing + 36 * index) // 3
    case.until(fire + 40)
    crossing = case.own(case.now // 3 + 40 - 400)
    decode = crossing + 400
    case.accept_at(crossing, decode)
    case.accept_at(crossing + 36, decode + 1)
    case.accept_at(crossing + 72, decode + 36)
    case.accept_at(crossing + 108, decode + 71)
    case.until(decode + 120)
    case.drain()
    read_all(case, "end")
    return case


def full_case():
    """With the sender held, eight records fill the derandomizer and three more are dropped;
    the first record sent after that carries nothing, the next new one carries three. A new
    destination written during the hold applies from the second record, because the first was
    already loaded."""
    case = Case("full", start=100, slot=11)
    setup(case)
    case.set_hold(1)
    crossing = case.own(130)
    fire = 0
    for index in range(11):
        fire = case.accept(crossing + 72 * index) // 3
    case.until(fire + 40)
    case.read(READOUT_OCCUPANCY, "held_occupancy")
    case.read(READOUT_DROPPED, "held_dropped")
    case.eth_write(DESTINATION_IP, 0x0A000103)
    case.set_hold(0)
    case.drain()
    fire = case.accept(case.own(case.now // 3 - 300)) // 3
    case.until(fire + 40)
    case.drain()
    read_all(case, "end")
    return case


def core_reset_case():
    """A core reset in the middle of a copy: the record is not committed and counts as lost,
    the records already waiting are still sent, an L1A during the reset is unmatched, and an
    access in the first cycle after the reset sees the retained counters."""
    case = Case("core_reset", start=100, slot=3)
    setup(case)
    case.set_hold(1)
    crossing = case.own(130)
    case.accept(crossing)
    fire = case.accept(crossing + 36)
    case.until((fire + 50) // 3)
    case.core_reset(20, ACCEPT_LOST_COUNT, "after_core_reset_lost")
    # an accept while the core is in reset, and an event from before it
    fire = case.accept(case.now // 3 + 20 - 400)
    case.until(fire // 3 - 8)
    case.core_reset(40, READOUT_CONTROL, "after_core_reset_control")
    case.accept(crossing + 72 * 2)
    fire = case.accept(case.own(case.now // 3 + 60)) // 3
    case.until(fire + 40)
    case.set_hold(0)
    case.drain()
    read_all(case, "end")
    return case


def timing_reset_case():
    """A timing reset in the cycle of a copy start, which can tear the accept number that the
    copy takes: the record is discarded and counted as lost, the counters restart from 0, and the
    records before and after it are sent."""
    case = Case("timing_reset", start=100, slot=4)
    setup(case)
    crossing = case.own(130)
    fire = case.accept(crossing) // 3
    case.until(fire + 40)
    fire = case.accept(crossing + 72) // 3
    case.timing_reset_at_start(20)
    case.until(fire + 60)
    fire = case.accept(crossing + 144) // 3
    case.until(fire + 40)
    case.drain()
    read_all(case, "end")
    return case


def eth_reset_case():
    """An Ethernet reset while one record is on the wire and two wait: all three are dropped and
    counted, an accept while the Ethernet domain is not ready is dropped too, and the next record
    carries all four. The record after it is loaded while the first is still in the MAC and carries
    none. An access in the first cycle after the reset sees READOUT_SENT cleared."""
    case = Case("eth_reset", start=100, slot=8)
    setup(case)
    crossing = case.own(130)
    fire = case.accept(crossing) // 3
    case.until(fire + 40)
    case.drain()
    case.set_hold(2)
    crossing = case.own(case.now // 3 + 40 - 400)
    fire = 0
    for index in range(3):
        fire = case.accept(crossing + 72 * index) // 3
    case.until(fire + 60)
    case.read(READOUT_OCCUPANCY, "held_occupancy")
    # an accept decided in the middle of the reset
    dropped = case.own(case.now // 3 + 80 - 400)
    decode = case.accept(dropped)
    case.until((decode - 30) // 3)
    case.eth_reset(80, READOUT_SENT, "after_eth_reset_sent")
    case.set_hold(1)
    case.read(DESTINATION_IP, "after_eth_reset_ip")
    case.until(case.now // 3 + 10)
    case.read(READOUT_DROPPED, "after_eth_reset_dropped")
    crossing = case.own(case.now // 3 + 40 - 400)
    case.accept(crossing)
    fire = case.accept(crossing + 72) // 3
    case.until(fire + 40)
    case.set_hold(0)
    case.drain()
    read_all(case, "end")
    return case


def drops_case():
    """Own accepts on eleven consecutive own crossings with the sender held: eight records wait
    and three accepts are dropped, the first of them while the eighth record is still checked.
    After the drain the next record carries all three, and the one after it, copied while the
    record before is checked, carries none."""
    case = Case("drops", start=100, slot=20)
    setup(case)
    case.set_hold(1)
    crossing = case.own(130)
    fire = 0
    for index in range(11):
        fire = case.accept(crossing + 36 * index) // 3
    case.until(fire + 40)
    case.read(READOUT_OCCUPANCY, "held_occupancy")
    case.read(READOUT_DROPPED, "held_dropped")
    case.set_hold(0)
    case.drain()
    crossing = case.own(case.now // 3 + 40 - 400)
    case.accept(crossing)
    fire = case.accept(crossing + 36) // 3
    case.until(fire + 40)
    case.drain()
    read_all(case, "end")
    return case


def eth_flush_case():
    """Own accepts on fourteen consecutive own crossings with the sender held. Eight records
    wait, the ninth and tenth accepts find the derandomizer full, and an Ethernet reset flushes
    the eight while the eleventh and twelfth are dropped. The thirteenth and fourteenth are copied
    after the release: the first record carries the eight flushed and the four dropped, and the
    second, copied while the first is checked, carries none."""
    case = Case("eth_flush", start=100, slot=26)
    setup(case)
    case.set_hold(1)
    crossing = case.own(130)
    decodes = [case.accept(crossing + 36 * index) for index in range(14)]
    case.until((decodes[9] + 30) // 3)
    case.eth_reset(215, READOUT_SENT, "after_eth_reset_sent")
    case.until(decodes[13] // 3 + 40)
    case.read(READOUT_DROPPED, "held_dropped")
    case.set_hold(0)
    case.drain()
    read_all(case, "end")
    return case


def discard_case():
    """Drops stay waiting when the copy that took them is lost. Two accepts are dropped while the
    Ethernet domain is not ready, the next copy is discarded at its tag check, and the own accept
    copied during that check carries both. One more accept is dropped during a second Ethernet
    reset, the copy after it is cut by a core reset, and the record after that carries it."""
    case = Case("discard", start=100, slot=33)
    setup(case)
    crossing = case.own(130)
    first = case.accept(crossing)
    case.accept(crossing + 36)
    case.until((first - 60) // 3)
    case.eth_reset(260, READOUT_SENT, "after_eth_reset_sent")

    # the slot of the first is overwritten during its copy, the second is copied in its check
    discarded = case.own(case.now // 3 + 100 - 560)
    decode = discarded + 560
    case.accept_at(discarded, decode)
    case.accept_at(case.own(decode + 36 - 400), decode + 36)
    case.until(decode + 80)
    case.drain()

    fire = case.accept(case.own(case.now // 3 + 40 - 400))
    case.until((fire - 60) // 3)
    case.eth_reset(200, READOUT_SENT, "after_second_reset_sent")
    fire = case.accept(case.own(case.now // 3 + 40 - 400))
    case.until((fire + 50) // 3)
    case.core_reset(20, READOUT_DROPPED, "after_core_reset_dropped")
    fire = case.accept(case.own(case.now // 3 + 60)) // 3
    case.until(fire + 40)
    case.drain()
    read_all(case, "end")
    return case


def random_case():
    """Rounds of six own accepts on random own crossings at a random offset, with accepts of
    other crossings in between, held and then drained."""
    case = Case("random", start=1000, slot=29, latency=40)
    setup(case)
    pick = random.Random(20261221)
    for _ in range(4):
        offset = pick.choice((399, 400, 401, 402, 450, 500, 540))
        case.offset(offset, offset)
        case.set_hold(1)
        crossing = case.own(max(case.now // 3 + 20 - offset, 1000))
        fire = 0
        for _ in range(6):
            crossing += 36 * pick.randint(1, 5)
            fire = case.accept(crossing) // 3
            case.accept(crossing + pick.randint(1, 35))
        case.until(fire + 40)
        case.read(READOUT_OCCUPANCY, "round_occupancy")
        case.set_hold(0)
        case.drain()
    read_all(case, "end")
    return case


def rate_case():
    """Eight records queued while the sender is held, then sent back to back through the board's
    transmit arbiter and MAC: every record must take no longer than its wire time."""
    case = Case("rate", start=100, slot=14, board_path=True)
    setup(case)
    case.set_hold(1)
    crossing = case.own(130)
    fire = 0
    for index in range(8):
        fire = case.accept(crossing + 72 * index) // 3
    case.until(fire + 40)
    case.read(READOUT_OCCUPANCY, "held_occupancy")
    case.set_hold(0)
    case.drain()
    read_all(case, "end")
    return case


CASES = (offsets_case, mismatch_case, window_case, burst_case, full_case, core_reset_case, timing_reset_case,
         eth_reset_case, drops_case, eth_flush_case, discard_case, random_case, rate_case)


def generate(directory):
    directory.mkdir(parents=True, exist_ok=True)
    names = []
    for build in CASES:
        case = build()
        expected = case.finish()
        (directory / f"{case.name}.script").write_text("\n".join(case.lines) + "\n")
        (directory / f"{case.name}.json").write_text(json.dumps(expected, indent=1))
        names.append(case.name)
    (directory / "cases.txt").write_text("\n".join(names) + "\n")


# checks of a log against the expected records
PACKET = re.compile(r"^packet (\d+) ([0-9a-f]{12}) ([0-9a-f]{8}) (\d+) (\d+) (\d+) ([0-9a-f]*)$")
REGISTER = re.compile(r"^reg (core|eth) ([0-9a-f]{4}) ([0-9a-f]{8}) (\S+)$")
WIRE = re.compile(r"^wire (\d+) ([0-9a-f]*)$")
CHECKS = ("log", "udp", "records", "header", "dropped", "payload", "status", "towers", "registers", "frame",
          "rate")


def ones_complement_sum(data):
    total = sum(int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def decode_wire(start, data, failures):
    """The UDP datagram of one frame as the MAC sent it, as a packet tuple, or None."""
    where = f"frame at Ethernet cycle {start}"
    if data[:8] != bytes([0x55] * 7 + [0xD5]):
        failures["frame"].append(f"{where}: preamble {data[:8].hex()}")
        return None
    frame = data[8:]
    if len(frame) < 64 or zlib.crc32(frame[:-4]).to_bytes(4, "little") != frame[-4:]:
        failures["frame"].append(f"{where}: {len(frame)} bytes, FCS {frame[-4:].hex()}")
        return None
    ip, udp = frame[14:34], frame[34:42]
    length = int.from_bytes(udp[4:6], "big") - 8
    faults = []
    if int.from_bytes(frame[6:12], "big") != BOARD_MAC or frame[12:14] != b"\x08\x00":
        faults.append("source MAC or EtherType")
    if ip[0] != 0x45 or ip[6:10] != b"\x40\x00\x40\x11" or int.from_bytes(ip[12:16], "big") != BOARD_IP:
        faults.append("IPv4 fields")
    if ones_complement_sum(ip) != 0xFFFF:
        faults.append("IPv4 header checksum")
    if int.from_bytes(ip[2:4], "big") != length + 28 or udp[6:8] != b"\x00\x00" or len(frame) != 46 + length:
        faults.append("lengths or UDP checksum")
    if faults:
        failures["frame"].append(f"{where}: {', '.join(faults)}")
        return None
    return (str(start), frame[0:6].hex(), ip[16:20].hex(), str(int.from_bytes(udp[0:2], "big")),
            str(int.from_bytes(udp[2:4], "big")), str(length), frame[42:42 + length].hex())


def record_periods(packets):
    """Ethernet cycles from each record's part 0 to its part 1 and to the next record's part 0."""
    starts = [int(packet[0]) for packet in packets]
    parts = [starts[index + 1] - starts[index] for index in range(0, len(starts) - 1, 2)]
    records = [starts[index + 2] - starts[index] for index in range(0, len(starts) - 2, 2)]
    return parts, records


def expected_part(record, part, slot):
    crossing = record["crossing"]
    header = bytearray(16)
    header[0:2] = (1).to_bytes(2, "big")
    header[2] = part
    header[3] = slot
    header[4:8] = record["accept"].to_bytes(4, "big")
    header[8:10] = (crossing % ORBIT).to_bytes(2, "big")
    header[10:12] = record["dropped"].to_bytes(2, "big")
    header[12] = GEOGRAPHIC_ADDRESS
    header[13] = JETS
    header[14:16] = (PART_LENGTH[part] - 16).to_bytes(2, "big")
    image = towers(crossing)
    if part == 0:
        return bytes(header) + payload(crossing) + link_status(crossing) + image[:768]
    return bytes(header) + image[768:]


def compare(log_text, expected):
    failures = {check: [] for check in CHECKS}
    packets, registers, cuts, done = [], [], 0, False
    for line in log_text.splitlines():
        if match := PACKET.match(line):
            packets.append(match.groups())
        elif match := WIRE.match(line):
            packet = decode_wire(int(match.group(1)), bytes.fromhex(match.group(2)), failures)
            if packet:
                packets.append(packet)
        elif match := REGISTER.match(line):
            registers.append(match.groups())
        elif line.startswith("cut "):
            cuts += 1
        elif line.startswith("done "):
            done = True
        elif line.strip():
            failures["log"].append(line)
    if not done:
        failures["log"].append("the run did not finish")
    if cuts != expected["cuts"]:
        failures["log"].append(f"{cuts} datagrams cut by a reset, {expected['cuts']} expected")

    records = expected["records"]
    if len(packets) != 2 * len(records):
        failures["records"].append(f"{len(packets)} datagrams, {2 * len(records)} expected")
    for index, record in enumerate(records):
        for part in (0, 1):
            if 2 * index + part >= len(packets):
                break
            _, mac, ip, source, destination, length, data = packets[2 * index + part]
            got = bytes.fromhex(data)
            want = expected_part(record, part, expected["slot"])
            where = f"record {index} part {part}"
            fields = (int(mac, 16), int(ip, 16), int(source), int(destination), int(length))
            wanted = (record["destination"]["mac"], record["destination"]["ip"], SOURCE_PORT,
                      record["destination"]["port"], PART_LENGTH[part])
            if fields != wanted:
                failures["udp"].append(f"{where}: fields {fields}, expected {wanted}")
            if len(got) != len(want):
                failures["udp"].append(f"{where}: {len(got)} bytes")
                continue
            if got[2] != part or got[8:10] != want[8:10]:
                failures["records"].append(f"{where}: part {got[2]} crossing {got[8:10].hex()}, "
                                           f"expected {part} {want[8:10].hex()}")
            spans = [("header", 0, 10), ("dropped", 10, 12), ("header", 12, 16)]
            if part == 0:
                spans += [("payload", 16, 112), ("status", 112, 144), ("towers", 144, 912)]
            else:
                spans += [("towers", 16, 784)]
            for check, first, last in spans:
                if got[first:last] != want[first:last]:
                    offset = next(i for i in range(first, last) if got[i] != want[i])
                    failures[check].append(f"{where}: byte {offset} is {got[offset]:#04x}, "
                                           f"expected {want[offset]:#04x}")

    # records back to back must each leave within their wire time
    if expected.get("board_path"):
        parts, records = record_periods(packets)
        if not records:
            failures["rate"].append("no two records to measure")
        for index, period in enumerate(parts):
            if period > PART_WIRE[0]:
                failures["rate"].append(f"record {index}: part 1 starts {period} cycles after part 0, "
                                        f"{PART_WIRE[0]} at most")
        for index, period in enumerate(records):
            if period > RECORD_WIRE:
                failures["rate"].append(f"record {index + 1}: starts {period} cycles after the one before, "
                                        f"{RECORD_WIRE} at most")

    wanted = expected["reads"]
    if len(registers) != len(wanted):
        failures["registers"].append(f"{len(registers)} register reads, {len(wanted)} expected")
    for got, want in zip(registers, wanted):
        domain, address, value, label = want
        if (got[0], int(got[1], 16), int(got[2], 16), got[3]) != (domain, address, value, label):
            failures["registers"].append(f"{label}: {got[2]}, expected {value:08x}")
    return failures


def report(name, failures):
    total = 0
    for check in CHECKS:
        for message in failures[check][:5]:
            print(f"{name}: {check}: {message}")
        total += len(failures[check])
    return total


def check(directory, logs):
    failed = 0
    for name in (directory / "cases.txt").read_text().split():
        expected = json.loads((directory / f"{name}.json").read_text())
        log = logs / f"{name}.log"
        text = log.read_text() if log.exists() else ""
        count = report(name, compare(text, expected))
        records = len(expected["records"])
        print(f"{logs.name}/{name}: {records} records, {len(expected['reads'])} register reads, "
              f"{'FAIL' if count else 'pass'}")
        if expected.get("board_path"):
            print_rate(f"{logs.name}/{name}", text)
        failed += bool(count)
    return failed


def print_rate(name, text):
    failures = {check: [] for check in CHECKS}
    packets = [decode_wire(int(match.group(1)), bytes.fromhex(match.group(2)), failures)
               for match in map(WIRE.match, text.splitlines()) if match]
    parts, records = record_periods([packet for packet in packets if packet])
    if records:
        longest = max(records)
        print(f"{name}: record period {min(records)} to {longest} Ethernet cycles "
              f"({longest * ETH_NS / 1e3:.3f} us at most, {1e6 / (longest * ETH_NS):.2f} kHz sustained), "
              f"part 1 after {min(parts)} to {max(parts)}, limit {RECORD_WIRE} and {PART_WIRE[0]}")


def planted(directory):
    """Each check must fail on a log with one fault that it is meant to see."""
    expected = json.loads((directory / "eth_reset.json").read_text())
    text = (directory / "eth_reset.log").read_text()
    lines = text.splitlines()
    first = next(i for i, line in enumerate(lines) if line.startswith("packet "))
    second = next(i for i, line in enumerate(lines) if line.startswith("packet ") and i > first)
    last_packet = max(i for i, line in enumerate(lines) if line.startswith("packet "))
    register = next(i for i, line in enumerate(lines) if line.startswith("reg "))

    def byte_changed(index, offset):
        fields = lines[index].split(" ")
        data = bytearray.fromhex(fields[7])
        data[offset] ^= 0x40
        fields[7] = data.hex()
        return "\n".join(lines[:index] + [" ".join(fields)] + lines[index + 1:])

    def field_changed(index, position, value):
        fields = lines[index].split(" ")
        fields[position] = value
        return "\n".join(lines[:index] + [" ".join(fields)] + lines[index + 1:])

    faults = {
        "log": text.replace("done", "error planted"),
        "udp": field_changed(first, 5, "50003"),
        "records": "\n".join(lines[:first] + lines[second + 1:]),
        "header": byte_changed(first, 5),
        "dropped": byte_changed(last_packet, 11),
        "payload": byte_changed(first, 40),
        "status": byte_changed(first, 120),
        "towers": byte_changed(second, 500),
        "registers": field_changed(register, 3, "0000abcd"),
    }
    # the frame and rate checks on the case sent through the board's transmit path
    rate_expected = json.loads((directory / "rate.json").read_text())
    rate_lines = (directory / "rate.log").read_text().splitlines()
    wires = [i for i, line in enumerate(rate_lines) if line.startswith("wire ")]

    def wire_changed(index, start_shift, flip):
        _, start, data = rate_lines[index].split(" ")
        frame = bytearray.fromhex(data)
        frame[-1] ^= flip
        line = f"wire {int(start) + start_shift} {frame.hex()}"
        return "\n".join(rate_lines[:index] + [line] + rate_lines[index + 1:])

    faults["frame"] = wire_changed(wires[0], 0, 0x01)
    faults["rate"] = wire_changed(wires[-2], 60, 0)
    missed = 0
    for check_name, fault in faults.items():
        failures = compare(fault, rate_expected if check_name in ("frame", "rate") else expected)
        caught = bool(failures[check_name])
        print(f"planted {check_name}: {'caught' if caught else 'MISSED'}")
        missed += not caught
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("generate", "check", "planted"))
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--logs", type=pathlib.Path, help="folder of the logs, the case folder if not given")
    arguments = parser.parse_args()
    if arguments.action == "generate":
        try:
            generate(arguments.directory)
        except Unclear as error:
            print(f"readout_cases: {error}", file=sys.stderr)
            return 1
        return 0
    if arguments.action == "check":
        return 1 if check(arguments.directory, arguments.logs or arguments.directory) else 0
    return 1 if planted(arguments.directory) else 0


if __name__ == "__main__":
    sys.exit(main())
