# The whole design placed and routed

After the flip-flop cuts of the lanes and the sums (runs/lane_flipflops, runs/sums_flip_flops) the
whole design needs 61,077 logic sites (73.0 %) and 49,093 flip-flops (58.7 %) on the RTL of
0cca5c4, against 62,312 and 59,018 before. These runs placed and routed it for the first time. All
used nextpnr-ecp5 0.11.1 on the real LPF with `--placer static` and `--timing-allow-fail`. They were
exploratory and ran side by side on one machine with other work, so none is a release run.

## Cause and fix

With the flip-flops cut, the static placer legalises the design without regions in about three
minutes, but not with the lane regions of `constraints/floorplan.py`: its strict legaliser did not
end in 20 minutes to 4 h 30 min with the lane regions as drawn, with each lane pair's band widened by 12
rows, or with the lanes given the full height of their columns. It legalises with the same regions
once the lanes' carry chains and distributed RAM cells are left unconstrained (run M), so the
legaliser fails on clusters of cells that must keep their relative positions inside a region, and
not on the lanes' density.

router2 did not converge on any placement. Its overuse fell to 13,680 to 16,810 wires within ten
iterations and then grew again, and every router2 run was stopped. router1 routed the placement of
run G, on which router2 had failed, in 2,053 s, and the floorplanned placements in 36 to 113 min.

The worst core path of runs H and N ran from the seed threshold register of the settings block
through its zero test, which synthesis had built once for all sixteen lanes, across the die into a
lane's seed test (11.49 ns in H, 9.72 ns in N). Each lane now keeps its own copy of the threshold
(f49afa4). With the same settings as run H (link regions only, seed 1) the core clock rose from
87.02 to 109.12 MHz (run P4), and on the floorplanned seed 1 from 109.71 to 116.21 MHz (run M
against run P3).

Holding each lane's reset copy (`core.g_unit_reset[k]`, which the placer had left up to 6.2 ns
from its 85 flip-flops in run H) in its lane's region again kept the strict legaliser from
finishing (runs P1 and P2), so the reset copies stay free.

## Runs

On the RTL of 0cca5c4 (synthesis 61,077 sites, 49,093 flip-flops):

| Run | Regions | Seed | Router | Outcome |
|---|---|---|---|---|
| G | links only | 1 | router2 | placed; overuse 13,680 wires at iteration 10, 19,359 at 15, stopped |
| H | links only | 1 | router1 | routed in 2,053 s, timing below, packs |
| I | none | 3 | router2 | placed; overuse 16,223 at iteration 10, 18,942 at 13, stopped |
| J | the floorplan | 1 | | strict legalisation had not ended after 50 min, stopped |
| L | the floorplan, lanes in the full height of their columns | 1 | | strict legalisation had not ended after 4 h 30 min, stopped |
| M | the floorplan, lane carry chains and LUT RAM free | 1 | router1 | routed in 6,762 s: core 109.71, lane left 132.80, lane right 134.88, Ethernet 123.37, PHY receive 145.12 (met) MHz, no hold violation |
| N | as M | 2 | router1 | routed in 3,918 s: core 102.90, lane left 139.55, lane right 153.35 (met), Ethernet 114.63, PHY receive 129.13 (met) MHz, no hold violation |

On f49afa4, the lanes with their own threshold copies (61,142 sites, 49,221 flip-flops):

| Run | Regions | Seed | Router | Outcome |
|---|---|---|---|---|
| P1, P2 | the floorplan with each lane's reset copy in its lane's region | 1, 2 | | strict legalisation had not ended after 30 min, stopped |
| P3 | the floorplan, lane carry chains and LUT RAM free (as committed) | 1 | router1 | routed in 2,162 s, timing below, packs, pin check passes |
| P4 | links only | 1 | router1 | routed in 2,824 s: core 109.12, lane left 156.40 (met), lane right 130.23, Ethernet 119.45, PHY receive 152.79 (met) MHz, no hold violation; one crossing over its bound (9.28 ns against 6.60 ns) |

