Specification
=============

The board takes the 24 η × 64 φ image of 8-bit tower ET for one crossing in every 36 on 32 input
links, finds jets and energy sums in a 120 MHz core, and sends the twelve highest jets and the sums
on two output links. The last output bit of an event leaves exactly 96 crossings after its first
input bit. For every accepted own crossing the towers and results are also sent as UDP packets over
Gigabit Ethernet, which carries the register protocol as well.

The Python package ``model`` implements the algorithm, the link frame and the input error rules of
this chapter bit-exactly. The RTL is checked against it, and trigger efficiencies are computed from
it.

Units
-----

Time is counted in crossings, core cycles and line bits, so every rule holds at any bunch clock
frequency. The nanosecond figures in this manual use a bunch clock of 40.08 MHz.

=========== ============================================ ========================
Unit        Definition                                   Value at 40.08 MHz
=========== ============================================ ========================
crossing    bunch clock period                           24.95 ns
line bit    1/15 crossing                                1.663 ns (601.2 Mb/s)
core cycle  1/3 crossing, 5 line bits                    8.32 ns (120.24 MHz)
lane cycle  4 line bits                                  6.65 ns (150.3 MHz)
event       36 crossings, 108 core cycles, 540 line bits 898.2 ns
orbit       3,564 crossings, 99 events                   88.9 µs
=========== ============================================ ========================

Figures of the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three figures of the requirements cannot hold together with the rest of the design. In each case
the external figure is kept and the arithmetic is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Requirement
     - Kept
     - Arithmetic
   * - 600 Mb/s, 540 line bits in 900 ns
     - 15 line bits per crossing, 36 crossings per frame
     - The line rate follows the bunch clock, as the upstream boards send it. At 40.08 MHz a frame
       is 898.2 ns at 601.2 Mb/s. Both quoted figures hold only at exactly 40 MHz.
   * - Level-1 accept a fixed 10 µs after its crossing
     - ``ACCEPT_OFFSET`` register, default 400
     - 10 µs is 400.8 crossings at 40.08 MHz and 400 at 40.00 MHz, so no fixed whole number of
       crossings fits both (see `Accept offset`_).
   * - greater-than against one half of the window and greater-or-equal against the other, so
       that a flat plateau gives exactly one jet
     - exactly one jet for a flat plateau
     - A split by offset is the same at every φ. In a row that is uniform around the ring every seed
       meets the same comparisons, so either all 64 seeds pass or none does, and no split into
       halves gives one jet. The cyclic-row exception departs from a strict half split on purpose.

Tower image
-----------

Tower ``T[η][φ]`` is an 8-bit unsigned ET with η = 0 to 23 and φ = 0 to 63. Its index is
η·64 + φ. The φ direction wraps modulo 64 and η does not. A position outside η = 0 to 23 is
absent. It counts as zero in every sum and is not part of any area. A tower of 255 is saturated.

The towers used by the algorithm are those after the link error rules of `Input errors`_, or the
playback towers when playback is enabled.

Jet finding
-----------

Seeds and local maximum
~~~~~~~~~~~~~~~~~~~~~~~

Every tower with ``T ≥ SEED_THRESHOLD`` (default 1, so a zero tower is never a seed) is tested as a
seed. Its window is the 9 × 9 block at dη = −4 to +4 and dφ = −4 to +4 (φ wrapped), restricted to
the η range. The seed is a local maximum when it passes the comparison with each of the other window
towers:

* strict (``T_seed > T``) where dη > 0, or dη = 0 and dφ > 0;
* greater or equal (``T_seed ≥ T``) everywhere else.

This offset split alone gives no jet for a row that is periodic around the φ ring, because every
seed then has an equal tower in its strict half. An order by index η·64 + φ fixes that case, but it
differs from the offset split at the seam and gives two jets for a plateau that crosses it: six
equal towers at φ = 63, 0, 1, 2, 3, 4 give jets at φ = 63 and φ = 4, which are five columns apart.
The rule therefore keeps the offset split and adds one exception.

**Cyclic-row exception.** Let the seed be at φ_s = 60 to 63 with value v. Its row is cyclic at v
when every group of four ring-consecutive towers of the row, {φ, φ+1, φ+2, φ+3} mod 64 for every
φ = 0 to 63, contains a tower equal to v. In a row that is cyclic at v, the comparisons with
dη = 0, dφ > 0 and φ_s + dφ ≥ 64 (the towers that wrapped to φ = 0 to 3) are greater or equal
instead of strict. No other comparison changes.

In a row that is cyclic at v, a seed of value v below φ = 60 always has an equal tower among its
four strict neighbours to the right, so it fails. Of the seeds of value v at φ = 60 to 63, only the
last one before the seam can pass. The event image computes the four cyclic flags of each row (for
the values at φ = 60 to 63) and sends them to the lanes on their own strobe, two rows after the row
itself (see the chapter on jet lanes and the event image).

The exception cuts a chain of equal towers that closes around the ring at the seam, in the same way
as an open chain ends at its last tower. A row of 5 from φ = 0 to 40 with a 9 at φ = 20 gives a jet
at φ = 40 under the offset split alone. A whole ring of 5 with a 9 at φ = 30 likewise gives a second
jet at φ = 63, and this is intended. With the 9 at φ = 62, the 5 at φ = 63 meets the 9 in its
greater-or-equal half and fails, so the row gives one jet.

============================================== =============================
Image (all other towers zero)                  Local maxima
============================================== =============================
row η = 10 uniform at 20                       one, at (10, 63)
whole image uniform at 7                       one, at (23, 63)
row 10 at 20 for φ = 0, 4, …, 60               one, at (10, 60)
row 10 at 20 for φ = 63, 0, 1, 2, 3, 4         one, at (10, 4)
row 10 at 5, with 9 at φ = 30                  two, at (10, 30) and (10, 63)
row 10 at 5, with 9 at φ = 62                  one, at (10, 62)
row 10 at 5 for φ = 0 to 40, with 9 at φ = 20  two, at (10, 20) and (10, 40)
============================================== =============================

Two seeds that lie in each other's window never both pass. A lane owns four adjacent seed columns,
so it finds at most one jet per row, and two jets of one lane are at least five rows apart.

Each lane keeps per-event prefix sums over the rows of its columns in two block RAM memories, and
forms the window and the four strips of a local maximum as differences of three reads. Running column sums
are not used, because the rows of two overlapping events would mix in them. The event image looks
up ``CAL[η]`` and the three ``SCALE[η][d]`` entries once per row and sends them with the row, so the
lanes hold no tables.

Window and strips
~~~~~~~~~~~~~~~~~

The window sum W is the sum of the in-range window towers (at most 81 × 255 = 20,655, 15 bits).
The window is saturated when any of its towers is 255. The window area ``A_win`` is 9 times the
number of in-range window rows.

Four 3 × 9 strips lie just outside the window. Each strip sum ``S_i`` covers its in-range towers
(at most 6,885, 13 bits), and its area ``a_i`` counts them.

===== ========= ================ ================
Strip Name      dη               dφ
===== ========= ================ ================
0     upper     +5 to +7         −4 to +4
1     lower     −7 to −5         −4 to +4
2     φ plus    −4 to +4         +5 to +7
3     φ minus   −4 to +4         −7 to −5
===== ========= ================ ================

The strip with the largest sum is dropped. Among equal sums the lowest strip number is dropped. The
other three are added into ``S_kept`` (at most 20,655, 15 bits). The dropped class d is 0 when
strip 0 is dropped, 1 for strip 1, and 2 for strip 2 or 3. Strips 2 and 3 have equal areas at
every η, so one class serves both.

Pileup rescale
~~~~~~~~~~~~~~

The kept strips cover 81 towers away from the η edges, the same as the window. Near an edge their
sum is scaled to the window area:

``PU = (S_kept × SCALE[η][d]) >> 10``  (floor, at most 20,655 × 1,536 >> 10 = 30,982, 15 bits)

``SCALE`` is a table of 24 × 3 entries of 11 bits with 10 fraction bits, loaded over the register
bus. Its reset value is ``round_half_up(1024 × A_win / A_kept)``, where ``A_kept`` is the in-range
area of the three kept strips at that η and class. The class matters because the upper and lower
strips are cut by the edge and the φ strips are not. At η = 0, for example, dropping the upper
strip leaves 30 towers (factor 1.5) while dropping a φ strip leaves 42 (factor 1.07).

