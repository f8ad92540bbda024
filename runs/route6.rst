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

grt-6s: global routing at full size
-----------------------------------

``global_route.tcl`` on the hold-6s database, 8 threads. Three tries:

- Commit 594211a, with every clock net under a double-width rule (8,687 nets: the tree stage rules them all) and the router's stock 50 extra passes against overflow: after 12 passes in about 20 minutes it was still removing overflow, and it was stopped. A trial global route on the same database with 3 passes (``build/diag/gr_diag.tcl``) ended clean in 2 minutes after the router had taken the rule off 53 congested clock nets (GRT-0273) between its tries, at 37.7% usage.
- Commit 1ce7ef5 takes the rule off the 4,004 leaf clock nets (every load a register, clock gate or SRAM clock pin) and gives the router 5 passes a try (``route_congestion_iterations``). The route ended clean with 28 more rules taken off. The repair round that followed had not finished its bulk hold pass after 18 minutes: a stack of the running process showed each ``insert_buffer`` rerouting its nets at once (``IncrementalParasiticsGuard``, ``GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``). It was stopped.
- The same commit with ``route_repair 0``: route and report only, 10 minutes, 5.9 GB peak. From ``global_route_usage.txt`` and ``global_route_timing.txt``::

    M2              754292        382927           50.77%             0 /  0 /  0
    M3             1208980        724647           59.94%             0 /  0 /  0
    Total          6487211       2325168           35.84%             0 /  0 /  0
    clock nets 8687, leaf nets without a rule 4004, given the double-width rule here 0
    end of stage, ss: setup wns -1.5 ps, tns -1.5 ps, hold wns -28.1 ps, tns -600.9 ps
    end of stage, ff: setup wns 287.1 ps, tns 0.0 ps, hold wns -28.6 ps, tns -2170.8 ps
    max slew violations 851, max capacitance 0

The slew misses are estimates from the global routes: 418 of them lie in the loader, and the worst (1.3 ns against 320 ps, ``build/diag/slew_grt.txt``) are AO22 inputs in four PEs of row 0. They and the hold misses are left for the ECO stage on extracted parasitics.

drt-6s: the stores' pins
------------------------

