Ethernet and register bus
=========================

The Ethernet side runs in two domains. The MAC receive logic runs on ``rgmii_rx_clock`` and writes
every received frame into an asynchronous byte FIFO. Everything else runs on ``eth_clock``: the
frame filter, ARP and ICMP responders, the UDP register protocol, the register bus, the readout
sender and the transmit MAC. The register bus reaches the core, lane and PHY receive domains
through the tagged handshake of the specification, and the playback and spy memories through the
Ethernet-side ports of their block RAMs.

====================== ============ ===============================================================
Unit                   Clock        Function
====================== ============ ===============================================================
``rgmii_receive``      PHY receive  IDDRX1F on data and control, nibble to byte, preamble and SFD
                                    search, FCS check, length check, receive FIFO write
``receive_fifo``       both         4,096 words of byte and flags in block RAM, Gray pointers
``rgmii_transmit``     Ethernet     preamble, SFD, padding to 60 bytes, FCS, inter-frame gap of 12
                                    bytes, ODDRX1F on data, control and clock
``frame_filter``       Ethernet     destination MAC, EtherType, IPv4 header and checksum,
                                    destination IP, UDP port, UDP checksum, request buffering
``arp_responder``      Ethernet     reply to an ARP request for ``IP_ADDRESS``
``icmp_responder``     Ethernet     echo reply, up to 1,472 bytes of echo data
``transmit_arbiter``   Ethernet     one frame at a time from the responders, the register
                                    protocol and the readout sender, replies first
``register_protocol``  Ethernet     sequence check, replay cache, operation execution, response
``register_bus``       Ethernet     address decode, Ethernet registers, handshake requesters
``mdio_master``        Ethernet     MDIO read and write transactions
``ethernet_top``       both         the MAC side above without ``register_protocol`` and
                                    ``register_bus``
helpers                any          ``crc32`` (CRC-32 of a byte), ``checksum_adder``
                                    (ones-complement step), ``saturating_counter``,
                                    ``byte_select`` (byte chosen in two registered steps)
====================== ============ ===============================================================

Receive path
------------

``rgmii_receive`` takes the data on both edges of ``rgmii_rx_clock``, the low nibble on the rising
edge. RX_CTL on the rising edge is RX_DV and on the falling edge RX_DV xor RX_ER. A frame starts
after the SFD (0xD5), which may follow any number of preamble bytes, and ends when RX_DV falls.
Frames shorter than 64 bytes with the FCS, longer than 1,522 bytes, with a bad FCS, with RX_ER or
cut by a FIFO overflow are marked bad at their last byte. The FIFO holds 4,096 bytes and carries a
last flag and a good flag with each byte, so the Ethernet side reads at most one byte a cycle and
the 200 ppm between the two clocks is absorbed by the inter-frame gap. The MAC receives from the end of
the power-on reset, whether or not ``phy_reset_n`` has risen.

Each FIFO word is a byte with three flags: last, good and cut. Only a last word can carry good or
cut. Cut marks a frame that lost bytes to a full FIFO or was interrupted by a PHY receive reset, and
such a frame ends with an extra last word whose byte is 0. A frame longer than 1,522 bytes stops
being written at that length and also ends with an extra last word, without cut. Every byte is held
for one cycle before it is written, so that the last byte can carry the status of the frame, and the
FCS bytes are written as data.

Data bytes are written only while at least 8 words are free, which keeps room for the closing word
of the frame in progress. A frame that finds the FIFO full at its first byte writes nothing. It is
reported to the Ethernet domain by a toggle and counted in ``RX_DROPPED``.

The FIFO pointers are Gray-coded and cross through two flip-flops each. The write and read
pointers, the write stage in front of the block RAM, the flag that tells whether the next word
starts a frame, the lost-frame toggle and the synchronizer stages that carry them have no reset and
start from their configuration value, so a reset of either domain alone never moves a pointer that
the other domain follows. The parser and the write request start from their reset values, because
the receive clock runs before the power-on reset reaches the PHY receive domain. Only the
write enable samples the reset-cleared request of the PHY receive side, so a reset on an edge
writes a whole word or none. The read side ends in a fabric register behind the block RAM.

``RX_FRAMES`` and ``RX_FCS_ERRORS`` count every frame that reaches its end by its FCS alone, so
runts, oversized frames and frames with RX_ER are counted in one of the two as their FCS
decides. A frame cut by a PHY receive reset is counted in neither, because the reset clears both
counters.

The frame filter parses every frame at one byte a cycle and keeps only:

* ARP requests (EtherType 0x0806, operation 1) whose target protocol address is ``IP_ADDRESS``,
  to any destination MAC,
