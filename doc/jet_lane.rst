Jet lanes and event image
=========================

The event image reads row η of the 32 deskew FIFOs at k = 27 + 4η, replaces missing entries by
zeros and sends the 512-bit row to the sixteen jet lanes and the energy sums at k = 31 + 4η. Lane k
owns the seeds at φ = 4k to 4k+3. It decides the four seeds of a row together, and it computes the
window, strips, pileup and calibration only for a seed that is a local maximum. Because the four
seeds of a lane lie in each other's window, a lane finds at most one jet a row and its jets are at
least five rows apart. Each lane sends at most one candidate a cycle, and every candidate of an
event is on the lane outputs by k = 155.

Row bus
-------

All signals are registered in the event image and belong to the core clock.

===================== ====== =================================================================
Signal                Bits   Meaning
===================== ====== =================================================================
``row_valid``         1      one cycle per row, at k = 31 + 4η
``row_eta``           5      η of the row
``row_towers``        512    tower φ at bits 8φ+7 to 8φ, zeros for a missing link
``row_scale``         33     ``SCALE[η][d]`` at bits 11d+10 to 11d
``row_calibration``   12     ``CAL[η]``
``row_cyclic_valid``  1      one cycle per row, at k = 39 + 4η
``row_cyclic_eta``    5      η of the row the flags belong to
``row_cyclic``        4      bit i set when the row is cyclic at the value of tower φ = 60+i
===================== ====== =================================================================

The cyclic flags leave eight cycles after their row. They need a comparison of the 64 towers with
each of the four seam values, one value a cycle, so they cannot travel with the row. Only lane 15
uses them, and it needs them only when the seed row is decided, four rows later.

The settings of each row travel with the row, so that the selection of 24 rows of 45 bits is made
once in the event image instead of in every lane. An in-lane selection from the full tables takes
960 LUT4s in synthesis.

Event image
-----------

Ports
~~~~~

========================= ======= ==== =============================================================
Port                      Bits    Dir  Meaning
========================= ======= ==== =============================================================
``event_cycle``           7       in   k mod 108
``timing_valid``          1       in   the event cycle is valid
``REQUEST_COPIES``        param        copies of the read request: 1, 2 or 4 (links 0-7, 8-15, 16-23, 24-31)
``read_enable``           copies  out  read request to the deskew FIFOs, a cycle ahead of the read
``read_slot``             5 each  out  η (0 to 23), or 24 for the frame status
``read_data``             512     in   link L at bits 16L+15 to 16L, two cycles after the request
``read_missing``          32      in   entry absent, outside the occupancy window, or not aligned
``read_zeroed``           32      in   towers of the row were zeroed by the receiver
``read_bad``              32      in   status slot: an error found after the towers were used
``table_write_enable``    1       in   write a row of a settings bank
``table_write_bank``      1       in   bank of the write
``table_write_row``       5       in   η of the write
``table_write_data``      45      in   ``CAL[η]`` at bits 44 to 33, ``SCALE[η][d]`` at bits 11d+10 to 11d
``table_bank``            1       in   current bank, taken by an event at k = 24
``row_sums_valid``        1       out  copy of ``row_valid`` for the energy sums
``row_far_towers``        512     out  far copy of the row for the lanes of the other half, links
                                       0-3, 12-19 and 28-31 only, the rest zero
``bad_link_mask``         32      out  links bad in the event
``bad_link_count``        6       out  number of bad links
``event_crossing``        12      out  header crossing of the lowest-numbered good link
``event_crossing_valid``  1       out  at least one link is good
========================= ======= ==== =============================================================

The row bus signals of the table above are outputs as well.

Operation
~~~~~~~~~