=== ====== ==== ==== ==== ======= ======= ======= ======== ======== ========
η   A_win  a_0  a_1  a_2  kept 0  kept 1  kept 2  SCALE 0  SCALE 1  SCALE 2
=== ====== ==== ==== ==== ======= ======= ======= ======== ======== ========
0   45     27   0    15   30      57      42      1536     808      1097
1   54     27   0    18   36      63      45      1536     878      1229
2   63     27   0    21   42      69      48      1536     935      1344
3   72     27   0    24   48      75      51      1536     983      1446
4   81     27   0    27   54      81      54      1536     1024     1536
5   81     27   9    27   63      81      63      1317     1024     1317
6   81     27   18   27   72      81      72      1152     1024     1152
7   81     27   27   27   81      81      81      1024     1024     1024
17  81     18   27   27   81      72      72      1024     1152     1152
18  81     9    27   27   81      63      63      1024     1317     1317
19  81     0    27   27   81      54      54      1024     1536     1536
20  72     0    27   24   75      48      51      983      1536     1446
21  63     0    27   21   69      42      48      935      1536     1344
22  54     0    27   18   63      36      45      878      1536     1229
23  45     0    27   15   57      30      42      808      1536     1097
=== ====== ==== ==== ==== ======= ======= ======= ======== ======== ========

The columns ``kept d`` and ``SCALE d`` are for dropped class d. Rows η = 8 to 16 are equal to
row 7, and ``a_3`` equals ``a_2``. The kept area is ``a_1 + 2·a_2`` for d = 0, ``a_0 + 2·a_2`` for
d = 1 and ``a_0 + a_1 + a_2`` for d = 2. Fourteen
rows (η = 0 to 6 and 17 to 23) have an entry other than 1024. The table was generated with
``model.tables.default_scale()``, and no entry falls on an exact half.

Jet energy and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================================== ============ =========================
Step                                            Width        Rule
=============================================== ============ =========================
``J0 = max(W − PU, 0)``                         15 bits      floored at zero
``E = (J0 × CAL[η]) >> 8``                      19 bits      27-bit product, floor
jet ET ``= min(E, 16383)``                      14 bits      saturating
jet ET ``= 16383`` if the window is saturated   14 bits      jet marked saturated
pileup field ``= min(PU, 2047)``                11 bits      saturating
=============================================== ============ =========================

``CAL`` is a table of 24 entries of 12 bits with 8 fraction bits (reset value 256, a factor of 1.0).
A local maximum whose jet ET is zero is discarded. It is not a jet and is counted nowhere. A
saturated jet always has ET 16383 and is never discarded.

Sort
~~~~

Jets are ordered by ET, highest first, and among equal ET by index η·64 + φ, lowest first. The
first N are sent (N = 12 in this release, 16 in the later one). A slot without a jet is all zero,
which no jet can be, because a jet has an ET of at least 1. The jet overflow bit of the status is
set when the event has more than N jets.

Energy sums
-----------

As in the Jet/Energy Processor of the ATLAS Level-1 Calorimeter Trigger (paper on its Phase-I
upgrade, section II), total and missing ET are formed from all towers, and HT and missing HT from
the jets above a threshold.

The φ projections use two generated tables of 10-bit signed values:

``COS[φ] = round(511 × cos(2π(φ + 0.5)/64))``,  ``SIN[φ] = round(511 × sin(2π(φ + 0.5)/64))``

No value falls on an exact half. The tables are symmetric: ``COS[63−φ] = COS[φ]``,
``COS[φ+32] = −COS[φ]`` and ``SIN[φ] = COS[(15−φ) mod 64]``. For φ = 0 to 15, ``COS[φ]`` is
510, 505, 496, 481, 462, 438, 410, 379, 343, 304, 263, 218, 172, 124, 75 and 25.

``sat20`` clamps to −524,288 to +524,287. ``floor`` is an arithmetic shift. ``isqrt`` is the floor
of the exact square root.

================ ================================================== ======== =================================
Result           Definition                                         Width    Saturation
================ ================================================== ======== =================================
SumET            sum of all 1,536 towers (at most 391,680)          19 bits  524,287 if any tower is 255
Ex               ``sat20(floor(Σ T·COS[φ] / 512))``                 20 bits  as usual (magnitude ≤ 124,432)
Ey               ``sat20(floor(Σ T·SIN[φ] / 512))``                 20 bits  as usual
MET              ``min(isqrt(Ex² + Ey²), 524287)``                  19 bits  524,287 if any tower is 255
HT               ``min(Σ ET, 524287)`` over HT jets                 19 bits  524,287 if any HT jet is saturated
Hx               ``sat20(floor(Σ ET·COS[φ] / 512))`` over HT jets   20 bits  as usual
Hy               ``sat20(floor(Σ ET·SIN[φ] / 512))`` over HT jets   20 bits  as usual
MHT              ``min(isqrt(Hx² + Hy²), 524287)``                  19 bits  524,287 if any HT jet is saturated
================ ================================================== ======== =================================

The HT jets are all jets of the event (after the zero-ET discard) with ``ET ≥ HT_THRESHOLD``
(14 bits, default 40), not only the N that are sent. MHT is formed from the clamped 20-bit Hx and
Hy. The square sums need 40 bits.

Saturation
~~~~~~~~~~

A tower of 255 saturates the sums and jets as follows.

=============================================== ==================================================
Condition                                       Effect
=============================================== ==================================================
a tower of the event is 255                     SumET and MET are 524,287, status bit 9 is set
a window tower of a jet is 255                  jet ET is 16,383 and the jet is saturated
a jet of the event is saturated                 status bit 11 is set
an HT jet is saturated                          HT and MHT are 524,287 (Hx and Hy as usual)
a strip tower is 255                            no saturation, the value 255 is used
=============================================== ==================================================

Link frame
----------

Input and output links use the same frame of 54 8b/10b symbols (540 line bits, one event). The
frame carries 48 bits of header and 384 bits of payload, 432 data bits in all, and 432 × 10/8 = 540,
so there is no spare symbol.

======== ================== ==============================================
Symbol   Content            Notes
======== ================== ==============================================
0        K28.5              the only K code of the frame
1 to 5   header bytes 0–4   symbol 1+j carries ``h[8j+7:8j]``
6 to 53  payload bytes 0–47 symbol 6+k carries ``p[8k+7:8k]``
======== ================== ==============================================

The header is a 40-bit little-endian vector h:

========== ====== ====================================================
Field      Bits   Content
========== ====== ====================================================
crossing   11:0   crossing number, 0 to 3563
link       16:12  link number, 0 to 31 on inputs, 0 or 1 on outputs
flags      23:17  bit 0 output frame, bit 1 error frame, bits 6:2 zero
CRC        39:24  CRC-16 of the frame
========== ====== ====================================================

The CRC uses the polynomial 0x1021 with an initial value of 0xFFFF, no reflection and no final XOR.
Bytes are fed most significant bit first, header bytes 0 to 2 (symbols 1 to 3) followed by payload
bytes 0 to 47 (symbols 6 to 53), 51 bytes in all. The CRC is sent before the payload that it
covers, so a sender must hold the whole payload before symbol 4.

================================================================= =========
Check value                                                       CRC
================================================================= =========
ASCII ``123456789``                                               0x29B1
crossing 0, link 0, flags 0, zero payload                         0x2712
output error frame, crossing 0, link 0 (flags 3), zero payload    0x9829
output error frame, crossing 0, link 1 (flags 3), zero payload    0xAF68
================================================================= =========

**Tower order.** Link L carries φ = 2L and 2L + 1, so links 0 to 15 carry φ = 0 to 31 and links
16 to 31 carry φ = 32 to 63. Tower (η, φ) is payload byte ``2η + (φ & 1)``, so row η occupies
symbols 6 + 2η and 7 + 2η, with the even φ first.

**Bit order.** Symbols are sent in the order 0 to 53, so symbol s occupies line bits 10s to 10s + 9
of its frame. The 10-bit code word is ``c[9:0] = {j, h, g, f, i, e, d, c, b, a}`` and ``c[0] = a``
is sent first. Byte bit 0 is A. K28.5 is 0x17C at negative running disparity and 0x283 at positive
running disparity.

**8b/10b.** Symbols are coded with the tables of IEEE 802.3 clause 36. Running disparity continues
across frames, and every transmitter starts at negative disparity after its reset. A receiver
decodes with its current running disparity RD:

* a code in the RD column is valid, and data, K flag and the new RD come from the table;
* a code that is only in the other column is a disparity error, and data, K flag and the new RD
  come from that column;
* a code in neither column is a code error with data 0 and K flag 0, and the new RD is positive if
  the code has more ones than zeros, negative if fewer, and unchanged if equal.

The K codes K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7 decode as K codes. Any K code other than
K28.5 at symbol 0, and any K code at symbols 1 to 53, is a code error.

Input errors
------------

Each link is judged once per event. A link that is bad counts towards the bad link count (0 to 32)
of the event, and the input error bit is set when that count is not zero.

