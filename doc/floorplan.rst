Floorplan
=========

The design is placed in regions that follow the data. The 32 link receivers sit beside their input
pins on the left and right edges, the sixteen jet lanes sit in φ order beside the receivers whose
towers they use, and the sorter and the framer sit in the middle columns near the top. The event
image, the energy sums, the timing unit, the output path and the reset controller are left free,
and the placer puts them between the units they connect.

The regions are set by ``constraints/floorplan.py``, which nextpnr runs with ``--pre-place`` after
packing. It constrains the slice cells (``TRELLIS_COMB``, ``TRELLIS_FF``, ``TRELLIS_RAMW``) of each
unit by the prefix of their names. Synthesis names a cell after a net that it drives, and now and
then names a LUT of one unit after a port net of another (the sorter's landing logic after a lane's
candidate port, for example), so a LUT is constrained only when every cell that it drives belongs to
the same region. About 1,900 LUTs stay free that way. The sorter's result registers are named after
the framer's nets, so a flip-flop whose source line is in the sorter is put in the sorter's region.
Block RAMs and multipliers are not constrained, because the EBR and DSP rows (y = 10, 22, 34, 46,
58, 70 and 82) do not fall into every band, and the placer puts them next to their lane. The
decode table of a pair of links is left to the placer in the same way. The carry chains and the
distributed RAMs of the lanes are left free as well. Their cells keep fixed positions to each
other, and with them held in the lane regions the static placer's strict legaliser did not finish
in 20 minutes to 4 h 30 min, while it finishes within minutes when they are free (runs/whole_placement).

Regions
-------

Slice tiles run from x = 2 to 124 and from y = 2 to 93, y counting down from the top edge. The links
of a bank enter in two clusters of four, at rows 11-20 and 35-44 (banks 7 and 2) and 47-56 and 83-92
(banks 6 and 3), so the die is cut into four bands, one for each cluster. Neighbouring bands overlap
by six rows.

=================  =========  =========  =======================================================
Region             Columns    Rows       Cells
=================  =========  =========  =======================================================
``links_0`` - 3    2-21       band 0-3   links 0-15, four to a band (links 4b to 4b+3)
``links_4`` - 7    105-124    band 0-3   links 16-31, four to a band
``lanes_0`` - 3    22-52      band 0-3   lanes 0-7, two to a band (lanes 2b and 2b+1)
``lanes_4`` - 7    74-104     band 0-3   lanes 8-15, two to a band
``sorter``         53-73      2-38       sorter
``framer``         53-73      36-52      output framer
=================  =========  =========  =======================================================

The bands are rows 2-30, 24-50, 44-72 and 66-93. Lane k uses the towers of links 2k-4 to 2k+5, so a
pair of lanes lies beside the cluster of its own two links and the neighbours of that cluster. The
sorter takes the candidates of all sixteen lanes and is placed near the top of the middle columns,
with the framer below it, towards the output pins of the right edge (rows 35-38). The energy sums
are left free. Their 42 multipliers are spread along the DSP rows, and a floorplan that gave the
sums rows 40-93 of the middle columns, with the sorter and the framer above them, left the static
placer's legalisation running for more than 12 minutes.

Lanes on the seam
-----------------

The pin plan puts φ 0-31 on the left edge and φ 32-63 on the right, and φ increases downwards on both
edges. Lanes 0 and 1 therefore need the towers of links 28-31 from the lower right corner, lanes 14
and 15 those of links 0-3 from the upper left corner, and lanes 6, 7 and 8, 9 exchange the towers of
links 12-19 diagonally across the die. These towers travel on the event image's far copy, a second
register chain from the row assembly that is loaded a cycle before the bus (see the jet lane page),
so that each link's bus stays beside the lanes of its own half and the far copy is placed on the way
across.

Resets
------

Reset copies are placed by the placer next to their loads: one core and one lane reset copy per
bank of links, one core reset copy per unit in the core, and one copy per link and per FIFO. The
copies of the event image that reach every link (row flags, bus load enables, request copies) have
no reset. The clock and reset plan lists them.

Placer
------

Both placers of nextpnr-ecp5 0.11.1 keep the cells of a lane inside a region when the lane is placed
alone. On the whole design the heap placer does not legalise any of the floorplans tried: it gives
up on ``$PACKER_VCC`` after its 10,000 attempts (the limit that it computes for a design of this size
overflows), runs for more than eight minutes without an end when the limit is removed, and stops
with an exception when the constant driver is fixed to a bel beforehand. The static placer places
them, so the flow uses ``--placer static``. With this floorplan and its earlier variants, router2
converged in 28 to 130 iterations on ten runs, and one run of an earlier netlist still had 37
overused wires at iteration 139. A looser floorplan, with lanes and links overlapping by four
columns, still had 1,344 overused wires at iteration 25. The run records in ``runs/floorplan``
give the figures. On the whole design router2 does not converge: its overuse falls to between
13,000 and 17,000 wires within ten iterations and then grows. router1 routes it in 36 to 113
minutes, so the flow uses ``--router router1`` (runs/whole_placement).

Density and flip-flop groups
----------------------------

nextpnr-ecp5 places a flip-flop only in a tile whose other flip-flops share its clock and its
set/reset net, and in a slice whose other flip-flop shares its clock enable. The lane regions were
sized for the lanes' LUTs. While a lane held about 1,680 flip-flops against 1,260 logic sites, the
static placer ended its global placement with the whole design with 20 to 27 % flip-flop overlap
in the lane regions, against 4 % without regions, and neither placer finished the strict
legalisation (runs/placement_legalise). Since a0ebd54 a lane holds about 1,180 flip-flops against
1,260 logic sites in the whole-design synthesis (runs/lane_flipflops), so the lanes are bound by
their LUTs again. With these lanes the whole design legalises without regions, and with the
regions once the lanes' clusters are free.

Placement picture
-----------------

``tools/placement_png.py`` draws a routed design (``nextpnr-ecp5 --write``) with one square for
each tile, coloured by the unit with most cells in it: links left (dark blue) and right (light
blue), event image (red), even and odd jet lanes (dark and light green), sorter (purple), energy
sums (orange), framer (brown), output path (pink), other logic (grey). The picture below is run P3
in ``runs/whole_placement``, the whole design with the lanes' own threshold copies (f49afa4) on
seed 1, drawn by
``python3 tools/placement_png.py ROUTED.json doc/floorplan.png``.

.. image:: floorplan.png
