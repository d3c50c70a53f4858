import importlib
import struct

import numpy as np
import pytest

ORBIT = 3564


@pytest.fixture
def readout():
    return importlib.import_module("model.readout")


def ramp_image(seed=5):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 256, (24, 64)).astype(np.int64)


def clean_result(board, image, crossing):
    return board.process_event(image, crossing=crossing)


# record packets, as the table of record packets in the specification lays them out

def test_record_sizes_and_header(readout, board):
    image = ramp_image()
    result = clean_result(board, image, 1234)
    part_0, part_1 = readout.record_parts(result, slot=7, accept_number=0x01020304, dropped=3,
                                          geographic_address=7)
    assert (len(part_0), len(part_1)) == (912, 784)
    assert len(part_0) + len(part_1) == 1696
    for part, data in enumerate((part_0, part_1)):
        fields = struct.unpack(">HBBIHHBBH", data[:16])
        assert fields == (1, part, 7, 0x01020304, 1234, 3, 7, 12, len(data) - 16)


def test_record_body_layout(readout, board):
    image = ramp_image(9)
    result = clean_result(board, image, 36 * 20)
    part_0, part_1 = readout.record_parts(result, 0, 1, 0, 0)
    for eta in range(24):
        for phi in range(64):
            if eta < 12:
                assert part_0[144 + 64 * eta + phi] == image[eta, phi]
            else:
                assert part_1[16 + 64 * (eta - 12) + phi] == image[eta, phi]
    # output payload byte k is p[8k+7:8k] of each link, as the link sends it
    for link, offset in ((0, 16), (1, 64)):
        vector = result.payload_vector(link)
        assert int.from_bytes(part_0[offset:offset + 48], "little") == vector
    assert part_0[112:144] == bytes(32)


def test_link_status_bits(readout, board):
    image = ramp_image(11)
    errors = {0: "not_aligned", 1: 20, 2: "crc", 3: "error_flag"}
    result = board.process_event(image, link_errors=errors, crossing=36)
    part_0, _ = readout.record_parts(result, 0, 1, 0, 0)
    status = part_0[112:144]
    assert status[0] == 0b00011
    assert status[1] == 0b00101
    assert status[2] == 0b01001
    assert status[3] == 0b10001
    assert set(status[4:]) == {0}
    # towers in the record are those used by the algorithm, so link 0 reads zero
    assert part_0[144 + 0] == 0 and part_0[144 + 1] == 0


def test_error_frame_record_has_zero_payload(readout, board):
    result = board.process_event(ramp_image(), link_errors={link: "not_aligned" for link in range(32)},
                                 crossing=108)
    part_0, _ = readout.record_parts(result, 0, 1, 0, 0)
    assert part_0[16:112] == bytes(96)
    assert struct.unpack(">H", part_0[8:10])[0] == 108


def test_dropped_field_saturates(readout, board):
    result = clean_result(board, ramp_image(), 0)
    part_0, _ = readout.record_parts(result, 0, 1, 70000, 0)
    assert struct.unpack(">H", part_0[10:12])[0] == 65535


# rate figures of the derandomizer table

def test_wire_time_and_sustained_rate(readout):
    wire_bytes = 912 + 784 + 2 * 66
    assert wire_bytes == 1828
    assert readout.RECORD_WIRE_PS == wire_bytes * 8000
    assert round(readout.RECORD_WIRE_PS / 1e6, 2) == 14.62
    assert round(readout.sustained_rate_hz() / 1e3, 1) == 68.4
    fill_ms = 8 / (100e3 - readout.sustained_rate_hz()) * 1e3
    assert round(fill_ms, 2) == 0.25
    assert round(100 * (1 - readout.sustained_rate_hz() / 100e3), 1) == 31.6


def test_copy_shorter_than_own_spacing(readout):
    assert readout.COPY_CYCLES == (1696 + 15) // 16
    assert readout.COPY_CYCLES < 108


# accept offset and ring lookup

def ring(board, readout, count, first_crossing=36 * 10, l_in=0, slot=0):
    events = []
    for number in range(count):
        crossing = (first_crossing + 36 * number + slot) % ORBIT
        events.append(readout.RingEvent(crossing, crossing + l_in,
                                        clean_result(board, ramp_image(number), crossing)))
    return events