.. list-table::
   :header-rows: 1
   :widths: 50 35 15

   * - Condition
     - Towers
     - Link
   * - not aligned
     - all zero
     - bad
   * - row missing at its deskew read
     - that row zero
     - bad
   * - first code or disparity error at symbol s
     - towers at symbols ≥ s zero (all if s ≤ 5)
     - bad
   * - input frame with the error flag set
     - all zero
     - bad
   * - CRC mismatch, wrong link number, crossing number other than the previous frame's + 36
       (mod 3564), or no comma at the start of the next frame
     - used as received
     - bad

The errors in the last row of the table are found after the towers have been used, so the event is
only flagged.
The link is then zeroed from the next frame until it has realigned. With a clean stream a receiver
realigns within eight frames, and within 100 frames when two bad frames with at most one good frame
between them start a new scan.

The event crossing number is the header crossing number of the lowest-numbered link that is not
bad. If every link is bad, the event has no results and both output frames are error frames,
numbered with the core's crossing counter at k = 174.

Output frames
-------------

Output link o (0 or 1) sends one frame per event with link number o and flags 1, or flags 3 for an
error frame. The header crossing number is the event crossing number. An error frame has a zero
payload and a valid CRC, and its crossing number is that of the core's crossing counter when the
framer takes the results at k = 174, or 0 while the counter is not valid.

The frame of an event is an error frame unless the crossing counter was valid at the event's
k = 0 and has stayed valid since. An event that began during a core reset, or before the first BCR
after it, therefore never sends results that were formed from a partial event.

Payload map
~~~~~~~~~~~

Jet slot r (0 to 15) is the r-th jet of the sorted list. Link 0 carries slots 0 to 7 and link 1
slots 8 to 15, each at payload bit offset 36·(r mod 8):

====== ====== ======================================
Offset Bits   Field
====== ====== ======================================
+0     14     jet ET
+14    5      η
+19    6      φ
+25    11     pileup field
====== ====== ======================================

The map is the same for both releases, and both fit in 384 bits a link.

This release (twelve jets):

