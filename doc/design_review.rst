Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it and recomputing its budgets. Each fault found is listed with the case that shows
it, its severity, the change made or the reason for none, and the test or run that covers it.
Model tests are in ``tests/model/``, testbench cases in ``tests/cases/`` and run records in
``runs/``. Their status is kept in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Row η = 10 has all 64 towers at 20. Under the offset split every seed meets an equal tower
       in its strict half (φ = 63 wraps to φ = 0), so the row gives no jet and HT is 0. Sixteen
       towers at 20 on φ = 0, 4, …, 60 fail the same way.
     - high
     - Offset split with the cyclic-row exception, which gives one jet at (10, 63) and at (10, 60)
       respectively. The order by index first proposed was replaced (see SEAM).
     - ``tests/model/test_local_maximum.py``, ``tests/cases/dr1_uniform_row``,
       ``dr1_uniform_image``, ``dr1_every_fourth_phi``
   * - DR-2
     - Seed at η = 0: window 45 towers, upper strip 27, lower strip 0, each φ strip 15. With a
       neighbouring jet in a φ strip and 1 count per tower elsewhere, the kept strips hold 42
       counts and the pileup in the window is 45. A single factor per η, taken for a dropped
       upper strip (1.5), gives 63. Fourteen rows (η = 0 to 6 and 17 to 23) differ between classes.
     - high
     - ``SCALE`` indexed by η and by the dropped class (upper, lower, φ), with equal strip sums
       dropped lowest strip first. The table gives 44 in this case.
     - ``tests/model/test_pileup.py``, ``tests/cases/dr2_edge`` (seeds at η = 0, 5, 6, 17, 18
       and 23, each alone and with a neighbouring jet)
   * - DR-3
     - 10 µs is 400.8 crossings at 40.08 MHz. If accepts arrive 401 crossings after their
       crossing and the offset is fixed at 400, every own accept names the crossing before, so the
       board reads out crossings that were never accepted and misses those that were.
     - medium
     - ``ACCEPT_OFFSET`` register (default 400) used by the own-crossing test and the ring lookup,
       ring depth checked at the largest offset (540), crossing number in every record.
     - ``tests/model/test_readout.py``, ``tests/cases/dr3_accept_offset`` (offsets 399 to 402 and
       539 to 541, the register matching and not, and 600 beyond the ring), ``make readout-test``
       (offsets 399 to 402 and 540 read out, 560 and 600 lost, register offset one off the true one
       both ways), ``make timing-test`` (register written 0 to 14 core cycles before an own L1A)
   * - DR-4
     - The core clock (VCO ÷5) and the 40 MHz feedback (VCO ÷15) both start at phase 0, so every
       third core edge meets a 40 MHz edge. After a relock the crossing strobe can land one cycle
       early or late, which moves the row reads and the output frame by 5 line bits.
     - high
     - A separate 40 MHz output shifted by half a core period is sampled once after lock into the
       modulo-3 counter and checked every crossing. Core, output serializers and bunch clock share
       PLL_R.
     - ``make sim-ci`` scenarios ``relock_0`` to ``relock_3`` (PLL_R and the right divider relocked at each start phase), passing,
       ``LATENCY_MONITOR`` on the board
   * - DR-5
     - A reset of the right lane domain in mid-traffic cut output frame n, reset the output FIFO
       read pointer while the core kept writing, and restarted the lane frame counter at an
       arbitrary cycle. The output latency stayed wrong until the next relock.
     - high
     - The output path follows the core reset only, its FIFO addresses follow frame counters on
       both sides, and its frame counter is reloaded from the core every frame.
     - ``make sim-ci`` scenarios ``lane_right_reset`` and ``core_reset``, passing
   * - DR-6
     - The CRC is known after symbol 53, when rows 0 to 22 are already in the lanes. A one-bit slip
       at row 7 can decode as valid symbols, and a false tower of 255 becomes a jet although the
       link was said to be zeroed.
     - high
     - Towers are zeroed from the first code or disparity error. Errors found by the CRC or the
       next comma only flag the event, and the link is zeroed from the next frame until it has
       realigned. The model applies the same rules.
     - ``tests/model/test_frames.py``, ``tests/cases/dr6_slip_row0``, ``dr6_slip_row12``,
       ``dr6_slip_row23``, ``dr6_crc_only``
   * - DR-7
     - A fabric glitch-free clock multiplexer releases its input on an edge of that input, so with
       the bunch clock stopped the switch never completes and no error frame leaves. A 40.000 MHz
       holdover oscillator would send 600.0 Mb/s to receivers that expect 601.2 Mb/s (2,000 ppm).
     - high
     - A 40.08 MHz ±50 ppm holdover oscillator, and no select that waits on an edge of the clock
       it leaves. PLLREFCS and a DCSC in front of PLL_R do not build with nextpnr-ecp5 0.11, so
       PLL_R keeps the bunch clock and a second PLL runs from the oscillator, with a DCSC as a
       plain multiplexer and an ECLKBRIDGECS behind the two PLLs and a LUT and DCCA in front of
       PLL_L. They are switched only while the real-time domains are held in reset and retained
       writes are blocked (see `Review of the holdover change`_).
     - ``runs/holdover_test_builds``, ``make holdover-test`` (clock stopped in mid-event, restored,
       never restored), ``tests/cases/dr7_holdover`` at the top level
   * - DR-8
     - With a toggle handshake, a core reset one cycle after a write request clears the core side.
       At release the core sees the toggle and executes a write that the host was told had
       failed. A read in the first cycle after the reset can return stale data.
     - medium
     - Tagged handshake with ready levels. The target loads its acknowledge from the synchronized
       request at the end of a reset and answers a cut-off access with status 3, and an access
       answered with an error has no effect. The handshake was model-checked before its RTL (see
       `Register handshake model`_).
     - ``make sim-eth`` cases ``dr8_access_reset_core``, ``dr8_access_reset_lane_left``,
       ``dr8_access_reset_lane_right``, ``dr8_access_reset_ethernet``,
       ``dr8_access_reset_phy_receive`` (access in the cycle before, during and the first cycle
       after each reset), ``make model`` (outside CI), and the model's counterexamples HS-1 to
       HS-7 as cases of the register bus testbench
   * - DR-9
     - The budget left out the row distribution to the lanes (4 cycles) and the MHT products,
       squares and root (15 to 18 cycles). Recomputed, the CRC was ready at cycle 191 to 194
       against a deadline of 188.
     - high
     - Seed stage four rows and jet stage seven rows behind the input, so 20 cycles remain after the
       last row. The schedule is fixed with the results at 174 and the CRC symbol on the framer
       port at 184.
     - every testbench case checks 1,440 line bits per event, passing; the full-rate run ``make sim-long`` has no run record
   * - DR-10
     - Sixteen candidates against twelve held entries and against each other need 312 comparisons
       of a 25-bit key, about 8,100 LUT4, against 3,500 planned for the sorter and both framers.
     - medium
     - The resource table carries the computed figure: 9,500 LUT4 for the sorter and framers,
       60,400 in all (72 %).
     - ``runs/ooc_sorter``
   * - DR-11
     - Losing the bunch clock unlocks the PLL that drives the core and both lane clocks, so no
       frames leave between the loss and relock, nor after the switch back.
     - medium
     - Both intervals are bounded, 4.19 µs and 3.20 µs, by the detection time, the block
       time-out, the switch and three frames (15.008 ms if the holdover PLL was not locked at the
       loss). Error frames are sent from the first frame after the switch until the first BCR after
       the return. The two always-locked PLLs that this row first rejected are now used, because
       the selects build on the primary and edge networks and the tool times the nets after the
       selects, so every real-time path keeps one timing case.
     - ``make holdover-test`` (both intervals against the bounds), ``tests/cases/dr7_holdover``
       at the top level
   * - DR-12
     - With every accept at 100 kHz on own crossings, the towers alone need 1.23 Gb/s. The link
       sustains 68.4 kHz of records, the derandomizer of eight fills in 0.25 ms, and 31.6 % of
       records are dropped.
     - medium
     - None to the rate, because the accept rate and Gigabit Ethernet are both fixed. Dropped
       records are counted and the count is sent in the next record. The README lists the rate as
       not met.
     - ``tests/cases/dr12_accept_burst`` (drop count, sustained rate, real-time outputs unaffected),
       ``make readout-test`` (full derandomizer, drops carried by the next record, record period
       through the board's transmit path)
   * - SEAM
     - Six towers of 20 at η = 10, φ = 63, 0, 1, 2, 3, 4 (all others zero). The order by index
       passes φ = 63, whose neighbours φ = 0 to 3 have lower indices, and also φ = 4, so one
       deposit gives two jets and its HT is counted twice.
     - high
     - The offset split is kept, with the cyclic-row exception for rows periodic at the seed's
       value. The plateau gives one jet at (10, 4).
     - ``tests/model/test_local_maximum.py``, ``tests/cases/seam_plateau``
   * - PHASE
     - A crossing is 15 line bits, a lane cycle 4, and the 300 MHz edge clock is 7.5 times the
       40 MHz feedback. After a lock the right lane clock takes one of four bit phases against the
       crossing, so with divider alignment alone the output frame starts 0 to 3 line bits (up to
       5 ns) away from 900.
     - high
     - After lock and after each BCR the right lane clock's phase is measured to one line bit and
       the output data is shifted by 0 to 3 bits before the ODDRX2F.
     - ``make clocking-test`` (each of the four phases, relock, and seven clock tree delays), passing
   * - HOLD
     - The bunch clock stops while the timing pair still brings a BCR every 3,564 crossings. If a
       BCR ended the error frames, result frames would leave timed by the holdover oscillator,
       which drifts by a line bit in 33 µs and a crossing in 0.5 ms at 50 ppm, while the global
       trigger samples at a fixed crossing.
     - high
     - During holdover a BCR does not end the error frames. Only the first BCR after the bunch
       clock has been reselected and PLL_R has locked again does. The timing unit decodes no
       timing bit in holdover, so no BCR moves the schedule and cuts an error frame.
     - ``make holdover-test``, ``tests/cases/dr7_holdover`` (error frames through the crossing
       resets of one millisecond of holdover)
   * - RETAIN
     - A write of 300 to ``CALIBRATION[5]`` is in its write cycle when a core reset asserts. The
       address register clears within the cycle, so the table can take 300 into entry 0, or a
       half-cleared value into entry 5, and only a power-on reset repairs it.
     - medium
     - Retained writes are blocked and the write enable cleared synchronously before any reset or
       reference change. The reset is asserted after the acknowledge, or after 32 Ethernet cycles
       when the domain clock is stopped.
     - ``make holdover-test`` (every core reset and reference change), ``make sim-eth`` case
       ``reset_retained_write``, ``tests/cases/dr7_holdover``, with a testbench assertion that the
       retained write enable is low whenever the core reset is asserted

Review of the rule, schedule and timing changes
-----------------------------------------------

The local-maximum rule with its cyclic-row exception, the event schedule, the alignment of the
timing pair and the updates of the settings replaced parts of the first plan, and they were
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1-1
     - The sampled 40 MHz crossing reference falls on core edge 2 of the crossing, so its level
       there can be taken either way and the sub-crossing count can move by one.
     - high
     - Handled. The timing unit uses only the rising transition, which lies between core edges 0
       and 1. Its reset value also faked a rise at the release of a core reset when the reference
       was already high. The directed test found this, and the sampler is now held high in reset,
       which is the timing reset since the receiver was split from the core.
     - ``tests/unit/timing`` (reference jittered by ±300 ps around the edge, reset released at
       each sub-crossing), ``make timing-test``
   * - R1-2
     - The phase of the timing pair against the bunch clock at the pins is not known, so the
       marker can arrive in another slot than sub-crossing 0 and every bit is misread.
     - medium
     - Fixed with ``TIMING_SLOT_DELAY`` (0 to 2 core cycles, retained) together with
       ``TIMING_SAMPLE_EDGE``.
     - ``make timing-test`` (slot delay 0 to 2)
   * - R1-3
     - A core reset alone leaves the crossing counter, the sub-crossing phase and the event cycle
       to be recovered without a relock.
     - medium
     - Already handled. The crossing counter and the event cycle are reset with the core, and
       error frames are sent until the first BCR. The modulo-3 phase is kept through a core reset
       by the timing receiver and learned again after the timing reset and after every clock
       sequence.
     - ``make timing-test`` (release phases, core reset alone at each sub-crossing), core reset
       scenario of the top-level testbench, board case ``core_reset_accepts``
   * - R1-4
     - Row η = 10 at 5 with a 9 at φ = 30 gives jets at φ = 30 and φ = 63 under the seam
       exception. With the 9 at φ = 62 it gives one jet.
     - medium
     - Kept by design and documented. A chain of equal towers that closes around the ring is cut
       at the seam, as an open chain ends at its last tower (5 from φ = 0 to 40 with a 9 at
       φ = 20 gives a jet at φ = 40 under the offset split alone).
     - ``tests/model/test_seam_shoulder.py``, ``make model-test``
   * - R1-5
     - A write to a table or threshold while an event is processed can give that event old
       values in some rows or lanes and new ones in others.
     - medium
     - Fixed. Writes go to a shadow set, and ``SETTINGS_COMMIT`` copies it into the idle one of two
       banks, which becomes current at the next k = 0. An event takes its bank at k = 24 and the
       thresholds are loaded from it at k = 50. The copy writes a bank only 127 cycles after an
       event last took it, and a write or commit during the copy starts it again.
     - ``make settings-test`` (no row written into a bank that an event reads, switch only at
       k = 0 with the whole shadow set, thresholds only at k = 50, a planted late switch fails),
       ``make lane-test`` run ``commit`` (a second set written and committed in mid-traffic, every
       event and every row against the model with the set of its event, a model one event late
       fails)
   * - R1-6
     - A settings write made around a loss of the bunch clock can be lost or half applied.
     - low
     - Fixed without the master copy. A retained write answered 0 has landed and one answered 3
       has not. The copy and the bank switch are retained writes, so the block stops the copy and
       a pending commit copies again after the reset. The set in use changes only by a whole
       switch.
     - ``make settings-test`` (commit cut by the block), ``make sim-eth`` case
       ``reset_retained_write`` (a commit among table writes cut by core resets, no commit left
       pending), ``tests/cases/dr7_holdover`` (table writes cut by the holdover switch, not
       committed, and the frames after the return match the model's reset values)
   * - R1-7
     - When the upstream bit phase is not on a core edge, the first bits lie in [0, 3.8] cycles
       instead of [0, 3), and the order of the symbols on the line was not stated.
     - low
     - Documented. The specification states the window and the symbol order, and the deskew
       margin is recomputed for the wider window (2.4 cycles, 2.0 since the receiver writes its
       memory on the falling edge).
     - specification, event schedule and sizes
   * - R1-8
     - A slip that is found only after its rows have been used.
     - low
     - Already the rule: towers are zero from the first code or disparity error, and a CRC or
       next-comma error only flags the event.
     - ``tests/cases/dr6_slip_row0``, ``dr6_slip_row12``, ``dr6_slip_row23``
   * - R1-9
     - "The counter reads ``BCR_OFFSET`` during crossing x" cannot hold, because the BCR of
       crossing x is decoded after that crossing has ended.
     - low
     - Reworded. The crossing that carried the BCR is numbered ``BCR_OFFSET``, and the counter
       shows that numbering from the next crossing edge after the decode.
     - specification, timing pair

The review also recorded three contradictions in the requirements: 601.2 Mb/s and 898.2 ns
against 600 Mb/s and 900 ns, 400.8 crossings against an ``ACCEPT_OFFSET`` of 400, and a split
into halves, which cannot give a uniform ring row exactly one jet. The specification keeps the
external figure in each case and records the arithmetic, and the cyclic-row exception departs
from a strict half split on purpose.

Register handshake model
------------------------

The tagged handshake of DR-8 was checked with a Murphi model of one requester and one target domain
before any register bus RTL was written. The model found three gaps in the rules, and the
specification was corrected for each. Its seven counterexamples (HS-1 to HS-7, listed in
``model/murphi/README.rst``) become cases of the register bus testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - HS-1
     - A read is issued, the core reset is asserted in the next core cycle and released on the
       following edge. The request tag has not passed the request synchronizer, so the acknowledge
       is loaded with the old tag and the read executes after the reset that cut it off.
     - medium
     - The reset is released no earlier than the fourth target edge after the third Ethernet edge
       that follows the assertion.
     - ``make model`` (planted fault ``release_early``), ``make bus-test`` (reset asserted 0 to 11
       cycles after the access, every domain)
   * - HS-5
     - A write is issued and the controller blocks retained writes before the core executes it. A
       core that executes and only masks the retained write enable answers status 0 and drops the
       write.
     - medium
     - The target executes no access while it sees the block. The access waits and is answered
       with status 3 at the end of the reset.
     - ``make model`` (planted fault ``execute_while_blocked``), ``make bus-test`` (core reset
       with its block around writes of ``CORE_SCRATCH`` and ``CALIBRATION[5]``)
   * - HS-6
     - The Ethernet domain is reset with an access in flight. A cleared acknowledge synchronizer,
       or a requester that takes itself as idle, lets the next access replace the fields of one
       that the core has not executed.
     - medium
     - The acknowledge synchronizers are cleared only by the power-on reset, and after an Ethernet
       reset no access is issued until the acknowledge tag equals the request tag.
     - ``make model`` (planted faults ``acknowledge_sync_cleared`` and ``issue_without_wait``),
       ``make bus-test`` (Ethernet reset at every tag value in every domain)

Register protocol replay
------------------------

The replay rule of the register protocol was checked with a Murphi model of one sequenced host,
one host reading with sequence number 0, a network that loses, duplicates and reorders packets,
and Ethernet resets at any step, before the protocol RTL was written. The model found four
faults in the rule as first specified (RP-1 to RP-4, listed in ``model/murphi/README.rst``), and
the specification's replay rule was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RP-1
     - The first request after power-on is taken and an Ethernet reset comes before its response
       is stored. "No response stored" was read as "nothing executed", so its repeat got status
       3 and the host sent it again under ``E``, and it executed twice.
     - high
     - Taking a request records at once that ``E − 1`` was executed. Status 3 for ``E − 1`` only
       before the first request executed since power-on.
     - ``make model`` (planted fault ``replay_first_request_unmarked``), RP-1 case of
       ``make bus-test``
   * - RP-2
     - A repeat of request 1 stays in the network while the host finishes 2 and 3 (in a numbering
       of three). When ``E`` wraps back to 1 the copy is taken as new and executes again.
     - low
     - None in the board, which cannot tell the copy from a new request. The specification
       requires that no copy outlives 65,533 further requests of its host.
     - ``make model`` (``replay_no_lifetime_bound``), wrap case of ``make bus-test``
   * - RP-3
     - A host gives up on a request and starts again with a query. The abandoned request arrives
       first and executes under ``E``, and the host's next request is answered with the stored
       response of the abandoned one.
     - medium
     - A host that gives up waits for the packet lifetime before its next query. The host package
       does so.
     - ``make model`` (``replay_restart_without_wait``), ``tests/host`` (wait after giving up)
   * - RP-4
     - A second host sends a sequenced request between a request of the first host and its
       repeat. The repeat gets status 3, or the other host's status 2 or stored response, and
       the first host sends it again.
     - medium
     - The board keeps the source address and port of the last executed request and answers
       ``E − 1`` with status 1 or 2 only to it, so no host takes another host's results. Only one
       host may send sequenced requests, and the specification says so.
     - ``make model`` (``replay_second_sequenced_host``), RP-4 case of ``make bus-test``
   * - RP-5
     - Rules that the model confirmed: ``E`` advances before the first operation, the Ethernet
       reset keeps ``E``, a request answered with status 2 is not sent again, and sequence number
       0 neither advances ``E`` nor replaces the stored response. Changing any of them lets an
       operation execute twice.
     - none
     - Kept as specified.
     - ``make model`` (``replay_advance_after_execution``, ``replay_reset_clears_expected``,
       ``replay_status_2_repeated``, ``replay_unsequenced_stored``), replay cases of
       ``make bus-test`` and ``make host-test``

Review of the output phase, reference select and lane changes
--------------------------------------------------------------

The measurement of the output bit phase, the reference select for holdover and the internals of
the jet lanes and the row bus were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - A vernier reading at the edge of its band flips, and restarting the measurement after four
       bad windows moved the output by a line bit while frames were sent.
     - high
     - Fixed. The accepted grid is kept until the next output reset, and inconsistent windows are
       counted (``phase_error_count``). The band still depends on a clock tree delay that is not
       reported, and no measurement between the two clock trees, a PLL dynamic phase sweep
       included, can remove that dependence (see the clocks and resets plan).
     - ``make clocking-test`` (four phases, resets, relock)
   * - R2-2
     - The latency budget has no slack for the delay of the output serializer and buffer at the
       pins.
     - medium
     - Documented. Both reference points are defined at the pins, the output delay is an assumed
       figure of the specification, and a trim is an open item.
     - latency check of the testbench at the pins of the behavioural models
   * - R2-3
     - Frames that resume after a core reset can carry an event that began during the reset.
     - medium
     - Fixed in ``core_top``: the frame of an event is an error frame unless the schedule was
       valid at its k = 0.
     - testbench, core reset released at several k
   * - R2-4
     - ALIGNWD or the ECLKSYNCB stop driven by a lane reset would move the output by 2 line bits.
     - low
     - Handled. The reset controller drives neither from the lane reset.
     - ``make clocking-test``, right lane reset case
   * - R2-5
     - A lost bunch clock does not force error frames in this release.
     - high
     - Built: the clock controller holds, switches to the holdover PLL and forces error frames.
     - ``make holdover-test``
   * - R2-6
     - The fabric multiplexer in front of PLL_R moves the output phase from build to build.
     - medium
     - Plan changed. PLL_R stays on its dedicated bunch clock input, and holdover uses a second
       PLL locked to the holdover oscillator, with DCSC and ECLKBRIDGECS switching the core,
       crossing and right edge clocks. Built after the test builds with the core and right edge
       clocks switched, PLL_L's reference switched through a LUT and a DCCA, and the crossing
       reference left on PLL_R (R3-11).
     - ``runs/holdover_test_builds``
   * - R2-7
     - The switching sequence leaves open the event phase after a switch, the clock of the
       controller, and the links while PLL_R is in reset.
     - medium
     - Documented and built. The event phase is set again at the first BCR after the return, the
       controller runs on the Ethernet clock, and the links realign, zeroed and flagged, after each
       switch.
     - ``make holdover-test``
   * - R2-8
     - The η+ strip is not ready in the seed stage.
     - high as reported
     - Not a fault of the design as built. The change text left out the jet stage, which runs
       seven rows behind the input.
     - ``make lane-test`` (back-to-back events against the model)
   * - R2-9
     - Two block RAMs cannot supply four prefix-sum reads a seed.
     - high as reported
     - Not a fault as built. The prefix sums are read per local maximum in the jet stage, at most
       once a lane every 20 cycles.
     - ``make lane-test``, run record of the lane out of context (2 DP16KD a lane)
   * - R2-10
     - The flag strobe comes two rows after the row, not four as the change text said.
     - low
     - Document fixed.
     - ``make lane-test`` (flags checked at their cycle)
   * - R2-11
     - Equal strip sums at the η edges.
     - low
     - Already defined: the lowest strip number is dropped.
     - ``tests/model/test_pileup.py`` (equal strip sums)

Review of the holdover change
-----------------------------

The reference select behind two PLLs, the holdover sequence and its outage bounds replaced the
select in front of PLL_R, and they were reviewed in the same way. The review recomputed the bounds
(4.19 µs, 3.20 µs, 2.695 µs and one orbit) and found them right, and it corrected the third bound to
15.0072 ms, which the specification now gives as 15.008 ms.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - The bunch clock stops and PLL_R's lock falls before the monitor reports. A relock in place
       would wait for a lock that never comes. With two missing edges the monitor stays content,
       and a relock in place stops the line for about 15 ms.
     - high
     - Fixed. A lock loss of PLL_R in use is handled as a loss: the board switches to PLL_H and
       sends error frames, and PLL_R relocks at once while the lanes are held. A loss reported
       meanwhile turns the relock into a holdover with the presence rule.
     - ``make holdover-test`` (return case, in which the lock falls 0.09 µs after the stop; glitch
       case, two edges lost, error frames after 1.94 µs, no loss counted)
   * - R3-2
     - The clock stops just before PLL_R has been stable for 2 µs, and a PLL whose lock stays up
       passes the check. The board switches back onto a stopped clock.
     - high
     - Fixed. The switch back also waits until the clock has stayed present for a detection time
       (123 cycles) after PLL_R is stable, and a loss in any step of the sequence goes back to
       WAIT. The return takes 0.984 µs longer, in error frames.
     - ``make holdover-test`` (late_stop case with the lock held high; planted fault no_settle)
   * - R3-3
     - The first BCR after the return moves the schedule. Events in the pipeline were assembled at
       the old phase, and the frame in progress is cut.
     - high as reported
     - Not a fault of the design as built. As after every core reset, an event whose cycle k = 0
       came before the BCR is sent as an error frame (R2-3), and the frame in progress at the move
       is completed with undefined content (specification, schedule jumps). The specification now
       says so for the return.
     - ``make clocking-test`` (schedule jump), board cases after a core reset
   * - R3-4
     - A retained write that waited through a hold is executed in the first cycle after the release
       while the block is still seen, meets a cleared write enable and is dropped.
     - high as reported
     - Not a fault of the rules. The target executes no access while it sees the block, and an
       access that arrived during the block is answered with status 3 at the end of the reset
       (HS-5). The block stays up until the core reports ready, which only lengthens that wait.
     - ``make model`` (planted fault execute_while_blocked), HS-5 case of the register bus
       testbench
   * - R3-5
     - After a loss the core clock runs on, drifting down. Below about 13 MHz the acknowledge takes
       longer than 32 cycles, and the hold comes with the write enable possibly set.
     - medium
     - Not fixed. A PLL without a reference is assumed to stop or to run free inside its VCO range
       (core above 80 MHz), where the acknowledge comes within a few cycles. The assumption and the
       uncovered case are stated in the specification. The selects now change before PLL_R is
       reset, so the controller adds no glitch of its own.
     - none (assumed)
   * - R3-6
     - A register core reset is running when a loss starts a clock sequence, and its timer ends in
       the middle of the sequence.
     - medium
     - Already handled. One state machine in the reset controller owns the block and the hold, and
       it releases the core only when neither the clock sequence nor any request wants it held.
     - ``make holdover-test`` (never case, register reset 0.5 µs before the stop; assertion that no
       core release comes before the right side runs; planted fault early_ready)
   * - R3-7
     - An accept that arrives in holdover for a crossing processed before the loss is not taken,
       and accepts after the return can name crossings from before the first BCR.
     - medium
     - Not fixed here. The timing unit takes no accept in holdover, because the timing pair is not
       sampled on a clock locked to it. After the return the core-reset rules of the readout apply
       (a lookup of a crossing the ring does not hold is counted as lost). Counting the accepts
       lost in holdover is left to the readout.
     - board cases of the readout
   * - R3-8
     - A bunch clock at 45 MHz counts 21 or 22 in every window and is taken as present, and the
       board runs at that rate.
     - medium
     - Fixed. The bunch clock is also counted over 65,536 Ethernet cycles (524 µs), and a count more
       than about 285 ppm from 40.08 MHz is a loss and keeps the board in holdover. The count fits
       in the 1 ms of the presence rule.
     - ``make holdover-test`` (fast case, a 45 MHz clock that the windows accept; planted fault
       no_frequency)
   * - R3-9
     - PLL_L restarts at each switch while its edge clock runs and its divider is not held.
     - medium
     - Not a fault as built. The left sequencer holds the divider in reset from the PLL_L reset to
       the three-step start, as on the right.
     - ``make holdover-test`` (assertions on the left divider reset and stop; planted fault
       left_divider_running)
   * - R3-10
     - PLL_R is reset before the edge clock bridge leaves it, and a select that waits for an edge
       of its current input would never switch.
     - medium
     - Fixed. PLL_R is reset only after the selects have left it.
     - ``make holdover-test`` (assertion; planted fault early_reset)
   * - R3-11
     - The crossing reference through a LUT select has a longer and unbounded path, and in holdover
       it is launched from the other corner, a second timing case.
     - medium
     - Fixed. Holdover does not use the crossing phase, so the crossing reference comes from PLL_R
       alone and keeps its direct path. The DCSC delay in the core clock is not modelled by the
       tool and stays an open item of the output bit-phase analysis.
     - ``make pnr-io``, ``make holdover-test``
   * - R3-12
     - The holdover oscillator or PLL_H fails in holdover. The domains stay held, and a register
       access in flight to a lane domain waits without end, with every access queued behind it.
     - medium
     - Not fixed. Both references are lost, so no domain but Ethernet can run. A time-out of the
       register requester for a domain that stays in reset is a change to the handshake and is
       left to the register bus. PLL_H's lock is the only monitor of the holdover oscillator.
     - none
   * - R3-13
     - The route in front of PLL_L alone is 3.25 ns, so "up to 0.4 core cycle" from the deskew
       margin is not a bound.
     - low
     - Documented. The path takes up to half a core cycle of the margin of links 0 to 15, which
       leaves about 1.5 cycles. Routed figures over several seeds of the whole design are open.
     - ``make pnr-io`` (0.38 ns, a LUT and 2.31 ns on seed 1)

Timing receiver split
---------------------

The timing receiver was taken out of the core reset after the reviews above, so that accepts are
counted through a core reset as the specification requires. TR-1 to TR-4 were worked through while
it was designed. TR-5 to TR-15 come from a review of the change against the requirements, made
from a description of the change alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - TR-1
     - L1As in a core reset of 100 crossings are not counted, because the whole timing unit is
       reset with the core and learns the crossing phase again only after the release.
     - medium
     - Fixed. Capture, crossing phase, decode, marker check and the accept pulses take the timing
       reset. The crossing counter, event cycle and own-accept test stay in the core reset, so a
       BCR decoded during the reset is not taken.
     - ``make timing-test``, board case ``core_reset_accepts``
   * - TR-2
     - The phase is learned in holdover from the PLL_R reference on the PLL_H clock, and kept
       through the switch back, after which the core clock comes from PLL_R at another phase. Every
       bit is then misread until the next loss of lock.
     - high
     - Fixed. The phase is dropped while the holdover level is set or the right side is not
       running, and learned again from the first rise after that.
     - ``make timing-test`` (right side not ready), ``make holdover-test``
   * - TR-3
     - The architecture counts an own accept during a core reset as lost. During the reset the
       crossing counter is not valid, so whether the accepted crossing is own cannot be known.
     - low
     - The specification's rule is built: every accept from the reset to the first BCR after it
       is unmatched. An own accept decoded in the cycle before the reset asserts is counted in
       ``ACCEPT_COUNT`` only (README, known issues).
     - ``core_reset_accepts`` (accepts away from the reset edges only)
   * - TR-4
     - The crossing counter's valid flag falls at any point of a cycle when a core reset asserts,
       and the receiver samples it.
     - low
     - One flip-flop samples it and a second stage follows before the counters, so the accept is
       counted as unmatched or not, never half counted.
     - none (a crossing of reset domains, listed in the clock and reset plan)
   * - TR-5
     - After a loss of the bunch clock the crossing counter could stay valid and wrong until the
       next BCR, so frames leave at the wrong crossing.
     - high
     - No change. Every reference switch holds the real-time domains in reset, which clears the
       counter's valid flag, and the receiver drops its phase in holdover (TR-2). The counter is
       valid again only from the first BCR after the return.
     - ``make sim-board`` (holdover case, 96 crossings after the return), ``make holdover-test``
   * - TR-6
     - Frames sent between the first BCR after a core reset and the output of the first event
       that started after it may carry results of events whose input began during the reset.
     - high
     - Open. The board cases compare frames from two frames after the orbit BCR, so what the
       output sends before then is not checked against an error frame.
     - none
   * - TR-7
     - An own crossing processed before a core reset whose L1A arrives during or after the reset is
       counted as unmatched or as a lookup miss and is not read out, although it was processed.
     - high
     - Not fixed. A core reset clears the event ring's tags, so the event cannot be read out. The
       loss is counted, as unmatched while the counter is not valid and as lost after it.
     - ``core_reset_accepts`` (accepts during the reset), README known issues
   * - TR-8
     - Accepts at the edges of a core reset fall into no class or into two.
     - medium
     - Open (TR-3, README known issue 8). No test sweeps the reset edges.
     - none
   * - TR-9
     - The receiver samples the counter's valid flag, which the core reset clears asynchronously.
     - medium
     - As TR-4: sampled by one flip-flop, with a second stage before the counters.
     - none
   * - TR-10
     - After the switch back from holdover or a relock with lock chatter, the receiver can take a
       phase from samples of the old clock and decode a false BCR or L1A.
     - medium
     - Open. The phase is dropped while the holdover level is set and learned again from the
       first rise after it, without a required number of good marker checks.
     - ``make holdover-test`` (one return phase per scenario, no chatter)
   * - TR-11
     - The reference is sampled on PLL_R's output while the receiver runs on the switched core
       clock, a crossing of two clock nets that the timer may not relate.
     - medium
     - Open. No routed figure of the whole design exists to bound it (README known issue 1).
     - none
   * - TR-12
     - A BCR in the first core cycle after a release could load the counter with a slot register
       still at its reset value.
     - medium
     - Open. The slot register is registered once after the geographic address or override and
       is not in the core reset, but no test releases the core reset within a few cycles of a BCR.
     - none
   * - TR-13
     - The accept counters are cleared by every loss of lock of PLL_R, so the counts from before a
       loss of the bunch clock are lost.
     - medium
     - Not changed. The specification resets them with the timing receiver. A host that needs the
       counts across a loss reads them before the relock completes, or from the readout records.
     - none
   * - TR-14
     - ``TIMING_ERRORS`` counts marker errors during phase search, holdover or a missing timing
       pair, and cannot tell a lost clock from real errors.
     - low
     - Open. The counter saturates, and ``CLOCK_EVENTS`` counts the losses.
     - none
   * - TR-15
     - The architecture counts an own accept during a core reset as lost and the specification as
       unmatched.
     - low
     - The specification's rule is built (TR-3), and the README lists the difference.
     - ``core_reset_accepts``

Review of the counter placement
-------------------------------

The move of the link error counters into distributed RAM in the lane register blocks, and of the
accept counters into the readout, was reviewed against the requirements from a description of the
change alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - A lane or Ethernet reset meets a counter read or clear in the handshake, so the clear runs
       twice, never, or late, or a late acknowledge answers the next request.
     - high
     - No change. The counters are reached through the tagged handshake of DR-8, whose target
       loads its acknowledge from the synchronized request at the end of a reset and whose
       requester answers status 1 while the domain is not ready. The handshake model covers a
       reset of either side at every step.
     - ``make model`` (runs/model_check), ``make bus-test``, the DR-8 cases of ``make sim-eth``
   * - R4-2
     - The bunch clock is lost while a counter read waits for the lane domain.
     - high
     - No change. In holdover the lane and core clocks run from PLL_H, the domains leave reset,
       and the access ends with the cut status of the handshake. Only a failure of the holdover
       oscillator as well leaves it waiting (R3-12).
     - not tested at the top level: the holdover board case makes no register access across the
       loss
   * - R4-3
     - The accept counters survive a core reset, but the timing unit that decodes the L1A is reset
       with the core, so L1As during a core reset are not counted.
     - high
     - Fixed by the timing receiver split (TR-1): the decode takes the timing reset, and an L1A
       during a core reset counts in ``ACCEPT_COUNT`` and ``ACCEPT_UNMATCHED_COUNT``.
     - ``make timing-test``, board case ``core_reset_accepts``
   * - R4-4
     - An own L1A that arrives shortly after a core reset refers to a crossing that was processed
       before or during the reset.
     - high
     - No change. The event ring clears its tags in a core reset, so such an accept misses the
       lookup and counts in ``ACCEPT_LOST_COUNT``, and no record is sent.
     - ``make readout-test`` (core reset case); no board case sends an accept for a crossing cut
       by a core reset
   * - R4-5
     - A clear drops the word and the update in flight but leaves the pending count, so events
       from before the clear are counted.
     - medium
     - No change. The RTL clears the pending count of the cleared word with it, which the change
       description left out.
     - ``make bus-test``, clear during a pulse in every cycle, at one updater phase only
   * - R4-6
     - The distributed RAM has one read address, used by the updater, so the register read needs
       a copy of every counter RAM.
     - medium
     - Accepted. Yosys builds a second copy for the read port (80 TRELLIS_DPR16X4 a side), and
       the area figures include it.
     - ``make synth`` (tools/unit_area.py, lines ``lane_left_registers`` and
       ``lane_right_registers``)
   * - R4-7
     - The accept counters are reset by the timing reset, but their increments come from
       flip-flops in the core reset. An asynchronous core reset in the cycle of an increment can
       leave a counter partly updated.
     - medium
     - Open: the increments must be registered in the counters' own reset domain before they
       reach the adders.
     - none
   * - R4-8
     - ``ACCEPT_LOST_COUNT`` is kept on the core clock and cannot see records lost behind the
       derandomizer, in an Ethernet reset.
     - medium
     - No change. Records dropped in the Ethernet domain are counted there and carried by the next
       record (doc/readout.rst), and ``ACCEPT_LOST_COUNT`` is defined for the core side only.
     - ``make readout-test`` (Ethernet reset case)
   * - R4-9
     - The read window of a link counter is stated against the execution cycle in the lane
       domain, which a testbench at the ports cannot see.
     - medium
     - No change. The execution cycle is fixed by the handshake's settle edges, and the register
       map states the read timing against it.
     - ``make bus-test``, which sees the execution cycle
   * - R4-10
     - After a lane reset it is not stated whether the first alignment counts as a realignment.
     - low
     - The register map states that ``REALIGNMENTS`` counts losses of alignment and restarts
       (known issue 7 of the README).
     - ``make link-test``
   * - R4-11
     - Width, overflow and clear against increment of the accept counters are not stated.
     - low
     - The register map makes every counter 32 bits and saturating unless stated otherwise, and a
       clear wins over an increment in the same cycle. The accept counters as built wrap instead
       of saturating, which the fix makes saturate.
     - ``make readout-test``
   * - R4-12
     - The area figures of the change are too low.
     - low
     - Restated from the synthesis: each lane register block takes about 1,030 logic sites and
       470 flip-flops.
     - ``make synth`` (tools/unit_area.py)

Review of the link decode table and the streamed seed test
----------------------------------------------------------

The 8b/10b decode table in block RAM, shared by the two links of a pair, and the seed test of the
jet lanes that takes one position a cycle, were reviewed against the requirements from a
description of the changes alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - An upset in a decode table entry is never repaired until the device is configured again,
       and a wrong entry for a common symbol keeps both links of the pair zeroed.
     - high
     - Open. The tables carry no parity and are not rewritten. The row buffers and the deskew
       FIFOs are rewritten in every event and are not affected.
     - none
   * - R5-2
     - A realignment or reset of one link of a pair could stall or clear the other link's decode.
     - medium
     - No change. Both ports read in every cycle and have no enable or reset, so neither link
       can act on the other's port.
     - ``make link-test`` (decode table check of both ports)
   * - R5-3
     - The table meets 150.31 MHz only with the block RAM's output register and short routes.
     - medium
     - The flow moves the second register of each port into the output register and checks the
       count (``tools/ram_outreg.py``). A routed figure of the whole design is open (README known
       issue 1), and one of four seeds of the unit alone reaches 199.4 MHz of 200.
     - ``make synth``, ``make ooc-link``
   * - R5-4
     - After a lane reset in mid-traffic a stale write request could write one entry and shift the
       link.
     - high
     - No change. The write enable keeps its reset, and only data registers lost theirs.
     - ``make link-test`` (resets), lane reset scenario of ``make sim-ci``
   * - R5-5
     - The flag that zeroes the second tower of a row might not travel with its row.
     - medium
     - No change. The flag is bit 16 of the row's own FIFO entry and is applied at the read.
     - ``make link-test``, ``make sim-ci``
   * - R5-6
     - An upset in the one-hot header index could stop header recognition until a reset.
     - low
     - No change. The index is loaded at every frame start, so a bad state lasts until the next
       comma.
     - none
   * - R5-7
     - The description gives the entry fields as 17 bits and the width as 16, and the contents are
       checked only up to synthesis, not in the packed bitstream.
     - low
     - The entry is 16 bits. A SAT miter proves the table against the reference decoder and the
       synthesized contents are compared. The bitstream is not checked.
     - ``make link-test``
   * - R5-8
     - At one position a cycle the seed test of row 0 might begin inside the threshold's load
       window.
     - high
     - The lane chapter and the specification place every threshold comparison between k = 57
       and k = 133, after the load window. No test changes the threshold between events.
     - ``make lane-test`` (schedule), none for the window
   * - R5-9
     - Seed history left from the previous event could suppress jets in rows 0 to 3.
     - medium
     - No change. Rows before row 0 read a zero row, and the history is refilled from row 0.
       ``make lane-test`` runs 966 events back to back against the model. No case places a large
       deposit in rows 20 to 23 of one event above a small seed in row 0 of the next.
     - ``make lane-test``
   * - R5-10
     - The zero row is rewritten in cycles when the other port may read it, and a block RAM does
       not guarantee read data when the other port writes the same address.
     - medium
     - Open. The simulation model returns the stored value. A read of the zero row in the cycle of
       its rewrite has not been ruled out.
     - none
   * - R5-11
     - The streamed test of row maxima may not follow the model's split of greater-than and
       greater-or-equal on plateaus.
     - medium
     - No formal proof. The plateau cases of DR-1 and the random cases compare every jet with the
       model.
     - ``make sim-ci`` (``dr1_uniform_row``, ``dr1_uniform_image``, ``dr1_every_fourth_phi``),
       ``make lane-test``

Review of the settings shadow set
---------------------------------

The shadow set with its commit, the two banks of the current set in distributed RAM and the
registered counter clears were reviewed against the requirements from a description of the change
alone. R1-5 and R1-6 above give the change itself.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - A copy and its bank switch can complete between a loss of the core clock and the arrival of
       the retained-write block, so a bank with a row written on a bad edge becomes current and
       the commit reads as done.
     - high
     - Open. The switch does not wait for the loss time-out.
     - none
   * - R6-2
     - A commit refused with status 3 and one that has taken effect both read 0, and nothing in a
       record names the set that an event used.
     - medium
     - Open. The host checks the status of the commit write. No commit count is built.
     - ``make host-test`` (status of the commit write)
   * - R6-3
     - A shadow write that lands after the commit joins it only if it arrives before the switch,
       which the host cannot see.
     - medium
     - Open. The register map states the restart rule but not the outcome in the switch cycle.
     - none
   * - R6-4
     - The replay rule's treatment of a repeated commit is not stated.
     - medium
     - The replay rule of the register protocol holds for every write: a repeated request never
       runs again, and it gets the stored response or status 2. No case repeats a commit after
       later writes.
     - ``make bus-test`` (replay cases, not with a commit)
   * - R6-5
     - A crossing reset that moves the schedule can skip the bank take at k = 24, so an event reads
       the bank that a pending copy is writing.
     - medium
     - Open. The guard counts cycles since the last take and does not see a moved schedule.
     - none
   * - R6-6
     - The thresholds are loaded from the current bank, not from the bank that the event took, so
       an event in flight when the timing falls out of validity can mix sets.
     - low
     - Open. Such an event is not stated to be an error frame.
     - none
   * - R6-7
     - The commit is an ordering protocol, and no model was checked before its RTL.
     - medium
     - Open. The handshake and replay models do not include the copy and the banks.
     - none
   * - R6-8
     - The register map must state the shadow behaviour and W1B, and ``dr7_holdover`` writes tables
       without a commit.
     - low
     - The register map defines W1B and the shadow reads. ``dr7_holdover`` still writes without a
       commit, so its check holds with the default tables.
     - ``make sim-board`` (``dr7_holdover``)
   * - R6-9
     - No board case commits a new set in traffic and compares the output frames.
     - medium
     - Open (README known issues). The lane testbench checks candidates across a commit against the
       model, not HT or the missing sums.
     - ``make lane-test`` (candidates only)
   * - R6-10
     - The outcome of a shadow write or commit in the last cycle of a reset and the first after it
       is not stated.
     - low
     - Partly. ``reset_retained_write`` cuts a commit with core resets around its execution, not
       at the power-on reset.
     - ``make sim-eth`` (``reset_retained_write``)
   * - R6-11
     - The counter clears now act one core cycle after the strobe.
     - low
     - The register map keeps the rule that a clear wins over an increment in the cycle it acts.
       The spacing to a following read is set by the handshake, which takes several core cycles.
     - ``make bus-test``, ``make sim-eth`` (``eth_register_map``)

Review of the synchronous Ethernet reset
----------------------------------------

The Ethernet-domain reset was made synchronous to the Ethernet clock, so that the registers of that
domain which only the power-on reset clears take no torn update from registers that it clears. The
change was reviewed against the requirements from a description of it alone. The description did
not say what the existing design already did at an Ethernet reset, so four of the cases below were
answered by the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 31 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - If the Ethernet reset cleared the read pointer of the receive FIFO and its synchronizer but
       not the write side, the request that wrote bit 3 of ``RESET_CONTROL`` would be read again
       after the release and reset the domain over and over.
     - high
     - No change. The FIFO pointers have no reset. During an Ethernet reset the FIFO is read and
       its bytes are discarded, and the rest of a frame that is in progress at the release is
       discarded and counted in ``RX_DROPPED``.
     - ``make eth-test`` (Ethernet reset with a request arriving), ``make sim-board``
       (``eth_reset_records``)
   * - R7-2
     - A record on the wire when the reset asserts is cut, and a sender whose read pointer the
       reset clears would send stale records after the release.
     - medium
     - No change. The read pointer and the flush count see only the power-on reset. Waiting
       records are dropped at the release and counted in ``READOUT_DROPPED``, and the cut frame is
       discarded by the link partner, as the register map states.
     - ``make readout-test`` (Ethernet reset and flush cases). No board case resets the domain
       with records waiting.
   * - R7-3
     - A toggle handshake whose requester side alone is cleared makes the target see a new
       request and execute the last access again.
     - high
     - No change. The tags of the handshake and the acknowledge synchronizers see only the power-on
       reset, and after an Ethernet reset no access is issued until the acknowledge tag equals the
       request tag (HS-6).
     - ``make model``, ``make bus-test`` (Ethernet reset at every tag value in every domain)
   * - R7-4
     - The response to the write of bit 3 of ``RESET_CONTROL`` is cut by the reset it requests,
       and a host that repeats the request resets the domain again.
     - medium
     - No change. The request is applied after the response of its packet has been sent, so the
       host receives the response whole with status 0.
     - ``make sim-board`` (``eth_reset_records``, fails with the request applied at the write)
   * - R7-5
     - ``eth_reset`` drives about 1,800 set/reset pins from one flip-flop, and a route across the
       die at 125 MHz can exceed the Ethernet period.
     - low
     - Open. The path is timed only in the whole design, because the reset is a port of every
       unit timed out of context. In one routed seed its net reaches its farthest load in 5.33 ns.
     - whole-design routing, one seed (runs/whole_placement, run P3)
