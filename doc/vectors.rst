Vector folders
==============

Each folder in ``tests/cases`` holds one test case for the board: the line bit stream of all 32
input links and the output frames that the model expects for every checked event. The folders are
written by ``model/generate.py`` (``make cases``) and are reproduced byte for byte by
``make cases-check``. The top-level testbench reads them with ``$readmemh``, and the model tests
read them with Python.

======================== ===========================================================================
File                     Contents
======================== ===========================================================================
``case.json``            settings, skews, drift, corruptions and one record per checked event
``input_bits.hex``       the continuous line bit stream of every link, 10 bits of each link per line
``expected_output.hex``  the symbols of both output frames of every checked event, one per line
``expected_summary.txt`` the decoded results of every event, for people and not for machines
======================== ===========================================================================

Frames and events
-----------------

The stream of a case is a sequence of frames, the same number on every link:

==================== ========== ===============================================================
Frames               Number     Content
==================== ========== ===============================================================
warm-up              W          zero towers and valid headers, so that every receiver can align
checked events       E          event e is frame W + e
tail                 2          zero towers, so that the last event has a next comma
==================== ========== ===============================================================

W is 24 unless the generator is run with ``--warmup``. Frame f of link L has crossing number
``(first_crossing + 36·f) mod 3564``, link number L and flags 0. Warm-up and tail frames are never
checked and have no event record.

After a corruption on link L, the generator sends zero towers on L for the next 8 frames, so the
results do not depend on how long the receiver takes to realign.

Input bit stream
----------------

Line w of ``input_bits.hex`` holds 80 hex digits, the 320-bit value
``{link31[9:0], ..., link0[9:0]}``. Bits 10L + 9 to 10L are word w of link L and carry its line bits
10w to 10w + 9, with bit 10L (line bit 10w) sent first. Frame f starts at line bit 540·f of every
link before any slip, so an unslipped frame starts a new line and each line then holds one code
word of each link, with its bit ``a`` in bit 0. Every link starts at negative running disparity and
carries it across frames, so the first line of a case shows the K28.5 of every link as 0x17C.

Corruptions are already applied. A replaced symbol is another valid code word with the same running
disparity, so only the CRC shows it. A slip deletes one line bit, and every later bit of that link
moves one place earlier. Each link is padded with zeros at the end to the length of the longest one
and to whole lines.

The testbench sends line bit 0 of link L at

``t_ref(0) − 540·W line bits + skew_bits[L]``

where ``t_ref(e)`` is the start of event cycle k = 0 of event e, and
``t_ref(e + 1) = t_ref(e) + 540`` line bits. Drift adds a time offset to link L at frame f of

``drift_amplitude_ps[L] · (1 − cos(2π f / drift_period_frames[L])) / 2`` ps

and is zero where the amplitude is zero. Drift moves the time at which bits are sent, never a bit of
the stream.

Expected output
---------------

``expected_output.hex`` has 108 lines per checked event. Line ``(2e + o)·54 + s`` is symbol s of
the frame of event e on output link o, as three hex digits ``{k, byte}`` with the K flag in bit 8.
Symbol 0 is therefore ``1bc``, and every other symbol has a K flag of 0. The file holds symbols, not
code words. The testbench decodes each output link with its own running disparity, and a code or
disparity error fails the frame.

Symbol 0 of the output frame of event e must start at ``t_ref(e) + 900`` line bits on ``link_tx``,
and this is checked in every mode that compares frames.

Check modes
-----------

Each event record names how its frames are compared.

=================== ==============================================================================
Mode                Comparison
=================== ==============================================================================
``full``            every symbol of both frames equal to the file
``status_tolerant`` as ``full``, except the status word and the CRC of output link 1
``none``            the frames are not compared (accepted by the testbench, not written at present)
=================== ==============================================================================

An event is ``status_tolerant`` when one of the 8 frames before it on some link was corrupted, so a
receiver may still be realigning and may report a link as bad that the model took as good. In such
an event the status word (bits 364 to 379 of the link 1 payload, symbols 51 to 53) is checked as
follows:

