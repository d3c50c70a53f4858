Verification
============

The board is verified at its pins by a self-checking SystemVerilog testbench (``sim/tb``) that
runs in Verilator. It drives the 32 input links bit by bit from the vector cases in
``tests/cases``, sends the timing pair, decodes both output links and compares every checked
frame with the model's expected output, bit for bit, including the line bit on which the frame
starts. The same testbench runs in Icarus for a short four-state check of the control outputs.

Testbench
---------

=========================== ===============================================================
Part                        Function
=========================== ===============================================================
clock sources               bunch clock 40.08 MHz (period 24,950 ps), holdover oscillator
                            40 ppm fast, Ethernet oscillator 125 MHz, PHY receive clock
                            100 ppm slow
link transmitters (32)      replay ``input_bits.hex``, one process per link, with the link's
                            skew and drift
timing pair generator       marker, crossing reset and Level-1 accept, three cells a crossing,
                            with the accepts of a board case at their crossings
output checkers (2)         sample the line on the bunch grid, find the comma, decode 8b/10b
                            with running disparity, compare, measure the frame position, and
                            log the frames that a board case compares outside the testbench
RGMII PHY model             drives the receive side from a frame list at an offset of ±100
                            ppm, captures every transmitted frame, pulls ``mdio_data`` up
MDIO PHY model              answers clause 22 frames at PHY address 1 from 32 registers
                            (0x7940 + register after power-on), keeps what is written, and
                            drives read data 100 ns after the rising MDC edge
register monitor            logs the reset of each domain and every register bus access
edge loggers (2)            the time of every edge of both output links, for a clock stop
                            and a schedule move
scenario driver             forces one reset request, the PLL_R reset or INPUT_DELAY in
                            mid-traffic
=========================== ===============================================================

Every time in the testbench is an integer number of picoseconds. A line bit is 24,950/15 ps,
which is not an integer, so bit n of a stream is placed round(n · 4990 / 3) ps after a bunch
clock rising edge. Fifteen bits then span exactly one bunch period, and neither the input
streams nor the sampling grid of the output checkers can drift against the board.

``sim/tb/case_setup.py`` reads ``case.json`` and writes the plusargs, the per-link table of skew
and drift and the check mode of every event into the run folder. ``tb_top`` reads these, and
every file it needs is checked for presence and length before the run starts.

Event timing
------------

Crossing X starts at the bunch clock rising edge ``ORIGIN + X · 24,950 ps``. The board's core
clock and 300 MHz edge clocks are phase-locked to this edge by PLL_R, so its output bits are
expected on the same grid.

The crossing counter is started by a crossing reset (BCR) in the timing pair. The three cells of
crossing X carry the marker, BCR and accept, in this order, and cell j starts
round(j · 24,950 / 3) ps after the crossing edge, so the cells lie on the bunch grid as the line
bits do. The board samples them on the falling core clock edge (its reset setting), which falls
near the middle of each cell. A BCR in crossing X gives X the crossing number 0 (BCR_OFFSET at
its reset value), and the board counts on from there, wrapping after 3,564 crossings. The
testbench repeats the BCR every 3,564 crossings.

Event cycle 0 of an event is the core cycle that starts at the crossing edge of a crossing c with
(c − slot) mod 36 = 0, with INPUT_DELAY at its reset value of 0. Its time is t_ref. The core
clock of PLL_R runs half a line bit behind the crossing edge, which leaves t_ref on the crossing
edge itself. The testbench fixes the crossings of the events when it starts the input streams, 2
µs into the run, and sends link L's bit 0 at

  t_ref(0) − 540 · (W + P) line bits + skew_L

where W is the number of warm-up frames of the case and P the number of preamble frames. Frame
W + e of every link therefore starts within one crossing after t_ref(e), as the schedule
requires. Once the reset tree of the board
has released, the first BCR goes out on the next crossing whose number keeps the events on their
crossings, and it must come at least three crossings before t_ref(0). The crossing numbers in the
frame headers come from the case and are independent of the board's crossing counter, which only
needs their continuity.

Preamble frames carry zero towers and valid, continuous headers, and the testbench sends them
ahead of the case's own stream. They give the link receivers time to come out of reset and scan
their delay taps, which takes about 50 µs (some 56 frames) after the lane reset is released,
longer than the 24 warm-up frames of the cases. The last tower of the last preamble frame is
chosen so that the running disparity is negative where the case's stream begins. The CI runs use
80 preamble frames.

The drift of link L adds ``A_L · (1 − cos(2π t / P_L)) / 2`` to every bit time, where t is the
time since the link's first bit, A_L the amplitude in ps and P_L the period in frames of 36
crossings. The offset is never negative and stays below one line bit, so the first bit of every
frame stays inside its crossing.

Latency
-------

Each output checker samples its line in the middle of every bit of the bunch grid and numbers the
bits from the first bunch clock edge. A frame starts at the first bit of its K28.5, and every
K28.5 starts a frame, on the symbol grid of the frame being decoded or off it, as a receiver
realigns on it. Idles therefore never make up a frame. For a frame
starting at bit n, the event is e = round((n − bit(t_ref(0)) − 900) / 540), and the measured
latency is n − bit(t_ref(e)). It must be exactly 900 line bits, so the last bit of the frame ends
exactly 1,440 line bits (96 crossings) after t_ref(e). A frame one bit early or late fails with
the measured figure. Every transition of the output line is also checked to lie within 200 ps of
a grid point, so a fractional phase error is seen even when the bit decisions are right.

Comparison
----------

