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