* the bad link count (bits 6 to 1) is at least ``min_bad_links``;
* the input error bit (bit 0) is set exactly when the bad link count is not zero;
* bits 15 to 7 equal those of the expected status.

The CRC of link 1 (symbols 4 and 5) depends on the status word, so it is checked against the frame
as received instead of the file. Every other symbol of both links, including the CRC of link 0, is
compared exactly. The corrupted event itself is ``full``, because the model knows that its link is
bad.

case.json
---------

========================= ==========================================================================
Key                       Value
========================= ==========================================================================
``name``                  the folder name
``description``           what the case contains, in one or two sentences
``warmup_frames``         W
``checked_events``        E, which is also the number of event records
``tail_frames``           2
``slot``                  the board's slot (0 in every case)
``first_crossing``        crossing number of frame 0
``release``               1 for twelve jets, 2 for sixteen jets with their pileup fields
``skew_bits``             32 skews in line bits, 0 to 14
``drift_amplitude_ps``    32 drift amplitudes in ps
``drift_period_frames``   32 drift periods in frames, 0 where the amplitude is 0
``registers``             the settings the model used, listed below
``corruptions``           one record per corrupted frame, listed below
``events``                one record per checked event, listed below
========================= ==========================================================================

Every current case uses the reset values of the registers. The ``registers`` object holds
``seed_threshold``, ``ht_threshold``, ``calibration`` (24 entries by η), ``scale`` (72 entries,
``SCALE[η][d]`` at index 3η + d), ``input_delay``, ``accept_offset``, ``bcr_offset``,
``slot_override`` (false) and ``timing_sample_edge``. The model has no timing pair, so the last
entry does not affect the expected output. It is ``"falling"``, the reset value.

========================= ==========================================================================
Corruption key            Value
========================= ==========================================================================
``event``, ``frame``      the checked event and its frame number
``link``                  the corrupted link
``kind``                  ``"slip"`` or ``"replace"``
``symbol``                the symbol at which the corruption starts
``first_error_symbol``    the first symbol with a code or disparity error, 54 when there is none
``crc_ok``                whether the CRC of the frame is still correct
``next_comma_ok``         whether the comma of the next frame is found in place
``deleted_bit``           for a slip, the deleted line bit of the link (540·frame + 10·symbol)
``byte``                  for a replacement, the byte that was sent instead
========================= ==========================================================================

========================= ==========================================================================
Event key                 Value
========================= ==========================================================================
``event``                 e, from 0
``frame``                 W + e
``crossing``              the event crossing number, which is the header crossing of the output
``check``                 the check mode
``bad_links``             the links that the model finds bad
``min_bad_links``         the number of links that any receiver must find bad
``status``                the expected status word, four hex digits
``jets``                  every jet of the event as ``[et, eta, phi]``, in sort order
========================= ==========================================================================

The jet list is for reading and is not compared, because the output frames carry the jets that
count. It holds every jet of the event, also those beyond the twelve or sixteen that are sent.

Board cases
-----------

A board case also drives the timing pair and the register protocol, and names what the board must
send over Ethernet. Its ``case.json`` has a ``board`` object, and the folder holds the files that
the object refers to. The board cases are ``readout_records``, ``dr3_accept_offset``,
``dr12_accept_burst``, ``spy``, ``playback``, ``dr7_holdover``, ``core_reset_accepts``,
``slot_change_accepts`` and ``eth_reset_records``, written by ``model/board_cases.py`` through the generator.

Crossings in the ``board`` object are counted from ``t_ref(0)``, the event cycle 0 of checked
event 0. The testbench places the first BCR so that the board numbers ``t_ref(0)`` with
``first_crossing + 36·W + input_latency``, which puts every event's header crossing
``input_latency`` crossings before its ``t_ref``. The input latency is a multiple of 36, because
the schedule stays that of ``INPUT_DELAY`` at its reset value of 0. ``slot_change_accepts``
writes ``INPUT_DELAY`` only together with ``SLOT_OVERRIDE``, with values that keep that schedule.

