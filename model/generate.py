import argparse
import json
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

from . import board, board_cases, frames, jets, line, readout, tables

TAIL_FRAMES = 2
RECOVERY_FRAMES = 8
SKEW_MAX = 14
CASE_NAMES = []
CASE_BUILDERS = {}


def case(function):
    CASE_NAMES.append(function.__name__)
    CASE_BUILDERS[function.__name__] = function
    return function


@dataclass
class Corruption:
    event: int
    link: int
    kind: str
    symbol: int
    value: int = None


@dataclass
class CaseSpec:
    name: str
    description: str
    images: list
    skews: list = None
    drift: list = None
    first_crossing: int = 0
    corruptions: list = field(default_factory=list)
    expect: object = None
    slot: int = 0
    board: object = None
    input_latency: int = 0
    filler_frames: int = 0


# image helpers

def empty():
    return np.zeros((24, 64), dtype=np.int64)


def pileup(rng, mean=0.6):
    return np.minimum(rng.poisson(mean, (24, 64)), 254).astype(np.int64)


def add_cluster(image, rng, eta, phi, peak):
    for d_eta in (-1, 0, 1):
        for d_phi in (-1, 0, 1):
            row = eta + d_eta
            if 0 <= row < 24 and (d_eta, d_phi) != (0, 0):
                share = int(peak * rng.uniform(0.05, 0.35))
                image[row, (phi + d_phi) % 64] = min(image[row, (phi + d_phi) % 64] + share, peak - 1)
    image[eta, phi % 64] = peak


def random_event(rng, clusters):
    image = pileup(rng)
    for _ in range(clusters):
        add_cluster(image, rng, int(rng.integers(0, 24)), int(rng.integers(0, 64)),
                    int(rng.integers(20, 200)))
    return image


def spread_skews(rng):
    skews = np.arange(32) % (SKEW_MAX + 1)
    return [int(value) for value in rng.permutation(skews)]


def jet_list(image):
    return [(jet.eta, jet.phi) for jet in jets.find_jets(image)]


# cases

@case
def random_pileup(warmup):
    rng = np.random.default_rng(101)
    drift = [{"amplitude_ps": int(rng.integers(0, 9)) * 50, "period_frames": int(rng.integers(6, 40))}
             for _ in range(32)]
    return CaseSpec(
        "random_pileup", "Random low towers with several embedded jets, skews spread over 0 to 14 "
        "line bits and an orbit wrap between checked events 2 and 3.",
        [random_event(rng, int(rng.integers(3, 9))) for _ in range(6)], spread_skews(rng), drift,
        first_crossing=(frames.ORBIT - frames.CROSSING_STEP * (warmup + 3)) % frames.ORBIT)


@case
def dr1_uniform_row(warmup):
    images = []
    for eta, value in ((10, 20), (0, 7), (23, 255)):
        image = empty()
        image[eta, :] = value
        images.append(image)

    def expect(found):
        assert [jet_list(image) for image in images] == [[(10, 63)], [(0, 63)], [(23, 63)]], found
    return CaseSpec("dr1_uniform_row", "One row of equal towers around phi gives one jet at phi 63.",
                    images, expect=expect)


@case
def dr1_uniform_image(warmup):
    images = [np.full((24, 64), 20, dtype=np.int64), np.full((24, 64), 255, dtype=np.int64)]

    def expect(found):
        assert jets.local_maxima(images[0]).sum() == 1 and jets.local_maxima(images[0])[23, 63]
        # the one local maximum of an unsaturated flat image loses all its ET to pileup
        assert jet_list(images[0]) == [] and jet_list(images[1]) == [(23, 63)]
    return CaseSpec("dr1_uniform_image", "A flat image has one local maximum at (23, 63). At 20 its "
                    "pileup estimate equals its window sum, so no jet is sent. At 255 it is one "
                    "saturated jet.", images, expect=expect)


