Link receiver
=============

Each of the 32 input links has its own receiver (``link_input``). A DELAYF and an
IDDRX2F capture the 601.2 Mb/s line four bits at a time on the lane clock (150.3 MHz,
one lane cycle is four line bits). The lane logic finds the sampling phase and the word
boundary, decodes 8b/10b, checks the frame, applies the zeroing rules and writes the 24
tower rows and a status word of every frame into a small deskew memory. The core reads
that memory at fixed cycles of its event schedule and never waits. The 8b/10b decode is a
table in block RAM (``decode_table``), one DP16KD for the two links of a pair (links 2p
and 2p + 1, which share a bank and a lane clock), so the top level holds 16 tables.

=================  ====================================================================
Module             Contents
=================  ====================================================================
``link_capture``   DELAYF and IDDRX2F of one link; ALIGNWD is tied low
``link_receiver``  gearbox and comma alignment, decode, frame check, phase alignment,
                   error events (lane clock)
``deskew_fifo``    16-entry distributed RAM, frame marker synchronizers, occupancy
                   window, core read port and the link's copy of the core reset
``link_datapath``  receiver and deskew memory
``link_input``     capture and datapath with the link's copy of the lane reset, the
                   unit that the top level instantiates
``decode_table``   decode table of a pair of links, one DP16KD read on both ports
=================  ====================================================================

Two ``link_datapath`` with their ``decode_table`` (``flow/ooc_link_pair.sv``) are the unit
that is timed out of context.

Ports of ``link_input``
-----------------------

=======================  ===  ====  ======================================================
Port                     Dir  Bits  Meaning
=======================  ===  ====  ======================================================
``link_rx``              in   1     line input, after the LVDS buffer
``edge_clock``           in   1     300.6 MHz edge clock, IDDRX2F only
``lane_clock``           in   1     150.3 MHz lane clock of the side
``lane_reset``           in   1     lane domain reset
``link_number``          in   5     expected link number in the header
``symbol_code``          out  10    symbol register, to the address of the decode table
``symbol_entry``         in   14    table entry from the RAM's output register, two lane
                                    cycles after ``symbol_code``
