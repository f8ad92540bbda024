Floorplan and power grid
========================

The block is a rectangle of 1.5:1 with a notch at its northeast corner, a third of the core width wide and a quarter of the core height high, which leaves room for the sensor tier's landing field. The row banks stand in one line at mid-height, the two stores stand at the two sides of the central block on the middle of the south edge, their pin edges facing each other, and each PE row occupies a north-south stripe beside its bank. The window loader is a compact block at the middle of the west edge, beside the pixel pins. Every site of the core belongs to one placement region. The flow derives every size below from the synthesized netlist (``flow/scripts/floorplan.tcl``), and the settings it starts from are in ``flow/settings.tcl``. The figures given here are those of run 10 (synth-10 to dpl-10, ``make signoff`` from an empty build folder at commit c8c869e) at ``PE_ROWS`` = 6, with six banks in three pairs, unless a figure names another run. Run 10's floorplan, placement and scan reports equal run 9's line for line.

Outline
-------

The starting utilization is 52% of the notched core, counting standard cells and macros as synthesized. The outline was sized this way at RTL freeze and is now held at that size (``frozen_core_size`` in ``flow/settings.tcl``); synth-10's cells fill 52.3% of it. With a cell area *A*\ :sub:`c` and a macro area *A*\ :sub:`m`, the notched core area is

    *A* = (*A*\ :sub:`c` + *A*\ :sub:`m`) / 0.52.

The notch takes 1/3 x 1/4 = 1/12 of the bounding box, so a core of height *H* and width 1.5 *H* has the area 1.375 *H*\ :sup:`2`, and *H* = sqrt(*A* / 1.375). The height is rounded to the 0.27 um row pitch and the widths to the 0.054 um site. The die is the core with a margin of 1.08 um (four rows) on every side, and the die's notch has the size of the core's notch.

================================  ==================
Quantity                          Value
================================  ==================
Cell area after synthesis         19,456 um\ :sup:`2`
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

The banks are centred on the core's mid-height, and are lowered if their top would come within four rows of the notch. The backs of each pair meet on the edge between its two stripes, at x = 50.60, 140.29 and 246.62 um in the die for dpl-10. Every macro has a keep-out of 1 um, made by cutting the rows, and its area is left out of the free area of the regions.

Regions
-------

Each unit is placed inside a region of its own, found by instance hierarchy: the loader (``u_loader``), the central block (``u_sequencer``, ``u_reducer``, ``u_ahb``, ``u_control``, ``u_core_reset``) and one stripe per row (``gen_row[k]``). A cell of the top level joins the region of the unit that drives it (one inverter in the synthesized netlist). The central block is 90 um wide on the middle of the south edge, and its height follows from its cells at the set placement density of 55% plus the two stores with their keep-outs, at least the stores' height and four rows. The loader is one rectangle on the west edge, centred on the core's mid-height. It is as near square as the column beside bank 0's pin edge allows, which must keep at least 5 um for row 0's hold buffers on the SRAM inputs.

A stripe owns the whole column of the core between its two edges, less the central block, the loader and the notch, so the stripes meet without channels and the last one ends on the east edge. Row 2 thus reaches down to the south edge west of the program store, row 4 down to the south edge east of the result store and up to the top edge west of the notch, and row 0 wraps round the loader. Such a stripe is a region of two or three rectangles. The edges are solved from west to east so that every stripe and the loader hold their cells, after the scan swap, at one common density of their free area (the boxes less the macros and their keep-outs, a keep-out counted in every region that it meets). That density is found where the last stripe, which takes what is left, matches the others. The column beside a bank's pin edge is at least 5 um wide.

