# Board testbench on the synthesized netlist

`make sim-netlist` exports HEAD with `git archive` and runs the export's own `make synth` in the
netlist folder, so the netlist is the one the flow places: `synth_ecp5 -nowidelut`, adders and
comparators of up to 10 bits from LUTs, and `tools/ram_outreg.py` moving 1,808 flip-flops into
the output registers of 162 RAM ports. Yosys then turns the JSON into Verilog
(`read_json`, `write_verilog -noattr`), and the board testbench is built on it in Verilator with
`-j 6`. The RTL, the primitive models in `sim/ecp5`, the testbench and the cases all come from the
export, so edits in the working tree do not reach the run. Only the scripts and the fallback
models in `sim/netlist` are read from the checkout that runs make.

The run is `long_random` (20 events) with the Ethernet case `requested_core_reset`. Over Ethernet
the host reads BOARD_ID, FIRMWARE_RELEASE, GEOGRAPHIC_ADDRESS and SLOT, writes and reads back
CORE_SCRATCH and ETH_SCRATCH, and reads READY. At 3.125 µs after event 0 it writes the core bit
of RESET_CONTROL, and after the reset it reads READY again and the retained registers. The
testbench watches the core reset, leaves out the events whose output the reset cuts, and sends a
new crossing reset when the board is ready again, as the forced core reset of `sim-ci` does. The
target passes only when the Ethernet checks pass and every event outside the reset is compared
bit-exact on both outputs, with the first bit at t_ref + 900 line bits and the last ending at
t_ref + 1440 (96 crossings).

## Run of 9708e33

Tools were Yosys 0.69 and Verilator 5.046, on a shared machine whose load average fell from
about 60 to 7 during the build.

```
export of 9708e33f9605e45e6c225aaffd8acd5213b2ff68
synthesis: 847 s
1808 flip-flops moved into the output registers of 162 RAM ports
verilator build: 1392 s
simulation: 80 s
scenario requested_core_reset: core reset from 100644000 to 101615548, events 3 to 6 not compared
output 0: first bit at t_ref + 900 line bits, last bit ends at t_ref + 1440 line bits
output 1: first bit at t_ref + 900 line bits, last bit ends at t_ref + 1440 line bits
32 passed, 0 failed
requested_core_reset: pass, frame checks 9 passed, 0 failed, wall time 80.0 s
simulated 115.8 us in 79 s, 1.46 us per wall second
```

Events 0 to 2 and 7 to 19 were compared. The core reset lasted 0.97 µs and asserted at the same
time as in the RTL run of the same case, and the Ethernet checks (identity, scratch registers,
READY before and after, retained values, one core reset of at least 0.9 µs, no other domain
reset) all passed. The Verilator build is the long step. It converted the netlist into 275 C++
files, compiled in 12 units, and the trial build below needed up to 6.1 GB of memory. The
simulation runs at 1.46 µs per wall second against 8.26 on the real-time path alone.

| Figure | 5322d3e (real-time path) | 9708e33 (whole design) |
|---|---|---|
| Cells in the netlist | 86,651 | 128,578 |
| Synthesis | 259 s | 847 s |
| Verilator build | 767 s | 1,392 s |
| Case | random_pileup, 6 events | long_random, 20 events, register access and core reset |
| Simulation | 12.5 s | 79.2 s (115.8 µs simulated) |
| Frames compared | 12 | 32 |

## Cell models

| Cell | Count | Model |
|---|---|---|
| LUT4 | 57,926 | Yosys `ecp5/cells_sim.v` |
| TRELLIS_FF | 64,690 | Yosys `ecp5/cells_sim.v` |
| CCU2C | 5,102 | Yosys `ecp5/cells_sim.v` |
| TRELLIS_DPR16X4 | 549 | Yosys `ecp5/cells_sim.v` |
| DP16KD | 146 | `sim/ecp5/memory_models.sv` |
| MULT18X18D | 76 | `sim/ecp5/arithmetic_models.sv` |
| DELAYF, IDDRX2F, IDDRX1F, ODDRX2F, ODDRX1F | 32, 32, 6, 2, 6 | `sim/ecp5/io_models.sv` |
| EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA, DCSC, ECLKBRIDGECS | 3, 2, 2, 1, 1, 1 | `sim/ecp5/clock_models.sv` |
| `$_TBUF_` (MDIO pin) | 1 | `sim/netlist/embedded_cells.sv` |

