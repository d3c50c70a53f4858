#!/usr/bin/env python3
"""Runs check_board.py on run folders that a software stand-in of the board writes from the
model, once as the specification requires and once with one planted fault per check, and fails
unless every clean run passes and every planted fault is caught."""
import argparse
import json
import shutil
import struct
import subprocess
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import eth_frames as ef  # noqa: E402
import eth_host  # noqa: E402
from check_board import CODES, board_number  # noqa: E402
from model import board, frames, line, readout  # noqa: E402
from model.board_cases import BoardPlan  # noqa: E402

HERE = Path(__file__).resolve().parent
EVENT0_PS = 100_000_000
BUNCH = readout.BUNCH_PERIOD_PS
HOLDOVER_FRAME_PS = 36 * 24949


def board_frame(case, source_port, destination_port, payload, udp_checksum):
    """A frame from the board to the host, on the wire with its preamble."""
    address = case["board"]["geographic_address"]
    node = eth_host.Node(ef.board_mac(address), ef.board_ip(address))
    host = eth_host.Node(eth_host.HOST_MAC, eth_host.HOST_IP)
    datagram = ef.udp(node.ip, host.ip, source_port, destination_port, payload, udp_checksum)
    return ef.wire(ef.ethernet(host.mac, node.mac, ef.ETHERTYPE_IPV4, ef.ipv4(node.ip, host.ip, ef.PROTOCOL_UDP, datagram)))


def answer(case, case_dir, operation, statuses, fault):
    """Status and read data that a correct board gives."""
    checks = case["board"]["checks"]
    status = 0
    if operation.get("status") == "any":
        status = statuses.pop(0)
    data = []
    if operation["code"] in ("read", "block_read"):
        count = operation["count"]
        address = operation["address"]
        data = list(operation.get("expect", [0] * count))
        if "spy" in checks and address >= readout.SPY_BASE:
            spy = [int(text, 16) for text in (case_dir / checks["spy"]["file"]).read_text().split()]
            first = 3 * readout.SPY_WORDS + address - readout.SPY_BASE
            data = spy[first:first + count]
            if fault == "spy" and address - readout.SPY_BASE == 1024:
                data[40] ^= 0x04
        if "retained_write" in checks and address == checks["retained_write"]["address"]:
            data = [new if written == 0 else old for written, new, old in
                    zip(case["_retained_memory"], checks["retained_write"]["new"], checks["retained_write"]["old"])]
            data += checks["retained_write"]["old"][len(data):]
        if address in (0x0602, 0x0603) and "burst" in case:
            data = [case["burst"][address]]
    return status, data


def responses(case, case_dir, fault):
    frames_out = []
    sequence = 0
    statuses = list(case.get("_retained_statuses", []))
    time_ps = 0
    for request in case["board"]["requests"]:
        if "after" in request:
            time_ps += request["after"] * BUNCH + 5_000_000
        else:
            time_ps = max(time_ps + 5_000_000, EVENT0_PS + request["at"] * BUNCH + 5_000_000)
        operations = [item for item in request["ops"] if item["code"] != "query"]
        if len(operations) != len(request["ops"]):
            payload = struct.pack(">BBHBBH", 2, 0x81, 0, 0, 0, sequence + 1)
        else:
            sequence += 1
            payload = struct.pack(">BBHBBH", 2, 0x80, sequence, len(operations), 0, sequence + 1)
            for operation in operations:
                status, data = answer(case, case_dir, operation, statuses, fault)
                code = CODES[operation["code"]]
                count = len(operation.get("data", [])) or operation.get("count", 1)
                payload += struct.pack(">BBHI", code, status, count, operation["address"])
                payload += b"".join(struct.pack(">I", word) for word in data)
        frames_out.append((time_ps, board_frame(case, ef.REGISTER_PORT, eth_host.HOST_PORT, payload, True)))
    return frames_out


def record_frames(case, case_dir, fault):
    checks = case["board"]["checks"]
    if "records" not in checks:
        return []
    expected = [bytes.fromhex(text) for text in (case_dir / "expected_records.hex").read_text().split()]
    out = []
    if checks["records"]["mode"] == "exact":
        last = max(at for at, _ in case["board"]["accepts"])
        for index in range(0, len(expected), 2):
            time_ps = EVENT0_PS + (last + 100) * BUNCH + index * 8_000_000
            for part in range(2):
                out.append((time_ps + part * 7_900_000, expected[index + part]))
    else:
        # the model's send times and carried counts on the expected contents
        plan = case["_plan"]
        for record in plan.model_readout().records:
            time_ps = EVENT0_PS + record.start_ps - plan.base * BUNCH
            index = 2 * (record.accept_number - 1)
            for part in range(2):
                data = bytearray(expected[index + part])
                data[10:12] = (record.dropped + (fault == "carried count" and record.dropped > 0)).to_bytes(2, "big")
                out.append((time_ps + part * readout.part_wire_ps(0), bytes(data)))
    return [(time_ps, board_frame(case, readout.SOURCE_PORT, 50002, payload, False)) for time_ps, payload in out]