* IPv4 frames (EtherType 0x0800) to the board's MAC address or to the broadcast address, version
  4, header length 5, not fragmented, with a good header checksum, to ``IP_ADDRESS``, carrying an
  ICMP echo request with a good ICMP checksum or a UDP datagram to port 50001 with a good UDP
  checksum or a UDP checksum of 0.

A kept request is written whole into one of two request buffers, and is handed on only after its
last byte has been found good, so a frame that turns out bad leaves no trace but a count. When
both buffers are full a new request is dropped and counted in ``RX_DROPPED``. A buffer must be free
when the first byte of the request arrives, so a request is also dropped when the only free buffer
is still being read by ``register_protocol`` at that time. The same holds for the ICMP buffer,
which is free again when its reply has been sent. The decision is taken on the last byte and the
request is committed, and ``request_valid`` rises, on the cycle after it.

``RX_DROPPED`` counts the frames that the board would have answered but discarded, and every cut
frame:

* frames marked cut in the FIFO, and frames lost whole at a full FIFO,
* the tail of a frame that the FIFO was delivering when an Ethernet reset ended,
* ARP requests for ``IP_ADDRESS`` with a wrong hardware or protocol format, or while the previous
  ARP reply waits to be sent,
* IPv4 frames to the board's MAC or broadcast address and to ``IP_ADDRESS`` carrying an ICMP echo
  request (type 8, code 0) or a UDP datagram to port 50001 that fail a check: version and header
  length 0x45, no fragment (MF and offset 0), header checksum, total length 28 to 1,500, frame
  long enough for the total length and the FCS, UDP length equal to the total length less 20,
  ICMP or UDP checksum,
* such requests that find no free buffer.

Frames with a bad FCS, a wrong length or RX_ER are counted only by the PHY receive counters. Frames
for another address, port, protocol or EtherType are ignored without a count.

Handover of a buffered register request to ``register_protocol``:

======================== ==== =========================================================================
Signal                   Bits Meaning
======================== ==== =========================================================================
``request_valid``        1    a request is waiting, held until ``request_done``
``request_length``       11   UDP payload bytes (0 to 1,472)
``request_source_mac``   48   source MAC address of the frame
``request_source_ip``    32   source IP address
``request_source_port``  16   source UDP port
``request_read_address`` 11   byte address into the UDP payload, from ``register_protocol``
``request_read_data``    8    byte at ``request_read_address`` of the previous cycle
``request_done``         1    one-cycle pulse from ``register_protocol``, frees the buffer
======================== ==== =========================================================================

Transmit path
-------------

