import json
import struct
from pathlib import Path

import numpy as np
import pytest

from spec_reference import COMMA, columns, expected_decode, field

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
COLUMNS = columns()
ORBIT = 3564
OWN_STEP = 36
REGISTER_OPS = {"read", "write", "block_read", "block_write", "query"}
SLOT_OVERRIDE = 0x0115


def board_cases():
    folders = sorted(path for path in CASES.iterdir() if (path / "case.json").is_file()
                     and "board" in json.loads((path / "case.json").read_text()))
    assert folders, "no board cases"
    return folders


def case_of(folder):
    return json.loads((folder / "case.json").read_text())


def stream_towers(folder, case):
    """Towers of every frame of the case's stream, keyed by header crossing, for frames whose
    32 links decode without an error."""
    lines = [int(text, 16) for text in (folder / "input_bits.hex").read_text().split()]
    frame_count = len(lines) // 54
    towers = {}
    for frame in range(frame_count):
        image = np.zeros((24, 64), dtype=np.int64)
        crossing, clean = None, True
        for link in range(32):
            codes = [(line >> (10 * link)) & 0x3FF for line in lines[54 * frame:54 * frame + 54]]
            rd = 0 if codes[0] == 0x17C else 1
            data = []
            for code in codes:
                byte, _, rd, code_error, disparity_error = expected_decode(code, rd, COLUMNS)
                clean &= not (code_error or disparity_error)
                data.append(byte)
            clean &= data[0] == COMMA
            header = sum(byte << (8 * j) for j, byte in enumerate(data[1:6]))
            crossing = field(header, 0, 12) if crossing is None else crossing
            for eta in range(24):
                image[eta, 2 * link] = data[6 + 2 * eta]
                image[eta, 2 * link + 1] = data[7 + 2 * eta]
        if clean:
            towers[crossing] = image
    return towers


def board_number_of_event0(case):
    section = case["board"]
    return (case["first_crossing"] + OWN_STEP * case["warmup_frames"] + section["input_latency"]) % ORBIT


def named(case, at, register):
    return (board_number_of_event0(case) + at - register) % ORBIT


def records(folder):
    parts = [bytes.fromhex(text) for text in (folder / "expected_records.hex").read_text().split()]
    return list(zip(parts[0::2], parts[1::2]))


def test_requests_fit_the_protocol():
    for folder in board_cases():
        case = case_of(folder)
        for request in case["board"]["requests"]:
            size = 8
            for operation in request["ops"]:
                assert operation["code"] in REGISTER_OPS, folder.name
                if operation["code"] == "query":
                    continue
                count = len(operation.get("data", [])) or operation.get("count", 1)
                assert 1 <= count <= 256
                assert operation["code"] in ("block_read", "block_write") or count == 1
                assert 0 <= operation["address"] + count - 1 <= 0xFFFF
                size += 8 + (4 * count if "write" in operation["code"] else 0)
            assert size <= 1472, folder.name
            assert len(request["ops"]) <= 64


def counter_valid(case, at):
    # a core reset leaves the crossing counter invalid up to the next BCR, which numbers its
    # crossing 0, and an accept there is unmatched
    reset = case["board"].get("core_reset")
    if reset is None:
        return True
    reset_at = OWN_STEP * reset["event"] + 17
    bcr_at = -board_number_of_event0(case) % ORBIT
    while bcr_at <= reset_at:
        bcr_at += ORBIT
    return not reset_at <= at <= bcr_at


def slot_in_use(case, at):
    # SLOT_OVERRIDE is applied at the next BCR, so an L1A is tested with the value written before
    # the last BCR ahead of its crossing
    bcr = at - 1 - (board_number_of_event0(case) + at - 1) % ORBIT
    slot = case["slot"]
    writes = []
    for request in case["board"]["requests"]:
        for operation in request["ops"]:
            if operation["code"] == "write" and operation["address"] == SLOT_OVERRIDE:
                assert "at" in request, "a SLOT_OVERRIDE write needs a fixed crossing"
                writes.append((request["at"], operation["data"][0]))
    for written_at, value in sorted(writes):
        if written_at < bcr:
            slot = value & 0x3F if value & 0x8000 and value & 0x3F < 36 else case["slot"]
    return slot


def test_accept_offsets_and_ring_depth():
    # records exist exactly for accepts that name an own crossing whose event is between 58 and
    # 540 crossings behind the L1A, in the order of their L1As, and carry the slot in use
    for folder in board_cases():
        case = case_of(folder)
        if case["board"]["checks"].get("records", {}).get("mode") != "exact":
            continue
        latency = case["board"]["input_latency"]
        wanted = []
        for at, register in case["board"]["accepts"]:
            crossing = named(case, at, register)
            slot = slot_in_use(case, at)
            if (crossing - slot) % OWN_STEP or not counter_valid(case, at):
                continue
            # only the header crossings of the stream have events in the ring
            if (crossing - case["first_crossing"]) % OWN_STEP:
                continue
            # the event tagged with this crossing has its t_ref on the crossings d + 3564 k
            d = (crossing - board_number_of_event0(case) + latency) % ORBIT
            if 58 <= (at - d) % ORBIT <= 540:
                wanted.append((crossing, slot))
        found = [(struct.unpack(">H", part_0[8:10])[0], part_0[3]) for part_0, _ in records(folder)]
        assert found == wanted, folder.name