Detailed routing of the full-size global routes (``9_grt.odb`` of commit 1ce7ef5 with the stage's leaf-rule and pass settings) stopped in pin access, two minutes in::

    [ERROR DRT-0073] No access point for u_reducer.u_result_store.u_ram/rd_out[0] (fakeram_256x64).
    [ERROR DRT-0073] No access point for u_sequencer.u_program_store.u_ram/rd_out[0] (fakeram7_256x32).

The two stores lie on their side (R270), so their M4 pins, 24 x 24 nm squares inside an M4 obstruction that covers the whole macro, sit on the north edge while M4 runs east-west: no M4 wire can leave such a pin, and the ``VIA45`` landing (46 nm in x) overhangs the pin into the obstruction. Five pin-access trials on the same database (``pin_access`` alone, ``build/diag/pa_test.tcl`` and ``pa_move.tcl``, about three minutes each) failed on the same two pins: with the core M5 strap 16 nm beside the result store's pin taken out (``build/diag/clear_store_pins.tcl``), with ``-via_access_layer M6``, with ``-via_in_pin_bottom_layer M4 -via_in_pin_top_layer M5``, with ``-min_access_points 1``, and with both stores moved by 24 nm east or north. With the two pins taken off their nets, the router stopped on ``rd_out[1]`` of both stores, and with every signal pin taken off, on their ``clk`` pins: each pin that the router tried next failed the same way, as the geometry above predicts for every pin on that edge. The 2-row build had routed because its stores' pins were all unconnected there.

The fix is in the floorplan: the stores must stand with their pin edge vertical (R0 or MY, pins facing the logic), where M4 leaves each pin westward or eastward as it does for the banks. That changes the central block's shape and every stage after the floorplan, and it was made next (commit 251e44b, dpl-6u in ``place6.rst``). For the routing trials of the old floorplan, ``detail_route.tcl`` took every non-supply pin of the two stores off its net for the route and put it back after (``route_unreached_masters``, now empty, or ``ROUTE_UNREACHED_MASTERS`` in the environment), so that the netlist stays whole and the layout would show those pins as opens.

The first try (commit 1ce7ef5, 14 threads) spent 12 minutes in pin access (2 h 47 min of CPU time for 1,239 unique instances) and then stopped on the stores. With the stores' pins taken off their nets, a second try stopped in guide reading on nets left with one pin (``DRT-0222 Pin hold_fix_1_12247_24607/Y is not visited by any guide``, the chain cells and a tie cell that drive only store inputs), so such a net's last pin is now set aside too (commit 64fc5ab).

drt-6s trial: the router's pace at full size
--------------------------------------------

The third try, with the stores' pins set aside (``ROUTE_UNREACHED_MASTERS``), ran at 8 threads beside the placement of dpl-6u (6 threads), to measure the router's pace on the full design. It cannot finish within this pass and was stopped with it, so no violation count or routed database came of it. From its log::

    pin access                 20:25 (2:42:51 of CPU time), 3.9 GB
    first pass 10%              9:33, 15.3 GB
               20%             17:19, 23.6 GB
               30%             35:06, 27.0 GB, 39,724 violations
               40%             53:11, 27.2 GB
               50%           1:06:02, 29.9 GB

Against drt-2t on the 2-row build at the same thread count, each tenth takes about 1.6 times as long, about the ratio of the dies' bounding boxes (61,459 against 39,853 um2), and memory about twice as much; the same slow stretch from 20% to 40% appears. At that pace the first pass at full size would take a little over two hours at 8 threads, at under 35 GB, before the passes that repair its violations: an estimate, since the pass was not seen to its end.

grt-6u: global routing of the standing stores' floorplan
--------------------------------------------------------

``make route`` on the hold-6u database (``8_cts.odb`` of commit 91cabb8), 12 threads. Three tries:

- Commit 269e5a8's stage on a copy of the database (4 threads): the router took the double-width rule off clock nets one or two at a time, each after five passes against overflow, 40 of them in 20 minutes, nearly all ``clknet_0_u_loader.gen_line[*].gen_column[*].pair_clk``; it was stopped. Its stage had also not yet repaired setup.
- A trial with the rule taken off every clock net (``build/diag/gr_nondr.tcl``, 3 threads) routed without overflow in 1 minute 26 seconds. Every one of the 8,709 clock nets carried the tree stage's rule; the loader's 64 pair-clock root nets each join a clock gate to two buffers about 70 um apart in the loader's narrow stripe.
- The stage now repairs setup with placement parasitics before it routes (``route_presetup_repair``; six endpoints, -52.2 ps to +11.3 ps after legalization, as in the setup-6u trial of ``cts6.rst``) and takes the rule off every net below a clock gate (``clock_rule_below_gates 0``, both in ``flow/route_settings.tcl``). With 5 passes the route ended with 50 gcells over by one track and no ruled net to free there; with 15 passes (a trial on a copy, then the stage) it ended clean in 6.

From ``global_route_usage.txt`` and ``global_route_timing.txt`` of the stage, 22 minutes in all (9 of them in the setup repair, 7.6 in routing)::

    clock nets 8709, leaf nets without a rule 4002, nets below a clock gate without a rule 4303
    Total          6479102       2225448           34.35%             0 /  0 /  0
    end of stage, ss: setup wns -22.9 ps, tns -77.3 ps, hold wns -10.4 ps, tns -15.8 ps
    end of stage, ff: setup wns 264.2 ps, tns 0.0 ps, hold wns -22.7 ps, tns -510.5 ps
    max slew violations 281, max capacitance 0

The 404 nets from the clock ports to the gates and to the free flip-flops' leaves keep the rule. The worst setup path is still the row-5 operand base register's fanout (``load_slew9336`` and ``load_slew9335`` in series); it and the hold and slew misses go to the ECO stage on extracted parasitics. Detailed routing started from this database.

drt-6u: detailed routing of the standing stores' floorplan
----------------------------------------------------------

``make route FLOW_THREADS=12`` from an empty build folder on a new machine: synthesis to global routing took 1 hour 41 minutes, and the global-route stage's reports equal grt-6u's to the last figure (setup -22.9 ps, TNS -77.3 ps at SS, hold -22.7 ps at FF, 281 slew misses, overflow 0), so the flow repeats at this thread count. Detailed routing (``detail_route.tcl``, no pins set aside) took pin access in 5.5 minutes and then ran 19 of its 30 passes in about 4 hours, up to 44.7 GB (a 24 GB swap file was added to the machine, uncommitted). Violations after each pass, from the router's DRT-0199 lines, with each pass's time::

    pass  0  66,633  23:24      pass 10   1,624   7:29
    pass  1  16,709  31:18      pass 11   1,581   7:33
    pass  2  14,703  26:44      pass 12   1,546   8:37
    pass  3   3,965  18:07      pass 13   1,513   8:21
    pass  4   2,740   8:40      pass 14   1,496   9:34
    pass  5   2,283   7:23      pass 15   1,484  10:01
    pass  6   2,067   6:36      pass 16   1,457  11:05
    pass  7   1,879   6:24      pass 17   3,207  11:28
    pass  8   1,768   6:42      pass 18   2,513  12:28
    pass  9   1,693   6:59

After pass 9 the count was nearly all ``Rect Only`` (M2 267, M4 585, M5 768 of 1,693); after pass 17, 2,393 of 3,207. The passes grew longer as the count stopped falling, and the eleven left could not end before the session did, so the run was stopped in pass 19: there is no routed database, DRC report or extracted timing from it.

Diagnosis, by reasoning and one query, not yet confirmed by the router's report: the six banks have 267 signal pins each, 1,602 in all, close to the ``Rect Only`` count; M4 and M5 are rect-only layers in the ASAP7 technology. A query of ``9_grt.odb`` (``build/diag/pin_tracks.tcl``, not committed) shows the banks' M4 pins as 24 x 24 nm squares whose centres lie on M4 tracks (y = 12 + 48k nm) but off the M5 tracks in x (for example 30,110 nm, 2 nm off the grid), in both orientations; the result store's pins lie on the grid. An access by V4 to M5 at such a pin leaves a jog that a rect-only layer forbids, a fault reported against the router for macro pins off the grid on rect-only layers. The next step is to read the violations' places from the router's report on a shorter run (a limit of 5 passes gives the report in about 2 hours), and, if the bank pins are the cause, to place the banks so that their pins fall on the M5 grid, before ECO, final and the whole sign-off run.

Correction, from the router's report of a two-pass run on the same ``9_grt.odb`` (``-droute_end_iter 1``; 16,709 violations, the same count as drt-6u's pass 1): of its ``Rect Only`` faults, 3,507 lie on clock nets (``clknet_*``; M2 1,212, M4 1,033, M5 764, M3 498) and about 270 on signal nets, and none within 1 um of a bank pin column. The bank-pin diagnosis above is therefore wrong; the faults follow the clock nets, whose rule and wiring are the next thing to examine.