Every event whose check mode is ``full`` or ``status_tolerant`` must produce exactly one frame on
each output link. A frame passes when all 54 symbols decode without a code or disparity error and
match ``expected_output.hex``. In a ``status_tolerant`` event the bad-link count and the input
error bit of output link 1 (payload bits 364 to 370) and the CRC bytes (symbols 4 and 5) are
masked, and instead the following must hold:

* the bad-link count is at least the model's count and at most 32,
* the input error bit is set exactly when the count is not zero,
* the CRC of the received header and payload bytes is correct.

Each link and event is one check. The run ends with the line ``N passed, M failed``, where M also
counts missing frames, frames off the expected line bit and scenario failures. The simulator
exits with a nonzero status when M is not zero, when N is zero, on a missing or short input
file, and when the simulated-time watchdog fires.

Vector cases
------------

The CI set runs the cases below. They are written by the model, and their contents are described
with the model.

==================== ========================================================= ==============
Case                 What the board must get right                             Covers
==================== ========================================================= ==============
random_pileup        jets on random pileup, skews of 0 to 14 bits, link drift, jet finding,
                     an orbit wrap of the header crossing numbers              DR-9
dr1_uniform_row      one jet from a flat row, including a saturated row        DR-1
dr1_uniform_image    one local maximum in a flat image                         DR-1
dr1_every_fourth_phi one jet from sixteen equal towers                         DR-1
seam_plateau         one jet from a plateau across the φ seam                  DR-1
dr2_edge             edge rescale with each strip dropped                      DR-2
saturated_towers     saturation of towers, jets and sums                       saturation
no_jets              no jet, zero sums                                         empty slots
many_jets            more jets than slots, jet overflow                        sorter
et_ties              order of jets with equal ET                               sorter
dr6_slip_row0        slip at row 0: zeroing, flag, realignment                 DR-6
dr6_slip_row12       slip at row 12                                            DR-6
dr6_slip_row23       slip at row 23                                            DR-6
dr6_crc_only         CRC error without a code error                            DR-6
==================== ========================================================= ==============

Every case also checks the fixed latency of DR-9 in every event.

Scenarios
---------

The scenarios run on ``long_random`` and act in event 3, 17 crossings after its t_ref. A reset
request, or the reset of PLL_R, is forced high for 500 ns.

================= ====================================================== ====================
Scenario          Check                                                  Covers
================= ====================================================== ====================
core_reset        outputs resume after the next BCR with every later     DR-5, core reset
                  event exact and at the same line bit (20 events)
lane_right_reset  output frames continue on the same line bit through    DR-5
                  the reset, and events match again once links 16 to 31
                  have realigned (80 events)
lane_left_reset   as above for links 0 to 15                             lane reset
relock_0 to _3    PLL_R relocks with its 300 MHz output and the right    DR-4
                  lane divider started at each of their relative phases,
                  and every frame after the BCR that follows starts on
                  the same line bit (100 events)
slot_17           the board in slot 17 (geographic address 17) keeps     own-crossing slot
                  the latency of every event (20 events)
================= ====================================================== ====================

Events are not compared while a reset can still affect them. For a core reset or a relock these
are the events whose output would end after the reset starts, up to the last event that starts
less than three crossings after the BCR that follows the release of the reset tree. The
testbench sends that BCR on the first crossing that keeps the events on their crossings. Frames
in this window are not checked at all. A relock also resets both lane domains, and a lane reset
makes its links realign, so in these runs the events up to 64 frames after the reset are not
compared, but their frames must still arrive on the same line bit.

The start phases are the plusargs ``pll_right_start`` and ``divider_right_start`` of the clock
models. The testbench reports the phase of the right lane clock in line bits modulo 4 whenever
it changes. In the four relock runs the lane clock locks at phase 3, 2, 1 and 0 and relocks at
phase 0, 1, 2 and 3, so each phase is tried both at the first lock and at a relock.

Schedule moves
--------------

Seven runs of ``long_random`` (``make sim-moves``, part of ``sim-ci``) send a BCR that moves the
board's schedule onto that of the links, so that event 1 is the first event whose k = 0 follows
it. Before that BCR the board has no schedule (the first BCR after power-on), one 7 crossings off
the links' (a BCR with an orbit error), or one without the links' ``INPUT_DELAY`` (the regular BCR
one orbit after the first applies it, and ``INPUT_DELAY`` is forced at the output of the settings
half an orbit before). The links are sent ``INPUT_DELAY`` / 3 crossings after the slot's own
crossings. The slot and ``INPUT_DELAY`` set the event cycle k that the BCR loads.

================== ============================= ====== ============= =====
Run                BCR                           Slot   INPUT_DELAY   k
================== ============================= ====== ============= =====
``move_first_k99`` first after power-on          5      0             99
``move_first_k63`` first after power-on          17     0             63
``move_first_k45`` first after power-on          23     0             45
``move_orbit_k99`` with an orbit error           5      0             99
``move_orbit_k6``  with an orbit error           0      0             6
``move_delay_k87`` applies ``INPUT_DELAY``       5      12            87
``move_delay_k54`` applies ``INPUT_DELAY``       5      45            54
================== ============================= ====== ============= =====

The output checkers compare events 1 to 5. ``sim/tb/check_move.py`` then decodes both output
lines from their edges and requires the following:

* The frame in progress is completed. It is the last frame on the grid of the frames before the
  BCR that starts no later than 100 line bits after the start of the crossing that carried the
  BCR. No two K28.5 follow each other on its symbol grid before its 54 symbols are sent, and idles
  begin within 40 line bits of its end.