def test_dr3_sweep_covers_every_offset():
    # t_ref falls on multiples of 36, so an L1A's crossing modulo 36 gives its offset
    case = case_of(CASES / "dr3_accept_offset")
    assert case["board"]["input_latency"] == 0
    sent = {}
    for at, register in case["board"]["accepts"]:
        sent.setdefault(register, []).append(at % OWN_STEP)
    for register in (399, 400, 401, 402):
        assert sorted(sent[register]) == [offset % OWN_STEP for offset in (399, 400, 401, 402)]
    assert sorted(sent[540]) == sorted(offset % OWN_STEP for offset in (539, 540, 541))
    assert sent[600] == [600 % OWN_STEP]


def accepted_events(case):
    """t_ref of the event named by each accept that gives a record, in L1A order."""
    found = []
    for at, register in case["board"]["accepts"]:
        crossing = named(case, at, register)
        d = (crossing - board_number_of_event0(case) + case["board"]["input_latency"]) % ORBIT
        age = (at - d) % ORBIT
        if case["board"]["checks"]["records"]["mode"] == "burst" or (
                (crossing - case["slot"]) % OWN_STEP == 0 and 58 <= age <= 540):
            found.append(at - age)
    return found


def test_record_headers_and_towers():
    for folder in board_cases():
        case = case_of(folder)
        if "records" not in case["board"]["checks"]:
            continue
        towers = stream_towers(folder, case)
        stream_end = OWN_STEP * (case["checked_events"] + case["tail_frames"])
        for number, (part_0, part_1) in enumerate(records(folder)):
            assert (len(part_0), len(part_1)) == (912, 784)
            head_0 = struct.unpack(">HBBIHHBBH", part_0[:16])
            head_1 = struct.unpack(">HBBIHHBBH", part_1[:16])
            assert head_0[0] == 1 and head_0[1] == 0 and head_1[1] == 1
            assert head_0[2] == case["slot"] and head_0[6] == case["board"]["geographic_address"]
            assert head_0[3] >= 1 and head_0[7] == 12
            assert head_0[8] == 896 and head_1[8] == 768
            assert head_0[2:8] == head_1[2:8]

            # towers of events in the case's own stream, on every link that the record calls good
            crossing = head_0[4]
            got = np.frombuffer(part_0[144:] + part_1[16:], dtype=np.uint8).reshape(24, 64)
            if accepted_events(case)[number] >= stream_end:
                assert not got.any(), (folder.name, number)
                continue
            image = towers[crossing]
            good = [2 * link + k for link in range(32) if part_0[112 + link] == 0 for k in (0, 1)]
            assert (got[:, good] == image[:, good]).all(), (folder.name, number)


def test_readout_records_show_the_crc_error():
    case = case_of(CASES / "readout_records")
    corrupted = case["corruptions"][0]
    event_crossing = (case["first_crossing"] + OWN_STEP * corrupted["frame"]) % ORBIT
    found = [part_0 for part_0, _ in records(CASES / "readout_records")
             if struct.unpack(">H", part_0[8:10])[0] == event_crossing]
    assert len(found) == 1
    status = found[0][112:144]
    assert status[corrupted["link"]] == 0b01001
    assert all(value == 0 for link, value in enumerate(status) if link != corrupted["link"])


def test_spy_image_holds_the_towers_sent():
    folder = CASES / "spy"
    case = case_of(folder)
    towers = stream_towers(folder, case)
    words = [int(text, 16) for text in (folder / "expected_spy.hex").read_text().split()]
    assert len(words) == 416 * case["checked_events"]
    for event in range(case["checked_events"]):
        crossing = (case["first_crossing"] + OWN_STEP * (case["warmup_frames"] + event)) % ORBIT
        slot = words[416 * event:416 * (event + 1)]
        flat = [(slot[w] >> (8 * b)) & 0xFF for w in range(384) for b in range(4)]
        assert (np.array(flat).reshape(24, 64) == towers[crossing]).all()
        assert slot[408:] == [0] * 8


def test_playback_memory_fills_the_window():
    folder = CASES / "playback"
    case = case_of(folder)
    words = (folder / "playback_memory.hex").read_text().split()
    assert len(words) == 32 * 384
    written = set()
    for request in case["board"]["requests"]:
        for operation in request["ops"]:
            if operation["code"] == "block_write" and "source" in operation:
                written.update(range(operation["address"], operation["address"] + operation["count"]))
    assert written == set(range(0x4000, 0x7000))


def test_holdover_timing_of_the_case():
    case = case_of(CASES / "dr7_holdover")
    clock = case["board"]["clock"]
    bunch_ns = 24.95
    assert clock["stop_at"] % OWN_STEP not in (0, OWN_STEP - 1), "the clock stops in mid-event"
    present = (clock["bcr_at"] - clock["restore_at"]) * bunch_ns
    assert present > 1_000_000
    # the BCR that ends the error frames comes soon after the switch back has ended
    assert (clock["bcr_at"] - clock["restore_at"]) * bunch_ns < 1_000_000 + 30_000
    assert (clock["bcr_at"] + board_number_of_event0(case)) % ORBIT == 0


@pytest.mark.parametrize("name", ["dr3_accept_offset", "readout_records", "dr12_accept_burst"])
def test_accepts_fall_on_the_timing_pair(name):
    case = case_of(CASES / name)
    accepts = [at for at, _ in case["board"]["accepts"]]
    assert accepts == sorted(accepts) and len(set(accepts)) == len(accepts)
    if name == "dr12_accept_burst":
        # the burst, without the accept that closes it
        accepts = accepts[:-1]
        span_us = (accepts[-1] - accepts[0]) * 0.02495
        rate_khz = (len(accepts) - 1) / span_us * 1e3
        assert 99.0 <= rate_khz <= 100.0
        assert all(named(case, at, 400) % OWN_STEP == case["slot"] for at in accepts)
