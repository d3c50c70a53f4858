Sorter, energy sums and output framer
=====================================

The sorter and the energy sums take the sixteen lane candidates of an event and the 24 rows of its
tower image, and the output framer turns their results into the two output frames. All three run on
the core clock and follow ``event_cycle`` (k mod 108). Candidates are accepted from k = 59 to 156,
the window of an event. The sorter and the sums register their results at the end of k = 173 and
hold them from k = 174 until the next event's 174, so the framer reads them while it sends the
frame. The framer presents symbol s of both links at k = 176 + 2s.

The window starts at 59 because row 7 reaches the lanes at k = 59 and seed row 0 needs it, so no
lane can give a candidate of an event earlier. The lanes' own schedule gives the first candidate at
k = 82 and the last at 155 (see the jet lane page).

Each unit decodes ``event_cycle`` into its own registered flags, a cycle ahead where the flag
enables wide registers, and the decode registers carry a ``keep`` attribute. Without it synthesis
shares one decode between the units, and the shared signal crosses the die before it reaches its
registers. A decode taken a cycle ahead follows the event cycle of the cycle before, which differs
only when a crossing reset first sets the counter, and that event goes out as an error frame.
Every unit also takes its own copy of the core reset from the core assembly, asserted with
``core_reset`` and released two edges after it.

Sorter
------

``sorter #(SLOTS)`` keeps the ``SLOTS`` highest jets of the window. A jet is above another when its
ET is higher, or when the ETs are equal and its position η·64+φ is lower. Empty slots are zero. A
candidate with ET 0 is ignored.

Structure
~~~~~~~~~

The sixteen ports and the window flag are registered beside the sorter (the landing), so the
sorter works a cycle behind its ports. The only logic in front of the landing is the test that a
valid candidate's ET is not zero. Each lane has two entries, a head and a
tail, that take its landed candidates. Two scans of eight lanes each visit one lane a cycle and take
the head of the visited lane, so each lane is visited every eight cycles and the scans deliver up to
two entries a cycle. A scan is a one-hot ring, so each lane's bit selects only that lane's entry.
The pair is put in order by one comparison and then waits three cycles, which with the landing keeps
the next event's first insertion after the copy of the results (below). The last two of these
registers, the pair that enters next and the pair that enters now, are copied once for every two
slots, so that each copy feeds only the slots beside it, and each copy orders its pair against the
entering one by its own comparators. The ordered pair is inserted into the sorted list in one cycle:
every slot either keeps its entry, takes the high entry, takes the entry one slot above, takes the
low entry or takes the entry two slots above.

The comparisons for an insertion are made one cycle ahead. In the cycle before a pair enters, it is
compared with every slot of the list and with the pair that enters in that cycle, and each slot
registers, from its one-hot choice, the comparison that matches its new content. The loop through
the list is therefore four LUTs deep, and every 25-bit comparison is one carry chain that ends one
LUT before a flip-flop. Positions trade places in the subtraction (``{ET₂, pos₁} − {ET₁, pos₂}``), so
the key needs no inverters.

============== ============= ===================================================================
Item           Count         Use
============== ============= ===================================================================
comparisons    2·SLOTS + 4   next pair against each slot (the low entry skips the last slot),
                             next pair against the entering pair, and the pair order
                             (28 for 12 slots, 36 for 16, against 312 and 376 for a full merge
                             of sixteen candidates a cycle)
lane entries   32            head and tail of each lane
insertion      2 a cycle     one pair a cycle into the list
============== ============= ===================================================================

Timing of an event
~~~~~~~~~~~~~~~~~~

A candidate on a lane port in cycle t lands at t+1, is visited between t+2 and t+9 and reaches the
list in the cycle five after its visit. A lane whose candidates are at least seven cycles apart never
has more than two entries: its previous entry is taken at the latest one cycle after the new one
lands, and the new one is taken eight cycles after that, at t+10 at the latest. The lanes give seven
cycles between seed rows 16 and 21 (k = 146 and 153) and more everywhere else.

=================================================== ===========
Step                                                k
=================================================== ===========
last candidate of the window on a lane port         156
taken by its scan, at the latest                    166
inserted into the list, at the latest               171
list copied to the outputs, list cleared            173
results on the outputs                              174 to 281
first candidate of the next event (its k = 59)      167
its earliest insertion                              174
=================================================== ===========

