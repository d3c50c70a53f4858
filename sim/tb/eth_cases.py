#!/usr/bin/env python3
"""Ethernet and register bus cases of the board testbench: frame lists for the PHY model and checks
of what the board sent back."""
import argparse
import re
import sys
from pathlib import Path

import eth_frames as ef
import eth_host as eh
from eth_host import CORE, LANE_LEFT, LANE_RIGHT, ETHERNET, PHY_RECEIVE

SLOT = 5
ETH_SCRATCH = 0x0008
RESET_CONTROL = 0x0005
CORE_SCRATCH = 0x0118
SETTINGS_COMMIT = 0x0119
SEED_THRESHOLD = 0x0110
CALIBRATION = 0x0140
SCALE = 0x0180
IP_ADDRESS = 0x0010
ALL_READY = 0xF
CYCLE = eh.ETH_CYCLE


def echo_request(script, identifier, sequence, data, **options):
    frame = ef.icmp_echo(script.host, script.board, identifier, sequence, data)
    line = script.frame(frame, **options)
    script.expect("icmp", f"echo reply {identifier}/{sequence}", eh.echo_reply_check(script, identifier, sequence, data))
    return line


def foreign_frame(script, length, **options):
    """A frame of an EtherType that the board does not handle."""
    payload = bytes((index * 7) & 0xFF for index in range(length - 18))
    return script.frame(ef.ethernet(script.board.mac, script.host.mac, 0x88B5, payload), **options)


def start(script):
    script.query(label="sequence query at power-on")


def case_arp(script):
    start(script)
    script.frame(ef.arp_request(script.host, script.board.ip))
    script.expect("arp", "ARP reply", eh.arp_reply_check(script))
    script.frame(ef.arp_request(script.host, bytes([192, 168, 36, 99])))
    script.read_values([0x0000], "request to the broadcast MAC address", destination_mac=ef.BROADCAST)
    script.read_values([0x0002], "request without a UDP checksum", udp_checksum=False)
    script.read_values([eh.RX_FRAMES, eh.RX_FCS_ERRORS, eh.RX_DROPPED, eh.TX_FRAMES], "counters after ARP")


def case_icmp(script):
    start(script)
    echo_request(script, 0x1234, 1, bytes((3 * index + 1) & 0xFF for index in range(37)))
    echo_request(script, 0x1234, 2, bytes(range(256)) * 5 + bytes(range(192)))
    echo_request(script, 0x1234, 3, b"")
    script.read_values([eh.RX_FRAMES, eh.RX_DROPPED, eh.TX_FRAMES], "counters after echo")


def case_ignored(script):
    start(script)
    read_counters = [eh.RX_FRAMES, eh.RX_FCS_ERRORS, eh.RX_DROPPED]

    # a request with a bad FCS, one with a bad UDP checksum and one for another IP address
    script.udp_request(ef.register_request(0, [ef.write(ETH_SCRATCH, 0x0BAD0001)]), good_fcs=False)
    script.udp_request(ef.register_request(0, [ef.write(ETH_SCRATCH, 0x0BAD0002)]), corrupt_udp=True)
    script.values[eh.RX_DROPPED] += 1
    script.udp_request(ef.register_request(0, [ef.write(ETH_SCRATCH, 0x0BAD0003)]),
                       destination=bytes([192, 168, 36, 98]))
    foreign_frame(script, 100)
    script.read_values(read_counters + [ETH_SCRATCH], "counters after ignored frames")

    # a runt of 60 bytes with a good FCS, and a request with RX_ER in its payload
    runt = ef.udp_frame(script.host, script.board, ef.register_request(0, [ef.read(0)]), eh.HOST_PORT)[:56]
    script.frame(runt)
    script.read_values(read_counters, "counters after a runt")
    payload = ef.register_request(0, [ef.write(ETH_SCRATCH, 0x0BAD0004)])
    script.udp_request(payload, error=60)
    script.read_values(read_counters + [ETH_SCRATCH], "counters after RX_ER")

    # back to back at the minimum gap: two requests, a foreign frame and one with a bad FCS
    script.frame(ef.ethernet(script.board.mac, script.host.mac, 0x88B5, bytes(46)))
    script.request([ef.read(0x0000)], sequence=0, follow=True, label="first of a burst")
    foreign_frame(script, 1518, follow=True)
    script.frame(ef.ethernet(script.board.mac, script.host.mac, 0x88B5, bytes(46)), good_fcs=False, follow=True)
    script.request([ef.read(0x0002)], sequence=0, follow=True, label="last of a burst")
    script.read_values(read_counters, "counters after a burst")

    # a fragment is dropped, and the register map leaves open which counter takes it
    script.udp_request(ef.register_request(0, [ef.write(ETH_SCRATCH, 0x0BAD0008)]), fragment=True)
    script.values[eh.RX_DROPPED] = None
    script.read_values([ETH_SCRATCH, eh.RX_FCS_ERRORS], "after a fragment")


