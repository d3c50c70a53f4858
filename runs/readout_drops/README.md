# Readout drop counts and reset-domain crossings

The copy wrote the waiting drop count into a record's headers when the copy started and cleared
the count at the commit, 112 cycles after `l1a_own`. Own accepts on consecutive own crossings are
108 cycles apart, so the next accept was decided between the two. A drop decided then was cleared
without being reported, and a copy started then carried the count of the record before it a second
time. `READOUT_DROPPED` and `ACCEPT_LOST_COUNT` were right throughout.

A drop now stays waiting until the record that carries it is committed, when that record's count is
subtracted. A copy that starts while the record before it is still checked leaves that record's
count out, and takes it over if that record is discarded at its tag check, two cycles before its
own first header is written at the earliest. A copy discarded alone or cut by a core reset leaves
its count waiting.

The write pointer, its Gray copy and the waiting drops, like the sender's read pointer, flush count
and carried drops, the destination registers, `READOUT_CONTROL` and the accept counter clears, were
enabled by flip-flops of an asynchronously asserted domain reset that does not clear them. Each such
event is now registered once in the destination's own reset before it moves anything, and the accept
counters take the commit from the same register as the pointer.

## Unit cases

`make readout-test`, three new cases. On f49534f:

```
drops: dropped: record 8 part 0: byte 11 is 0x02, expected 0x03
drops: dropped: record 9 part 0: byte 11 is 0x02, expected 0x00
cases/drops: 10 records, 14 register reads, FAIL
eth_flush: dropped: record 0 part 0: byte 11 is 0x0b, expected 0x0c
eth_flush: dropped: record 1 part 0: byte 11 is 0x03, expected 0x00
cases/eth_flush: 2 records, 14 register reads, FAIL
cases/discard: 2 records, 15 register reads, pass
```

The `discard` case passes on the old copy, but fails on the simpler mend that clears the count when
the copy starts, and on the mended copy without the hand-over of a discarded record's count:

```
discard: dropped: record 0 part 0: byte 11 is 0x00, expected 0x02
discard: dropped: record 1 part 0: byte 11 is 0x03, expected 0x01
```

On 24545ff every case passes in Verilator and Icarus.

## Bounded check of the drop count

`tests/unit/readout/drop_count.sby` checks `accept_copy` with records of 8 words for 32 cycles from
the power-on reset, all inputs free but one own accept a crossing. It passes on 24545ff in 49 s and
fails on three copies of it:

| Copy of 24545ff | Failed assertion | Step |
|---|---|---|
| count cleared at the commit, as on f49534f | drops decided = carried + waiting | 17 |
| count cleared when the copy starts | drops decided = carried + waiting | 6 |
| no hand-over of a discarded record's count | record carries the drops before its start | 29 |

## Reset-domain crossings

A scan of `readout_top` after `proc`, `flatten` and `opt_dff` in Yosys 0.69, run by hand and not
kept in the repository, listed the flip-flops with a reset of their own whose enable or data comes
through logic from a flip-flop of another asynchronously asserted reset. On f49534f, among others:

```
copy.drops_pending (copy.core_power_on_reset) <- copy.copy_commit (copy.core_reset), copy.record_dropped (copy.core_reset)
copy.write_pointer (copy.core_power_on_reset) <- copy.copy_commit (copy.core_reset)
copy.write_pointer_gray (copy.core_power_on_reset) <- copy.copy_commit (copy.core_reset)
core_registers.dropped_increment (copy.core_power_on_reset) <- copy.record_dropped (copy.core_reset)
sender.read_pointer (eth_power_on_reset) <- sender.fetch_pending (eth_reset), sender.sent_part (eth_reset), sender.state (eth_reset)
```

On 3aca066 and later only the single registers that take the events remain (`commit_held`,
`record_dropped`, `flush_held`, `done_held`, `write_held`, `control_write`, `clear_held` and the
accept counters' own), besides power-on sources of flip-flops in the core or Ethernet reset.

## Figures

| Check | f49534f | 24545ff |
|---|---|---|
| `make readout-test` cases | 9 of 9 | 12 of 12 |
| drops carried by the record after a full derandomizer (`drops`) | 2, then 2 | 3, then 0 |
| drops carried after an Ethernet flush (`eth_flush`) | 11, then 3 | 12, then 0 |
| bounded drop count check (as in dbe45fd) | fails at step 16 | passes, 32 cycles |
| accept counter proof catches a wrap of `ACCEPT_COUNT` | no | yes |
| `make readout-test` wall time on a loaded machine | 75 s | 143 s |
| `make ooc-readout` logic and carry LUTs, flip-flops (seed 1) | 3,187, 314, 3,304 | 3,273, 348, 3,401 |
| `make ooc-readout` core and Ethernet clock, seeds 1 to 4 (MHz) | seed 1: 176.90, 170.24 | 169.32 / 173.91 / 171.61 / 171.56 and 178.64 / 195.05 / 195.96 / 204.08 |

On 24545ff the board checks pass as well: `make sim-board` 7 of 7 (158 s of cases, two at a time),
`make sim-eth` 15 of 15 (244 s), `make sim-ci` 24 runs, `make sim-icarus`, `make lint`, and planted
fault 9 of `tests/mutations.tsv` is still caught by `make readout-test`.

The bounded check of dbe45fd, which took the commit from `copy_commit`, ran on the copy of f49534f
given the parameters of the shortened record. The out-of-context figures of f49534f are of seed 1
only.

## Not checked

No simulation can show a torn register, because every simulator asserts a reset at once. The
crossings rest on the structure above, and the netlist check of the whole design is not part of
these runs. The destination write relies on the register bus holding the access fields from a cycle
before the strobe, and the drop count on one own accept a crossing. The unit cases hold the sender
to fill the derandomizer; no board case fills it with a running sender on consecutive own crossings.
The bounded check covers two copies after the power-on reset, with no saturated count.