* After it, every frame starts at the t_ref + 900 line bits of an event. The frames of events
  before event 1 are error frames numbered with the core's crossing counter at their k = 174, and
  the first frame after them is that of event 1.
* The frame of an event before event 1 is there when it starts 700 line bits or more after the
  start of the crossing that carried the BCR. In ``move_first_k45`` the error frame of event 0
  starts 705 line bits after it.

Ethernet and register bus cases
-------------------------------

The PHY model (``sim/tb/rgmii_phy.sv``) sends the frames of a list that ``sim/tb/eth_cases.py``
writes for each case, with the preamble, SFD and FCS computed in Python. Its receive clock runs at
``+phy_ppm`` against the 125 MHz oscillator (−100 by default) and is placed 2 ns after every data
change, so it arrives centred in the data as the board expects. Each frame of the list waits until
the board has sent a given number of frames, and then for its gap in bytes (12 at the least). A frame
can carry RX_ER on one byte, wait until the compared link events are over, be timed against the
release of the domain reset that the frame before it requested, or (flag 8) go no earlier than a
time counted from ``t_ref(0)`` of a board case. The model samples TXD and TX_CTL 2
ns after each edge of ``rgmii_tx_clock`` and writes every transmitted frame, with its times and
TX_ER, to ``phy_capture.txt``.