def case_registers(script):
    start(script)
    script.read_values([0x0000, 0x0001, 0x0002, 0x0003, 0x0005, 0x0007, ETH_SCRATCH, IP_ADDRESS, 0x0011, 0x0012,
                        0x0018, 0x0604, 0x0605, 0x0606, 0x0607], "Ethernet reset values")
    script.request([ef.read(0x0004)], sequence=0, label="READY", expect=[(0, [ALL_READY])])
    script.read_values([0x0110 + offset for offset in range(10)] + [0x0122, 0x0600, 0x0800, 0x0900],
                       "core reset values")
    script.request([ef.block_read(CALIBRATION, 24), ef.block_read(SCALE, 72)], sequence=0, label="table reset values")

    # errors of the address map, and fields narrower than 32 bits
    script.request([ef.read(0x00FF), ef.read(0x0300), ef.write(0x0000, 1), ef.read(0x0000),
                    ef.block_read(0x0007, 3)], label="address map errors")
    # "an enabled slot of 36 or more is ignored" may leave the value in the register, unlike the
    # ignored writes of INPUT_DELAY and TIMING_SLOT_DELAY
    operations = [ef.write(SEED_THRESHOLD, 0xFFFFFF05), ef.read(SEED_THRESHOLD), ef.write(0x0112, 108),
                  ef.write(0x0115, 0x8000 + 40), ef.write(0x0117, 3), ef.read(0x0112), ef.read(0x0115),
                  ef.read(0x0117), ef.write(SEED_THRESHOLD, 1), ef.read(SEED_THRESHOLD)]
    expect = [script.execute(operation) for operation in operations]
    expect[6] = (0, [lambda value: value in (0, 0x8000 + 40)])
    script.request(operations, expect=expect, label="field widths and ignored writes")
    script.values[0x0115] = None

    # malformed requests leave the sequence where it is
    malformed = [(ef.register_request(script.sequence, [ef.read(0)], version=1), "version 1"),
                 (ef.register_request(script.sequence, [ef.read(0)], kind=2), "kind 2"),
                 (ef.register_request(script.sequence, [ef.Operation(5, 0)]), "operation code 5"),
                 (ef.register_request(script.sequence, [ef.read(0)] * 65), "65 operations"),
                 (ef.register_request(script.sequence, [ef.read(0)], count=2), "count beyond the data"),
                 (ef.register_request(script.sequence, [ef.block_read(0x0140, 256)] * 2), "response over 1,472 bytes"),
                 (ef.register_request(script.sequence, [ef.Operation(ef.BLOCK_READ, 0x0140, 257)]), "257 words")]
    for payload, name in malformed:
        script.udp_request(payload)
        script.expect("register", f"malformed: {name}", malformed_check(script, payload, name))
    script.query(label="sequence after malformed requests")

    # a new IP address applies after the response to its write
    new_ip = bytes([192, 168, 36, 200])
    script.request([ef.write(IP_ADDRESS, int.from_bytes(new_ip, "big"))], label="IP address write")
    old_ip = script.board.ip
    script.board.ip = new_ip
    script.frame(ef.arp_request(script.host, new_ip))
    script.expect("arp", "ARP reply at the new address", eh.arp_reply_check(script))
    script.read_values([IP_ADDRESS], "read at the new address")
    script.udp_request(ef.register_request(0, [ef.read(0)]), destination=old_ip)
    script.request([ef.write(IP_ADDRESS, int.from_bytes(old_ip, "big"))], label="IP address restored")
    script.board.ip = old_ip
    script.read_values([IP_ADDRESS, eh.RX_FRAMES, eh.TX_FRAMES], "read at the old address")


def malformed_check(script, payload, name):
    sequence = int.from_bytes(payload[2:4], "big")
    kind = payload[1]

    def check(frame, context):
        response = ef.parse_response(frame.udp_payload)
        heard = (response.kind, response.sequence, response.count, response.status, response.expected)
        wanted = (0x80 + kind, sequence, 0, 4, script_sequence)
        if heard != wanted:
            return [f"{name}: (kind, sequence, count, status, next) {heard}, expected {wanted}"]
        return []
    script_sequence = script.sequence
    return check


def case_retained(script):
    start(script)
    script.gate()
    calibration = [(97 * eta + 300) & 0xFFF for eta in range(24)]
    script.request([ef.write(SEED_THRESHOLD, 7), ef.read(SEED_THRESHOLD), ef.block_write(CALIBRATION, calibration),
                    ef.write(SCALE + 7, 1500), ef.write(CORE_SCRATCH, 0xC0DE0001), ef.write(ETH_SCRATCH, 0xE7E70001)],
                   label="retained writes")
    script.request([ef.block_read(CALIBRATION, 24), ef.read(SCALE + 7), ef.read(CORE_SCRATCH)], label="read back")

    # the commit reads 1 until the next event has taken the set, at most two events later
    script.request([ef.write(SETTINGS_COMMIT, 1), ef.read(SETTINGS_COMMIT)], label="commit",
                   expect=[(0, []), (0, [lambda value: value in (0, 1)])])
    script.request([ef.read(SETTINGS_COMMIT)], sequence=0, label="commit done", delay=3000)
    script.request([ef.write(RESET_CONTROL, 1 << CORE)], label="core reset")
    script.request([ef.read(0x0004)], sequence=0, label="READY after the core reset", expect=[(0, [ALL_READY])],
                   delay=3000)
    script.request([ef.read(SEED_THRESHOLD), ef.block_read(CALIBRATION, 24), ef.block_read(SCALE, 72),
                    ef.read(CORE_SCRATCH), ef.read(ETH_SCRATCH), ef.read(SETTINGS_COMMIT)],
                   label="retained after the core reset")


def case_sequence(script):
    start(script)

    # 65,535 precedes 1, but before the first request executed since power-on the replay rule
    # answers E - 1 with status 3 and executes nothing
    script.request([ef.write(ETH_SCRATCH, 0x0BAD0009)], sequence=0xFFFF, header_status=3,
                   label="sequence 65535 at power-on")
    script.request([ef.read(ETH_SCRATCH), ef.write(ETH_SCRATCH, 0x12345678)], label="first request")
    repeat(script, 1, "first request", "repeat of the first request")
    script.read_values([ETH_SCRATCH], "sequence 0 read")
    script.read_values([ETH_SCRATCH], "sequence 0 read again")
    repeat(script, 1, "first request", "repeat after sequence 0")

    # a clear of TX_FRAMES would show a second execution in the stored read
    script.request([ef.read(eh.TX_FRAMES), ef.write(eh.TX_FRAMES, 0)], label="counter clear")
    repeat(script, 2, "counter clear", "repeat of the counter clear")

    # a lost request is sent again and executed once
    lost = [ef.read(ETH_SCRATCH), ef.write(ETH_SCRATCH, 0x0000AAAA)]
    script.udp_request(ef.register_request(3, lost), good_fcs=False)
    script.request(lost, sequence=3, label="request after its loss")

    # out of sequence, older than the last, and malformed with the expected number
    script.request([ef.write(ETH_SCRATCH, 0x0BAD0005)], sequence=9, header_status=3, label="out of sequence")
    script.request([ef.write(ETH_SCRATCH, 0x0BAD0006)], sequence=1, header_status=3, label="older request")
    script.request([ef.write(ETH_SCRATCH, 0x0BAD0007)], sequence=0xFFFF, header_status=3, label="sequence 65535")
    script.query(label="sequence after refusals")
    script.read_values([ETH_SCRATCH, eh.TX_FRAMES], "nothing refused was executed")


def repeat(script, sequence, original, label):
    """Send the request of sequence number `sequence` again; the stored response must come back."""
    operations = {"first request": [ef.read(ETH_SCRATCH), ef.write(ETH_SCRATCH, 0x12345678)],
                  "counter clear": [ef.read(eh.TX_FRAMES), ef.write(eh.TX_FRAMES, 0)]}[original]
    payload = ef.register_request(sequence, operations)
    script.udp_request(payload)

    def check(frame, context):
        response = ef.parse_response(frame.udp_payload)
        first = context["responses"][original]
        faults = []
        if response.status != 1:
            faults.append(f"header status {response.status}, expected 1")
        if (response.kind, response.sequence, response.count) != (first.kind, first.sequence, first.count):
            faults.append("header differs from the stored response")
        if response.operations != first.operations:
            faults.append(f"operations {response.summary()} differ from the stored {first.summary()}")
        return faults
    script.expect("register", label, check)


