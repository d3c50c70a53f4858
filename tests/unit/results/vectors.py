"""Stimulus and expected results for the sorter, energy sums and output framer testbench.

Every cycle of a case is one stimulus line. The expected sorter and sum outputs are checked
at event cycle 174 of every checked event, and every frame strobe is checked against the
model's code words with the running disparity carried from frame to frame.
"""

import argparse
import math
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model import board, frames, jets, line, sums, tables  # noqa: E402

EVENT_CYCLES = 108
ROW_CYCLE = 31
WINDOW_FIRST = 59
WINDOW_LAST = 156
RESULT_CYCLE = 174
LATCH_EVENT_CYCLE = RESULT_CYCLE - EVENT_CYCLES
LANES = 16
SPACING = 7
ORBIT = 3564

# stimulus line, least significant field first
STIMULUS_FIELDS = (
    ("core_reset", 1), ("event_cycle", 7), ("row_valid", 1), ("row_eta", 5), ("row_towers", 512),
    ("candidates", LANES * 38), ("ht_threshold", 14), ("bad_link_count", 6), ("input_error", 1),
    ("holdover", 1), ("playback", 1), ("event_crossing", 12), ("event_crossing_valid", 1),
    ("error_frames", 1), ("crossing", 12), ("timing_valid", 1),
)
RESULT_FIELDS = (
    ("cycle", 20), ("jets", 16 * 36), ("jet_count", 7), ("jet_overflow", 1), ("jet_saturated", 1),
    ("candidate_lost", 1), ("sum_et", 19), ("ex", 20), ("ey", 20), ("met", 19), ("ht", 19),
    ("hx", 20), ("hy", 20), ("mht", 19), ("tower_saturated", 1),
)
CODE_FIELDS = (("cycle", 20), ("symbol", 6), ("code0", 10), ("code1", 10))
MAGNITUDE_FIELDS = (("x_sum", 35), ("y_sum", 35), ("force", 1), ("value", 19))


def pack(fields, values):
    word, offset = 0, 0
    for name, width in fields:
        value = int(values.get(name, 0))
        if value < 0:
            value += 1 << width
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name}={values.get(name)} does not fit {width} bits")
        word |= value << offset
        offset += width
    return word, offset


def hex_lines(fields, records):
    lines = []
    for record in records:
        word, width = pack(fields, record)
        lines.append(f"{word:0{(width + 3) // 4}x}")
    return "\n".join(lines) + "\n"


@dataclass
class Candidate:
    cycle: int
    lane: int
    et: int
    eta: int
    phi: int
    pileup: int = 0
    saturated: bool = False

    @property
    def index(self):
        return self.eta * 64 + self.phi


@dataclass
class Event:
    towers: np.ndarray
    candidates: list
    crossing: int = 0
    bad_links: int = 0
    holdover: bool = False
    playback: bool = False
    error_frame: bool = False
    crossing_valid: bool = True
    checked: bool = True
    lost: bool = False
    dropped: list = field(default_factory=list)


def as_jet(candidate):
    return jets.Jet(candidate.et, candidate.eta, candidate.phi, candidate.pileup, candidate.saturated,
                    0, np.zeros(4, dtype=np.int64), 0, 0, 0)


def physics_candidates(found):
    """Lane timing of a jet: seed row eta, column phi % 4, on the port at 61 + 4*eta + column."""
    return [Candidate(61 + 4 * jet.eta + jet.phi % 4, jet.phi // 4, jet.et, jet.eta, jet.phi,
                      jet.pileup, jet.saturated) for jet in found]


def random_towers(rng, clusters, mean=0.6):
    towers = np.minimum(rng.poisson(mean, (24, 64)), 254).astype(np.int64)
    for _ in range(clusters):
        eta, phi = int(rng.integers(0, 24)), int(rng.integers(0, 64))
        peak = int(rng.integers(20, 250))
        for d_eta in (-1, 0, 1):
            for d_phi in (-1, 0, 1):
                row = eta + d_eta
                if 0 <= row < 24:
                    towers[row, (phi + d_phi) % 64] = max(towers[row, (phi + d_phi) % 64],
                                                          int(peak * rng.uniform(0.05, 0.4)))
        towers[eta, phi] = peak
    return towers


def physics_event(towers, settings, **kwargs):
    found = jets.find_jets(towers, settings)
    return Event(towers, physics_candidates(found), **kwargs)