def write_frames(run, items):
    """The PHY model's capture: one tx line per frame, from its start to its end."""
    with open(run / "phy_capture.txt", "w") as handle:
        handle.write("ppm -100\n")
        for time_ps, frame in sorted(items, key=lambda item: item[0]):
            handle.write(f"tx {time_ps} {time_ps + len(frame) * 8000} 0 {frame.hex()}\n")
        handle.write(f"done {max(time_ps for time_ps, _ in items) + 100_000_000} {len(items)}\n")


def write_timeline(run, extra=None):
    values = dict(origin_ps=10000, event0_ps=EVENT0_PS, event0_crossing=(EVENT0_PS - 10000) // BUNCH,
                  bcr_crossing=(EVENT0_PS - 10000) // BUNCH - 720)
    values.update(extra or {})
    (run / "timeline.txt").write_text("".join(f"{key} {value}\n" for key, value in values.items()))


def write_playback_logs(case, case_dir, run, swap=False):
    settings = case["board"]["checks"]["playback"]
    link_expected = [int(text, 16) for text in (run / "expected_output.hex").read_text().split()]
    words = [int(text, 16) for text in (case_dir / settings["file"]).read_text().split()]
    images = [np.array([(words[w] >> (8 * b)) & 0xFF for w in range(e * 384, (e + 1) * 384) for b in range(4)],
                       dtype=np.int64).reshape(24, 64) for e in range(settings["events"])]
    events = len(link_expected) // 108
    plays = {40 + i: i for i in range(32)}
    plays.update({90 + i: i % 32 for i in range(40)})
    if swap:
        plays[50], plays[51] = plays[51], plays[50]
    for link in range(2):
        with open(run / f"output_frames_{link}.txt", "w") as handle:
            for event in range(events):
                if event in plays:
                    result = readout.playback_results([images[plays[event]]], [board_number(case, event)])[0]
                    symbols = [int(k) << 8 | byte for byte, k in result.output_symbols(link)]
                else:
                    symbols = link_expected[(2 * event + link) * 54:(2 * event + link + 1) * 54]
                handle.write(f"{event} " + " ".join(f"{value >> 8}{value & 0xFF:02x}" for value in symbols) + "\n")


def line_edges(segments):
    """Edges of a line made of (start time, frame period, list of symbol lists) segments."""
    edges = [(0, 0)]
    level = 0
    for start, period, frame_list in segments:
        rd = line.RD_MINUS
        unit = period / frames.FRAME_BITS
        for number, symbols in enumerate(frame_list):
            codes, rd = frames.encode_symbols(symbols, rd)
            bits = frames.codes_to_bits(codes)
            for index in np.nonzero(np.diff(np.concatenate(([level], bits))))[0]:
                edges.append((int(round(start + (number * frames.FRAME_BITS + index) * unit)), int(bits[index])))
            level = int(bits[-1])
        if level:
            edges.append((int(round(start + len(frame_list) * period)), 0))
            level = 0
    return edges


def write_holdover(case, run, fault):
    clock = case["board"]["clock"]
    stop = EVENT0_PS + clock["stop_at"] * BUNCH + BUNCH // 2
    restore = EVENT0_PS + clock["restore_at"] * BUNCH
    frame_ps = 36 * BUNCH
    bcr = EVENT0_PS + clock["bcr_at"] * BUNCH
    write_timeline(run, dict(clock_stop_ps=stop, clock_restore_ps=restore,
                             bcr_crossing=(EVENT0_PS - 10000) // BUNCH + clock["bcr_at"] - frames.ORBIT * 12))
    for link in range(2):
        result = [board.process_event(np.zeros((24, 64), dtype=np.int64), crossing=36 * n).output_symbols(link)
                  for n in range(4)]
        error = board.error_frame_symbols(link)
        first_error = stop + (30_000_000 if fault == "holdover" else 4_000_000)
        holdover_end = restore + 1_000_000_000 + 2_000_000
        count = int((holdover_end - first_error) // HOLDOVER_FRAME_PS)
        back = first_error + count * HOLDOVER_FRAME_PS + 3_500_000
        back_frames = int((bcr - back) // frame_ps) + 3
        # a planted schedule jump halfway through holdover cuts the run of error frames short
        half = count // 2
        jump = first_error + half * HOLDOVER_FRAME_PS + (300_000 if fault == "jump" else 0)
        segments = [(stop - 20 * frame_ps, frame_ps, result * 5),
                    (first_error, HOLDOVER_FRAME_PS, [error] * half),
                    (jump, HOLDOVER_FRAME_PS, [error] * (count - half)),
                    (back, frame_ps, [error] * back_frames)]
        with open(run / f"edges_{link}.txt", "w") as handle:
            for time_ps, level in line_edges(segments):
                handle.write(f"{time_ps} {level}\n")


def capture_lines(run):
    return (run / "phy_capture.txt").read_text().splitlines()


def rewrite_frame(run, choose, change):
    """Applies change to the body of the first captured frame that choose picks, with a new FCS."""
    lines = capture_lines(run)
    for number, text in enumerate(lines):
        fields = text.split()
        if fields[0] != "tx":
            continue
        data = bytes.fromhex(fields[4])
        if choose(data):
            body = change(bytearray(data[8:-4]))
            fields[4] = (data[:8] + bytes(body) + ef.fcs(bytes(body))).hex()
            lines[number] = " ".join(fields)
            break
    (run / "phy_capture.txt").write_text("\n".join(lines) + "\n")


def corrupt_record(run):
    def flip(body):
        body[42 + 200] ^= 0x01
        return body
    rewrite_frame(run, lambda data: int.from_bytes(data[8 + 34:8 + 36], "big") == readout.SOURCE_PORT, flip)


def corrupt_fcs(run):
    lines = capture_lines(run)
    index = max(number for number, text in enumerate(lines) if text.startswith("tx "))
    fields = lines[index].split()
    data = bytearray(bytes.fromhex(fields[4]))
    data[-1] ^= 0x80
    fields[4] = bytes(data).hex()
    lines[index] = " ".join(fields)
    (run / "phy_capture.txt").write_text("\n".join(lines) + "\n")


def run_check(case_dir, run):
    result = subprocess.run([sys.executable, str(HERE / "check_board.py"), str(case_dir), str(run)],
                            capture_output=True, text=True)
    return result.returncode == 0, result.stdout.strip().splitlines()


def prepare(case_dir, run):
    if run.exists():
        shutil.rmtree(run)
    setup = subprocess.run([sys.executable, str(HERE / "case_setup.py"), str(case_dir), str(run)],
                           capture_output=True, text=True)
    if setup.returncode:
        sys.exit(setup.stderr)
    case = json.loads((case_dir / "case.json").read_text())
    return case


def stand_in(case_dir, run, fault):
    case = prepare(case_dir, run)
    checks = case["board"]["checks"]
    write_timeline(run)
    if "retained_write" in checks:
        count = len(checks["retained_write"]["new"])
        case["_retained_statuses"] = [0] * 20 + [3] + [1] * 10 + [0] * (count - 31)
        # the table as written, which a fault lets differ from the statuses reported
        case["_retained_memory"] = list(case["_retained_statuses"])
        if fault == "unwritten":
            case["_retained_memory"][25] = 0
        if fault == "retained":
            case["_retained_statuses"] = [0] * count
            case["_retained_memory"] = [0] * count
    if "records" in checks and checks["records"]["mode"] == "burst":
        warmup = case["warmup_frames"]
        crossings = [(case["first_crossing"] + 36 * frame) % frames.ORBIT for frame in range(warmup + 1)]
        plan = BoardPlan(warmup, crossings, [], case["slot"], case["board"]["geographic_address"],
                         case["board"]["input_latency"], accepts=[tuple(item) for item in case["board"]["accepts"]])
        outcome = plan.model_readout()
        case["_plan"] = plan
        case["burst"] = {0x0602: outcome.counters["dropped"], 0x0603: outcome.counters["sent"]}
    items = responses(case, case_dir, fault) + record_frames(case, case_dir, fault)
    write_frames(run, items)
    if fault == "record":
        corrupt_record(run)
    if fault == "fcs":
        corrupt_fcs(run)
    if "playback" in checks:
        write_playback_logs(case, case_dir, run, swap=fault == "playback")
    if "holdover" in checks:
        write_holdover(case, run, fault)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    plan = [("dr3_accept_offset", ["record", "fcs"]), ("readout_records", ["record"]),
            ("dr12_accept_burst", ["record", "carried count"]), ("spy", ["spy"]), ("playback", ["playback"]),
            ("dr7_holdover", ["retained", "unwritten", "holdover", "jump"]),
            ("core_reset_accepts", ["record"]), ("slot_change_accepts", ["record"]),
            ("eth_reset_records", ["record"])]
    failures = 0
    for name, faults in plan:
        for fault in [None] + faults:
            run = arguments.out / f"{name}_{fault or 'clean'}"
            stand_in(arguments.cases / name, run, fault)
            passed, lines = run_check(arguments.cases / name, run)
            wanted = fault is None
            verdict = "as required" if passed == wanted else "WRONG"
            failures += passed != wanted
            summary = [text for text in lines if "FAIL" in text][:1] or lines[-1:]
            print(f"{name} {'clean' if fault is None else 'with a bad ' + fault}: "
                  f"{'pass' if passed else 'fail'} {verdict} ({summary[0] if summary else 'no output'})")
    print(f"board checker self-test: {'every check behaved' if not failures else f'{failures} runs wrong'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