With all of the core in a region, the common density follows from the outline and is no longer set. At 52% starting utilization the cells after the scan swap fill 47.8% of the free core, and the central block, whose height the standing stores set, holds its cells at 25.6%. The stripes and the loader share the rest at 49.3%, which leaves the tree, hold and repair cells about 12 points below the stripes' limit of 61%. The designed tree, its hold cells and the global-route repair of run 9 added 3 to 4 points (52.7% to 53.6% per stripe at grt-9); run 7's stock tree, hold and ECO cells had added 11 to 12. The floorplan warns if that density rises above the set 55%, and the floorplan check then fails.

Global placement takes a region as its bounding box, which for row 0 would hold the loader and for rows 2 and 4 part of the central block and the notch. The stripes of more than one rectangle are therefore lifted for global placement, and their cells are placed at the top level, which takes exactly the sites outside every remaining region (``flow/scripts/regions.tcl``). The macros belong to the groups of their regions, since global placement sees only a group's own fixed instances as obstacles. Legalization runs with the regions taken out and moves each cell to the nearest free site, so a few cells at a region's edge may end just outside it (229 of 143,125 region members after dpl-10, counted by ``scripts/check_floorplan.tcl``).

=======  =====================================================  ===========  ===========  ===========  ============
Region   Boxes in the die, x and y (um)                         Free area    Cells after  Density      By location
                                                                             the swap                  after dpl
=======  =====================================================  ===========  ===========  ===========  ============
loader   1.08-27.86, 69.66-133.38                               1,707 um2    841 um2      49.3%        52.0%
central  106.54-196.56, 1.08-46.17                              2,809 um2    718 um2      25.6%        26.7%
row 0    1.08-50.60, 1.08-69.66; 27.86-50.60, 69.66-133.38;     6,617 um2    3,262 um2    49.3%        52.3%
         1.08-50.60, 133.38-201.69
row 1    50.60-91.53, 1.08-201.69                               6,601 um2    3,254 um2    49.3%        52.0%
row 2    91.53-106.54, 1.08-46.17; 91.53-140.29, 46.17-201.69   6,650 um2    3,280 um2    49.3%        52.8%
row 3    140.29-193.64, 46.17-201.69                            6,687 um2    3,294 um2    49.3%        52.8%
row 4    196.56-246.62, 1.08-46.17; 193.64-246.62,              6,629 um2    3,267 um2    49.3%        52.2%
         46.17-151.47; 193.64-201.69, 151.47-201.69
row 5    246.62-302.02, 1.08-151.47                             6,722 um2    3,312 um2    49.3%        52.0%
=======  =====================================================  ===========  ===========  ===========  ============

Run 11, with the RTL of the crossing change, and run 12, whose floorplan report equals run 11's, derive the same regions from their own netlists: its stripe and loader edges lie up to 0.8 um east of those above, and every stripe and the loader start at 49.0% (its ``floorplan.txt``). The table keeps run 10's figures. The first density column is the floorplan's (``floorplan.txt``). The last counts every cell whose centre lies in the region after detailed placement, repair buffers included (``scripts/targets_layout.tcl`` on dpl-10's ``7_dpl.odb``). The loader's block keeps each pair clock of its transpose buffer within it: the 16 flip-flops of a pair span 66 um in half-perimeter on average and 78 um at most after dpl-7r, where the loader strip along the west edge gave 176 um and 185 um on run 7's placement. A pair's flip-flops share no data with each other, and each bit of a pixel pair is gathered with the same bit of the other pairs, so the pair's span is set by the size of the block rather than by its place in it.

Pins
----

============================================  ======  =================================  ==========
Ports                                         Edge    Stretch                            Layers
============================================  ======  =================================  ==========
``pix_*``                                     west    beside the loader                  M4, M6
``hclk``, ``hresetn``, ``ahb_*``, ``irq``     south   west third of the central block    M5, M7
``core_clk``, ``core_rst_n``, ``scan_*``      south   middle third of the central block  M5, M7
``res_*``                                     south   east third of the central block    M5, M7
============================================  ======  =================================  ==========