====== =========== ================================= ===================================
Link   Bits        Field                             Notes
====== =========== ================================= ===================================
0      0–287       slots 0–7                         pileup fields zero
0      288–307     Ex (20-bit two's complement)
0      308–327     Ey
0      328–347     Hx
0      348–367     Hy
0      368–383     zero
1      0–143       slots 8–11                        pileup fields zero
1      144–287     zero (slots 12–15)
1      288–306     SumET (19 bits)
1      307–325     MET
1      326–344     HT
1      345–363     MHT
1      364–379     status (16 bits)
1      380–383     zero
====== =========== ================================= ===================================

The later release (sixteen jets, each with its pileup estimate):

====== =========== ================================= ===================================
Link   Bits        Field                             Notes
====== =========== ================================= ===================================
0      0–287       slots 0–7                         pileup fields used
0      288–367     Ex, Ey, Hx, Hy                    as in this release
0      368–383     zero
1      0–287       slots 8–15                        pileup fields used
1      288–379     SumET, MET, HT, MHT, status       as in this release
1      380–383     zero
====== =========== ================================= ===================================

The results occupy 472 bits in this release (12 × 25 + 4 × 20 + 4 × 19 + 16) and 748 in the later
one (16 × 36 + 172), of 768.

Status word
~~~~~~~~~~~

====== =====================================================================
Bits   Content
====== =====================================================================
0      input error (bad link count not zero)
6:1    bad link count
7      holdover
8      playback (towers from the playback memory)
9      tower saturation (a tower of 255)
10     jet overflow (more than N jets)
11     jet saturation (a jet of the event is saturated)
15:12  zero
====== =====================================================================

In playback the bad link count and the input error bit are zero. Holdover forces error frames,
whose payload is zero, so bit 7 is never seen set in this release.

Timing pair and crossing counter
--------------------------------

Crossing x starts at a rising edge of the bunch clock at the board's pin. PLL_R aligns every third
core clock edge to these edges, and the core edge that starts a crossing is sub-crossing 0. The
timing unit finds that edge from the crossing reference, a 40 MHz output of PLL_R that rises half a
core period after it. Only the rising transition is used, because it lies half a core period from
every core edge, while the falling transition meets core edge 2 of the crossing. The sampler is held
high during the timing reset, so a reference that is already high at the release is not taken for
a rise. Once the phase is known, a rise seen at any other sub-crossing counts a reference error.
The phase is kept through a core reset. It is dropped in holdover and while the clock sequence runs,
and learned again from the first rise after the right side is running, because the core clock
changes source at the switch back while the reference stays on PLL_R.

The timing pair carries three bits per crossing at 120 Mb/s, in the order marker (always 1),
crossing reset (BCR) and Level-1 accept (L1A), one in each core-cycle slot of the crossing and
aligned to the start of the crossing at the pin. It is captured by a DDR input register on the core
clock, so each bit is sampled twice, and ``TIMING_SAMPLE_EDGE`` selects the rising or the falling
sample (default falling, near the middle of the bit). The rising sample is taken at the core edge
that starts the slot, half a core cycle before the falling one. Where the timing pair lags the bunch clock at
the pins, ``TIMING_SLOT_DELAY`` (0 to 2, default 0) moves the decode by whole core cycles, so the
marker is taken from slot ``TIMING_SLOT_DELAY``. Both registers are set before the first BCR,
because a change while the counter runs can misread the bits of one crossing. A marker slot that
reads 0 counts a timing error.

The crossing counter runs from 0 to 3563 and wraps. The crossing whose slots carried a BCR is
numbered ``BCR_OFFSET``. The counter shows that numbering from the first crossing edge after the BCR
has been decoded, and from then on it reads c during crossing c. A BCR at which the counter would
not have arrived at the same number by itself counts an orbit error and reloads the counter. The
counter is valid from the first BCR after a core reset.

The timing receiver (DDR capture, crossing phase, the decode of the three bits, marker check and
accept counters) is reset by the power-on reset and while PLL_R is unlocked (the timing reset),
but not by a core reset, so markers and accepts are checked and counted through a core reset. The
crossing counter, the event cycle and the own-accept test belong to the core and are reset with
it. A BCR decoded during a core reset is therefore not taken, and the schedule after the reset
follows the first BCR after the release, exactly as before it.

An accept that arrives while the crossing counter is not valid cannot be matched to a crossing and
is counted as unmatched. This includes every accept from the start of a core reset up to the first
BCR after it, an accept for an own crossing among them, because whether a crossing is own is known
only from the counter. An accept decoded in the cycle in which a core reset asserts is counted as
unmatched or not. One decoded in the cycle before is matched, but the reset clears the own-accept
test that follows, so it is counted in ``ACCEPT_COUNT`` only. An own accept decoded two cycles
before the reset is counted as own or not.

The own crossings of a board are those with ``(c − slot) mod 36 = 0``, where the slot is the
geographic address if it is below 36 and 0 otherwise. An enabled ``SLOT_OVERRIDE`` below 36
replaces it at a BCR (see `Schedule jumps`_), and one of 36 or more is ignored.
Because an orbit is 3,564 = 99 × 36 crossings, a board keeps the same crossings in every orbit.

Accept offset
~~~~~~~~~~~~~

An L1A in crossing x accepts crossing ``(x − ACCEPT_OFFSET) mod 3564``. It is an own accept when
that crossing is an own crossing. The accept arrives 10 µs after its crossing, which is 400.8
crossings at 40.08 MHz and not an integer, so the offset is a register (12 bits, default 400) and
can be set to 401. The own-crossing test and the ring lookup both use it, and every readout record
carries the crossing number of its event, so a wrong offset shows at once.

The own-crossing test compares the crossing phase with the offset modulo 36, which a pipeline of
nine stages forms. A written offset is taken into the test and into the crossing number together,
once the pipeline holds it, so an L1A decoded 10 or more core cycles after the register takes the
value uses it and an earlier one the old value.

Schedule jumps
~~~~~~~~~~~~~~

``INPUT_DELAY``, ``BCR_OFFSET`` and ``SLOT_OVERRIDE`` are applied together at the next BCR. Up to
that BCR the crossing counter, the event cycle and the slot in use (the own-crossing test and
``SLOT``) keep their old values, and all of them change at the first crossing edge that shows the
BCR's numbering. A write whose register takes the new value fewer than 15 core cycles before that
edge is applied at the BCR after it. While the crossing counter is not valid, ``SLOT`` shows the
slot that the next BCR will apply. A BCR can move the event schedule: the first BCR after a core reset, a BCR with an orbit error, and a BCR that
applies one of these registers. When it does, the output frame in progress is completed and idle
symbols follow. Where the symbol grid of the new schedule differs from theirs, the idles are moved
onto it by a filler of 1 to 13 bits, which is not a symbol, so the link partner realigns once on the
next K28.5, well before the first frame of the new schedule. The idle in the slot of symbol 53 takes the line to the running
disparity of the framer's next frame: it is D21.5 when the line is already there and a K28.5 of the
line's column otherwise. The frames are error frames up to and including the frame of the last
event whose cycle k = 0 came before the BCR. The same idles, re-phasing and steering are sent
during and after a core reset.

Every event whose k = 0 follows the BCR sends its frame at t_ref + 900 line bits. The output path
starts a frame only after a whole frame of strobes on the new schedule (108 core cycles), so a
frame start of the new schedule is always taken when it comes 140 core cycles (700 line bits) or
more after the start of the crossing that carried the BCR, and an earlier one can be missed. The
frame of the first event after the BCR starts 180 cycles after its k = 0, so only error frames
of events whose k = 0 came before the BCR can be missed.

Event schedule and latency
--------------------------

Both reference points of the latency are taken at the board's pins. ``t_ref`` is the nominal first
line bit of the earliest link at the input pins and is core cycle k = 0 of the event, and the last
output bit is counted when it leaves the output pins. Frames of one event arrive within one crossing
of each other, so link skews cover 0 to 14 line bits. When the upstream bit phase falls between two
core edges, ``t_ref`` is the core edge before the earliest first bit, which adds up to one more
cycle. Every link's first bit therefore lies in [k = 0, k = 3.8]. A frame whose first bit lies
outside that range may be read or counted missing, and one 6 to 30 crossings off is missing.

Events repeat every 108 cycles and overlap. The event cycle is derived from the crossing counter:

``frame_cycle = 3·((crossing − slot) mod 36) + sub_crossing``,
``k = (frame_cycle − INPUT_DELAY) mod 108``

``INPUT_DELAY`` is 7 bits (default 0). A write of 108 or more is ignored and the register keeps its
value.

=========================================================== ========================
Point                                                       Core cycle k
=========================================================== ========================
deskew read request of row η to every link                  26 + 4η
deskew read of row η of every link                          27 + 4η (rows at 27–119)
row η registered on the deskew read ports                   28 + 4η
deskew read request, read and data of the frame status      122, 123 and 124
row η on the row bus to the lanes and the sums              31 + 4η (row 23 at 123)
bad links and event crossing number of the event            from 127 to the next 127
every candidate of the event on the lane outputs            by 156 (155 as built)
sorter and sum results final and registered                 174, held to the next 174
output symbol s on the framer port (both links)             176 + 2s
first line bit of output symbol 0                           180 (900 line bits)
first line bit of output symbol 4 (the CRC)                 188
last line bit of the output frame                           288 (1,440 line bits)
=========================================================== ========================

Latency budget
~~~~~~~~~~~~~~

The budget follows the last input row and the results to the last output bit. Each stage has a fixed
cycle count. A stage that grows must be paid for by another.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Stage
     - Cycles
     - Done at
   * - input frame of the latest link, last bit (540 + 19 line bits)
     - 111.8
     - 111.8
   * - capture, comma alignment, decode, frame check and deskew write (six and a half lane cycles)
     - 5.2
     - 117
   * - deskew read margin (row 23 read)
     - 2.0
     - 119
   * - read register and row bus to the lanes
     - 4
     - 123
   * - seed stage for seed rows 19 to 23
     - 20
     - 143
   * - window sum, strips, pileup and calibration (jet stage)
     - 13
     - 156
   * - sorter merge, in parallel with the HT, MHT and MET tails
     - 18
     - 174
   * - payload hold until the framer starts symbol 0
     - 2
     - 176
   * - output FIFO, bit shift, gearbox and ODDRX2F
     - 4
     - 180
   * - output frame, 54 symbols of 2 cycles
     - 108
     - 288
   * - total (96 crossings)
     - 288
     -

The first output field that depends on the results is the CRC. Between the results at 174 and
symbol 4 on the framer port at 184, the framer has 10 cycles to pack the payload, compute the CRC
over 51 bytes and encode it.

Settings
~~~~~~~~

An event is processed with one set of ``SEED_THRESHOLD``, ``HT_THRESHOLD``, ``CAL`` and ``SCALE``,
and no event mixes old and new values. Register writes go to a shadow set, and a commit makes the
whole shadow set current at once. The core captures the current set at each event's k = 0 and
carries it down the pipeline with the event. Each consumer takes the event's values while it is
idle between events.

Setting               User                                  Used at k    Loaded at k
===================== ===================================== ============ ============
``CAL``, ``SCALE``    event image, at the row requests      26 to 120    14 to 25
``SEED_THRESHOLD``    seed stage of the lanes               57 to 133    30 to 56
``HT_THRESHOLD``      HT sums, as the candidates arrive     59 to 156    49 to 58
===================== ===================================== ============ ============
=======
The current set is kept in two banks. The table rows (``CAL[η]`` with ``SCALE[η][0..2]``, 45 bits)
of both banks are held in distributed RAM in the event image, and the two thresholds of each bank
in registers of the settings block. The shadow tables are held in distributed RAM in the settings
block, and register reads of the thresholds and tables return the shadow set. A register called
the bank select names the current bank. It changes only at an event's k = 0, so an event's set is
the one current at its k = 0.

===================== ===================================== ============ =========================
Setting               User                                  Used at k    Taken from the bank at k
===================== ===================================== ============ =========================
``CAL``, ``SCALE``    event image, at the row requests      26 to 118    24
``SEED_THRESHOLD``    seed stage of the lanes               57 to 133    50
``HT_THRESHOLD``      HT sums, as the candidates arrive     59 to 156    50
===================== ===================================== ============ =========================

The cycles are taken modulo 108, so each load falls between the last use for one event and the
first use for the next. The event image takes the bank select at k = 24, the cycle that decides the
row 0 request, reads row η of that bank at k = 26 + 4η and sends ``CAL[η]`` and ``SCALE[η][d]`` with
the row, so the jet stage uses the values of the event that the row belongs to. The settings block
loads both thresholds from the current bank at k = 50, inside the load windows of both users (30 to
56 and 49 to 58). While ``timing_valid`` is low, no event starts and the thresholds follow the
current bank in every cycle.

Commit
^^^^^^

A write of 1 to bit 0 of ``SETTINGS_COMMIT`` commits the shadow set. The settings block copies the
shadow rows into the bank that is not current, one row a cycle, and the shadow thresholds into that
bank's registers with the last row. The bank becomes current at the first k = 0 after the copy is
complete, or in the cycle after it while ``timing_valid`` is low. ``SETTINGS_COMMIT`` reads 1 from
the commit until that switch, and 0 after it.

An event reads its bank until k = 118, 94 cycles after it took the bank. The copy therefore writes
the idle bank only once 127 cycles have passed since an event last took it. The extra 33 cycles
cover an event stretched by a schedule move, and an event stretched further is one whose frame is
an error frame or has undefined content (see `Schedule jumps`_). After a switch at k = 0, the old
bank is free at k = 43, so a commit that lands while events run is in use at the latest 134 core
cycles (1.1 µs) after it lands: a copy of 24 rows that misses a k = 0 by one cycle, then a whole
event.

A shadow write or a second commit while a commit is pending starts the copy again from row 0, and
the switch waits for the new copy. The set that turns current is therefore the shadow set as it
stood throughout one whole copy, and every write made before the switch is part of it. While writes
keep arriving, the switch happens at the first k = 0 that finds a complete copy. A write of 0 to
``SETTINGS_COMMIT`` has no effect.

The copy and the switch are retained writes (see `Retained configuration`_). The retained-write
block before a core reset or a reference change clears the row write enable on the next edge and
the image's register of it on the edge after, freezes the bank select and sends the copy back to
row 0. A commit that landed before the block is
still pending after the reset or the holdover switch, and its copy runs again once the block is
lifted. The wait for a free bank (127 cycles), the copy and the wait for k = 0 make it current at
most 260 core cycles (2.2 µs) after the block is lifted, and before the first event if
``timing_valid`` is still low at the end of the copy. A commit write that meets the block is answered with status 3 and has no
effect, as every retained write is. A half-copied bank is never current, and the set in use never
changes except by a whole switch, so a write around a loss of the bunch clock is either in use
after the next commit or was answered with status 3.

Power-on
^^^^^^^^

The distributed RAM of both banks and of the shadow tables takes the reset values of the tables
from the bitstream, and the configuration loads them. The power-on reset, which follows every
configuration and no other event, clears a pending commit, selects bank 0 and loads the reset values
of both thresholds into the shadow and both banks. It does not rewrite the tables, which already
hold their reset values when it runs. No other reset touches the shadow set, the banks or the
commit, so the settings survive core resets and holdover.

Output bit phase
~~~~~~~~~~~~~~~~

A crossing is 15 line bits and a lane cycle 4, and the 300 MHz edge clock is 7.5 times the 40 MHz
feedback of PLL_R. The right lane clock can therefore take any of four bit phases against the
crossing after a lock, and a frame start on the 5-bit core grid can fall on any bit of a 4-bit lane
word. After every output reset (a core reset or a loss of lock of PLL_R), the phase of the right
lane clock against the core clock is measured to one line bit, and the output data is shifted by
0 to 3 bits before the ODDRX2F so that symbol 0 starts at 900 line bits. A measurement is accepted
after 8 consistent windows of 20 line bits and is then kept until the next output reset. A window
that disagrees later is only counted (``phase_error_count``), because measuring again while frames
are sent could move the output by a bit when a sample sits on a core edge. Alignment of the edge
clock divider alone is not relied on. The shift in use is reported in ``CLOCK_STATUS``.

Symbol 0 starts at exactly 900 line bits only while the right lane clock tree lags the core clock
tree by between δ − 0.83 ns and δ + 0.83 ns, where δ is the routed launch delay of the phase code
(1.25 ns in the whole design, so 0.42 to 2.08 ns). Every further 1.663 ns of lag moves the output
one line bit earlier, and every 1.663 ns less moves it one line bit later, the same after every
reset. Near either end of the range the measurement can take either of two positions after a lock.
The tools report neither tree delay, and no citable figure bounds their difference. The
measurement and its testbench are described in the clock and reset plan.

The core and right lane clocks come from one VCO (core ÷5, lane ÷4), so 4 core cycles are 5 lane
cycles and 20 line bits. Output data crosses from the core to the lane clock on the slot of this
pattern with the most setup margin, and the output frame counter on the lane side is reloaded from
the core's frame marker every frame.

Sizes and margins
-----------------

======================== ========================================================== ==============
Size                     Derivation                                                 Value
======================== ========================================================== ==============
frame                    (48 + 384) bits × 10/8                                     540 line bits
cycles per event         36 crossings × 3                                           108
row period               2 symbols × 10 line bits / 5 line bits per cycle           4 cycles
rows and header          24 rows × 4 + 12 header cycles                             108 cycles
seeds                    16 lanes × 4 columns, one seed a cycle each, 96 cycles     1,536
sorter comparisons       16 × 12 held + 16·15/2 among candidates                    312
(later release)          16 × 16 held + 120                                         376
sort key                 14-bit ET + 11-bit index                                   25 bits
deskew margin            read 27 + 4η minus latest write (16 + 4η + 3.8 + 5.2)      2.0 cycles
deskew entries           rows η and η + 16 share entry η mod 16, status in entry 8  16 entries
event ring               16 own events × 36 crossings                               576 crossings
largest accept offset    ring end 576 + 9 − copy 36 − margin 9                      540 crossings
readout copy             1,696 bytes / 16 bytes a cycle                             106 cycles
======================== ========================================================== ==============

The deskew figures follow a row through the receiver. Row η of a link ends at line bit
80 + 20η + o, where the start offset o is at most 19 line bits, and the receiver adds six lane
cycles and the half cycle of its falling-edge memory write (26 line bits), so the entry is written
by cycle 25.0 + 4η at the latest and 21.2 + 4η at the earliest. The event image requests the row a
cycle ahead, at 26 + 4η, and each FIFO registers the request, so that the broadcast to the 32
links has a cycle of its own. The entry is read directly on the core clock in the next cycle, so
it only has to be written before that read, and the margin of 2.0 cycles gives that. Each entry is
tagged with its frame, and the core takes the frame sequence through a two-stage synchronizer once per frame. A row whose entry belongs
to another frame is missing, and so is every row of a frame whose start was not seen in its window
before the row 0 read, which also catches a wrong ``INPUT_DELAY``. Row η + 16 overwrites the entry
of row η no earlier than cycle 85.2 + 4η, long after its read at 27 + 4η. The status entry shares
entry 8 with row 8, is written by cycle 119.0 (after the next comma) and is read at 123.

The readout copy of 106 cycles is shorter than the 108 cycles between two own crossings, so copies
never overlap.

Readout
-------

Event ring
~~~~~~~~~~

The event ring holds the towers, results and link status of the last 16 own events, one slot per
event, in block RAM 16 bytes wide. Each row of towers is written as it leaves the row bus, 16
towers a cycle from k = 32 + 4η, so the towers are those used by the algorithm. The link status
bytes are written at k = 126 and 127, the tag (the event crossing number of the frame headers) at
k = 127, and the two output payloads as sent at k = 177 to 182, after the framer has latched them
at k = 174. The slot is final from k = 182. It is taken over by the event 576 crossings later at
that event's row 0 on the row bus (k = 31, 585.3 crossings after this event's ``t_ref``), where its
tag is cleared a cycle before the first tower is written.