The cases run beside ``long_random`` with its first two events compared and the board in slot 5,
so that the MAC and IP addresses carry the geographic address. Resets and writes of settings wait
until those events have left the board. After the run, the checker parses every captured frame
(preamble, FCS, length, IPv4 header checksum, UDP checksum when not zero, addresses) and matches it
to the reply the specification requires. A frame that does not parse, an unexpected frame, a missing
reply, a gap below 12 bytes and TX_ER fail the case. Expected register values come from the
register map of the interface chapter (``eth_host.py`` types in the reset values and derives the
``SCALE`` defaults from the specification's formula), and the host follows the counters
``RX_FRAMES``, ``RX_FCS_ERRORS``, ``RX_DROPPED`` and ``TX_FRAMES`` from the frames it sends.

============================ ================================================================ ==========
Case                         What the board must get right                                    Covers
============================ ================================================================ ==========
eth_arp                      reply to an ARP request for its address, none for another
                             address
eth_icmp                     echo replies with 37, 1,472 and 0 bytes of data
eth_ignored                  no reply to a bad FCS, bad UDP checksum, other IP address,
                             unknown EtherType, runt and RX_ER, the counters of each, and a
                             burst at the minimum gap
eth_registers                reset values of the Ethernet and core registers and of both
                             tables, status 2 for unmapped addresses and read-only writes,
                             field widths, ignored writes, seven malformed requests (status
                             4) and a change of ``IP_ADDRESS``
eth_retained                 retained settings, ``CALIBRATION`` by block write and block
                             read, a commit that reads 0 once done, kept through a core reset
eth_sequence                 sequence query, stored response for a repeat (no second
                             execution of a read and write, nor of a counter clear), sequence
                             0, a lost request, out of sequence
eth_ppm_fast,                16 frames of up to 1,518 bytes at the minimum gap with the
_slow                        receive clock at +100 and −100 ppm, four echoes of 1,472 bytes
                             among them
dr8_access_reset_core        three core resets by ``RESET_CONTROL``, each followed by a       DR-8,
                             request aligned to the release, and ten resets from the held     HS-2,
                             request line                                                     HS-3, HS-7
dr8_access_reset_lane_left,  the same for each lane domain                                    DR-8
_lane_right
dr8_access_reset_phy_receive six PHY receive resets by ``RESET_CONTROL`` with 40 accesses     DR-8
                             each, a frame cut by the first, and ten from the held line
dr8_access_reset_ethernet    three Ethernet resets, one by ``RESET_CONTROL`` and two from the DR-8, HS-6
                             held line, with a request of 40 retained writes in flight
reset_retained_write         six core resets from the held line around the execution of the   RETAIN,
                             third of 61 retained writes, a settings commit, the tables read  HS-4,
                             back and no commit pending after each                            R1-6
eth_register_map             every register of the map on a running board (see below), the
                             counters cleared and read again, ``EVENT_COUNT`` against time,
                             bits above each field, status 2 in each decoder, the memory
                             windows, and an MDIO write and read of one PHY register
lane_reset_input_errors      both lane domains reset by one write to ``RESET_CONTROL``,
                             and ``EVENT_COUNT``, ``ERROR_FRAME_COUNT`` and
                             ``INPUT_ERROR_EVENTS`` read before it and 100 µs after it
                             (see below)
============================ ================================================================ ==========

In ``lane_reset_input_errors`` every link is bad until it has realigned, so the events in between
go out as error frames. ``ERROR_FRAME_COUNT`` must grow by at least 40, ``INPUT_ERROR_EVENTS`` by
at least as much as ``ERROR_FRAME_COUNT`` and by no more than both frame counts together, and
``LINK_BAD_MASK`` must read 0 at the end. 300 empty frames after the vector stream keep the links
running.

``eth_register_map`` reads the map after the compared events, with 600 empty frames after the
vector stream to keep the links aligned. A running board must read ``TIMING_STATUS`` 1,
``CLOCK_STATUS`` bits 4:0 0x0D with a non-zero bunch clock count, every ``LINK_STATUS`` 1,
``LINK_BAD_MASK`` and ``LINK_MISSING_MASK`` 0, and zero in the readout, playback and spy counters
and status. After their clears, the timing, latency, error and link counters must read 0, except
that ``ACCEPT_COUNT`` and ``ACCEPT_OWN_COUNT`` may hold the few L1As of the stream that follow the
clear, and ``LATENCY_MONITOR`` bits 10:0 may read 0 as built or 900 as specified. The count of
``EVENT_COUNT`` after its clear must be within two of the time between the two responses divided by
898.2 ns (540 line bits at 601.2 Mb/s). ``MDIO_COMMAND`` must read its fields with bit 31 set while
the write to PHY register 4 runs, ignore a second command meanwhile, and the read that follows must
return the written 0x1DE1 in ``MDIO_READ_DATA``. The reads of ``REALIGNMENTS`` before the clear
are not compared, because as built it counts losses of alignment.

In the reset cases every access to the domain must follow the concurrent-requests table of the
interface chapter. Over one reset its statuses read as status 0, then at most one status 3, then
status 1, then status 0 again, and some access must meet the reset. A write takes effect exactly
when it is answered with status 0, and a read answered with status 0 returns the last such write.
No other domain may be reset with the one requested. The monitor log adds the timing. An access
issued from four Ethernet cycles after the assertion up to four cycles before the release must get
status 1, and one more than four cycles after the release must get status 0. Near the release
either status is accepted, because ``bus_request`` reaches the requester's ready check after a
delay that the interface does not state. A reset must last at least 0.9 µs. An access must have been issued in the
Ethernet cycle before an assertion, during a reset and in the first Ethernet cycle after a
release, or the case fails. The register bus signals are watched through the ``REGISTER_BUS``
define of the build, and the domain resets through ``DOMAIN_RESETS``.

A reset requested through ``RESET_CONTROL`` asserts a few Ethernet cycles after the write, and the
register protocol issues its next access some 30 cycles after it, so no access can follow such a
reset request closely enough to be issued in the cycle before the assertion. A request that follows
it can only be taken once the protocol has sent the response of the reset request, so its first
access cannot be placed in the first cycle after the release either. For both positions the
testbench holds the request line of ``RESET_CONTROL`` (``register_reset_request`` of the top
level) for the domain, which keeps the domain in reset until 1 µs after the line falls. For an
assertion the request holds twelve accesses to the domain, the first two give their spacing, and
the line rises so that the reset asserts one cycle after the third access, or a cycle earlier or
later. For a release the line rises at the first access of a request of 30 reads and falls so that
the release comes half a cycle or a cycle before one of them, because it lands on an edge of the
domain's own clock. The delays from the line to the reset edges are
those measured at the previous force. The PHY model also aligns the request that follows each
reset request, using the delay from the end of the reset request to the release and the latency
from a request's last byte to its first bus access, both measured in the same run.

After each Ethernet reset, the writes of the cut request that landed must be a prefix of the
request, compared with the tables read just before it, none may land if the sequence number did
not advance, and its repeat must be answered with header status 2 (executed, response no longer
stored) or 0 (never started). A frame the board was sending when the reset asserted may be cut, and
the IPv4 identification may count from the start again.

``make sim-eth-selftest`` shows that the tools work and that the checks can fail. The PHY model
sends the frames of ``eth_ignored`` to an echo that returns every frame on its own 125 MHz clock.
At +100 and −100 ppm every frame must come back unchanged with TX_ER where RX_ER was sent, the
measured clock offset must be within 3 ppm of the setting, and the echo must see no data change
within 1.5 ns of a receive clock edge. Every case's frame list then goes to a Python fake of the
board that follows the specification, and all its checks must pass.

=============================================================== =================
Run                                                             Result required
=============================================================== =================
loopback with one byte inverted by the echo                     fail
loopback with the receive clock on the data edges               fail
fake board, ``BOARD_ID`` expected as 0x4C314A43                 fail
fake board with a bad FCS, IPv4 checksum or UDP checksum        fail
fake board that executes a repeated request again               fail
fake board on which a write answered with status 3 lands        fail (two cases)
fake board that sends an unexpected frame                       fail
reset case without a monitor log                                fail
fake board that executes an access during a reset               fail
fake board that takes an MDIO command while one runs            fail
fake board that counts events twice as fast                     fail
fake board that counts no error frame in ``INPUT_ERROR_EVENTS`` fail
=============================================================== =================

Four-state check
----------------

``make sim-icarus`` runs the same sources in Icarus with ``+xcheck`` on ``no_jets``. From the
release of the core and both lane resets it watches ``link_tx``, ``rgmii_tx_clock``,
``rgmii_tx_data``, ``rgmii_tx_control``, ``mdio_clock``, ``phy_reset_n`` and ``led`` for 5 µs,
and any bit that is X or Z fails. Each of the 14 bits is one check.

Random start
------------

``make sim-random-start`` runs ``power_on_start`` with ``+verilator+rand+reset+2`` and each seed
of ``SIM_RANDOM_SEEDS`` (1, 9, 11 and 12), so every variable without an initial value in the RTL
starts at a random value. The executable is the one of ``sim-ci``, which is built with
``--x-initial unique``. The PHY model sends as soon as the Ethernet and PHY receive domains leave
the power-on reset (``+phy_early``). The first sequence query must be answered, ``RX_FRAMES``,
``RX_FCS_ERRORS``, ``RX_DROPPED`` and ``TX_FRAMES`` must follow the frames sent, both then and after
the compared events, and events 0 to 7 of ``long_random``, which hold a jet in every η row, are
compared with the model. A bank or shadow write enable that is high during a core reset also
fails the run. Seeds 9, 11 and 12 are those among 1 to 16 whose random values write a bank row in
use when the bank write strobe of the event image has no start value.

The device starts every flip-flop at its set or reset value. A stage of the reset tree that starts
at 1 in simulation gives the resets behind it no rising edge, so their flip-flops would take the
reset only on their first clock edge, after one edge on random values. The testbench therefore
starts the stages of the reset tree deasserted (``RESET_TREE`` define, RTL builds only), and the
power-on reset reaches every asynchronous reset before the PLL clocks run. A flip-flop added to the
reset tree must be added to that list. The monitor and the PHY model watch the Ethernet lines from
the second Ethernet edge after the Ethernet reset has asserted.

Checker self-test
-----------------

A behavioural stand-in board (``sim/tb/standin_board.sv``) follows the timing pair, checks that
each input frame starts within one crossing after its event cycle 0 and that headers carry the
link number and continuous crossing numbers, and sends the expected frames at t_ref + 900 line
bits. ``make sim-selftest`` shows that the checks can fail:

=============================================== ======================
Run                                             Result required
=============================================== ======================
many_jets, expected output as generated         pass
many_jets, one expected symbol with a bit flip  fail at that symbol
many_jets, frames sent one line bit late        fail in every event
no_jets in Icarus with ``+xcheck``              pass
no_jets in Icarus with the LEDs undriven        fail on ``led``
=============================================== ======================

Coverage
--------

``make sim-coverage`` builds the testbench with Verilator line coverage and makes every board run
that CI makes: the 14 cases, 8 scenarios and 7 schedule moves of ``sim-ci``, the 17 cases of
``sim-eth``, the 9 of ``sim-board`` and the 4 seeds of ``sim-random-start``. They run four at a
time (``SIM_COVERAGE_JOBS``) with a time-out of 1,800 s each, and every run writes its own coverage
file. ``sim/tb/coverage_report.py`` merges the files with ``verilator_coverage`` and reports the
share of lines covered in ``rtl/`` by file and by folder. Lines in ``sim/`` are excluded, and the
lines not covered are listed in ``build/sim/coverage/uncovered.txt``. The target fails, and names
each failure once at the end, when a run does not pass, when a run wrote no coverage file because
it crashed or timed out, when the merge fails, or when the figure is below 90 %. Each of these was
seen to fail on a copy of the run folders with one coverage file removed, one verdict changed to a
failure, one run missing, a coverage file replaced by text, and a minimum of 99 %.

================== ===================== ===================== ===================== =====================
Folder             sim-ci runs only,     all board runs,       all board runs,       all board runs,
                   1283254               0e74ba1               ab6d11f               0cca5c4
================== ===================== ===================== ===================== =====================
``rtl/bus``        54.5 % (200 of 367)   98.6 % (362 of 367)   98.7 % (394 of 399)   98.7 % (394 of 399)
``rtl/clock``      92.0 % (231 of 251)   96.4 % (242 of 251)   98.0 % (247 of 252)   98.0 % (250 of 255)
``rtl/core``       93.0 % (1312 of 1411) 94.7 % (1336 of 1411) 95.0 % (1388 of 1461) 94.9 % (1370 of 1443)
``rtl/eth``        47.1 % (396 of 841)   99.2 % (834 of 841)   99.4 % (844 of 849)   99.2 % (842 of 849)
``rtl/link``       98.7 % (370 of 375)   99.7 % (374 of 375)   99.7 % (333 of 334)   99.7 % (333 of 334)
``rtl/output``     94.8 % (218 of 230)   94.8 % (218 of 230)   96.2 % (225 of 234)   96.5 % (251 of 260)
``rtl/playback``   73.6 % (206 of 280)   98.6 % (276 of 280)   98.6 % (276 of 280)   98.6 % (281 of 285)
``rtl/readout``    73.6 % (279 of 379)   96.6 % (366 of 379)   99.0 % (397 of 401)   97.6 % (399 of 409)
``rtl/top``        98.0 % (49 of 50)     100 % (50 of 50)      100 % (46 of 46)      100 % (46 of 46)
total              77.9 % (3261 of 4184) 97.0 % (4058 of 4184) 97.5 % (4150 of 4256) 97.3 % (4166 of 4280)
================== ===================== ===================== ===================== =====================

The first column counts the 22 runs of ``sim-ci`` alone, as the target did at first, the second
the 43 board runs of 0e74ba1, the third the 58 runs of ab6d11f, which took 441 s of wall time
eight at a time, and the fourth the 59 runs of 0cca5c4, which took 14 min four at a time on a
shared machine.

The 114 lines not covered at 0cca5c4 fall into the groups below. No line is excluded from the count.

============================================ ========================================================
Lines                                        Reason
============================================ ========================================================
``output_framer.sv`` 217–269,                functions that build constant tables, evaluated when the
``magnitude.sv`` 182–189, ``output_lane.sv`` design is elaborated and never at run time
38–39 and 173–178, ``event_image.sv``
305–310, ``settings.sv`` 63–65,
``energy_sums.sv`` 76–79
``magnitude.sv`` 64–68, ``energy_sums.sv``   return statements of functions that run in every event
61                                           (``high_square``, ``saturated``) and whose results every
                                             case compares with the model, which Verilator does not
                                             mark hit
``output_framer.sv`` 88–89                   pileup field of the sixteen-jet release (``PILEUP`` is
                                             0)
``energy_sums.sv`` 320, ``sorter.sv`` 60,    branch of a test on parameters that is constant in this
``event_image.sv`` 277–278                   build
``core_registers.sv`` 271–274                read of the core's own accept counters, shadowed by the
                                             readout decode of 0x0126 to 0x0129
``register_bus.sv`` 367,                     ``default`` arms of state machines whose every state is
``register_protocol.sv`` 458,                named, which a board cannot reach
``rgmii_receive.sv`` 185,
``rgmii_transmit.sv`` 119,
``transmit_arbiter.sv`` 277,
``link_receiver.sv`` 511,
``record_sender.sv`` 182–183
``rgmii_receive.sv`` 164                     not driven: a byte other than the preamble or the SFD
                                             before the SFD
``timing_receiver.sv`` 73                    not driven: a reference phase error
``reset_control.sv`` 102–103                 not driven: ``RESET_CONTROL`` bit 5 holds
                                             ``phy_reset_n`` low for 10 ms, too long for a board run
``pll_supervisor.sv`` 55–57                  not driven: holdover asserted while PLL_R still reports
                                             lock
``spy_capture.sv`` 128                       not driven: a row missing at its read
``playback_source.sv`` 54–55,                not driven: timing lost during playback, and the spy
``spy_capture.sv`` 48                        armed by an own accept (``SPY_CONTROL`` bit 2)
``record_sender.sv`` 145–148 and 150–153     not driven on the board: records flushed by an Ethernet
                                             reset, which the readout unit test drives
``output_lane.sv`` 121                       not driven: an output phase error
``rgmii_transmit.sv`` 89–90                  not driven: a transmit underrun, which the arbiter's
                                             buffer prevents
============================================ ========================================================

Running
-------

====================== ==========================================================================
Target                 Action
====================== ==========================================================================
``sim``                one case, ``make sim CASE=name``, with extra plusargs in ``SIM_ARGS``
``sim-build``          the board testbench and the stand-in board
``sim-ci``             the checker self-test, the CI cases, the scenarios and the schedule moves,
                       four at a time (``SIM_CI_JOBS``), then the verdicts of all runs; it fails on
                       the first failed run and shows the end of its log
``sim-scenarios``      the reset and relock scenarios alone
``sim-moves``          the schedule moves alone, each followed by ``sim/tb/check_move.py``
``sim-selftest``       the stand-in runs of the table above
``sim-eth``            the Ethernet and register bus cases, two at a time (``SIM_ETH_JOBS``), after
                       ``sim-eth-selftest``
``sim-long``           ``long_random`` at full rate with simulated events per wall second
``sim-icarus``         the four-state check
``sim-coverage``       the line coverage report
``sim-board``          the board cases, two at a time, each with its checks, after the board
                       checker self-test
``sim-random-start``   ``power_on_start`` from random start values, two seeds at a time
                       (``SIM_RANDOM_JOBS``)
====================== ==========================================================================

Builds and run folders are placed in ``build/sim``. A run that exceeds ``SIM_TIMEOUT`` seconds
(300 by default) fails.

==================== ========================================================================
Plusarg              Meaning
==================== ========================================================================
``event_limit``      check only the first N events of the case
``preamble_frames``  frames sent ahead of the case's stream (0, and 80 from make)
``geographic_slot``  slot driven on the geographic address instead of the case's slot
``scenario``         ``core_reset``, ``lane_left_reset``, ``lane_right_reset``, ``relock`` or
                     ``schedule_move``
``move``             kind of BCR of a schedule move: ``first``, ``orbit`` or ``input_delay``
``move_event``       first event whose k = 0 follows the BCR of a schedule move (1)
``input_delay``      ``INPUT_DELAY`` that the BCR applies, a multiple of 3 (0)
``reset_event``      event in whose input the scenario acts
``reset_length``     length of the forced reset in ns (500)
``recovery_frames``  frames allowed for realignment after a lane reset or relock (8)
``timing_phase``     shift of the timing pair cells against the bunch grid in ps (0)
``start``            ns before the input streams start (2,000)
``xcheck``           run the four-state check instead of the frame comparison
``xcheck_length``    ns of the four-state check (5,000)
``pll_lock_ns``      lock time of the PLL models in ns
``phy_early``        start the PHY model's frames when the Ethernet domains leave the power-on
                     reset, not once the event plan is fixed
==================== ========================================================================

Board cases
-----------

The board cases drive the readout, the playback and spy memories and the clock loss through the
board's pins: the timing pair, the RGMII pins and the bunch clock. ``make sim-board`` runs each
case in the testbench and then ``sim/tb/check_board.py``, which decodes what the board sent
against the model. A case passes when both the testbench and the checks pass.

==================== ===================================================================== ==========
Case                 What the board must get right                                         Covers
==================== ===================================================================== ==========
readout_records      six records byte for byte in slot 5 with an input latency of 72       readout
                     crossings, three of them for own crossings 36 apart and one for an
                     event with a CRC error on link 12, with a register response sent
                     while they leave
core_reset_accepts   L1As in slot 5 before a core reset, during it, between its release    core reset
                     and the next BCR, and after that BCR. Records come only for the own
                     accepts before the reset and after the BCR, every event after the
                     BCR is exact and on its line bit, and the four accept counters read
                     over the register protocol count 11 accepts, 4 own, 5 unmatched and
                     none lost.
slot_change_accepts  ``SLOT_OVERRIDE`` written in mid-orbit from the geographic address 6  settings
                     to slot 7, and back to 0 in the next orbit, each time with an         at a BCR
                     ``INPUT_DELAY`` that keeps the schedule. ``SLOT`` reads the old slot
                     until the BCR that applies the write and the new one after it, an
                     L1A is own by the slot of the last BCR before it, records come only
                     for the two own accepts of slot 6 events with slot 6 in the header,
                     the own accepts of slot 7 are lost because the links keep sending
                     slot 6 crossings, and every output frame stays exact at 96 crossings
eth_reset_records    two records in slot 5, then an Ethernet reset written to              Ethernet
                     ``RESET_CONTROL`` with ``ETH_SCRATCH`` written before it and read     reset
                     after it in the same request, and two more records. The request is
                     answered with status 0 for every operation, ``READOUT_SENT`` reads 2
                     in it and 0 in the first request after the reset, ``ETH_SCRATCH``
                     and the readout destination keep their values, and all four
                     records are byte-exact. The readout is idle at the reset.
dr3_accept_offset    L1As at offsets 399 to 402 with ``ACCEPT_OFFSET`` at each of these    DR-3
                     values, at 539 to 541 with it at 540 (the largest supported), and one
                     at 600, beyond the ring; a record only where the offsets match, and
                     the accept counters as the specification counts them; each write of
                     the offset waits until the record before it has left
dr12_accept_burst    48 own accepts at 100 kHz, the derandomizer fills, records are        DR-12
                     dropped exactly when eight are held, the next record carries the
                     count, and the sustained rate and the drop count agree with the
                     specification's derivation; the output frames stay exact
spy                  32 events captured with the stop bit set and read back with block     spy
                     reads, word for word against the towers sent, their results and link
                     status
playback             32 events loaded with block writes, played once and then in a loop    playback
                     that wraps, and every output frame compared with the model
dr7_holdover         the bunch clock stops in mid-event with the timing pair running,      DR-7,
                     error frames at the holdover rate through the crossing resets of one  DR-11,
                     millisecond, the clock returns, exactly 96 crossings of latency after retained
                     the first BCR, both undefined intervals against their bounds, and a   writes
                     table write of 64 entries cut by the switch
==================== ===================================================================== ==========

Every case reads the accept and readout counters once the model's last record has left and
ends with a sequence query, so that the PHY model waits for the last response.

The first BCR of a board case is placed so that the board's crossing numbers lie the case's input
latency after the header crossings of the events, as in the system, and every later BCR follows
once per orbit. The L1As of a case arrive at the crossings it lists, and no others. After the
case's own stream the links carry filler frames with zero towers and continuous headers, so a
case can run for a millisecond without a long vector file. Their output frames are checked like
the case's own.

The drops of ``dr12_accept_burst`` are checked with the send times as captured: at the commit of
each record (40 crossings after its L1A) the records committed and not yet sent (part 1 on the
wire) must be fewer than eight exactly when it is kept. Where a commit falls within 1 µs of another
commit or of the end of a record on the wire, either outcome is accepted. Each record must carry
the number of accepts dropped since the record before it, and one more accept after the burst has
drained carries the drops at its end. The sustained rate, measured from the ninth record on, must
lie between 98 % and 100 % of 68.4 kHz, and the number dropped within one of the specification's
figure for the burst (``model.readout.saturated_drops``) and of the model's. The L1As average
99.9 kHz, with 396 or 432 crossings between two of them, because they fall on own crossings.

``dr7_holdover`` stops the bunch clock after its rising edge in crossing 17 of event 5, with the
link streams and the timing pair running on the bunch grid. The clock returns on the grid 23 µs
later, so latency can be measured again after the switch back, and it is placed so that the switch
back ends before an orbit BCR, which then ends the error frames. The PLL lock time of the clock
models stays at the testbench's 5 µs (``+pll_lock_ns=5000``), which only moves the switch back,
because PLL_H is locked long before the loss. The first error frame must start within 4.19 µs of
the last bunch clock edge, and the first frame after the switch back within 3.20 µs of the end of
the last whole error frame, plus one frame for a frame cut by the switch. The error frames must
follow each other without a gap, carry crossing number 0 and keep the frame period within 50 ppm,
through every orbit BCR of the millisecond, and holdover must last until 1 ms after the clock
returned. The holdover presence time of 1 ms is not scaled. The output lines are decoded from
their edges with the bit period of the bunch clock, so frames at the holdover rate are found as
well. The table write is a request of 64 single-word writes to ``SCALE`` sent 25 µs before the
stop. The board reads the whole request (about 7.4 µs) before its first access and then takes
about 0.36 µs a write, so the stop falls among the writes. The table is read back during holdover
and after the switch back.

Register requests go through the PHY model. ``sim/tb/case_setup.py`` writes its frame list from
the case with the frame tools of ``sim/tb/eth_frames.py``. Each request waits for the responses to
those before it, except where records may come in between, and is then sent no earlier than its
crossing after ``t_ref(0)`` (flag 8) or its distance in crossings from the response before. Every
frame the board sends is taken from ``phy_capture.txt``. The response to each request must match it
in order, and records (UDP port 50002) must go to the host's MAC and IP address at port 50002 with
a UDP checksum of 0. A request that waited in vain for the responses before it fails the case.

``make sim-board-selftest``, which ``sim-board`` runs first, feeds ``check_board.py`` with
captures that a software stand-in of the board writes from the model, once as the specification requires and
once with each of these faults: a record byte flipped, a bad FCS, a wrong carried count, a spy
word flipped, two played events swapped, a cut write that took effect, a table write that was
not cut, a first error frame 30 µs after the loss, and a gap between two error frames in holdover. Each clean run must pass and each fault
must fail.

Register bus testbench
----------------------

``make bus-test`` runs ``tests/unit/bus/bus_tb.sv`` in Verilator. It connects
``register_protocol`` and ``register_bus`` on a 125 MHz Ethernet clock to ``core_registers`` at
120.2 MHz, two ``lane_registers`` at 150.3 and 150.1 MHz and ``phy_receive_registers`` at
124.97 MHz. A request source hands over requests built byte by byte, a transmitter reads each
response and reports it sent (or loses it on request), and fake decoders stand for the readout,
playback and spy units, with ``access_done`` one to four cycles after the strobe. The testbench
resets each domain as the reset controller must: the core's retained writes are blocked first,
and every release comes no earlier than the fourth target edge after the third Ethernet edge.
Each target's executions are counted at its own clock, and every access around a reset is judged
by its status and the executions it caused (one for status 0, none otherwise). An access issued
before a reset and answered with status 0 must have executed before the reset. The retained write
stages of the core must be idle whenever the core reset is asserted.

======================================== ===================================================
Cases                                    Checks
======================================== ===================================================
register map                             every Ethernet register, core settings, status and
                                         counters, lane and PHY receive registers, readout and
                                         playback decoders, spy and playback memory windows
link counters                            pulse trains of one pulse per cycle on the left side,
                                         counts, a clear, a clear in the cycle of a pulse
                                         (that pulse lost, the next three counted), the lane
                                         reset with pulses still pending, and saturation on
                                         the right side, whose ``CLEARED_COUNT`` is 0xFFFFFF00
status 2                                 unmapped addresses and writes to read-only registers
                                         in every range, with no target reached
blocks                                   calibration table and 256 playback words written and
                                         read back, a block running into an unmapped word
malformed requests                       sixteen kinds, each answered with status 4 and no
                                         execution, and the largest response of 1,472 bytes
replay                                   RP-1 to RP-4 and RP-5 of the design review: lost
                                         response, duplicate, sequence 0 between a request and
                                         its repeat, another source port, E + 1 and E − 2,
                                         Ethernet reset before and during a request, the wrap
                                         from 65,535 to 1
``RESET_CONTROL``                        pulses of every bit, the Ethernet bit after the
                                         response has been sent
status 1                                 each domain held in reset, ``READY`` showing it
resets around an access                  every domain, the reset asserted 0 to 11 Ethernet
                                         cycles after the access reaches the bus (HS-1, HS-2,
                                         HS-5), released from 8 cycles before to 7 after it,
                                         and asserted 0 to 3 target edges after the execution
                                         (HS-3, HS-4). In the core the access writes
                                         ``CORE_SCRATCH`` and ``CALIBRATION[5]`` in turn.
Ethernet reset with an access in flight  every domain at four offsets, so every tag value
                                         (HS-6), with the repeat answered with status 2, and
                                         an access to another domain that waits until the
                                         access in flight has executed
every access answered                    a request without a response fails (HS-7)
======================================== ===================================================

Each sweep must reach status 0, 1 and 3 in every domain. ``make bus-mutants`` plants twenty
bugs in copies of the RTL, one at a time, and requires the testbench to fail on each. Mutants that
do not aim at the wrap run without it (``+quick``), because the wrap takes about 60,000 requests.
``make host-test`` runs the tests of the host package against a fake board on a UDP socket.

Not covered
-----------

* The holdover case stops the bunch clock once, at one point of one event, with PLL_H locked. A
  record in flight at the clock loss and an Ethernet reset while records wait are not run.
* The spy case captures link input only. Spy capture of played events is not checked.
* HS-1 (a reset shorter than the synchronizers) cannot be driven at the top level, because
  ``RESET_CONTROL`` resets for 1 µs. HS-5 needs a stopped bunch clock and the holdover control.
* The wrap of the sequence number from 65,535 to 1 takes 65,535 requests and is not run.
* The register map does not say whether a runt or a frame with RX_ER that has a good FCS counts in
  ``RX_FRAMES``. The cases count them, as the words "received with a good FCS" read.
* Whether a frame that arrives during an Ethernet reset is kept is not specified, so no request is
  aligned to the release of the Ethernet reset.
* A request aligned to a release that ``RESET_CONTROL`` requested is taken only after the
  response of the reset request has been sent, so its first access lands some 100 cycles after
  the release. Only the held request line reaches the cycles next to the edges.
* Whether the write in flight at an Ethernet reset lands depends on whether it had reached the
  target, which the top level does not show, so the check accepts a prefix that ends either
  before or after it.
* The PHY model does not hold off for the 10 ms of ``phy_reset_n`` after power-on, which no case
  could afford, and it has no MDIO registers, so ``MDIO_COMMAND`` is not exercised.
* ``CLOCK_STATUS``, ``CLOCK_EVENTS``, ``BUILD_ID`` and the core status counters are read but not
  compared, because their values depend on the clocks and the traffic.
* The phase of the timing pair cells against the bunch clock is a testbench choice, because no
  requirement fixes it. With the cells half a core cycle earlier (``+timing_phase=-4158``) the
  board decodes its crossing reset one cell off and its frames leave 60 line bits late.
* Link drift is taken from the cases. Cases without drift run with steady phases.
* The netlist smoke test (``make sim-netlist``, outside CI) runs this testbench on the synthesized
  netlist with one case only: ``long_random`` with a register access and a core reset written to
  ``RESET_CONTROL`` over Ethernet (runs/netlist_smoke).
