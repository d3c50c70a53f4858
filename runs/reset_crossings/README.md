# Reset-domain crossings

Every domain reset asserts asynchronously, so a flip-flop that it clears can change at any point of
a cycle. A register outside that reset whose enable or data comes from such a flip-flop through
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
crossings, Registers without a reset, Open reset-domain crossings), every pattern must match a
crossing, and a target run with rows dropped must fail.

## Runs

| Netlist | Crossings | Problems | Open |
|---|---|---|---|
| f49534f, first rule (registers with a reset only) | 124 | 15 unlisted | 15,716 bits without a reset not examined |
| f49534f, final rule | | 69 unlisted | |
| after the handshake target mend | 122 | 7 | 15,716 bits not examined |
| after the readout, accept counter and core read mends | 164 | 0 | 51 groups of 15,715 cells not argued |
| with registers without a reset argued | 161 | 0 | 25 crossings of 530 cells |
| 86dd781 (header accept number, playback write, output schedule) | 157 | 0 | 22 crossings of 462 cells, all from the Ethernet reset |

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

## Not checked

The 22 crossings of the Ethernet reset into power-on-reset registers are open: they are whole only
if the reset's path from its hold flip-flop through the set/reset pins settles within one Ethernet
period, which nextpnr does not time. A torn register cannot be shown in simulation, where a reset
reaches every flip-flop at once, so the mends rest on the structure the check reads and on the unit
tests of their logic (readout, bus and clocking tests). The reasons of the argued rows come from
reading the RTL.