`sim/netlist/cell_library.py` cuts out of the Yosys library only the modules that the netlist
needs, because `cells_sim.v` includes its flip-flop and I/O wrappers twice. A module that
`sim/ecp5` defines is taken from there, and a cell type without any model stops the run. The
first trial on the integrated design stopped twice. The library script found no model for
Yosys's own tristate cell, which synth_ecp5 leaves on the MDIO pin because the flow inserts no
I/O buffers, and Verilator refused six settings of MULT18X18D (the C input, the clock dividers
and the cascade) that the project model did not declare. The fallback file now models the
tristate cell, and the project model accepts those settings.

## Block RAM model

The DP16KD model keeps the block as 1024 rows of 18 bits. A 9-bit word is half a row, a 36-bit
word is two rows with the A pins on the even one, and a 1, 2 or 4-bit word uses only the 16 bits
outside positions 8 and 17. The address bits below the word, the byte enables (address bits 1:0
of an 18-bit port and 3:0 of a 36-bit write) and the data pins follow Yosys's ECP5 memory mapping
(`brams_16kd.txt` and `brams_map_16kd.v` of the installed Yosys). The netlist uses seven settings:

| Widths A/B | REGMODE A/B | Write mode | Reset mode | Blocks | Memory |
|---|---|---|---|---|---|
| 18/18 | NOREG/OUTREG | NORMAL | SYNC | 64 | lane row buffers |
| 4/18 | OUTREG/OUTREG | READBEFOREWRITE | ASYNC | 24 | playback towers |
| 36/4 | NOREG/OUTREG | pseudo dual port | ASYNC | 24 | spy towers |
| 36/36 | NOREG/OUTREG | pseudo dual port | ASYNC | 24 | readout derandomizer and event ring |
| 36/18 | NOREG/OUTREG | pseudo dual port | ASYNC | 2 | spy results |
| 4/4 | NOREG/NOREG | READBEFOREWRITE | ASYNC | 7 | Ethernet receive, request and response buffers |
| 9/9 | NOREG/NOREG | READBEFOREWRITE | ASYNC | 1 | ICMP packet |

Every block ties RST, the chip selects and the clock inversions off and starts empty. Initial
contents, inverted pins and any setting outside the model stop the simulation at time zero.

`make memory-model-test` (in CI) checks the model in Verilator and Icarus against a reference
that stores the block as 2048 bytes of 9 bits, at every pair of port widths from 1 to 18, at the
pseudo dual port with each read width, and with both register modes, 64 settings with random
accesses, enables, chip selects and resets (456,000 checks). Planted in copies of the model, a
narrow word laid over the parity bits, a missing output register and swapped halves of a 36-bit
word fail 30, 33 and 3 of the settings. The same target synthesizes the playback, spy and readout
memories in the surroundings that give them their settings in the design, moves the output
registers with `tools/ram_outreg.py` (480, 96 and 112 flip-flops) and runs each against its RTL
for 20,000 cycles without a difference. With the narrow words planted over the parity bits, the
playback core port and the spy fail.

Two settings rest on Yosys's mapping and not on the device documentation, which was not at hand:

* In the 36-bit read, Yosys's own mapping takes the lower half from DOA, while nextpnr's lowering
  of the PDPW16KD primitive connects its DO0 to DO17 to DOB. They cannot both describe the
  device. The model follows Yosys, so the netlist matches the RTL whichever is right. If the
  device follows nextpnr, every 36-bit read swaps its halves on hardware, which affects the 24
  blocks of the readout.
* `tools/ram_outreg.py` moves only the flip-flops behind DOB of a 36-bit read and sets
  REGMODE_B to OUTREG, while the lower half leaves on DOA with REGMODE_A at NOREG and its
  flip-flop in the fabric. nextpnr always sets both alike for the pseudo dual port primitive. The
  model sends the lower half through port B's output register only when REGMODE_A is OUTREG, the
  behaviour under which the move is correct. Modelled the other way, the readout pattern fails
  with its lower half one cycle late.

