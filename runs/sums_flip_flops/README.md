# Flip-flops of the energy sums and the event image

The whole design did not place at 59,018 flip-flops (70.6 %) on the tree of 83521a6, because
nextpnr-ecp5 finds no tile for flip-flops in the crowded middle of the die (runs/placement_legalise).
The energy sums (4,028 flip-flops) and the event image (3,565) are placed there, between the lanes.
These runs cut their flip-flops with every output of both units at its value and cycle.

## Cause and fix

Most flip-flops of the sums were copies. The 512-bit row was copied from the bus, which holds each
row for four cycles anyway, so the quarter registers now select their quarter from the bus. Every
jet product passed a 25-bit fabric register after the multiplier's own output register, only to be
cleared when its candidate did not count. The count is now decided from the landing registers in
the next cycle, and a candidate that does not count enters its multipliers with an ET of zero. The
counted ET of every lane was registered twice to wait for the products. It is now added in lane
pairs straight from the landing registers and goes into its total two cycles ahead of the products.
MET and MHT run at k = 133 to 144 and 162 to 173, so they share one magnitude block.

The image carried the settings row through five 45-bit registers between its RAM and the lanes. The
read register now holds the row until the settings bus register takes it.

Each step after a multiplier may add only a few terms. The products leave the DSP rows on long routes,
and the placer puts the adders between the rows:

```
Info:   clk-to-q  0.58  0.58 Source g_lane[4].x_multiplier.multiplier.P10
Info:    routing  1.93  2.51 Net group_x[1]_TRELLIS_FF_Q_DI_CCU2C_S1_9_B1_LUT4_Z_D[2] (49,10) -> (30,11)
Warning: Max frequency for clock 'core_clock': 152.63 MHz (FAIL at 160.00 MHz)
```

The products are therefore added in lane pairs as they leave the output registers, then in parts of
three, three and two pairs, and the accumulator takes the three parts. The count decision reaches
the multipliers through one carry chain and one LUT, because {valid, window, ET} is compared with
{1, 1, max(HT_THRESHOLD, 1)} in a single comparison.

## Runs

The sums alone, `make ooc-sorter` targets for `energy_sums` at 160 MHz, nextpnr-ecp5 0.11.1, two
seeds at a time. FF is the Yosys count before packing.

| Version | Seeds 1 / 2 / 3 / 4 (MHz) | FF | Limiting path |
|---|---|---|---|
| 83521a6 | 180.2 to 189.6 (results chapter) | 4,269 | |
| products added in fours from the output registers, count masks the factor | 151.1 / 152.6 / – / – | 2,183 | count logic of four LUTs into the multiplier, four-term sum after the DSP route |
| pairs from the output registers, an eight-term sum of the pairs | 132.8 / 134.0 / – / – | 2,497 | one threshold register for sixteen chains, three LUTs of factor mask |
| threshold per four lanes, ET masked instead of the factor | 148.3 / 143.9 / – / – | 2,539 | eight-term sum of the pairs |
| pairs, then two halves of four pairs (a510bed) | 165.7 / 165.8 / 170.7 / 168.2 | 2,593 | pair register into a half, 1.7 to 1.8 ns of route |
| ET paired from the landing, SumET early (halves) | 156.1 / 165.5 / 168.3 / 161.9 | 2,404 | pair into a half, three LUTs and 3.2 ns of route |
| parts of three, three and two pairs (d52ceab) | 164.4 / 163.2 / 160.3 / 174.3 | 2,458 | count into the multiplier input, pair into a part |
| threshold floor formed in its copies (51fd834) | 175.0 / 166.0 / 172.9 / 168.6 | 2,458 | magnitude total into the first root bits (seeds 1, 2, 4), count into the multiplier input (seed 3) |

The event image alone (`make ooc-lane`, image only, two seeds at a time) on the tree of 485bbbf:
264.5, 248.5, 255.8 and 255.8 MHz, with 2,936 flip-flops in Yosys against 3,070 on 83521a6.

## Figures

| Tree | Sums FF | Sums LUT sites | Image FF | Image LUT sites | Design logic sites | Design FF |
|---|---|---|---|---|---|---|
| 83521a6 | 4,028 | 4,814 | 3,565 | 2,547 | 62,312 (74.5 %) | 59,018 (70.6 %) |
| 51fd834 | 2,223 | 4,179 | 3,473 | 2,189 | 61,332 (73.3 %) | 57,073 (68.2 %) |

From `make synth` and `build/synth/units.txt`. The design has 1,945 flip-flops and 980 logic
sites fewer, and the sums use 42 MULT18X18D instead of 44. `make reset-crossing-check` passes on
51fd834 with 156 crossings, 0 problems and the 22 open crossings of the Ethernet reset.

## Not checked

The whole design was placed and routed afterwards (runs/whole_placement). Its worst core path on
the routed seed of f49afa4 lies in the readout, and the slack of the sums' own paths there was not
listed. The count decision now drives the multiplier inputs through a carry chain,
which is timed out of context only. Before, the candidate ports went straight into the multipliers,
a route that the out-of-context runs do not time either. The load enable of the settings read
register keeps the read at k = 26 + 4η, and no test writes a row of the bank in use between
k = 119 and 121, where a read without the enable would differ. No results case changes
`HT_THRESHOLD` while candidates arrive.