An own accept looks up the slot of the accepted crossing. The lookup succeeds when the tag equals
the accepted crossing and the results are final, and the copy to the derandomizer then starts
within 2 cycles. Otherwise the accept is counted as lost. An event without a good link has no tag,
so an own accept of it is counted as lost. At the end of the copy the tag is checked
again, and if the slot was overwritten in the meantime the record is discarded and counted as lost.
A copy that starts in a cycle in which the timing reset asserts is discarded and counted as lost in
the same way, because its accept number can hold part of the counter's clear.
A record is committed to the derandomizer only after that check, so a copy cut by a core reset
is never sent and its accept also counts as lost. The derandomizer pointers are not cleared by a
core reset, and records already committed are still sent.

The copy reads one 16-byte word a cycle, 106 words with the two headers. The tag is checked in the
cycle after the last ring read, and the record is committed with its last write, 112 cycles after
``l1a_own``. The next copy can start while that check is pending, so own accepts 36 crossings
(108 cycles) apart are both copied. An own accept that arrives while a copy still reads the ring is
counted as lost.

The accept must find its results final and its slot not yet overwritten. With ``L_in`` the number
of crossings from an event's crossing to its ``t_ref``, and ``l1a_own`` 6 to 8 core cycles after
the start of the L1A's crossing, this holds for ``59 + L_in ≤ ACCEPT_OFFSET ≤ 548 + L_in``, and
the supported range is ``59 + L_in ≤ ACCEPT_OFFSET ≤ 540``. At the default of 400 the input latency
``L_in`` may be up to 341 crossings, and at an offset of 420 the copy finishes at least 126 crossings
before the slot is overwritten.

The four accept counters are kept in the readout on the core clock. They are reset with the timing
receiver (the power-on reset and a loss of lock of PLL_R) and not by a core reset, and the readout's
core decoder answers for them. ``ACCEPT_LOST_COUNT`` counts a lookup miss, an accept during a copy,
a slot overwritten during the copy, a copy started at a timing reset and a copy cut by a core reset. The last is seen when the copier
falls idle with a copy neither committed nor discarded.

Derandomizer and rate
~~~~~~~~~~~~~~~~~~~~~

The derandomizer holds eight records. When it is full, or while the Ethernet domain is not ready, a
record is dropped and counted, and the next record sent carries the number dropped before it. The
real-time path never waits on the readout.

============================================================== =================================
Figure                                                         Value
============================================================== =================================
record (UDP payload of both packets)                           1,696 bytes
wire time (two frames, 66 bytes of overhead each)              1,828 bytes, 14.62 µs
sustained record rate                                          68.4 kHz
expected own accept rate (100 kHz / 36)                        2.78 kHz
worst case, every accept on own crossings                      100 kHz
towers alone at 100 kHz                                        1.23 Gb/s
derandomizer fill time at 100 kHz (8 / (100 − 68.4) kHz)       0.25 ms
records dropped at a sustained 100 kHz                         31.6 %
============================================================== =================================

Nothing bounds the share of accepts that fall on one board's crossings, and 100 kHz of full records
exceeds Gigabit Ethernet. The requirement stands, the README lists the limit of 68.4 kHz as not
met, and the drop count makes every loss visible.

The sender reaches the wire time exactly. It offers part 1 in the cycle after the transmit arbiter
has read the last byte of part 0, and the next record's part 0 in the cycle after the last byte of
part 1, so each frame follows the one before after the 12-byte gap alone and records waiting in the
derandomizer leave every 1,828 byte times. A record counts as sent, and its slot is freed, only when
the FCS of its part 1 has left the MAC. A reply or register response that is ready at the end of a
readout frame goes ahead of the next part, and that record then takes longer by the frame in
between.

The derandomizer is a dual-clock block RAM of eight entries of 128 words, written by the copy on the
core clock and read by the sender on the Ethernet clock. The write pointer and the drop count that
waits for the next record cross to the sender as a Gray-coded pointer and inside the record. The
read pointer, and a count of the records flushed by Ethernet resets, cross back Gray-coded. All
pointers are cleared only by the power-on reset. A record still being checked counts against the
space, so a new record is dropped when eight are committed or seven and one pending.

