Readout
=======

The readout keeps the last 16 own events in an event ring, copies an accepted one into a
derandomizer of eight records and sends each record as two UDP datagrams. The ring, the copy and
the write side of the derandomizer run on the core clock, the sender on the Ethernet clock. The
record format and the rules for lost and dropped records are given in the specification (Readout,
Record packets).

=========================== ===============================================================
Module                      Contents
=========================== ===============================================================
``event_ring``              tower and result memories, tags, link status from the deskew reads
``accept_copy``             tag lookup, copy of 106 words, headers, check and commit, write
                            pointer, drops waiting for the next record
``accept_counters``         ``ACCEPT_COUNT``, ``ACCEPT_OWN_COUNT``, ``ACCEPT_LOST_COUNT``,
                            ``ACCEPT_UNMATCHED_COUNT``
``record_sender``           flush after an Ethernet reset, header read, payload port, next part
                            offered on ``read_done``
``readout_core_registers``  core decoder for 0x0126-0x0129 and 0x0600-0x0602
``readout_eth_registers``   Ethernet decoder for 0x0603-0x0607
``readout_memory``          simple dual-port block RAM in banks of 512 words (the derandomizer in
                            one bank of 1,024 words, 1024 x 18 mode), read three cycles after
                            the address
``readout_top``             the unit that the top level instantiates
=========================== ===============================================================

Ports of ``readout_top``
------------------------

The parameter ``JETS`` (12 or 16) is written into every record header.

=========================== === ==== ===============================================================
Port                        Dir Bits Meaning
=========================== === ==== ===============================================================
``core_clock``              in  1    core clock
``core_reset``              in  1    core domain reset
``core_power_on_reset``     in  1    power-on reset synchronized to the core clock: pointers,
                                     ``READOUT_CONTROL``
``timing_reset``            in  1    reset of the timing receiver (power-on, or PLL_R unlocked),
                                     core clock: accept counters
``event_cycle``             in  7    event cycle k mod 108 from the timing unit
``slot``                    in  6    slot in use at the last own accept, from the timing unit
``geographic_address``      in  6    address straps after their synchronizer
``deskew_read_enable``      in  1    deskew read strobe of the event image
``deskew_read_slot``        in  5    0-23 row, 24 frame status
``deskew_read_missing``     in  32   per link, the cycle after the read
``deskew_read_zeroed``      in  32   per link, the cycle after the read
``deskew_read_bad``         in  32   per link, the cycle after the status read
``row_valid``               in  1    row on the row bus to the lanes (k = 31 + 4η)
``row_eta``                 in  5    its row
``row_towers``              in  512  its 64 towers, tower φ in bits 8φ+7 to 8φ
``event_crossing``          in  12   crossing of the event from the frame headers, from k = 126
``event_crossing_valid``    in  1    at least one good link in the event
``frame_payload``           in  768  payloads of links 1 and 0 as sent, from k = 175
``l1a_seen``                in  1    every decoded L1A
``l1a_unmatched``           in  1    an L1A while the crossing counter is not valid
``l1a_own``                 in  1    an L1A for an own crossing
``l1a_crossing``            in  12   the accepted crossing, with ``l1a_own``
``core_retained_block``     in  1    retained writes blocked, core clock
``core_access_*``           --  --   decoder access interface of the core domain
``eth_clock``               in  1    Ethernet clock
``eth_reset``               in  1    Ethernet domain reset
``eth_power_on_reset``      in  1    power-on reset in the Ethernet domain: read pointer, flush
                                     count, carried drops, destination registers
``eth_ready``               in  1    Ethernet domain ready, Ethernet clock
``eth_retained_block``      in  1    retained writes blocked, Ethernet clock
``eth_access_*``            --  --   decoder access interface of the Ethernet domain, with the
                                     fields stable from the cycle before the strobe
``send`` to ``sent``        --  --   UDP transmit source with ``read_done`` (Ethernet and register bus,
                                     Transmit path)
=========================== === ==== ===============================================================

The core signals are those of ``core_top`` (``row_valid``, ``row_eta``, ``row_towers``,
``event_crossing``, ``event_crossing_valid``, ``frame_payload``), of the timing unit
(``event_cycle``, ``l1a_slot`` on ``slot``, ``l1a_seen``, ``l1a_unmatched``, ``l1a_own``, ``l1a_crossing``) and
of the deskew read bus at the top level. Both decoders answer in the strobe cycle and give zero
for addresses that are not theirs, so the core decoder's read data can be ORed with that of
``core_registers``, which then leaves 0x0126-0x0129 to the readout.

Drop count
----------