@pytest.mark.parametrize("offset", [399, 400, 401, 402, 540])
def test_offset_matching_register_reads_out_the_accepted_crossing(readout, board, offset):
    events = ring(board, readout, 20)
    accepted = events[3]
    result = readout.readout([(accepted.crossing + offset, offset)], events, slot=0)
    assert [outcome.kind for outcome in result.outcomes] == ["recorded"]
    assert [record.crossing for record in result.records] == [accepted.crossing]
    assert result.records[0].accept_number == 1


@pytest.mark.parametrize("sent,register", [(401, 400), (399, 400), (400, 401), (402, 540)])
def test_offset_mismatch_names_another_crossing(readout, board, sent, register):
    events = ring(board, readout, 20)
    accepted = events[3]
    result = readout.readout([(accepted.crossing + sent, register)], events, slot=0)
    named = (accepted.crossing + sent - register) % ORBIT
    assert result.outcomes[0].named == named
    if named % 36 == 0:
        assert result.outcomes[0].kind in ("recorded", "lost")
    else:
        assert result.outcomes[0].kind == "not_own"
        assert result.counters == dict(accept=1, own=0, lost=0, unmatched=0, dropped=0, sent=0)


def test_mismatch_reads_out_a_crossing_that_was_not_accepted(readout, board):
    # an L1A for the crossing after an own one, decoded with an offset one too large
    events = ring(board, readout, 20)
    accepted = events[4]
    result = readout.readout([(accepted.crossing + 1 + 401, 402)], events, slot=0)
    assert [record.crossing for record in result.records] == [accepted.crossing]


def test_ring_bounds(readout, board):
    events = ring(board, readout, 30)
    event = events[2]
    for age, kind in ((58, "lost"), (59, "recorded"), (540, "recorded"), (545, "margin"), (549, "lost"),
                      (600, "lost")):
        result = readout.readout([(event.t_ref + age, age)], events, slot=0)
        assert result.outcomes[0].kind == kind, age
        assert result.counters["lost"] == int(kind == "lost")


def test_input_latency_bound(readout, board):
    # 59 + L_in <= ACCEPT_OFFSET: at the default of 400, L_in up to 341 crossings
    for l_in, kind in ((324, "recorded"), (360, "lost")):
        events = ring(board, readout, 20, l_in=l_in)
        result = readout.readout([(events[3].crossing + 400, 400)], events, slot=0)
        assert result.outcomes[0].kind == kind


def test_own_slot(readout, board):
    events = ring(board, readout, 20, slot=17)
    result = readout.readout([(events[5].crossing + 400, 400), (events[5].crossing + 1 + 400, 400)],
                             events, slot=17)
    assert [outcome.kind for outcome in result.outcomes] == ["recorded", "not_own"]
    assert result.records[0].parts[0][3] == 17


def test_disabled_counts_own_only(readout, board):
    events = ring(board, readout, 20)
    result = readout.readout([(events[3].crossing + 400, 400)], events, slot=0, enabled=False)
    assert result.records == [] and result.counters["own"] == 1 and result.counters["lost"] == 0


def test_accept_numbers_count_every_own_accept(readout, board):
    events = ring(board, readout, 20)
    accepts = [(events[3].crossing + 400, 400), (events[3].crossing + 5 + 400, 400),
               (events[5].crossing + 400, 400), (events[6].crossing + 700, 700)]
    result = readout.readout(accepts, events, slot=0)
    assert [outcome.kind for outcome in result.outcomes] == ["recorded", "not_own", "recorded", "lost"]
    assert [record.accept_number for record in result.records] == [1, 2]


def test_orbit_wrap_of_the_named_crossing(readout, board):
    events = ring(board, readout, 20, first_crossing=ORBIT - 36 * 5)
    event = events[7]
    assert event.crossing < 100
    result = readout.readout([(event.t_ref + 400, 400)], events, slot=0)
    assert [record.crossing for record in result.records] == [event.crossing]


# derandomizer

