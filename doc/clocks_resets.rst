Clocks and resets
=================

All real-time clocks come from one VCO at a time. PLL_R, in the upper right corner, locks a
601.2 MHz VCO to the 40.08 MHz bunch clock, so one VCO cycle is one line bit (1.663 ns) and a
crossing is 15 of them. It drives the right edge clock, the core clock and the crossing reference,
and its 40 MHz output is the reference of PLL_L in the upper left corner, which drives the left edge
clock. Each edge clock is divided by two in a CLKDIVF for the lane logic of its side. PLL_H, in the
lower right corner, has the settings of PLL_R and runs from the holdover oscillator. Three selects
put its outputs on the core clock, the right edge clock and the reference of PLL_L while the bunch
clock is lost (see `Reference select`_). The Ethernet clock comes from its own oscillator and runs
the clock and reset controllers, so they work before any PLL has locked and while the bunch clock
is lost.

Clock nets
----------

==================  ==============================  ===========  ===========================================
Net                 Source                          Frequency    Users
==================  ==============================  ===========  ===========================================
bunch_clock         pin C18/D17                     40.08 MHz    reference of PLL_R
holdover_clock      pin A19                         40.08 MHz    reference of PLL_H, through general routing
edge_right_clock    CLKOP of PLL_R or PLL_H,        300.6 MHz    IDDRX2F of links 16–31, ODDRX2F, divider
                    ECLKBRIDGECS, bridge ECLKSYNC
lane_right_clock    CLKDIVF of the right side       150.3 MHz    links 16–31, output path lane side
edge_left_clock     PLL_L CLKOP, ECLKSYNCB bank 7   300.6 MHz    IDDRX2F of links 0–15, divider
lane_left_clock     CLKDIVF of the left side        150.3 MHz    links 0–15
core_clock          CLKOS of PLL_R or PLL_H, DCSC   120.24 MHz   core, timing unit, settings, timing pair
                                                                 IDDRX1F, output path core side
crossing_reference  PLL_R CLKOS3                    40.08 MHz    data input of the timing unit only
left_reference      CLKOS2 of PLL_R or PLL_H, LUT,  40.08 MHz    reference of PLL_L
                    DCCA
eth_clock           pin A10                         125 MHz      clock and reset controllers, later MAC and
                                                                 register bus
rgmii_rx_clock      pin B11                         125 MHz      receive reset, later MAC receive
==================  ==============================  ===========  ===========================================

The reference of PLL_L is put on a global net by a DCCA. Without it nextpnr routes it from the
right corner to the left one through the fabric.

PLL settings
------------

Every PLL uses ``CLKI_DIV`` 1, ``CLKFB_DIV`` 1 and internal feedback from CLKOS2
(``FEEDBK_PATH INT_OS2``), so the feedback divider's output is aligned to the reference at the
phase detector and the outputs keep the same phase against the bunch clock after every lock.
A phase of ``CPHASE = DIV − 1`` is zero, and ``FPHASE`` adds eighths of a VCO cycle.

======  ==================  ===  ======  ======  ==========  ==================================
PLL     Output              DIV  CPHASE  FPHASE  Frequency   Rising edge after the reference
======  ==================  ===  ======  ======  ==========  ==================================
PLL_R   CLKOP, edge clock   2    1       0       300.6 MHz   0, on every other reference edge
PLL_R   CLKOS, core         5    4       4       120.24 MHz  0.5 bit
PLL_R   CLKOS2, feedback    15   14      0       40.08 MHz   0
PLL_R   CLKOS3, crossing    15   17      0       40.08 MHz   3.0 bits (core edge + 2.5 bits)
PLL_H   as PLL_R                                             the same against the holdover
                                                             oscillator
PLL_L   CLKOP, edge clock   2    1       0       300.6 MHz   0, on every other reference edge
PLL_L   CLKOS2, feedback    15   14      0       40.08 MHz   0
======  ==================  ===  ======  ======  ==========  ==================================

The core clock is set half a VCO cycle after the edge clock grid. Lane edges then fall at least
half a line bit from every core edge instead of on one of them every 20 bits, which centres every
core to lane crossing (see `Output bit phase`_). The crossing reference rises half a core period
after the core edge that starts a crossing, so the timing unit samples it 2.5 bits from its edge.

The loop filter attributes (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1,
``MFG_GMCREF_SEL`` 2) are not tuned, and the jitter of the PLLs has not been characterised. The
lock time ``t_lock`` is taken as 15 ms (assumed). The controller does not rely on it, because it
waits for the LOCK output, and the simulation models lock after 2 µs.

A 300 MHz edge clock has 7.5 periods per crossing, so after a lock its rising edges meet the
reference edge on either the even or the odd crossings, and after the divider start the lane
clock can take any of four bit phases against the crossing. The output path measures this phase
(see `Output bit phase`_); no divider is realigned for it.

Edge clocks and dividers
------------------------

Each side has one ECLKSYNCB, in bank 2 on the right and bank 7 on the left, and its output is the
ECLK0 of both banks of the side (the second bank takes it through its neighbour input). The side's
CLKDIVF divides it by 2. After its PLL has locked, the controller starts the side in four steps of
64 ns: it stops the edge clock with the ECLKSYNCB, releases the CLKDIVF and the output serializers
from reset while the edge clock is stopped, and starts the edge clock again. Every divider and
serializer of the side therefore starts on the same edge clock cycle.

Reference select
----------------

PLL_R keeps the bunch clock on its dedicated input, and the holdover reference is selected behind
the PLLs. PLL_H runs from power-on on the holdover oscillator, so it is locked before a loss, and
PLL_R locks again to the returning bunch clock while PLL_H still drives the board. Neither outage
therefore contains a PLL lock time.

