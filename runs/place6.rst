Placement at 8 and 6 rows
=========================

Both runs used the flow of commit 0366f45 (``make place``), 4 or 8 threads, on the notched floorplan with one placement region per row stripe. Timing comes from ``build/pea*/reports/global_place_timing.txt`` and ``global_place_paths.txt``, written after global placement and the repair that follows it, with clocks ideal.

place-8
-------

At 8 rows (173,323 cells) the core is 334.53 x 223.02 um. Global placement ended with the repair at::

    before repair: wns -1190.1 ps, tns -8220149.6 ps
    after repair: wns -63.3 ps, tns -5342.1 ps

The worst paths all start at a register of a row's operand select and end in a register-file byte of a PE of that row. The select fans out to the 8 PEs of the stripe through 330 ps of buffers (three BUFx16f stages along about 150 um), then the path goes through the 26-way operand multiplexer, the 8-bit subtract, its borrow and the ``PMIN``/``PMAX``/``PSUB`` selection into the register file::

    Startpoint: gen_row[6].u_row.r1_b_select[12]_reg
    Endpoint: gen_row[6].u_row.gen_pe[5].u_pe.gen_rf[7].value[0]_reg
       328.94 v wire15553/Y (BUFx16f_ASAP7_75t_R)
       852.05 v gen_row[6].u_row.gen_pe[5].u_pe.borrow_INVx2_ASAP7_75t_L_Y/Y
      1115.31   data arrival time
       -63.26   slack (VIOLATED)

place-6
-------

At 6 rows (133,000 cells) the die is 294.57 x 197.10 um with a notch of 97.47 x 48.87 um, 52.0% utilization at the floorplan and 57.2% after the scan swap and repair buffers (``scripts/check_floorplan.tcl``). Every stripe sits between 55.8% and 56.0%. The same repair now closes::

    before repair: wns -794.8 ps, tns -5994829.8 ps
    after repair: wns 2.1 ps, tns 0.0 ps

The worst path is of the same kind (``gen_row[4].u_row.r1_b_select[2]_reg`` to ``gen_pe[6].u_pe.gen_rf[23].value[1]_reg``, 295 ps of select buffering, 2.12 ps of slack). It is the path to shorten first in the RTL, for example by registering the operand selects once for each half of a row or by sending them binary-coded and decoding them in each PE, because the clock tree's skew and the routed wires will take more than 2 ps.

Scan stitching made 16 chains of 1,380 or 1,381 flip-flops (0.07% apart), with the 133 hclk flip-flops at the head of chain 8 behind one ``DLLx1`` lockup latch. Early sign-off on this database (``signoff run --early``) passed lock, placement (taps), exceptions and constrained, and failed sdc only on ``hresetn``, which had no port entry. The configuration now gives ``hresetn`` the AHB input budget.

Detailed placement, first try (``detail_place.tcl`` of commit 0366f45: legalization with a 100 um displacement limit inside the stripes) was stopped after 75 minutes without an end. After global placement, 315 cells (mostly repair buffers on long wires) lie over the banks, and the legalizer's searches inside the regions took the time.

Detailed placement, second try (regions taken out for legalization and made again afterwards) finished in a few minutes, with an average displacement of 0.3 um and a maximum of 19.7 um::

    total displacement      42592.5 u
    average displacement        0.3 u
    max displacement           19.7 u

Its setup timing at SS reads far worse than after global placement::

    wns -723.5 ps, tns -1545782.8 ps

The worst path is the same operand-select path, but every stage is slower: the select register's output now carries 7.98 fF and two loads where it carried 2.24 fF and one, and slews of 100 to 175 ps run through the operand multiplexer and the subtract. The stitching after global placement added each flip-flop's scan-input wire to the output of the flip-flop before it in the chain, and no repair ran after it. The next run repairs drive and timing after stitching (or buffers the scan connections) before legalizing. That legalized database was not used for any figure.

dpl-6b
------

Detailed placement of commit 505b4ec (``detail_place.tcl``: legalization with the regions lifted, drive repair with ``scan_en`` free, setup repair at SS with SLVT allowed, a second legalization) on the same stitched database, 8 threads, about 10 minutes. From ``build/pea6/reports/detail_place_timing.txt``::

    after legalization: wns -23.5 ps, tns -1166.3 ps
    after setup repair and legalization: wns 7.4 ps, tns 0.0 ps
    cells outside their region after legalization: 368
    slvt share 22.2% (30420 of 137253 cells)