def test_slot_applied_at_a_crossing_reset(readout, board):
    # slot 6 up to a BCR in crossing index 2000, slot 7 from then on; the ring holds slot 6 events
    events = ring(board, readout, 80, slot=6)
    before = events[10]
    after = events[70]
    accepts = [(before.crossing + 400, 400), (before.crossing + 1 + 400, 400),
               (after.crossing + 400, 400), (after.crossing + 1 + 400, 400)]
    assert accepts[1][0] < 2000 < accepts[2][0]
    result = readout.readout(accepts, events, slot=6, slot_changes=[(2001, 7)])
    assert [outcome.kind for outcome in result.outcomes] == ["recorded", "not_own", "not_own", "lost"]
    assert [outcome.slot for outcome in result.outcomes] == [6, 6, 7, 7]
    assert result.counters == dict(accept=4, own=2, lost=1, unmatched=0, dropped=0, sent=1)
    assert result.records[0].parts[0][3] == 6 and result.records[0].parts[1][3] == 6


def test_ninth_record_of_a_burst_is_dropped(readout, board):
    events = ring(board, readout, 40)
    accepts = [(event.crossing + 400, 400) for event in events[:12]]
    result = readout.readout(accepts, events, slot=0)
    kinds = [outcome.kind for outcome in result.outcomes]
    assert kinds == ["recorded"] * 8 + ["dropped"] * 4
    # the drops wait for the next record committed, which comes after the burst
    assert [record.dropped for record in result.records] == [0] * 8
    later = readout.readout(accepts + [(events[30].crossing + 400, 400)], events, slot=0)
    assert [record.dropped for record in later.records] == [0] * 8 + [4]
    assert result.counters["dropped"] == 4 and result.counters["sent"] == 8


def test_sustained_100_khz_drops_the_excess(readout, board):
    rate_crossings = 400.8
    accepts, events = [], []
    count = 300
    for number in range(count):
        crossing_index = 36 * int(np.ceil(number * rate_crossings / 36)) + 36
        events.append(readout.RingEvent(crossing_index % ORBIT, crossing_index,
                                        clean_result(board, np.zeros((24, 64), dtype=np.int64), 0)))
        accepts.append((crossing_index + 400, 400))
    result = readout.readout(accepts, events, slot=0)
    span_ps = (accepts[-1][0] - accepts[0][0]) * readout.BUNCH_PERIOD_PS
    assert abs(result.counters["dropped"] - readout.saturated_drops(count, span_ps)) <= 1
    share = result.counters["dropped"] / count
    # 31.6 % in the limit, less over a finite burst because the derandomizer absorbs eight
    assert 0.25 < share < 0.316


# memory windows

def test_playback_words(readout):
    image = ramp_image(3)
    words = readout.playback_words(image)
    assert len(words) == 384
    flat = image.reshape(-1)
    for word in (0, 1, 200, 383):
        for byte in range(4):
            assert (words[word] >> (8 * byte)) & 0xFF == flat[4 * word + byte]
    assert readout.playback_address(31, 383) == 0x6FFF
    assert readout.spy_address(31, 415) == 0xB3FF


def test_spy_words(readout, board):
    image = ramp_image(4)
    result = board.process_event(image, link_errors={5: "crc"}, crossing=360)
    words = readout.spy_words(result)
    assert len(words) == 416
    assert words[:384] == readout.playback_words(result.towers)
    payload = result.payload_vector(0).to_bytes(48, "little")
    for k in range(48):
        assert (words[384 + k // 4] >> (8 * (k % 4))) & 0xFF == payload[k]
    payload = result.payload_vector(1).to_bytes(48, "little")
    for k in range(48):
        assert (words[396 + k // 4] >> (8 * (k % 4))) & 0xFF == payload[k]
    assert (words[408 + 5 // 4] >> (8 * (5 % 4))) & 0xFF == 0b01001


def test_playback_results(readout, board):
    images = [ramp_image(seed) for seed in range(3)]
    results = readout.playback_results(images, [36, 72, 108])
    for image, result, crossing in zip(images, results, (36, 72, 108)):
        assert result.crossing == crossing
        status = result.status_word()
        assert status & (1 << 8)
        assert status & 0x7F == 0
        assert (result.towers == image).all()
        assert result.output_symbols(0)[0] == (0xBC, True)


def test_playback_sequence(readout):
    assert readout.playback_sequence(0, 31, 40, loop=False) == list(range(32))
    assert readout.playback_sequence(30, 31, 5, loop=True) == [30, 31, 30, 31, 30]
    assert readout.playback_sequence(2, 4, 2, loop=False) == [2, 3]