==================  ==========================================  ================  ================
Net                 Select                                      Position 0        Position 1
==================  ==========================================  ================  ================
core_clock          DCSC with ``MODESEL`` high (a plain          PLL_R CLKOS       PLL_H CLKOS
                    multiplexer) in the centre
edge_right_clock    ECLKBRIDGECS, then the bridge ECLKSYNC,     PLL_R CLKOP       PLL_H CLKOP
                    which drives ECLK0 of banks 2 and 3
left_reference      LUT, then a DCCA                            PLL_R CLKOS2      PLL_H CLKOS2
==================  ==========================================  ================  ================

The select in front of PLL_R that the architecture names cannot be built with nextpnr-ecp5 0.11.
PLLREFCS is refused as an unsupported cell type, and a DCSC output cannot be routed to the CLKI of a
PLL. A LUT multiplexer in front of CLKI routes, but it takes the bunch clock off its dedicated input
through 1.5 to 1.8 ns of general routing and a LUT that move with the placement. Internal feedback
does not compensate that path, so every output of PLL_R would move against the bunch clock from
build to build. The builds that decided this are recorded in ``runs/holdover_test_builds``. The
crossing reference is not switched. It is sampled as data, a DCSC output reaches clock pins only,
and holdover never uses the crossing phase, so it comes from PLL_R alone and keeps its direct path
to the sampling flip-flop. In holdover the timing unit has no reference. The phase is dropped
while ``holdover`` or ``!right_clocks_ready`` is seen in the core, both through two flip-flops, so a
phase taken on the holdover clock is never used after the switch back. PLL_L takes its reference
through a LUT and a DCCA from the selected PLL, so the left lane domain has a clock in holdover and
a register access in flight to it is answered. That path adds 0.38 to 0.65 ns, a LUT and 2.3 to
2.7 ns (test builds and ``make pnr-io``) in front of PLL_L in normal running. It moves the left lane
clocks later against the core by the same amount and takes up to half a core cycle from the deskew
margin of links 0 to 15 (2.0 cycles in the specification).

The DCSC runs as a plain multiplexer because its glitch-free mode waits for an edge of the clock it
leaves, which never comes once the bunch clock has stopped. Every select changes only while the
core, the output path and both lane domains are held in reset, retained writes are blocked, the
right edge clock is stopped and the right CLKDIVF and serializers are held in reset.

The reference sequence runs in ``clock_control`` on the Ethernet clock. The bunch clock monitor,
the holdover sequence and the rule for the return are those of the specification (Clock loss and
holdover).

==========  =============================================  ==============================================
State       Right side                                     Left when
==========  =============================================  ==============================================
HOLD        core and lanes asked to be held                the core is held with retained writes blocked
WAIT        divider reset, select set on leaving           the PLL of the reference in use runs: PLL_R in
                                                           normal running, PLL_H in holdover, PLL_R again
                                                           when it has run in holdover for a detection
                                                           time with the clock present (the return)
STOP        edge clock stopped, divider in reset           8 cycles
RELEASE     edge clock stopped, divider released           8 cycles
START       edge clock running                             8 cycles
RUN         ready, core and right lane released            a loss, a lock loss of the PLL in use, or the
                                                           return
==========  =============================================  ==============================================

A loss in STOP, RELEASE or START, or a lock loss of the PLL in use there, goes back to WAIT with
everything still held. A lock loss of PLL_R while it is in use sets the holdover level as a loss
does, and PLL_R then relocks at once while the lanes are held, unless the monitor reports a loss
as well. Each PLL has a supervisor that holds its reset for 1 µs, waits for the lock to be stable
for 2 µs and then reports it running. A PLL is reset after a lock loss only once the selects have
left it, or, while it feeds the core, once the core is held with its retained writes blocked. PLL_R
is kept in reset throughout holdover until the bunch clock has been present for 1 ms, except in a
relock. PLL_H is always enabled.

================================  =========  ===============================================
``clock_control`` port            Direction  Function
================================  =========  ===============================================
``bunch_clock``                   in         clocks the monitor's toggle flip-flop only
``pll_right_lock``,               in         lock outputs of the three PLLs
``pll_holdover_lock``,
``pll_left_lock``
``core_hold_done``                in         from ``reset_control``: core held, retained
                                             writes blocked
``right_clocks_ready``            out        right side running on the selected reference
``left_reference_running``        out        the selected PLL runs and the select is settled
                                             (past WAIT), start of the left side
``lanes_hold``                    out        both lane domains held during a relock of PLL_R
``holdover``                      out        holdover level, from the loss detection until
                                             the switch back, synchronized into the core for
                                             the error frames, the timing unit,
                                             ``TIMING_STATUS`` bit 3 and the status word
``pll_right_reset``,              out        PLL resets
``pll_holdover_reset``
``select_holdover``               out        the three selects
``edge_right_stop``,              out        right ECLKSYNCB stop and CLKDIVF and serializer
``divider_right_reset``                      reset
``output_phase_measured``,        in         output path status (right lane domain) for
``output_bit_shift``                         ``CLOCK_STATUS``
``clock_events_clear``            in         pulse on a write to ``CLOCK_EVENTS``
``clock_status``,                 out        ``CLOCK_STATUS`` and ``CLOCK_EVENTS`` contents
``clock_events``
================================  =========  ===============================================

Resets
------

The reset controller runs on the Ethernet clock and is reset only by the power-on counter, whose
flip-flops start at zero after configuration. Each domain reset follows a hold flip-flop in the
Ethernet domain. The core, output, lane and PHY receive resets are asserted asynchronously by their
hold and released by a two-stage synchronizer on the domain's own clock, so each ends two edges of
that clock after the hold falls. They stay asynchronous because their clocks can stop.

