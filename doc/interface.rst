Interface
=========

The board is controlled and observed through its top-level ports and through 32-bit registers,
which the register protocol over UDP reaches. The formats carried by the ports (link frame, timing
pair, readout packets and register protocol) are defined in the specification. Pins, banks and
termination are given in the pin and bank plan, clock phases and reset sequencing in the clock and
reset plan, and the vector folders that drive the ports in simulation in the chapter on vector
folders.

Top-level ports
---------------

The top level is ``jet_board_top``. A differential pair is one port, named for its true pin. There
is no reset pin, because a power-on reset counter in the Ethernet domain starts the reset tree.

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - Port
     - Dir
     - Standard
     - Function
   * - ``bunch_clock``
     - in
     - LVDS, 100 Ω on-die
     - 40.08 MHz bunch clock, first dedicated input of PLL_R
   * - ``holdover_clock``
     - in
     - LVCMOS33
     - 40.08 MHz ±50 ppm holdover oscillator, reference of the holdover PLL
   * - ``eth_clock``
     - in
     - LVCMOS25
     - 125 MHz oscillator for the Ethernet domain and the power-on reset
   * - ``link_rx[31:0]``
     - in
     - LVDS, 100 Ω on-die
     - input links at 601.2 Mb/s, link L carries φ = 2L and 2L + 1
   * - ``link_tx[1:0]``
     - out
     - LVDS
     - output links 0 and 1 at 601.2 Mb/s
   * - ``timing_rx``
     - in
     - LVDS, 100 Ω on-die
     - timing pair at 120 Mb/s: marker, BCR and L1A every crossing
   * - ``rgmii_rx_clock``
     - in
     - LVCMOS25
     - 125 MHz receive clock from the PHY
   * - ``rgmii_rx_data[3:0]``
     - in
     - LVCMOS25
     - receive data, both edges
   * - ``rgmii_rx_control``
     - in
     - LVCMOS25
     - receive data valid and error, both edges
   * - ``rgmii_tx_clock``
     - out
     - LVCMOS25
     - 125 MHz transmit clock, edge-aligned with the data
   * - ``rgmii_tx_data[3:0]``
     - out
     - LVCMOS25
     - transmit data, both edges
   * - ``rgmii_tx_control``
     - out
     - LVCMOS25
     - transmit enable and error, both edges
   * - ``mdio_clock``
     - out
     - LVCMOS25
     - management clock, 1.95 MHz during a transaction, low otherwise
   * - ``mdio_data``
     - inout
     - LVCMOS25
     - management data, pulled up on the board
   * - ``phy_reset_n``
     - out
     - LVCMOS25
     - PHY reset, active low
   * - ``geographic_address[5:0]``
     - in
     - LVCMOS33
     - slot position in the crate, static
   * - ``led[3:0]``
     - out
     - LVCMOS33
     - status lights, a 1 lights the LED

The RGMII interface expects the PHY to add the clock delays in both directions, so the receive
clock arrives centred in the data and the transmit clock leaves edge-aligned.

Port behaviour
~~~~~~~~~~~~~~

``link_tx`` carries a frame every event without gaps, except as listed. The frame content is set
by the state of the board.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - State
     - ``link_tx``
   * - running, crossing counter valid, event read in the current schedule
     - frames with results (flags 1)
   * - core in reset, and after it up to the second frame start after the release
     - idle K28.5 symbols, a filler of 1 to 13 bits where the idles are off the frame's symbol
       grid, and a D21.5 or K28.5 in the slot of symbol 53 that sets the running disparity for the
       frame
   * - after a core reset until the first BCR, for every event whose cycle k = 0 came while the
       crossing counter was not valid, and for the events whose cycle k = 0 came before a BCR that
       moved the schedule
     - error frames (flags 3)
   * - after a BCR that moves the schedule, from the end of the frame in progress, which is
       completed with undefined content, to the first frame start of the new schedule that is
       taken (see the specification, schedule jumps)
     - idle symbols, a filler where they are off the new schedule's symbol grid, and the idle in
       the slot of symbol 53, as after a core reset
   * - holdover
     - error frames at the holdover rate, whatever BCRs arrive
   * - between a bunch clock loss and the first error frame, and between the switch back and the
       first frame after lock
     - undefined, at most 4.19 µs and 3.20 µs (15.008 ms after a loss if the holdover PLL was not
       locked)