grt-6v: the clock rule taken off the lower layers
-------------------------------------------------

The global-route stage meant to give the 404 nets above the clock gates a rule of double width and spacing on M4 to M7 only (``clock_double_upper``), but it gave that rule only to nets that had none. Every clock net already carried the tree stage's rule (``assign_ndr -all_clocks``, double width and spacing on every layer), so the 404 nets kept it, with double-width wires on M2 and M3 down to each buffer's pin. Each layer from M2 to M7 is rect-only in the ASAP7 technology LEF (``LEF58_RECTONLY``), and a wire twice the layer's width that ends in a via enclosure of the default size makes an L or T shape there.

A trial on a 384-flop design (``runs/rect_only_trial/run.sh``: the same tree options, the same layer adjustments, clock nets from M4 up, 4 threads) reproduced the faults and compared the rules, with the router's own counts::

    rule on the 4 tree nets                       passes   violations   Rect Only
    tree stage's, double width and spacing, all        3           11           9
    double width and spacing on M4-M7                  3            7           3
    double width and spacing on M4-M7                 10            2           0
    layer width, double spacing on M4-M7              10            0           0
    none                                               3            0           0

The stage now gives every net above the gates its own rule, replacing the tree's, at the layer's width and double spacing on M4 to M7 (``clock_rule_width_factor`` and ``clock_rule_spacing_factor`` in ``route_settings.tcl``). The spacing still keeps neighbours off the clock wires; the width is the one that the tree stage's wire estimate (``set_wire_rc -clock -layer M5``) already assumed, so the tree's figures are unchanged.

grt-6v is ``make route FLOW_THREADS=12`` of commit b46355e from an empty build folder (synthesis to the end of global routing in 1 hour 26 minutes, the global-route stage in 10 minutes). From ``global_route_timing.txt`` and ``global_route_usage.txt``::

    clock nets 8709, leaf nets without a rule 4002, nets below a clock gate without a rule 4303,
      given the rule of this stage 404 (1.0 x width, 2.0 x spacing, M4 and up)
    end of stage, ss: setup wns -18.2 ps, tns -57.9 ps, hold wns -6.4 ps, tns -8.6 ps
    end of stage, ff: setup wns 260.4 ps, tns 0.0 ps, hold wns -19.4 ps, tns -586.4 ps
    max slew violations 287, max capacitance 0
    Total          6479102       2224264           34.33%             0 /  0 /  0

