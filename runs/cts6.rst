Clock tree at 6 rows
====================

cts-6b
------

``flow/scripts/cts.tcl`` of commit 27fd757 on the dpl-6b database (row-wide clock gates), 8 threads. The tree builder made one tree for the 367 clock-gate inputs on ``core_clk``, one for the 1,591 free flip-flops (``core_clk_regs``) and one for each gated net. From ``build/pea6/reports/cts_latency.txt`` and ``cts_timing.txt``, at SS with propagated clocks::

     192.65         network latency gen_row[2].u_row.gen_pe[4].u_pe.acc[16]_reg/CLK
             490.31 network latency gen_row[5].u_row.r1_collect_own[7]_reg/CLK
             297.66 skew
    after tree: setup wns -95.9 ps, tns -45367.8 ps, hold wns ff -75.9 ps, ss -111.8 ps

Skew of 298 ps against the 80 ps target, and insertion of up to 490 ps against 350. Each row had 35 clock gates for its PE register groups, each gate driving its group in all eight PEs of the row, so every gated net spread over the stripe's height (up to 194 um, 96 to 200 sinks, ``build/diag/icg.txt``). The tree builder balances such gated trees against the free branches only coarsely, as the notes on the tool say. The setup repair that followed had not finished its first pass after 25 minutes, with 1,955 violating endpoints, and the run was stopped.

Fix: commit 2956ab6 gives each PE its own set of gates (the same enables), so that every gated net stays within one PE and each gate acts as a leaf of the main tree. The bench passes unchanged on the new RTL.

cts-6g
------

``cts.tcl`` of commit 27fd757, with the macros hung on leaves that drive flip-flops, on the dpl-6g database (per-PE gates, 1,879 clock gates), 8 threads, about 7 minutes for the tree. The tree builder made one tree for the clock-gate inputs and one for the 1,564 free flip-flops, a tree under each gate, and inserted 165 delay buffers to balance them, 11 of them in series ahead of the free flip-flops. Arrival at each clock pin at SS, from ``build/diag/lat.tcl`` on ``8_cts_tree.odb``::

    free flip-flops   1,564   p1 504.3  median 536.7  p99 591.1  max 595.3 ps
    gated flip-flops 20,388   p1 508.9  median 544.6  p99 577.3  max 588.0 ps
    clock gates       1,879   median 465.9 ps
    macros                8   552.8 to 594.6 ps
    core sinks: 470.8 to 595.3 ps, skew 124.5 ps (73.7 ps from the 1st to the 99th percentile)
    after tree: setup wns -89.6 ps, tns -38071.8 ps, hold wns ff -73.0 ps, ss -93.5 ps

The gated and free halves are balanced on their medians, but the insertion (about 545 ps) misses the 350 ps target, and the spread within each half, mostly in the leaf stage (``BUFx8`` driving 16 sinks and about 40 fF, 100 to 127 ps), misses the 80 ps skew target. With 5% derates on 545 ps of insertion, on-chip variation alone takes about 50 ps from each path between two leaves. All 400 worst setup endpoints are register-file writes launched from a row's operand select (-113 ps after drive repair). Hold at FF fails at 16,216 endpoints with the 10 ps margin: scan inputs, functional D pins and the SRAM write data and address pins.