The image requests row η at k = 26 + 4η and the status at k = 122. Each FIFO registers the request,
reads at k = 27 + 4η (123) and registers the data at the end of that cycle, so the data are valid at
k = 28 + 4η (124). The request is decided at k = 24 + 4η and registered once before its copies take
it. An event is read only if ``timing_valid`` is high at k = 24, the cycle that decides its row 0
request, and it stays active until ``timing_valid`` falls. The FIFO data of link L become
towers φ = 2L and 2L+1. A link is bad in the event when any of its row entries is missing or
zeroed, or when its status entry is missing or bad. The four status outputs are registered at
k = 126 and hold from k = 127 to the next event's k = 127. The counts and the lowest good link are
formed in groups of four links at k = 124, for each half of the links at k = 125 and for the event
at k = 126.

``DISTRIBUTION_STAGES`` (0, 1 or 2, default 2) sets how many of the three registers between the FIFO
data and the lanes lie after the row assembly. The others hold the FIFO data in front of it, so the
row reaches the lanes at k = 31 + 4η for every value, and the cyclic flags at k = 39 + 4η. Only the
last register, the bus, is loaded once a row (at k = 30 + 4η) and holds the row for four cycles. The
energy sums rely on that hold and read one quarter of the row in each of the four cycles. The
registers in front of the bus take their input every cycle, and the row assembly replaces the data
of a missing link by zeros through the flip-flop reset, driven by ``read_missing`` of that link.

The cyclic unit compares the row on the bus (k = 31 to 34) with the value of φ = 60+i in cycle i,
reduces every group of four ring-consecutive equality bits to one bit and then ANDs the 64 bits over
two cycles. The four values are taken from the row at k = 29 and reach the comparators through a
shift register and one copy for each 8 towers, two registers in all, because they start on links 30
and 31 at one edge of the die and are compared along the whole bus.

The image holds two banks of the settings rows in distributed RAM (48 rows of 45 bits, at address
{η[4:3], bank, η[2:0]}). The settings block writes a row into the bank that no event uses, and the
image registers the write port once before the RAM, so a row lands two edges after the settings
block decides it. An event takes ``table_bank`` at k = 24, the cycle that decides its row 0 request,
and reads all its rows from that bank. The row is read at k = 26 + 4η from a copy of the request
slot into a register that holds it until the bus register of the settings takes it at the end of
k = 30 + 4η, with the towers, so no other register lies between the RAM and the lanes. A bank is
therefore in use from k = 24 to k = 118 of each event that took it. The settings block keeps its
row writes out of that window (see the specification, Settings).

Placement
~~~~~~~~~

The image spans the die. Its inputs come from the deskew FIFOs next to the input banks on the left
and right edges, and its row bus reaches lanes spread across the die. No register of the image may
therefore drive flip-flops on both edges, or an enable of a whole row, in one cycle:

* Each request copy drives only the request registers of its FIFOs, and the image's own read
  pipeline and the settings index take copies of their own. All copies take the request from one
  register a cycle earlier, so each copy can be placed between the middle of the die and its
  links. With ``REQUEST_COPIES`` = 4 each bank of eight links has its own copy.
* The registers in front of the bus have no enable. The bus takes its load enable from a flip-flop
  per link.
* Each link accumulates its missing and zeroed rows next to its FIFO, from row flags of its own.
* The per-link flip-flops take their controls from a copy for each bank of eight links, and the
  bank copies take the inputs of the registers they stand in for, so no decoding has to cross the
  die in front of them and no flip-flop drives more than eight copies.
* The status steps before the last one run every cycle without an enable and are sampled after the
  status read.
* Lanes 0, 1, 6 and 7 take the towers of links 12-19 and 28-31 from the right half of the die, and
  lanes 8, 9, 14 and 15 those of links 0-3 and 12-15 from the left half (``row_far_towers``). These
  16 links have a second register chain from the row assembly, with a load enable of its own per
  link, so that the bus of every link stays beside the lanes of its own half. With two distribution
  stages the first far register is loaded once a row at k = 29 + 4η and the second follows it
  every cycle. The far copy matches the bus only at k = 31 + 4η, the cycle in which the lanes take
  the row, and the lanes use it only then.
* None of these copies has a reset. They copy registers that are reset, so they hold reset values
  a cycle later, and no reset net has to reach them across the die.