A record carries the drops decided since the copy of the record before it started. The copy writes
the count into both headers when it starts, and the count stays in the drops waiting for a record
until the record is committed, when it is subtracted. A copy that starts while the record before it
is still checked leaves out the count of that record. If that record is then discarded, its count
is added to the copy in progress, whose first header is written at least two cycles later. A copy
that is discarded with no copy behind it, or cut by a core reset, leaves its count waiting, so the
next record sent carries it. An own accept comes at most once a crossing (three cycles), so a drop
is among those waiting before the next copy can start.

Sending
-------

The sender keeps a send pointer ahead of the read pointer. When the arbiter has read the last byte
of part 0, the sender offers part 1 on the next edge and fetches its first two words while the
arbiter builds the headers. After part 1 it moves the send pointer on and offers the next waiting
record the same way. The read pointer follows the ``sent`` pulses, one per frame and in order, and
moves at the ``sent`` of each part 1, so a record in the MAC keeps its slot until its FCS has left.
At most two records lie between the two pointers.

The drop count of each header is replaced in the current payload word when the arbiter first
addresses byte 10 of the part. The new count is the header's own plus the drops carried from a
flush, which are cleared at the ``sent`` of the record's part 1. The next record reaches its byte 10
more than 60 cycles after it was offered, and by then the part 1 before it has left the MAC,
because only the arbiter's eight-byte buffer and the FCS follow its last read. The carried drops
therefore go into exactly one record. The replacement is made once, on the step from byte 9, so an
address held at 10 by a full buffer does not add them twice.

Clock crossings
---------------

============================== ============= ========================================================
Signal                         Direction     Mechanism
============================== ============= ========================================================
write pointer                  core to Eth.  4-bit Gray code, two-stage synchronizer, then registered
read pointer                   Eth. to core  4-bit Gray code, two-stage synchronizer
flush count                    Eth. to core  4-bit Gray code, two-stage synchronizer
``eth_ready``                  Eth. to core  level, two-stage synchronizer
record words                   core to Eth.  dual-clock block RAM; a word is read only after the
                                             pointer that covers it has crossed, at least 3 Ethernet
                                             cycles after its write
============================== ============= ========================================================

Every Gray-coded value steps by one per source cycle, and eight records are far from the 16 values
of the code, so the far side sees a valid count at any sample.

Resets
------

A core reset clears the ring tags, the copy and ``READOUT_DROPPED``. The write pointer and the drop
count waiting for the next record are cleared only by the power-on reset, so records already
committed are sent. An Ethernet reset stops the sender and clears ``READOUT_SENT``. At its release
the sender flushes the records committed before it, as the specification describes.

Registers that outlive a core reset take every event from the core domain through one flip-flop in
their own reset before it moves them, because the core reset asserts asynchronously and each
flip-flop would otherwise see the event fall at its own time. The commit and each drop reach the
write pointer, its Gray copy and the waiting drops a cycle late, and the slot written and the
occupancy count the registered commit in that cycle. The Ethernet side is built the same way,
although its reset is synchronous. A flush step and the ``sent`` of a part 1 reach the read
pointer, the flush count and the carried drops a cycle late, while the flushed header is still in
the sender's fetch register. A write of the destination is applied a cycle after its strobe with
the fields registered a cycle before the strobe. A write of ``READOUT_CONTROL`` and a clear of an accept
counter are registered once with the strobe and take effect a cycle after it. The bit written to
``READOUT_CONTROL`` comes from the request fields, which the core reset does not clear.

The accept counters are reset by ``timing_reset`` only, while the copy events that feed
``ACCEPT_LOST_COUNT`` come from flip-flops in the core reset. Each copy event is registered once in
the counters' reset domain before it reaches an adder, so a core reset asserted in the cycle of an
event changes a counter by 0 or 1 and never leaves it partly updated. The commit is taken from the
register that moves the write pointer, so a record is either committed or counted as lost, never
both and never neither. An own accept comes from the core part of the timing unit and is registered
in the same way, and a record carries the own count with its accept included, taken in the cycle
before the count moves. The other L1A pulses come from the timing receiver and count at once. Every accept counter stops at
0xFFFFFFFF.

The copy takes that accept number from the counters at its start, so a timing reset in that cycle
can load part of the counter's clear into the header. The copy samples ``timing_reset`` on the edge
after every start, when the reset is still asserted if it met the start, and a copy that sees it is
discarded at its check like one whose slot was overwritten. A copy that started before a timing
reset is not among the copies in flight that the counters keep, so its end takes none off. A timing reset follows a lock loss of
PLL_R, which is normally followed by a core hold within the copy, but a lock pulse too short for
the clock controller's synchronizer asserts the timing reset alone.

