Routing, second series
======================

The runs below start from an empty build folder on a new machine (the build folder and its databases were lost with the old one). They carry three changes against the drt-6v and eco-6z2 flow of ``route6.rst``, each from a figure of the sign-off run signoff-6z2 (``signoff6.rst``):

- The clock-leaf split (``flow/scripts/clock_split.tcl``) runs in the tree stage instead of the ECO. In eco-6z2 the split was made on the routed database and its new nets were timed on placement estimates by the ECO's hold round, while the routed leaves were slower (94.1 ps in one split leaf buffer at FF): hold missed by 48.3 ps at FF after extraction. Made in the tree stage, the split leaves are built, repaired for hold, routed and extracted like every other leaf before the ECO reads them.
- The global-route stage gives each constant load a tie cell of its own (``repair_tie_fanout``). The array's edge NEWS inputs hung on seven tie cells with up to 128 loads, which the resizer's drive repair does not buffer.
- The ECO runs in two rounds (``ECO_ROUND=2`` of ``flow/scripts/eco.tcl``): the second reads the first round's database with its extracted parasitics, and copies it unchanged where nothing is left to mend. The ECO also sets back the stripe members that its last legalization leaves outside their stripe (one in eco-6z2).

cts-7 and hold-7: the split in the tree stage
---------------------------------------------

``make route FLOW_THREADS=12`` of commit bed3cb3 from an empty build folder, from 01:46. Synthesis to detailed placement took an hour. The tree stage split 110 leaves, every leaf whose flip-flops span more than 60 um, all of them pair clocks of the loader's transpose buffer (``cts_clock_split.txt``)::

    clock leaves split (sinks over 60 um): 110
      clknet_1_1_0_u_loader.gen_line[7].gen_column[7].pair_clk: 9 sinks over 80.7 um, worst clock-pin slew not read; 5 moved to clkbuf_split_1
      clknet_1_0_0_u_loader.gen_line[7].gen_column[6].pair_clk: 8 sinks over 85.9 um, worst clock-pin slew not read; 4 moved to clkbuf_split_2

The stage's timing after the tree and after its repair (``cts_timing.txt``, placement parasitics) equals the table's figures for cts-6u and hold-6u (``README.rst``): setup -55.8 ps (TNS -183.6 ps) at SS and hold -95.7 ps at FF after the tree; setup -52.2 ps (TNS -166.0 ps) and hold +8.2 ps at FF after the repair. The worst paths lie outside the loader's leaves, so the split does not show in these figures. The bulk hold repair (``cts_hold_fix.txt``) gave 11,054 chains of 12,748 delay cells in its first round and 41 in its second.

grt-7: one tie cell for each constant load
------------------------------------------