``geographic_address`` is sampled at the end of the power-on reset. The slot is its value if below
36, and 0 otherwise. The MAC and IP addresses are derived from the address itself, also at 36 or
more.

``phy_reset_n`` is held low during the power-on reset and for 10 ms after it, and for 10 ms after
a write of bit 5 of ``RESET_CONTROL``.

===== =============================================================
LED   Lit when
===== =============================================================
0     PLL_R is locked to the bunch clock
1     holdover
2     every input link is aligned
3     for 50 ms after each frame received for the board
===== =============================================================

Register access
---------------

Addresses are word addresses, and every register is 32 bits. A field narrower than 32 bits sits at
bit 0 unless a bit range is given, bits above it read 0 and writes to them are ignored. A read
returns the value that the register held two cycles of its own clock before the target's
execution for registers of the core and lane domains, whose reads pass a pipeline, and in the cycle
of execution for the others. Either way it is the value before any update made by the hardware in
that cycle. The link counters add a delay of their own (see Links). Every counter is 32 bits and
saturates at 0xFFFFFFFF unless stated otherwise.

An access to a register of a domain that is not ready gets status 1 and has no effect. The
register protocol, the status codes and the handshake between domains are defined in the
specification.

====== ==================================================================
Access Meaning
====== ==================================================================
R      read only, a write gets status 2
RW     read and write
RWC    read, and a write of any value clears it to 0
W1P    a 1 written to a bit starts its action, reads 0
W1B    a 1 written to a bit starts its action, and the bit reads 1 until the action is done
====== ==================================================================

The Retained column tells what clears a register. "yes" means only the power-on reset, "no" means
also the reset of its own domain, and "lock" means the power-on reset and any time PLL_R is
unlocked. The domain named "timing" is the timing receiver, which runs on the core clock and is not
reset with the core. Its registers are reached through the core, so they need the core to be ready.

Board, clocks and network
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 24 8 7 14 11 8 39

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Domain
     - Retained
     - Content
   * - 0x0000
     - ``BOARD_ID``
     - 32
     - R
     - 0x4C314A42
     - Ethernet
     - yes
     - constant, ASCII "L1JB"
   * - 0x0001
     - ``BUILD_ID``
     - 32
     - R
     - build
     - Ethernet
     - yes
     - first eight hex digits of the source revision, set by the build
   * - 0x0002
     - ``FIRMWARE_RELEASE``
     - 16
     - R
     - 0x010C
     - Ethernet
     - yes
     - bits 15:8 release, bits 7:0 jets per event (12)
   * - 0x0003
     - ``GEOGRAPHIC_ADDRESS``
     - 6
     - R
     - pins
     - Ethernet
     - yes
     - ``geographic_address`` sampled at power-on
   * - 0x0004
     - ``READY``
     - 4
     - R
     - 0
     - Ethernet
     - no
     - synchronized ready levels: bit 0 core, 1 lane left, 2 lane right, 3 PHY receive
   * - 0x0005
     - ``RESET_CONTROL``
     - 6
     - W1P
     - 0
     - Ethernet
     - no
     - bits 0 to 4 reset the core, lane left, lane right, Ethernet and PHY receive domains for
       1 µs, and bit 5 pulses ``phy_reset_n`` low for 10 ms
   * - 0x0006
     - ``CLOCK_STATUS``
     - 21
     - R
     - 0
     - Ethernet
     - no
     - bit 0 bunch clock present, 1 holdover reference selected, 2 PLL_R locked, 3 PLL_L locked,
       4 holdover, 5 output bit phase measured, 6 holdover PLL locked, bits 9:8 output bit shift
       (0–3), bits 20:16 bunch clock periods in the last monitor window
   * - 0x0007
     - ``CLOCK_EVENTS``
     - 32
     - RWC
     - 0
     - Ethernet
     - yes
     - bits 15:0 bunch clock losses reported by the monitor, bits 31:16 PLL_R lock losses (a fall
       of its lock after it had been stable for 2 µs, so a stopped bunch clock usually counts in
       both), each saturating at 65,535; an event in the cycle of the clearing write counts after it
   * - 0x0008
     - ``ETH_SCRATCH``
     - 32
     - RW
     - 0
     - Ethernet
     - yes
     - no function
   * - 0x0010
     - ``IP_ADDRESS``
     - 32
     - RW
     - 0xC0A82464 + GA
     - Ethernet
     - yes
     - IPv4 address, 192.168.36.(100 + geographic address) after power-on
   * - 0x0011
     - ``MAC_ADDRESS_HIGH``
     - 16
     - R
     - 0x024C
     - Ethernet
     - yes
     - MAC address bytes 0 and 1
   * - 0x0012
     - ``MAC_ADDRESS_LOW``
     - 32
     - R
     - 0x314A4200 + GA
     - Ethernet
     - yes
     - MAC address bytes 2 to 5, giving 02:4C:31:4A:42:GA
   * - 0x0013
     - ``RX_FRAMES``
     - 32
     - RWC
     - 0
     - PHY receive
     - no
     - frames received with a good FCS
   * - 0x0014
     - ``RX_FCS_ERRORS``
     - 32
     - RWC
     - 0
     - PHY receive
     - no
     - frames received with a bad FCS
   * - 0x0015
     - ``RX_DROPPED``
     - 32
     - RWC
     - 0
     - Ethernet
     - no
     - frames for the board discarded: receive FIFO full, cut by a reset, malformed or with a
       bad checksum, no free buffer (the rule is in the Ethernet chapter)
   * - 0x0016
     - ``TX_FRAMES``
     - 32
     - RWC
     - 0
     - Ethernet
     - no
     - frames sent
   * - 0x0017
     - ``MDIO_COMMAND``
     - 32
     - RW
     - 0
     - Ethernet
     - no
     - a write starts a transaction with bit 30 for a read, bits 25:21 the PHY address, bits 20:16
       the PHY register and bits 15:0 the write data, and bit 31 reads 1 while it runs
   * - 0x0018
     - ``MDIO_READ_DATA``
     - 16
     - R
     - 0
     - Ethernet
     - no
     - data of the last read transaction