The Ethernet reset (``eth_reset``) is a flip-flop on the Ethernet clock that loads its hold on
every edge and is set asynchronously by the power-on reset. It asserts and releases one edge after
the hold, and every flip-flop that it clears takes it as a synchronous reset, so a path from it or
from a register that it clears is an ordinary Ethernet path that nextpnr times at 8 ns.
``reset_request[5:0]`` comes
from ``RESET_CONTROL``. A 1 in bits 0 to 4 holds its domain for 125 cycles (1 µs) after the
request, or for as long as the bit stays high and 1 µs after it. Bit 5 restarts the 10 ms low time
of ``phy_reset_n``.

===================  ==========  ==============================================  ==============================================
Reset                Clock       Held by                                         Effect
===================  ==========  ==============================================  ==============================================
power_on_reset       Ethernet    the first 1,024 cycles (8.2 µs)                 the controllers and every hold
core_power_on_reset  core        the power-on reset                              retained settings, thresholds and commit state
timing_reset         core        power-on, PLL_R unlocked                        timing receiver (capture, crossing phase,
                                                                                 decode, marker check, accept pulses), accept
                                                                                 and timing error counters
core_reset           core        power-on, right side not running (any state     core datapath, crossing counter and event
                                 but RUN), core request; always after the        cycle of the timing unit, output path core
                                 retained-write block                            side
output_reset         lane right  the same hold as core_reset                     phase measurement and frame schedule of the
                                                                                 output path; the gearbox runs on and sends
                                                                                 K28.5
lane_right_reset     lane right  power-on, right side not running, relock of     links 16–31 with their capture registers
                                 PLL_R, right lane request
lane_left_reset      lane left   power-on, PLL_L not started, relock of PLL_R,   links 0–15 with their capture registers
                                 left lane request
eth_reset            Ethernet    power-on, Ethernet request (synchronous)        MAC, register bus and readout sender
phy_receive_reset    PHY rx      PHY receive request                             MAC receive and the receive FIFO write
divider resets       Ethernet    every state before the divider start            CLKDIVF and ODDRX2F of the side
PLL resets           Ethernet    power-on, 1 µs after a lock loss once the       PLL
                                 selects have left the PLL, PLL_R throughout
                                 holdover until 1 ms of presence
phy_reset_n          pin         low for 10 ms after power-on and after bit 5    PHY
===================  ==========  ==============================================  ==============================================

"Started" means that the PLL has been locked for 2 µs and its side's divider start is complete.
PLL_L is held in reset until the selected PLL runs and the selects have settled, because its
reference comes from that PLL, so it restarts on every pass of the sequence through WAIT. A loss of
lock of the selected PLL restarts both sides, and a loss of lock of PLL_L restarts the left side
only. The core and the right lane are released when the right side has started and never wait
for PLL_L.

A core reset leaves the lane domains running and a lane reset leaves the core and the outputs
running. The output path follows the core reset because its frame schedule belongs to the core.
Each domain's ready level (core, left lane, right lane) is the inverse of its released reset,
brought back to the Ethernet domain by two flip-flops.

*Retained-write block.* Every core hold, whatever its cause, goes through four states. In RUN the
block is low. BLOCK raises ``core_retained_block``, which the core takes through two flip-flops;
the core clears its retained write enable on the next edge and raises
``core_retained_block_ack`` from a flip-flop that the core reset does not clear. The hold follows
in HOLD on the acknowledge, brought back by two flip-flops, or after 32 cycles, because a stopped
core clock cannot write. An acknowledge counts only if it was seen low after the previous block
was lifted, so a stale one left high by a stopped core clock is never taken. HOLD ends once the
core's ready level has fallen, and RELEASE lifts the block when it has risen again after the
release. ``core_hold_done`` is high in HOLD, and the clock controller changes a reference or resets
a PLL that feeds the core only then.

Reset distribution
~~~~~~~~~~~~~~~~~~

A domain reset does not drive the flip-flops of its domain directly. It drives registered copies
placed beside their units, and each copy resets only its own unit, so that no single net has to
reach every register of a domain across the die. A copy is asserted with the domain reset and
released one or two edges after it:

=====================  ==========  ===============================================  ============
Copy                   Clock       Resets                                           Release
=====================  ==========  ===============================================  ============
core hold              core        the unit copies below                            1 edge
unit copies (20)       core        each jet lane, the event image, the sorter,      2 edges
                                   the energy sums and the framer
bank copies (4)        core        the FIFO copies of a bank of eight links         1 edge
FIFO copies (32)       core        the core side of each deskew FIFO                2 edges
bank copies (4)        lane        the link copies of a bank                        1 edge
link copies (32)       lane        the receiver and capture of each link            2 edges
=====================  ==========  ===============================================  ============

The timing unit and the output path take ``core_reset`` itself, and the receiver inside the timing
unit takes ``timing_reset``. Every copy carries a ``keep``
attribute and sits in an always block of its own, because synthesis otherwise merges registers with
equal inputs into one. A unit therefore leaves reset two cycles after its domain, and a request that
reaches it in that time is dropped as if it came during the reset.

Registers that only copy a reset register to places across the die have no reset of their own: the
request copies, settings index and its load flag, row flags, bus load enables and seam values of the
event image, the pair copies of the sorter, and the window and threshold copies of the energy sums.
Their sources are reset, and they hold the reset values one cycle later, long before their unit
leaves reset.

Clock crossings
---------------

====================  ==============  =============================  =================================  ==================================
From                  To              Signals                        Synchronizer                       Bound
====================  ==============  =============================  =================================  ==================================
Ethernet              other domains   reset holds                    asynchronous assert, two-stage     release 2 destination edges after
                                                                     release                            the hold