============================  ==========  ==========
Global route                  grt-6u      grt-6v
============================  ==========  ==========
setup WNS at SS (ps)          -22.9       -18.2
setup TNS at SS (ps)          -77.3       -57.9
hold WNS at FF (ps)           -22.7       -19.4
nets over the slew limit      281         287
overflow                      0           0
============================  ==========  ==========

The router needed 5 of its 15 extra passes and took the rule off no net.

drt-6v: detailed routing without violations
-------------------------------------------

Detailed routing of grt-6v in the same ``make route`` (12 threads) took 1 hour 43 minutes, with a peak of 44.2 GB, and ended clean in its seventh pass. Violations after each pass, from the router's DRT-0199 lines, against drt-6u::

    pass   drt-6u    drt-6v    drt-6v time
       0   66,633    55,330    25:27
       1   16,709    10,521    33:08
       2   14,703     8,859    27:24
       3    3,965       223    15:23
       4    2,740        19     1:35
       5    2,283         6     0:18
       6    2,067         0     0:07

No pass of drt-6v reported a ``Rect Only`` fault; after pass 0 the count was led by ``eolKeepOut`` on M2 (18,252) and metal spacing on M3 (3,876), which the router cleared as it does on any design. ``detail_route.txt`` gives ``detailed route violations 0`` and no pin left open. With parasitics extracted from the routed database (``detail_route_timing.txt``)::

    ss: setup wns -34.5 ps, tns -110.3 ps, hold wns -8.0 ps, tns -8.0 ps
    ff: setup wns 275.6 ps, tns 0.0 ps, hold wns -20.4 ps, tns -1189.8 ps
    max slew violations 1117, max capacitance 0

The worst setup paths end on the write-data pins of row 0's bank. The worst runs from ``r1_write_word_reg`` through the write-word decode, three slew buffers and a PE's write-data mux, and ends in two delay cells (``HB1xp67`` and ``HB4xp67``, 191 ps together) that hold repair put ahead of the bank's 50 ps hold requirement. The same row-5 operand-base paths as in grt-6u follow at -6 ps. The misses and the slew excesses go to the ECO stage.

eco-6v: the ECO stage on drt-6v, two failed tries
-------------------------------------------------

The first try (``make eco`` of commit addcd3d, 12 threads) stopped in ``repair_design`` within five minutes::

    [ERROR EST-0104] inconsistent parasitics state
    Error: eco.tcl, 75 EST-0104

The stage estimated parasitics and read the extracted SPEF, and then removed the fillers, which left the estimator with changed nets that the resizer refuses to start from. The fillers are now removed first.

The second try, with the fillers removed first (the first change of commit c1ccc18), repaired what the stage is for and routed it clean, and then stopped in the fill step. From its log: ``repair_design`` found 160 slew violations and inserted 258 buffers on 160 nets (7 cells resized); setup repair took the 10 endpoints below zero from -34.5 ps to +2.7 ps with 5 threshold-voltage swaps (placement parasitics for the changed nets, extracted ones for the rest); the hold round and legalization placed 1,857 new or changed cells (largest move 11.9 um). The detailed route of the changed nets took 50 minutes after 6 minutes of pin access, with 8,396, 378, 210, 3 and 0 violations after its five passes (peak 47.7 GB). The fill step's placement check then failed::

    [WARNING DPL-0005] Overlap check failed (17).
     hold_fix_1_1464_13557 (BUFx2_ASAP7_75t_R) overlaps gen_row\[0\].u_row.bank_wdata\[101\]_AO21x1_ASAP7_75t_SL_Y_B_AND2x2_ASAP7_75t_SL_Y (AND2x2_ASAP7_75t_SL)
    [ERROR DPL-0033] detailed placement checks failed.

After legalization, the step that gives back setup slack (``hold_fix_trim``) swaps delay cells of the tree stage's hold chains on row 0's bank write data for buffers of another width in place. Nothing legalized them again, so they overlapped their neighbours, and the router wired them where they stood. The stage now legalizes the new and changed cells again after that step (commit c1ccc18). The change has not been run yet. It needs the whole ECO again (about 75 minutes), which did not fit this session beside the sign-off run, so no ECO database exists.