``core_clock``           in   1     120 MHz core clock
``core_reset``           in   1     core domain reset
``read_enable``          in   1     request to read ``read_slot`` in the next cycle
``read_slot``            in   5     0-23 row η, 24 frame status
``read_data``            out  16    rows {tower φ=2L+1, tower φ=2L}, status {crossing, 4'b0}
``read_missing``         out  1     entry absent, stale or outside the window
``read_zeroed``          out  1     row holds towers zeroed by a code or disparity error
                                    or by the error flag
``read_bad``             out  1     status: CRC, link number, crossing continuity, comma
``aligned``              out  1     lane side: frame in progress with a locked phase
``delay_tap``            out  7     current DELAYF tap
``eye_width``            out  6     widest error-free run of the last scan, in positions
``*_error``              out  1     code, disparity, CRC and comma error events
``realignment``          out  1     loss of word or phase alignment event
=======================  ===  ====  ======================================================

A read takes two cycles. The FIFO registers ``read_enable`` and ``read_slot`` at the
first edge, reads the memory in the next cycle and registers the result at the end of it,
so the read outputs change at the second edge after the request and hold until the next
read. A request in cycle k therefore reads at k + 1 and its data are valid from k + 2. The
event image requests row η at k = 26 + 4η and the status at k = 122. When ``read_missing``
is set, ``read_data`` is undefined and must be used as zeros, and the link is bad for the
event. Slots 25 to 31 are not defined. All event and status ports are in the lane
domain and reset with it.

The request comes from a register of the event image, or from one of its copies, and ends
at the request registers of each FIFO with no logic in front of them. Slot 0 and the
status slot are decoded after these registers, in the read cycle. The registers carry a
``keep`` attribute, because synthesis would otherwise merge the 32 identical copies, and
any decoding in front of them, into one place on the die. The read data,
``read_missing``, ``read_zeroed`` and ``read_bad`` leave the FIFO from flip-flops with no
logic after them.

Frame reception
---------------

Gearbox and comma alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last 16 line bits are kept in a shift register. A one-hot count of the bits received
since the last symbol boundary advances by four every cycle (modulo ten), and a symbol is
emitted from one of four window positions whenever ten bits are complete, which gives the
pattern of two and three cycles per symbol. The seven-bit comma of K28.5 (0011111 or
1100000) is searched at all four positions every cycle.

While no word boundary is held, the first comma found sets it and starts a frame. While a
boundary is held, a comma at any other position means the line has slipped. Once symbol
3 of the frame has been received, the receiver restarts on that comma at once: the
current frame ends as bad (comma error) and a new frame begins. Two commas can never lie within
four bits of each other, so the first comma found is the only one.

Decode and frame check
~~~~~~~~~~~~~~~~~~~~~~

``line_code_pkg`` decodes by the columns of the IEEE 802.3 clause 36 tables, in two steps
so that the running disparity enters only the second one. Everything but the choice of
column depends on the word alone, so the receiver takes it from a table of 1,024 entries
that ``decode_entry`` forms for every word at elaboration. An entry holds the value, the
code error, whether the word is K28.5, and the disparity error and new running disparity
for either running disparity. The receiver only chooses between the two outcomes. A comma
that starts a frame after a search sets the running disparity from its own column (its
first bit). At a regular frame boundary the comma is decoded with the running disparity
like any other symbol.

=========  ===============================================================
Bits       Meaning
=========  ===============================================================
15:8       decoded value, 0 for a word in neither column
7          code error: a word in neither column, or any K code but K28.5
6          the word is K28.5 in either column
5          code or disparity error after RD+
4          code or disparity error after RD-
3:2        disparity error and new running disparity after RD+
1:0        disparity error and new running disparity after RD-
=========  ===============================================================

Bits 5 and 4 repeat what bits 7 and 3:2 or 1:0 give. They shorten the path from the RAM's
output to the zeroing decision, which is the longest path of the lane clock.

The table sits in one DP16KD in the 1024 × 18 mode, port A for the even link of a pair
and port B for the odd one. The symbol register in the fabric drives the address, the
RAM's address register is the class stage and its output register the byte stage, so the
decode keeps the two lane cycles of the former class and byte registers. The running
disparity that selects the outcome (the first bit of the word at a frame start) is
registered beside the RAM's output register, and the choice itself is the first LUT of the
frame stage. Synthesis infers the RAM without its output register, and
``tools/ram_outreg.py`` moves the flip-flops behind the read ports into it, 32 for each
table. These flip-flops have neither reset nor enable, and nothing reads the entry unless
the byte stage holds a valid symbol.

``tests/unit/link/decode_table_check.py`` checks the table in three ways. A Yosys SAT
miter proves that ``decode_entry``, unpacked and resolved by the receiver's own
assignments, gives the value, code error, comma, disparity and symbol error (including a
K28.5 out of place) of ``decode_8b10b`` for all 1,024 words, both running disparities, a
frame start and either comma position. The INITVAL words of the DP16KD
that ``synth_ecp5`` makes of ``decode_table`` must equal ``decode_entry`` as Icarus
evaluates it, both ports must read 18 bits, and there must be no other cell but
flip-flops. The synthesized netlist, simulated with the DP16KD model of ``sim/ecp5``, must
read the table on both ports. ``decode_8b10b`` itself is checked against the encoder for
every word by ``line_code_tb``. The check reads INITVAL as Yosys writes it, 16 words to a
parameter in slots of 20 bits with the data in the low 18. No copy of the device's memory
documentation was at hand to confirm that layout.

The frame check follows the link frame format:

* Symbol 0 must be K28.5. Any other K code, anywhere, is a code error.
* The header gives the crossing number (symbols 1, 2), the link number (symbols 2, 3), the
  flags (symbol 3) and the CRC (symbols 4, 5, low byte first).
* The CRC-16 (0x1021, initial 0xFFFF) covers symbols 1 to 3 and 6 to 53, as decoded
  (a code error decodes as 0).
* The crossing number must be the previous frame's plus 36, modulo 3564. The check is
  skipped for the first frame after an alignment.

Zeroing and flags
~~~~~~~~~~~~~~~~~

Towers are zeroed from the first code or disparity error of a frame to its end, and a
row is flagged zeroed when either of its towers is. An error at symbols 0 to 5 zeroes
every tower. The error flag (flags bit 1) zeroes every tower but does not make the frame
bad. CRC, link number, crossing and next-comma errors are found only when the frame ends.
The towers of that frame stay as written, the status slot carries ``bad``, and the
receiver drops the word boundary and searches again. The frame that follows is therefore
missing, and the link is zeroed from the next frame until it has realigned.

Phase alignment
---------------

The DELAYF has 128 taps of about 25 ps, 3.2 ns in all, which is 1.92 unit intervals of
1663 ps. There is a single sampler, so the receiver sees an eye edge only through errors.
Every symbol except the comma and the predictable header bytes carries unknown data, and a
tap can only move one step per MOVE pulse. An excursion that probes an edge would
therefore cross unknown data at positions outside the eye. For this reason the receiver
never probes. It sits at the centre of the widest error-free run and scans again only when
errors show that the eye has moved.

Scan
~~~~

The scan loads tap 0 and steps through positions 0, 4, ..., 124. At each position it
waits 16 lane cycles for the pipeline to settle, searches for a comma for at most 160
cycles and then receives one frame. The position is good when that frame ends at the
expected next comma with no code or disparity error and a correct CRC. The first error
ends the trial early. The link number and the crossing number play no part, so a
miswired link still locks and reports its frames bad. The longest run of good positions
(the first one on a tie) gives the target tap, its centre. The delay moves there with
MOVE pulses in the down direction. A run shorter than three positions (12 taps) starts a
new scan. A scan takes about 60 frames (54 µs) in the unit testbench.

=================  ====================================================================
State              Action
=================  ====================================================================
``SCAN_LOAD``      LOADN low, tap 0, run lengths cleared
``SCAN_SETTLE``    16 cycles for the capture pipeline after a tap change
``SCAN_SEARCH``    comma search, 160 cycles at most
``SCAN_TRIAL``     one frame, ended by its boundary, a restart or the first error
``SCAN_RESULT``    run bookkeeping, then the next position or the centre
``SCAN_MOVE``      four MOVE pulses up
``SCAN_CENTRE``    MOVE pulses down to the centre of the best run
``LOCK_ENTRY``     drops any framing left from the scan before the link counts as aligned
``LOCK_SEARCH``    comma search; a new scan after 405 cycles (three frames) without one
``LOCK_RUN``       frames are written to the deskew memory
=================  ====================================================================

Realignment
~~~~~~~~~~~

In ``LOCK_RUN`` a bad frame adds two to a small error level and a good frame takes one
away. A bad frame while the level is not zero starts a new scan. Two bad frames with at
most one good frame between them therefore rescan, while a single CRC error or slip only
costs a word realignment. Drift is absorbed without any action until it has used up about
half the eye (some 700 ps in the testbench, whose eye is about 1.5 ns wide). Then errors appear, the error
level rises and the receiver scans again, and the link is missing for the scan and the
frame before it. Slow drift is followed in this way, but not without loss: each time the
eye has moved by half its width, about 60 frames are lost.

Error events
~~~~~~~~~~~~

Each event output is a registered pulse of one lane cycle per event, and the lane
registers count them (see the Ethernet chapter). The error events are given only while
the phase is locked.

=====================  ===========================================================
Output                 Event
=====================  ===========================================================
``code_error``         symbol with a code error, including a misplaced K code
``disparity_error``    symbol with a disparity error
``crc_error``          frame whose CRC did not match
``comma_error``        missing comma at a frame boundary, or a restart on a comma
``realignment``        loss of alignment, or a restart
=====================  ===========================================================

Deskew memory
-------------

Entries
~~~~~~~

The memory has 16 entries of 20 bits: ``{sequence[1:0], upper, flag, data[15:0]}``. Row η
is written to address η mod 16 with ``upper`` set for η ≥ 16. The status of a frame goes
to address 8 with ``upper`` set, an address that no row 16-23 uses. ``sequence`` is a
two-bit Gray frame count of the lane side. It advances once at every frame boundary,
whether a frame starts there, ends there or both, and the status of a frame carries the
count of that frame. A row's ``flag`` is set when either tower is zeroed. The receiver
writes the second tower (``data[15:8]``) as decoded and the FIFO reads it as zero when
``flag`` is set, which gives the same data, because zeroing holds to the end of the frame,
so a row with a zeroed first tower has a zeroed second tower as well. This keeps the
zeroing decision off the data bits of the write. Row writes follow the second tower of the
row. The receiver
registers each write request on the edge that ends its frame logic, which for the status
is the edge that advances the count, and the memory takes the request on the following
falling edge of the lane clock. The request registers keep the frame logic out of the
paths into the distributed RAM, and the falling edge limits the delay that they add to
half a lane cycle.

Rows η and η+16 share an entry (η ≤ 7), as do row 8 and the status. Row η+16 is written
64 core cycles after row η, and row 8 of the next frame 46 cycles after the status, so no
entry is rewritten within its read window.

Frame marker and occupancy window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side synchronizes ``sequence`` and ``aligned`` with two flip-flops each and
counts core cycles since ``sequence`` last changed (``since_flip``). Only the read of row
0, which the schedule places at k = 27, judges the frame:

* The frame is accepted when the link is aligned and ``since_flip`` lies in the window
  [14, 22]. The sequence value seen then becomes the expected tag of the event.
* A row is valid when the frame was accepted and the entry carries the expected sequence
  and ``upper`` bit. A stale entry or a row of another frame fails this tag check.
* A change of ``sequence`` less than 100 cycles after the previous one is an abort. The
  rest of the event's rows are then missing. A new frame can write its first row no
  earlier than 11 cycles after the core sees its marker, so a row is never read while
  that frame rewrites it.
* The status is valid when the frame was accepted, the next marker has been seen by
  k = 123 and the entry carries the frame's sequence.

Loss of alignment after row 0 does not invalidate the rows, because the rows that were
not written fail the tag check. This keeps rows 22 and 23 of a frame whose CRC fails, as
the zeroing rules require.

Derivation
~~~~~~~~~~

Times are in core cycles (8.315 ns, five line bits) from t_ref, and every link's first
bit lies in [0, 3). Lane cycles are 0.8 core cycles.

*Pipeline.* The last bit of a symbol reaches the IDDRX2F after the DELAYF, at most 3.2 ns
(0.39) later. The IDDRX2F hands it to the fabric at most one lane cycle after it is
sampled. Five lane-clock stages follow: history and comma flags, symbol, the decode
table's address register (class stage), its output register (decoded byte), and frame
logic with the registered write request. A symbol has therefore
moved the marker at most 0.39 + 0.8 + 4.0 = 5.2 core cycles after its last bit, and at
least 4.0 after it. The memory takes the write half a lane cycle later, at most 5.6
core cycles after the last bit.

*Marker.* The comma ends two cycles after the frame's first bit, so the marker moves at
f ∈ [t_link + 6.0, t_link + 7.2]. The second synchronizer flip-flop changes at o, where
f ≤ o − 1 and, with one cycle for metastability, o ≤ ⌈f⌉ + 2. At the row 0 read
``since_flip`` is c = 27 − o. For t_link ∈ [0, 3) this gives c ∈ [14, 19]. The testbench
sees 15 to 18 for links at 2 to 14 bits of skew.

*Lower bound.* Row 0 reaches the memory 7 symbols (17 or 18 lane cycles) and half a lane
cycle after the marker, at most 14.8 core cycles. Row η is written exactly 4η later and
read at 27 + 4η, and the data register samples at 28 + 4η. One core cycle is allowed for
the asynchronous memory read. The write must therefore happen by 27, which needs
f ≤ 12.2. Since f ≤ o − 1 = 26 − c, this holds for c ≥ 13.8, so the lower window bound is
14. It equals the latest legal link, so a link later than one crossing is refused and no
link is ever read too early. The bound keeps 0.2 core cycles in hand. A full lane cycle
between the frame logic and the memory would need f ≤ 11.8 and c ≥ 14.2, which refuses
the latest legal links, and that is why the memory writes on the falling edge.

*Upper bound.* An entry is rewritten no earlier than 64 cycles after its row, which needs
c < 73. The bound of 22 accepts links up to about three cycles early, which leaves room
for drift of the earliest link, and refuses links further out. The testbench refuses a
link 30 bits early and one 30 bits late.

*Status.* The next marker follows 108 cycles after the frame's own, so for legal links
o ≤ 121 and the status is seen and stable by the read at k = 123 (sampled at 124). The
status reaches the memory half a lane cycle after the marker moves, and the core sees
the marker at least one core cycle after it moves, so the core never sees the count run
ahead of the status entry.

*Margins.* The row read at k = 27 + 4η leaves the latest link 28 + 4η − (3 + 16 + 4η +
5.6) = 3.4 core cycles between the memory write and the capture edge. The testbench
requires one core cycle for every accepted entry. It measures 35.9 ns for a link at 14
bits of skew and 55.9 ns at 2 bits.

Latency
~~~~~~~

========================================  ===========================================
Step                                      Core cycles
========================================  ===========================================
last bit of row η (latest link)           < 19 + 4η
row in the deskew memory                  < 24.6 + 4η
read request of row η                     26 + 4η
row registered on ``read_data``           28 + 4η (read at 27 + 4η)
status registered                         124 (requested at 122, read at 123)
========================================  ===========================================

From the last bit to the memory write the receiver takes 5.6 cycles, 0.6 more than the
five of the architecture's latency budget. The read at 27 + 4η absorbs this within its
three cycles of margin.

Resets
~~~~~~

Each link keeps its own copy of the lane reset in ``link_input`` and each FIFO its own copy
of the core reset. A copy is asserted with the reset at its input and released one clock
cycle after it. In the top level that input is a copy for the bank of eight links, so the
domain reset reaches four flip-flops on its edge, a bank copy reaches eight, and each
receiver is reset from a register next to it. Both levels together release a link two
cycles after its domain. The copies carry a ``keep`` attribute, because synthesis would
otherwise merge the identical registers into one.

A lane reset reloads tap 0 and restarts the scan. ``aligned`` falls, no entry is written
and the core reads every row as missing until the link has realigned and a new frame has
passed the row 0 check. A core reset returns ``read_missing`` set and clears the window
state. The FIFO's copy of the core reset is still set in the first two cycles after the
domain reset ends, so a request made in that time is dropped and the outputs keep
``read_missing`` set. The first frame accepted afterwards is the first whose marker the
core sees after the reset ends.

Simulation models
-----------------

``sim/ecp5/io_models.sv`` holds behavioural models of DELAYF, IDDRX2F, ODDRX2F, IDDRX1F
and ODDRX1F with the ECP5 port names, inside ``ifndef SYNTHESIS``.

* DELAYF: a transport delay of 25 ps a tap, the step of Lattice's own DELAYF simulation
  model (the data sheet figure was not found). The tap moves on the falling edge of
  MOVE, up when DIRECTION is low, and LOADN low holds DEL_VALUE. CFLAG is set at tap 127
  going up and at tap 0 going down.
* IDDRX2F: D is sampled on both ECLK edges, and each SCLK rising edge hands the four
  previous samples to Q0..Q3, Q0 first. A sample taken less than 150 ps after D changed is
  random, which closes the eye by that much. Each ALIGNWD pulse moves the word boundary
  one bit later.
* ODDRX2F: D0..D3 are taken on the SCLK edge and leave D0 first from the next ECLK edge.

The models are the team's own and are checked by ``io_models_tb``, which covers the tap
delay, the limits, edges closer together than the delay, the aperture and a serializer to
deserializer loopback with one word slip.

Verification
------------

``make link-test`` lints the RTL and runs three testbenches in Verilator and Icarus.

* ``line_code_tb`` checks every data and control character in both columns, every
  10-bit word in both disparities against the table built from the encoder, clause 36
  examples and the CRC check value 0x29B1.
* ``io_models_tb`` checks the I/O models.
* ``link_input_tb`` drives six links at 601.2 Mb/s (bit period 1663 ps) with skews of
  2, 5, 9 and 14 bits, 30 bits late and 30 bits early, and reads all 24 rows and the
  status of every event on the core schedule. It injects a code error at symbol 20, a
  CRC-only error, an error flag, a one-bit slip at bit 150, a core reset in mid-event
  with a read in its first cycle afterwards, and a lane reset in mid-traffic. One link
  drifts at 1 ps a frame, which stays in the eye for the whole run. Another drifts at
  12 ps a frame, which forces realignments. Requests leave a cycle ahead of the reads, as
  from the event image. Every accepted row must be exact unless its event's status is
  bad. Every accepted entry must have been written, on the falling edge, at least one
  core cycle before its capture edge, which covers the crossing from the lane clock.

``make link-test`` also runs ``tests/unit/link/decode_table_check.py`` as described under
decode, and runs it twice more with a planted fault. With ``--plant`` the receiver takes the
inverted first bit at a frame start, and the proof must fail with a counterexample. With
``--plant-table`` one bit of the expected entry of K28.5 is flipped, and the INITVAL
comparison must fail.

``make link-mutants`` plants five bugs in copies of the sources (a decode correction, the
DELAYF step, zeroing not held, the CRC ignored, no occupancy window) and requires each to
fail its testbench. Removing the abort check is not caught, because in RTL simulation the
tag check already refuses every row that it guards. The abort check only covers a read
that meets a rewrite of its entry in hardware.

Limitations
-----------

* In the whole-design synthesis of 8fa5e45 a link takes 480 LUT sites with its FIFO and its
  half of a decode table (LUT4, two for a CCU2C, six for a distributed RAM and four for the ends
  of the crossing check's carry chain), against 400 in the estimates and 665 before the decode
  moved into block RAM. About 58 of them are LUTs of the lane registers that carry a link's net
  name. The phase controller takes about 127 LUT4, 40 % of the receiver. The figures and their
  derivation are in ``runs/link_area``.
* The 16 decode tables are block RAMs that the architecture's resource table does not give to
  the link receivers.
* Out of context a pair of receivers with its table reaches 205.9 to 216.6 MHz on the lane clock
  on three of four seeds and 199.4 MHz on the fourth, against 200 MHz. The longest paths run from
  the table's output register, across 1.3 to 1.6 ns of routing, into the frame logic. In the
  whole design, on the one routed seed of the committed flow, the lane clocks reach 129.99 and
  144.22 MHz against 150.31 MHz, limited by paths from the lane register blocks into the
  receivers (runs/whole_placement).
* Drift beyond half the eye costs about 60 frames per realignment, as described above.
* The tag check assumes that the same sequence value does not return, four frame
  boundaries later, on a row that was never rewritten in between.