def case_ppm(script):
    start(script)
    for index in range(16):
        if index % 4 == 3:
            echo_request(script, 0x2000 + index, index, bytes((index + k) & 0xFF for k in range(1472)), follow=True)
        else:
            foreign_frame(script, 1518, follow=True)
    script.read_values([eh.RX_FRAMES, eh.RX_FCS_ERRORS, eh.RX_DROPPED], "counters after the burst")


# domain resets requested through RESET_CONTROL in mid-traffic

def domain_operations(domain, attempt, count):
    """Accesses to the domain; a few leading writes vary the spacing from attempt to attempt."""
    if domain == CORE:
        pattern = [lambda k: ef.write(CORE_SCRATCH, (attempt << 16) | k), lambda k: ef.read(CORE_SCRATCH)]
    elif domain in (LANE_LEFT, LANE_RIGHT):
        base = 0x0400 if domain == LANE_LEFT else 0x0500
        pattern = [lambda k: ef.read(base), lambda k: ef.write(base + 1, 0), lambda k: ef.read(base + 8)]
    else:
        pattern = [lambda k: ef.read(eh.RX_FRAMES), lambda k: ef.read(eh.RX_FCS_ERRORS),
                   lambda k: ef.write(eh.RX_FCS_ERRORS, 0)]
        return [ef.write(eh.RX_FCS_ERRORS, 0)] * (attempt % 4) + \
            [pattern[k % len(pattern)](k) for k in range(count - attempt % 4)]
    return [pattern[k % len(pattern)](k) for k in range(count)]


def any_status(operation):
    return ({0, 1, 3}, [None] * (operation.count if operation.code in (ef.READ, ef.BLOCK_READ) else 0))


def reset_attempt(script, domain, attempt, domain_count, aligned_step, aligned_count=4):
    """A reset request and then either accesses to the domain in the same request, moved by ten
    cycles a word of a block read from attempt to attempt, or a request aligned to the release. An
    aligned request can only be taken once the reset request has finished, so that one holds no
    accesses to the domain, and the block read ahead of its write gives the aligned request time
    to arrive."""
    if aligned_step is None:
        operations = [ef.write(RESET_CONTROL, 1 << domain)]
        if attempt % 6:
            operations.append(ef.block_read(0x0000, attempt % 6))
    else:
        operations = [ef.block_read(0x0000, 8), ef.write(RESET_CONTROL, 1 << domain)]
    expect = [ethernet_reads(script, operation) for operation in operations]
    if aligned_step is None:
        accesses = domain_operations(domain, attempt, domain_count)
        operations += accesses
        expect += [any_status(operation) for operation in accesses]
    label = f"reset request {attempt}"
    script.request(operations, expect=expect, label=label,
                   flags=eh.FLAG_MEASURE | eh.FLAG_TRIGGER | (domain << 4))
    labels = [label]
    if aligned_step is not None:
        aligned = domain_operations(domain, attempt + 64, aligned_count)
        label = f"aligned request {attempt}"
        script.request(aligned, expect=[any_status(operation) for operation in aligned], label=label,
                       align=domain * 100 + aligned_step + 50)
        labels.append(label)
    return labels


def ethernet_reads(script, operation):
    """Expectation of an Ethernet register operation, with READY left open during a reset."""
    status, words = script.execute(operation)
    if operation.code == ef.BLOCK_READ and operation.address == 0x0000:
        words[0x0004:0x0005] = [None] * len(words[0x0004:0x0005])
    return status, words


def domain_register(domain):
    return {CORE: CORE_SCRATCH, LANE_LEFT: 0x0400, LANE_RIGHT: 0x0500, PHY_RECEIVE: eh.RX_FRAMES}[domain]


def forced_attempt(script, domain, attempt, step):
    """Twelve accesses to the domain, the first three alike, and the reset request line held by the
    testbench so that the reset asserts step cycles after the cycle that follows the third access."""
    if domain == CORE:
        operations = [ef.write(CORE_SCRATCH, (0xF0 + attempt) << 16 | index) for index in range(3)] + \
            [ef.read(CORE_SCRATCH)] * 9
    else:
        operations = [ef.read(domain_register(domain))] * 12
    label = f"forced reset {attempt}"
    script.request(operations, expect=[any_status(operation) for operation in operations], label=label,
                   flags=eh.force_flags(domain, step))
    return [label]


def forced_release_attempt(script, domain, attempt, step):
    """The reset request line held from the first access of a request of 30 reads, and dropped so
    that the release comes 2 - step half cycles before one of them."""
    operations = [ef.block_read(0x0000, 8)] + [ef.read(domain_register(domain))] * 30
    expect = [ethernet_reads(script, operations[0])] + [any_status(operation) for operation in operations[1:]]
    label = f"forced release {attempt}"
    script.request(operations, expect=expect, label=label,
                   flags=eh.force_flags(domain, step, release=True))
    return [label]


def ordered_accesses(context, labels, domain):
    """(code, status, address, written, read) of every operation on the domain, in execution order."""
    accesses = []
    for label in labels:
        response = context["responses"][label]
        for code, status, count, address, data in response.operations:
            if domain_of(context["script"], address) == domain:
                accesses.append((label, code, status, address, data))
    return accesses


def domain_of(script, address):
    register = script.registers.get(address)
    return register.domain if register else None


def status_pattern_check(labels_per_attempt, domain):
    """Per reset: the domain's accesses answer 0, then at most one 3, then 1, then 0 again; and some
    access of the case meets a reset."""
    def check(context):
        faults = []
        met = 0
        for labels in labels_per_attempt:
            statuses = "".join(str(status) for _, _, status, _, _ in ordered_accesses(context, labels, domain))
            if not re.fullmatch(r"0*3?1*0*", statuses):
                faults.append(f"{labels[0]}: statuses {statuses}")
            met += statuses.strip("0") != ""
        if not met:
            faults.append("no access met a reset")
        return faults
    return check