On the first cuts (merge e718612 of a510bed and 8728a5f, 60,558 sites and 50,762 flip-flops):

| Run | Regions | Seed | Router | Outcome |
|---|---|---|---|---|
| A | the floorplan | 1 | | strict legalisation had not ended after 20 min, stopped |
| B | none | 1 | router2 | placed in under 10 min; overuse 27,513 wires at iteration 5, 29,459 at 10, stopped |
| C | none, heap placer | 1 | | `Unable to find legal placement for cell 'core.image.hold_data_LUT4_Z_83_B_TRELLIS_FF_Q'` |
| D | none | 2 | router2 | placed; overuse 14,395 at iteration 11, 24,304 at 17, stopped |
| E | links only | 1 | router2 | placed; overuse 16,810 at iteration 7, 21,920 at 12, stopped |
| F | the floorplan, lane bands 12 rows wider | 1 | | strict legalisation had not ended after 12 min, stopped |

## Timing of runs H and P3

```
run H (0cca5c4, links only)                      achieved MHz target MHz  result
$glbnet$eth_clock$TRELLIS_IO_IN                        119.89     125.00  MISSED
$glbnet$lane_left_clock                                151.47     150.31  met
$glbnet$lane_right_clock                               143.04     150.31  MISSED
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN                   150.44     125.00  met
bunch_clock$TRELLIS_IO_IN                             1154.73      40.08  met
core_clock                                              87.02     120.25  MISSED
hold violations: 0

run P3 (f49afa4, the floorplan)                  achieved MHz target MHz  result
$glbnet$eth_clock$TRELLIS_IO_IN                        114.57     125.00  MISSED
$glbnet$lane_left_clock                                129.99     150.31  MISSED
$glbnet$lane_right_clock                               144.22     150.31  MISSED
$glbnet$rgmii_rx_clock$TRELLIS_IO_IN                   134.66     125.00  met
bunch_clock$TRELLIS_IO_IN                             1154.73      40.08  met
core_clock                                             116.21     120.25  MISSED
hold violations: 0
```

In run P3 the worst core path is the readout ring's lookup into the copy's ring slot (8.61 ns), the
worst left and right lane paths run from the access strobe of the lane register block into a
link's code error event (7.69 and 6.93 ns), and the worst Ethernet path is the readout sender's byte
select into the transmit arbiter (8.73 ns). `tools/crossing_check.py` finds two crossings over their
bounds: a left lane handshake address into the lane register block (7.43 ns against 6.60 ns) and
the phase code of the output path (2.75 ns against 1.60 ns). Run N had three (7.61, 7.57 and
2.23 ns), run H one (8.54 ns). The configurations of H and P3 pack (`ecppack`, 1.7 MB) and pass the
pin check of `tools/pinplan.py`, after that check was mended to want a bidirectional buffer for the
MDIO data pin.

In run H the placer's estimate for the core clock was 66.19 MHz, and the worst core path ran from
the seed threshold register (`settings.sv`, placed at x 49, y 29) through 5.33 ns of routing to the
seed test of lane 13 at x 108, y 92, 11.49 ns in all.

The placement of run H is `placement.png` (that of run P3 is in the floorplan chapter): links on
the edges (blue), lanes in green, the sorter in purple, the sums in orange, the event image in red and the other logic
(readout, playback, Ethernet, registers) in grey. Without lane regions the placer puts that other
logic in the upper left quarter and the left lanes below it, away from their links.

![placement of run H](placement.png)

## What follows

The flow now leaves the lanes' carry chains and distributed RAM out of their regions and routes
with router1. The core clock is 3.4 % short on the one floorplanned seed of f49afa4, and the lane
and Ethernet clocks are 4 to 14 % short, limited by the lane and Ethernet register paths named
above. Only one seed was routed with the committed settings, the release runs (`make
release-runs`, four seeds without allow-fail) were not made, and the runs shared the machine with
other work, so their times are not comparable.