Each group is spread in bus order over its stretch, on tracks, alternating between the two layers of its edge. The pixel pins take the loader's 63.72 um of the west edge, so that the loader's input registers and the register behind ``pix_ready`` stand at their pins. No pin is placed on the north or east edge, and so none on the two notch edges.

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

Two columns carry hot-spot straps on top of this, where the power-virus load dropped most on the uniform grid: the west column between the loader's edge and bank 0 (x 1.1 to 29.1 um, y 59.4 to 143.4 um in the die) gets M7 at a 5.4 um and M6 at a 2.7 um pair pitch, and the east column between bank 5's pin edge and the core's east edge below the notch (x 269.1 to 302.0 um, y 59.4 to 151.5 um) gets M7 and M6 at 2.7 um, each crossing with a via stack from M8 down to M5. M5 keeps its pitch there, since it carries most of the row buses. ``PDN_HOT_SPOTS`` (make, default 1) chooses this grid; 0 builds the grid without the hot-spot straps from the same flow. The choice of pitches, their track cost and the drop before and after are in ``runs/ir_grid.rst``.

The M1 and M2 rails are joined by V1 cuts. pdngen lays them at the minimum pitch along the whole rail (3.2 million cuts on the 2-row trial build), which the detailed router expands into its shape queries one by one; before global routing, ``flow/scripts/thin_rail_vias.tcl`` rebuilds each such array with one cut every 0.54 um (``rail_via_pitch``) on the same M1 and M2 shapes. With the platform's V1 resistance of 17.2 ohm a cut and the rails' 70 and 46 ohm/um, current still moves between the two rails within about 0.3 um, against 2.7 um from a strap to the middle between two straps, so the two rails still act in parallel.

The banks and the stores join the grid through their M4 supply pins where the M5 straps cross them. The M6 straps are sparse across the bank line because the NEWS links and the loader's write bus cross the bank pairs on M6. Via arrays between M6 and M9 use a cut pitch of 0.078 um (M6 to M7) and 0.114 um (M7 to M9) to keep the cut spacing of the kit's rules.

The VDD and VSS bumps alternate in a checkerboard at a 50 um pitch, centred on the die, with none whose 20 x 20 um landing touches the notch. The M8 and M9 meshes have a 10 um pair pitch with the same phase, so every landing contains two M9 straps and two M8 straps of its own net. A bump feeds its net where those straps cross (four points a bump). ``scripts/bumps.tcl`` writes these feed points from the database into ``signoff/pea.bumps.toml``, which the sign-off configuration includes.

Taps
----

Tap cells are placed 25 um apart in a checkerboard, and every row segment ends in a tap cell on both sides, including the short rows beside the macros and along the notch. The kit allows 30 um from any cell to a tap of the same well.

Scan
----

After the power grid, every flip-flop but the two stages of ``pea_reset_sync`` takes its scan twin (``DFFHQNx*`` to ``SDFHx*``, whose only output is QN like the original's). The three flip-flops that ``core_rst_n`` clears asynchronously keep their cell behind an ``AO22x1`` scan multiplexer, since no scan flip-flop has an asynchronous reset. After global placement the flip-flops are stitched into 16 chains along the clock tree. Flip-flops on one clock gate form a bundle, and the free flip-flops of a unit are cut by location into bundles of 16. The central block's bundles become a head and a tail for each chain, in order of their bearing from the scan pins, so each chain starts and ends near its pins. The other regions are walked west to east along their length and cut into chain bodies at bundle boundaries. Within a chain the units, their bundles and their flip-flops are each visited on a short path, so neighbours share one clock gate wherever they can (76.7% of links on dpl-10, 15.7% with the earlier stitch by columns on run 7). The chain that starts on the hclk flip-flops continues through a ``DLLx1`` lockup latch clocked by hclk, and no chain ends on the first stage of a synchronizer. Every scan output is the QN of the previous element, so data is inverted at each stage, and ``build/pea/reports/scan_chains.txt`` lists each chain in order for the shift simulation.