def core_value_check(labels, initial, readback_label):
    """A write lands exactly when it is answered 0, and every read answered 0 sees the last such write."""
    def check(context):
        faults = []
        value = initial
        for label in labels:
            request = context["requests"][label]
            response = context["responses"][label]
            for operation, (code, status, count, address, data) in zip(request, response.operations):
                if address != CORE_SCRATCH:
                    continue
                if code == ef.WRITE and status == 0:
                    value = operation.data[0]
                elif code == ef.READ and status == 0 and data[0] != value:
                    faults.append(f"{label}: read 0x{data[0]:08x} after the last landed write 0x{value:08x}")
                elif code == ef.READ and status != 0 and data[0] != 0:
                    faults.append(f"{label}: read answered {status} returns 0x{data[0]:08x}")
        final = context["responses"][readback_label].operations[0][4][0]
        if final != value:
            faults.append(f"CORE_SCRATCH ends at 0x{final:08x}, the last write answered 0 was 0x{value:08x}")
        return faults
    return check


def monitor_checks(script, domain, attempts):
    """With the board monitor: reset lengths, and the status of each access against when it was issued."""
    def check(context):
        monitor = context["monitor"]
        if monitor is None or not monitor["bus"]:
            return ["the register bus monitor is not connected, so the access timing cannot be checked"]
        faults = []
        first = context["capture"]["rx"][0][1] if context["capture"]["rx"] else 0
        intervals = [interval for interval in eh.reset_intervals(monitor, domain) if interval[0] > first]
        if len(intervals) < attempts:
            faults.append(f"{len(intervals)} resets of the domain seen for {attempts} requests")
        for assertion, release in intervals:
            if release - assertion < 900_000:
                faults.append(f"reset at {assertion / 1e6:.3f} us lasts {(release - assertion) / 1000:.0f} ns")
        covered = {"before": 0, "during": 0, "first after": 0}
        for time, write, address, data, done, status, read_data in monitor["accesses"]:
            if domain_of(script, address) != domain:
                continue
            for assertion, release in intervals:
                if assertion - CYCLE <= time < assertion:
                    covered["before"] += 1
                if assertion <= time < release:
                    covered["during"] += 1
                if release < time <= release + CYCLE:
                    covered["first after"] += 1
                if assertion + 4 * CYCLE <= time <= release - 4 * CYCLE and status != 1:
                    faults.append(f"access to 0x{address:04x} at {time / 1e6:.4f} us, within the reset, status {status}")
                if release + 4 * CYCLE < time < release + 40 * CYCLE and status != 0:
                    faults.append(f"access to 0x{address:04x} at {time / 1e6:.4f} us, after the release, status {status}")
        for position, count in covered.items():
            if count == 0:
                faults.append(f"no access issued {position} the reset")
        if monitor["unanswered"]:
            faults.append(f"{len(monitor['unanswered'])} accesses never answered")
        print(f"  {eh.DOMAINS[domain]} accesses around the resets: " +
              ", ".join(f"{position} {count}" for position, count in covered.items()))
        return faults
    return check


def alone_check(domain):
    """A reset requested for one domain leaves every other domain running."""
    def check(context):
        monitor = context["monitor"]
        if monitor is None:
            return ["no monitor log"]
        faults = []
        # the power-on reset is over before the first frame
        first = context["capture"]["rx"][0][1] if context["capture"]["rx"] else 0
        intervals = [interval for interval in eh.reset_intervals(monitor, domain) if interval[0] > first]
        if not intervals:
            faults.append(f"no reset of the {eh.DOMAINS[domain]} domain seen")
        for assertion, release in intervals:
            for other in range(5):
                if other == domain:
                    continue
                for start, end in eh.reset_intervals(monitor, other):
                    if start <= release and end >= assertion - 100_000:
                        faults.append(f"the {eh.DOMAINS[other]} domain is reset from {start / 1e6:.3f} us with the "
                                      f"{eh.DOMAINS[domain]} reset at {assertion / 1e6:.3f} us")
        return faults
    return check


def case_reset(domain):
    def build(script):
        start(script)
        script.needs_monitor = True
        script.gate()
        initial = script.values[CORE_SCRATCH]
        attempts = 6 if domain == PHY_RECEIVE else 3
        labels_per_attempt = []
        all_labels = []
        for attempt in range(attempts):
            if domain == PHY_RECEIVE:
                labels = reset_attempt(script, domain, attempt, 40, None)
            else:
                labels = reset_attempt(script, domain, attempt, 4, attempt % 5 - 1)
            if domain == PHY_RECEIVE and attempt == 0:
                data = bytes((5 * index) & 0xFF for index in range(1472))
                script.frame(ef.icmp_echo(script.host, script.board, 0x3000, 1, data), follow=True)
                script.values[eh.RX_DROPPED] += 1
            labels_per_attempt.append(labels)
        for attempt, step in enumerate((-1, 0, 1, 0), attempts):
            labels_per_attempt.append(forced_attempt(script, domain, attempt, step))
        for attempt, step in enumerate((1, 0, 1, 0, 2, 1), attempts + 4):
            labels_per_attempt.append(forced_release_attempt(script, domain, attempt, step))
        all_labels = [label for labels in labels_per_attempt for label in labels]
        attempts += 10
        if domain == PHY_RECEIVE:
            script.values[eh.RX_FRAMES] = None
        for address in (eh.RX_FCS_ERRORS, eh.TX_FRAMES):
            script.values[address] = None
        script.request([ef.read(0x0004)], sequence=0, label="READY after the resets", expect=[(0, [ALL_READY])],
                       delay=3000)
        readback = [ef.read(CORE_SCRATCH), ef.read(eh.RX_DROPPED), ef.read(ETH_SCRATCH)]
        script.request(readback, sequence=0, label="read back",
                       expect=[(0, [None]), (0, [script.values[eh.RX_DROPPED]]), (0, [script.values[ETH_SCRATCH]])])
        script.post("status of each access across the resets", status_pattern_check(labels_per_attempt, domain))
        if domain == CORE:
            script.post("CORE_SCRATCH follows the writes answered 0", core_value_check(all_labels, initial, "read back"))
        script.post("access timing against the resets (DR-8)", monitor_checks(script, domain, attempts))
        script.post("each reset alone", alone_check(domain))
    return build