Test
----

``make readout-test`` lints the unit with Verilator, compiles the testbench in Icarus, and runs
twelve scripted cases in Verilator and again in Icarus, which also shows that no unknown value
reaches a datagram or a register read. The testbench (``tests/unit/readout/readout_tb.sv``) drives
the event stream with the schedule of the event image and the framer, models the timing unit's own
test with a register offset and a true offset, and plays a transmit arbiter that logs every
datagram. The model takes 55 cycles for the headers before it reads byte 0, as the board's arbiter
does, and gives ``sent`` 16 cycles after ``read_done``, so it may take the next part first. The
``rate`` case connects the sender to the board's ``transmit_arbiter`` and ``rgmii_transmit``
instead and logs every frame from the MAC's output register. ``readout_cases.py`` writes the
scripts, computes the records and register values from the stimulus functions and the
specification's rules, and decodes and compares the datagrams. Where a case lands within 14 cycles
of a limit, generation stops rather than guess.

``make readout-proof``, run by ``make readout-test``, proves by k-induction with SymbiYosys that an
accept counter moves up by at most its increment and never wraps, except that it goes to 0 two
cycles after a clear (``tests/unit/readout/accept_counters.sby``). The proof fails on any of the
counters wrapping at 0xFFFFFFFF and on a clear that is not registered.

It also runs a bounded model check of ``accept_copy`` with records of 8 words, over 32 cycles from
the power-on reset, with every input free except that an own accept comes at most once a crossing
(``tests/unit/readout/drop_count.sby``). The 32 cycles take two copies through their commit, one
started in the check of the other, with drops, discards and core resets at any cycle. Every record
committed must carry, in both headers, exactly the drops decided before its copy started that no
earlier record carries, and the drops decided must equal those carried plus those waiting. The
check fails on the copy that cleared the waiting count at the commit, on one that cleared it at
the start, and on one that does not hand a discarded record's count to the copy in progress. It
is bounded, so only what can happen within 32 cycles of the power-on reset is covered: no third
copy, no full pointer wrap and no saturated count.

================ ======================================================================
Case             Contents
================ ======================================================================
``offsets``      offsets 399, 400, 401, 402 and 540 read out, 560 lost at the end check,
                 600 lost at the lookup, an accept of a crossing that is not own with each
``mismatch``     register offset one off the true offset both ways, orbit wrap, an event
                 without a good link, readout disabled, a counter clear
``window``       input latency 330: offset 399 read out, 380 lost (results not final)
``burst``        four own accepts 36 crossings apart, all read out; own accepts 1 and
                 35 crossings after one being copied, both lost
``full``         sender held: eight records, three dropped, the next record carries three;
                 a destination written during the hold applies from the second record
``core_reset``   core reset in a copy, an L1A during a reset, accesses in the first cycle
                 after each reset
``timing_reset`` timing reset in the cycle of a copy start: that record discarded and
                 counted as lost with the counters restarted, the records before and after
                 it sent
``eth_reset``    Ethernet reset with a datagram on the wire and two waiting, an accept
                 dropped during the reset, the next record carries four and the one loaded
                 while it is in the MAC none, an access in the first cycle after the reset
``drops``        sender held, own accepts on eleven consecutive own crossings: eight records
                 and three dropped, the first while the eighth is checked; after the drain
                 a record carrying three and one copied in its check carrying none
``eth_flush``    as ``drops`` with fourteen accepts and an Ethernet reset that flushes the
                 eight waiting records while the eleventh and twelfth are dropped; the next
                 record carries twelve and the one copied in its check none
``discard``      two drops in an Ethernet reset, a copy discarded at its tag check with the
                 next own accept copied during that check (it carries both), then a drop
                 carried past a copy cut by a core reset
``random``       four rounds of six own accepts on random own crossings at a random offset,
                 with accepts of other crossings between them, slot 29, input latency 40
``rate``         eight records held and then sent back to back through the board's
                 transmit path
================ ======================================================================

In the ``rate`` case every frame is checked for its preamble, FCS, source addresses, IPv4 header
checksum and lengths before its datagram is compared like the others. Each record must start at
most 1,828 Ethernet cycles after the one before, and its part 1 at most 978 cycles after its part 0,
the wire times of the specification (Readout, Derandomizer and rate). The check prints the
longest period and the sustained rate that it gives.

Each check of the comparison (log, UDP fields, record order, header, drop count, payload, link
status, towers, registers, frame, rate) is also run on a copy of a log with one planted fault and
must fail.