A candidate that arrives outside the window, or while both entries of its lane are full, is lost.
It is still counted in ``jet_count``, and ``candidate_lost`` is set with the results of its window.
The flag is not part of the output payload. It belongs on a monitor counter, because it can only be
set by a lane that breaks its schedule.

``jet_count`` saturates at 127. ``jet_overflow`` is ``jet_count > SLOTS``. ``jet_saturated`` is set
when any candidate of the window is saturated, whether or not it is among the highest.

Ports
~~~~~

Lane l's fields sit at ``[W·l +: W]`` of each candidate vector, and slot r's at ``[W·r +: W]`` of
each result vector, with W the field width.

======================== ========== ==== ===================================================
Port                     Bits       Dir  Meaning
======================== ========== ==== ===================================================
``event_cycle``          7          in   k mod 108
``candidate_valid``      16         in   one bit per lane
``candidate_et``         16·14      in   jet ET, 0 is ignored
``candidate_eta``        16·5       in   seed η
``candidate_phi``        16·6       in   seed φ
``candidate_pileup``     16·11      in   kept only when ``KEEP_PILEUP`` (``SLOTS > 12``)
``candidate_saturated``  16         in   the jet's window has a tower of 255
``jet_et``               SLOTS·14   out  sorted jets, held from k = 174
``jet_eta``              SLOTS·5    out
``jet_phi``              SLOTS·6    out
``jet_pileup``           SLOTS·11   out  zero when pileup is not kept
``jet_count``            7          out  candidates of the window, saturating
``jet_overflow``         1          out  more jets than slots
``jet_saturated``        1          out  a saturated jet in the window
``candidate_lost``       1          out  a candidate was lost (see above)
======================== ========== ==== ===================================================

Energy sums
-----------

``energy_sums`` forms SumET, Ex, Ey and MET from the row bus, and HT, Hx, Hy and MHT from the
candidates, with the widths, floors and saturations of the specification. Its outputs are held from
k = 174 like the sorter's.

Towers
~~~~~~

The tables satisfy COS[31−m] = COS[32+m] = −COS[m], COS[63−m] = COS[m], SIN[31−m] = SIN[m] and
SIN[32+m] = SIN[63−m] = −SIN[m]. For m = 0 to 15 the towers T at m, 31−m, 32+m and 63−m of a row
therefore fold into U = T[m] − T[32+m] and V = T[63−m] − T[31−m], and

  Ex·512 = Σ COS[m]·(U + V),  Ey·512 = Σ SIN[m]·(U − V)

summed over m and the 24 rows. The row bus holds a row for four cycles, and in each of them the
sums select one quarter of the row (four values of m), fold it, multiply with eight MULT18X18D and
add the quarter into the totals with the quarter's share of SumET and its saturation. The row is
not copied into the sums. A two-bit count that starts with ``row_valid`` selects the quarter, which
is registered before the fold. The folded terms and their factors go straight into the
multipliers' input registers, and the products are added in pairs as they leave the multipliers'
output registers, because the route from the DSP row leaves time for one carry chain only. The
totals of row 23 are complete at k = 133, the results are taken there, and MET follows at k = 144.

Jets
~~~~

The candidate ports are registered beside the sums (the landing), with φ[1:0] only, because a lane
owns its four columns (φ = 4·lane + φ[1:0]). The window flag and ``max(HT_THRESHOLD, 1)`` are
registered once for every four lanes. A landed candidate counts when it is valid, in the window and
its ET is not zero and reaches ``HT_THRESHOLD``, which is one comparison of {valid, window, ET}
against {1, 1, max(HT_THRESHOLD, 1)} and thus one carry chain. The threshold copy follows
``HT_THRESHOLD`` a cycle late, which is outside the window because the settings load it at k = 50.

Each lane has two multipliers that form ET·COS and ET·SIN. The landed ET goes into their input
registers in the cycle after the landing, or zero when the candidate does not count, with the COS
and SIN of its φ picked from the lane's four table entries. The products leave the multipliers'
output registers into sums of lane pairs, the pairs are added in parts of three, three and two
pairs, and the three parts go into the totals, so that no step after the DSP row adds more than
three terms. The ET and saturation of the counted candidates are added in lane pairs straight from
the landing registers and then in halves of eight lanes, and go into their totals two cycles ahead
of the products.

Magnitudes
~~~~~~~~~~