def case_reset_ethernet(script):
    """HS-6: an Ethernet reset takes a request in flight, whose response is lost. The first reset
    comes through RESET_CONTROL, which waits for its own response, and the next two come from the
    held request line while the third write of the cut request is in flight."""
    start(script)
    script.needs_monitor = True
    script.allow_cut_frames = True
    script.gate()
    script.request([ef.write(ETH_SCRATCH, 0x5A5A0001)], label="before the Ethernet reset")
    for round, step in enumerate((None, 1, 6)):
        cut_round(script, round, step)

    def monitor_check(context):
        monitor = context["monitor"]
        if monitor is None or not monitor["bus"]:
            return ["the register bus monitor is not connected, so the access timing cannot be checked"]
        first = context["capture"]["rx"][0][1] if context["capture"]["rx"] else 0
        intervals = [interval for interval in eh.reset_intervals(monitor, ETHERNET) if interval[0] > first]
        faults = [] if len(intervals) == 3 else [f"{len(intervals)} Ethernet resets seen, 3 requested"]
        if monitor["unanswered"]:
            faults.append(f"{len(monitor['unanswered'])} accesses never answered")
        print(f"  accesses cut by an Ethernet reset: {len(monitor['cut'])}")
        return faults
    script.post("Ethernet resets seen and every access answered (HS-7)", monitor_check)
    script.post("each reset alone", alone_check(ETHERNET))


def cut_round(script, round, step):
    """One Ethernet reset with 40 retained writes in flight or waiting, the host's recovery, and the
    check that the writes landed as a prefix, once, and only if the sequence number advanced."""
    before = f"tables before Ethernet reset {round}"
    script.request([ef.block_read(CALIBRATION, 24), ef.block_read(SCALE, 16)], sequence=0, label=before,
                   expect=[(0, [None] * 24), (0, [None] * 16)])
    if step is None:
        # the request runs long enough for the cut request to be buffered behind it
        script.request([ef.write(RESET_CONTROL, 1 << ETHERNET), ef.read(ETH_SCRATCH)] + [ef.read(CORE_SCRATCH)] * 60,
                       label="Ethernet reset request", flags=eh.FLAG_TRIGGER | (ETHERNET << 4))
    cut_sequence = script.sequence
    cut = [ef.write(CALIBRATION + eta, 0x300 + 0x40 * round + 7 * eta) for eta in range(24)] + \
          [ef.write(SCALE + index, 0x700 + 0x20 * round + index) for index in range(16)]
    payload = ef.register_request(cut_sequence, cut)
    if step is None:
        script.udp_request(payload, follow=True)
    else:
        script.udp_request(payload, flags=eh.force_flags(ETHERNET, step))
    script.expect("register", f"response of cut request {round}", lambda frame, context: [], optional=True,
                  matches=lambda frame: ef.parse_response(frame.udp_payload).sequence == cut_sequence)

    # after the reset: the host asks for the sequence number, reads everything back and repeats
    either = {cut_sequence, eh.next_sequence(cut_sequence)}
    query, tables, repeat = (f"sequence after Ethernet reset {round}", f"tables after Ethernet reset {round}",
                             f"repeat of cut request {round}")
    script.query(label=query, delay=20000, next_expected=either)
    script.request([ef.block_read(CALIBRATION, 24), ef.block_read(SCALE, 16), ef.read(ETH_SCRATCH),
                    ef.read(eh.TX_FRAMES)], sequence=0, label=tables, next_expected=either,
                   expect=[(0, [None] * 24), (0, [None] * 16), (0, [0x5A5A0001]), (0, [None])])
    script.udp_request(payload)
    script.expect("register", repeat, keep_repeat(repeat))
    script.sequence = eh.next_sequence(cut_sequence)

    def check(context):
        after = context["responses"][query].expected
        old = context["responses"][before].operations
        new = context["responses"][tables].operations
        repeated = ef.parse_response(context[repeat]) if repeat in context else None
        values = new[0][4] + new[1][4]
        defaults = old[0][4] + old[1][4]
        wanted = [operation.data[0] for operation in cut]
        landed = [value == written for value, written in zip(values, wanted)]
        faults = []
        for index, (value, written, previous) in enumerate(zip(values, wanted, defaults)):
            if value not in (written, previous):
                faults.append(f"entry {index} holds 0x{value:x}, neither 0x{previous:x} nor 0x{written:x}")
        prefix = landed.index(False) if False in landed else len(landed)
        if any(landed[prefix:]):
            faults.append(f"the writes that landed are not a prefix of the request ({landed})")
        if after == cut_sequence and prefix:
            faults.append("writes landed although the sequence number did not advance")
        if repeated is None:
            faults.append("no response to the repeat of the cut request")
        elif after == cut_sequence and repeated.status != 0:
            faults.append(f"repeat of a request that was not executed answered {repeated.status}")
        elif after != cut_sequence and repeated.status != 2:
            faults.append(f"repeat of the cut request answered {repeated.status}, expected 2 (no stored response)")
        print(f"  cut request {round}: next expected {after} against {cut_sequence}, {prefix} of {len(cut)} "
              f"writes landed, repeat answered {repeated.status if repeated else None}")
        return faults

    script.post(f"cut request {round} executed once, as a prefix, and not stored (HS-6)", check)


def keep_repeat(label):
    def keep(frame, context):
        context[label] = frame.udp_payload
        return []
    return keep


