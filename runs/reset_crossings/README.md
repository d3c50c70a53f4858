# Reset-domain crossings

The core, output, lane, PHY receive and timing resets assert asynchronously, so a flip-flop that one
of them clears can change at any point of a cycle. A register outside that reset whose enable or data comes from such a flip-flop through
logic can take part of an update and keep it after the reset. In the readout this could leave the
derandomizer's binary write pointer and its Gray copy disagreeing, after which every own accept was
counted as dropped until the device was configured again, and in the register handshake targets it
could answer status 0 with a word of mixed old and new bits.

## The check

`make reset-crossing-check` (`tools/reset_crossings.py`, in CI after `make synth`) evaluates the
synthesized netlist three-valued with each reset asserted, cycle by cycle, finds the cells each
reset clears or settles, and lists every retaining register (enable, feedback or memory) outside
that reset whose inputs depend on them. A register without enable or feedback that samples the
logic holds a torn value for one cycle only; its bits are followed further as separate tokens, and
a destination that reads two tokens of one sampling register, or a cleared cell directly, is a
crossing. Every crossing must match a row of the tables of the clock and reset plan (Reset-domain
crossings, Registers without a reset, and Open reset-domain crossings where the plan has that
section), every pattern must match a crossing, and a target run with rows dropped must fail.

## Runs

| Netlist | Crossings | Problems | Open |
|---|---|---|---|
| f49534f, first rule (registers with a reset only) | 124 | 15 unlisted | 15,716 bits without a reset not examined |
| f49534f, final rule | | 69 unlisted | |
| after the handshake target mend | 122 | 7 | 15,716 bits not examined |
| after the readout, accept counter and core read mends | 164 | 0 | 51 groups of 15,715 cells not argued |
| with registers without a reset argued | 161 | 0 | 25 crossings of 530 cells |
| 86dd781 (header accept number, playback write, output schedule) | 157 | 0 | 22 crossings of 462 cells, all from the Ethernet reset |
| c012d54 (synchronous Ethernet reset, plan without an open table) | 125 | 0 | none |
| 83521a6 netlist against the plan of c012d54 | 157 | 34 (32 unlisted from eth_reset) | none |

The check takes about 26 s a run on the netlist of `make synth`.

## Mends

| Place | Mend |
|---|---|
| readout copy | write pointer, Gray copy and waiting drops move from one sample of the commit and of the drop (`commit_held`, `record_dropped`) |
| record sender | read pointer, flush count and carried drops move from `flush_held` and `done_held` |
| readout registers | destination and `READOUT_CONTROL` writes applied a cycle after the strobe from fields registered before it |
| accept counters | clears, own accepts and copy events sampled once in the timing reset; the record's accept number includes the held accept |
| record header | a copy whose start meets a timing reset is discarded and counted as lost |
| handshake targets | the domain reset and the strobe sampled once in the power-on domain; the result loads an edge after the execution from the last of two read stages without reset |
| core register reads | a read of a timing-reset counter seen with the sampled timing reset returns 0 |
| playback memory | write enable, address and data registered once more without a reset |
| output path | the schedule takes the output reset from one lane-clock sample, and the phase code has no reset |
| Ethernet domain | `eth_reset` is a flip-flop on the Ethernet clock, and every flip-flop it clears takes it as a synchronous reset |

## Timing of the synchronous Ethernet reset

`eth_reset` now drives 1,800 set/reset pins and 53 LUT inputs as a timed synchronous reset. The
units that it clears were placed and routed out of context on c012d54 and on its parent 83521a6
with the same tools, each with the clocks of its own target (`make ooc-eth`, `ooc-bus`,
`ooc-readout`, `ooc-playback`). The reset is an input port there, so its own fan-out is not timed.

| Unit, clock | Seeds | 83521a6, MHz | c012d54, MHz |
|---|---|---|---|
| ethernet_top, eth_clock (166) | 1 to 8 | 174.28, 170.15, 171.00, 169.75, 169.49, 162.89, 163.96, 167.25 | 171.35, 165.48, 163.88, 175.99, 171.29, 173.52, 172.29, 163.53 |
| ethernet_top, rgmii_rx_clock (166) | 1 to 4 | 219.49, 205.89, 199.12, 202.76 | 209.91, 223.61, 210.22, 193.42 |
| register protocol and bus, eth_clock (166) | 1, 2 | 168.72, 173.55 | 167.64, 166.33 |
| readout, core_clock (160) | 1, 2 | 179.02, 175.84 | 164.58, 179.37 |
| readout, eth_clock (166) | 1, 2 | 194.78, 179.40 | 199.56, 179.50 |
| playback and spy, eth_clock (166) | 1, 2 | 184.23, 190.11 | 184.74, 179.89 |
| playback and spy, core_clock (160) | 1, 2 | 207.30, 200.88 | 207.73, 205.97 |

On c012d54 the committed seed 3 of `ethernet_top` misses by 0.07 ns on the filter's path from
`protocol` through `at_end` into the data checksum adder (163.88 MHz), so `make ooc-eth` fails its
committed-seed rule. Over eight seeds the mean is 169.7 MHz against 168.6 MHz on the parent, which
misses on seeds 6 and 7, so the change moves the spread and not the level. The readout runs used
`--expect 640` for the RAM output registers, because both commits give 640 movable flip-flops.
`make ooc-readout` still expected 352, the count before the 36-bit reads were moved whole, and
now expects 640.

## Not checked

The fan-out of the synchronous Ethernet reset is timed only in the whole design. In the one
routed seed of the committed flow its net reaches the farthest of its 1,801 loads in 5.33 ns
(runs/whole_placement, run P3), and no release run has checked it. A torn register cannot be shown in simulation, where a reset
reaches every flip-flop at once, so the mends rest on the structure the check reads and on the unit
tests of their logic (readout, bus and clocking tests). The reasons of the argued rows come from
reading the RTL.