These copies carry a ``keep`` attribute, because synthesis would otherwise merge registers with
equal inputs, also across the image and the FIFOs. With Yosys 0.69 and ``synth_ecp5`` the attribute
holds a copy only when the copy is a variable of its own, assigned in an always block of its own
that carries the attribute. Copies held as bits of one vector or as elements of one array were
found merged in the netlist, even when each element had a block of its own, unless they had an
asynchronous reset. Every copy is therefore a variable declared in a generate block of its own. A
register without the attribute that equals a kept copy is merged into the copy.

Jet lane
--------

Ports
~~~~~

========================= ===== ==== ===============================================================
Port                      Bits  Dir  Meaning
========================= ===== ==== ===============================================================
``LANE``                  param      0 to 15; lane 15 applies the cyclic-row exception
row bus                         in   as above; the lane reads columns φ = 4k−7 to 4k+10, wrapped
``row_far_towers``        512   in   used for the columns on the other half of the die (φ < 32 for
                                     lanes 8-15, φ ≥ 32 for lanes 0-7)
``seed_threshold``        8     in   ``SEED_THRESHOLD``, used from k = 57 to k = 133
``candidate_valid``       1     out  a jet, at most one a cycle
``candidate_et``          14    out  jet ET, 16383 when saturated
``candidate_eta``         5     out  seed η
``candidate_phi``         6     out  seed φ
``candidate_pileup``      11    out  ``min(PU, 2047)``
``candidate_saturated``   1     out  a window tower is 255
========================= ===== ==== ===============================================================

Landing
~~~~~~~

Every lane registers its part of the row bus before any logic: its 18 columns, ``row_valid``,
``row_eta``, the settings and, in lane 15, the cyclic flags. The lane therefore runs one cycle behind
the bus, and every route from the event image ends in a flip-flop beside the lane. The landing
registers and the registers that follow the row position, η and parity carry a ``keep`` attribute.
These registers are the same in every lane, and without it synthesis merges them into one set, and
shares the decodes of ``row_eta``, so that one lane drives the others across the die. The column
registers have no such attribute, and synthesis merges most of those of the columns that
neighbouring lanes share (92 of the 288 landed columns remain), so one register can feed the
windows of two lanes.

The scale and calibration of a row are written into the lane's settings RAM (see Row buffer) in
the landing cycle, because the bus holds them only up to the cycle in which the lanes take the row.

Each lane is reset by its own copy of the core reset, which the core assembly asserts with
``core_reset`` and releases two edges after it.

Seed stage
~~~~~~~~~~

The 18 landed columns of a row are loaded into a shift register that moves one column a cycle, so
the same logic serves seed positions 0 to 3 in the four cycles after the landed ``row_valid``. For each position
four pipeline stages form the maximum of the nine towers of the seed row around the seed, and the
comparisons with the four towers to the left (greater or equal) and to the right (strict). Lane 15
also forms the right-hand comparison in which the towers that wrapped to φ = 0 to 3 are greater or
equal.

The positions leave the row stage one a cycle. Each position that enters writes two LUT RAMs of
16 × 8 bits at an address that advances with every entry, so the same position of row r−k is 4k
entries back. One holds the row maximum, the other the pair maximum of rows r and r−1 at that
position (row 0 alone). The seed of an entering position is compared with the pairs of rows r−1
and r−3 (greater or equal), which cover rows r−1 to r−4. Rows below row 0 belong to the event
before, so the pair of row r−1 is not compared in row 0 and that of row r−3 not in rows 0 to 2.
The read address runs one entry ahead of the write address, so every read is registered and is at
hand in the cycle of its entry.

Only one position of a row can pass its own row test, because the four seeds lie in each other's
window. In lane 15 a seed that passes the strict test also passes the relaxed one. The history
therefore keeps one record per row, for the row that is entering and the five rows before it:

============== ==== ==========================================================================
Field          Bits Meaning
============== ==== ==========================================================================
seed           8    seed of the position that passed its entry tests, otherwise of position 0
position       2    its position
test           1    local-maximum test so far (two bits in lane 15, strict and relaxed)
saturated      1    the seed is 255
============== ==== ==========================================================================