A look at the slew misses on the placed database (``report_check_types -max_slew`` with placement parasitics on ``7_dpl.odb``, and an ``openroad -python`` count of the tie cells' nets) found the misses of 1.3 to 2.2 ns on the loads of tie cells::

    TIELOx1_ASAP7_75t_L: 8, TIEHIx1_ASAP7_75t_L: 4; 12 tie nets, 286 loads
    (loads, half-perimeter um, net)
    (128, 435.1, gen_row[5].u_row_south_news)
    (24, 177.8, gen_row[0].u_row.gen_pe[0].u_pe_west_news)   and five more west-edge nets of 24 loads, 97 to 167 um

These are the constant NEWS inputs at the array's edges. The resizer's drive repair leaves tie nets alone, so every routed database carried them: the 232 slew misses of signoff-6z2 (worst 1.36 ns at an AO22 input in row 0, PE 5) are these loads. The global-route stage now runs ``repair_tie_fanout`` for each tie master ahead of its other repairs and legalizes the new cells (commit eadd8b1). On the tree database a trial of the same code gave 286 tie cells of fanout 1 and left 32 slew misses before repair. In the stage (``global_route_ties.txt``, ``global_route_timing.txt``, ``global_route_usage.txt``)::

    tie cells 12 before, 286 after (masters TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L), largest fanout of a tie cell now 1
    setup repair before routing, placement parasitics: setup wns ss -51.2 ps before, 11.3 ps after legalization, tns 0.0 ps
    end of stage, ss: setup wns -17.1 ps, tns -53.5 ps, hold wns -15.4 ps, tns -39.5 ps
    end of stage, ff: setup wns 259.1 ps, tns 0.0 ps, hold wns -31.9 ps, tns -1262.7 ps
    max slew violations 156, max capacitance 0
    Total          6479102       2229321           34.41%             0 /  0 /  0

============================  ==========  ==========
Global route                  grt-6v      grt-7
============================  ==========  ==========
setup WNS at SS (ps)          -18.2       -17.1
setup TNS at SS (ps)          -57.9       -53.5
hold WNS at FF (ps)           -19.4       -31.9
nets over the slew limit      287         156
overflow                      0           0
============================  ==========  ==========

The 156 slew misses left at global route are all within 66 ps of the 320 ps limit (385 ps at most, on the row-0 operand-select D pins), for the ECO's drive repair on extracted parasitics. Hold at FF is 12.5 ps worse than grt-6v's with global-route parasitics; the ECO's hold round now reads every leaf, split ones included, as extracted.

drt-7: detailed routing
-----------------------

The detailed route of grt-7 in the same ``make route`` (12 threads) took 2 hours 1 minute, with a peak of 44.6 GB, and ended clean in its eighth pass. Violations after each pass, from the router's DRT-0199 lines, against drt-6v::

    drt-6v   55,330   10,521   8,859   223   19   6   0
    drt-7    55,853   10,740   8,537   222    8   1   1   0

Timing from parasitics extracted from the routed database (``detail_route_timing.txt``)::

    ss: setup wns -23.0 ps, tns -77.3 ps, hold wns -11.1 ps, tns -33.2 ps
    ff: setup wns 275.0 ps, tns 0.0 ps, hold wns -28.9 ps, tns -2037.8 ps
    max slew violations 906, max capacitance 0

Setup is 11.5 ps better than drt-6v's (-34.5 ps), led as there by row 0's bank write data behind ``r1_write_word_reg``, and slew misses fell from 1,117 to 906. The worst hold paths at FF are still in the loader's transpose buffer (``u_loader.transpose[358]_reg`` to ``u_loader.transpose[950]_reg``, -28.9 ps): no stage repairs hold after the tree stage's repair, and these now go to the ECO's hold round, which reads the split leaves as extracted.

eco-7: the first ECO round on drt-7
-----------------------------------

``make eco FLOW_THREADS=10`` of commit eadd8b1 on drt-7, from 05:23; the round ended at 07:05, its detailed route taking 1 hour 15 minutes at up to 47.8 GB. The make was stopped after the first round, so that the final stage and the sign-off's timing groups could run on its database in this session: the second round (``ECO_ROUND=2``) has not run yet. The round's report (``eco.txt``)::

    before: setup wns -23.0 ps, hold wns -56.9 ps, slew 906, capacitance 0
    port buffers 76
    stripe members set back inside their stripe on free sites: 519, the largest move 24.4 um
    clock leaves split (worst clock-pin slew over 40 ps, sinks over 60 um): 0
    hold: 1619 endpoints within 10 ps at SS or FF; 1619 chains of 1620 delay cells; 0 chains shortened and 0 endpoints left for setup
    stripe members outside their stripe after legalization: 0
    chain cells stepped down where setup could not carry them: 62
    stripe members outside their stripe after legalization: 0
    stripe members set back inside their stripe after legalization: 0
    nets meeting a pin on a routing-grid line without a via: 110, of which 110 rerouted and 0 removed by the edits
    global route of the edited block: overflow 0
    new cells 1940, resized 73, nets rerouted 5328
    detailed route violations 0
    after, ss: setup wns -11.1 ps, tns -31.9 ps, hold wns -25.7 ps, tns -100.0 ps
    after, ff: setup wns 271.1 ps, tns 0.0 ps, hold wns -22.5 ps, tns -347.5 ps
    max slew violations 89, max capacitance 0
    worst clock-pin slew at SS or FF 69.5 ps, at u_sequencer.issue[16]_reg/CLK

The drive repair found 153 nets over the slew limit (``RSZ-0034``) and buffered them with 244 buffers; the setup repair mended the 10 endpoints below zero with 7 threshold-voltage swaps. The route went 15,197, 924, 540, 22 and 0 violations over its five passes. The last legalization left no stripe member outside its stripe, so the step that sets such members back had nothing to do.

Against eco-6z2, hold at FF improved from -48.3 to -22.5 ps and slew misses fell from 233 to 89, while setup at SS fell from +3.0 to -11.1 ps. The hold misses left after extraction are of two kinds (``eco_paths.txt``, at FF, scan_en free as in the repair):

- scan inputs into their chain's first flip-flop, with the shift-mode budgets that the ECO gives the scan ports: ``scan_in[0]`` to ``u_loader.read_group[1]_reg`` at -22.5 ps and ``scan_in[4]`` at -16.0 ps;
- the transpose buffer, -15.6 ps and less (``u_loader.transpose[845]_reg`` to ``u_loader.transpose[909]_reg``).

Why the round's own hold repair left these has not been traced on the database. A likely cause, by reasoning only: the round moved 519 stripe members and added 1,940 cells, and timed every net that it changed on placement estimates, so that the rerouted nets, clock leaves among them, came out slower or faster than the repair assumed. That is what the second round is for: it reads this database with its extracted parasitics, where no stripe member, port buffer or leaf is left to move. The setup miss runs from ``gen_row[5].u_row.r2_base_opr_reg`` to ``gen_row[5].u_row.gen_pe[7].u_pe.acc[22]_reg``, row 5's operand-base fanout, which leads the setup list since grt-6u.

signoff-7p: sign-off's layout and timing groups on eco-7
--------------------------------------------------------

The final stage was run on the first round's database (``FINAL_CHECKPOINT=11_eco.odb``; ``final.odb``, netlist and GDS in under two minutes), and ``signoff run signoff/pea.toml --only placement,parasitics,slack,electrical,clocks`` on it, 12 jobs, from 07:10. It is a partial run (``SIGNOFF PARTIAL``): DRC, LVS, gate-level simulation, equivalence, power, IR and the other groups were not run on this database. The pictures in ``eco7/`` come from its GDS (``make gds-picture``). The command's lines (times from the run's start)::

    FAIL  placement    4 of 5 items passed, 155 s
            fail pending/legal: nothing fails under the pending row pea:placement:legal: remove the row
    OPEN  electrical   11 of 13 items passed, 2589 s
            fail slew/func/SS: 89 pins over; worst u_loader.gen_line[1].gen_column[7].u_pair_gate.u_icg/ENA 0.4068 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2598 s
    FAIL  slack        41 of 48 items passed, 2599 s
            fail setup/func/SS: -0.011138 ns (at least 0), gen_row[5].u_row.r2_base_opr_reg/QN to gen_row[5].u_row.gen_pe[7].u_pe.acc[22]_reg/D; 4 of 51352 endpoints miss
            fail hold/func/SS: -0.025668 ns, u_loader.transpose[963]_reg/QN to u_loader.transpose[899]_reg/SI; 5 of 51288 endpoints miss
            fail hold/func/TT: -0.01772 ns, the same path; 8 endpoints miss
            fail hold/func/FF: -0.013801 ns, u_loader.transpose[845]_reg/QN to u_loader.transpose[909]_reg/SI; 69 endpoints miss
            fail hold/shift/SS: -0.025668 ns, the transpose path above; 7 endpoints miss
            fail hold/shift/TT: -0.021185 ns, scan_in[3] to gen_row[0].u_row.gen_pe[2].u_pe.gen_h[0].value[10]_reg/SI; 11 endpoints miss
            fail hold/shift/FF: -0.023183 ns, the same path; 72 endpoints miss

Against signoff-6z2 on eco-6z2:

- Placement: no cell outside its stripe (one before); the check failed only because the pending row had nothing left under it, and the row is removed.
- Hold: -13.8 ps at FF with 69 endpoints in ``func`` (-48.3 ps, 548), -25.7 ps at SS (-30.1 ps); in ``shift`` -23.2 ps at FF, led by scan inputs into their chain's first flip-flop.
- Slew: 89 pins over the limit at SS and none at TT or FF (232, 122 and 123), the worst 406.8 ps where it was 1.36 ns; the tie-cell loads are gone from the list.
- Setup: -11.1 ps at SS on 4 endpoints of row 5's operand-base fanout, where eco-6z2 met it; a new pending row.
- The ECO's own report after extraction (``eco.txt``) agreed with these to the tenth of a picosecond for setup at SS and hold at SS, and gave -22.5 ps at FF with the scan ports' shift budgets and ``scan_en`` free, where sign-off's ``func`` mode reads -13.8 ps.

The project's targets script on the same database (``make targets``): core skew 168.7 ps at SS and 117.2 ps at FF, insertion up to 591.5 ps at SS, SLVT 17.86%, core utilization 63.54%, stripes 66.51% to 68.02%, chains of 1,516 and 1,517 flip-flops (0.07%), 84.47% of the core flip-flops behind a gate, no misplaced pin. Skew and insertion are worse than eco-6z2's (141.6 ps, 565.0 ps); the cause has not been traced. The ``rtl`` check, tried again alone on this database (``--only rtl``), stopped as before.

The ``clocks`` group had not reported by 08:46, when the run was stopped to land the session's work, so this run has no clock-pin slew figure; the ``pea:clocks:slew/*`` row keeps eco-6z2's figure.

eco2-7: the second ECO round, stopped in its route
--------------------------------------------------

``make eco FLOW_THREADS=8`` from 07:17, beside signoff-7p, ran the second round (``ECO_ROUND=2``) on eco-7's database with its extracted parasitics. From its log: the drive repair found 20 nets over the slew limit and inserted 28 buffers; the setup repair mended its 4 endpoints with one threshold-voltage swap; the global route of the edited block routed 807 nets without a wire. Its detailed route left 1,934 violations after its first pass and was in its second, with the machine's memory full and 8 GB of swap in use beside the sign-off run, when it was stopped at 08:46 to land the session's work. It left no database and no report. Its hold round's counts are in the stage report, which the stop did not flush, so they are not known. The next run of ``make eco`` starts the round again from eco-7, alone on the machine.