core, lanes           Ethernet        ready levels                   two flip-flops                     3 Ethernet cycles
PLL LOCK              Ethernet        lock levels of PLL_R, PLL_H,   two flip-flops, then 250 cycles    2 µs before a start
                                      PLL_L                          stable
bunch clock           Ethernet        toggle of a flip-flop on the   two flip-flops, changes counted    one count a period, windows of
                                      bunch clock                    in windows                         480 ns
Ethernet              core            holdover, retained-write       two flip-flops                     levels
                                      block, right side ready
core                  Ethernet        block acknowledge              two flip-flops                     level
lane right            Ethernet        bit phase measured and bit     two flip-flops                     status only, read as levels
                                      shift
pins                  core            geographic address             two flip-flops                     static straps
PLL_R CLKOS3          core            crossing reference             first flip-flop of the timing      edge 2.5 bits (4.2 ns) from every
                                                                     unit                               core edge
core                  lane right      phase code                     two flip-flops, read as a vernier  see `Output bit phase`_
core                  lane right      output symbols with the        16-entry LUT RAM read on the       read 6.5 to 9.5 bits after the
                                      framer disparity               schedule                           write
lane right            Ethernet        output running (status light)  two flip-flops                     level
lanes                 core            link rows                      deskew FIFO of each link           read at a fixed core cycle
timing pair           core            timing bits                    IDDRX1F on the core clock          sample edge chosen by a register
====================  ==============  =============================  =================================  ==================================

In the routed design the crossing reference reaches its flip-flop through 0.77 ns of fabric. The
core clock's insertion delay is not reported by nextpnr, which gives global routes zero delay,
so the 4.2 ns margin is known only less the difference between the two.

Reset-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

A reset that asserts asynchronously can change a flip-flop it clears at any point of a cycle. A
register that the reset does not clear and that takes its data or its enable from such a
flip-flop through logic can load part of an update, and a retaining register keeps the torn value
after the reset. The Ethernet reset is synchronous and has no such crossing. Such an event is registered once in the destination's own reset domain before it
is used, as the accept counters, the write stage of the RGMII receiver and the register handshake
targets do, or the destination is put under the same reset.

``make reset-crossing-check`` finds every such crossing in the netlist of ``make synth``
(``tools/reset_crossings.py``) and compares it with the table below. A crossing is named by the
reset of its source (From), the reset of its destination (To) and the destination register, or the
source line of its always block where synthesis renamed the register. A destination without a
reset (To is ``none``) is named by its source file, or by its memory. A destination that the reset
sets to a known value within 16 cycles while it is held is not a crossing, and the power-on reset
is left out, because no register holds anything from before it.

A register without enable or feedback holds what it samples for one cycle only, so it is no
crossing. Each of its flip-flops that samples the reset's logic settles to one value, and the
registers that it feeds are examined in turn. A destination register (the flip-flops of one always
block with one enable) is a crossing when it reads the reset's cells through logic, or when its
flip-flops together read two or more flip-flops of one such sampling register. A register that
reads one bit of a sampling register, as each accept counter reads its own bit of the registered
clears, takes a single sample. Every crossing must match a row of this table or of the table of
registers without a reset below, and every pattern of a row must match a crossing.

====================  ===================  ==========================================  ==================================================
From                  To                   Registers                                   Why it is safe
====================  ===================  ==========================================  ==================================================
timing_reset          core_reset           timing.bcr_seen, timing.event_cycle,        The timing reset asserts only at power-on, when the
                                           timing.slot,                                core is reset too, or when PLL_R loses lock. While
                                           timing.orbit_error_count,                   PLL_R drives the core clock, a lock loss starts the
                                           timing_unit.sv:*                            clock sequence, which holds the core in reset
                                                                                       before it runs again. In holdover the phase is
                                                                                       already dropped, and it masks every other signal
                                                                                       of the row.
core_reset            timing_reset         accept_counters.sv:*                        The copies in flight are counted from single
                                                                                       samples of the start, the commit, the discard and
                                                                                       the busy level. Any mix of old and new samples in
                                                                                       the cycle of a core reset leaves a count that the
                                                                                       cut of the copy clears a cycle later into the lost
                                                                                       accepts.
divider_right_reset   eth_reset            bus.bus_read_data                           A read of ``CLOCK_STATUS`` takes the bit phase
                                                                                       measured and the bit shift through a plain bit
                                                                                       synchronizer, as independent status levels. A
                                                                                       read can show a mix of them whenever they change,
                                                                                       with or without a reset, and the next read is
                                                                                       whole.
timing_reset          core_power_on_reset  handshake_target.sv:*                       A read of ``TIMING_ERRORS`` or an accept counter
                                                                                       whose sample can hold part of a timing reset's
                                                                                       clear returns 0, the value after the reset. The
                                                                                       reset is sampled once in the core power-on domain
                                                                                       on the edge after the counter was read, before the
                                                                                       result is loaded.
core_reset            core_power_on_reset  settings.sv:*,                              Bank ages, the copy and the bank switch change only
                                           core_register_block.settings_block.*,       while the retained-write block is down, which it
                                           handshake_target.sv:*                       is before every core reset. The thresholds are
                                                                                       loaded again in every cycle until the timing unit
                                                                                       is valid after the reset. The core target and the
                                                                                       registers that it writes stop at the block.
lane_left_reset       core_reset           links[*].receiver.datapath.fifo.*,          A lane reset clears the link's alignment, so its
                                           deskew_fifo.sv:*                            rows are invalid for the event under way, and the
                                                                                       start of every event loads these registers again.