After an Ethernet reset the sender first flushes every record committed before the release,
including one that was cut on the wire. Each flushed record adds one, and the drops that it
carried, to the count carried by the next record sent, and each is counted in ``READOUT_DROPPED``.
Records committed after the release are sent as usual.

Record packets
~~~~~~~~~~~~~~

A record holds the towers and results of one accepted own event. It is sent as two UDP packets
from port 50002 to ``READOUT_DESTINATION_IP`` and ``READOUT_DESTINATION_PORT``, part 0 first, each
within a 1,500-byte MTU. Multi-byte fields are big-endian. The UDP checksum is 0.

Both packets start with a 16-byte header:

====== ===== ====================================================================
Offset Bytes Field
====== ===== ====================================================================
0      2     format, 0x0001
2      1     part, 0 or 1
3      1     slot in use when the L1A was tested as own
4      4     accept number (``ACCEPT_OWN_COUNT`` after counting this accept)
8      2     event crossing number (from the frame header)
10     2     records dropped since the previous record sent, saturating at 65,535
12     1     geographic address
13     1     jets per event, 12 or 16
14     2     bytes following the header in this packet
====== ===== ====================================================================

====== ====== ======================================================================
Part   Offset Content
====== ====== ======================================================================
0      16     output payload of link 0, 48 bytes, byte k = ``p[8k+7:8k]``
0      64     output payload of link 1, 48 bytes
0      112    link status, one byte per link
0      144    towers of rows 0–11, tower (η, φ) at 144 + 64η + φ
1      16     towers of rows 12–23, tower (η, φ) at 16 + 64(η − 12) + φ
====== ====== ======================================================================

Part 0 is 912 bytes and part 1 is 784 bytes. The towers are those used by the algorithm.

==== ==========================================================
Bit  Link status byte
==== ==========================================================
0    bad in this event
1    not aligned or row missing
2    zeroed by a code or disparity error
3    CRC, link number, crossing or next-comma error
4    error flag set in the input frame
7:5  zero
==== ==========================================================

As built, bit 4 is always 0, because the link receiver keeps no flag of the input frame. The
sender serves the transmit arbiter from two registered payload words, fetched ahead, so the
arbiter must read each datagram in order from byte 0, and not before the 56th cycle after it took
the datagram, by which time the first two words have been fetched.

Playback and spy
----------------

Playback memory
~~~~~~~~~~~~~~~

The playback memory holds 32 events of 1,536 towers in 24 block RAMs, three banks of eight. The
Ethernet port of each RAM is 4,096 × 4 bits, so a 32-bit word of the memory window takes one
nibble from each RAM of its bank. The core port is 1,024 × 16 bits and reads four consecutive
words (16 towers, a quarter row) a cycle. Line ``L`` of the core port (0 to 3,071) holds words
``4L`` to ``4L + 3`` of the window, so event e, row η, quarter q is line ``96e + 4η + q``. The
two ports have separate clocks and share no logic.

A played event is read at full rate, a quarter row a cycle. Quarter q of row η is addressed in
cycle 21 + 4η + q of the event, leaves the RAM's output register two cycles later, is taken from
its bank into a register and is then held in a register of four quarters, which therefore holds
it in cycles 25 + 4η + q to 28 + 4η + q. The
deskew read of row η (k = 27 + 4η) delivers its data in cycle 28 + 4η, and in that cycle all four
quarters hold the row.