MET and MHT share one ``magnitude`` block, because MET runs from k = 133 to 144 and MHT from 162 to
173. The block takes the totals of the towers on its start at ``tower_done`` and those of the jets
on its start at ``jets_done``. MET is registered at the end of its run and held until the copy to
the outputs, and MHT goes from the last step of the root straight to the output register. The block
takes the 20-bit components from bits 28 to 9 of the totals and saturates when a total is outside 20
bits or when the square sum reaches 2³⁸. A component is split into a signed 3-bit high part and an
unsigned 17-bit low part. The low square takes one multiplier, which registers the low part at its
input and whose product is registered in the fabric beside the sum of squares, and the high square
and the cross term high·low are small logic, so x² + y² comes from four terms through two carry-save
layers and one carry chain. The root takes its first three bits, the remainder and 3·root + 1 from a
64-entry constant table of the top six radicand bits, looked up by equality so that it becomes LUTs
rather than comparison chains, and then eight radix-4 steps of two bits each. A step makes three
trial subtractions, and a running 3·root + 1 keeps the third trial free of an adder. The result is
ready eleven cycles after the start.

MHT must be complete between the last candidate at k = 156 and the results at 174. The pipeline has
no cycle to spare:

===== =========================================================
k     Step
===== =========================================================
156   last candidate on a lane port
157   port landed
158   candidate counted, ET or zero and COS, SIN in the multipliers' input registers
159   products in the multipliers' output registers
160   sums of lane pairs
161   sums of the three parts
162   totals complete, magnitude starts
163   low parts in the multipliers, cross-term shares
164   low squares and cross terms registered
165   x² + y²
166   first three root bits, then step 1
173   step 8, the root goes straight to the output register
174   MHT on the output
===== =========================================================

Ports
~~~~~

======================== ========== ==== ===================================================
Port                     Bits       Dir  Meaning
======================== ========== ==== ===================================================
``event_cycle``          7          in   k mod 108
``row_valid``            1          in   row bus, a row every 4 cycles from k = 31
``row_eta``              5          in   η of the row; η = 0 starts the totals
``row_towers``           512        in   tower φ at bits 8φ+7 to 8φ, held for four cycles
                                         from ``row_valid``
``candidate_valid``      16         in   as for the sorter
``candidate_et``         16·14      in
``candidate_phi``        16·6       in   only bits 1:0 of each lane are read
``candidate_saturated``  16         in
``ht_threshold``         14         in   ``HT_THRESHOLD``
``sum_et``, ``met``      19 each    out
``ht``, ``mht``          19 each    out
``ex``, ``ey``           20 each    out  two's complement
``hx``, ``hy``           20 each    out  two's complement
``tower_saturated``      1          out  a tower of the event is 255
======================== ========== ==== ===================================================

Output framer
-------------

``output_framer #(SLOTS, PILEUP)`` builds the frames of both output links from the held results,
with the payload map of the specification. With ``SLOTS = 12`` slots 12 to 15 are zero, and the
pileup fields are filled only when ``PILEUP`` is set (the default for ``SLOTS = 16``).

The frame of an event is latched at k = 174: the status inputs, the header crossing and flags, and
the decision whether it is an error frame. It is an error frame when ``error_frames`` is set, or
when the crossing counter (``timing_valid``) was not valid at the event's k = 0 and at every cycle
since, with no core reset in between. Two events overlap, so the framer keeps one such flag for each.
An error frame has flags 3, a zero payload and the ``crossing`` input of k = 174 as its crossing
number, or 0 when the counter is not valid.

The header crossing of a frame with results is ``event_crossing``. An event without a good link
(``event_crossing_valid`` low) has no results and goes out as an error frame.

The payload is read in chunks of eight bytes. The CRC is linear, so each chunk's share is formed in
one cycle and folded into the CRC state in the next. Both steps are written as explicit XOR matrices,
which the framer derives from ``crc16_byte`` at elaboration, because synthesis turns the
byte-by-byte form into XOR trees about twice as deep.

========= ==================================================================
k         Step
========= ==================================================================
174       frame latched, chunk 0 loaded, symbol 0 (K28.5) prepared
175       CRC of header bytes 1 to 3, chunk 1 loaded, share of chunk 0
176–181   chunk shares folded into the CRC
182       CRC complete
174 + 2s  symbol s prepared (payload bytes from a chunk register that shifts)
175 + 2s  symbol s encoded, running disparity updated
176 + 2s  symbol s on ``frame_code`` with ``frame_strobe`` for one cycle
========= ==================================================================

The schedule decodes, the symbol enable and the chunk load and shift enables are registered a
cycle ahead. The registers that the enables read change only in cycles that prepare a symbol,
which alternate with the others, so their values a cycle ahead equal their values in the cycle of
use.