Each UDP source presents its datagram to the transmit arbiter as header fields and a read port on
its payload. The arbiter builds the Ethernet, IPv4 and UDP headers (time to live 64, identification
counting up per frame, don't-fragment set, UDP checksum 0), reads the payload bytes in order and
passes the frame to ``rgmii_transmit``. A frame being sent is always finished. Between frames the
ARP and ICMP replies go first, then register responses, then readout packets.

==================== ==== ============================================================================
Signal               Bits Meaning
==================== ==== ============================================================================
``send``             1    a datagram is ready, held with the fields stable until ``sent`` (readout:
                          until ``read_done``)
``destination_mac``  48   destination MAC address
``destination_ip``   32   destination IP address
``source_port``      16   UDP source port
``destination_port`` 16   UDP destination port
``payload_length``   11   UDP payload bytes (1 to 1,472)
``payload_address``  11   byte address of the payload, from the arbiter, own to each source
``payload_data``     8    payload byte at ``payload_address`` of the previous cycle
``read_done``        1    readout only: one-cycle pulse in the cycle after the last payload byte was
                          addressed, with ``payload_address`` at the length
``sent``             1    one-cycle pulse when the frame has left the transmit MAC
==================== ==== ============================================================================

The register protocol answers from port 50001 to the request's source. The readout sender sends
from port 50002 to ``READOUT_DESTINATION_IP``, ``READOUT_DESTINATION_PORT`` and
``READOUT_DESTINATION_MAC_HIGH``/``LOW``.

A source drops ``send`` on the edge after ``sent``, and the arbiter does not take a new datagram
from that source before that edge. The readout sender is the exception. It hands over its datagram
with ``read_done`` instead, and may offer the next one on the edge after it, with ``send`` held
high and new fields, while the frame before is still in the MAC. Its ``sent`` pulses still come
once per frame and in order. The arbiter reads each datagram exactly once, from byte 0 up by
one address at a time, holding the address while its buffer is full. A source's
``payload_address`` moves only while that source's own datagram is read. It stays at 0 at every
other time, including while ``send`` waits behind another source's frame, and shows the payload
length for one cycle after the last byte. A source may therefore fetch its payload ahead on every
step of the address, as the readout sender does. The arbiter selects the next frame as soon as the last byte of
the previous one has been passed on, sums the ten words of its IPv4 header in 13 cycles, and fills
an eight-byte buffer in front of ``rgmii_transmit`` while the previous frame's FCS and gap are sent,
so frames follow each other with the 12-byte gap. Payload byte 0 is therefore addressed no earlier
than 56 cycles after the datagram is taken, which gives a source time to fetch its first words
after it raises ``send``. The raw ports answer two cycles after the address,
because the echo reply comes from block RAM, and the arbiter delays the UDP bytes to match. The
identification counts UDP frames from 0 after an Ethernet reset.

A reply or register response that becomes ready while a readout frame is being read waits for the
end of that frame and is then taken ahead of the readout's next part, because the readout is
eligible again only in the cycle after ``read_done``. It therefore waits at most one readout frame
(part 0, 978 byte times or 7.8 µs) and its own header time, and the record is delayed by the length
of the frame that went in between. A response never waits for a whole record.

The ARP and ICMP responders present whole frames without FCS on a raw port that the arbiter
reads from address 0:

==================== ==== ============================================================================
Signal               Bits Meaning
==================== ==== ============================================================================
``send``             1    a frame is ready, held until ``sent``
``length``           11   frame bytes without FCS and padding (42 for ARP, 14 + total length for ICMP)
``raw_address``      11   byte address, from the arbiter, shared by both responders
``data``             8    byte at ``raw_address`` of two cycles before
``sent``             1    one-cycle pulse when the frame has left the transmit MAC
==================== ==== ============================================================================

The ARP reply is built from the request's sender addresses. The echo reply is the request's IPv4
packet with the source and destination addresses exchanged, which keeps its header checksum, and its
identification and time to live as received. The filter writes the request into the ICMP block RAM
at its frame positions, and the responder exchanges the addresses as it stores them. The type
becomes 0 and the ICMP checksum is updated as ``~(~HC + ~0x0800)`` in ones-complement arithmetic,
the incremental update for a changed word.

``rgmii_transmit`` drives TXD on both edges of ``eth_clock``, the low nibble on the rising edge,
and TX_CTL with TX_EN on the rising and TX_EN xor TX_ER on the falling edge. ``rgmii_tx_clock`` is
produced by an ODDRX1F with 1 on the rising and 0 on the falling edge, so it leaves edge-aligned
with the data and the PHY adds the 2 ns clock delay. A frame shorter than 60 bytes is padded with
zeros before the FCS. If the arbiter's buffer ran empty inside a frame, the byte would be sent
with TX_ER, so the partner drops the frame. ``TX_FRAMES`` counts the frames whose FCS has been
sent.

RGMII timing
~~~~~~~~~~~~

Both directions rely on the PHY's internal delays (RGMII-ID), so the FPGA sends the clock aligned
with the data and receives it centred. The figures marked assumed are not taken from a data sheet
and must be checked against the chosen PHY and the ECP5 I/O timing before layout.

=================================================== ============== ==========
Transmit (at the PHY pins)                          Value          Source
=================================================== ============== ==========
half period of ``eth_clock``                        4.0 ns         125 MHz
skew of TXC against TXD and TX_CTL, ODDRX1F to pad  ±0.2 ns        assumed
trace mismatch on the board                         ±0.1 ns        assumed
PHY clock delay                                     1.5 to 2.5 ns  assumed
PHY setup and hold                                  1.0 ns each    assumed
setup margin (1.5 − 0.3 − 1.0)                      0.2 ns         derived
hold margin (4.0 − 2.5 − 0.3 − 1.0)                 0.2 ns         derived
=================================================== ============== ==========

=================================================== ============== ==========
Receive (at the FPGA pins)                          Value          Source
=================================================== ============== ==========
data valid before and after RXC from the PHY        1.2 ns each    assumed
=================================================== ============== ==========

The receive clock reaches the IDDRX1F registers through the primary clock network from PCLKT0_0,
whose insertion delay moves the sampling point later against the data. That delay and the
IDDRX1F setup and hold have not been checked against the 1.2 ns windows. If they do not fit, a
DELAYF on each receive input can move the data.

MDIO
----

``mdio_master`` runs one clause 22 transaction at a time: 32 preamble ones, start 01, operation (10
read, 01 write), PHY address, register address, turnaround and 16 data bits. MDC is ``eth_clock``
divided by 64 (1.95 MHz) and is low between transactions. A bit is driven from the cycle after MDC
falls, 256 ns before MDC rises. A read bit is sampled through two flip-flops in the last cycle
before MDC rises, so the pin is taken about 480 ns after the previous rising edge, against the 300
ns within which clause 22 requires the PHY to drive it. The line is released for the turnaround and
the data of a read. The pin is a tristate at the top level, built from ``mdio_data_out``,
``mdio_data_enable`` and ``mdio_data_in`` with a BB or an inout assignment. The ``phy_reset_n``
timer is in ``reset_control``.

Ports of ethernet_top
---------------------

Besides the pins, the request handover and the two UDP sources (``response_`` and ``readout_``
prefixes) described above, ``ethernet_top`` has these ports:

============================== ===== ============ ================================================
Port                           Bits  Domain       Meaning
============================== ===== ============ ================================================
``eth_clock``, ``eth_reset``   1     Ethernet     clock and reset of everything except receive
``rgmii_rx_clock``             1     PHY receive  clock of ``rgmii_receive`` and the FIFO write
``phy_receive_reset``          1     PHY receive  reset of ``rgmii_receive``
``mac_address``                48    Ethernet     02:4C:31:4A:42:GA, first byte in bits 47:40
``ip_address``                 32    Ethernet     ``IP_ADDRESS``, first byte in bits 31:24
``rx_frame_count``             32    PHY receive  ``RX_FRAMES``
``rx_fcs_error_count``         32    PHY receive  ``RX_FCS_ERRORS``
``rx_frames_clear``            1     PHY receive  one-cycle clear of ``RX_FRAMES``, which wins over
                                                  an increment in the same cycle
``rx_fcs_errors_clear``        1     PHY receive  one-cycle clear of ``RX_FCS_ERRORS``
``rx_dropped_count``           32    Ethernet     ``RX_DROPPED``
``tx_frame_count``             32    Ethernet     ``TX_FRAMES``
``rx_dropped_clear``           1     Ethernet     one-cycle clear of ``RX_DROPPED``
``tx_frames_clear``            1     Ethernet     one-cycle clear of ``TX_FRAMES``
``mdio_command_write``         1     Ethernet     one-cycle write of ``MDIO_COMMAND``, ignored
                                                  while a transaction runs
``mdio_command_write_data``    32    Ethernet     the written value
``mdio_command``               32    Ethernet     read value: bit 31 busy, bit 30 and bits 25:0
                                                  of the last accepted command
``mdio_read_data``             16    Ethernet     ``MDIO_READ_DATA``
``mdio_data_out``              1     Ethernet     MDIO output, driven while enable is 1
``mdio_data_enable``           1     Ethernet     MDIO output enable
``mdio_data_in``               1     async        MDIO pin
``frame_accepted``             1     Ethernet     one-cycle pulse for every ARP, ICMP or register
                                                  request kept, for the status light
============================== ===== ============ ================================================

The parameter ``IO_PRIMITIVES`` (1 by default) selects IDDRX1F and ODDRX1F. The out-of-context
timing run sets it to 0, which puts fabric flip-flops in their place, because no pad is placed.

Clock crossings of the MAC side
-------------------------------

======================== ============ ============ =========================================================
Signal                   From         To           Mechanism
======================== ============ ============ =========================================================
FIFO write pointer       PHY receive  Ethernet     Gray code, two flip-flops
FIFO read pointer        Ethernet     PHY receive  Gray code, two flip-flops, decoded in the following cycle
lost-frame toggle        PHY receive  Ethernet     two flip-flops and an edge detector
``mdio_data_in``         pin          Ethernet     two flip-flops
PHY receive counters     PHY receive  Ethernet     read and cleared through the PHY receive handshake of
                                                   the register bus, not synchronized here
======================== ============ ============ =========================================================

A FIFO word is written on the edge that advances the write pointer, and the Ethernet side sees the
new pointer only two of its edges later, so the words need no synchronizer. The routed delay of
every crossing path out of context is given in its run record.

Resets of the MAC side
----------------------

An Ethernet reset clears the filter, both request buffers, the responders, the arbiter, the
transmit MAC and the MDIO master, and a frame on the wire is cut. While it lasts, the FIFO is read
and its bytes are discarded, so frames that arrive during the reset are lost. If the FIFO is inside
a frame when the reset ends, the rest of that frame is discarded and counted in ``RX_DROPPED``. A
PHY receive reset clears the receive state and both PHY receive counters. A frame that was being
written when it came is closed after the release with a cut word, and the rest of it on the wire
is ignored until RX_DV falls. The next frame is received normally, also one whose preamble starts
in the first cycle after the release, because the receiver accepts the SFD after any number of
preamble bytes (at least two bytes go by while the cut word is written).

Register protocol
-----------------

``register_protocol`` takes one request at a time from the handover port and finishes it, with its
response sent, before it takes the next. It reads the header, checks every operation header
against the request length before anything is executed, and then makes the sequence check of the
specification's replay rule. The comparisons with ``E`` and the stored source are registered in
one cycle and the state is written in the next, with no other request in between. ``E``, the
executed flag and the stored source see only the power-on reset, and everything else the Ethernet
reset.

The operations run one word access at a time on the register bus. The response is built in one
half of a 4,096-byte buffer in two DP16KD, with the data words first and each operation header,
and then the request header, written when its status is known. The other half holds the stored
response. A response that is stored becomes the stored half when it is complete, and every other
response (sequence 0, queries, status 2, 3 and 4) is built in the free half, so the stored
response is never overwritten before it is replaced. A replay sends the stored half with the
header status byte read as 1. ``request_done`` is pulsed when the response is complete, and
``response_sent`` when the transmit arbiter reports it sent.

================== ==== ========================================================================
Signal             Bits Meaning
================== ==== ========================================================================
``response_sent``  1    one-cycle pulse when the response has left, to ``register_bus``
================== ==== ========================================================================

The request handover, the UDP transmit source and the register bus port are those of the tables
above and below. ``source_port`` is 50001 and the response goes to the request's source MAC
address, IP address and port.

Verification of the MAC side
----------------------------

``make eth-test`` runs ``ethernet_top`` in ``tests/unit/eth/tb_ethernet.sv`` with the ECP5 I/O
models. A PHY model drives the receive pins with the data a quarter period ahead of each clock
edge and samples the transmit pins 2 ns after each edge, and an MDIO PHY model answers clause 22
transactions. The frames are built in ``tests/unit/eth/bench.py`` with ``zlib.crc32`` for the FCS,
together with the expected handovers, replies, UDP frames, counter values and MDIO results, which
follow the rules of this chapter. The testbench writes what it sees to a log, and the same script
checks every handover and every frame on the wire: preamble, every Ethernet, IPv4, UDP, ARP and
ICMP field, the IPv4 and ICMP checksums, the padding, the FCS, TX_ER and an inter-frame gap of at
least 12 bytes. The testbench also fails when a UDP source's ``payload_address`` steps outside
that source's own datagram or returns to 0 before its end. The Icarus run also fails on an unknown
control output after reset.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Expected
   * - register requests of 0 to 1,472 bytes, UDP checksum 0, broadcast destination, minimum gap
     - handed over with their source fields
   * - bad FCS, runt, 1,523 bytes, RX_ER
     - not kept, counted by FCS
   * - unknown EtherType, VLAN tag, other port, other MAC, other IP, ARP for another address
     - ignored, no count
   * - bad IPv4 checksum, bad UDP checksum, fragment, bad ARP format, bad ICMP checksum, echo while
       the previous reply waits
     - dropped and counted
   * - three requests while the handover is held
     - two kept, the third dropped
   * - ARP request, echo requests of 0, 33, 1,471 and 1,472 bytes
     - replies checked field by field
   * - a readout frame on the wire, then an ARP request and a register response
     - readout finished, then the ARP reply, then the response
   * - readout datagrams of 912 and 784 bytes with a register response between them
     - response between the two, readout address at 0 while the response is read
   * - both UDP sources at once, 22 more datagrams of 1 to 1,472 bytes with random fields
     - response first, every field, gap of 12
   * - MDIO write, read back, read of another register, write while busy
     - PHY model sees the write, read data, busy bit and an ignored second write
   * - PHY receive reset in a frame, and at the start of a preamble
     - frame cut and counted, next frames kept, counters cleared
   * - Ethernet reset with a request arriving and a readout frame on the wire, then a response sent
       in the first cycle after a reset
     - tail dropped and counted, frame on the wire cut, response sent in full
   * - 90 frames of up to 1,518 bytes at the minimum gap
     - every request kept, counters exact
   * - 300 random requests, echoes, ARP and other frames with a flipped header bit, a cut length,
       RX_ER or a bad FCS in half of them
     - as the rules of this chapter decide for each, replies and counters exact
   * - counter clears
     - all four read 0

The sequence runs in Verilator with the PHY receive clock 100 ppm fast and 100 ppm slow, and a
shorter sequence runs in Verilator at 200 ppm fast and slow and in Icarus at 100 ppm slow.
``tests/unit/eth/tb_receive.sv`` holds the FIFO read of ``rgmii_receive`` while seven frames of
1,000 bytes arrive: four arrive whole, the fifth is cut and the sixth and seventh are reported lost.
Every check is shown to fail on a bad input: the checker self-test plants 33 faults in a copy of a
passing log, one for each check, and the target also requires failures from a frame with one wrong
FCS byte, an unstalled FIFO read and a forced unknown on ``mdio_clock``.

The testbench does not cover ARP requests to a unicast address other than the board's, TX_ER on
the transmit side (the arbiter never underruns in these runs), an Ethernet or PHY receive reset
during an MDIO transaction or a handover, or offsets beyond 200 ppm.

Register bus
------------

``register_protocol`` executes one word access at a time on the register bus. Every access is
answered, with a status from the specification's table of status codes.

======================= ==== ============================================================================
Signal                  Bits Meaning
======================= ==== ============================================================================
``bus_request``         1    one-cycle pulse that starts an access
``bus_write``           1    1 for a write
``bus_address``         16   word address
``bus_write_data``      32   write data
``bus_done``            1    one-cycle pulse that ends the access, no earlier than the cycle after
                             ``bus_request``
``bus_status``          3    status of the access, valid with ``bus_done``
``bus_read_data``       32   read data, valid with ``bus_done``, zero unless the status is 0
======================= ==== ============================================================================

``register_bus`` decodes the address against the register map and answers status 2 for an
unmapped address and for a write to a read-only register, so a target answers only with status 0
or 3, as the handshake rules require. Ethernet registers are answered three cycles after the
request. Addresses of another domain go through that domain's handshake requester, and an access
to such a domain waits until every requester's acknowledge tag equals its request tag, which after
an Ethernet reset can take until the access in flight has been executed or cut off.

========================== ============ ========================================== =====================
Address range              Domain       Decoder                                    Reached through
========================== ============ ========================================== =====================
0x0000–0x0018, except      Ethernet     ``register_bus``                           directly
0x0013 and 0x0014
0x0013, 0x0014             PHY receive  ``phy_receive_registers``                  handshake 3
0x0100–0x01FF              core         ``core_registers`` (settings, timing,      handshake 0
                                        status)
0x0400–0x04FF              lane left    ``lane_registers``, links 0–15             handshake 1
0x0500–0x05FF              lane right   ``lane_registers``, links 16–31            handshake 2
0x0600–0x0602              core         readout decoder, from ``core_registers``   handshake 0
0x0603–0x0607              Ethernet     readout decoder                            strobe and done
0x0800, 0x0801, 0x0900,    core         playback and spy decoder, from             handshake 0
0x0901                                  ``core_registers``
0x4000–0x6FFF              Ethernet     playback memory port                       strobe and done
0x8000–0xB3FF              Ethernet     spy memory port (read only)                strobe and done
========================== ============ ========================================== =====================

Every other address is unmapped. The target side of each handshake, and ``register_bus`` for the
Ethernet-domain decoders, present an access to a decoder with the signals below. A core-domain
decoder gives combinational read data for the address on ``access_address``, which
``core_registers`` samples into its read pipeline during the two cycles before the strobe, and it
writes on the clock edge that ends the strobe cycle. An Ethernet-domain decoder of another unit
answers with ``access_done``.

======================= ==== ============================================================================
Signal                  Bits Meaning
======================= ==== ============================================================================
``access_strobe``       1    one-cycle pulse in the target's cycle of execution, one per decoder
``access_write``        1    1 for a write
``access_address``      16   word address as on the bus
``access_write_data``   32   write data
``access_read_data``    32   read data of the decoder, combinational from ``access_address`` for a
                             core-domain decoder and with ``access_done`` for an Ethernet-domain one
``access_done``         1    Ethernet-domain decoders only, a one-cycle pulse 1 to 4 cycles after the
                             strobe, and the fields stay stable until it
======================= ==== ============================================================================

The memory windows of playback and spy are answered by ``memory_window`` in the Ethernet domain. It
takes only strobes whose address lies in one of its windows, reads the block RAMs through a
pipeline of registers and raises ``access_done`` for one cycle four cycles after the strobe,
with ``access_read_data`` valid in that cycle. A write to the playback window is taken by the RAM
on the edge that ends the cycle after the strobe. An Ethernet reset clears the pipeline, so an
access in flight is not answered. A write is dropped if the reset is seen on the edge that samples
its strobe, and done if the reset is first seen on a later edge.

Errors for unmapped addresses and writes to read-only registers (status 2) are decided by the
address map in ``register_bus``, so a target answers only with status 0 or 3, as the handshake
rules require.

Handshake wires
~~~~~~~~~~~~~~~

``register_bus`` holds four ``handshake_requester`` instances (index 0 core, 1 lane left, 2 lane
right, 3 PHY receive) and brings their wires out as packed vectors, index i in bits
``[w·i +: w]``. Each target module holds a ``handshake_target`` on its own clock.

======================== ==== ======== ==========================================================
Signal                   Bits From     Meaning
======================== ==== ======== ==========================================================
``request_tag``          2    Ethernet Gray-coded request tag, power-on reset only
``request_write``,       1,   Ethernet access fields, written with the tag change and held until
``request_address``,     16,           the acknowledge
``request_write_data``   32
``acknowledge_tag``      2    target   acknowledge tag, power-on reset only
``result_cut``           1    target   1 when the access was cut off by a reset (status 3)
``result_data``          32   target   read data of the access, stable before the tag changes
``target_ready``         1    target   ready level, low from the reset's assertion to the
                                       second edge after its release
======================== ==== ======== ==========================================================

Every multi-bit wire is read in the other domain only while the tag handshake holds it stable,
and the two tags pass two-register synchronizers, so these paths are false paths between the
clocks.

Ethernet registers and controls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remaining ports of ``register_bus`` connect it to the other Ethernet-side units.

=========================== ==== ====== ============================================================
Port                        Bits Dir    Meaning
=========================== ==== ====== ============================================================
``response_sent``           1    in     from ``register_protocol``
``geographic_address``      6    in     pins, sampled on the first edge after the power-on reset
``ip_address``              32   out    ``IP_ADDRESS``, 192.168.36.(100 + geographic address) after
                                        power-on
``mac_address``             48   out    02:4C:31:4A:42 and the geographic address
``reset_request``           6    out    one-cycle pulses for the bits of ``RESET_CONTROL``. Bit 3
                                        (Ethernet) is pulsed the cycle after ``response_sent`` of the
                                        request that wrote it, the others when the write executes.
                                        The reset controller makes the 1 µs resets and the 10 ms PHY
                                        reset from them.
``clock_status``            21   in     ``CLOCK_STATUS``
``clock_events``,           32,  in,    ``CLOCK_EVENTS`` and its clear on a write
``clock_events_clear``      1    out
``rx_dropped``,             32,  in,    ``RX_DROPPED`` and its clear
``rx_dropped_clear``        1    out
``tx_frames``,              32,  in,    ``TX_FRAMES`` and its clear
``tx_frames_clear``         1    out
``mdio_command_status``     32   in     value read from ``MDIO_COMMAND``, bit 31 set while a
                                        transaction runs
``mdio_read_data``          16   in     ``MDIO_READ_DATA``
``mdio_command_write``,     1,   out    a write of ``MDIO_COMMAND`` and its data, which the MDIO
``mdio_command``            32          master ignores while bit 31 is set
``readout_access_strobe``,  1    out    strobes of the Ethernet-domain decoders, sharing
``playback_memory_strobe``,             ``unit_access_write``, ``unit_access_address`` and
``spy_memory_strobe``                   ``unit_access_write_data``
``*_read_data``, ``*_done`` 32,  in     their read data and done pulses
                            1
=========================== ==== ====== ============================================================

``ETH_SCRATCH`` and ``IP_ADDRESS`` are retained registers that see only the power-on reset.

Register targets
----------------

``core_registers`` runs on the core clock. It holds the handshake target, the settings block
through its write port, ``CORE_SCRATCH``, the counters of 0x0123 to 0x012C and the status
registers of 0x0120 to 0x012E, and it passes accesses to 0x06xx and 0x08xx–0x09xx on to the
readout and playback decoders of the core domain (``readout_access_strobe``,
``playback_access_strobe`` and the shared ``unit_access_*`` fields, with combinational read data
back). ``core_retained_block`` from the reset controller passes a two-register synchronizer. The
handshake target stops executing when the synchronized block is high, and the retained write
stages of the settings and of ``CORE_SCRATCH`` take the block one edge later, so a write executed
in the cycle before the block was seen still lands. ``core_retained_block_ack`` is that later
level, high once no retained write is pending.

========================================= ==== ==== ===================================================
Port                                      Bits Dir  Meaning
========================================= ==== ==== ===================================================
``core_power_on_reset``                   1    in   power-on reset released on the core clock
``core_reset``                            1    in   core reset, clears the core counters
``timing_reset``                          1    in   reset of the timing registers (power-on and PLL_R
                                                    unlock), clears 0x0124 and 0x0126 to 0x0129
``core_retained_block``,                  1    in,  retained-write block and its acknowledge
``core_retained_block_ack``                    out
settings outputs                               out  those of ``settings``, which ``core_registers``
                                                    now holds
``timing_status``, ``crossing_counter``,  4–32 in   values of 0x0120, 0x0121, 0x0122, 0x0125 bits
``slot``, ``latency_start``,                        10:0, 0x012D and 0x012E
``link_bad_mask``, ``link_missing_mask``
``orbit_error``, ``latency_miss``,        1    in   one-cycle increments of 0x0123, 0x0125 bits 31:16,
``event_sent``, ``error_frame_sent``,               0x012A, 0x012B and 0x012C
``input_error_event``
``timing_error``, ``accept``,             1    in   one-cycle increments of 0x0124 and 0x0126 to
``accept_own``, ``accept_lost``,                    0x0129
``accept_unmatched``
========================================= ==== ==== ===================================================

Reads in ``core_registers`` pass a two-stage pipeline on the stable access fields (the settings
read and the other sources, then the addressed one), so its target waits two edges with the fields
stable before it executes, and a read returns the register as it was two core cycles before.

``lane_registers`` runs on one lane clock and serves sixteen links. Each link receiver gives a
one-cycle pulse per event (``code_error``, ``disparity_error``, ``crc_error``, ``comma_error``,
``realignment``), which the lane registers register on entry. Each of the five counter types has
a 16-word, 32-bit memory in distributed RAM, indexed by link, and a pending count per link that
collects the pulses. A round-robin updater visits one link per cycle for all five types at once.
It reads the word and the pending count of the link (the pending count restarts with the pulse of
that cycle), adds them with saturation at 0xFFFFFFFF in the next cycle and writes the sum back in
the third. A link is visited every 16 cycles, and its next read comes after the write.

The pending count is 5 bits wide. It collects the pulses of at most 16 consecutive cycles, one
per cycle at most, so it holds at most 16 and never wraps, whatever the receiver's event rate.

================================= ======================================================
Step                              Delay after the receiver's pulse (lane cycles)
================================= ======================================================
pulse registered                  1
in the pending count              2
visit of the link                 2 to 17
word written                      end of the visit cycle + 2
seen by a read                    execution at least 5 cycles after the visit
================================= ======================================================

A clear is registered one edge after its execution, together with the pulses of that cycle, so
the pulse of the execution cycle is lost with the older ones. It zeroes the pending count,
cancels the update of that link in flight, and marks the word stale. A stale word reads as 0
and is not added to, and the updater's next write of the link replaces it, unless a clear in the
same cycle marks it again. The lane reset marks all 80 words stale and zeroes the pending counts
and the pulse registers, so no sweep of the memories is needed and the counters read 0 from the
first cycle after the reset. The memories have two read ports, one for the updater and one for
the bus, so synthesis keeps two copies (80 ``TRELLIS_DPR16X4`` a side). The parameter
``CLEARED_COUNT`` gives the value of a stale word, 0 in the design, and the register bus
testbench sets it to 0xFFFFFF00 on the right side to reach saturation in a few hundred pulses.

The bus read runs through a two-stage pipeline on the stable access fields (the addressed word of
each memory and its stale bit, then the register value), so the target waits two edges with the
fields stable before it executes (``SETTLE_EDGES`` of ``handshake_target``). The target takes
the result one edge after the execution, so a read returns the memory as it was one lane cycle
before the execution. ``FRAME_ERRORS`` and
``ERROR_FLAG_FRAMES`` read 0 and have no memory, and the zeroed bit of ``LINK_STATUS`` has an input
(``zeroed``) that the link receiver as built does not drive.

``phy_receive_registers`` runs on ``rgmii_rx_clock`` and serves ``RX_FRAMES`` and
``RX_FCS_ERRORS`` from the counters of the receive MAC, with a one-cycle clear pulse for each. A
read passes two registers without reset, so it returns the counter as it was two cycles before
the execution. An
access to it waits while ``rgmii_rx_clock`` is stopped without a reset, because the handshake
cannot answer before the target has run.

The power-on reset input of each target must end while the target's domain reset is still
asserted, so that its release needs no synchronizer.

The acknowledge tag and the result of a target see only the power-on reset, and the domain reset
reaches them only through flip-flops of the power-on domain. The target samples the reset once
(``reset_seen``) and its own strobe once (``executed``), and loads the acknowledge and the result
on the edge after the execution. A lane or PHY receive reset, which no retained-write block
precedes, can assert within the setup window of an execution edge. The access is then answered
with status 0 and its whole read data, or it is left unanswered and cut at the release with
status 3. The read data comes from the decoder's last two pipeline stages, which have no reset,
so a value that the reset has half cleared arrives a cycle after the strobe has fallen and is
never loaded. The release is seen by the same sampled reset, so the target's acknowledge is
loaded and its ready level rises on the second edge after the release of the domain reset.