A write to ``MDIO_COMMAND`` while bit 31 is set is ignored and completes with status 0. The
Ethernet bit of ``RESET_CONTROL`` takes effect after the response to its request has been sent, so
the operations after it in the same request are executed first. The other bits take effect when the
write executes.

Core configuration
~~~~~~~~~~~~~~~~~~

The core registers occupy 0x0100 to 0x01FF, and word address 0x0100 + a is address a of the core's
own decode. The settings block answers 0x10 to 0x17, 0x19, 0x40 to 0x57 and 0x80 to 0xC7.
``SEED_THRESHOLD``, ``HT_THRESHOLD``, ``CALIBRATION`` and ``SCALE`` are written to and read from the
shadow set, and events use them only after a commit through ``SETTINGS_COMMIT`` (see Settings in
use).

.. list-table::
   :header-rows: 1
   :widths: 9 24 8 7 14 11 8 39

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Domain
     - Retained
     - Content
   * - 0x0110
     - ``SEED_THRESHOLD``
     - 8
     - RW
     - 1
     - core
     - yes
     - smallest seed tower, and 0 acts as 1
   * - 0x0111
     - ``HT_THRESHOLD``
     - 14
     - RW
     - 40
     - core
     - yes
     - smallest jet ET counted in HT, Hx and Hy
   * - 0x0112
     - ``INPUT_DELAY``
     - 7
     - RW
     - 0
     - core
     - yes
     - cycles from the frame cycle to event cycle k = 0, and a write of 108 or more is ignored
   * - 0x0113
     - ``ACCEPT_OFFSET``
     - 12
     - RW
     - 400
     - core
     - yes
     - crossings from an accepted crossing to its L1A, taken modulo 3564 and supported up to 540
   * - 0x0114
     - ``BCR_OFFSET``
     - 12
     - RW
     - 0
     - core
     - yes
     - number given to the crossing that carried a BCR, taken modulo 3564
   * - 0x0115
     - ``SLOT_OVERRIDE``
     - 16
     - RW
     - 0
     - core
     - yes
     - bit 15 enable, bits 5:0 slot, and an enabled slot of 36 or more is ignored
   * - 0x0116
     - ``TIMING_SAMPLE_EDGE``
     - 1
     - RW
     - 0
     - core
     - yes
     - timing pair sample: 1 rising, 0 falling
   * - 0x0117
     - ``TIMING_SLOT_DELAY``
     - 2
     - RW
     - 0
     - core
     - yes
     - core cycles by which the timing bits are decoded late (0 to 2), and a write of 3 is ignored
   * - 0x0118
     - ``CORE_SCRATCH``
     - 32
     - RW
     - 0
     - core
     - yes
     - no function
   * - 0x0119
     - ``SETTINGS_COMMIT``
     - 1
     - W1B
     - 0
     - core
     - yes
     - bit 0: a 1 makes the shadow set current for the events that follow, and reads 1 until the
       first event that uses it has passed k = 0. A pending commit survives core resets.
   * - 0x0140 + η
     - ``CALIBRATION``
     - 12
     - RW
     - 256
     - core
     - yes
     - ``CAL[η]``, 8 fraction bits, η = 0 to 23
   * - 0x0180 + 3η + d
     - ``SCALE``
     - 11
     - RW
     - table
     - core
     - yes
     - ``SCALE[η][d]``, 10 fraction bits, reset values as tabulated in the specification