======================== ==========================================================================
Board key                Value
======================== ==========================================================================
``geographic_address``   the slot driven on ``geographic_address``, equal to ``slot``
``input_latency``        crossings from an event's header crossing to its ``t_ref``
``filler_frames``        frames sent after the stream, with zero towers and continuous headers
``accepts``              one ``[crossing, register]`` pair per L1A, the second being the
                         ``ACCEPT_OFFSET`` in force when the L1A is decoded
``requests``             one object per register request, with ``ops`` and either ``at`` (the
                         earliest crossing at which it is sent) or ``after`` (the fewest crossings
                         between the response to the request before and this one)
``checks``               the checks of the case, listed below
``clock``                for a bunch clock stop: ``stop_at`` (the last rising edge), ``restore_at``
                         (the first rising edge after the stop), ``bcr_at`` (the orbit BCR that ends
                         the error frames), ``check_from_event`` and the PLL lock time ``lock_ns``
                         of the clock models
``modes``                check modes that replace ``full`` for ranges of events, as
                         ``{"none": [[first, last]]}``
``core_reset``           for a core reset: ``event`` and ``length_ns``. The request is forced high
                         17 crossings into that event for that long, as in the ``core_reset``
                         scenario, and the events from the reset to the next orbit BCR are not
                         compared. The crossing numbers are kept, so no BCR is added.
======================== ==========================================================================

The filler events after the stream are checked like the case's own events, against results with
zero towers and the crossing of their headers. The last two frames sent close the events before
them and are not checked. The testbench sends the requests in order, each after the response to
the one before and no earlier than its ``at`` or ``after``. An operation is one of:

================= ===========================================================================
``code``          Fields
================= ===========================================================================
``query``         a sequence query, which must answer with the next sequence number
``write``         ``address``, ``data`` (one word), ``status``
``block_write``   ``address`` and ``data``, or ``count``, ``source`` (a file of the folder) and
                  ``first`` (its first word)
``read``          ``address``, ``status``, and ``expect`` (the word read) where it is known
``block_read``    ``address``, ``count``, ``status`` and ``expect`` where known
================= ===========================================================================

``status`` is the word access status that the response must carry, or ``"any"`` where the outcome
depends on timing. Requests take sequence numbers 1, 2 and so on after the query.

================================= =================================================================
Check                             Rule
================================= =================================================================
``records``, mode ``exact``       the records equal ``expected_records.hex``, byte for byte
``records``, mode ``burst``       every accept's record as in ``expected_records.hex`` except the
                                  dropped count, a record dropped exactly when eight are held, each
                                  record carrying the drops since the record committed before it,
                                  the sustained rate and the drop count against the derivation
``spy``                           the spy slots read back equal 32 consecutive events of
                                  ``expected_spy.hex``
``playback``                      every output frame is the link result of its event or the next
                                  played event, with one single pass and one loop that wraps
``retained_write``                after the cut write, each entry holds its new value exactly when
                                  its write had status 0, and the other entries keep theirs
``holdover``                      the error frames and the two undefined intervals of the clock
                                  loss, against the bounds of the specification
================================= =================================================================

========================= =========================================================================
File                      Contents
========================= =========================================================================
``expected_records.hex``  the UDP payload of every expected record part, part 0 and then part 1,
                          one part per line in hex, in the order they are sent
``expected_spy.hex``      416 words per event of the case, as the spy memory window holds them
``playback_memory.hex``   the 12,288 words loaded into the playback memory window
========================= =========================================================================

The expected records are those of ``model.readout``: an L1A in crossing x accepts
``(x − ACCEPT_OFFSET) mod 3564``, an own accept finds its event when it is 59 to 540 crossings
behind the L1A, a record is committed 40 crossings after its L1A, and the sender takes 14.624 µs
a record (1,828 bytes on the wire), keeping the record in the derandomizer until its part 1 has
left. A record carries the number of records dropped since the record committed before it.