The running disparity of each link is carried from frame to frame and starts at RD− after a core
reset. After a reset the framer is silent until the next k = 174 and then sends whole frames only.

======================== ======== ==== =========================================================
Port                     Bits     Dir  Meaning
======================== ======== ==== =========================================================
result inputs                     in   the sorter and sum outputs above, held from k = 174
``bad_link_count``       6        in   sampled at k = 174
``input_error``          1        in   sampled at k = 174
``holdover``             1        in   sampled at k = 174
``playback``             1        in   sampled at k = 174
``event_crossing``       12       in   header crossing of the event, sampled at k = 174
``event_crossing_valid`` 1        in   a link of the event was good
``error_frames``         1        in   send an error frame
``crossing``             12       in   crossing counter, for error frames
``timing_valid``         1        in   the crossing counter is valid
``frame_strobe``         1        out  one cycle per symbol, at k = 176 + 2s
``frame_symbol_index``   6        out  s
``frame_code``           20       out  {link 1 code, link 0 code}, bit 0 sent first
======================== ======== ==== =========================================================

Resources
---------

Figures from ``make ooc-sorter``: Yosys 0.69 ``synth_ecp5 -nowidelut`` and nextpnr-ecp5 0.11.1 out
of context at 160 MHz on four seeds. LUT4 and CCU2C are counted before packing, TRELLIS_COMB and FF
after it. The energy sums row is from the tree of 51fd834 (runs/sums_flip_flops).

================= ===== ===== ============ ===== ========== ===================
Unit              LUT4  CCU2C TRELLIS_COMB FF    MULT18X18D fmax (MHz)
================= ===== ===== ============ ===== ========== ===================
sorter, 12 slots  2,075 376   2,957        2,484 0          197.0 to 205.3
sorter, 16 slots  3,310 478   4,424        3,930 0          172.3 to 194.5
energy sums       2,300 914   4,518        2,458 42         166.0 to 175.0
output framer     1,063 17    1,123        295   0          183.6 to 197.8
================= ===== ===== ============ ===== ========== ===================

The sorter and the framer of both links take 4,080 TRELLIS_COMB for twelve slots against the 9,500
LUT4s of the resource plan, whose sorter figure assumed 312 comparisons. The energy sums take 4,518
against a plan of 3,000 and 42 of their 68 multipliers: the per-lane jet products and their adder
tree are the larger part. Every multiplier of the sums uses its own input registers, and all but
the two low squares their output registers, so no path carries the 3.07 ns of the array between
two fabric routes. The limiting paths are the magnitude's first root bits and the count decision
into the input registers of the jet multipliers.

Verification
------------

``make results-test`` lints the four modules with Verilator, generates vectors from the model for 12
and 16 slots, and runs the sorter, the sums and the framer together in Verilator and in Icarus.
The testbench compares the sorter and sum outputs at k = 174 of every checked event and every
framer code word, at its cycle, with the model, and fails on an unknown output after reset.

The multipliers are MULT18X18D instances (``registered_multiplier``), so the simulators need the
behavioural model in ``sim/ecp5/arithmetic_models.sv``. It models the A, B, pipeline and output
registers on CLK0 with CE0, RST0 and a synchronous reset, signed and unsigned operands, and
registers that start at zero, and it stops the simulation at the first clock edge of an instance
with any other setting or with SOURCEA or SOURCEB high. A model that ignored the sign of B or the
output register made the physics case fail on Hx and Ex.

=========== ==================================================================================
Case        Content
=========== ==================================================================================
physics     ten clustered images with pileup, back to back, with bad links, holdover, playback
crowds      equal ETs, 40 jets, saturated jets, ET-0 candidates, HT at the threshold, no jets
bursts      the lanes' own schedule, and every lane at seven-cycle spacing up to k = 156
limits      MHT just below, at and above 524,287, a saturated Hx, components of opposite sign
errors      error frames, events without a good link, the counter invalid at k = 0, a core
            reset in mid-event
losses      four candidates of one lane on consecutive cycles, a candidate after the window
corrupted   wrong expectations on purpose; the test requires this case to fail
=========== ==================================================================================

A separate testbench runs the magnitude block alone on 733 component pairs: exact squares and their
neighbours up to the largest root, both component limits, forced saturation and random values.
MET cannot reach the saturation limit from 8-bit towers, so its limits are covered there.