Core status and timing
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 24 8 7 14 11 8 39

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Domain
     - Retained
     - Content
   * - 0x0120
     - ``TIMING_STATUS``
     - 4
     - R
     - 0
     - core
     - no
     - bit 0 crossing counter valid, 1 error frames forced by the timing (crossing counter not valid, or
       holdover), 2 playback active, 3 holdover
   * - 0x0121
     - ``CROSSING_COUNTER``
     - 12
     - R
     - 0
     - core
     - no
     - crossing counter, 0 while not valid
   * - 0x0122
     - ``SLOT``
     - 6
     - R
     - GA
     - core
     - no
     - slot in use, which changes at a BCR (see Settings in use)
   * - 0x0123
     - ``ORBIT_ERRORS``
     - 32
     - RWC
     - 0
     - core
     - no
     - BCRs where the counter would not have wrapped
   * - 0x0124
     - ``TIMING_ERRORS``
     - 32
     - RWC
     - 0
     - timing
     - lock
     - crossings whose marker slot read 0
   * - 0x0125
     - ``LATENCY_MONITOR``
     - 32
     - RWC
     - 0
     - core
     - no
     - bits 10:0 start of the last output frame in line bits after its ``t_ref`` (900 expected),
       bits 31:16 frames that started elsewhere (saturating at 65,535), which a write clears
   * - 0x0126
     - ``ACCEPT_COUNT``
     - 32
     - RWC
     - 0
     - timing
     - lock
     - every L1A
   * - 0x0127
     - ``ACCEPT_OWN_COUNT``
     - 32
     - RWC
     - 0
     - timing
     - lock
     - L1As for own crossings
   * - 0x0128
     - ``ACCEPT_LOST_COUNT``
     - 32
     - RWC
     - 0
     - timing
     - lock
     - own accepts not read out: ring miss, slot overwritten during the copy, copy cut by a core
       reset
   * - 0x0129
     - ``ACCEPT_UNMATCHED_COUNT``
     - 32
     - RWC
     - 0
     - timing
     - lock
     - L1As while the crossing counter was not valid
   * - 0x012A
     - ``EVENT_COUNT``
     - 32
     - RWC
     - 0
     - core
     - no
     - output frames with results, counted once per event as the framer forms the frame, also
       while the output path withholds it after a core reset
   * - 0x012B
     - ``ERROR_FRAME_COUNT``
     - 32
     - RWC
     - 0
     - core
     - no
     - output error frames, counted once per event as the framer forms the frame, also
       while the output path withholds it after a core reset
   * - 0x012C
     - ``INPUT_ERROR_EVENTS``
     - 32
     - RWC
     - 0
     - core
     - no
     - events with at least one bad link, error frames included
   * - 0x012D
     - ``LINK_BAD_MASK``
     - 32
     - R
     - 0
     - core
     - no
     - bit L set when link L was bad in the last event
   * - 0x012E
     - ``LINK_MISSING_MASK``
     - 32
     - R
     - 0
     - core
     - no
     - bit L set when a row of link L was missing at its read in the last event

Links
~~~~~

Link L (0 to 31) has 16 addresses from 0x0400 + 16L. Links 0 to 15 are in the lane left domain and
links 16 to 31 in the lane right domain. None is retained. Every one resets to 0, and a lane reset
clears them. A saturated counter reads 0xFFFFFFFF until it is cleared or the lane is reset.

The link receiver signals each event in one lane cycle, and a counter takes it with a delay. A read
includes every event signalled at least 22 lane cycles before the read's execution and none of the
last 6 cycles, and an event in between may or may not be included. A clear drops every event up
to and including the cycle of its execution and counts every later one. ``FRAME_ERRORS``,
``ERROR_FLAG_FRAMES`` and bit 1 of ``LINK_STATUS`` read 0, because the link receiver as built does
not detect or report them.