## Planted fault

`make sim-netlist-fault` flips INIT bit 0 of the LUT4 that drives bit 0 of the framer's code word
(`\core.framer.code_LUT4_Z_14`, 16'hf00f to 16'hf00e) in a copy of the netlist and runs the same
case on it. Output link 1 then carries code errors and loses its comma alignment, while output 0
stays clean:

```
verilator build with the fault: 1498 s
simulation with the fault: 57 s, failed
output 1: event 1: symbol 13 is a code or disparity error, expected D0f (jet 9 phi 1, expected 1f; ...)
output 1: no comma at t_ref(0) + 1980 line bits, alignment lost
output 1: event 8: frame starts at t_ref + 837 line bits, expected 900 (last bit ends at 1377, expected 1440)
output 0: first bit at t_ref + 900 line bits, last bit ends at t_ref + 1440 line bits
17 passed, 11 failed
board: fail (exit status 1), wall time 55.9 s
sim-netlist-fault: the planted fault was caught
```

## Runs

| Run | Export | Synthesis | Verilator build | Simulation | Result |
|---|---|---|---|---|---|
| `sim-netlist` | 0cca5c4 (slot 5, lanes, sums and Ethernet reset reworked) | 381 s | 1,380 s | 62 s | 32 passed, 0 failed, Ethernet checks 9 of 9 |
| `sim-netlist` | 5fd0e9a (slot 5) | 374 s | 1,742 s | 57.6 s | 32 passed, 0 failed, Ethernet checks 9 of 9 |
| `sim-netlist-fault` | 9708e33 | | 1,498 s | 55.9 s | 17 passed, 11 failed, fault caught |
| `sim-netlist` | 9708e33 | 847 s | 1,392 s | 79.2 s | 32 passed, 0 failed, Ethernet checks 9 of 9 |
| trial build | 1283254 (working tree) | 850 s | 2,560 s | 93.5 s | 32 passed, 0 failed, Ethernet checks 9 of 9 |
| `sim-netlist` | e3340a6 | 270 s | 1017 s | 15.4 s | 12 passed, 0 failed (real-time path only) |
| `sim-netlist-fault` | e3340a6 | | 1094 s | 13.7 s | 6 passed, 6 failed, fault caught |
| `sim-netlist` | 5322d3e | 259 s | 767 s | 12.5 s | 12 passed, 0 failed (real-time path only) |
| `sim-netlist-fault` | 5322d3e | | 757 s | 13.4 s | 6 passed, 6 failed, fault caught |

The trial build took the netlist of `make synth` on 1283254 with the models and testbench of the
working tree, before the flow was committed, to find the missing models early.

The `requested_core_reset` scenario was first run at the Ethernet cases' slot 5, and on RTL the
first event after the new crossing reset then came back as an error frame (symbol 1 a K28.5).
The forced core reset of `sim-ci` fails the same way with `+geographic_slot=5`, where the event
lies 5 crossings after the crossing reset instead of 36. The run of 5fd0e9a is at slot 5 again,
after the output path was mended to complete the frame in progress at a crossing reset that moves
the schedule (runs of 9708e33 and before were at slot 0), and with the 36-bit reads of the event
ring moved whole into the block RAM output registers (both REGMODE settings at OUTREG).
The run of 0cca5c4 repeats it on the netlist with the jet lanes' new histories, the smaller energy
sums and the synchronous Ethernet reset.

## Not covered

Only this one case was run on the netlist. It does not write the playback or spy memories or
enable the readout, so their RAMs and the 36-bit reads run on the netlist only through
`make memory-model-test`, not in the board. The simulation has zero delay, so it checks the logic
of the mapped cells and not their timing. The three reset request nets are tied low in the RTL
and survive only as constants, and the PLL reset pin is driven by a net of which the top-level
`pll_right_reset` is an alias, so the forced reset and relock scenarios of `sim-ci` still cannot
run on the netlist. The reset of this case comes through the register bus instead and reaches the
core reset tree as on the board.
Read-before-write on 4-bit ports is modelled as Yosys maps it and was not checked against the
device documentation.