eco-6w: the ECO stage with port buffers and scan-port budgets, routed again whole
--------------------------------------------------------------------------------

``make eco FLOW_THREADS=12`` of commit da491e2 on drt-6v. It took 3 hours 20 minutes, with a peak of 47.8 GB and some swap. The stage's own report (``eco.txt``)::

    before: setup wns -34.5 ps, hold wns -70.8 ps, slew 1117, capacitance 0
    port buffers 76: {ahb_haddr[0]} {ahb_haddr[1]} ... {scan_out[9]}
    stripe members set back inside their stripe: 517
    hold: 1574 endpoints within 10 ps at SS or FF; 1574 chains of 1574 delay cells; 0 chains shortened and 0 endpoints left for setup
    stripe members outside their stripe after legalization: 503
    chain cells stepped down where setup could not carry them: 67
    stripe members outside their stripe after legalization: 503
    detailed route stopped: DRT-1231
    every signal wire taken off
    new cells 1916, resized 76, nets rerouted 5150
    detailed route violations 1022
    after, ss: setup wns -921.0 ps, tns -43032.8 ps, hold wns -22.2 ps, tns -60.3 ps
    after, ff: setup wns -406.7 ps, tns -12927.7 ps, hold wns -44.1 ps, tns -1045.5 ps
    max slew violations 692, max capacitance 15

The hold figure before the repair (-70.8 ps) includes the scan inputs, which now have their shift budgets. The 76 port buffers are the 74 ports that signoff-6v listed, plus ``pix_ready`` and ``res_valid``, outputs whose nets also feed logic inside. Up to the route, the stage did what it was written for. ``repair_design`` buffered 164 nets (266 buffers), setup repair took the 10 failing endpoints to +2.7 ps, and the hold round put one delay cell on each of 1,574 endpoints. Both legalizations placed every cell.

Two faults of the stage spoiled the result:

- The route's third pass stopped on two pins that the ECO had not touched::

      [ERROR DRT-1231] Pin gen_row\[1\].u_row.gen_pe\[7\].u_pe.opr\[1\]_reg/D does not have access point
      [ERROR DRT-1231] Pin gen_row\[3\].u_row.gen_pe\[7\].u_pe.gen_rf\[9\].value\[7\]_reg/D does not have access point

  The retry loop looked for the pin's name in the error that ``detailed_route`` returns, but that error holds only ``DRT-1231``. The loop therefore took its fallback: it stripped every signal wire and routed the whole block from its global routes. That route went 59,936, 12,294, 10,532, 1,362, 1,046, 1,030 and 1,023 violations over its first seven passes, and then stood at 1,022 to the thirtieth. The passes after the seventh took under a minute each, so the router no longer worked on them. The extracted setup of -921 ps runs through the loader's column-select broadcast: a BUFx2 drives 110 fF at a 525 ps slew, and an OAI22 behind it takes 1.19 ns. On drt-6v the same logic met timing, and the cause in the new wiring has not been traced. The database is not used.
- Setting the 517 stripe members inside their stripe's box and legalizing again with the regions lifted sent 503 of them back out. The sites that they were set on were taken, and the legalizer moves a cell to the nearest free site, wherever that is. The move also ran while the fillers were still in place.

Fixes (commit af018e6, not yet run in the stage):

- The router's log is teed while it runs, and every pin named in its DRT-1231 lines has its instance's nets unrouted before the retry. A stop of any other kind, or a route that ends with violations, now stops the stage. A route from nothing is not an ECO.
- ``stripe_return.tcl`` looks row by row for a free run of sites inside the stripe, after the fillers are removed, and places each member there in the row's orientation. Those cells stay locked through the later legalizations. A trial on drt-6v (the routed database, fillers removed, then ``check_placement``) placed all 517 legally inside their stripes in 112 s: 511 within 40 rows, and the last six, in the narrow loader stripe at the west edge, within 400 rows. The largest move was 24.4 um.

eco-6x: the ECO stage with the clock-leaf split, cut off in its route
---------------------------------------------------------------------