====== ===================== ==== ====== ==================================================
Offset Name                  Bits Access Content
====== ===================== ==== ====== ==================================================
0      ``LINK_STATUS``       2    R      bit 0 aligned, bit 1 zeroed until realigned
1      ``CODE_ERRORS``       32   RWC    symbols with a code error
2      ``DISPARITY_ERRORS``  32   RWC    symbols with a disparity error
3      ``CRC_ERRORS``        32   RWC    frames with a CRC mismatch
4      ``COMMA_ERRORS``      32   RWC    frame starts without a K28.5
5      ``FRAME_ERRORS``      32   RWC    frames with a wrong link number or crossing number
6      ``ERROR_FLAG_FRAMES`` 32   RWC    frames received with the error flag set
7      ``REALIGNMENTS``      32   RWC    losses of alignment and restarts
8      ``DELAY_TAP``         7    R      input delay tap in use (0–127)
====== ===================== ==== ====== ==================================================

A code error that changes its byte also counts in ``CRC_ERRORS``, and a frame error costs a word
realignment, which counts in ``REALIGNMENTS``. A single disparity error counts only in
``DISPARITY_ERRORS``.

Readout, playback and spy
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 24 8 7 14 11 8 39

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Domain
     - Retained
     - Content
   * - 0x0600
     - ``READOUT_CONTROL``
     - 1
     - RW
     - 0
     - core
     - yes
     - bit 0 enable, applied from the next own accept
   * - 0x0601
     - ``READOUT_OCCUPANCY``
     - 4
     - R
     - 0
     - core
     - no
     - records in the derandomizer (0–8)
   * - 0x0602
     - ``READOUT_DROPPED``
     - 32
     - RWC
     - 0
     - core
     - no
     - records dropped: derandomizer full or Ethernet domain not ready
   * - 0x0603
     - ``READOUT_SENT``
     - 32
     - RWC
     - 0
     - Ethernet
     - no
     - records sent (both parts)
   * - 0x0604
     - ``READOUT_DESTINATION_IP``
     - 32
     - RW
     - 0
     - Ethernet
     - yes
     - IPv4 destination of records
   * - 0x0605
     - ``READOUT_DESTINATION_PORT``
     - 16
     - RW
     - 50002
     - Ethernet
     - yes
     - UDP destination port of records
   * - 0x0606
     - ``READOUT_DESTINATION_MAC_HIGH``
     - 16
     - RW
     - 0
     - Ethernet
     - yes
     - destination MAC bytes 0 and 1
   * - 0x0607
     - ``READOUT_DESTINATION_MAC_LOW``
     - 32
     - RW
     - 0
     - Ethernet
     - yes
     - destination MAC bytes 2 to 5
   * - 0x0800
     - ``PLAYBACK_CONTROL``
     - 21
     - RW
     - 0
     - core
     - yes
     - bit 0 enable, bit 1 loop, bits 12:8 first event, bits 20:16 last event
   * - 0x0801
     - ``PLAYBACK_STATUS``
     - 13
     - R
     - 0
     - core
     - no
     - bit 0 active, bits 12:8 event being played
   * - 0x0900
     - ``SPY_CONTROL``
     - 3
     - RW
     - 0
     - core
     - yes
     - bit 0 arm, bit 1 stop when 32 events are held, bit 2 arm at the next own accept
   * - 0x0901
     - ``SPY_STATUS``
     - 22
     - R
     - 0
     - core
     - no
     - bit 0 capturing, bit 1 waiting for an own accept, bits 12:8 next slot, bits 21:16 slots
       written since arming (0–32)
   * - 0x4000–0x6FFF
     - ``PLAYBACK_MEMORY``
     - 32
     - RW
     - 0
     - Ethernet
     - yes
     - 32 events of 384 words, zero after configuration, never cleared by a reset
   * - 0x8000–0xB3FF
     - ``SPY_MEMORY``
     - 32
     - R
     - 0
     - Ethernet
     - yes
     - 32 slots of 416 words, zero after configuration, never cleared by a reset

