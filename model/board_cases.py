from dataclasses import dataclass, field

import numpy as np

from . import board, frames, readout, tables

# the testbench host, which also takes the records
HOST_MAC = 0x024853545401
HOST_IP = 0xC0A82401
RECORD_PORT = 50002

# register map
RESET_CONTROL = 0x0005
ETH_SCRATCH = 0x0008
INPUT_DELAY = 0x0112
ACCEPT_OFFSET = 0x0113
SLOT_OVERRIDE = 0x0115
SLOT = 0x0122
CALIBRATION = 0x0140
SCALE = 0x0180
ACCEPT_COUNT = 0x0126
ACCEPT_OWN_COUNT = 0x0127
ACCEPT_LOST_COUNT = 0x0128
ACCEPT_UNMATCHED_COUNT = 0x0129
READOUT_CONTROL = 0x0600
READOUT_OCCUPANCY = 0x0601
READOUT_DROPPED = 0x0602
READOUT_SENT = 0x0603
READOUT_DESTINATION_IP = 0x0604
READOUT_DESTINATION_PORT = 0x0605
READOUT_DESTINATION_MAC_HIGH = 0x0606
READOUT_DESTINATION_MAC_LOW = 0x0607
PLAYBACK_CONTROL = 0x0800
PLAYBACK_STATUS = 0x0801
SPY_CONTROL = 0x0900
SPY_STATUS = 0x0901
BLOCK_WORDS = 256
MAX_OPERATIONS = 64

# the first BCR numbers t_ref(0) this many crossings past the header crossing of event 0
BCR_LEAD = 720


def own_events_per_accept(rate_hz, bunch_hz=40.08e6):
    return bunch_hz / rate_hz / frames.CROSSING_STEP


@dataclass
class BoardPlan:
    """Timing pair, host requests and expectations of one board case. Crossings are counted
    from t_ref(0), the event cycle 0 of checked event 0."""
    warmup: int
    crossings: list
    results: list
    slot: int = 0
    geographic_address: int = 0
    input_latency: int = 0
    filler_frames: int = 0
    accepts: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    checks: dict = field(default_factory=dict)
    files: dict = field(default_factory=dict)
    clock: dict = None
    modes: dict = field(default_factory=dict)
    core_reset: dict = None
    invalid: list = field(default_factory=list)
    slot_changes: list = field(default_factory=list)

    @property
    def header_crossing(self):
        return self.crossings[self.warmup]

    @property
    def base(self):
        # model crossing index of t_ref(0), counted from a BCR that numbers its crossing 0
        return self.header_crossing + self.input_latency

    def event_crossing(self, event):
        return (self.header_crossing + frames.CROSSING_STEP * event) % frames.ORBIT

    def result(self, event):
        if 0 <= event < len(self.results):
            return self.results[event]
        return board.process_event(np.zeros((24, 64), dtype=np.int64), crossing=self.event_crossing(event))

    def ring(self, events):
        return [readout.RingEvent(self.event_crossing(event), self.base + frames.CROSSING_STEP * event,
                                  self.result(event)) for event in events]

    def request(self, at, *operations):
        self.requests.append(dict(at=int(at), ops=list(operations)))

    def request_after(self, after, *operations):
        """A request sent no earlier than after crossings past the response to the one before."""
        self.requests.append(dict(after=int(after), ops=list(operations)))

    def accept(self, at, register):
        self.accepts.append((int(at), int(register)))

    def model_readout(self, enabled=True):
        events = sorted({(at - self.input_latency) // frames.CROSSING_STEP + shift
                         for at, offset in self.accepts for shift in range(-20, 1)})
        events = [event for event in events if event >= 0]
        accepts = [(self.base + at, offset) for at, offset in self.accepts]
        invalid = [(self.base + first, self.base + last) for first, last in self.invalid]
        slot_changes = [(self.base + first, slot) for first, slot in self.slot_changes]
        return readout.readout(accepts, self.ring(events), self.slot, self.geographic_address,
                               enabled=enabled, invalid=invalid, slot_changes=slot_changes)

    def section(self):
        # a closing query waits for the last response, which a long block read would otherwise
        # leave to come after the PHY model has called its list done
        if self.requests and self.requests[-1]["ops"] != [query()]:
            self.request_after(0, query())
        section = dict(geographic_address=self.geographic_address, input_latency=self.input_latency,
                       filler_frames=self.filler_frames, accepts=[list(item) for item in self.accepts],
                       requests=self.requests, checks=self.checks)
        if self.clock:
            section["clock"] = self.clock
        if self.core_reset:
            section["core_reset"] = self.core_reset
        if self.modes:
            section["modes"] = self.modes
        return section