lane_right_reset      core_reset           links[*].receiver.datapath.fifo.*,          As for the left lane reset.
                                           deskew_fifo.sv:*
lane_left_reset       power_on_reset       handshake_target.sv:*                       The result is loaded an edge after the execution,
                                                                                       enabled by a single sample of the strobe, from the
                                                                                       last of two read stages without reset. A reset
                                                                                       that half clears the first stage has dropped the
                                                                                       strobe a cycle before that value reaches the last.
lane_right_reset      power_on_reset       handshake_target.sv:*                       As for the left lane reset.
phy_receive_reset     power_on_reset       handshake_target.sv:*                       As for the left lane reset.
====================  ===================  ==========================================  ==================================================

Registers without a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A crossing into a register or memory without a reset is listed below by its source file or its
memory, with the reason why no torn value is read. The cell counts of each group are in the output
of the check, where a flip-flop, a LUT RAM and a block RAM each count as one cell.

====================  ================================================  ==========================================================
From                  Registers                                         Why it is safe
====================  ================================================  ==========================================================
core_reset            core.image.*, core.lanes[*].jet_lane.*,           The event image and the jet lanes load these registers and
                      event_image.sv, lane_jet.sv, lane_seed.sv,        row memories from the rows of every event before that
                      row_memory.sv                                     event reads them. An event in progress at a core reset, or
                                                                        begun before the first BCR after it, gives an error frame
                                                                        with a zero payload and has no valid crossing, so a value
                                                                        torn by the reset is never sent.
core_reset            accept_copy.sv                                    The request crossing is loaded with every own accept, the
                                                                        header fields and ring slot at the start of every copy and
                                                                        the check fields at its last word. The core reset clears
                                                                        the request and the copy, so a record is committed only
                                                                        from values loaded after the reset, and the check drop
                                                                        count is used only by that commit.
timing_reset          accept_copy.sv                                    A timing reset at the start of a copy can load part of the
                                                                        cleared accept count into the header. The copy samples the
                                                                        reset on the edge after its start, when it is still
                                                                        asserted if it met the start, and a copy that sees it is
                                                                        discarded at its check, so a torn accept number is never
                                                                        committed. The core hold after a lock loss of PLL_R does
                                                                        not bound this, because a lock pulse shorter than an
                                                                        Ethernet period asserts the timing reset alone.
core_reset            g_readout.readout.derandomizer.g_bank[*].memory   The copy writes only the slot after the last committed
                                                                        record, which the sender has not reached. The pointer
                                                                        moves only when a copy that wrote every word of the slot
                                                                        after the reset is committed.
core_reset            event_ring.sv, g_readout.readout.ring.*           The core reset clears every tag, and row 0 of an event
                                                                        takes its slot over with its tags cleared. A slot is
                                                                        matched only after its rows, status and payload have been
                                                                        written, and an event begun during the reset has no valid
                                                                        crossing and so no tag.
core_reset            g_playback.playback_spy.result_memory,            Played rows and spy captures are loaded for every event. A
                      g_playback.playback_spy.spy.*,                    core reset ends the events in progress, a played event cut
                      g_playback.playback_spy.spy_memory.*,             this way is an error frame, and a spy slot given to such
                      playback_source.sv, spy_capture.sv                an event keeps whatever was written before the cut, as the
                                                                        playback specification allows.
core_reset            outputs.buffer.entries                            During a core reset the gearbox sends K28.5, and frames
                                                                        resume at the second frame start after the release. The
                                                                        framer writes every entry again in the frame before that.
core_reset            output_lane.sv                                    The phase code has no reset, so the core reset reaches it
                                                                        on a core edge, and the lane side reads its frame fields
                                                                        only at the safe slot in the middle of a core cycle. The
                                                                        phase measurement and the frame schedule take the output
                                                                        reset from one sample on the lane clock, so the gearbox,
                                                                        which runs on, reads them only as whole values.
lane_left_reset       link_receiver.sv                                  The frame fields and check values are loaded at every
                                                                        boundary and read only in the frame that loaded them. The
                                                                        previous crossing is used only while previous_valid is
                                                                        set, which the lane reset clears.
lane_right_reset      link_receiver.sv                                  As for the left lane reset.
lane_left_reset       links[*].receiver.datapath.fifo.memory            As for the deskew FIFO registers in the table above. The
                                                                        lane reset clears the alignment of the link, and frames
                                                                        after the release write every row and the status entry
                                                                        again before the core reads them.
lane_right_reset      links[*].receiver.datapath.fifo.memory            As for the left lane reset.
lane_left_reset       link_capture.sv                                   The lane reset holds LOADN of the input delay low, which
                                                                        loads the default tap, so a step cut by the reset is
                                                                        undone.
lane_right_reset      link_capture.sv                                   As for the left lane reset.
lane_left_reset       lane_left_registers.counter_type[*].counts        The lane reset marks every count word stale. A stale word
                                                                        reads as 0 and is replaced whole by the next write of its
                                                                        link before it is added to.
lane_right_reset      lane_right_registers.counter_type[*].counts       As for the left lane reset.
phy_receive_reset     rgmii_receive.sv, ethernet.receive.fifo.memory    The held byte is read only while held is set, which the
                                                                        reset clears. The write stage samples the request once,
                                                                        and a request cut by the reset is cleared before it is
                                                                        sampled, so the FIFO takes a whole word or none. The
                                                                        toggle of lost frames is a single flip-flop, so a frame cut
                                                                        by the reset counts as lost once or not at all.
====================  ================================================  ==========================================================

Routed bounds
~~~~~~~~~~~~~