Records are built only while ``READOUT_CONTROL`` is enabled. An own accept while it is disabled is
counted in ``ACCEPT_OWN_COUNT`` only. With enable set, playback plays events first to last, one per
event, and then stops, or starts again at first when loop is set. Events are counted modulo 32, so
a first event above the last one wraps past event 31. A finished pass starts again only after
enable has been written 0. While a pass runs, ``PLAYBACK_STATUS`` bit 0 is set and bits 12:8 give
the event being played. After the pass they keep the last event played.

The spy is started by a register command or by an own accept. It is armed while ``SPY_CONTROL``
bit 0 is set, or after an own accept that arrived while bit 2 was set. That accept keeps the spy
armed until bit 2 is written 0, and ``SPY_STATUS`` bit 1 is set while bit 2 waits for it. The
accepted crossing is long gone by then (it is in the event ring), so the spy takes the events that
follow the accept. While armed, the spy writes every event to the next slot, and wraps after slot
31 unless bit 1 is set, in which case it stops when 32 slots have been written since arming.
Arming starts again at the slot after the last one written, and resets the count of slots written.
``SPY_STATUS`` bit 0 is set while the spy is armed and not stopped, and until the last word of the
last slot given has been written, which is 187 cycles after that event's k = 0.

The memory windows are served by the Ethernet-side ports of their block RAMs, so they can be read
and written while the core is in reset. Every access to them, read or write, ends with
``access_done`` four Ethernet cycles after its strobe. A write to the spy window has no effect.
Byte i of a word is bits 8i + 7 to 8i.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Words from the base
     - Content
   * - 0–383 of playback event e (base 0x4000 + 384e)
     - towers 4w to 4w + 3 (index η·64 + φ) in bytes 0 to 3 of word w
   * - 0–383 of spy slot e (base 0x8000 + 416e)
     - towers as used by the algorithm, packed as for playback
   * - 384–395 of spy slot e
     - output payload of link 0, payload byte k in byte k mod 4 of word 384 + k/4
   * - 396–407 of spy slot e
     - output payload of link 1, packed the same way
   * - 408–415 of spy slot e
     - link status byte of link L in byte L mod 4 of word 408 + L/4

Settings in use
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Takes effect
   * - ``SEED_THRESHOLD``, ``HT_THRESHOLD``, ``CALIBRATION``, ``SCALE``
     - a write changes only the shadow set. A write of 1 to ``SETTINGS_COMMIT`` makes the whole
       shadow set current at the first k = 0 after a copy of 24 core cycles, at most 134 core cycles
       (1.1 µs) after the commit while events run, and ``SETTINGS_COMMIT`` reads 0 from then on. No
       event mixes old and new values.
   * - ``PLAYBACK_CONTROL``, ``SPY_CONTROL``
     - at the next event boundary (k = 0)
   * - ``INPUT_DELAY``, ``BCR_OFFSET``, ``SLOT_OVERRIDE``
     - at the next BCR, all together and with the slot in use (``SLOT``, own accepts and the slot
       of their records)
   * - ``ACCEPT_OFFSET``
     - for every L1A decoded 10 or more core cycles after the register takes the value, in its
       own-crossing test and its crossing number together
   * - ``READOUT_CONTROL``
     - for the next L1A decoded
   * - ``TIMING_SAMPLE_EDGE``, ``TIMING_SLOT_DELAY``
     - from the next crossing, which can misread one crossing and count a timing error, so both
       are set before the first BCR
   * - ``IP_ADDRESS``
     - after the response to the write, which still leaves from the old address
   * - ``READOUT_DESTINATION_*``
     - from the next record, so both parts of a record go to one destination

Concurrent requests
-------------------