# operations as they appear in case.json

def write(address, *data, status=0):
    return dict(code="write" if len(data) == 1 else "block_write", address=address, data=list(data),
                status=status)


def read(address, count=1, expect=None, status=0):
    operation = dict(code="read" if count == 1 else "block_read", address=address, count=count,
                     status=status)
    if expect is not None:
        operation["expect"] = [int(value) for value in expect]
    return operation


def block_write_file(address, count, source, first):
    return dict(code="block_write", address=address, count=count, source=source, first=first, status=0)


def query():
    return dict(code="query")


def readout_setup(plan, at, offset=readout.DEFAULT_OFFSET, enable=True):
    plan.request(at, query())
    plan.request_after(0,
                 write(READOUT_DESTINATION_IP, HOST_IP),
                 write(READOUT_DESTINATION_PORT, RECORD_PORT),
                 write(READOUT_DESTINATION_MAC_HIGH, HOST_MAC >> 32),
                 write(READOUT_DESTINATION_MAC_LOW, HOST_MAC & 0xFFFFFFFF),
                 write(ACCEPT_OFFSET, offset),
                 write(READOUT_CONTROL, int(enable)))


def drained(plan, outcome, at):
    """The first crossing, no earlier than at, by which the model's last record has left."""
    if not outcome.records:
        return at
    end_ps = max(record.start_ps for record in outcome.records) + readout.RECORD_WIRE_PS
    return max(at, -(-end_ps // readout.BUNCH_PERIOD_PS) - plan.base + 400)


def counter_reads(plan, at, outcome, sent=None):
    """The accept and readout counters once every record has left; sent replaces the model's
    READOUT_SENT where a reset has cleared it."""
    counters = outcome.counters
    at = drained(plan, outcome, at)
    plan.request(at,
                 read(ACCEPT_COUNT, expect=[counters["accept"]]),
                 read(ACCEPT_OWN_COUNT, expect=[counters["own"]]),
                 read(ACCEPT_LOST_COUNT, expect=[counters["lost"]]),
                 read(ACCEPT_UNMATCHED_COUNT, expect=[counters["unmatched"]]),
                 read(READOUT_DROPPED, expect=[counters["dropped"]]),
                 read(READOUT_SENT, expect=[counters["sent"] if sent is None else sent]),
                 read(READOUT_OCCUPANCY, expect=[0]))
    return at


def record_lines(outcome):
    return [part.hex() for record in outcome.records for part in record.parts]


def first_crossing_for(slot, warmup, input_latency):
    """first_crossing of a case whose event 0 is numbered BCR_LEAD + slot by the board, so that
    the testbench can send the BCR after the board is ready and still before event 0."""
    return (BCR_LEAD + slot - input_latency - frames.CROSSING_STEP * warmup) % frames.ORBIT


# cases

def dr3_accept_offset(plan):
    readout_setup(plan, -600)
    at = 200
    next_event = 0
    groups = [(399, (399, 400, 401, 402)), (400, (399, 400, 401, 402)), (401, (399, 400, 401, 402)),
              (402, (399, 400, 401, 402)), (540, (539, 540, 541)), (600, (600,))]
    for register, offsets in groups:
        plan.request(at, write(ACCEPT_OFFSET, register))
        cursor = at + 240
        for offset in offsets:
            event = max(next_event, -(-(cursor - offset) // frames.CROSSING_STEP))
            crossing = frames.CROSSING_STEP * event + offset
            plan.accept(crossing, register)
            next_event = event + 1
            cursor = crossing + frames.CROSSING_STEP

        # the next write waits until the group's record has left, so that no response falls
        # between its parts and the case tests the offsets alone
        at = cursor + readout.COMMIT_CROSSINGS + readout.RECORD_WIRE_PS // readout.BUNCH_PERIOD_PS + 60
    outcome = plan.model_readout()
    end = counter_reads(plan, at + 1200, outcome)
    plan.files["expected_records.hex"] = record_lines(outcome)
    plan.checks["records"] = dict(mode="exact", count=len(outcome.records))
    plan.checks["end"] = end + 200
    kinds = [item.kind for item in outcome.outcomes]
    assert kinds.count("recorded") == 5 and kinds.count("lost") == 1, kinds
    return outcome


def readout_records(plan, corrupted_event):
    readout_setup(plan, -600)
    # a burst of three own crossings 36 apart, the event with a CRC error, and spaced ones
    for event in (0, 1, 2, corrupted_event, 14, 16):
        plan.accept(frames.CROSSING_STEP * event + plan.input_latency + readout.DEFAULT_OFFSET,
                    readout.DEFAULT_OFFSET)
    outcome = plan.model_readout()
    last = max(at for at, _ in plan.accepts)

    # a read while the records leave, so that its response falls between the parts of one
    plan.request(last + 300, read(READOUT_OCCUPANCY))
    end = counter_reads(plan, last + 1200, outcome)
    plan.files["expected_records.hex"] = record_lines(outcome)
    plan.checks["records"] = dict(mode="exact", count=len(outcome.records))
    plan.checks["end"] = end + 200
    assert all(item.kind == "recorded" for item in outcome.outcomes)
    return outcome


def core_reset_accepts(plan, reset_event, length_ns):
    """Accepts before a core reset, during it, between its end and the next BCR, and after that
    BCR. The reset request starts 17 crossings into event reset_event and is held length_ns."""
    readout_setup(plan, -600)
    reset_at = frames.CROSSING_STEP * reset_event + 17
    orbit = 0
    while -(BCR_LEAD + plan.slot) + frames.ORBIT * orbit <= reset_at:
        orbit += 1
    bcr_at = -(BCR_LEAD + plan.slot) + frames.ORBIT * orbit

    def accept_near(at, own):
        while readout.own(readout.named_crossing(plan.base + at, readout.DEFAULT_OFFSET), plan.slot) != own:
            at += 1
        plan.accept(at, readout.DEFAULT_OFFSET)

    # the copies before the reset end long before it, and the accepts after the BCR name events
    # that start after it, because the reset clears the ring
    for at, own in ((reset_at - 560, True), (reset_at - 530, False), (reset_at - 500, True),
                    (reset_at + 20, True), (reset_at + 40, False), (reset_at + 80, True),
                    (bcr_at - 140, False), (bcr_at - 70, True),
                    (bcr_at + 440, True), (bcr_at + 460, False), (bcr_at + 530, True)):
        accept_near(at, own)
    assert [at for at, _ in plan.accepts] == sorted(at for at, _ in plan.accepts), plan.accepts
    plan.core_reset = dict(event=reset_event, length_ns=length_ns)
    plan.invalid = [(reset_at, bcr_at)]
    outcome = plan.model_readout()
    last = max(at for at, _ in plan.accepts)
    end = counter_reads(plan, last + 1200, outcome)
    plan.files["expected_records.hex"] = record_lines(outcome)
    plan.checks["records"] = dict(mode="exact", count=len(outcome.records))
    plan.checks["end"] = end + 200
    kinds = [item.kind for item in outcome.outcomes]
    assert kinds.count("recorded") == 4 and kinds.count("unmatched") == 5, kinds
    return outcome


def eth_reset_records(plan, scratch):
    """Records before and after an Ethernet reset that a write of RESET_CONTROL requests once the
    records before it have left. The request that writes the reset is answered whole, with the
    operations after the write executed first. ETH_SCRATCH and the readout destination survive
    the reset, READOUT_SENT counts from 0 after it, and the records after it are sent as before."""
    readout_setup(plan, -600)
    for event in (0, 1):
        plan.accept(frames.CROSSING_STEP * event + plan.input_latency + readout.DEFAULT_OFFSET,
                    readout.DEFAULT_OFFSET)
    before = plan.model_readout()
    reset_at = drained(plan, before, max(at for at, _ in plan.accepts))
    plan.request(reset_at, write(ETH_SCRATCH, scratch), write(RESET_CONTROL, 1 << 3),
                 read(ETH_SCRATCH, expect=[scratch]), read(READOUT_SENT, expect=[len(before.records)]))

    # the reset holds for 1 us (40 crossings) from the response, and a frame that arrives in it
    # is lost, so the next request comes well after it
    plan.request(reset_at + 200, read(ETH_SCRATCH, expect=[scratch]), read(READOUT_SENT, expect=[0]),
                 read(READOUT_DESTINATION_IP, expect=[HOST_IP]),
                 read(READOUT_DESTINATION_MAC_LOW, expect=[HOST_MAC & 0xFFFFFFFF]))
    first = -(-(reset_at + 300 - plan.input_latency) // frames.CROSSING_STEP)
    for event in (first, first + 1):
        plan.accept(frames.CROSSING_STEP * event + plan.input_latency + readout.DEFAULT_OFFSET,
                    readout.DEFAULT_OFFSET)
    outcome = plan.model_readout()
    last = max(at for at, _ in plan.accepts)
    end = counter_reads(plan, last + 1200, outcome, sent=len(outcome.records) - len(before.records))
    plan.files["expected_records.hex"] = record_lines(outcome)
    plan.checks["records"] = dict(mode="exact", count=len(outcome.records))
    plan.checks["end"] = end + 200
    kinds = [item.kind for item in outcome.outcomes]
    assert kinds == ["recorded"] * 4 and len(before.records) == 2, kinds
    return outcome


def slot_change_accepts(plan, new_slot):
    """SLOT_OVERRIDE written in mid-orbit to new_slot, and back to the geographic address in the
    next orbit. INPUT_DELAY is written with it so that the event schedule does not move. Accepts of
    both slots' crossings before and after each BCR that applies a write, and SLOT read around
    them."""
    readout_setup(plan, -1400)
    bcr = [-(BCR_LEAD + plan.slot) + frames.ORBIT * orbit for orbit in range(3)]
    delay = (3 * (plan.slot - new_slot)) % 108

    def accept_near(at, slot):
        while not readout.own(readout.named_crossing(plan.base + at, readout.DEFAULT_OFFSET), slot):
            at += 1
        plan.accept(at, readout.DEFAULT_OFFSET)

    plan.request(bcr[0] + 80, write(INPUT_DELAY, delay), write(SLOT_OVERRIDE, 0x8000 | new_slot),
                 read(SLOT, expect=[plan.slot]))
    plan.request(bcr[1] - 200, read(SLOT, expect=[plan.slot]))
    plan.request(bcr[1] + 80, read(SLOT, expect=[new_slot]), write(INPUT_DELAY, 0), write(SLOT_OVERRIDE, 0),
                 read(SLOT, expect=[new_slot]))
    plan.request(bcr[2] - 200, read(SLOT, expect=[new_slot]))
    plan.request(bcr[2] + 80, read(SLOT, expect=[plan.slot]))

    # an accept is tested with the slot of the last BCR before its crossing
    for at, slot in ((frames.CROSSING_STEP * 4 + 400, plan.slot), (frames.CROSSING_STEP * 20 + 400, new_slot),
                     (bcr[1] + 12, new_slot), (bcr[1] + 60, plan.slot),
                     (bcr[1] + 1200, new_slot), (bcr[1] + 1260, plan.slot),
                     (bcr[2] + 100, plan.slot), (bcr[2] + 160, new_slot)):
        accept_near(at, slot)
    assert [at for at, _ in plan.accepts] == sorted(at for at, _ in plan.accepts), plan.accepts
    plan.slot_changes = [(bcr[1] + 1, new_slot), (bcr[2] + 1, plan.slot)]
    outcome = plan.model_readout()
    last = max(at for at, _ in plan.accepts)
    end = counter_reads(plan, last + 1200, outcome)
    plan.files["expected_records.hex"] = record_lines(outcome)
    plan.checks["records"] = dict(mode="exact", count=len(outcome.records))
    plan.checks["end"] = end + 200
    kinds = [item.kind for item in outcome.outcomes]
    assert kinds == ["recorded", "not_own", "lost", "not_own", "lost", "not_own", "recorded", "not_own"], kinds
    return outcome


def dr12_accept_burst(plan, count):
    readout_setup(plan, -600)
    spacing = own_events_per_accept(100e3)
    first = 4
    for number in range(count):
        event = first + int(np.ceil(number * spacing))
        plan.accept(frames.CROSSING_STEP * event + readout.DEFAULT_OFFSET, readout.DEFAULT_OFFSET)
    span_ps = (plan.accepts[-1][0] - plan.accepts[0][0]) * readout.BUNCH_PERIOD_PS

    # one more accept once the derandomizer has drained carries the drops at the end of the burst
    drain = int(readout.DERANDOMIZER_RECORDS * readout.RECORD_WIRE_PS / readout.BUNCH_PERIOD_PS) + 400
    closing = -(-(plan.accepts[-1][0] + drain) // frames.CROSSING_STEP) * frames.CROSSING_STEP
    plan.accept(closing + readout.DEFAULT_OFFSET % frames.CROSSING_STEP, readout.DEFAULT_OFFSET)
    outcome = plan.model_readout()
    last = plan.accepts[-1][0]
    plan.request(last + 1200,
                 read(ACCEPT_COUNT, expect=[count + 1]), read(ACCEPT_OWN_COUNT, expect=[count + 1]),
                 read(ACCEPT_LOST_COUNT, expect=[0]), read(ACCEPT_UNMATCHED_COUNT, expect=[0]),
                 read(READOUT_DROPPED), read(READOUT_SENT), read(READOUT_OCCUPANCY, expect=[0]))
    plan.files["expected_records.hex"] = [part.hex() for item in outcome.outcomes
                                          for part in readout.record_parts(item.event.result, plan.slot,
                                                                           item.accept_number, 0,
                                                                           plan.geographic_address)]
    plan.checks["records"] = dict(mode="burst", count=count + 1, burst=count,
                                  model_dropped=outcome.counters["dropped"],
                                  derived_dropped=readout.saturated_drops(count, span_ps),
                                  record_wire_ps=readout.RECORD_WIRE_PS)
    plan.checks["end"] = last + 1400
    assert outcome.outcomes[-1].kind == "recorded"
    return outcome


def playback_case(plan, images, memory_events):
    words = [word for image in images for word in readout.playback_words(image)]
    plan.files["playback_memory.hex"] = [f"{word:08x}" for word in words]
    plan.request(-3000, query())
    for first in range(0, len(words), BLOCK_WORDS):
        plan.request_after(0, block_write_file(readout.PLAYBACK_BASE + first, BLOCK_WORDS,
                                               "playback_memory.hex", first))
    plan.request_after(0, read(readout.PLAYBACK_BASE, BLOCK_WORDS, expect=words[:BLOCK_WORDS]))

    # one pass of all events, then a loop that wraps, each started from a disabled state; the
    # load takes about a millisecond, so the passes are timed from the responses
    plan.request(36 * 6, write(PLAYBACK_CONTROL, 1 | ((memory_events - 1) << 16)))
    plan.request_after(36 * (memory_events + 8), write(PLAYBACK_CONTROL, 0))
    plan.request_after(36 * 2, write(PLAYBACK_CONTROL, 1 | 2 | ((memory_events - 1) << 16)))
    plan.request_after(36 * (memory_events + 10), write(PLAYBACK_CONTROL, 0))
    plan.request_after(36 * 4, read(PLAYBACK_STATUS))
    plan.checks["playback"] = dict(file="playback_memory.hex", events=memory_events, first=0,
                                   last=memory_events - 1, passes=["single", "loop"],
                                   loop_played_at_least=memory_events + 1)
    plan.checks["end"] = 36 * (2 * memory_events + 30)


def spy_case(plan, armed_at, slots):
    plan.request(armed_at - 200, query())
    plan.request(armed_at, write(SPY_CONTROL, 3))
    done = armed_at + 36 * (slots + 4)
    plan.request(done, read(SPY_STATUS, expect=[(slots << 16) | ((slots % 32) << 8)]))
    plan.request_after(0, write(SPY_CONTROL, 0))
    total = slots * readout.SPY_WORDS
    for first in range(0, total, BLOCK_WORDS):
        plan.request_after(0, read(readout.SPY_BASE + first, min(BLOCK_WORDS, total - first)))
    plan.checks["spy"] = dict(file="expected_spy.hex", slots=slots)
    plan.checks["end"] = done + 40


def spy_lines(plan, events):
    return [f"{word:08x}" for event in events for word in readout.spy_words(plan.result(event))]


def dr7_holdover(plan, stop_event, stop_crossing, lock_ns=5000):
    """Returns the last crossing that the case needs."""
    bunch_ns = readout.BUNCH_PERIOD_PS / 1000
    holdover = dict(t_det_ns=984, loss_bound_ns=4190, return_bound_ns=3200, frame_ns=898, present_ns=1_000_000,
                    lock_ns=lock_ns)

    # restore the clock so that the switch back ends shortly before an orbit BCR: after 1 ms of
    # presence PLL_R leaves reset (1 us), locks and stays locked for 2 us, and the clock stays
    # present for a detection time more before the switch
    stop_at = frames.CROSSING_STEP * stop_event + stop_crossing
    switch_ns = (holdover["present_ns"] + 2 * holdover["t_det_ns"] + 1000 + lock_ns + 2000
                 + holdover["return_bound_ns"])
    orbit = 0
    while True:
        bcr_at = -(BCR_LEAD + plan.slot) + frames.ORBIT * orbit
        restore_at = bcr_at - int((switch_ns + 5000) / bunch_ns)
        if restore_at >= stop_at + int(20000 / bunch_ns):
            break
        orbit += 1
    # the left links realign after PLL_L has locked again, 1 us, t_lock and 2 us after the switch
    realigned = bcr_at + 3 + 80 * frames.CROSSING_STEP
    check_from = -(-realigned // frames.CROSSING_STEP)
    check_to = check_from + 8
    plan.clock = dict(stop_at=stop_at, restore_at=restore_at, bcr_at=bcr_at,
                      check_from_event=check_from, lock_ns=lock_ns)
    plan.modes = dict(none=[[(stop_at - 96) // frames.CROSSING_STEP + 1, check_from - 1]])

    # one write operation per entry, so that each entry has its own status, as many as a request
    # can carry; the entries after them must keep their values
    default = [int(value) for value in tables.default_scale().reshape(-1)]
    changed = [(value + 1) & 0x7FF for value in default[:MAX_OPERATIONS]]
    # the protocol reads a whole request before its first access (about 7.4 us for these 776
    # bytes), and the 64 writes then take about 23 us, so the request goes out 25 us before the
    # stop and the stop falls among the writes
    plan.request(-1400, query())
    plan.request(stop_at - 1000, *[write(SCALE + entry, value, status="any")
                                   for entry, value in enumerate(changed)])
    for at in (stop_at + int(40000 / bunch_ns), frames.CROSSING_STEP * check_from):
        plan.request(at, read(SCALE, len(default)), read(CALIBRATION, 24, expect=[256] * 24))
    plan.checks["retained_write"] = dict(address=SCALE, old=default, new=changed)
    plan.checks["holdover"] = holdover
    end = frames.CROSSING_STEP * check_to + 96
    plan.checks["end"] = end
    return end
