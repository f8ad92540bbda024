Routing
=======

drt-2 and drt-2t: the router's cost on the 2-row trial build
------------------------------------------------------------

The 2-row trial build (``PE_ROWS=2``, 55,000 cells, 65,273 nets, die 244 x 163 um) was routed globally without overflow at 21% track usage, yet its detailed routing was slow: pin access took 15 minutes at 4 threads (an hour of CPU time), and the first pass reached 20% in 27 minutes at 18.1 GB and 50% in 105 minutes at 19.9 GB (drt-2, 4 threads, ``detail_route_dr3.log``). The router's own count of fixed shapes in that log shows the cause::

    [INFO DRT-0033] M1 shape region query size = 1381791.
    [INFO DRT-0033] V1 shape region query size = 3381055.

pdngen joins each M1 rail to the M2 rail above it with a single via array over their whole overlap, one V1 cut every 36 nm (``via1_2_300942_18_1_8359_36_36``: 8,359 cuts for one 301 um rail), and the router expands every cut into its queries. ``flow/scripts/thin_rail_vias.tcl`` rebuilds each such array with one cut every 0.54 um on the same M1 and M2 shapes (a comparison of the via shapes' outlines before and after found them equal on all 1,017 arrays). The same global routes, routed again at 8 threads (drt-2t, ``build/rt9``)::

    [INFO DRT-0033] V1 shape region query size = 352775.
    pin access 6:55 (50:50 of CPU time); first pass 10% at 6:06 (7.8 GB), 20% at 11:08 (12.2 GB), 50% at 43:02 (12.9 GB)

Pin access was barely quicker, so the rail vias were not its cost; the first pass's memory fell by about a third at twice the threads. The first pass then slowed between 30% and 50% (14 and 9 minutes for those tenths against 5 to 6 for the first two), as drt-2 did, with 19,103 violations appearing at 30% in both. drt-2t was stopped at 50% of its first pass to free the cores for the full-size build, so its final violation count is not known. The full-size arrays went from 4,635,492 cuts to 310,047 (``global_route_rail_vias.txt``).

drt-6s: the stores' pins
------------------------

Detailed routing of the full-size global routes (``9_grt.odb`` of commit 1ce7ef5 with the stage's leaf-rule and pass settings) stopped in pin access, two minutes in::

    [ERROR DRT-0073] No access point for u_reducer.u_result_store.u_ram/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for u_sequencer.u_program_store.u_ram/rd_out[0] (fakeram7_256x32).

The two stores lie on their side (R270), so their M4 pins, 24 x 24 nm squares inside an M4 obstruction that covers the whole macro, sit on the north edge while M4 runs east-west: no M4 wire can leave such a pin, and the ``VIA45`` landing (46 nm in x) overhangs the pin into the obstruction. Five pin-access trials on the same database (``pin_access`` alone, ``build/diag/pa_test.tcl`` and ``pa_move.tcl``, about three minutes each) failed on the same two pins: with the core M5 strap 16 nm beside the result store's pin taken out (``build/diag/clear_store_pins.tcl``), with ``-via_access_layer M6``, with ``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``, with ``-min_access_points 1``, and with both stores moved by 24 nm east or north. With the two pins taken off their nets, the router stopped on ``rd_out[1]`` of both stores, and with every signal pin taken off, on their ``clk`` pins: each pin that the router tried next failed the same way, as the geometry above predicts for every pin on that edge. The 2-row build had routed because its stores' pins were all unconnected there.

The fix is in the floorplan: the stores must stand with their pin edge vertical (R0 or MY, pins facing the logic), where M4 leaves each pin westward or eastward as it does for the banks. That changes the central block's shape and every stage after the floorplan, so it is the first change of the next pass. For this pass, ``detail_route.tcl`` takes every non-supply pin of the two stores off its net for the route and puts it back after (``route_unreached_masters``), so that the netlist is whole and the layout shows those pins as opens.