@case
def dr1_every_fourth_phi(warmup):
    images = []
    for eta, start, value in ((10, 0, 20), (3, 1, 40), (20, 3, 9)):
        image = empty()
        image[eta, start::4] = value
        images.append(image)

    def expect(found):
        assert [jet_list(image) for image in images] == [[(10, 60)], [(3, 61)], [(20, 63)]]
    return CaseSpec("dr1_every_fourth_phi", "Sixteen equal towers at every fourth phi give one jet, "
                    "at the highest phi of the ring.", images, expect=expect)


@case
def seam_plateau(warmup):
    images = []
    for columns in ((63, 0, 1, 2, 3, 4), (61, 62, 63, 0, 1, 2)):
        image = empty()
        image[10, list(columns)] = 50
        images.append(image)

    def expect(found):
        assert [jet_list(image) for image in images] == [[(10, 4)], [(10, 2)]]
    return CaseSpec("seam_plateau", "Six towers of 50 across the phi seam in row 10 give one jet "
                    "at the last tower of the plateau.", images, expect=expect)


@case
def dr2_edge(warmup):
    rng = np.random.default_rng(202)
    images = []
    for eta in (0, 5, 6, 17, 18, 23):
        for neighbour in (False, True):
            image = rng.integers(0, 4, (24, 64)).astype(np.int64)
            add_cluster(image, rng, eta, 30, 90)
            if neighbour:
                add_cluster(image, rng, eta, 36, 60)
            images.append(image)

    def expect(found):
        for number, image in enumerate(images):
            eta = (0, 5, 6, 17, 18, 23)[number // 2]
            positions = jet_list(image)
            assert (eta, 30) in positions and ((eta, 36) in positions) == bool(number % 2), positions
    return CaseSpec("dr2_edge", "Seeds at eta 0, 5, 6, 17, 18 and 23 over a random background, each "
                    "alone and with a neighbouring jet in its phi-plus strip.", images, expect=expect)


@case
def saturated_towers(warmup):
    rng = np.random.default_rng(303)
    first = pileup(rng)
    first[12, 40] = 255
    second = pileup(rng)
    add_cluster(second, rng, 4, 10, 150)
    second[5, 12] = 255
    add_cluster(second, rng, 20, 50, 80)
    third = pileup(rng)
    third[0, 0] = 255
    third[23, 33] = 255
    add_cluster(third, rng, 11, 20, 120)
    return CaseSpec("saturated_towers", "Saturated towers at a seed, inside a window off the seed "
                    "and at both eta edges, with unsaturated jets beside them.",
                    [first, second, third])


@case
def no_jets(warmup):
    uniform = np.full((24, 64), 5, dtype=np.int64)

    def expect(found):
        assert jet_list(empty()) == [] and jet_list(uniform) == []
    return CaseSpec("no_jets", "An empty image and a flat image of 5, which has no jet of nonzero ET.",
                    [empty(), uniform], expect=expect)


@case
def many_jets(warmup):
    rng = np.random.default_rng(404)
    dense = empty()
    for eta in (2, 7, 12, 17, 22):
        for phi in range(0, 64, 8):
            dense[eta, phi] = int(rng.integers(10, 120))
    # isolated towers with empty strips keep their whole ET
    grid = [(eta, phi) for eta in (3, 11, 19) for phi in range(0, 64, 8)]
    images = [dense]
    for count in (13, 17, 12, 16):
        image = empty()
        for position in rng.permutation(len(grid))[:count]:
            image[grid[position]] = int(rng.integers(10, 120))
        images.append(image)

    def expect(found):
        counts = [len(result.jets) for result in found]
        assert counts[0] > 16 and counts[1:] == [13, 17, 12, 16], counts
    return CaseSpec("many_jets", "Towers on a grid give more than 16 jets, then 13, 17, 12 and 16, "
                    "across both sort depths.", images, expect=expect)


@case
def et_ties(warmup):
    first = empty()
    for eta in (3, 11, 19):
        for phi in range(0, 64, 8):
            first[eta, phi] = 40
    second = empty()
    values = (70, 40, 70, 55, 40, 70, 55, 40, 70, 40, 55, 70, 40, 70, 55, 40, 70, 40, 55, 70, 40, 55, 70, 40)
    positions = [(eta, phi) for eta in (19, 3, 11) for phi in range(60, -4, -8)]
    for (eta, phi), value in zip(positions, values):
        second[eta, phi] = value

    def expect(found):
        ets = [jet.et for jet in jets.find_jets(first)]
        assert ets == [40] * 24
    return CaseSpec("et_ties", "Jets of equal ET, sorted by ascending eta*64+phi.", [first, second],
                    expect=expect)


def slip_case(name, row, link, seed):
    def build(warmup):
        rng = np.random.default_rng(seed)
        images = [random_event(rng, 5) for _ in range(11)]
        # a tower on the slipped link makes the garbage visible
        images[1][row, 2 * link] = 180
        return CaseSpec(name, f"One line bit of link {link} is deleted at the start of row {row} in "
                        f"event 1. The link is zero for the next 8 frames.", images,
                        spread_skews(rng), corruptions=[Corruption(1, link, "slip", 6 + 2 * row)])
    build.__name__ = name
    return build


dr6_slip_row0 = case(slip_case("dr6_slip_row0", 0, 5, 600))
dr6_slip_row12 = case(slip_case("dr6_slip_row12", 12, 20, 612))
dr6_slip_row23 = case(slip_case("dr6_slip_row23", 23, 31, 623))


@case
def dr6_crc_only(warmup):
    rng = np.random.default_rng(700)
    images = [random_event(rng, 5) for _ in range(11)]
    link, eta = 9, 14
    images[1][eta, 2 * link] = 3
    return CaseSpec("dr6_crc_only", f"In event 1 the tower (eta {eta}, phi {2 * link}) is replaced "
                    "on the line by another valid code word, so only the CRC fails and the false "
                    "tower is used.", images, spread_skews(rng),
                    corruptions=[Corruption(1, link, "replace", 6 + 2 * eta, 200)])


@case
def long_random(warmup):
    rng = np.random.default_rng(800)
    drift = [{"amplitude_ps": int(rng.integers(0, 9)) * 50, "period_frames": int(rng.integers(6, 40))}
             for _ in range(32)]
    return CaseSpec("long_random", "200 random events with jets for the full-rate run.",
                    [random_event(rng, int(rng.integers(0, 12))) for _ in range(200)],
                    spread_skews(rng), drift, first_crossing=36 * 50)


# board cases: timing pair, register requests and readout expectations

def filler_frames(end_crossing, events):
    return max(0, -(-end_crossing // frames.CROSSING_STEP) - events - TAIL_FRAMES + 4)


def board_spec(warmup, name, description, images, build, end_crossing, slot=0, input_latency=0, **fields):
    """A case whose events are followed by filler frames up to end_crossing, numbered by the
    board so that every header crossing lies input_latency before its event."""
    spec = CaseSpec(name, description, images, slot=slot, input_latency=input_latency,
                    first_crossing=board_cases.first_crossing_for(slot, warmup, input_latency), **fields)
    spec.board = build
    spec.filler_frames = filler_frames(end_crossing, len(images))
    return spec


@case
def dr3_accept_offset(warmup):
    rng = np.random.default_rng(903)
    images = [random_event(rng, int(rng.integers(2, 6))) for _ in range(40)]
    return board_spec(warmup, "dr3_accept_offset", "Accepts at offsets 399 to 402 with the offset register "
                      "at each of them, at 539 to 541 with the register at 540, and one at 600, beyond "
                      "the ring.", images, board_cases.dr3_accept_offset, 0)


@case
def readout_records(warmup):
    rng = np.random.default_rng(904)
    images = [random_event(rng, int(rng.integers(3, 9))) for _ in range(20)]
    link, eta, corrupted = 12, 7, 6
    images[corrupted][eta, 2 * link] = 9
    return board_spec(warmup, "readout_records", "Records of six accepted events in slot 5 with an input "
                      "latency of 72 crossings: three own crossings in a row, an event with a CRC error "
                      "on link 12, and two spaced ones.", images,
                      lambda plan: board_cases.readout_records(plan, corrupted), 0, slot=5, input_latency=72,
                      skews=spread_skews(rng), corruptions=[Corruption(corrupted, link, "replace", 6 + 2 * eta, 77)])


@case
def core_reset_accepts(warmup):
    rng = np.random.default_rng(905)
    images = [random_event(rng, int(rng.integers(3, 9))) for _ in range(90)]
    return board_spec(warmup, "core_reset_accepts", "Accepts in slot 5 before a core reset, during it, "
                      "between its end and the next crossing reset, and after that crossing reset; "
                      "the accept counters are read at the end.", images,
                      lambda plan: board_cases.core_reset_accepts(plan, 68, 2000), 0, slot=5,
                      input_latency=72, skews=spread_skews(rng))


@case
def eth_reset_records(warmup):
    rng = np.random.default_rng(907)
    images = [random_event(rng, int(rng.integers(3, 9))) for _ in range(24)]
    return board_spec(warmup, "eth_reset_records", "Records of two accepts in slot 5, an Ethernet reset "
                      "written to RESET_CONTROL once they have left, and records of two accepts after "
                      "it; the reset request is answered whole and the retained Ethernet registers "
                      "survive.", images, lambda plan: board_cases.eth_reset_records(plan, 0x5A5A0E7E),
                      frames.CROSSING_STEP * 80, slot=5, input_latency=72, skews=spread_skews(rng))


@case
def slot_change_accepts(warmup):
    rng = np.random.default_rng(906)
    images = [random_event(rng, int(rng.integers(3, 9))) for _ in range(12)]
    return board_spec(warmup, "slot_change_accepts", "SLOT_OVERRIDE written in mid-orbit from the "
                      "geographic address 6 to slot 7 and back, with INPUT_DELAY keeping the schedule; "
                      "accepts of both slots before and after each crossing reset that applies a write.",
                      images, lambda plan: board_cases.slot_change_accepts(plan, 7), 0, slot=6)


@case
def dr12_accept_burst(warmup):
    rng = np.random.default_rng(912)
    images = [random_event(rng, int(rng.integers(2, 8))) for _ in range(12)]
    return board_spec(warmup, "dr12_accept_burst", "48 accepts on own crossings at 100 kHz, which the "
                      "readout cannot send at its sustained rate, so the derandomizer fills and records "
                      "are dropped and counted.", images,
                      lambda plan: board_cases.dr12_accept_burst(plan, 48), 0)


PLAYBACK_EVENTS = 32


def playback_images():
    rng = np.random.default_rng(920)
    return [random_event(rng, int(rng.integers(1, 10))) for _ in range(PLAYBACK_EVENTS)]


@case
def playback(warmup):
    rng = np.random.default_rng(921)
    images = [random_event(rng, 3) for _ in range(6)]
    # the load of 12,288 words takes about 2 ms (42 us a block of 256 words on the integrated
    # design) before playback starts, and the links must run through both passes after it
    return board_spec(warmup, "playback", "32 events loaded into the playback memory with block writes, "
                      "read back in part, and played once and then in a loop that wraps.", images,
                      lambda plan: board_cases.playback_case(plan, playback_images(), PLAYBACK_EVENTS),
                      36 * 2650)


@case
def spy(warmup):
    rng = np.random.default_rng(930)
    images = [random_event(rng, int(rng.integers(1, 10))) for _ in range(40)]

    def build(plan):
        board_cases.spy_case(plan, 36 * 2, 32)
        plan.files["expected_spy.hex"] = board_cases.spy_lines(plan, range(len(images)))
    return board_spec(warmup, "spy", "The spy is armed to stop after 32 events of random towers, and every "
                      "slot is read back.", images, build, 0)


@case
def dr7_holdover(warmup):
    rng = np.random.default_rng(907)
    images = [random_event(rng, int(rng.integers(2, 8))) for _ in range(8)]

    return board_spec(warmup, "dr7_holdover", "The bunch clock stops in mid-event 5 with the timing pair "
                      "running, holdover sends error frames through the crossing resets of a "
                      "millisecond, a table write is cut by the switch, and the clock returns.",
                      images, lambda plan: board_cases.dr7_holdover(plan, stop_event=5, stop_crossing=17), 0)


# line streams

def replacement_byte(byte, wanted, rd):
    code, rd_out = line.encode_8b10b(byte, False, rd)
    for candidate in [wanted] + list(range(256)):
        if candidate != byte and line.encode_8b10b(candidate, False, rd)[1] == rd_out:
            return candidate
    raise AssertionError("no replacement byte")


def transmit(images, crossings, corruptions_by_frame):
    """Line bits of every link with the corruptions applied."""
    link_bits = []
    for link in range(board.LINK_COUNT):
        rd = line.RD_MINUS
        codes = []
        deletions = []
        for frame, image in enumerate(images):
            symbols = board.input_frame_symbols(image, link, crossings[frame])
            for corruption in corruptions_by_frame.get((frame, link), []):
                if corruption.kind == "replace":
                    # keep the running disparity so that only the CRC shows the change
                    symbol_rd = rd
                    for byte, k in symbols[:corruption.symbol]:
                        symbol_rd = line.encode_8b10b(byte, k, symbol_rd)[1]
                    original = symbols[corruption.symbol][0]
                    corruption.value = replacement_byte(original, corruption.value, symbol_rd)
                    symbols[corruption.symbol] = (corruption.value, False)
                elif corruption.kind == "slip":
                    deletions.append(frames.FRAME_BITS * frame + 10 * corruption.symbol)
            frame_codes, rd = frames.encode_symbols(symbols, rd)
            codes.extend(frame_codes)
        bits = frames.codes_to_bits(codes)
        for position in sorted(deletions, reverse=True):
            bits = np.delete(bits, position)
        link_bits.append(bits)
    return link_bits


def stream_lines(link_bits):
    length = max(len(bits) for bits in link_bits)
    length = -(-length // 10) * 10
    words = np.zeros((board.LINK_COUNT, length // 10), dtype=np.int64)
    for link, bits in enumerate(link_bits):
        padded = np.zeros(length, dtype=np.int64)
        padded[:len(bits)] = bits
        words[link] = frames.bits_to_codes(padded)
    lines = []
    for word in words.T:
        value = 0
        for link in reversed(range(board.LINK_COUNT)):
            value = (value << 10) | int(word[link])
        lines.append(f"{value:080x}")
    return lines


# self-checks

def direct_local_maxima(towers):
    result = np.zeros((24, 64), dtype=bool)
    for eta, phi in zip(*np.nonzero(towers)):
        value = towers[eta, phi]
        row = towers[eta]
        cyclic = all(value in (row[(start + step) % 64] for step in range(4)) for start in range(64))
        passed = True
        for d_eta in range(-4, 5):
            for d_phi in range(-4, 5):
                if (d_eta, d_phi) == (0, 0) or not 0 <= eta + d_eta < 24:
                    continue
                other = towers[eta + d_eta, (phi + d_phi) % 64]
                strict = d_eta > 0 or (d_eta == 0 and d_phi > 0)
                if d_eta == 0 and phi + d_phi >= 64 and cyclic:
                    strict = False
                passed &= bool(value > other) if strict else bool(value >= other)
        result[eta, phi] = passed
    return result


def check_line_code():
    symbols = [(byte, False) for byte in range(256)] + [(byte, True) for byte in line.K_CODES]
    for rd in (line.RD_MINUS, line.RD_PLUS):
        for byte, k in symbols:
            code, _ = line.encode_8b10b(byte, k, rd)
            assert line.decode_8b10b(code, rd)[:2] == (byte, k)
            assert line.decode_8b10b(code, 1 - rd)[3] is False
    assert line.crc16(b"123456789") == 0x29B1


def check_case_images(spec):
    for image in spec.images:
        assert (jets.local_maxima(image) == direct_local_maxima(image)).all(), spec.name


# case generation

def build_case(spec, warmup, release=1):
    events = len(spec.images)
    frame_count = warmup + events + TAIL_FRAMES
    crossings = [(spec.first_crossing + frames.CROSSING_STEP * frame) % frames.ORBIT
                 for frame in range(frame_count)]
    images = [empty() for _ in range(warmup)] + [image.copy() for image in spec.images] \
        + [empty() for _ in range(TAIL_FRAMES)]

    # a corrupted link sends zero towers until any receiver has relocked
    tolerant = set()
    corruptions_by_frame = {}
    for corruption in spec.corruptions:
        frame = warmup + corruption.event
        corruptions_by_frame.setdefault((frame, corruption.link), []).append(corruption)
        for later in range(frame + 1, min(frame + 1 + RECOVERY_FRAMES, frame_count)):
            images[later][:, 2 * corruption.link:2 * corruption.link + 2] = 0
            if later - warmup < events:
                tolerant.add(later - warmup)

    link_bits = transmit(images, crossings, corruptions_by_frame)
    received = board.receive_links(link_bits, frame_count)

    corrupted = {(warmup + item.event, item.link) for item in spec.corruptions}
    results, records = [], []
    for event in range(events):
        frame = warmup + event
        result = board.core_event(received[frame], expected_crossing=crossings[frame])
        certain = [link for link, item in enumerate(received[frame]) if item.certain]
        mode = "status_tolerant" if event in tolerant else "full"
        for link, item in enumerate(received[frame]):
            if (frame, link) in corrupted:
                assert item.bad, (spec.name, event, link)
            elif mode == "full":
                assert item.aligned and not item.bad, (spec.name, event, link)
                expected = images[frame][:, 2 * link:2 * link + 2]
                assert (item.towers == expected).all(), (spec.name, event, link)
        if mode == "full":
            assert result.bad_links == certain, (spec.name, event)
        else:
            assert set(certain) <= set(result.bad_links)
        assert result.crossing == crossings[frame]
        results.append(result)
        records.append(dict(event=event, frame=frame, crossing=crossings[frame], check=mode,
                            bad_links=result.bad_links, min_bad_links=len(certain),
                            status=f"{result.status_word(release):04x}",
                            jets=[[jet.et, jet.eta, jet.phi] for jet in result.jets]))

    clean = [event for event in range(events) if not any(
        warmup + item.event in range(warmup + event - RECOVERY_FRAMES, warmup + event + 1)
        for item in spec.corruptions)]
    for event in clean:
        direct = board.process_event(images[warmup + event], crossing=crossings[warmup + event])
        assert direct.payload(0) == results[event].payload(0) and direct.payload(1) == results[event].payload(1)
    if spec.expect is not None:
        spec.expect(results)

    corruption_records = []
    for item in spec.corruptions:
        frame = warmup + item.event
        record = dict(event=item.event, frame=frame, link=item.link, kind=item.kind, symbol=item.symbol,
                      first_error_symbol=int(received[frame][item.link].first_error),
                      crc_ok=bool(received[frame][item.link].crc_ok),
                      next_comma_ok=bool(received[frame][item.link].next_comma_ok))
        if item.kind == "slip":
            record["deleted_bit"] = frames.FRAME_BITS * frame + 10 * item.symbol
        if item.value is not None:
            record["byte"] = item.value
        corruption_records.append(record)

    description = dict(
        name=spec.name, description=spec.description, warmup_frames=warmup, checked_events=events,
        tail_frames=TAIL_FRAMES, slot=spec.slot, first_crossing=spec.first_crossing, release=release,
        skew_bits=spec.skews or [0] * 32,
        drift_amplitude_ps=[item["amplitude_ps"] for item in spec.drift] if spec.drift else [0] * 32,
        drift_period_frames=[item["period_frames"] for item in spec.drift] if spec.drift else [0] * 32,
        registers=dict(seed_threshold=1, ht_threshold=40, calibration=[256] * 24,
                       scale=[int(value) for value in tables.default_scale().reshape(-1)],
                       input_delay=0, accept_offset=400, bcr_offset=0, slot_override=False,
                       timing_sample_edge="falling"),
        corruptions=corruption_records, events=records)

    extra_files = {}
    if spec.board is not None:
        plan = board_cases.BoardPlan(warmup, crossings, results, spec.slot, spec.slot, spec.input_latency,
                                     spec.filler_frames)
        spec.board(plan)
        # the streams run until the last request of the case, and two frames more
        plan.filler_frames = max(plan.filler_frames, filler_frames(plan.checks.get("end", 0), events))
        description["board"] = plan.section()
        extra_files = plan.files

    output_lines = []
    for result in results:
        for link in range(board.OUTPUT_LINKS):
            output_lines += [f"{int(k) << 8 | byte:03x}" for byte, k in result.output_symbols(link, release)]
    return description, stream_lines(link_bits), output_lines, summary(description, results, release), extra_files


def summary(description, results, release):
    lines = [f"case {description['name']}: {description['description']}", ""]
    for record, result in zip(description["events"], results):
        sums = result.sums
        lines.append(f"event {record['event']} frame {record['frame']} crossing {result.crossing} "
                     f"check {record['check']}")
        lines.append(f"  status {result.status_word(release):04x} bad links {result.bad_links or 'none'}")
        lines.append(f"  sum_et {sums.sum_et} met {sums.met} ex {sums.ex} ey {sums.ey}")
        lines.append(f"  ht {sums.ht} mht {sums.mht} hx {sums.hx} hy {sums.hy}")
        lines.append(f"  jets {len(result.jets)}")
        for rank, jet in enumerate(result.sorted(board.JETS_RELEASE[release])):
            lines.append(f"    {rank:2d} et {jet.et:5d} eta {jet.eta:2d} phi {jet.phi:2d} "
                         f"pileup {jet.pileup:4d}{' saturated' if jet.saturated else ''}")
        lines.append("")
    return "\n".join(lines)


def case_json(description):
    # one line for each list item of the long lists, so that diffs stay readable
    items = []
    for key, value in description.items():
        if key == "board":
            inner = []
            for name, entry in value.items():
                if isinstance(entry, list) and entry and isinstance(entry[0], dict):
                    rows = ",\n".join("    " + json.dumps(item) for item in entry)
                    inner.append(f'  "{name}": [\n{rows}\n  ]')
                else:
                    inner.append(f"  {json.dumps(name)}: {json.dumps(entry)}")
            items.append(f' "{key}": {{\n' + ",\n".join(inner) + "\n }")
        elif isinstance(value, list) and value and isinstance(value[0], dict):
            inner = ",\n".join("  " + json.dumps(item) for item in value)
            items.append(f' "{key}": [\n{inner}\n ]')
        else:
            items.append(f" {json.dumps(key)}: {json.dumps(value)}")
    return "{\n" + ",\n".join(items) + "\n}\n"


def write_case(directory, description, input_lines, output_lines, text, extra_files):
    directory.mkdir(parents=True, exist_ok=True)
    for name, lines in extra_files.items():
        (directory / name).write_text("\n".join(lines) + "\n")
    (directory / "case.json").write_text(case_json(description))
    (directory / "input_bits.hex").write_text("\n".join(input_lines) + "\n")
    (directory / "expected_output.hex").write_text("\n".join(output_lines) + "\n")
    (directory / "expected_summary.txt").write_text(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test vector folders")
    parser.add_argument("--output", default="tests/cases")
    parser.add_argument("--warmup", type=int, default=24)
    parser.add_argument("--release", type=int, choices=sorted(board.JETS_RELEASE), default=1)
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args(argv)
    names = arguments.cases or CASE_NAMES
    unknown = set(names) - set(CASE_NAMES)
    if unknown:
        parser.error(f"unknown cases {sorted(unknown)}")

    check_line_code()
    for name in names:
        spec = CASE_BUILDERS[name](arguments.warmup)
        if len(spec.images) < 20:
            check_case_images(spec)
        description, input_lines, output_lines, text, extra_files = build_case(spec, arguments.warmup,
                                                                               arguments.release)
        write_case(pathlib.Path(arguments.output) / name, description, input_lines, output_lines, text,
                   extra_files)
        print(f"{name}: {len(spec.images)} events, {len(input_lines)} input lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