``make eco FLOW_THREADS=12`` of commit ea371c1 on drt-6v, started at 08:52. Against eco-6w it adds the DRT-1231 retry by pin name, the stripe members placed on free sites inside their stripes (``stripe_return.tcl``), and the clock-leaf split (``clock_split.tcl``). The split answers the clock-pin slew miss of signoff-6w (``signoff6.rst``): a query of the signoff-6w database at TT found 110 clock leaves whose sinks span more than 60 um along the longer side, all of them pair clocks of the loader's transpose buffer, and 106 of these over 40 ps at SS. The worst, ``clknet_1_0_0_u_loader.gen_line[1].gen_column[5].pair_clk``, drives eight flip-flops at x 2.4 to 4.7 um and y 23.8 to 109.1 um from a BUFx12f at y 77 um (83.1 ps at TT, 92.2 ps at SS). The split cuts a leaf's sinks at their median along the longer side and gives the far half a copy of the leaf buffer at its own median, on the same input net. The stage's report, as far as it came::

    before: setup wns -34.5 ps, hold wns -70.8 ps, slew 1117, capacitance 0
    port buffers 76: ...
    stripe members set back inside their stripe on free sites: 517, the largest move 24.4 um
    clock leaves split (worst clock-pin slew over 40 ps, sinks over 60 um): 106
    hold: 1331 endpoints within 10 ps at SS or FF; 1331 chains of 1337 delay cells; ...
    stripe members outside their stripe after legalization: 1
    chain cells stepped down where setup could not carry them: 67
    stripe members outside their stripe after legalization: 1

A first try (commit 9d6002a, without the re-estimate) stopped in ``repair_design`` on ``EST-0104``: the split's new nets left the estimator with nets to update. The stage now estimates placement parasitics and reads the routed SPEF again after the split (commit ea371c1). The one stripe member left outside after legalization has not been traced; a resized member, which ``stripe_return.tcl`` does not lock, is the likely cause.

The repair and both legalizations were done by about 09:09. Unrouting the touched nets and ``global_route -end_incremental`` ran on one thread for about 25 minutes. Detailed routing started at 09:34 and counted 9,816 violations at 30% of its first pass, 16,395 at 60% and 22,795 at 80 to 90%, at 46 of the machine's 47 GB. The machine was then lost, and with it the run and the build folder, so eco-6x left no database and no figure after repair. The next run starts from an empty build folder, rebuilds drt-6v at 12 threads, and runs the ECO at 10 threads for less memory in the route.

drt-6v rebuilt on a new machine
-------------------------------

The machine that eco-6x ran on was replaced, and ``make route FLOW_THREADS=12`` of commit 0a31bc5 rebuilt drt-6v from an empty build folder, from 10:18 to 13:01 (2 hours 43 minutes; the 24 GB swap file was added by hand again, uncommitted). Its global-route report equals grt-6v's (setup -18.2 ps, TNS -57.9 ps at SS, hold -19.4 ps at FF, 287 slew misses, overflow 0), its detailed route gave the same violation counts after each of its seven passes (55,330, 10,521, 8,859, 223, 19, 6 and 0), and its extracted timing equals drt-6v's (``detail_route_timing.txt``: setup -34.5 ps, TNS -110.3 ps at SS, hold -20.4 ps at FF, 1,117 slew misses). The flow repeats at 12 threads, so the ECO runs below start from the drt-6v database.

eco-6y: the ECO stage of eco-6x, run again, stopped at the end of the session
----------------------------------------------------------------------------

``make final FLOW_THREADS=10`` of commit 0a31bc5 on the rebuilt drt-6v database (the ECO at 10 threads, for less memory in its route), from about 13:13. Its repair and legalizations gave the same report lines as eco-6x, to the count (76 port buffers, 517 stripe members set back with a largest move of 24.4 um, 106 clock leaves split, 1,331 hold chains of 1,337 delay cells, one stripe member outside after each legalization, 67 chain cells stepped down). Pin access took 6 minutes for 691 unique instances. Each pass of the route took 26 to 30 minutes, at up to 47.8 GB with swap in use. From the router's DRT-0199 lines::

    route      pass 0    pass 1    pass 2
    first      29,781     3,546    stopped at its start, DRT-1231 on three pins
    retry 1    33,392     7,108    stopped at its start, DRT-1231 on one pin
    retry 2    stopped in its pin access when the session's time ran out