The drive repair buffered 19 nets with 1,051 buffers, most of them on ``scan_en``, and the setup repair fixed 113 endpoints. The worst path is still the operand select, now with 7.38 ps of slack after 320 ps of select buffering (``gen_row[4].u_row.r1_b_select[2]_reg`` to ``gen_pe[6].u_pe.gen_rf[23].value[1]_reg``). The 368 cells outside their stripe are buffers and resized cells that legalization moved by less than 20 um across a stripe edge. 

place-6g and dpl-6g
-------------------

The RTL of commit 2956ab6 gives each PE its own clock gates (``cts6.rst``). Synthesis gave 134,254 cells (1,330 a row pipeline, up from 1,074), and the floorplan grew to a die of 296.19 x 198.18 um. The flow of that commit (``make place``, timing-driven, 6 threads for placement, 8 for detailed placement) reported::

    before repair: wns -718.0 ps, tns -5743824.2 ps
    after repair: wns 21.7 ps, tns 0.0 ps
    after legalization: wns -1.3 ps, tns -27.6 ps
    after setup repair and legalization: wns 14.4 ps, tns 0.0 ps
    cells outside their region after legalization: 336
    slvt share 21.9% (30435 of 139026 cells)

``scripts/check_floorplan.tcl`` on the detailed-placement database: 58.0% utilization over the notched core, every stripe between 55.8% and 55.9%, 16 chains of 1,380 or 1,381 flip-flops with 22,083 of 22,083 scan flip-flops and one lockup latch. Global placement took about 60 minutes, most of it in the rebuffering of the timing-driven iteration. 

place-6s and dpl-6s
-------------------

Every setup miss after the cts-6g tree was a register-file write launched by a row's operand select, which drove the eight PEs of its stripe through about 200 ps of buffering (``cts6.rst``). Commit 9ce54e2 registers the operand selects in each PE from the row's decode. Synthesis gave 140,689 cells (2,577 a PE, up from 2,436), and the die grew to 303.10 x 202.77 um. The flow of that commit (``make place``, 8 threads) reported::

    before repair: wns -975.7 ps, tns -1082497.9 ps
    after repair: wns -14.9 ps, tns -14.9 ps
    after legalization: wns -28.0 ps, tns -40.6 ps
    after setup repair and legalization: wns 49.1 ps, tns 0.0 ps
    cells outside their region after legalization: 366
    slvt share 20.6% (29876 of 144753 cells)

The one endpoint short after global placement was ``pix_ready``, whose scan multiplexer saw the unbuffered ``scan_en`` before the drive repair of detailed placement. After detailed placement the worst path runs from a row's bank-write flag to its bank (+49.1 ps), and the operand-select paths have left the top of the list. ``scripts/check_floorplan.tcl``: 57.4% utilization over the notched core, every stripe between 55.7% and 55.9%, 16 chains of 1,516 or 1,517 flip-flops (24,267 scan flip-flops, one lockup latch). ``place6/placed.png`` shows dpl-6s: stripes in blue, the banks and the two stores in red, and the empty notch at the upper right.

dpl-6u: the stores standing
---------------------------

``make place`` of commit 251e44b (floorplan with the stores standing at the two sides of the central block, their pin edges facing each other) on the synthesized netlist of 9ce54e2, 6 threads while a routing trial used 8. From ``floorplan.txt``, ``global_place_timing.txt``, ``detail_place_timing.txt`` and ``scripts/check_floorplan.tcl``::

    central block 90.018 x 45.090 um at x 105.462, banks from y 58.320, channel 0.810 um
    central  x 106.542 to 196.560, y 1.080 to 46.170, free area 2779 um2, cells after scan swap 752 um2, density 27.1%
    after repair: wns -14.1 ps, tns -14.1 ps                      (global placement)
    after legalization: wns 6.6 ps, tns 0.0 ps
    after setup repair and legalization: wns 51.6 ps, tns 0.0 ps
    cells outside their region after legalization: 308
    slvt share 20.6% (29872 of 144768 cells)
    utilization 57.5% over the notched core, stripes 55.7% to 55.9%
    check_floorplan: pass

Against dpl-6s (stores on their side): +51.6 ps against +49.1 ps after legalization and repair, 308 cells outside their region against 366, the same SLVT share. The taller central block (45.09 um against 29.43 um) narrows the five channels between the stripes from 5.40 um to 0.81 um, and its own density falls to 27.1%; the picture (``place6u/placed.png``, drawn by ``make picture`` with ``scripts/layout_geometry.tcl`` and ``scripts/layout_picture.py`` from ``7_dpl.odb``) shows the slivers beside the central block empty, as before. Whether the narrow channels hold the clock and hold buffers is for the tree and routing of this database to show.
