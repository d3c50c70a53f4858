#!/usr/bin/env python3
"""Check the output line around a crossing reset that moves the schedule, from the line edges."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_board import Report, line_bits, timeline  # noqa: E402
from model import board, frames, line  # noqa: E402

BUNCH_PERIOD_PS = 24950
UNIT_PS = BUNCH_PERIOD_PS / 15
LATENCY_BITS = 900
# a frame that starts up to 20 core cycles after the crossing reset can still be on its way
IN_PROGRESS_BITS = 100
# a frame start of the new schedule this far after the start of the crossing that carried the
# crossing reset is always taken (140 core cycles)
RESUME_BITS = 700
# the idles after the completed frame begin at its end, after a filler of up to 13 bits, a
# steering idle and one comma
IDLE_WINDOW_BITS = 40
LATCH_CROSSINGS = 58


class Line:
    def __init__(self, path, origin_ps):
        bits, starts = line_bits(path, UNIT_PS)
        if len(bits) < frames.FRAME_BITS:
            bits, starts = np.zeros(frames.FRAME_BITS, dtype=np.uint8), np.zeros(1)
        self.first = int(round((starts[0] - origin_ps) / UNIT_PS))
        self.windows = np.lib.stride_tricks.sliding_window_view(bits, 10).astype(np.int64) @ (1 << np.arange(10))
        self.comma = np.isin(self.windows, list(line.COMMA_CODES))

    def end(self):
        return self.first + len(self.windows)

    def is_comma(self, position):
        index = position - self.first
        return 0 <= index < len(self.comma) and bool(self.comma[index])

    def frame(self, position):
        """The fields of a frame that starts at position, or None if none fits there."""
        index = position - self.first
        if index < 0 or index + frames.FRAME_BITS > len(self.windows) or not self.comma[index]:
            return None
        codes = [int(self.windows[index + 10 * s]) for s in range(frames.FRAME_SYMBOLS)]
        return frames.parse_frame(codes, line.COMMA_CODES.index(codes[0]))

    def commas(self, first, last):
        indices = np.nonzero(self.comma[max(first - self.first, 0):max(last - self.first, 0)])[0]
        return [int(index) + max(first - self.first, 0) + self.first for index in indices]


def frame_start(fields, link):
    """A comma led by a header of this link: symbols 1 to 3 decode and name the link and a flag."""
    return (fields is not None and fields.first_error > 3 and fields.link == link
            and fields.flags in (frames.FLAG_OUTPUT, frames.FLAG_OUTPUT | frames.FLAG_ERROR))


def check_link(link, path, marks, report):
    found = Line(path, marks["origin_ps"])
    move = marks["move_crossing"] * 15
    first_new = marks["move_event"]

    def event_bit(event):
        return marks["event0_crossing"] * 15 + event * frames.FRAME_BITS + LATENCY_BITS

    # the frame in progress: the last one on the old grid that started before the move could
    # reach the line; the grid is taken from a frame well before the move, because the
    # completed frame can carry a comma and a header of the new schedule
    before = [position for position in found.commas(move - 2 * frames.FRAME_BITS, move - 200)
              if frame_start(found.frame(position), link)]
    if not report.check(f"line {link}: frame in progress", bool(before),
                        "" if before else "no frame on the line before the crossing reset"):
        return
    start = before[-1]
    while start + frames.FRAME_BITS <= move + IN_PROGRESS_BITS \
            and frame_start(found.frame(start + frames.FRAME_BITS), link):
        start += frames.FRAME_BITS

    # completed: no run of idles on its grid before its 54 symbols have been sent
    cut = [symbol for symbol in range(1, frames.FRAME_SYMBOLS)
           if found.is_comma(start + 10 * symbol) and found.is_comma(start + 10 * symbol + 10)]
    end = start + frames.FRAME_BITS
    idles = [position for position in range(end, end + IDLE_WINDOW_BITS)
             if found.is_comma(position) and found.is_comma(position + 10)]
    events_near = [event for event in range(marks["events"])
                   if end <= event_bit(event) < end + IDLE_WINDOW_BITS]
    report.check(f"line {link}: frame in progress completed", not cut and (idles or events_near),
                 f"frame from t_ref(0) + {start - event_bit(0) + LATENCY_BITS} line bits, crossing reset at "
                 f"t_ref(0) + {move - event_bit(0) + LATENCY_BITS}: "
                 + (f"idles from symbol {cut[0]} on" if cut else
                    f"idles from its end + {idles[0] - end} bits" if idles else
                    "a frame at its end" if events_near else "no idles after its 54 symbols"))

    # after it, frames only at the events' positions, and error frames for the events that began
    # before the crossing reset
    faults, errors_seen, results_from = [], [], None
    position = end
    for comma in found.commas(end, found.end() - frames.FRAME_BITS):
        if comma < position:
            continue
        fields = found.frame(comma)
        if not frame_start(fields, link):
            continue
        offset = comma - event_bit(0)
        event = offset // frames.FRAME_BITS
        if offset % frames.FRAME_BITS:
            faults.append(f"a frame at t_ref(0) + {offset + LATENCY_BITS} line bits, off the events' grid")
        elif event < first_new:
            crossing = (marks["event0_crossing"] + frames.CROSSING_STEP * event + LATCH_CROSSINGS
                        - marks["move_crossing"]) % frames.ORBIT
            if fields.flags != frames.FLAG_OUTPUT | frames.FLAG_ERROR or not fields.crc_ok \
                    or fields.first_error != frames.FRAME_SYMBOLS or any(fields.payload) or fields.crossing != crossing:
                faults.append(f"event {event}: flags {fields.flags}, crossing {fields.crossing} (error frame "
                              f"{crossing} expected), crc {'good' if fields.crc_ok else 'bad'}, first error at "
                              f"symbol {fields.first_error}, {sum(1 for byte in fields.payload if byte)} payload "
                              "bytes not zero")
            errors_seen.append(event)
        elif results_from is None:
            results_from = event
        position = comma + frames.FRAME_BITS
    if results_from != first_new:
        faults.append(f"the first frame after the error frames is that of event {results_from}, "
                      f"expected {first_new}")
    for event in range(first_new):
        if event_bit(event) >= max(end, move + RESUME_BITS) and event not in errors_seen:
            faults.append(f"event {event}: no error frame at t_ref + {LATENCY_BITS} line bits")
    report.check(f"line {link}: frames after it", not faults, "; ".join(faults[:6]) or
                 f"error frames of events {errors_seen}, then frames from event {results_from} on")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path)
    arguments = parser.parse_args()
    report = Report()
    marks = timeline(arguments.run)
    wanted = ("origin_ps", "event0_crossing", "move_crossing", "move_event", "events")
    if report.check("timeline", all(name in marks for name in wanted),
                    f"{arguments.run / 'timeline.txt'} names {sorted(marks)}"):
        for link in range(board.OUTPUT_LINKS):
            path = arguments.run / f"edges_{link}.txt"
            if report.check(f"line {link}: edges", path.is_file(), str(path)):
                check_link(link, path, marks, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 0 if report.failed == 0 and report.passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