Trial trees on the same database (``build/diag/cts_try.tcl``, tree only, macros left on the root so that absolute figures are offset by the root net's load; spreads compare):

- ``-no_insertion_delay``: the gates land with the free flip-flops and the gated flip-flops follow 100 ps later on the median; spread of the core flip-flops 211 ps. Not taken.
- ``-macro_clustering_size 16 -macro_clustering_max_diameter 40``: 85 delay buffers, the gated flip-flops about 650 ps after the free ones. Not taken.
- ``-delay_buffer_derate 0``: still 165 delay buffers. Not taken.

A full setup repair after the tree did not finish its first pass in 25 minutes (1,326 endpoints), and a bounded one (``-repair_tns 0 -max_passes 100``) did not either within 5 minutes. The repair stage (``cts_repair.tcl``) therefore repairs drive and hold only in this pass, and setup stays open. Next steps for the tree: smaller leaf clusters, no buffers under gates with 16 sinks or fewer, and a shallower tree to the gates, so that insertion and leaf spread both fall.

cts-6x: leaf clusters
---------------------

Three trees on the dpl-6g database with smaller leaf clusters (8 threads shared, 4 each), measured as above. Setup and hold after the tree, before any repair, come from each run's ``cts_timing.txt``:

========================================  ========  =========  =======  ==========  ==========
Leaf clusters                             Skew      Insertion  p1-p99   Setup wns   Hold wns FF
========================================  ========  =========  =======  ==========  ==========
16 sinks, 40 um (cts-6g)                  124.5 ps  595.3 ps   73.7 ps  -89.6 ps    -73.0 ps
12 sinks, 20 um                           117.6 ps  542.2 ps   59.0 ps  -63.4 ps    -76.4 ps
8 sinks, 15 um                            101.7 ps  533.8 ps   58.6 ps  -59.1 ps    -84.4 ps
16 sinks, 25 um, ``BUFx12f`` leaf buffer  86.0 ps   517.0 ps   66.6 ps  -67.2 ps    -67.3 ps
========================================  ========  =========  =======  ==========  ==========

The last setting has the lowest skew and the best hold, and ``cts.tcl`` now uses it (cts-6x). Insertion still misses 350 ps by about 170 ps: the gates are reached through about 410 ps of tree (median), with delay buffers inside it that balance the gated trees under them, and the tree builder then delays the free flip-flops by the same amount.

Hold repair on the cts-6x tree (``cts_repair.tcl``, drive and hold only, 8 threads) found 13,986 endpoints with hold violations within the 10 ps margin (-69.5 ps worst, -67.8 ns total, led by scan inputs) and had not printed its first progress line after 25 minutes. It was stopped, so that the placement of the next RTL could use the cores. At this size the repair needs either far fewer violating endpoints (less skew between neighbouring chain elements, or chains stitched with the tree's leaves in mind) or a cheaper method, such as delay cells inserted by script on the scan inputs.

cts-6s
------

``cts.tcl`` of commit 6c6c8fb on the dpl-6s database (operand selects registered in each PE), 12 threads, about 9 minutes. From ``cts_timing.txt`` and ``scripts/targets.sh``::

    after tree: setup wns 45.5 ps, tns 0.0 ps, hold wns ff -65.8 ps, ss -75.0 ps
    core insertion at SS 425.9 to 511.3 ps, skew 85.4 ps; at FF 261.3 to 334.0 ps, skew 72.7 ps
    SLVT 19.63%, 24,136 core flip-flops of which 20,388 behind 1,883 gates (84.5%)

Setup at SS with propagated clocks is met with the tree in place, so the operand-select change removed the setup misses of cts-6g and cts-6x. The select registers load every cycle and have no gate, which lowers the gated share from 92.9% to 84.5%. Hold repair and routing follow.

hold-6s: hold repair after the tree
-----------------------------------

``cts_repair.tcl`` of commit 594211a on the cts-6s tree, 6 threads, 15 minutes, 4.7 GB peak. A first try with the resizer alone (``repair_timing -hold -hold_margin 10 -verbose``, delay cells freed) found 10,961 endpoints with hold violations at SS or FF and mended 170 of them in its first five minutes (from -79.5 ps), which puts the whole repair at about five hours; it was stopped. The classes of the endpoints within the margin at FF, from ``build/diag/holdclass.tcl`` on ``8_cts_tree.odb``::

    SI of SDFHx1           4,632   worst -71.4 ps
    D of SDFHx1              869   worst -50.9 ps
    wd_in of the SRAMs       389   worst -63.4 ps
    addr_in of the SRAMs      42   worst -47.3 ps
    D of DFFASRHQNx1           2   worst -28.0 ps
    we_in, ce_in of SRAMs      6   worst -19.0 ps

Fix: ``flow/scripts/hold_fix.tcl`` gives each endpoint its own chain of ``HB1xp67`` to ``HB4xp67`` (RVT) cells in front of its pin, sized from Liberty delay bounds at both corners and shortened where the pin's setup slack could not carry the chain's slowest delay, all in one pass without a timing update; then legalization, and a step down of any chain cell on a path that misses setup. On the 2-row build the first version placed the cells at the SRAM's origin, so that an ``HB4xp67`` drove a long wire to ``wd_in[69]`` (302 ps, setup -225.7 ps); the cells now start on the pin they drive, and the step-down pass catches a heavy pin load (setup -14.3 ps after legalization, +6.9 ps after four cells stepped down). From ``cts_hold_fix.txt`` and ``cts_timing.txt`` at full size::

    round 1: 10961 endpoints within 10 ps of hold at SS or FF; 10961 chains of 12249 delay cells; 0 chains shortened and 0 endpoints left for setup
      after legalization: hold wns ff 8.1 ps, ss 11.2 ps, setup wns ss 19.7 ps
    round 2: 87 endpoints within 10 ps of hold at SS or FF; 87 chains of 87 delay cells; 0 chains shortened and 0 endpoints left for setup
      after legalization: hold wns ff 10.0 ps, ss 11.2 ps, setup wns ss 19.7 ps
    after repair: setup wns 19.8 ps, tns 0.0 ps, hold wns ff 7.8 ps, ss 10.3 ps
    cells outside their region after legalization: 600

The resizer then found one endpoint left and inserted one buffer. Setup fell from +45.5 to +19.8 ps: the worst path (``cts_paths.txt``) now runs from ``gen_row[5].u_row.r1_write_word_reg`` to an SRAM input of its bank through a chain cell (``HB1xp67`` driving 5.3 fF of SRAM pin, 72 ps). 164,505 cells were legalized.

cts-6u and hold-6u: the tree with the stores standing
-----------------------------------------------------

``make cts`` of commit 91cabb8 on the dpl-6u database, 6 threads. From ``cts_timing.txt``, ``cts_hold_fix.txt`` and ``scripts/targets.sh`` on ``8_cts_tree.odb``::

    after tree: setup wns -55.8 ps, tns -183.6 ps, hold wns ff -95.7 ps, ss -130.4 ps
    core insertion at SS 450.3 to 575.4 ps, skew 125.1 ps; at FF 284.4 to 374.3 ps, skew 90.0 ps
    round 1: 10954 endpoints within 10 ps of hold at SS or FF; 10954 chains of 12607 delay cells; 3 chains shortened and 0 endpoints left for setup
      cells stepped down where setup could not carry them: 27
      after legalization: hold wns ff -0.5 ps, ss 16.6 ps, setup wns ss -51.2 ps
    round 2: 49 endpoints within 10 ps of hold at SS or FF; 42 chains of 42 delay cells; 7 chains shortened and 7 endpoints left for setup
      after legalization: hold wns ff 5.8 ps, ss 16.6 ps, setup wns ss -51.2 ps

The same tree settings on the standing stores' placement gave 125.1 ps of skew at SS against 85.4 ps on cts-6s, and 575.4 ps of insertion against 511.3 ps, and setup after the tree fell from +45.5 to -55.8 ps. The cause was not traced in this pass; the narrower channels (0.81 um against 5.40 um), where the tree's buffers and the free flip-flops' branches found room before, are the first suspect. After the two rounds of delay cells hold was met at both corners (+5.8 ps at FF, +16.6 ps at SS), short of the 10 ps margin at FF; the resizer then mended the rest. From ``cts_timing.txt``::

    after repair: setup wns -52.2 ps, tns -166.0 ps, hold wns ff 8.2 ps, ss 16.4 ps
    cells outside their region after legalization: 517

Setup stays missed by 52.2 ps on 8_cts.odb of this floorplan, which the next pass must mend before routing. The worst paths in ``cts_paths.txt`` run from the row register ``gen_row[5].u_row.r2_base_opr_reg`` to the accumulators of PEs 6 and 7 of row 5 (-52.2 ps on ``acc[23]``), and others end on the SRAM of row 0; the report lists only the twenty worst, so how many endpoints miss was not read.

setup-6u: the six endpoints left short by the standing stores' tree
-------------------------------------------------------------------

Read from ``cts_paths.txt`` of hold-6u: the worst path launches at 516 ps from the free flip-flop ``gen_row[5].u_row.r2_base_opr_reg`` and is captured at 525.8 ps by a gated accumulator of PE 7 of the same row, so the two ends of the path are within 10 ps of each other on the tree and skew is not its cause. The data path spends 303 ps from the register's clock pin to the first PE gate: the register (``SDFHx1``) drives an ``INVx4`` with a fanout of 22, which drives two ``load_slew`` buffers in series (fanout 19 each, 74 and 75 ps) before the PE's own buffer, and the 24-bit accumulate follows. With ideal clocks at detailed placement the same path met with about 50 ps to spare; on the tree, with 5% derates on about 520 ps of insertion at each end, it misses.

A trial of the resizer on ``8_cts.odb`` of hold-6u (``repair_timing -setup``, placement parasitics, 8 threads) found 6 endpoints with setup violations and mended them in seven moves, one buffer removed and five gates resized::

    before: wns -52.2 ps, tns -166.0 ps, hold ff +8.2 ps
    after repair: wns +11.5 ps, tns 0.0 ps
    after legalization: wns +11.3 ps, hold ff +10.0 ps, ss +16.6 ps

The trial asked for a 5 ps margin and spent the rest of its 520 s in passes that changed nothing; with no margin the repair ends once the endpoints are met. The global-route stage now runs this repair before it routes (``route_presetup_repair`` in ``flow/route_settings.tcl``), with placement parasitics so that no buffer reroutes. The tree's skew and insertion misses stand as before.