Where two requests meet on one register, memory word, event or link, the outcome is as follows.
Where the table says the order is free, either outcome may occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - register read in the cycle the hardware updates it
     - the value before the update
   * - counter clear in the cycle the counter increments
     - the clear wins and the increment is lost
   * - write to a table or threshold while events use it
     - no effect on any event until a commit
   * - commit while events run
     - events whose k = 0 came before the switch use the old set and every later event the new
       one. Which event is first depends on when the commit reaches the core, so against the event
       stream the order is free.
   * - write to a table or threshold, or a second commit, while a commit is pending
     - the copy starts again, and the set that turns current includes the write. The switch waits
       for the new copy.
   * - commit cut by a core reset or a holdover switch
     - if the commit was answered with status 0, it stays pending and takes effect at most 2.2 µs
       after the retained-write block is lifted. If it was answered with status 3, it had no effect.
   * - write to ``ACCEPT_OFFSET`` shortly before an L1A is decoded
     - the L1A uses the old offset for its own-crossing test and its crossing number when it is
       decoded fewer than the cycles given in `Settings in use`_ after the write. A value that the
       register keeps for fewer than 9 core cycles is never used. Against the timing pair the
       order is free.
   * - write to ``INPUT_DELAY``, ``BCR_OFFSET`` or ``SLOT_OVERRIDE`` near a BCR
     - applied at that BCR when the register takes the value at least 15 core cycles before the
       BCR's numbering starts, and at the next BCR otherwise (specification, schedule jumps).
       Against the timing pair the order is free.
   * - playback memory write and playback read of the same word in the same cycle
     - the four towers of that word are undefined in that event, and the memory holds the written
       value. Otherwise a write before the word's row read is used and one after it is not, and
       the order is free.
   * - spy memory read and spy capture of the same word in the same cycle
     - the read data is undefined and the memory holds the captured value. A read of a slot being
       filled returns old or new data per word, and the order is free. For a consistent image the
       spy is disarmed and ``SPY_STATUS`` bit 0 is awaited.
   * - write of ``PLAYBACK_CONTROL`` or ``SPY_CONTROL`` near an event's k = 0
     - the value lands on the second core edge after the strobe, so an event whose k = 0 is the
       strobe cycle or the one after it uses the old value, and later events the new one
   * - own accept while a write of 0 to ``SPY_CONTROL`` bit 2 is on its way
     - an accept before the write lands arms the spy and the write disarms it, so the spy takes at
       most an event whose k = 0 falls between the two, and the order is free
   * - core reset during a played event or a spy capture
     - see the specification, Resets
   * - own accept whose ring slot has been, or is being, overwritten
     - no record, counted in ``ACCEPT_LOST_COUNT``, because the tag is checked at the lookup and at
       the end of the copy
   * - own accepts for crossings 36 apart
     - both copied in turn, because a copy takes 106 of the 108 cycles between them
   * - access to a domain whose ready level is low
     - status 1, no effect
   * - access issued before a reset of its domain and not yet executed
     - waits for the end of the reset, then status 3, no effect
   * - access executed just before a reset of its domain
     - status 0 and its read data, because the acknowledge survives the reset
   * - access that arrives while retained writes are blocked before a reset
     - waits, and is answered with status 3 at the end of the reset, no effect
   * - access in the first cycle after a reset ends
     - status 1 and no effect until the requester has seen the ready level high, two or three
       Ethernet cycles after the release. After that it is executed normally, and it is never taken
       for an access cut off by the reset.
   * - access in progress when the Ethernet domain is reset
     - executed once with its own fields, response lost
   * - L1A during a core reset or in the first cycle after it
     - counted in ``ACCEPT_COUNT`` and ``ACCEPT_UNMATCHED_COUNT``, no record, also for an own
       crossing and up to the first BCR after the reset
   * - L1A decoded in the cycle a core reset asserts, or in one of the two cycles before
     - counted in ``ACCEPT_COUNT``. In the cycle of the assertion it is also counted as unmatched
       or not, and the order is free. In the cycle before it is matched and counted in no other
       counter, because the reset clears its own-accept test. Two cycles before, an own accept is
       counted in ``ACCEPT_OWN_COUNT`` or not, and no record is sent.
   * - core reset during a readout copy
     - record not committed, counted in ``ACCEPT_LOST_COUNT``
   * - Ethernet reset while records wait or a packet is being sent
     - the waiting records are dropped and counted in ``READOUT_DROPPED``, and the next record
       carries the count. A frame on the wire is cut and the link partner discards it.
   * - lane reset or realignment in mid-event
     - rows read before the first code or disparity error are used, later rows are zero, the link
       is bad in that event and zero until realigned. It rejoins with its first full frame after
       alignment.
   * - register response, ARP or ICMP reply and readout packet at the transmitter
     - a frame being sent is finished, and then replies and responses go first, so one may fall
       between the two parts of a record. Both parts still arrive whole.
   * - requests from two hosts
     - executed in order of arrival and each answered to its source. A repeat of ``E − 1`` gets the
       stored response or status 2 only from the source of the last executed request, and status 3
       from any other. Only one host may send sequenced requests (see the replay rule).
   * - register request or ICMP echo request whose frame starts while no buffer for it is free
     - dropped and counted in ``RX_DROPPED``, and the host repeats it