The pins without an access point lie on flip-flops that the ECO did not touch, two of them the pins on which eco-6w's route had stopped::

    [ERROR DRT-1231] Pin gen_row\[1\].u_row.gen_pe\[7\].u_pe.opr\[1\]_reg/D does not have access point
    [ERROR DRT-1231] Pin gen_row\[1\].u_row.gen_pe\[6\].u_pe.opr\[15\]_reg/D does not have access point
    [ERROR DRT-1231] Pin gen_row\[3\].u_row.gen_pe\[7\].u_pe.gen_rf\[9\].value\[7\]_reg/D does not have access point
    (retry 1) [ERROR DRT-1231] Pin gen_row\[1\].u_row.gen_pe\[7\].u_pe.opr\[9\]_reg/D does not have access point

The retry did what commit af018e6 made it for: it read the pins from the router's log, took the wires off their instances' nets and routed again, without the whole-block fallback of eco-6w. Each retry, though, starts the router's schedule from its first pass, which costs about an hour at this size, and the router stops in the third pass, where its windows shift, on the next such pin. The second retry was stopped in its pin access so that the session's work could land; eco-6y left no ECO database and no timing after the repair.

Why these flip-flops, in PEs 6 and 7 of rows 1 and 3, lose their access points has not been traced; their neighbours, new delay cells or stripe members set back beside them, are the first suspects, since the same pins routed clean in drt-6v. Next steps, not yet made: read the access of every pin in the touched nets' neighbourhood before the route (``pin_access`` on the edited database), and unroute the nets of every instance that has a pin without access in one go, rather than one router stop at a time.

eco-6z: the DRT-1231 stops traced to wires that meet a pin on a grid line
-------------------------------------------------------------------------

The four pins of eco-6y's stops were read in the drt-6v database (``openroad -python``, the pin shapes of the master against the net's wire, point by point). All four are D pins of SDFHx1 flip-flops, whose D pin has an M2 shape 152 nm long (x 284 to 436 nm in the master) besides its M1 shape. In each, the net's wire comes in on M2 from the west and ends 9 nm inside the M2 shape, and the wire holds a point on the pin exactly on a line of the global-routing grid, with no via there::

    gen_row\[1\].u_row.gen_pe\[6\].u_pe.opr\[15\]_reg/D   pin x 64.976 to 65.128 um   wire point x 64.980 um on M2
    grid line 114 of the routing grid                     x 64.980 um
    gen_row\[3\].u_row.gen_pe\[7\].u_pe.gen_rf\[9\].value\[7\]_reg/D   pin x 136.796 to 136.948 um   wire point x 136.800 um
    grid line 240                                         x 136.800 um