The record of the entering row is formed from its row test, the comparisons with the rows below
and, for rows 20 to 23, the threshold. When a position of row r enters, the record of each of rows
r−1 to r−4 whose position it is compares its seed with the row maximum (strict), and a failed
comparison clears its test bits. After the last position of a row the records move down by one
row, so a seed has seen every row of its window once row r+4, or row 23, has entered.

One cycle after the last position of row r (the token), the record of seed row r−4 is in the fifth
row. Its test bit, position and saturation are registered with its seed, and in the next cycle the
seed is compared with the threshold. After row 23 the records move down once a cycle, and seed
rows 20 to 23 are taken from the fifth row one a cycle (the drain) instead of waiting for the gap
rows of the schedule. The drain has no seed values at hand, so their threshold comparison is made
when they enter the history (k = 116 to 131) and ANDed into the test bit. A seed passes only if it
is at least 1, so a row of zeros never decides anything. The threshold is used from k = 57 (seed
row 0) to k = 133 (seed row 19). Each lane takes it, with a zero replaced by 1, into a register of
its own that carries a ``keep`` attribute, one cycle after the settings load it at k = 50, so no
lane reads the threshold or its zero test across the die.

Lane 15 keeps the cyclic flags of the last eight rows and picks the relaxed test bit of a record
whose row is cyclic at its seed's value.

Row buffer
~~~~~~~~~~

For each row and position the lane forms h (the nine towers φ−4 to φ+4), p (φ+5 to φ+7) and m
(φ−7 to φ−5) in two adder stages and adds them to the prefix sums over the rows of the event. The
prefix sums are kept modulo 2\ :sup:`15` for h and 2\ :sup:`13` for p and m, the widths of the
largest window (20,655) and strip (6,885), so every sum over consecutive rows is the difference of
two prefix sums. Rows outside the event are handled by clamping the row to 23 and reading zero below
row 0. The sums of a position return to the adders four cycles later, for the same position of the
next row, through three delay registers. The last of them is cleared by its synchronous reset in the
cycle before row 0 arrives, so the sums of an event start from zero without a mask.

Two memories of 256 words hold the prefix sums at address {event parity, η, position}, one as
{h, p} and the other as {h, m}, 28 bits each. The event parity keeps the last rows of an event apart
from the first rows of the next, which arrive while the last jets are read. Row 31 of each parity
holds zeros and stands for every row before row 0, so a read of row s−5 or s−8 below row 0 is
directed there and the memory output needs no mask. The write port writes in every cycle. A cycle
without a row writes zeros to row 31 of the other parity, the one that the next event will use, so
the zero rows are rewritten between events and do not depend on the initial contents of the
blocks. A 16 × 45 LUT RAM keeps
the settings of each row at slot (η + 8·parity) mod 16. A row is needed for at most 12 rows after it
arrives, and any two rows that share a slot are at least 16 rows apart in the stream.

Each memory is built from two DP16KD (``row_memory``), one for bits 27 to 10 and one for bits 9 to 0,
so a lane takes four blocks. Both ports of a block are 18 bits wide (1024 × 18), port A writes and
port B reads. A word is then 18 bits on either port and is stored and read on the same data
pins, so the lanes depend on no ordering between ports. The 512 × 36 mode would take one block a
memory, but it forms each word from both ports, and the order of the two halves that Yosys assumes
for it has not been checked against the device (nextpnr lowers the PDPW16KD primitive of that mode
with the halves the other way round). In the 18-bit mode address bits 13 to 4 select the word and
bits 1 and 0 are the byte enables of a write, as Yosys maps the mode when it infers a block RAM. The
blocks are instantiated, because Yosys picks the 36-bit mode for a 256 × 28 memory.

A read is enabled only when the jet stage reads. The memory read register is followed by one more
register, with nothing in between, so that the 4.26 ns clock-to-output of the DP16KD is followed by
a route only. The block's own output register (``REGMODE`` ``OUTREG``) is not used in the RTL,
because the simulation model of the block covers only the ``NOREG`` setting. The whole-design
synthesis moves the extra register into it afterwards (``tools/ram_outreg.py``), which it does only
for a plain flip-flop without reset or enable, so no mask or clear may be placed on that register.