The core port's outputs are registered before the three banks are merged. The register is
written as a flip-flop behind the RAM and moved into the RAM's own output register after
synthesis, because an unregistered RAM output (4.3 ns from clock to output in nextpnr's model)
leaves no time for more logic in the same cycle. The Ethernet ports of both memories are treated
the same way.
The substitution is a multiplexer on the deskew read bus in front of the event image. It selects
the held row instead of the link data, and zero instead of the missing, zeroed and bad flags of
every link. It is switched at the row 0 read (k = 27) of each event, so it covers the data cycles
28 to 124 of one event and nothing of the next. The multiplexer adds one LUT level between the
deskew read register and the image's first register and no cycle, so the schedule of the event
image and the latency budget are unchanged. At the status read (k = 123) the held row carries
the event crossing number in link 0's entry and zeros elsewhere, and the image takes it from
there as from a link.

=========================================================== ========================
Point of a played event                                     Core cycle k
=========================================================== ========================
decision to play, from ``PLAYBACK_CONTROL`` in use           0
line address of row η, quarter q                             21 + 4η + q
quarter q of row η in the row register                       25 + 4η + q
data of row η on the deskew read bus                         28 + 4η
event crossing number on the bus (status read data)          124
playback bit of the status word, sampled by the framer       174
=========================================================== ========================

At every k = 0 the sequence of ``PLAYBACK_CONTROL`` in use at that edge is applied. With enable
clear, or while the crossing counter is not valid, no event is played. With enable set, the
first played event is ``first``. Each following event is the next number, counted modulo 32, and
after ``last`` the pass ends, or starts again at ``first`` when loop is set. A pass from
``first`` = 30 to ``last`` = 1 therefore plays 30, 31, 0 and 1. A finished pass is forgotten in
any core cycle in which enable reads 0, so a write of 0 followed by a write of 1 starts a new pass
even when both land within one event.

A played event has no bad link, so its bad link count and input error bit are zero, and status bit
8 is set. Its crossing number is that of the own crossing that holds its frame cycle 0, which
lies ``INPUT_DELAY`` cycles before its k = 0. It is therefore an own crossing, and an own accept
at ``ACCEPT_OFFSET`` finds the played event in the event ring as it finds a live one. The value
of ``INPUT_DELAY`` used is the register's, so in the orbit after a write to it, before the BCR
that applies it, the number can be off by up to 35 crossings.

Spy memory
~~~~~~~~~~

A spy slot holds the 1,536 towers of an event as used by the algorithm (384 words), the payloads
of both output links (24 words) and the link status bytes (8 words). The towers are kept in 24
block RAMs laid out as the playback memory, except that the core port only writes, 512 × 32 bits
a RAM, so it writes half a row (eight words of a bank) a cycle. Tower word t of the spy (the word
of slot e at offset w below 384 is ``t = 384e + w``) lies in bank ``t / 4096``. The payloads and
the status bytes are kept in two more RAMs, 16 lines of 64 bits a slot, written by the core and
read by the Ethernet port one word at a time.

Slots are given at k = 0, in the order of the event stream, while the spy is armed and the
crossing counter is valid. The towers are taken from the deskew read bus after the substitution,
with a missing row read as zeros as in the event image, and row η is written in cycles 30 + 4η and
31 + 4η. The link status bytes follow the status read and are written in cycles 126 to 129. The
payloads are taken from the framer's payload registers in cycles 175 to 180, as they are sent,
so an error frame gives a zero payload. Link 0's six 64-bit chunks are written as they come and
link 1's in the six cycles after them, the last in cycle 187. Two slots are therefore in progress at a time
(the towers of an event and the payloads of the one before), and each keeps its own slot number.

A BCR that moves the schedule, or a core reset, ends the events in progress. A played event cut
this way is an error frame, and a spy slot given to such an event keeps whatever words were
written before the cut, while the slot counts as written.

The link status byte of a spied live event sets bit 0 when the link was bad, bit 1 when a row or
the status entry was missing, bit 2 when a row was zeroed and bit 3 for a frame error found at
the end of the frame. The receiver zeroes the towers of a frame with the error flag set in the
same way as after a code error, and its status entry has no bit for the flag, so such a frame sets
bit 2 and bit 4 stays 0. In a played event every byte is zero.

Register protocol
-----------------

Register requests are UDP packets to port 50001 of ``IP_ADDRESS``. The response goes from port
50001 to the request's source address and port. Multi-byte fields are big-endian and addresses are
word addresses of 32-bit registers (see the register map in the interface chapter).

====== ===== ================================================================
Offset Bytes Request and response header
====== ===== ================================================================
0      1     version, 2
1      1     kind: 0 request, 1 sequence query, in the response 0x80 + kind
2      2     sequence number
4      1     operation count n, 0 to 64
5      1     zero (header status in the response)
6      2     next expected sequence number in the response, zero in the request
====== ===== ================================================================

The operations follow the header. Each has an 8-byte operation header and then its data words.

====== ===== ================================================================
Offset Bytes Operation header
====== ===== ================================================================
0      1     code: 1 read, 2 write, 3 block read, 4 block write
1      1     zero (status in the response)
2      2     word count w, 1 for codes 1 and 2, 1 to 256 for codes 3 and 4
4      4     first word address, bits 31:16 zero
====== ===== ================================================================

A write or block write carries its w data words in the request and none in the response. A read
or block read carries none in the request and w words in the response. A block access reaches
addresses a to a + w − 1 in order, one word access each, and its status is that of the first word
access with a status other than 0, or 0. The response echoes every operation header with its
status, and an operation with an error returns zero data for the words it did not read.

The header status tells what happened to the request as a whole:

====== ==================================================================
Header Meaning
====== ==================================================================
0      executed now
1      repeat of the last executed request, the stored response is sent again
2      repeat of the last executed request, whose response is no longer stored, not executed
3      out of sequence, not executed
4      malformed (version, kind, length, operation code or count, a block past address 0xFFFF,
       response over 1,472 bytes), not executed
====== ==================================================================

====== ==================================================================
Status Word access status
====== ==================================================================
0      done
1      domain not ready, the access was not issued
2      no such register, or a write to a read-only register
3      cut off by a reset of the target domain, the access was not executed
====== ==================================================================

An access with a status other than 0 has no effect. The operations of a request are executed in
order, one word access at a time, and an error does not stop the ones after it.

Replay rule
~~~~~~~~~~~

A host repeats a request whose response was lost, and the network may lose, duplicate or reorder
packets, so a request must never be executed twice. The board keeps the next expected sequence
number ``E``, the source address and UDP port of the last executed request, whose sequence number
is ``E − 1``, and its response. Sequence numbers count from 1 to 65,535 and then wrap to 1. Every
response carries the sequence number of its request. Requests are taken one at a time, in order of
arrival:

* sequence number 0 is executed every time, leaves ``E`` and the stored response as they are, and
  is meant for reads,
* ``E`` is executed. When it is taken, ``E`` advances and the request counts as executed with no
  response stored, before its first operation is issued. Its response is stored when complete.
* ``E − 1`` from the source of the last executed request is answered with the stored response
  (header status 1), or, while none is stored, with header status 2 and no operations,
* any other number, and ``E − 1`` from another source or before the first request executed since
  power-on, is answered with header status 3, no operations and ``E`` in the header.

A sequence query (kind 1, no operations) is answered with ``E`` and changes nothing. ``E``, the
source and whether a request has executed are cleared by the power-on reset only. The stored
response is discarded by an Ethernet reset, so a request cut off by an Ethernet reset gets header
status 2 when it is repeated.

A host takes ``E`` from a query when it starts, and keeps one request outstanding at a time. It
repeats a request on a time-out with the same number. Header status 2 means that every operation
of the request was executed at most once and its results are lost, so the request is not sent
again. Header status 3 for the outstanding request means that it was not executed, and the host
sends it again numbered with the ``E`` of that response. A response with another sequence number
is a late duplicate and is dropped. A response to sequence number 0 cannot be told from a late
duplicate of an earlier one.

The rule holds under two conditions, which the board cannot check:

* Only one host sends sequenced requests. A second one can advance ``E`` between a request of the
  first host and its repeat, which then gets status 3 and is executed again. The source check only
  keeps a host from taking another host's results.
* No copy of a request outlives 65,533 further requests of its host, because after a wrap a late
  copy is taken as new. A host that gives up on a request waits for the same lifetime before it
  sends a query again, because the abandoned request could otherwise be executed under the ``E``
  of its next request.

The rule was checked with a Murphi model of one sequenced host, one host reading with sequence
number 0, a lossy network and Ethernet resets at any step (``make model``, described with its
counterexamples RP-1 to RP-4 in ``model/murphi/README.rst``). The power-on reset of the board is
not modelled. After it ``E`` is 1 again, and a request repeated across it can execute twice.

Access across clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register bus runs in the Ethernet domain and reaches each other domain through a tagged
handshake. The requester holds a 2-bit Gray-coded request tag per target domain and advances it by
one for each access. It writes the access fields no later than the edge that changes the tag and
holds them until the access is answered, and the target reads them without a synchronizer in its
cycle of execution. The target returns an acknowledge tag with a result (status and read data) that
is stable before the tag changes. The requester takes the result in the cycle in which its
synchronized acknowledge tag first equals its request tag. Each domain also sends a ready level,
which falls when its reset is asserted and rises on the second edge after the release, the same
edge on which the acknowledge tag is loaded.

* The requester issues an access only while the target's synchronized ready level is high. An
  operation that finds it low is answered with status 1 at once and is not retried, also in the two
  or three Ethernet cycles after a release before the requester sees the level rise.
* The requester issues no access to a domain while its synchronized acknowledge tag differs from
  its request tag. This also holds after an Ethernet reset, when no response is awaited, because
  new access fields would otherwise replace those of an access that the target has not yet
  executed. After an Ethernet reset, no access is issued to any domain until the acknowledge tag of
  every domain equals its request tag.
* The target executes an access once, when the synchronized request tag differs from its
  acknowledge tag, and then copies the request tag into the acknowledge tag with status 0. It may
  wait a fixed number of its edges first, which the core and lane targets do so that their read
  pipelines hold the addressed register. A retained write lands on the target edge after its
  execution.
* The target answers only with status 0 or 3. Statuses 1, 2 and 4 are decided in the Ethernet
  domain, and no tag changes for them.
* While retained writes are blocked before a reset, the target executes no access. An access that
  arrives during the block waits and is answered with status 3 at the end of the reset, because an
  access executed then could be answered with status 0 while its retained write is dropped. The
  block reaches the target through a synchronizer, so the target may still execute an access in the
  cycles before it sees the block, and the block is lifted on the release edge.
* At the end of a reset, the target loads its acknowledge tag from the synchronized request tag.
  If they differed, the result is status 3, so an access that was cut off by the reset is answered
  and is never executed late. If they were equal, the acknowledge tag and its result are left as
  they were.
* A target's reset is released no earlier than the fourth edge of its own clock after the third
  Ethernet clock edge that follows the assertion. By then the requester's two-stage synchronizer
  shows the ready level low, and every request tag written before that has passed the target's
  two-stage request synchronizer, so the tag loaded at the release is that of the last access
  issued. The 1 µs resets of ``RESET_CONTROL`` meet this with a wide margin. A release that follows
  a stopped clock, such as that of the left lane domain when PLL_L locks, counts its four edges
  from the restart of the clock, because the synchronizer does not move while the clock is stopped.
* The acknowledge tag, its result and the target's request synchronizer are cleared only by the
  power-on reset. An access executed just before a reset therefore keeps its status 0.
* The requester's tags, access fields and acknowledge synchronizers are also cleared only by the
  power-on reset. An access issued before an Ethernet reset is executed once with its own fields,
  and its response is lost with the reset. The Ethernet reset does clear the requester's ready
  synchronizers, so every target counts as not ready until its level has passed them again.

A requester sees the ready level rise at least two Ethernet cycles after the release, and its next
request reaches the target at least two target cycles later, so the tag that the target loads at
the end of the reset is never that of a new access. An access to a domain that enters reset waits
until the reset ends. The longest such wait is that of the left lane domain after a reference
switch, 1 µs, ``t_lock`` and 2 µs, about 15 ms.

These rules were checked with a Murphi model of one requester and one target domain, with a reset
of either side at any point (``make model``, described with its test cases in
``model/murphi/README.rst``). The model has one target, so the rule for an Ethernet reset with
accesses to two domains in flight is not covered by it.

Resets
------

Every domain has its own reset. The Ethernet reset is synchronous to the Ethernet clock, and the
other domain resets are asserted asynchronously and released synchronously, because their clocks
can stop. The power-on reset, which starts from a counter in the Ethernet domain, asserts every domain reset and loads the
reset values of the retained configuration. Every flip-flop whose value is used before it is
written is cleared by it, or takes its value from the configuration where no reset may move it:
the power-on counter, the stages of every synchronizer, the pointers, write stage, frame-start flag
and lost-frame toggle of the Ethernet receive FIFO, and the write strobe of the settings banks. The
parser of the Ethernet receiver also takes its reset values from the configuration, because its
clock runs before the power-on reset reaches it. Retained configuration (the registers marked
retained in the interface chapter, including the calibration and scale tables) is cleared only by
the power-on reset, except that the tables take their reset values from the configuration (see
`Settings`_). The clock and reset controller is reset only by the power-on reset.

============ =========================================== =============================================== ==========================================
Domain       Cleared by its reset                        Seen outside during the reset                   After the reset
============ =========================================== =============================================== ==========================================
core         datapath, event ring, crossing counter,     output links carry K28.5, accepts count as      K28.5 up to the second frame start after
             event cycle, core counters, readout copy    unmatched, register accesses get status 1 or 3  the release, error frames until the first
                                                                                                         BCR (see `Schedule jumps`_), then
                                                                                                         identical latency
lane left    links 0–15: alignment, decode, frame        links 0–15 missing, their towers zero and the   links realign and rejoin with their first
             check, counters, deskew write side          links bad, outputs unaffected                   full frame after alignment
lane right   links 16–31 as for lane left, not the       links 16–31 missing, output links unaffected    as for lane left
             output path
Ethernet     MAC transmit, IP and UDP, register bus,     no packets sent, records in the derandomizer    register bus and readout resume, records
             readout sender, Ethernet-side memory ports  and new records dropped and counted,            dropped meanwhile are counted in the next
                                                         real-time path unaffected                       record
PHY receive  MAC receive and the receive FIFO write      frames in progress discarded and counted        reception resumes at the next frame
             side
============ =========================================== =============================================== ==========================================

The output path on the right lane clock (output buffer, gearbox, bit shift, frame position)
follows the core reset, not the lane reset. A right lane reset drives neither the edge clock stop
nor the serializer reset, either of which would move the output by 2 line bits, so a lane reset
never touches the outputs. After a core reset the output path measures its bit phase again,
reloads its frame position from the core and waits for a whole frame of symbols on schedule, so
frames resume at the second frame start after the release.

A lane reset in mid-event leaves the rows already read in use, and the rows that follow are missing,
so the link is bad for that event and zero until it has realigned.

A core reset stops playback at once, and the deskew read bus passes the link data from the reset
on. ``PLAYBACK_CONTROL`` and ``SPY_CONTROL`` are retained, so with enable still set a new pass
starts at ``first`` with the first event whose k = 0 comes after the first BCR, and an armed spy
takes slots again from slot 0. A spy slot whose event was cut by the reset keeps the words written
before it. Neither memory is cleared by any reset, and their Ethernet ports keep working through
a core reset.

Retained configuration
~~~~~~~~~~~~~~~~~~~~~~

The write enable, address and data of retained storage never see an asynchronous reset. Before any
reset of a domain that holds retained configuration, and before any reference change, the
controller blocks retained writes in that domain. The domain clears its retained write enable on
its next clock edge and acknowledges, and only then is the reset asserted. If the domain's clock is
not running, the controller asserts the reset after 32 Ethernet cycles, because no write can happen
without a clock edge. An access pending at that time gets status 3. The block is lifted after the
reset has been released.

Clock loss and holdover
-----------------------

The controller watches the bunch clock with a toggle flip-flop on the bunch clock, synchronized into
the Ethernet domain, and counts bunch clock periods in windows of 60 Ethernet cycles (480 ns,
nominally 19 or 20 periods). The clock is present while the last window counted 17 to 22. A stopped
clock fails the first full window after it stops, so the loss is detected within two windows and the
synchronizer, 123 cycles or 0.984 µs, which is the detection time ``t_det``. The monitor decides
nothing until two windows have ended after power-on. The same changes are also counted over 65,536
Ethernet cycles (524 µs, nominally 21,013), and a count more than 6 (about 285 ppm) away from 21,013
is a loss as well, because the windows alone accept about 35.4 to 45.8 MHz. A failed window restarts
the count, and a count in range is part of the 1 ms presence rule below.

PLL_R stays on its dedicated bunch clock input. A second PLL, PLL_H, runs from power-on on the
holdover oscillator with the settings of PLL_R, and selects behind the two PLLs switch the core
clock, the right edge clock and the reference of PLL_L between them (see the chapter on clocks and
resets). The crossing reference always comes from PLL_R, so the timing unit has no reference in
holdover and may count reference errors there. Every hold of the core follows the rule of `Retained
configuration`_, and every select changes only while the core, the output path and both lane domains
are held in reset, the right edge clock is stopped and the right dividers and serializers are held
in reset. PLL_R is put in reset only after the selects have left it.

On a loss the controller sets its holdover level, blocks retained writes, holds the core, the output
path and both lane domains in reset, selects PLL_H once PLL_H has been locked for 2 µs, and puts
PLL_R and PLL_L in reset. It starts the right side in three steps of 64 ns (edge clock stopped,
divider released, edge clock started) and releases the core, the output path and the right lane
domain. The output path measures its bit phase again, and the board sends error frames at the
holdover rate (601.2 Mb/s ±50 ppm). The left lane domain follows once PLL_L has locked to PLL_H. The
lane domains run in holdover so that a register access in flight to them is answered, and their
links realign, zeroed and flagged, as after a lane reset. The holdover level, synchronized into the
core, makes every frame an error frame and stops the timing unit from decoding the timing pair. The
timing pair keeps running when only the bunch clock fails, but in holdover no BCR moves the event
schedule, which would cut an error frame, no accept is taken, and no marker is checked. The crossing
counter is never valid in holdover, so every error frame carries crossing number 0. A core reset
requested during holdover comes back in holdover, and a register reset that is still running when a
clock sequence starts never releases the core before the sequence ends, because one state machine
owns the block and the hold.

A lock loss of PLL_R while it drives the board is handled as a loss, and it is usually seen first,
because PLL_R loses lock within a few reference periods while the monitor takes up to ``t_det``. The
board holds, selects PLL_H and sends error frames in the same way. While the monitor still reports
the clock present, PLL_R relocks at once, without the 1 ms rule, and the lane domains stay held. A
loss reported meanwhile turns the relock into a holdover with the presence rule. Two missing bunch
clock edges, which no window notices, are therefore bridged by error frames and not by a stopped
line. A lock loss of PLL_H in holdover holds the domains until PLL_H or the bunch clock is back.

When the bunch clock has been present for 1 ms without a failed window and its last frequency count
was in range, PLL_R leaves reset. Once it has been locked for 2 µs, and the clock has then stayed
present for a further detection time (123 cycles, so that a stop just before that point is seen
before the switch), the controller blocks retained writes, holds the domains in reset, selects
PLL_R, clears the holdover level, starts the right side and releases the core, the output path and
the right lane domain. The left lane domain follows when PLL_L has locked to PLL_R again, 1 µs,
``t_lock`` and 2 µs after the switch. A failed window before the switch sends PLL_R back to reset
and restarts the 1 ms. The core was reset, so it sends error frames until the first BCR after the
release that it decodes, which also sets the event phase again. That BCR moves the schedule, and, as
after every core reset, the frames of the events whose cycle k = 0 came before it are error frames,
and the frame in progress at the move is completed with undefined content (see `Schedule jumps`_).
The frames after it have the latency they had before the loss, because PLL_R is locked to the same
bunch clock on the same dedicated input. Register contents survive, so no reload is needed. A bunch
clock that never returns, or returns at another frequency, leaves the board in holdover.

The output is undefined in two intervals, in which it may stop, carry K28.5 or carry a cut frame.
After the release the output path needs its bit phase (160 line bits) and a whole frame of symbols
on schedule, so frames resume at the second or third frame start after the release, at most three
frames (2.695 µs) later.

==================================== ================================================================ =========
Interval                             Bound                                                            Value
==================================== ================================================================ =========
loss (or lock loss) to the first     t_det 0.984 µs + block 0.256 µs + hold, select and three steps   4.19 µs
error frame                          0.232 µs + release 0.02 µs + three frames 2.695 µs
switch back to the first frame       block 0.256 µs + 0.232 µs + 0.02 µs + 2.695 µs                   3.20 µs
loss to the first error frame, PLL_H add 1 µs, ``t_lock`` and 2 µs                                    15.008 ms
not locked at the loss
==================================== ================================================================ =========

The block term is the time-out of 32 Ethernet cycles, which is reached when the core clock has
stopped. A PLL without its reference is assumed either to stop or to run free inside its VCO range,
which keeps the core clock above 80 MHz, so the acknowledge comes within a few cycles. A core clock
that slowed below about 13 MHz at the block would let the time-out expire before the core has seen
the block, and this case is not covered. The switch back starts when the block is raised, and the
line carries error frames up to it. From the return of the clock the board needs 1 ms, the PLL_R
reset of 1 µs, ``t_lock``, 2 µs of stable lock, 0.984 µs of continued presence and the 3.20 µs
above, and it sends error frames throughout except in that last interval, and then up to one orbit
(88.9 µs) more until the first BCR. After a lock loss with the clock present the 1 ms is left out.
``t_lock`` enters the bound only when PLL_H was not locked at the loss, for example when its
oscillator had failed or at a power-on without a bunch clock. ``t_lock`` is taken as 15 ms, the
largest PLL lock time of the sysCLOCK PLL timing table of the ECP5 and ECP5-5G Family Data Sheet.
This figure is assumed and has not been measured.

Assumed figures
---------------

=================================================== ========== =====================================
Figure                                              Value      Used for
=================================================== ========== =====================================
PLL lock time                                       15 ms      return time, holdover with PLL_H not
                                                               locked, register waits
upstream latency ``L_in`` (crossing to ``t_ref``)   ≤ 342      default accept offset of 400
timing bits arrive in their slot                    ±0.5 bit   timing pair capture
serializer and output buffer, lane edge to the      1 line bit output frame at 900 line bits
first bit at the pin
PHY reset low time                                  10 ms      ``phy_reset_n`` after power-on
=================================================== ========== =====================================