Every crossing is bounded in the routed design by ``tools/crossing_check.py``, which reads the
worst path of each pair of clocks from the nextpnr report. The report gives one path per pair, so
a pair is held to the smallest bound of its rows. A path into or out of a pin has no period to be
held to, so its row names the endpoint that the worst path must reach instead.

nextpnr does not time a path from the write port of a LUT RAM on one clock to a read on another.
The rows of the deskew FIFOs are therefore bounded by the read schedule, which reads a row no
sooner than the deskew margin of the specification after its write, and not by this table.

=================  =================  ========  ===============================  ==========================================
Launch             Capture            Bound     Endpoint                         Reason
=================  =================  ========  ===============================  ==========================================
eth_clock          core_clock         8.0 ns    any                              reset holds and handshake fields, one
                                                                                 Ethernet period
core_clock         eth_clock          8.0 ns    any                              ready, acknowledge, readout pointers, one
                                                                                 Ethernet period
eth_clock          lane_left_clock    6.6 ns    any                              reset holds, handshake, one lane period
eth_clock          lane_right_clock   6.6 ns    any                              reset holds, handshake, one lane period
lane_left_clock    eth_clock          6.6 ns    any                              ready and counters, one lane period
lane_right_clock   eth_clock          6.6 ns    any                              ready and counters, one lane period
lane_left_clock    core_clock         6.6 ns    any                              deskew FIFO Gray counts and rows, one lane
                                                                                 period
lane_right_clock   core_clock         6.6 ns    any                              deskew FIFO Gray counts and rows, one lane
                                                                                 period
core_clock         lane_right_clock   1.6 ns    any                              vernier phase code, under one line bit;
                                                                                 the exact range of f₀ follows this delay
rgmii_rx_clock     eth_clock          8.0 ns    any                              receive FIFO Gray pointers and counters
eth_clock          rgmii_rx_clock     8.0 ns    any                              reset hold and handshake
bunch_clock        eth_clock          8.0 ns    any                              monitor toggle, one Ethernet period
pins               core_clock         none      address_sync                     geographic address straps, static
pins               eth_clock          none      address_sync|geographic|mdio     straps and MDIO input
eth_clock          pins               none      led|mdio|phy_reset|edge_|select  status lights, MDIO, PHY reset, the
                                                                                 STOP input of each ECLKSYNCB, the
                                                                                 select inputs of the DCSC and the
                                                                                 ECLKBRIDGECS
=================  =================  ========  ===============================  ==========================================

Output bit phase
----------------

The output path takes each code word of the framer (symbol s of a frame on the port at
k = 176 + 2s) into a 16-entry buffer on the core clock and sends it from the right lane clock
through a 10-to-4 gearbox and an ODDRX2F, so that the first bit of symbol 0 is centred on
t_ref + 900 line bits. The serializer bit boundaries lie half a bit from the core edges, so
"exactly 900" means the bit from t_ref + 899.5 to t_ref + 900.5.

Positions below are in line bits from the edge clock boundary half a bit before t_ref. Lane edges
fall on whole bits and core edges half a bit after a whole bit. A core register that changes on
every core edge is therefore seen by the five lane edges of each 20 bits at 0.5, 1.5, 2.5, 3.5
and 4.5 bits after a core edge, in an order that depends on the lane phase. One core cycle holds
two lane edges, the ones 0.5 bit after its start and 0.5 bit before its end. That is the vernier.

*Measurement.* The core side sends a Gray-coded count of core cycles (two bits) with three more
fields, and the lane side takes it through two flip-flops on every lane edge. The core cycle whose
count is seen twice in a row names the 20-bit grid position of the lane edges, and with it the
lane phase against the core. A grid is accepted after 8 consistent windows (160 bits) and then
checked on every window. The other fields are the window flag (k < 4), k mod 4 and whether the
core has seen a whole frame of strobes on schedule. They are read only on the lane edge that lies
2.5 bits into a core cycle, the slot of the 4:5 pattern with the most margin: 2.5 bits of setup
and 2.5 bits of hold. On that slot in the window with k < 4 the lane side loads its frame position,
and from it the bit phase (0 to 3) in use.

*Which samples can be metastable.* Only the two samples that lie 0.5 bit from a core edge. Both
are used by the vernier, so the measurement is exact only while the arrival of the core signal at
the lane flip-flops stays inside one bit between two lane edges. With the routed launch delay δ of
the phase code (clock to output and route, nextpnr) and the difference f₀ between the insertion
delays of the lane and core clock trees, the arrival lies at R = 0.5 + (δ − f₀)/1.663 ns bits after
the lane edge before it. The measurement is exact for 0 < R < 1, that is while f₀ lies within
0.83 ns of δ. The whole design gave δ = 1.25 ns, which makes the range 0.42 ns < f₀ < 2.08 ns, but
δ changes with every placement (at most 0.94 ns in the out-of-context run of ``make clocking-ooc``),
and the range moves with it. The two bits of the Gray count have their own routes, and a
difference between their delays narrows the range by that difference. The safe slot keeps at least
2 bits of setup and of hold for any f₀, because its position follows the measured grid, which is
placed against the arrival of the core signal.

*Clock tree delays.* f₀ is the delay of the ECLKSYNCB, the edge clock net, the CLKDIVF and the
route from the CLKDIVF into the primary clock network, less the delay of the route from CLKOS into
that network. nextpnr gives every global route zero delay. The Trellis timing database for grade 8
has cell figures only for the slices, block RAM, multipliers, I/O logic and I/O buffers, and
interconnect figures only for the general routing. It has none for the PLL outputs, the DCCA, the
primary network, the ECLKSYNCB, the edge clock net or the CLKDIVF, and no citable document with
these insertion delays has been found. f₀ therefore cannot be bounded, and the design centre stays
at R = 0.5 for f₀ = δ.