Jet stage
~~~~~~~~~

A local maximum waits in a single entry until row min(s+7, 23) of its event is written. The next
local maximum of the lane comes at least five rows later, when the entry is free again. The jet
stage then reads the two memories three times:

==== ================================ ===========================================
Read Memory {h, p}                    Memory {h, m}
==== ================================ ===========================================
1    row min(s+4, 23)                 row min(s+4, 23)
2    row s−5, zero if s < 5           row s−5, zero if s < 5
3    row s−8, zero if s < 8           row min(s+7, 23)
==== ================================ ===========================================

With P(r) the prefix sum through row r, W = P\ :sub:`h`\ (s+4) − P\ :sub:`h`\ (s−5), strip 0 is
P\ :sub:`h`\ (s+7) − P\ :sub:`h`\ (s+4), strip 1 is P\ :sub:`h`\ (s−5) − P\ :sub:`h`\ (s−8), and strips 2
and 3 are the differences of p and m between rows s+4 and s−5. The larger strip of each pair and
then the larger of the two give the dropped strip, the lower number among equals, and the kept sum
is the total less the dropped strip. One MULT18X18D forms
``S_kept × SCALE``, the difference with W is floored at zero by the borrow of the subtraction, and a second MULT18X18D applies
``CAL``. Each multiplier (``registered_multiplier``, a MULT18X18D instance) takes its operands
from fabric registers into its own input registers, and its product goes into a fabric register,
so no cycle holds both routes to the DSP row and the 3 ns of the array. The window is saturated exactly when the seed is 255, because a window tower of 255 needs a
seed of at least 255.

The jet stage relies on the takes of a lane being at least seven cycles apart, which the schedule
below gives (seed rows 16 and 21 are the closest pair). A jet's values therefore stay in the
register that first holds them. The window sum is used from its read register at x+10, and the
take registers give the row and parity of the scale read at x+7. A copy of them taken at x+7 gives
the calibration read at x+10 and the η, φ and saturation of the candidate at x+13. The pileup field
is held from x+10 to the candidate. A take less than seven cycles after the one before would
overwrite these registers before the earlier jet is done.

========== ====================================================================
Cycle      Step
========== ====================================================================
x          the entry is taken, read 1
x+1, x+2   reads 2 and 3
x+2 … x+4  the data of reads 1 to 3 leave the extra register; W and strips 2 and 3 are formed
           with read 2, strips 0 and 1 with read 3
x+5        larger strip of each pair, strip pair sums
x+6        dropped strip (larger of the two) and class, total of the strips
x+7        kept sum, scale of the class
x+8        kept sum and scale in the multiplier's input registers
x+9        ``PU = (S_kept × SCALE) >> 10``
x+10       ``J0 = max(W − PU, 0)``, pileup field, calibration of the row
x+11       J0 and calibration in the multiplier's input registers
x+12       ``E = (J0 × CAL) >> 8``
x+13       saturation and the ET-0 discard, candidate registered
x+14       candidate on the outputs
========== ====================================================================

Schedule
--------

For row η with ``row_valid`` at cycle t = 31 + 4η:

============ ================================================================
Cycle        Step
============ ================================================================
t            row landed
t+1          row loaded into the shift register
t+2 … t+5    seed positions 0 to 3, first max and sum stage
t+5 … t+8    prefix sums of positions 0 to 3 written to the row buffer
t+5 … t+8    positions 0 to 3 leave the max pipeline and are compared with the history
t+9          token of row η, seed row η−4 complete and taken from the history
t+10         seed row η−4 compared with the threshold
t+11         seed row η−4 decided
t+13         local maximum of seed row η−4 leaves the seed stage
t+14         earliest cycle its jet can start
============ ================================================================

