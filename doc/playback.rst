Playback and spy
================

``playback_spy_top`` holds the playback memory, the spy memory, their core registers and their
Ethernet memory windows. It sits on the deskew read bus between the link receivers and
``core_top``. It passes the link data to the event image, or replaces them by the rows of a played
event, and it captures every event on that bus while the spy is armed. Its behaviour at the
registers and windows is specified in the interface chapter and in the specification (Playback
and spy).

=========================== ============================================================ ======
Module                      Function                                                     Clock
=========================== ============================================================ ======
``playback_spy_registers``  ``PLAYBACK_*`` and ``SPY_*`` registers, retained controls      core
``playback_source``         sequence of played events, read schedule, substitution       core
``spy_capture``             slot allocation, tower, status and payload writes            core
``memory_window``           Ethernet decoder of both windows, four-cycle answer          Ethernet
``tower_memory``            24 block RAMs of 1,536 × 32 towers, Ethernet port 4096 × 4    both
=========================== ============================================================ ======

Ports
-----

The core signals belong to ``core_clock`` and the Ethernet signals to ``eth_clock``. No signal
crosses between the two clocks except through the block RAMs.

============================ ======= ==== ==================================================================
Port                         Bits    Dir  Connection
============================ ======= ==== ==================================================================
``core_clock``               1       in   core clock
``core_reset``               1       in   core domain reset from ``reset_control``
``core_power_on_reset``      1       in   core power-on reset, clears the retained controls
``retained_block``           1       in   retained-write block, already synchronized into the core domain
``core_access_*``            1–32    in   core decoder access (strobe, write, address, write data) for
                                          0x0800–0x09FF from the core handshake target
``core_access_read_data``    32      out  read data in the strobe cycle
``event_cycle``              7       in   ``timing_unit.event_cycle``
``timing_valid``             1       in   ``timing_unit.timing_valid``
``crossing``                 12      in   ``timing_unit.crossing``
``input_delay``              7       in   ``settings.input_delay``
``accept_own``               1       in   ``timing_unit.l1a_own``
``read_enable``              1       in   ``core_top.deskew_read_enable``
``read_slot``                5       in   ``core_top.deskew_read_slot``
``deskew_read_*``            512+96  in   data, missing, zeroed and bad of the 32 link receivers
``image_read_*``             512+96  out  to ``core_top.deskew_read_*`` in place of the receivers' outputs
``results_played``           1       out  to ``core_top.playback`` (status bit 8, sampled at k = 174)
``playback_active``          1       out  ``PLAYBACK_STATUS`` bit 0, for ``TIMING_STATUS`` bit 2
``payload_chunk_valid``      1       in   ``core_top.payload_chunk_valid``
``payload_chunk``            128     in   ``core_top.payload_chunk``
``payload_error``            1       in   ``core_top.payload_error``
``eth_clock``                1       in   Ethernet clock
``eth_reset``                1       in   Ethernet domain reset
``eth_access_*``             1–32    in   Ethernet decoder access for the two windows
``eth_access_read_data``     32      out  read data, registered, valid with ``eth_access_done``
``eth_access_done``          1       out  one-cycle pulse four cycles after the strobe
============================ ======= ==== ==================================================================

The framer ports ``payload_chunk_valid``, ``payload_chunk`` and ``payload_error`` are brought out
of ``output_framer`` and ``core_top`` without any logic. Chunk r of both links is held in the
framer's chunk registers in the r-th cycle of ``payload_chunk_valid`` (k = 175 + r), which the
framer uses for its CRC.

Integration
-----------

``jet_board_top`` connects the receivers' deskew read outputs to ``deskew_read_*`` and
``image_read_*`` to ``core_top``, drives ``core_top.playback`` from ``results_played`` and feeds
``core_top.payload_*`` back into ``payload_*``. The register target of the core domain routes
0x0800–0x09FF to ``core_access_*``, and ``register_bus`` routes the two windows to
``eth_access_*``.

The RAMs use mixed port widths: 4 and 18 bits for playback, 36 and 4 bits for the spy towers, 36
and 18 bits for the spy payloads, and after ``tools/ram_outreg.py`` their read ports are OUTREG.
The DP16KD model in ``sim/ecp5/memory_models.sv`` covers these settings. ``make memory-model-test``
runs the playback and spy tower memories in RTL against their synthesized netlists, with the
output registers moved, and they agree. The bit order of the mixed widths is Yosys's mapping, in
which a 4-bit word never uses bits 8 and 17 of an 18-bit word, and no copy of the device's memory
documentation was at hand to confirm it.

Placement in the read path
--------------------------

The deskew read data are registered in each receiver and go to the first register of the event
image without logic. The substitution adds one LUT level on that path and no register, which is
the only change to the real-time path. The select that drives the 608 multiplexer LUTs is a single
register, so the integrator may have to duplicate it when the path is timed in the whole design.

Block RAM output registers
--------------------------

Yosys infers the block RAMs with unregistered outputs (REGMODE NOREG), which nextpnr times at 4.1
to 4.3 ns from clock to output, and its ECP5 memory library offers no output register. The RTL
therefore puts a plain flip-flop behind every RAM output that is read (the playback core port
and all Ethernet ports), and ``tools/ram_outreg.py`` moves these 608 flip-flops into the RAMs'
output registers after synthesis (REGMODE OUTREG, 0.72 ns from clock to output). A flip-flop is
moved only when it is the single load of its RAM output, on the port's clock, with its clock
enable tied on and no set or reset, and the port's own output enable and reset are tied off, so
the netlist does the same as the RTL. A 36-bit read leaves on the pins of both ports, and which
REGMODE setting registers its DOA half is not documented here, so such a read is moved only whole,
with both clocks on one net and both settings at OUTREG. The tool refuses to write anything when
the count differs from the one expected. The whole-design flow must run it between synthesis and placement as
``make ooc-playback`` does.

Resources
---------

``make ooc-playback`` places and routes the block alone (runs/ooc_playback). It uses 50 block
RAMs, as budgeted, and 2,054 LUT4 (1,948 logic, 106 in carry chains) and 2,375 flip-flops against
an estimate of 1,500 LUT4.

============================================ ======= ===================================================
Part                                         LUT4    Note
============================================ ======= ===================================================
substitution multiplexer                     608     512 data bits and 96 flags, one LUT each
merge of the three playback banks            256     AND-OR of three 128-bit banks
half-row selection of the spy writes         256     two writes a row through 512 × 32 write ports
rest                                         934     sequencing, link status and payload lines,
                                                     window decode and selection, registers
============================================ ======= ===================================================

The flags of the substitution feed the event image's own zeroing and bad-link logic, so in the
whole design synthesis can merge some of those 96 LUTs with the image's.
