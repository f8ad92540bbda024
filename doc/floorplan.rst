Floorplan and power grid
========================

The block is a rectangle of 1.5:1 with a notch at its northeast corner, a third of the core width wide and a quarter of the core height high, which leaves room for the sensor tier's landing field. The row banks stand in one line at mid-height, the two stores stand at the two sides of the central block on the middle of the south edge, their pin edges facing each other, and each PE row occupies a north-south stripe beside its bank. The flow derives every size below from the synthesized netlist (``flow/scripts/floorplan.tcl``), and the settings it starts from are in ``flow/settings.tcl``. Until commit 80dcb36 the stores lay on their side (R270) with their pins facing north, where the router found no access point for their pins (``runs/route6.rst``); the routed run drt-6s has that floorplan. Standing, the stores make the central block 45.09 um high instead of 29.43 um, and the channels between the stripes shrink from 5.40 um to 0.81 um (floorplan and power grid of the next commit on the hold-6s netlist, ``build/fp7``); the next placement will show whether that costs legalization. The figures given here are those of the floorplan of commit 9ce54e2 at ``PE_ROWS`` = 6 (``build/pea/reports/floorplan.txt``), with six banks in three pairs.

Outline
-------

The starting utilization is 52% of the notched core, counting standard cells and macros as synthesized. With a cell area *A*\ :sub:`c` and a macro area *A*\ :sub:`m`, the notched core area is

    *A* = (*A*\ :sub:`c` + *A*\ :sub:`m`) / 0.52.

The notch takes 1/3 x 1/4 = 1/12 of the bounding box, so a core of height *H* and width 1.5 *H* has the area 1.375 *H*\ :sup:`2`, and *H* = sqrt(*A* / 1.375). The height is rounded to the 0.27 um row pitch and the widths to the 0.054 um site. The die is the core with a margin of 1.08 um (four rows) on every side, and the die's notch has the size of the core's notch.

================================  ==================
Quantity                          Value
================================  ==================
Cell area after synthesis         19,271 um\ :sup:`2`
Macro area (eight SRAMs)          9,480 um\ :sup:`2`
Notched core area                 55,333 um\ :sup:`2`
Core                              300.94 x 200.61 um
Notch (core)                      100.33 x 50.22 um
Die                               303.10 x 202.77 um
================================  ==================

Both the die and the core are rectilinear polygons of six corners in the database, so the notch is outside the block and no row is made over it. A routing obstruction on M1 to M9 covers the notch from 0.1 um inside its edges, which keeps the power grid and the router out while the rails of the rows along the notch keep their vias. The placement blockage that the polygon outline reserves over the notch is removed, since global placement charges it against every region.

Macros
------

================  ===========  =====================================================================
Macro             Orientation  Place
================  ===========  =====================================================================
bank 2k           R0           west half of pair k, pins facing west into stripe 2k
bank 2k + 1       MY           east half of pair k, backs abutting, pins facing east into stripe 2k + 1
result store      R0           south edge, east side of the central block, pins facing west
program store     MY           south edge, west side of the central block, pins facing east
================  ===========  =====================================================================

The banks are centred on the core's mid-height, and are lowered if their top would come within four rows of the notch. Every macro has a keep-out of 1 um, made by cutting the rows, and its area is left out of the placement regions.

Regions
-------

Each unit is placed inside a region of its own, found by instance name: the loader strip along the west edge (``u_loader``), the central block at the middle of the south edge (``u_sequencer``, ``u_reducer``, ``u_ahb``, ``u_control``, ``u_core_reset``), and one stripe per row (``gen_row[k]``). Every region is one rectangle, because global placement takes a region as its bounding box. A stripe holds the column beside its bank's pin edge and its half of the bank pair's width, and runs from the south edge to the north edge. Where it meets the central block it starts above it, and where it reaches under the notch it ends below it, over its whole width. The central block is 90 um wide, and its height follows from its cells at the target density plus the two stores with their keep-outs. The macros belong to the groups of their regions, since global placement sees only a group's own fixed instances as obstacles. Global placement keeps every group inside its region. Legalization runs with the regions taken out and moves each cell to the nearest free site, so a few cells at a region's edge may end just outside it.

The stripe widths are solved from west to east so that every region holds its cells, after the scan swap, at 55% of its free area (the rectangle less its macros and their keep-outs). The column beside a bank's pin edge is at least 5 um wide, which leaves room for the hold buffers that the SRAM inputs need. The width left over is shared out as five equal channels: between the loader strip and pair 0, between the bank pairs, and along the east edge. The channels, and the slivers that the rectangular stripes leave beside the central block and under the notch, stay free for repair and clock buffers and carry the tighter power straps. The stripes that reach under the notch are shorter, so they are wider.