def synthetic_candidates(rng, count, et_choices=None, cycles=(WINDOW_FIRST, WINDOW_LAST),
                         saturated_share=0.0, spacing=SPACING):
    """Candidates on random lanes and cycles, each lane keeping the minimum spacing."""
    taken = {}
    positions = set()
    result = []
    attempts = 0
    while len(result) < count:
        attempts += 1
        if attempts > 100000:
            raise RuntimeError("cannot place the candidates")
        lane = int(rng.integers(0, LANES))
        cycle = int(rng.integers(cycles[0], cycles[1] + 1))
        if any(abs(cycle - other) < spacing for other in taken.get(lane, [])):
            continue
        eta, phi = int(rng.integers(0, 24)), 4 * lane + int(rng.integers(0, 4))
        if (eta, phi) in positions:
            continue
        et = int(rng.choice(et_choices)) if et_choices is not None else int(rng.integers(1, 16384))
        saturated = bool(rng.random() < saturated_share)
        if saturated:
            et = 16383
        taken.setdefault(lane, []).append(cycle)
        positions.add((eta, phi))
        result.append(Candidate(cycle, lane, et, eta, phi, int(rng.integers(0, 2048)), saturated))
    return result


def expected_sums(event, settings):
    kept = [candidate for candidate in event.candidates if candidate.et > 0]
    return sums.energy_sums(event.towers, [as_jet(candidate) for candidate in kept], settings)


def event_result(event, settings):
    counted = [candidate for candidate in event.candidates if candidate.et > 0]
    sorted_jets = sorted((as_jet(candidate) for candidate in counted if candidate not in event.dropped),
                         key=lambda jet: jet.key)
    statuses = [board.LinkStatus(flag_only=link < event.bad_links) for link in range(board.LINK_COUNT)]
    result = board.EventResult(event.towers, sorted_jets, expected_sums(event, settings), statuses,
                               event.crossing, event.holdover, event.playback)
    # the sorter counts every candidate of the window, and a lost one sets its own flag
    result.counted = len(counted)
    return result


def result_record(result, slots, release, lost):
    jets_word = 0
    for rank, jet in enumerate(result.jets[:slots]):
        fields = jet.et | (jet.eta << 14) | (jet.phi << 19)
        if release > 1:
            fields |= jet.pileup << 25
        jets_word |= fields << (36 * rank)
    totals = result.sums
    return dict(jets=jets_word, jet_count=min(result.counted, 127), jet_overflow=result.counted > slots,
                jet_saturated=totals.jet_saturated, candidate_lost=lost, sum_et=totals.sum_et,
                ex=totals.ex, ey=totals.ey, met=totals.met, ht=totals.ht, hx=totals.hx, hy=totals.hy,
                mht=totals.mht, tower_saturated=totals.tower_saturated)


def frame_codes(symbols, rd):
    codes, rd = frames.encode_symbols(symbols, rd)
    return codes, rd


@dataclass
class Case:
    name: str
    events: list
    settings: jets.Settings = field(default_factory=jets.Settings)
    first_crossing: int = 0
    reset_cycles: tuple = ()
    timing_valid_from: int = 0
    corrupt: bool = False