No measurement between these two clocks can remove the dependence. A lane flip-flop that samples
a core signal, or a core flip-flop that samples a lane signal, sees only the sum of the lane phase
and f₀, so a whole bit of tree delay cannot be told from a whole bit of lane phase. A sweep
of the PLL's dynamic phase would centre R and so remove readings that flip, but the whole-bit
offset would still depend on f₀.

*Outside the range.* The output path testbench can give each PLL output of the models an insertion
delay. The models have no launch delay, so the lane tree delay less the core tree delay stands for
f₀ − δ. From −2.5 to +3.0 ns in steps of 0.1 ns (``make clocking-sweep``), every frame after
power-on, a core reset and a relock starts at the position in the table, at each of the four bit
phases, and the position is the same after every one of them.

=================  =================================
f₀ − δ             First bit of symbol 0
=================  =================================
−2.5 ns            2 line bits late
−2.4 to −0.9 ns    1 line bit late
−0.8 to +0.8 ns    900 line bits
+0.9 to +2.4 ns    1 line bit early
+2.5 to +3.0 ns    2 line bits early
=================  =================================

The steps lie at ±0.83 and ±2.49 ns, where R crosses a whole bit. At a step itself (831 ps) the
lane edge meets the core edge in some windows and misses it in others, and the simulated vernier
never accepts a grid. In silicon the reading there is decided by metastability and can differ
from one lock to the next.

*Residual risk.* If f₀ lies outside the range, every frame starts a whole line bit early or late,
the same after every lock and reset. If R sits at a boundary, the vernier flips between two
readings, each flip counts in ``phase_error_count``, and the offset taken can differ between locks.
The accepted grid is kept until the next output reset, because a new measurement while frames are
sent could move them by a bit. The board's latency monitor and this counter are the checks on a
first board. The core clock's ``FPHASE`` moves R in steps of an eighth of a bit and is the remedy.
Without insertion delays the simulation models run at R = 0.5.

*Transfer.* The buffer is written on the core edge that ends the strobe cycle and read on the lane
edge before the symbol's first bit enters the serializer. That read comes 6.5 to 9.5 bits after the
write, depending on the bit phase, and the entry is rewritten no sooner than 60 bits later. Between
frames the entry of symbol 53 is read on the same edge as in a frame, so its disparity bits have the
same margins. The ODDRX2F is taken to start a word one line bit after the lane edge that takes it,
which is the behaviour of the simulation model. A different delay in silicon shifts every frame by
the difference, the same after every reset.

*Checks on every frame.* The core side counts every core cycle whose strobe is not at an even k with
the symbol ((k − 68) mod 108) / 2 (``schedule_error_count``), except in the cycle of a schedule jump
and the one after it, whose strobes were decided on the old schedule. The lane side reloads its
frame position in every window with k < 4 and counts a change as a schedule jump, and it checks the
vernier in every window (``phase_error_count``).

*Idles.* Between frames the gearbox sends K28.5 in the column of the line's running disparity. It
follows the disparity by the decoding rules of the specification, by which a code in the wrong
column moves the disparity as its own column does, so it agrees with a receiver even after the
undefined frame of a schedule jump. While the frame position is not known, the idles keep the symbol
grid they have. Once it is known, they follow the frame's symbol grid. An idle stream off that grid
is moved onto it at the next symbol by a filler of 1 to 13 bits (alternating bits, with up to three
zeros after the tenth), which is no symbol and leaves the disparity as it is, and a receiver
realigns on the K28.5 after it.

The framer carries its running disparity from frame to frame, so the disparity that the first symbol
of a frame assumes is not fixed, not even after a core reset, because the first frame sent is the
framer's second. The core side therefore writes the framer's disparity after each symbol into the
buffer with the symbol, and the idle in the slot of symbol 53 takes the line to the disparity after
the framer's symbol 53. It is D21.5 when the line already has that disparity and K28.5 otherwise.
D21.5 is the same code in both columns, so no receiver can see it as a disparity error, and it
leaves the disparity unchanged. A frame start is taken only after such an idle with at least one
K28.5 on the grid before it. No symbol is ever cut, and the frame begins in the column that its
first symbol was encoded for.

*Resets and jumps.* During a core reset the gearbox sends K28.5 and, once the schedule has taken
the reset (below), keeps the symbol grid it has. After the release the phase is measured again, the frame position is reloaded and the core side
must see a whole frame of strobes on schedule, so frames resume at the second frame start after the
release, not the first. The frames after the release follow the event cycle that starts at the
release, so a filler moves the idles onto their symbol grid when it differs, and a receiver
realigns on the K28.5 after it. The phase measurement and the frame schedule take the output reset
from one sample on the lane clock, so they change only on a lane edge and the gearbox, which runs
on, never reads them partly cleared. In the one or two lane edges before that sample acts, the
schedule can still reload from a phase code taken from the cleared core registers; the code is
whole, and when the reset begins while idles are sent it can move their grid, with a filler, at
the start of the reset. The phase measurement and the frame schedule leave the reset one lane edge
after the output reset, and the frame position is reloaded from the core side, so every frame
keeps its delay from its event's core cycles. A right lane reset does not touch
the output path. A relock restarts the gearbox with its serializers, and after the phase is
measured the first frame start is sent. The frame position is loaded in the window with k < 4, about 68 core cycles before the frame start at k = 72, so the
filler comes about 30 idles before that frame, and the receiver model of the testbench realigns 291
to 311 bits before it. A schedule jump stops the feed in the core cycle of the jump, and the lane
side completes the frame being sent, so K28.5 follows on the old symbol grid. The jump is seen at
the next window with k < 4, the filler moves the idles onto the new grid, and the first frame
start of the new schedule that follows an idle of symbol 53 as above is taken once the core side
has seen a whole frame of strobes on the new schedule again. The framer takes the symbol number of
each strobe from the event cycle, so its strobes follow the new schedule from the cycle after the
jump, and a feed that stops for any other reason also lets the frame being sent complete. The
frames sent from the jump to the end of the completed frame carry whatever the framer has written
to the buffer entries by then, so their content is not defined and they can hold code and
disparity errors and commas off the symbol grid.