=======  ===================  ===================  ===========  ===========================
Region   x in the die (um)    y in the die (um)    Free area    Cells after the scan swap
=======  ===================  ===================  ===========  ===========================
loader   1.08 to 8.69         1.08 to 201.69       1,527 um2    840 um2 (55.0%)
central  106.54 to 196.56     1.08 to 30.51        1,370 um2    752 um2 (54.9%)
row 0    14.09 to 51.41       1.08 to 201.69       5,962 um2    3,278 um2 (55.0%)
row 1    51.41 to 88.40       1.08 to 201.69       5,897 um2    3,239 um2 (54.9%)
row 2    93.80 to 137.38      30.51 to 201.69      5,936 um2    3,259 um2 (54.9%)
row 3    137.38 to 180.52     30.51 to 201.69      5,862 um2    3,219 um2 (54.9%)
row 4    185.92 to 247.43     30.51 to 151.47      5,916 um2    3,249 um2 (54.9%)
row 5    247.43 to 296.41     1.08 to 151.47       5,842 um2    3,204 um2 (54.9%)
=======  ===================  ===================  ===========  ===========================

The channels are 5.40 um wide. The central block is 90.02 um wide and 29.43 um high, and the banks start 58.32 um above the core's south edge.

Pins
----

============================================  ======  ================================  ==========
Ports                                         Edge    Stretch                           Layers
============================================  ======  ================================  ==========
``pix_*``                                     west    middle 80% of the core height     M4, M6
``hclk``, ``hresetn``, ``ahb_*``, ``irq``     south   west third of the central block   M5, M7
``core_clk``, ``core_rst_n``, ``scan_*``      south   middle third of the central block M5, M7
``res_*``                                     south   east third of the central block   M5, M7
============================================  ======  ================================  ==========

Each group is spread in bus order over its stretch, on tracks, alternating between the two layers of its edge. No pin is placed on the north or east edge, and so none on the two notch edges.

Power grid
----------

=====  ===========  ========  ===========================================================
Layer  Direction    Width     Pitch of a VDD and VSS pair
=====  ===========  ========  ===========================================================
M1-M2  horizontal   0.018 um  0.54 um, on the cell rails; V1 every 0.54 um along them
M5     vertical     0.12 um   5.4 um, 2.7 um between the bank pairs and in the 20 um west
                              of the notch
M6     horizontal   0.288 um  5.4 um, 10.8 um across the bank line, 2.7 um in the 20 um
                              below the notch
M7     vertical     0.544 um  10.8 um, 5.4 um between the bank pairs and west of the notch
M8     horizontal   1.6 um    10 um, aligned to the bump rows
M9     vertical     1.6 um    10 um, aligned to the bump columns
=====  ===========  ========  ===========================================================

The M1 and M2 rails are joined by V1 cuts. pdngen lays them at the minimum pitch along the whole rail (3.2 million cuts on the 2-row trial build), which the detailed router expands into its shape queries one by one; before global routing, ``flow/scripts/thin_rail_vias.tcl`` rebuilds each such array with one cut every 0.54 um (``rail_via_pitch``) on the same M1 and M2 shapes. With the platform's V1 resistance of 17.2 ohm a cut and the rails' 70 and 46 ohm/um, current still moves between the two rails within about 0.3 um, against 2.7 um from a strap to the middle between two straps, so the two rails still act in parallel.

The banks and the stores join the grid through their M4 supply pins where the M5 straps cross them. The M6 straps are sparse across the bank line because the NEWS links and the loader's write bus cross the bank pairs on M6. Via arrays between M6 and M9 use a cut pitch of 0.078 um (M6 to M7) and 0.114 um (M7 to M9) to keep the cut spacing of the kit's rules.

The VDD and VSS bumps alternate in a checkerboard at a 50 um pitch, centred on the die, with none whose 20 x 20 um landing touches the notch. The M8 and M9 meshes have a 10 um pair pitch with the same phase, so every landing contains two M9 straps and two M8 straps of its own net. A bump feeds its net where those straps cross (four points a bump). ``scripts/bumps.tcl`` writes these feed points from the database into ``signoff/pea.bumps.toml``, which the sign-off configuration includes.

Taps
----

Tap cells are placed 25 um apart in a checkerboard, and every row segment ends in a tap cell on both sides, including the short rows beside the macros and along the notch. The kit allows 30 um from any cell to a tap of the same well.

Scan
----

After the power grid, every flip-flop but the two stages of ``pea_reset_sync`` takes its scan twin (``DFFHQNx*`` to ``SDFHx*``, whose only output is QN like the original's). The three flip-flops that ``core_rst_n`` clears asynchronously keep their cell behind an ``AO22x1`` scan multiplexer, since no scan flip-flop has an asynchronous reset. After global placement the flip-flops are stitched into 16 chains by location, in 10 um columns walked north and south in turn. The chain that starts on the hclk flip-flops continues, through a ``DLLx1`` lockup latch clocked by hclk, into the core segment that begins nearest them. No chain ends on the first stage of a synchronizer. Every scan output is the QN of the previous element, so data is inverted at each stage, and ``build/pea/reports/scan_chains.txt`` lists each chain in order for the shift simulation.