def crossing_at(case, cycle):
    return (case.first_crossing + cycle // 3) % ORBIT


def build(case, slots, release):
    events = case.events
    # the stimulus ends with the last symbol of the last event's frame
    total = EVENT_CYCLES * len(events) + RESULT_CYCLE + 1
    reset = np.zeros(total, dtype=bool)
    reset[:8] = True
    for first, last in case.reset_cycles:
        reset[first:last + 1] = True

    stimulus = [dict(core_reset=int(reset[cycle]), event_cycle=cycle % EVENT_CYCLES,
                     ht_threshold=case.settings.ht_threshold, crossing=crossing_at(case, cycle),
                     timing_valid=int(cycle >= case.timing_valid_from)) for cycle in range(total)]

    # every event: rows, candidates and the status inputs that the framer samples at 174
    for number, event in enumerate(events):
        base = EVENT_CYCLES * number
        # the row bus holds a row for four cycles, as the event image does
        for eta in range(24):
            towers = sum(int(event.towers[eta, phi]) << (8 * phi) for phi in range(64))
            for offset in range(4):
                if base + ROW_CYCLE + 4 * eta + offset < total:
                    stimulus[base + ROW_CYCLE + 4 * eta + offset].update(row_eta=eta, row_towers=towers)
            stimulus[base + ROW_CYCLE + 4 * eta]["row_valid"] = 1
        for candidate in event.candidates:
            stimulus_line = stimulus[base + candidate.cycle]
            lane_word = (1 | (candidate.et << 1) | (candidate.eta << 15) | (candidate.phi << 20)
                         | (candidate.pileup << 26) | (int(candidate.saturated) << 37))
            if (stimulus_line.get("candidates", 0) >> (38 * candidate.lane)) & 1:
                raise ValueError(f"{case.name}: two candidates on lane {candidate.lane} in one cycle")
            stimulus_line["candidates"] = stimulus_line.get("candidates", 0) | (lane_word << (38 * candidate.lane))
        for cycle in range(base + 126, min(base + 126 + EVENT_CYCLES, total)):
            stimulus[cycle].update(event_crossing=event.crossing, event_crossing_valid=int(event.crossing_valid),
                                   bad_link_count=event.bad_links, input_error=int(event.bad_links > 0),
                                   holdover=int(event.holdover), playback=int(event.playback),
                                   error_frames=int(event.error_frame))

    # expected results at event cycle 174 of every checked event
    results = []
    outcomes = {}
    for number, event in enumerate(events):
        outcome = event_result(event, case.settings)
        outcomes[number] = outcome
        if event.checked:
            record = result_record(outcome, slots, release, event.lost)
            record["cycle"] = EVENT_CYCLES * number + RESULT_CYCLE
            results.append(record)

    # expected strobes: a frame starts at every event cycle 66 outside reset and runs until a
    # reset cuts it; the running disparity and the previous crossing start again after a reset
    codes = []
    last_latch = 0
    for latch in range(LATCH_EVENT_CYCLE, total - 2, EVENT_CYCLES):
        if reset[latch]:
            continue
        if reset[last_latch:latch].any():
            rd = [line.RD_MINUS, line.RD_MINUS]
        last_latch = latch
        number = (latch - RESULT_CYCLE) // EVENT_CYCLES
        stimulus_line = stimulus[latch]
        # results only for an event whose k = 0 and every cycle since had a valid crossing
        # counter and no core reset
        start = latch - RESULT_CYCLE
        steady = start >= 0 and all(stimulus[cycle]["timing_valid"] for cycle in range(start, latch + 1)) \
            and not reset[start:latch].any()
        # an event without a good link has no results and goes out as an error frame
        error = stimulus_line.get("error_frames", 0) or not steady \
            or not stimulus_line.get("event_crossing_valid", 0)
        if not error and number not in outcomes:
            raise ValueError(f"{case.name}: a frame at cycle {latch} has no event")
        if not error:
            outcomes[number].crossing = stimulus_line["event_crossing"]
        link_codes = []
        for link in range(2):
            if error:
                crossing = stimulus_line["crossing"] if stimulus_line.get("timing_valid") else 0
                symbols = board.error_frame_symbols(link, crossing)
            else:
                symbols = outcomes[number].output_symbols(link, release)
            values, rd[link] = frame_codes(symbols, rd[link])
            link_codes.append(values)
        for symbol in range(54):
            cycle = latch + 2 + 2 * symbol
            if cycle >= total:
                break
            if reset[latch:cycle].any():
                break
            codes.append(dict(cycle=cycle, symbol=symbol, code0=link_codes[0][symbol], code1=link_codes[1][symbol]))

    if case.corrupt:
        results[len(results) // 2]["mht"] ^= 1
        codes[len(codes) // 2]["code0"] ^= 0x3
    return stimulus, results, codes


def magnitude_records(rng):
    """Sums for the magnitude block: edges of the root and of both saturation rules."""
    records = []

    def add(x, y, force=False):
        sx, sy = x >> 9, y >> 9
        in_range = all(-(1 << 19) <= value < (1 << 19) for value in (sx, sy))
        value = (1 << 19) - 1 if force or not in_range else min(math.isqrt(sx * sx + sy * sy), (1 << 19) - 1)
        records.append(dict(x_sum=x, y_sum=y, force=int(force), value=value))

    limit = (1 << 19) - 1
    for root in (0, 1, 2, 3, 7, 8, 63, 64, 4095, 4096, 370727, 524286, 524287):
        for delta in (-1, 0, 1):
            square = root * root + delta
            if square < 0:
                continue
            # x^2 = square with y = 0, and the same spread over both components
            x = math.isqrt(square)
            add(x << 9, 0)
            add(-(x << 9) - 1, 0)
            y = math.isqrt(max(square - (x // 2) ** 2, 0))
            add((x // 2) << 9, y << 9)
    for x, y in ((limit, 0), (-(1 << 19), 0), (limit, limit), (-(1 << 19), -(1 << 19)),
                 (370727, 370727), (370728, 370727), (524287, 1), (1 << 19, 0), (0, -(1 << 19) - 1)):
        add(x << 9, y << 9)
        add((x << 9) + 511, (y << 9) + 511)
    add(123 << 9, 456 << 9, force=True)
    for _ in range(400):
        scale = int(rng.integers(1, 26))
        x = (int(rng.integers(-(1 << scale), 1 << scale)) << 9) + int(rng.integers(0, 512))
        y = (int(rng.integers(-(1 << scale), 1 << scale)) << 9) + int(rng.integers(0, 512))
        add(x, y)
    for _ in range(200):
        x = int(rng.integers(-(1 << 34), 1 << 34))
        y = int(rng.integers(-(1 << 29), 1 << 29))
        add(x, y)
    return records


def cases(seed):
    rng = np.random.default_rng(seed)
    settings = jets.Settings()
    result = []

    # physics: clustered images with pileup, back to back
    events = []
    for number in range(10):
        towers = random_towers(rng, int(rng.integers(0, 14)))
        events.append(physics_event(towers, settings, crossing=(36 * number + 5) % ORBIT,
                                    bad_links=number % 3, holdover=number == 4, playback=number == 5))
    result.append(Case("physics", events))

    # ties, crowds above 12 and 16 jets, saturation, zero ET, negative components
    events = []
    tie_ets = [500, 500, 500, 7, 7, 16383]
    events.append(Event(np.zeros((24, 64), np.int64), synthetic_candidates(rng, 14, et_choices=tie_ets)))
    events.append(Event(np.zeros((24, 64), np.int64), synthetic_candidates(rng, 40)))
    events.append(Event(np.zeros((24, 64), np.int64), synthetic_candidates(rng, 17, saturated_share=0.2)))
    zero = synthetic_candidates(rng, 10)
    zero[3].et = 0
    zero[7].et = 0
    events.append(Event(np.zeros((24, 64), np.int64), zero))
    towers = np.zeros((24, 64), np.int64)
    towers[:, 20:44] = 200
    events.append(Event(towers, synthetic_candidates(rng, 12, et_choices=[39, 40, 41, 3000])))
    towers = random_towers(rng, 6)
    towers[5, 9] = 255
    events.append(physics_event(towers, settings))
    events.append(Event(np.zeros((24, 64), np.int64), []))
    events.append(Event(random_towers(rng, 3, mean=3.0), synthetic_candidates(rng, 16, et_choices=[1, 2, 3])))
    for number, event in enumerate(events):
        event.crossing = (100 + 36 * number) % ORBIT
    result.append(Case("crowds", events))

    # the lanes' own schedule for seed rows 11, 13, 16, 18, 21 and 23, then every lane at the
    # minimum spacing up to the last cycle
    events = []
    candidates = []
    for lane in range(LANES):
        rows = (11, 16, 21) if lane % 2 == 0 else (13, 18, 23)
        for row in rows:
            cycle = {11: 126, 13: 134, 16: 146, 18: 147, 21: 153, 23: 155}[row]
            candidates.append(Candidate(cycle, lane, int(rng.integers(1, 16384)), row, 4 * lane + row % 4,
                                        int(rng.integers(0, 2048))))
    events.append(Event(random_towers(rng, 4), candidates, crossing=3500))
    candidates = [Candidate(WINDOW_FIRST, 3, 16000, 23, 15)]
    for lane in range(LANES):
        for step in range(4):
            candidates.append(Candidate(WINDOW_LAST - SPACING * step, lane, int(rng.integers(1, 16384)),
                                        (5 * step + lane) % 24, 4 * lane + step, int(rng.integers(0, 2048))))
    events.append(Event(random_towers(rng, 4), candidates, crossing=3536))
    result.append(Case("bursts", events))

    # missing HT at the saturation limit: the last jet's ET is chosen so that MHT lands just
    # below, at and just above 524287
    events = []
    slots = [(lane, step) for step in range(11) for lane in (0, 15, 1, 14)]
    base = []
    for lane, step in slots:
        base.append(Candidate(WINDOW_FIRST + SPACING * step, lane, 16383, (2 * step + lane) % 24,
                              4 * lane + (0 if lane < 8 else 3)))
        if expected_sums(Event(np.zeros((24, 64), np.int64), base), settings).mht > sums.SUM_MAX - 20000:
            break

    def mht_with(et):
        last = Candidate(WINDOW_LAST, 2, et, 23, 8)
        return expected_sums(Event(np.zeros((24, 64), np.int64), base + [last]), settings).mht, last

    low, high = 1, 16383
    if not mht_with(low)[0] < sums.SUM_MAX <= mht_with(high)[0]:
        raise RuntimeError("the last jet does not cross the MHT limit")
    while low < high:
        middle = (low + high) // 2
        if mht_with(middle)[0] >= sums.SUM_MAX:
            high = middle
        else:
            low = middle + 1
    for et in (low - 2, low - 1, low, 16383):
        events.append(Event(np.zeros((24, 64), np.int64), base + [mht_with(et)[1]], crossing=et % ORBIT))
    # components of opposite sign that cancel
    candidates = [Candidate(WINDOW_FIRST + SPACING * step, lane, 16383, step, 4 * lane + 1)
                  for lane in (7, 8) for step in range(11)]
    events.append(Event(np.zeros((24, 64), np.int64), candidates, crossing=77))
    result.append(Case("limits", events))

    # error frames, events without a good link and a core reset in mid-traffic
    events = []
    for number in range(8):
        towers = random_towers(rng, int(rng.integers(2, 9)))
        events.append(physics_event(towers, settings, crossing=(36 * number + 11) % ORBIT))
    events[1].error_frame = True
    events[2].crossing_valid = False
    # the reset starts in event 4 after its rows have begun and ends before event 5's rows
    reset_first, reset_last = EVENT_CYCLES * 4 + 90, EVENT_CYCLES * 4 + 96
    events[4].checked = False
    events[4].crossing_valid = False
    # no good link in the first event after the reset
    events[5].crossing_valid = False
    result.append(Case("errors", events, reset_cycles=((reset_first, reset_last),), first_crossing=1000,
                       timing_valid_from=100))

    # losses: one lane gives four candidates on consecutive cycles, of which the sorter can keep
    # at most three, and a candidate comes after the window, which both ignore. The four are
    # below the highest 16, so the sorted list does not depend on which of them is lost.
    candidates = synthetic_candidates(rng, 18, et_choices=list(range(1000, 16000)), cycles=(70, 150))
    burst_lane = (candidates[0].lane + 1) % LANES
    candidates = [c for c in candidates if c.lane != burst_lane]
    burst = [Candidate(100 + step, burst_lane, 1 + step, 2 + 5 * step, 4 * burst_lane + step) for step in range(4)]
    event = Event(np.zeros((24, 64), np.int64), candidates + burst, crossing=9, lost=True, dropped=burst)
    lost_case = Case("losses", [Event(np.zeros((24, 64), np.int64), [], crossing=3), event,
                                Event(np.zeros((24, 64), np.int64), [], crossing=45)])
    lost_case.late = [(1, Candidate(WINDOW_LAST + 3, 5, 9000, 2, 21))]
    result.append(lost_case)
    return result


def write_case(case, slots, release, directory):
    stimulus, results, codes = build(case, slots, release)
    # a candidate after the window goes on the port but in no expectation
    for number, candidate in getattr(case, "late", []):
        stimulus_line = stimulus[EVENT_CYCLES * number + candidate.cycle]
        lane_word = (1 | (candidate.et << 1) | (candidate.eta << 15) | (candidate.phi << 20))
        stimulus_line["candidates"] = stimulus_line.get("candidates", 0) | (lane_word << (38 * candidate.lane))
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "stimulus.hex").write_text(hex_lines(STIMULUS_FIELDS, stimulus))
    (directory / "results.hex").write_text(hex_lines(RESULT_FIELDS, results))
    (directory / "codes.hex").write_text(hex_lines(CODE_FIELDS, codes))
    (directory / "counts.txt").write_text(f"{len(stimulus)} {len(results)} {len(codes)}\n")


def check_table_symmetry():
    """The energy sums fold four towers into one product; this holds only for these symmetries."""
    cos, sin = tables.COS, tables.SIN
    for m in range(16):
        if not (cos[31 - m] == cos[32 + m] == -cos[m] and cos[63 - m] == cos[m]
                and sin[31 - m] == sin[m] and sin[32 + m] == sin[63 - m] == -sin[m]):
            raise SystemExit(f"vectors: the trigonometric tables are not symmetric at m = {m}")


def main():
    check_table_symmetry()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--slots", type=int, choices=(12, 16), default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="also write a case with wrong expectations")
    arguments = parser.parse_args()
    release = 1 if arguments.slots == 12 else 2
    names = []
    for case in cases(arguments.seed):
        write_case(case, arguments.slots, release, arguments.output / case.name)
        names.append(case.name)
    if arguments.corrupt:
        case = cases(arguments.seed)[0]
        case.name, case.corrupt = "corrupted", True
        write_case(case, arguments.slots, release, arguments.output / case.name)
    magnitude = magnitude_records(np.random.default_rng(arguments.seed))
    (arguments.output / "magnitude.hex").write_text(hex_lines(MAGNITUDE_FIELDS, magnitude))
    (arguments.output / "magnitude_count.txt").write_text(f"{len(magnitude)}\n")
    (arguments.output / "cases.txt").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