def case_retained_cut(script):
    """RETAIN and HS-4: retained writes cut by a core reset land whole or not at all. The reset
    request line is held so that the reset asserts from one cycle before to twelve cycles after the
    cycle that follows the third write, a settings commit, around its execution in the core. The
    tables are read back after every reset, and a commit that landed is no longer pending then."""
    start(script)
    script.gate()
    attempts = []
    for attempt, step in enumerate((-1, 1, 3, 6, 9, 12)):
        # the commit is the third write, which the reset asserts around
        writes = [ef.write(CALIBRATION + eta, (attempt * 24 + eta + 1) & 0xFFF) for eta in range(2)] + \
                 [ef.write(SETTINGS_COMMIT, 1)] + \
                 [ef.write(CALIBRATION + eta, (attempt * 24 + eta + 1) & 0xFFF) for eta in range(2, 24)] + \
                 [ef.write(SCALE + index, (attempt * 64 + index + 512) & 0x7FF) for index in range(36)]
        label = f"writes cut by a core reset {attempt}"
        script.request(writes, expect=[({0, 1, 3}, []) for _ in writes], label=label,
                       flags=eh.force_flags(CORE, step))
        readback = f"tables after core reset {attempt}"
        script.request([ef.block_read(CALIBRATION, 24), ef.block_read(SCALE, 72), ef.read(SEED_THRESHOLD),
                        ef.read(CORE_SCRATCH), ef.read(SETTINGS_COMMIT)], sequence=0, label=readback, delay=3000,
                       expect=[(0, [None] * 24), (0, [None] * 72), (0, [1]), (0, [0]), (0, [0])])
        attempts.append((label, readback, writes))

    def check(context):
        table = {CALIBRATION + eta: 256 for eta in range(24)}
        table.update({SCALE + index: eh.scale_reset(index // 3, index % 3) for index in range(72)})
        faults = []
        statuses = []
        for label, readback, writes in attempts:
            answers = context["responses"][label].operations
            for operation, (code, status, count, address, data) in zip(writes, answers):
                if status == 0 and address != SETTINGS_COMMIT:
                    table[address] = operation.data[0]
            final = context["responses"][readback].operations
            seen = dict(zip(range(CALIBRATION, CALIBRATION + 24), final[0][4]))
            seen.update(zip(range(SCALE, SCALE + 72), final[1][4]))
            for address, value in sorted(table.items()):
                if seen[address] != value:
                    faults.append(f"after {label}: 0x{address:04x} holds 0x{seen[address]:x}, the last write "
                                  f"answered 0 left 0x{value:x}")
            statuses.append("".join(str(answer[1]) for answer in answers))
        if all(set(pattern) == {"0"} for pattern in statuses):
            faults.append("no write met the reset")
        print("  statuses of the cut writes: " + " ".join(status[:8] for status in statuses))
        return faults
    script.post("retained entries hold exactly the writes answered 0", check)


# every register of the map on a running board

CLOCK_STATUS, CLOCK_EVENTS, MDIO_COMMAND, MDIO_READ_DATA = 0x0006, 0x0007, 0x0017, 0x0018
TIMING_STATUS, EVENT_COUNT = 0x0120, 0x012A
EVENT_PERIOD_NS = 540 / 0.6012
LINK_TIMEOUT_NS = 200_000


def equals(wanted):
    return lambda value: value == wanted


def link_words(cleared):
    """LINK_STATUS aligned, the error counters zero once cleared, FRAME_ERRORS and ERROR_FLAG_FRAMES
    always zero, and a tap of 0 to 127."""
    counter = equals(0) if cleared else None
    return [equals(1), counter, counter, counter, counter, equals(0), equals(0), counter, lambda value: value < 128]


def case_register_map(script):
    start(script)
    script.gate()
    values = script.values

    # an MDIO write, busy while it runs, with a second command ignored meanwhile
    phy_write = 1 << 21 | 4 << 16 | 0x1DE1
    phy_read = 1 << 30 | 1 << 21 | 4 << 16
    values[MDIO_COMMAND] = 0
    operations = [ef.read(MDIO_COMMAND), ef.read(MDIO_READ_DATA), ef.write(MDIO_COMMAND, phy_write),
                  ef.read(MDIO_COMMAND), ef.write(MDIO_COMMAND, phy_read), ef.read(MDIO_COMMAND)]
    script.request(operations, expect=[(0, [0]), (0, [0]), (0, []), (0, [0x80000000 | phy_write]), (0, []),
                                       (0, [0x80000000 | phy_write])], label="MDIO write started")

    # every link, its counters cleared and read again
    expect = [(0, link_words(False)) for _ in range(32)]
    script.request([ef.block_read(0x0400 + 16 * link, 9) for link in range(32)], sequence=0, expect=expect,
                   label="links")
    script.request([ef.block_write(0x0401 + 16 * link, [0] * 7) for link in range(32)], sequence=0,
                   expect=[(0, [])] * 32, label="link counters cleared", timeout=LINK_TIMEOUT_NS)
    expect = [(0, link_words(True)) for _ in range(32)]
    script.request([ef.block_read(0x0400 + 16 * link, 9) for link in range(32)], sequence=0, expect=expect,
                   label="links after the clear", timeout=LINK_TIMEOUT_NS)

    # the links take longer than the MDIO write, and a read of the same PHY register starts
    values[MDIO_COMMAND] = phy_write
    script.request([ef.read(MDIO_COMMAND), ef.write(MDIO_COMMAND, phy_read), ef.read(MDIO_COMMAND)],
                   expect=[(0, [phy_write]), (0, []), (0, [0x80000000 | phy_read])], label="MDIO read started",
                   timeout=LINK_TIMEOUT_NS)

    # Ethernet block on a running board
    values[CLOCK_STATUS] = lambda value: value & 0x1F == 0x0D and value >> 16 & 0x1F != 0
    values[CLOCK_EVENTS] = None
    values[MDIO_COMMAND] = values[MDIO_READ_DATA] = None
    values[0x0004] = ALL_READY
    script.request([ef.block_read(0x0000, 9), ef.block_read(IP_ADDRESS, 9)], sequence=0, label="Ethernet block")
    script.request([ef.write(CLOCK_EVENTS, 0), ef.read(CLOCK_EVENTS)], sequence=0, label="CLOCK_EVENTS clear")

    # core status, then every counter cleared
    values[TIMING_STATUS] = equals(1)
    values[0x0121] = lambda value: value < 3564
    for address in range(0x0123, 0x012D):
        values[address] = None
    values[EVENT_COUNT] = lambda value: value > 0
    values[0x012D] = values[0x012E] = equals(0)
    script.request([ef.block_read(0x0120, 15)], sequence=0, label="core status")
    script.read_values([EVENT_COUNT], "event count")
    script.request([ef.block_write(0x0123, [0] * 7), ef.block_write(0x012B, [0] * 2)], sequence=0,
                   label="core counters cleared")
    script.request([ef.write(EVENT_COUNT, 0)], sequence=0, label="EVENT_COUNT cleared")
    for address in range(0x0123, 0x012D):
        values[address] = equals(0)
    values[0x0125] = lambda value: value >> 16 == 0 and value & 0x7FF in (0, 900)
    # the stream carries L1As, so a few may follow the clear
    values[0x0126] = values[0x0127] = lambda value: value <= 4
    values[EVENT_COUNT] = None
    script.read_values(list(range(0x0123, 0x012F)), "core counters after the clear")
    script.read_values([EVENT_COUNT], "event count later")

    # core configuration with bits above each field, which are ignored
    script.request([ef.write(0x0111, 0xFFFFC000 | 40), ef.write(0x0113, 0xFFFFF000 | 400), ef.write(0x0114, 0xFFFFF000),
                    ef.write(0x0116, 0xFFFFFFFE), ef.write(0x0111, 0x3FFF), ef.block_read(0x0110, 9),
                    ef.write(0x0111, 40), ef.read(0x0111)], label="core configuration")

    # readout, playback and spy registers with nothing enabled
    for address in (0x0601, 0x0602, 0x0603, 0x0801, 0x0901):
        values[address] = equals(0)
    script.request([ef.block_read(0x0600, 8), ef.read(0x0800), ef.read(0x0801), ef.read(0x0900), ef.read(0x0901),
                    ef.write(0x0602, 0), ef.write(0x0603, 0), ef.block_read(0x0602, 2)], sequence=0,
                   label="readout, playback and spy")

    # memory windows: zero after configuration, the spy window read only
    script.request([ef.read(0x4000), ef.write(0x6FFF, 0xA5C30F1E), ef.read(0x6FFF), ef.read(0x8000), ef.read(0xB3FF),
                    ef.write(0x8000, 1), ef.read(0x8000)], label="memory windows")

    # writes to read-only registers and accesses outside the map, in each decoder
    read_only = [0x0004, 0x0006, 0x0018, 0x0120, 0x012D, 0x0400, 0x0408, 0x0508, 0x0601, 0x0801, 0x0901]
    unmapped = [0x0009, 0x011A, 0x012F, 0x0409, 0x050F, 0x0608, 0x0802, 0x0902, 0x7000, 0xB400, 0x3FFF]
    script.request([ef.write(address, 0xFFFFFFFF) for address in read_only] +
                   [ef.read(address) for address in unmapped] + [ef.write(unmapped[1], 1)], label="address map errors")

    # the MDIO read returns what the write left in the PHY register
    values[MDIO_COMMAND] = phy_read
    values[MDIO_READ_DATA] = 0x1DE1
    script.read_values([MDIO_COMMAND, MDIO_READ_DATA], "MDIO read finished")

    def event_rate(context):
        times, responses = context["response_times"], context["responses"]
        first = responses["event count"].operations[0][4][0]
        clear = times["EVENT_COUNT cleared"]
        later = responses["event count later"].operations[0][4][0]
        elapsed = (times["event count later"] - clear) / 1000
        expected = elapsed / EVENT_PERIOD_NS
        print(f"  EVENT_COUNT {first} before the clear, {later} after {elapsed / 1000:.2f} us, "
              f"{expected:.1f} expected")
        return [] if abs(later - expected) <= 2 else [f"{later} events counted in {elapsed:.0f} ns after the "
                                                      f"clear, {expected:.1f} expected"]
    script.post("EVENT_COUNT counts one output frame every 36 crossings", event_rate)


# the reset request starts 3.125 us after event 0, so that events 0 to 2 are compared before the
# reset and the events from 7 on after the crossing reset that follows it
REQUESTED_RESET_AT_NS = (3 * 36 + 17) * 25


def case_requested_core_reset(script):
    """Register accesses while the links carry events, then a core reset written to RESET_CONTROL
    in mid-traffic. The testbench resends the crossing reset once the core is back, and the
    retained registers must keep their values."""
    start(script)
    script.needs_monitor = True
    script.read_values([0x0000, 0x0002, 0x0003, 0x0122], "identity and slot")
    script.request([ef.write(CORE_SCRATCH, 0xC0DE0003), ef.read(CORE_SCRATCH), ef.write(ETH_SCRATCH, 0xE7E70003),
                    ef.read(ETH_SCRATCH)], label="scratch writes")
    script.request([ef.read(0x0004)], sequence=0, label="READY before the core reset", expect=[(0, [ALL_READY])])
    script.request([ef.write(RESET_CONTROL, 1 << CORE)], label="core reset", flags=eh.FLAG_AT,
                   delay=REQUESTED_RESET_AT_NS)
    script.request([ef.read(0x0004)], sequence=0, label="READY after the core reset", expect=[(0, [ALL_READY])],
                   delay=3000)
    script.read_values([CORE_SCRATCH, ETH_SCRATCH, SEED_THRESHOLD], "retained after the core reset")

    def one_reset(context):
        monitor = context["monitor"]
        if monitor is None:
            return ["no monitor log"]
        first = context["capture"]["rx"][0][1] if context["capture"]["rx"] else 0
        intervals = [interval for interval in eh.reset_intervals(monitor, CORE) if interval[0] > first]
        faults = [] if len(intervals) == 1 else [f"{len(intervals)} core resets seen, 1 requested"]
        for assertion, release in intervals:
            if release - assertion < 900_000:
                faults.append(f"core reset at {assertion / 1e6:.3f} us lasts {(release - assertion) / 1000:.0f} ns")
        return faults
    script.post("one core reset of at least 0.9 us", one_reset)
    script.post("each reset alone", alone_check(CORE))


# a start with random flip-flop values: frames from the end of the power-on reset

def case_power_on(script):
    """The PHY model sends from the end of the power-on reset (+phy_early). The first query must be
    answered, and no frame counts as dropped, then or after the compared events."""
    start(script)
    read_counters = [eh.RX_FRAMES, eh.RX_FCS_ERRORS, eh.RX_DROPPED, eh.TX_FRAMES]
    script.read_values(read_counters, "receive counters after the power-on reset")
    script.frame(ef.arp_request(script.host, script.board.ip))
    script.expect("arp", "ARP reply", eh.arp_reply_check(script))
    script.gate()
    script.read_values(read_counters + [ETH_SCRATCH, IP_ADDRESS], "receive counters after the compared events")


# both lane domains reset at once: every link is bad until it has realigned

ERROR_FRAME_COUNT, INPUT_ERROR_EVENTS, LINK_BAD_MASK = 0x012B, 0x012C, 0x012D
LANE_REALIGN_NS = 100_000
MINIMUM_ERROR_FRAMES = 40


def case_lane_reset_input_errors(script):
    start(script)
    script.gate()
    for address in (EVENT_COUNT, ERROR_FRAME_COUNT, INPUT_ERROR_EVENTS):
        script.values[address] = None
    script.request([ef.block_read(EVENT_COUNT, 3)], sequence=0, label="event counters before the lane resets")
    script.request([ef.write(RESET_CONTROL, 1 << LANE_LEFT | 1 << LANE_RIGHT)], label="lane resets")
    script.values[LINK_BAD_MASK] = 0
    script.request([ef.block_read(EVENT_COUNT, 4)], sequence=0, label="event counters after the lane resets",
                   delay=LANE_REALIGN_NS)

    def check(context):
        before = context["responses"]["event counters before the lane resets"].operations[0][4]
        after = context["responses"]["event counters after the lane resets"].operations[0][4]
        events, errors, inputs = ((later - earlier) & 0xFFFFFFFF for earlier, later in zip(before, after[:3]))
        print(f"  EVENT_COUNT +{events}, ERROR_FRAME_COUNT +{errors}, INPUT_ERROR_EVENTS +{inputs}")
        faults = []
        if errors < MINIMUM_ERROR_FRAMES:
            faults.append(f"{errors} error frames while the links realigned, at least {MINIMUM_ERROR_FRAMES} expected")
        if not errors <= inputs <= errors + events:
            faults.append(f"INPUT_ERROR_EVENTS +{inputs}, expected from +{errors} (every error frame) to "
                          f"+{errors + events}")
        return faults
    script.post("every event with a bad link counts in INPUT_ERROR_EVENTS", check)


CASES = {
    "eth_arp": case_arp,
    "eth_icmp": case_icmp,
    "eth_ignored": case_ignored,
    "eth_registers": case_registers,
    "eth_retained": case_retained,
    "eth_sequence": case_sequence,
    "eth_ppm_fast": case_ppm,
    "eth_ppm_slow": case_ppm,
    "dr8_access_reset_core": case_reset(CORE),
    "dr8_access_reset_lane_left": case_reset(LANE_LEFT),
    "dr8_access_reset_lane_right": case_reset(LANE_RIGHT),
    "dr8_access_reset_phy_receive": case_reset(PHY_RECEIVE),
    "dr8_access_reset_ethernet": case_reset_ethernet,
    "reset_retained_write": case_retained_cut,
    "eth_register_map": case_register_map,
    "requested_core_reset": case_requested_core_reset,
    "power_on_start": case_power_on,
    "lane_reset_input_errors": case_lane_reset_input_errors,
}

PPM = {"eth_ppm_fast": 100, "eth_ppm_slow": -100}

# empty frames after the vector stream keep the links aligned while a long case reads them, and
# +phy_early sends the first frame at the end of the power-on reset
EXTRA_PLUSARGS = {"eth_register_map": ["+filler_frames=600"], "lane_reset_input_errors": ["+filler_frames=300"],
                  "power_on_start": ["+phy_early"],
                  "requested_core_reset": ["+event_limit=20", "+scenario=requested_core_reset"]}

def build(name, plant=None):
    script = eh.Script(name, SLOT)
    if plant == "expected":
        script.registers[0x0000].reset = script.values[0x0000] = 0x4C314A43
    CASES[name](script)
    return script


def check_loopback(run, ppm):
    """The PHY model against the echo: every frame returns unchanged and the clock runs at its ppm."""
    capture = eh.parse_capture(run / "phy_capture.txt")
    lines = [line.split() for line in (run / "phy_frames.txt").read_text().splitlines() if line.strip()]
    results = []
    if capture["ppm"] != ppm or capture["done"] is None:
        results.append(("PHY model run", [f"ppm {capture['ppm']} (expected {ppm}), done {capture['done']}"]))
    if len(capture["tx"]) != len(lines) or len(capture["rx"]) != len(lines):
        results.append(("frame count", [f"{len(lines)} frames listed, {len(capture['rx'])} sent, "
                                        f"{len(capture['tx'])} returned"]))
    for index, (line, (start, end, error, data)) in enumerate(zip(lines, capture["tx"])):
        faults = []
        if data != bytes.fromhex(line[-1]):
            faults.append("bytes differ from the frame list")
        if error != (int(line[4]) >= 0):
            faults.append(f"TX_ER {error} for an RX_ER position of {line[4]}")
        results.append((f"frame {index} of {len(data)} bytes", faults))
    total_bytes = sum(length for _, _, _, length in capture["rx"])
    total_time = sum(end - start for _, start, end, _ in capture["rx"])
    measured = (8000 * total_bytes / total_time - 1) * 1e6 if total_time else None
    faults = [] if measured is not None and abs(measured - ppm) < 3 else [f"receive clock at {measured} ppm"]
    results.append((f"receive clock {measured:+.1f} ppm against {ppm:+d}" if measured is not None else "receive clock",
                    faults))
    log = (run / "sim.log").read_text() if (run / "sim.log").is_file() else ""
    found = re.search(r"(\d+) setup or hold violations", log)
    if not found or found.group(1) != "0":
        results.append(("receive clock centred in the data", [found.group(0) if found else "no loopback summary"]))
    return 0 if eh.report(results) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("frames", "check", "list", "loopback"))
    parser.add_argument("case", nargs="?")
    parser.add_argument("run", nargs="?", type=Path)
    parser.add_argument("--plant", choices=("expected",), help="check against a wrong expected value")
    parser.add_argument("--ppm", type=int, default=-100, help="receive clock offset of a loopback run")
    arguments = parser.parse_args()
    if arguments.action == "list":
        print(" ".join(CASES))
        return 0
    if arguments.run is None or (arguments.case not in CASES and arguments.action != "loopback"):
        parser.error("a known case and a run folder are needed")
    run = arguments.run
    if arguments.action == "loopback":
        return check_loopback(run, arguments.ppm)
    script = build(arguments.case, arguments.plant)
    if arguments.action == "frames":
        run.mkdir(parents=True, exist_ok=True)
        (run / "phy_frames.txt").write_text(script.frame_list())
        plusargs = [f"+phy_frames={(run / 'phy_frames.txt').resolve()}",
                    f"+phy_capture={(run / 'phy_capture.txt').resolve()}",
                    f"+monitor_log={(run / 'monitor.txt').resolve()}",
                    f"+phy_ppm={PPM.get(arguments.case, -100)}", f"+geographic_slot={SLOT}"]
        plusargs += EXTRA_PLUSARGS.get(arguments.case, [])
        (run / "eth_plusargs").write_text(" ".join(plusargs) + "\n")
        return 0
    capture_file = run / "phy_capture.txt"
    if not capture_file.is_file():
        print(f"no capture file {capture_file}")
        print("0 passed, 1 failed")
        return 1
    capture = eh.parse_capture(capture_file)
    monitor_file = run / "monitor.txt"
    monitor = eh.parse_monitor(monitor_file) if monitor_file.is_file() else None
    if capture["ppm"] != PPM.get(arguments.case, -100):
        print(f"FAIL PHY clock: {capture['ppm']} ppm, the case needs {PPM.get(arguments.case, -100)}")
        return 1
    results = eh.run_checks(script, capture, monitor)
    return 0 if eh.report(results) else 1


if __name__ == "__main__":
    sys.exit(main())
