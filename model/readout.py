from dataclasses import dataclass, field

import numpy as np

from . import board, frames
from .jets import ETA_COUNT, PHI_COUNT

RECORD_FORMAT = 1
SOURCE_PORT = 50002
HEADER_BYTES = 16
PART_BYTES = (912, 784)
ROWS_PER_PART = 12
RECORD_BYTES = sum(PART_BYTES)

# ring and derandomizer
RING_EVENTS = 16
RING_CROSSINGS = RING_EVENTS * frames.CROSSING_STEP
RESULTS_FINAL = 59
RING_OVERWRITE = RING_CROSSINGS + 9
LARGEST_OFFSET = 540
MARGIN_OFFSET = 548
COPY_CYCLES = 106
DERANDOMIZER_RECORDS = 8
DEFAULT_OFFSET = 400

# the L1A is decoded up to 8 cycles into its crossing, and its record committed 111 cycles later
COMMIT_CROSSINGS = -(-(8 + 111) // 3)

# preamble and SFD 8, MAC header 14, IPv4 20, UDP 8, FCS 4, gap 12
FRAME_OVERHEAD = 66
BYTE_PS = 8000
BUNCH_PERIOD_PS = 24950

# memory windows
PLAYBACK_BASE = 0x4000
PLAYBACK_WORDS = 384
SPY_BASE = 0x8000
SPY_WORDS = 416
MEMORY_EVENTS = 32


def part_wire_ps(part):
    return (PART_BYTES[part] + FRAME_OVERHEAD) * BYTE_PS


RECORD_WIRE_PS = part_wire_ps(0) + part_wire_ps(1)


def sustained_rate_hz():
    return 1e12 / RECORD_WIRE_PS


# link status byte

def link_status_byte(status):
    value = int(status.bad)
    value |= int(not status.aligned) << 1
    value |= int(status.aligned and status.first_error < frames.FRAME_SYMBOLS) << 2
    value |= int(status.flag_only) << 3
    value |= int(status.error_flag) << 4
    return value


def output_payloads(result, release=1):
    # error frames carry a zero payload, and the record holds what the link sent
    payloads = []
    for link in range(board.OUTPUT_LINKS):
        symbols = result.output_symbols(link, release)
        payloads.append(bytes(byte for byte, _ in symbols[frames.HEADER_SYMBOLS:]))
    return payloads


# record packets

@dataclass
class Record:
    accept_number: int
    crossing: int
    dropped: int
    result: object = None
    parts: tuple = None
    start_ps: int = None
    slot: int = None


def record_header(part, slot, accept_number, crossing, dropped, geographic_address, jets, length):
    header = bytearray()
    header += RECORD_FORMAT.to_bytes(2, "big")
    header += bytes([part, slot])
    header += (accept_number & 0xFFFFFFFF).to_bytes(4, "big")
    header += crossing.to_bytes(2, "big")
    header += min(dropped, 0xFFFF).to_bytes(2, "big")
    header += bytes([geographic_address, jets])
    header += length.to_bytes(2, "big")
    return bytes(header)


def record_parts(result, slot, accept_number, dropped, geographic_address, release=1):
    """The two UDP payloads of one record."""
    jets = board.JETS_RELEASE[release]
    towers = np.asarray(result.towers, dtype=np.int64).reshape(ETA_COUNT, PHI_COUNT)
    if towers.min() < 0 or towers.max() > 255:
        raise ValueError("towers are 8-bit")
    link_bytes = bytes(link_status_byte(status) for status in result.links)
    payload_0, payload_1 = output_payloads(result, release)

    body_0 = payload_0 + payload_1 + link_bytes + towers[:ROWS_PER_PART].astype(np.uint8).tobytes()
    body_1 = towers[ROWS_PER_PART:].astype(np.uint8).tobytes()
    parts = []
    for part, body in enumerate((body_0, body_1)):
        header = record_header(part, slot, accept_number, result.crossing, dropped, geographic_address,
                               jets, len(body))
        parts.append(header + body)
        assert len(parts[-1]) == PART_BYTES[part]
    return tuple(parts)


def parse_record_part(data):
    if len(data) < HEADER_BYTES:
        raise ValueError("record part shorter than its header")
    fields = dict(
        format=int.from_bytes(data[0:2], "big"), part=data[2], slot=data[3],
        accept_number=int.from_bytes(data[4:8], "big"), crossing=int.from_bytes(data[8:10], "big"),
        dropped=int.from_bytes(data[10:12], "big"), geographic_address=data[12], jets=data[13],
        length=int.from_bytes(data[14:16], "big"))
    fields["body"] = bytes(data[HEADER_BYTES:])
    return fields


# accepts

@dataclass
class RingEvent:
    crossing: int
    t_ref: int
    result: object


@dataclass
class AcceptOutcome:
    crossing_index: int
    offset: int
    named: int
    kind: str
    accept_number: int = None
    event: RingEvent = None
    commit_index: int = None
    slot: int = None


@dataclass
class ReadoutResult:
    outcomes: list
    records: list
    counters: dict = field(default_factory=dict)


def named_crossing(crossing_index, offset, bcr_offset=0):
    return (crossing_index + bcr_offset - offset) % frames.ORBIT


def own(crossing, slot):
    return (crossing - slot) % frames.CROSSING_STEP == 0


def ring_lookup(events, crossing_index, named):
    """Kind of the lookup of crossing named, decoded in crossing_index, and the event found."""
    found = None
    for event in events:
        if event.crossing == named and event.t_ref <= crossing_index:
            if found is None or event.t_ref > found.t_ref:
                found = event
    if found is None:
        return "lost", None
    age = crossing_index - found.t_ref
    if RESULTS_FINAL <= age <= LARGEST_OFFSET:
        return "found", found
    # between the largest supported offset and an overwrite during the copy either may happen
    if LARGEST_OFFSET < age <= MARGIN_OFFSET:
        return "margin", found
    return "lost", found


def readout(accepts, events, slot, geographic_address=None, enabled=True, release=1, bcr_offset=0,
            record_ps=RECORD_WIRE_PS, bunch_ps=BUNCH_PERIOD_PS, first_accept_number=0, invalid=(),
            slot_changes=()):
    """Outcome of every L1A, the records sent and the counters.

    accepts holds (crossing_index, offset) pairs, crossing_index counted from the crossing that
    carried the BCR. events are the ring events of the case. The sender is taken to send records
    back to back, one per record_ps, so a record leaves the derandomizer record_ps after it
    started, and nothing else shares the transmitter. A record carries the drops counted since
    the record committed before it, because the count waiting for the next record is written into
    the record by the copy. invalid holds (first, last) spans of crossing indices in which the
    crossing counter is not valid, from a core reset to the first BCR after it, and an accept
    decoded there is unmatched. slot_changes holds (first, slot) pairs for a slot that a BCR
    applies: an accept decoded in crossing index first or later is tested with that slot, and its
    record carries it.
    """
    geographic_address = slot if geographic_address is None else geographic_address
    outcomes, records = [], []
    counters = dict(accept=0, own=0, lost=0, unmatched=0, dropped=0, sent=0)
    own_count = first_accept_number
    waiting = []
    sender_free_ps = 0
    dropped_since = 0

    def drain(until_ps):
        nonlocal sender_free_ps
        while waiting:
            start = max(sender_free_ps, waiting[0][0])
            if start > until_ps:
                break
            commit_ps, outcome, carried = waiting.pop(0)
            sender_free_ps = start + record_ps
            records.append(Record(outcome.accept_number, outcome.event.crossing, carried,
                                  outcome.event.result, start_ps=start, slot=outcome.slot))
            counters["sent"] += 1

    def occupancy(at_ps):
        busy = 1 if sender_free_ps > at_ps else 0
        return len(waiting) + busy

    def slot_at(crossing_index):
        in_use = slot
        for first, value in sorted(slot_changes):
            if crossing_index >= first:
                in_use = value
        return in_use

    for crossing_index, offset in sorted(accepts):
        named = named_crossing(crossing_index, offset, bcr_offset)
        counters["accept"] += 1
        outcome = AcceptOutcome(crossing_index, offset, named, "not_own", slot=slot_at(crossing_index))
        outcomes.append(outcome)
        if any(first <= crossing_index <= last for first, last in invalid):
            outcome.kind = "unmatched"
            counters["unmatched"] += 1
            continue
        if not own(named, outcome.slot):
            continue
        own_count += 1
        counters["own"] += 1
        outcome.accept_number = own_count
        if not enabled:
            outcome.kind = "disabled"
            continue
        kind, event = ring_lookup(events, crossing_index, named)
        outcome.event = event
        if kind != "found":
            outcome.kind = kind
            if kind == "lost":
                counters["lost"] += 1
            continue

        outcome.commit_index = crossing_index + COMMIT_CROSSINGS
        commit_ps = outcome.commit_index * bunch_ps
        drain(commit_ps)
        if occupancy(commit_ps) >= DERANDOMIZER_RECORDS:
            outcome.kind = "dropped"
            counters["dropped"] += 1
            dropped_since += 1
            continue
        outcome.kind = "recorded"
        waiting.append((commit_ps, outcome, dropped_since))
        dropped_since = 0
    drain(float("inf"))

    for record in records:
        record.parts = record_parts(record.result, record.slot, record.accept_number, record.dropped,
                                    geographic_address, release)
    return ReadoutResult(outcomes, records, counters)


def saturated_drops(accepts, span_ps, record_ps=RECORD_WIRE_PS):
    """Records dropped by the spec's derivation when accepts arrive faster than records leave:
    the derandomizer and the record on the wire take DERANDOMIZER_RECORDS, and one more leaves
    every record_ps."""
    sent = min(accepts, DERANDOMIZER_RECORDS + int(span_ps // record_ps) + 1)
    return accepts - sent


# memory windows

def pack_words(data):
    data = bytes(data)
    if len(data) % 4:
        raise ValueError("whole words only")
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def playback_words(towers):
    towers = np.asarray(towers, dtype=np.int64).reshape(-1)
    if towers.size != ETA_COUNT * PHI_COUNT:
        raise ValueError("one image of 1,536 towers")
    return pack_words(towers.astype(np.uint8).tobytes())


def playback_address(event, word=0):
    return PLAYBACK_BASE + PLAYBACK_WORDS * event + word


def spy_address(slot, word=0):
    return SPY_BASE + SPY_WORDS * slot + word


def spy_words(result, release=1):
    payload_0, payload_1 = output_payloads(result, release)
    link_bytes = bytes(link_status_byte(status) for status in result.links)
    words = playback_words(result.towers) + pack_words(payload_0) + pack_words(payload_1) + pack_words(link_bytes)
    assert len(words) == SPY_WORDS
    return words


def playback_results(images, link_crossings, settings=None):
    """Results of played events: the towers come from the memory, and the crossing of each
    event from the headers of its links."""
    return [board.process_event(image, settings, link_errors={0: board.LinkStatus(crossing=crossing)},
                                crossing=crossing, playback=True)
            for image, crossing in zip(images, link_crossings)]


def playback_sequence(first, last, events, loop):
    """Memory events played in successive events once enabled."""
    order = list(range(first, last + 1)) if first <= last else []
    if not order:
        return []
    if not loop:
        return order[:events]
    return [order[i % len(order)] for i in range(events)]
