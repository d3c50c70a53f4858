# Random start values and the input error counter

The board testbench was run with every variable that has no initial value in the RTL at a random
start value (`+verilator+rand+reset+2`, seeds given at run time) on `power_on_start`, which sends
its first frame when the Ethernet domains leave the power-on reset and compares events 0 to 7 of
`long_random`. The lane reset case `lane_reset_input_errors` ran without random values. The RTL
before the mend is 03bf6e8 and after it a9c8de3 (Verilator 5.046, two or four runs at a time on
four cores of a shared machine).

## Cause and fix

The two stages of `bit_synchronizer` had neither a reset nor a start value. In the receive FIFO
an unknown start of the pointer stages let the read pointer step past the write pointer in the
first read cycles, so the Ethernet side read the memory out as frames while the write side saw no
room. Every seed from 1 to 16 lost the sequence query sent at 8.2 µs:

    FAIL sequence query at power-on (board frame 1 at 163.860 us): header (version, kind,
    sequence, count, status) (2, 128, 0, 6, 0), expected (2, 129, 0, 0, 0)

The bank write strobe `table_enable_held` of the event image had no start value either, and a
start at 1 wrote one bank row on the first core edge. Seeds 9, 11, 12 and 15 sent wrong jets in
that row, and seeds 2, 9, 11, 12, 15 and 16 tripped the retained-write check:

    retained write enable high during a core reset at 14232332
    output 0: event 1: symbol 4 is Da9, expected Dc2 (jet 0 ET 60c, expected 42d; jet 0 eta d, ...)

Both now start at zero in the RTL. With these two alone, seeds 4, 11, 12 and 13 still read
`RX_DROPPED` 1, because the receive clock runs before the power-on reset reaches the PHY receive
domain and the lost-frame toggle took a random parser state on the edge at 3.5 ns. The parser
state, its overflow, held and written flags and the write request now start at their reset
values.

`INPUT_ERROR_EVENTS` counted an event with a bad link only when it sent results. The counter now
takes every output frame whose event had a bad link.

A first set of runs also failed where the device cannot: records and register answers from
random core pointers at 15 µs, and an answer of the register bus at 4 ns. A stage of the reset
tree that starts at 1 gives the resets behind it no edge, so their flip-flops took the reset only
at their first clock edge. The testbench now starts the reset tree deasserted and watches the
Ethernet lines from the second Ethernet edge in the power-on reset (doc/verification.rst, Random
start).

## Before and after

| Run | 03bf6e8 | a9c8de3 |
|---|---|---|
| `power_on_start`, seeds 1 to 16 | 16 fail (query lost, `RX_DROPPED` 2 on seed 3) | 16 pass |
| `power_on_start`, seeds 17 to 24 | not run | 8 pass |
| output frames of events 0 to 7, seeds 9, 11, 12, 15 | 14, 6, 6 and 4 frames wrong | all 16 match |
| `lane_reset_input_errors` | `EVENT_COUNT` +57, `ERROR_FRAME_COUNT` +59, `INPUT_ERROR_EVENTS` +7 | +57, +59, +66 |
| `make sim-random-start` (seeds 1, 9, 11, 12) | fails on every seed | pass, 77 s alone, 148 s in `make test` |
| `make test` on four cores | | 24 passed, 0 failed in 24 min 31 s |

The lane case runs for 66 s alone and 68 s within `sim-eth`. Yosys gave no warning on an initial
value, and the synchronizer stages and the bank strobe map to TRELLIS_FF with REGSET RESET.

## Not checked

The random start covers one Ethernet case on the RTL. The netlist run and the four-state Icarus
run were not repeated, and no case writes the tables and commits them after a random start. The
list of reset tree flip-flops in the testbench is kept by hand, so a flip-flop added to the reset
tree is not started deasserted until it is listed. Flip-flops were otherwise judged by the runs
and by reading the RTL, not one by one.
