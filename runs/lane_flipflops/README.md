# Flip-flops of the jet lanes

In the whole-design synthesis of 83521a6 the sixteen lanes held 26,896 flip-flops against 20,299
logic sites, and nextpnr-ecp5 found no legal tile for lane flip-flops (runs/placement_legalise).
The largest registers of a lane were delay lines and histories read at a few fixed places: the
seed and row-maximum history (288), the jet context (104), the prefix delay (123), the settings
held at the landing (45) and the window sum delayed towards the energy floor (75). These runs take
them out while every candidate stays on the same cycle with the same fields.

## Cause and fix

Four commits, each with lane-test passing, and the revert of the last:

| Commit | Change | Lane 3 alone: FF, LUT4, DPR16X4 |
|---|---|---|
| 83521a6 | | 1,873, 816, 12 |
| 72c5302 | jet values held in the registers that first take them (takes are at least seven cycles apart), settings written at the landing, one stage chain for row sums and seed stage | 1,608, 821, 12 |
| 8728a5f | one record per row in the seed history instead of every position's seed and test bits | 1,449, 752, 12 |
| f32ad0c | rows below compared as two row pairs kept in LUT RAM | 1,353, 779, 18 |
| 0257a39 | prefix sums of the row before from a 4 × 41 LUT RAM | 1,273, 772, 29 |
| a0ebd54 | 0257a39 reverted: three delay registers again | 1,353, 779, 18 |

Lane 3 alone is `jet_lane` with `-G LANE=3` through the same Yosys steps as `make synth`, so its
flip-flops still include the 56 read registers that the whole-design flow moves into the block RAM
and all 144 landed column registers.

The record history rests on one fact. Within a row at most one position passes its own row test,
because the four seeds lie in each other's window, so the fifth row of records holds everything
that the decision of seed row r−4 needs. The jet stage rests on the schedule table of the lane
chapter, in which the closest takes of a lane are seeds 16 and 21, seven cycles apart. The sorter
relies on the same spacing.

## Figures

`make synth` on 83521a6 and on 0257a39 (`build/synth/units.txt`, `tools/unit_area.py`):

| Tree | Lane sites | Lane LUT4 | Lane CCU2C | Lane chains | Lane DPR16X4 | Lane FF | Design sites | Design FF |
|---|---|---|---|---|---|---|---|---|
| 83521a6 | 20,299 | 12,881 | 2,406 | 362 | 193 | 26,896 | 62,312 (74.5 %) | 59,018 (70.6 %) |
| f32ad0c | 20,271 | 12,259 | 2,413 | 363 | 289 | 18,915 | 62,336 (74.5 %) | 51,036 (61.0 %) |
| 0257a39 | 21,195 | 12,217 | 2,378 | 358 | 465 | 17,654 | 63,491 (75.9 %) | 49,756 (59.5 %) |

After f32ad0c the lanes hold fewer flip-flops than logic sites, and 0257a39 alone traded 924 sites
for 1,261 flip-flops, so it was reverted (a0ebd54): with the lanes bound by their LUTs again, a site
is worth more than a flip-flop. On main with the sums and Ethernet reset changes merged, the lanes
of a0ebd54 take 20,120 sites and 18,904 flip-flops (1,181 a lane), and the design 61,077 sites
(73.0 %) and 49,093 flip-flops (58.7 %). The other units gain 283 sites between 83521a6 and 0257a39
without any change to their RTL, because the flattened design is optimized as a whole. The RAM
output register check still moves 2,624 flip-flops.

`make ooc-lane` at 160 MHz against 7da5ca6 (runs/lane_area), whose lane RTL is that of 83521a6;
0257a39 with seeds two at a time, a0ebd54 with the eight runs side by side:

| Tree | Design | LUT4 | TRELLIS_COMB | FF | Seeds 1 / 2 / 3 / 4 (MHz) |
|---|---|---|---|---|---|
| 7da5ca6 | lane 15 | 1,223 | 1,447 | 1,912 | 180.5 / 178.3 / 180.6 / 182.9 |
| 7da5ca6 | lane 5 | 1,112 | 1,320 | 1,873 | 170.3 / 174.0 / 174.1 / 180.5 |
| 0257a39 | lane 15 | 1,285 | 1,493 | 1,298 | 174.1 / 174.6 / 164.4 / 166.5 |
| 0257a39 | lane 5 | 1,200 | 1,392 | 1,273 | 183.4 / 172.3 / 172.5 / 175.6 |
| a0ebd54 | lane 15 | 1,215 | 1,423 | 1,378 | 172.5 / 173.7 / 165.5 / 174.3 |
| a0ebd54 | lane 5 | 1,130 | 1,322 | 1,353 | 173.9 / 175.3 / 167.6 / 161.3 |

Every run meets 160 MHz, and none reports a hold violation. Lane 5 of a0ebd54 on seed 4 meets with 0.05 ns to spare. No path out of a LUT RAM of the new
histories limits a run. Lane 15 reaches 164.4 to 174.6 MHz against 178.3 to 182.9. Its seed 4 is
limited by the cyclic flag of the row being decided, which now passes one more LUT to pick the
flag of the record's position:

```
Info:      logic  0.18  3.79 Source seed.g_cyclic.cyclic_table.0.0$DPRAM_COMB0.F
Info:      logic  0.18  4.64 Source seed.g_cyclic.cyclic_table.0.0_DO_1_LUT4_D_Z_LUT4_Z.F
Info:      setup  0.00  6.01 Source seed.decide_drain_LUT4_C_A_TRELLIS_FF_Q.DI
```

Seeds 2 and 3 are limited by the pending-row test into the read enable of the row memories, and
seed 1 by the block RAM output into its read register, as before.

## Checks

A copy of the lane testbench that writes every lane output in every cycle was run on the default,
tables, extreme and commit vectors for each commit and for 83521a6. The candidates (4,239, 4,208,
1,972 and 828) are the same, on the same cycles, with the same fields. The output fields in cycles
without a candidate differ, because they now come from held registers. Planted faults 2 and 7
follow the record shift and the loop over the row pairs and are caught by lane-test.

