# Slot, input delay and crossing offset applied at a BCR

A write of `SLOT_OVERRIDE` in mid-orbit changed `SLOT` and the own-accept test at once, while the
event schedule kept the old slot until the next BCR. Up to that BCR the accepts of the events
being processed were not taken as own and not read out, and accepts of the new slot's crossings
were. The timing unit loaded its held slot from the register in every cycle, and the own-accept
key and `SLOT` used it. The schedule constants followed `BCR_OFFSET`, `INPUT_DELAY` and the slot
through stages of 1 to 12 cycles, so a write just before a BCR could also load the counter, its
modulo-36 companion and the event cycle from different settings.

The timing unit now forms the schedule constants from one registered copy of the settings and
takes them into a next set only when that copy has stood for twelve cycles. A BCR applies the
next set whole: the counter, the own phase (crossing − slot) mod 36, the event cycle and the slot
in use. The own-accept test compares the own phase with a key that holds no slot, and every own
accept carries the slot in use at its test to the readout for the record header. A register that
takes a new value fewer than 15 core cycles before the edge at which a BCR's numbering starts is
applied at the BCR after it.

## Runs

The board case `slot_change_accepts` (geographic address 6) writes `INPUT_DELAY` 105 and
`SLOT_OVERRIDE` 0x8007 80 crossings after a BCR, and `INPUT_DELAY` 0 and `SLOT_OVERRIDE` 0 80
crossings after the next, so the event schedule never moves. It reads `SLOT` after each write and
200 crossings before each BCR, and sends L1As for crossings of slots 6 and 7 in each orbit. The
`+settings` runs of `make timing-test` write the three registers at 1, 5, 13, 14, 200, 1,000 and
5,346 core cycles before a BCR with an L1A in every crossing. The runs before the fix used the
RTL of f49534f, and the unit testbench took `slot` for the accept's slot, which that RTL lacks.
The runs after it are of 58a52fd.

| Run | Before (f49534f) | After (58a52fd) |
|---|---|---|
| `slot_change_accepts` | fail, 3 of 5 checks | pass, 5 of 5, 14.2 s alone and 27.8 s in `make sim-board` |
| `timing-test +settings`, slot delays 0 to 2 | 16,587 passed, 12,829 failed | 29,415 passed, 0 failed |
| `timing-test +settings` expecting 13 cycles | | fails at the second BCR |
| `timing-test +settings` expecting 15 cycles | | fails at the third BCR |
| timing unit alone at 160 MHz, seeds 1 and 2 (`make ooc-timing`) | 174.52 and 169.95 MHz | 174.37 and 184.74 MHz |
| timing unit alone, Yosys | 294 LUT4, 359 flip-flops | 318 LUT4, 435 flip-flops |

Before the fix the case failed as the defect describes:

```
responses: FAIL, request 2 read at 0122: word 0 is 0x7, expected 0x6 (1 words differ); request 3 read at 0122: word 0 is 0x7, expected 0x6 (1 words differ); request 4 read at 0122: word 0 is 0x6, expected 0x7 (1 words differ); request 5 read at 0122: word 0 is 0x6, expected 0x7 (1 words differ)
records: FAIL, a record for accept 3, which should have none; no record for accept 1 (crossing 870)
```

The accept counters read as expected in both runs (8 accepts, 4 own, 2 lost), because the two
faults cancel in this case. The unit run showed the slot change 8,000 cycles early:

```
after crossing reset 0: crossing 1784, slot 5, event cycle 45 read 1784, 7, 45
```

The whole design synthesizes with the fix (46,632 LUT4, 61,449 flip-flops before 2,336
move into block RAM output registers, 62,148 logic sites after packing).

## Not checked

The links of the board case keep sending the crossings of slot 6, so the own accepts of slot 7
find no event and are counted as lost. A record with slot 7 in its header is checked only in the
unit testbench, through the accept's slot output, and not at the board. No board case writes
`BCR_OFFSET`, and no board case writes a register within 15 cycles of a BCR, which the timing pair
and the register protocol of the testbench cannot place to a cycle.