Verification
------------

``make clocking-test`` lints the RTL of this part with Verilator and runs three testbenches under
Verilator with timing. The clock model test checks the lock time, the feedback edge on the reference
edge, the core edge 0.5 bit and the crossing reference 3.0 bits after it, 60 edge clock periods in 8
crossings with the reference met on alternate crossings only, the lane clock on the edge clock, the
four lane phases from the four starts of the edge clock and CLKDIVF dividers, ALIGNWD, ECLKSYNCB
stop, PLLREFCS, DCSC (which never leaves a stopped input) and the loss of lock. The output path test
runs the real clock generation, clock controller and reset controller with the models, checks every
bit of every output frame against what the framer sent, and runs a right lane, a left lane, an
Ethernet and a core reset in mid-traffic, a relock at another divider start (a forced PLL_R reset,
since a stopped bunch clock now leads to holdover) and a schedule jump. A receiver model on each
output link checks the whole line, idles included. It aligns on the first comma, decodes every
symbol with its own running disparity and realigns on a comma off its grid, dropping the symbol that
overlaps that comma. The line must carry no code, disparity or control error except in the frames of
the schedule jump, no realignment in any reset but the relock, and at most one per link after power-
on, the relock and the jump, which must end at least 200 bits (20 after the jump) before the frame.
The core stand-in of the test keeps its event cycle through the core reset, so there the release
leaves the symbol grid where it was, and a release that moves the grid is not run in this test.
The receiver starts again after the relock, while the serializers restart. The test runs at each of
the four power-on bit phases and requires all four to appear. The first two testbenches are also run
once with a planted one-bit error and must fail.


The output path test is then run at seven clock tree delay differences (−0.8, −0.6, +0.6 and
+0.8 ns, which must give 900 line bits, and −1.2, +1.2 and +2.9 ns, which must give 1 bit late,
1 bit early and 2 bits early), each at two power-on bit phases, and once at +1.2 ns expecting
900 line bits, which must fail. The clock model test also checks the insertion delays of the
PLL outputs (700 ps on the edge clock and 300 ps on the core clock move those two alone).

``make holdover-test`` (part of ``make clocking-test``) runs the clock generation, clock and reset
controllers, output path and timing unit with the models, a core stand-in with a retained write
every other cycle and a timing pair with a crossing reset every 72 crossings. The presence time is
shortened from 1 ms to 20 µs and the frequency count from 65,536 to 2,048 cycles by parameters of
the testbench, and the PLL models lock in 2 µs and drop their lock two reference periods after the
last edge. Every other figure is the board's.

==================================  ==========================================================
Case                                Checks
==================================  ==========================================================
bunch clock stopped at k = 50,      monitor reports the loss within t_det; loss to the first
timing pair running (return)        frame within 4.19 µs; holdover rate on the right lane
                                    clock; ``CLOCK_STATUS`` bits 0, 1, 4 and 6; both lane
                                    domains ready again in holdover
holdover                            error-frame request in every core cycle out of reset; no
                                    crossing reset decoded and no schedule move although
                                    crossing resets arrive; a core reset request comes back in
                                    holdover
return with one failed window       PLL_R leaves reset 1 ms (shortened) and 1 µs after the last
halfway through the presence time   failed window, and no earlier; switch back to the first
                                    frame within 3.20 µs; error frames end at the first crossing
                                    reset decoded after the release and not before; bunch rate
                                    again; one loss counted
clock back at 33.3 MHz (never),     never present, PLL_R stays in reset, holdover and frames go
after a register core reset that    on, one loss counted
is still running at the stop
clock back at 45 MHz (fast)         the windows accept it and the frequency count refuses it:
                                    PLL_R stays in reset, holdover goes on
no bunch clock at power-on          holdover and error frames once PLL_H runs, then the return
(absent)
two bunch clock edges lost          PLL_R relocks behind PLL_H at once, lanes held, lock loss to
(glitch)                            the first error frame within 4.19 µs, switch back within
                                    3.20 µs and before the presence time, no loss counted
stop just before PLL_R is stable,   no switch back onto the stopped clock
its lock held high (late_stop)
every core hold and reference       retained write enable low and block seen at each core reset
change                              (or the core clock stopped); block lifted only after the
                                    reset; selects and a PLL_R reset feeding the core only with
                                    the core held and the block up; PLL_R reset only after the
                                    selects left it; no core release before the right side
                                    runs; the left divider held whenever PLL_L restarts and
                                    released only with its edge clock stopped
==================================  ==========================================================

Twenty-three planted faults (``tests/unit/clocking/holdover_plants.txt``) must each fail with their
message.

====================================  ========  ==========
Figure (return case unless named)     Measured  Bound
====================================  ========  ==========
lock loss seen after the stop         0.090 µs
monitor reports the loss              0.546 µs  0.984 µs
loss to the first error frame         2.298 µs  4.19 µs
lock loss to the first error frame    1.939 µs  4.19 µs
(glitch)
switch back to the first frame        2.108 µs  3.20 µs
switch back to the first frame        2.901 µs  3.20 µs
(glitch)
====================================  ========  ==========