A local maximum in seed row s ≤ 15 leaves the pending entry at t(s+7) + 9, when row s+7 is written,
and seed rows 16 to 18 leave when row 23 is written. Seed row 19 is decided at the token of row 23
and seed rows 20 to 23 in the drain after it, and they leave as soon as they are decided.

============ ===============================================
Seed row s   Candidate on the lane outputs (k)
============ ===============================================
0 to 15      82 + 4s
16, 17       146
18           147
19 to 23     132 + s (155 for row 23)
============ ===============================================

The last candidate of an event leaves one cycle before k = 156. The first candidate of the next
event cannot come before its k = 82 (190 of the previous one), so the candidates of two events never
mix.

Resources
---------

Figures from ``make ooc-lane``: Yosys 0.69 ``synth_ecp5 -nowidelut``, nextpnr-ecp5 0.11.1 out of
context at 160 MHz on the LFE5U-85F, speed 8, four seeds each, on the tree of a0ebd54 for the lanes
and of 485bbbf for the event image (runs/sums_flip_flops). LUT4s are counted by nextpnr before
packing (logic, carry and RAM LUTs), TRELLIS_COMB after packing. A lane holds 18 TRELLIS_DPR16X4:
12 for the settings and 6 for the row maxima and pairs. Lane 15 has one more for the cyclic flags.

================= ======= ============ ===== ===== ========== ====================
Design            LUT4    TRELLIS_COMB FF    EBR   MULT18X18D Achieved fmax (MHz)
================= ======= ============ ===== ===== ========== ====================
jet lane 15       1,215   1,423        1,378 4     2          165.5 to 174.3
jet lane 5        1,130   1,322        1,353 4     2          161.3 to 175.3
event image       1,368   1,398        2,936 0     0          248.5 to 264.5
================= ======= ============ ===== ===== ========== ====================

The limiting paths of the lanes are the block RAM output into its read register and the pending-row
test and the write slot into the read enable of the row memories.

Verification
------------

``make lane-test`` drives the event image and all sixteen lanes from tower images through a
behavioural model of the deskew read ports and compares every candidate with ``model.jets``. The
vectors come from ``tests/unit/lane/make_vectors.py`` and contain the plateau and seam images of the
specification, seeds at η = 0, 5, 6, 17, 18 and 23 with and without a neighbour in a φ strip,
saturated towers, jets at rows 18 and 23 of every lane followed by jets at rows 0 to 4, random
pileup images, missing, zeroed and bad links, an event left out of the schedule and a core reset in
mid-event. Events follow each other without gaps. The settings reach the image and the lanes
through the settings block, which the testbench writes through its register port and commits
before the first event. Three settings sets are run (reset values, random tables with a threshold
of 9, and the largest calibration and scale with a threshold of 0), and the default set is repeated
for each value of ``DISTRIBUTION_STAGES``. A fourth run writes a second random set with a threshold
of 3 during event 39 and commits it at k = 60 of event 40, and every event from 41 on must match the
model with the second set and every earlier event with the first. The row settings are compared
with the set of their event on every row, so a mixed event fails.

The testbench models each deskew FIFO with its request register. It checks the read requests
against k = 26 + 4η and k = 122, the row bus and the cyclic flags against their cycles and the
expected rows, the status outputs at k = 127, and that each candidate is a model jet of its event
with equal ET, pileup and saturation, arrives by k = 156 and is never repeated, and that every model
jet arrives.
It also checks that no two seeds of a lane pass in one row, that no two positions of a row pass
their entry tests into the seed history, that no row arrives during the drain, that no local
maximum arrives while another waits and that the takes of a lane are at least seven cycles apart.
Four corrupted vector sets, a deadline of
k = 154, and a model that takes the second set one event late must each make the testbench fail.
A short run in Icarus, with unknown values
on the read ports outside a read, must pass. One run starts the block RAM models with random
contents (``+ram_random``), so that a row read before it was written in the event, such as a zero
row that was not rewritten, fails the comparison. Planted fault 14 of ``tests/mutations.tsv`` sends
the zero-row writes to the wrong parity and is caught only by that run.