The detailed router works in windows of whole grid cells and shifts them from pass to pass; lines 114 and 240 are both 2 modulo 7, where the windows of its third pass end. A window that holds the wire's end on its edge takes the pin in, and when none of the pin's access points lies inside the window, the router stops with DRT-1231 (the check sits where the router builds a window's pins from their access points). Why drt-6v's own passes did not stop on the same wires has not been traced. The new neighbours of these flip-flops, eco-6y's first suspects, are not needed for the stop: the four wires and the grid lines are in the drt-6v database as it stands.

Over the whole drt-6v database, 111 nets of 165,320 routed nets meet a pin in the pin's own layer, without a via, at a point on a grid line. ``flow/scripts/boundary_touch.py`` lists them ahead of the ECO (``make eco`` runs it on ``10_drt.odb``; 40 seconds), and ``eco.tcl`` takes their wires off with those of the edited nets, so that the router connects them again at access points. The retry by pin name stays for any other such pin.

``make eco FLOW_THREADS=10`` of commit e8e2fa2 on drt-6v, from 16:27. Its repair lines equal eco-6y's to the count. Detailed routing started at about 17:22; from the router's DRT-0199 lines, pass 0 left 30,003 violations and pass 1 3,548, and the third pass, where eco-6w and eco-6y had stopped, ran through in 8 minutes to 2,294, with no DRT-1231.

The route ended after its 14th pass with no violation (DRT-0199 after each pass: 30,003, 3,548, 2,311, 1,280, 966, 690, 554, 344, 153, 114, 11, 5, 5 and 0), at about 18:55, and the stage wrote ``11_eco.odb``. Its report::

    nets meeting a pin on a routing-grid line without a via: 111, of which 111 rerouted and 0 removed by the edits
    new cells 1783, resized 76, nets rerouted 5054
    detailed route violations 0
    after, ss: setup wns -1150.3 ps, tns -26191.2 ps, hold wns -795.5 ps, tns -67995.7 ps
    after, ff: setup wns -611.1 ps, tns -9416.9 ps, hold wns -750.4 ps, tns -91245.0 ps
    max slew violations 883, max capacitance 11
    worst clock-pin slew at SS or FF 88.9 ps, at u_loader.transpose[937]_reg/CLK

The timing is far worse than drt-6v's (-34.5 ps), and it has the shape of eco-6w's: the worst setup path runs from ``u_loader.select_line[7]_reg`` through ``u_loader.select_line[7]_reg_QN_BUFx2_ASAP7_75t_R_A_1``, a BUFx2 driving 115.6 fF at a 659 ps slew, and the OAI22 behind it takes 1.53 ns. The worst hold path at FF (-750.4 ps) has 801 ps in one leaf buffer of a loader pair clock. A comparison of the two databases by ``openroad -python`` (wire length of each net, and its guides) found the cause in the ECO's global route. The column-select net, with the same eleven pins at the same places, had 157 um of wire in drt-6v and 731 um in eco-6z; its guides spanned x 4.6 to 12.5 um and y 39.9 to 170.4 um in drt-6v, and x 4.0 to 171.0 um and y 0.6 to 201.8 um after the ECO's ``global_route -end_incremental``. Of the 5,544 nets whose wire length changed, 52 more than doubled and grew by over 50 um, all of them loader nets (column and line selects, read-word terms, and the roots of the pair clocks, one from 130 to 605 um). The incremental global route had also taken 25 minutes on one thread and taken the double-spacing rule off four clock nets to relieve congestion (GRT-0273), where the routing stage's own global route of the whole block takes under two minutes without overflow. The ECO stage now routes the edited block globally from scratch with the routing stage's settings (commit dca1bd7), and the detailed router keeps the wires of the nets that still have them. eco-6z's database is not used.

eco-6z2: the ECO with a global route of the unrouted nets only
--------------------------------------------------------------

``make eco FLOW_THREADS=10`` of commit dca1bd7 on drt-6v, from about 19:37. The repairs and legalizations repeat eco-6z's. In place of the incremental global route, ``global_route`` runs on the edited block with the routing stage's settings (layer adjustments, 15 passes against overflow). With the untouched nets' wires in the database it routed only the 5,054 nets without a wire and took the wires of the others as blockages: 35 seconds, three passes against overflow, overflow 0 and 107,226 um of global routes (``GRT-0014 Routed nets: 5054``). The stage's comment first said that every net got new guides, which is not what the log shows, and was corrected after the run (a comment only). Detailed routing then took 1 hour 5 minutes at up to 47.8 GB, with 18,918, 1,145, 576, 26, 1, 1 and 0 violations after its seven passes. The stage's report::

    nets meeting a pin on a routing-grid line without a via: 111, of which 111 rerouted and 0 removed by the edits
    global route of the edited block: overflow 0
    new cells 1783, resized 76, nets rerouted 5054
    detailed route violations 0
    after, ss: setup wns 3.0 ps, tns 0.0 ps, hold wns -30.1 ps, tns -294.8 ps
    after, ff: setup wns 270.8 ps, tns 0.0 ps, hold wns -48.3 ps, tns -6279.0 ps
    max slew violations 233, max capacitance 0
    worst clock-pin slew at SS or FF 68.8 ps, at u_sequencer.issue[16]_reg/CLK

Against drt-6v's wires, 3,568 nets changed length, and 8 more than doubled and grew by over 50 um, where eco-6z had 52. The column-select and read-word nets no longer lead the list; the largest growths are new nets near their pin boxes, and the longest pair-clock root grew from 93 to 243 um over a pin box of 149 um, since the split gave it a fifth load. Setup meets at both corners and slew misses fell from 1,117 to 233.

Hold is worse than drt-6v's (-20.4 ps at FF): -48.3 ps at FF and -30.1 ps at SS, all of the worst ten in the loader's transpose buffer. The worst path at FF captures at ``u_loader.transpose[941]_reg``, which the clock-leaf split moved to ``clkbuf_split_96``: that buffer takes 94.1 ps at FF, where the launching flip-flop's leaf took 16.3 ps. The hold repair of the stage ran after the split, on placement estimates for the split's new nets, and those estimates read the new leaves far faster than their routed wires. The split mended the clock-pin slew of the loader (the worst clock pin is now in the sequencer, 68.8 ps at SS or FF), and left the skew that its far halves add for a later fix: a hold repair on the routed parasitics of the split leaves, or the split made before the last hold round with a margin for it. This database went to the final stage and to the sign-off run signoff-6z2 (``signoff6.rst``).
