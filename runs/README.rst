Runs
====

Each row is one flow run at full size. Setup figures are at the SS corner with ideal clocks, scan flip-flops, clock gates, 5% derates and 35 ps of uncertainty, from the flow's own reports. Area is standard-cell area after the stage. Runs before routing have no overflow or DRC figure.

=========  =======  ==================  =========  ===========  ======  ========  =====  ===============
Run        Rows     Stage reached       WNS (ps)   TNS (ps)     Hold    Overflow  DRC    Cell area (um2)
=========  =======  ==================  =========  ===========  ======  ========  =====  ===============
synth-8    8        synthesis           \-         \-           \-      \-        \-     23,174
place-8    8        global placement    -63.3      -5,342       \-      \-        \-     23,261 (synth)
synth-6    6        synthesis           \-         \-           \-      \-        \-     17,659
place-6    6        global placement    +2.1       0            \-      \-        \-     17,659 (synth)
dpl-6      6        detailed placement  -723.5     -1,545,783   \-      \-        \-     17,659 (synth)
dpl-8      8        detailed placement  +3.2       0            \-      \-        \-     23,261 (synth)
dpl-6b     6        detailed placement  +7.4       0            \-      \-        \-     17,659 (synth)
cts-6b     6        clock tree          -95.9      -45,368      -75.9   \-        \-     17,659 (synth)
place-6g   6        global placement    +21.7      0            \-      \-        \-     18,030 (synth)
dpl-6g     6        detailed placement  +14.4      0            \-      \-        \-     18,030 (synth)
cts-6g     6        clock tree          -89.6      -38,072      -73.0   \-        \-     18,030 (synth)
cts-6x     6        clock tree          -67.2      -22,470      -67.3   \-        \-     18,030 (synth)
place-6s   6        global placement    -14.9      -14.9        \-      \-        \-     19,271 (synth)
dpl-6s     6        detailed placement  +49.1      0            \-      \-        \-     19,271 (synth)
cts-6s     6        clock tree          +45.5      0            -65.8   \-        \-     19,271 (synth)
hold-6s    6        hold repair         +19.8      0            +7.8    \-        \-     19,271 (synth)
grt-6s     6        global route        -1.5       -1.5         -28.6   0         \-     19,271 (synth)
drt-6s     6        detailed route      \-         \-           \-      \-        \-     19,271 (synth)
place-6u   6        global placement    -14.1      -14.1        \-      \-        \-     19,271 (synth)
dpl-6u     6        detailed placement  +51.6      0            \-      \-        \-     19,271 (synth)
cts-6u     6        clock tree          -55.8      -183.6       -95.7   \-        \-     19,271 (synth)
hold-6u    6        hold repair         -52.2      -166.0       +8.2    \-        \-     19,271 (synth)
grt-6u     6        global route        -22.9      -77.3        -22.7   0         \-     19,271 (synth)
drt-6u     6        detailed route      \-         \-           \-      \-        1,457  19,271 (synth)
grt-6v     6        global route        -18.2      -57.9        -19.4   0         \-     19,271 (synth)
drt-6v     6        detailed route      -34.5      -110.3       -20.4   \-        0      19,271 (synth)
eco-6v     6        ECO, stopped        \-         \-           \-      \-        0      19,271 (synth)
eco-6w     6        ECO, routed again   -921.0     -43,033      -44.1   \-        1,022  19,271 (synth)
eco-6x     6        ECO, cut off        \-         \-           \-      \-        \-     19,271 (synth)
eco-6y     6        ECO, stopped        \-         \-           \-      \-        7,108  19,271 (synth)
eco-6z     6        ECO, routed         -1,150.3   -26,191      -750.4  \-        0      19,271 (synth)
eco-6z2    6        ECO, routed         +3.0       0            -48.3   0         0      19,271 (synth)
cts-7      6        clock tree          -55.8      -183.6       -95.7   \-        \-     19,271 (synth)
hold-7     6        hold repair         -52.2      -166.0       +8.2    \-        \-     19,271 (synth)
grt-7      6        global route        -17.1      -53.5        -31.9   0         \-     19,271 (synth)
drt-7      6        detailed route      -23.0      -77.3        -28.9   \-        0      19,271 (synth)
eco-7      6        ECO, first round    -11.1      -31.9        -22.5   0         0      19,271 (synth)
eco2-7     6        ECO, stopped        \-         \-           \-      0         1,934  19,271 (synth)
synth-9    6        synthesis           \-         \-           \-      \-        \-     19,456
place-9    6        global placement    -144.5     -526.9       \-      \-        \-     19,456 (synth)
dpl-9      6        detailed placement  +5.2       0            \-      \-        \-     19,456 (synth)
cts-9      6        clock tree          -35.2      -70.1        -55.1   \-        \-     19,456 (synth)
hold-9     6        hold repair         -32.4      -64.6        +4.0    \-        \-     19,456 (synth)
grt-9      6        global route        +2.6       0            +10.0   0         \-     19,456 (synth)
drt-9      6        detailed route      -10.6      -17.1        +3.0    \-        0      19,456 (synth)
synth-10   6        synthesis           \-         \-           \-      \-        \-     19,456
place-10   6        global placement    -144.5     -526.9       \-      \-        \-     19,456 (synth)
dpl-10     6        detailed placement  +5.2       0            \-      \-        \-     19,456 (synth)
cts-10     6        clock tree          -35.2      -70.1        -55.1   \-        \-     19,456 (synth)
hold-10    6        hold repair         -32.4      -64.6        +4.0    \-        \-     19,456 (synth)
grt-10     6        global route        +2.6       0            +10.0   0         \-     19,456 (synth)
drt-10     6        detailed route      -10.6      -17.1        +3.0    \-        0      19,456 (synth)
eco-9t     6        ECO, first round    +22.8      0            +0.6    0         0      19,456 (synth)
eco-10     6        ECO, first round    +22.8      0            +0.6    0         0      19,456 (synth)
eco2-10    6        ECO, second round   +22.8      0            +10.0   0         0      19,456 (synth)
synth-11   6        synthesis           \-         \-           \-      \-        \-     19,347
place-11   6        global placement    -43.9      -132.8       \-      \-        \-     19,347 (synth)
dpl-11     6        detailed placement  +5.1       0            \-      \-        \-     19,347 (synth)
cts-11     6        clock tree          -61.5      -107.5       -62.0   \-        \-     19,347 (synth)
hold-11    6        hold repair         -61.7      -108.6       +4.3    \-        \-     19,347 (synth)
grt-11a    6        global route        \-         \-           \-      0         \-     19,347 (synth)
grt-11     6        global route        +18.0      0            +6.6    0         \-     19,347 (synth)
drt-11     6        detailed route      -1.8       -1.8         +1.4    \-        0      19,347 (synth)
eco-11     6        ECO, first round    +3.5       0            -7.0    0         0      19,347 (synth)
eco2-11    6        ECO, second round   +3.3       0            -0.2    0         0      19,347 (synth)
synth-12   6        synthesis           \-         \-           \-      \-        \-     19,347
place-12   6        global placement    -114.5     -359.8       \-      \-        \-     19,347 (synth)
dpl-12     6        detailed placement  +95.5      0            \-      \-        \-     19,347 (synth)
cts-12     6        clock tree          +80.3      0            -61.8   \-        \-     19,347 (synth)
hold-12    6        hold repair         +12.5      0            +1.5    \-        \-     19,347 (synth)
grt-12     6        global route        +15.7      0            +9.1    0         \-     19,347 (synth)
drt-12     6        detailed route      +5.5       0            +0.3    \-        0      19,347 (synth)
eco-12     6        ECO, first round    +3.7       0            +2.2    0         0      19,347 (synth)
eco2-12    6        ECO, second round   +5.5       0            +10.0   0         0      19,347 (synth)
dpl-13     6        detailed placement  +95.5      0            \-      \-        \-     19,347 (synth)
cts-13     6        clock tree          +80.3      0            -61.8   \-        \-     19,347 (synth)
hold-13    6        hold repair         +12.5      0            +1.5    \-        \-     19,347 (synth)
grt-13     6        global route        +10.2      0            +10.0   0         \-     19,347 (synth)
drt-13     6        detailed route      -10.8      -11.8        +1.4    \-        0      19,347 (synth)
eco-13a    6        ECO, first round    +0.0       0            +0.7    0         0      19,347 (synth)
eco-13     6        ECO, first round    +9.8       0            +0.4    0         0      19,347 (synth)
eco2-13    6        ECO, second round   +9.7       0            +6.2    0         0      19,347 (synth)
eco-14     6        ECO, first round    +9.5       0            +0.4    0         0      19,347 (synth)
eco2-14    6        ECO, second round   +9.6       0            +6.2    0         0      19,347 (synth)
=========  =======  ==================  =========  ===========  ======  ========  =====  ===============

Records: ``sizing.rst`` (synth-8 and synth-6, the choice of ``PE_ROWS``), ``place6.rst`` (place-8, place-6 and dpl-6). dpl-6 ran after scan stitching with no repair, which is the cause of its figure. dpl-8 (RTL of about 08:24, 179,294 cells after repair) added setup repair at SS after legalization: -80.9 ps after legalization, +3.2 ps after repair and a second legalization, with 578 cells left just outside their stripes. At 6 rows the same script gave +7.4 ps (dpl-6b, 137,253 cells).

``cts6.rst`` records cts-6b (the first clock tree, before its repair, hold at FF) and the per-PE clock gates that followed from it. place-6g and dpl-6g are the flow of commit 2956ab6 (clock gates in each PE, 134,254 cells after synthesis, 139,026 after detailed placement), recorded in ``place6.rst``.

cts-6g and cts-6x are trees on the dpl-6g database, before repair, with hold at FF (``cts6.rst``). place-6s and dpl-6s are the flow of commit 9ce54e2 (operand selects registered in each PE, 140,689 cells after synthesis, 144,753 after detailed placement), recorded in ``place6.rst``.

hold-6s is the repair stage after the cts-6s tree (commit 594211a): bulk hold repair by delay cells, then the resizer, with propagated clocks and placement parasitics, recorded in ``cts6.rst``. grt-6s is the global route of commit 1ce7ef5 on it, with parasitics from the global routes and no repair in the stage (``route6.rst``); its hold figure is at FF and 851 nets exceed the slew limit there (418 of them in the loader). From hold-6s on the cell-area column still gives the synthesized area; the cell count after hold-6s is 164,505. drt-2 and drt-2t, routes of the 2-row trial build, are recorded in ``route6.rst`` and not in this table, which holds full-size runs.

place-6u and dpl-6u are the flow of commit 251e44b (the stores standing with their pin edges facing each other) on the synthesized netlist of 9ce54e2, 6 threads beside a routing trial, recorded in ``place6.rst``. cts-6u and hold-6u are ``make cts`` of commit 91cabb8 on dpl-6u (``cts6.rst``). drt-6s, detailed routing on grt-6s, stopped in pin access on the stores; a trial with their pins set aside was stopped at 50% of its first pass (39,724 violations counted at 30%), so it has no figures here: see ``route6.rst``.

grt-6u is ``make route`` of the commit that added ``flow/route_settings.tcl``, on hold-6u: setup repaired with placement parasitics before routing (six endpoints), the double-width rule only above the clock gates, 15 passes against overflow (``route6.rst``); its hold figure is at FF with parasitics from the global routes, and 281 nets exceed the slew limit there.

drt-6u is ``make route`` of commit 2c5db41 from an empty build folder (12 threads): its global route repeated grt-6u exactly, and detailed routing was stopped in its 19th pass, with 1,457 violations after pass 16 (the fewest, nearly all ``Rect Only`` on M2, M4 and M5) and 2,513 after pass 18, so its DRC figure is the router's own count and no routed database came of it (``route6.rst``).

grt-6v is ``make route`` of commit b46355e from an empty build folder (12 threads): the nets above the clock gates get the stage's own rule, the layer's width and double spacing on M4 to M7, in place of the tree's double-width rule on every layer, which had caused the ``Rect Only`` faults of drt-6u (``route6.rst``). Its hold figure is at FF with parasitics from the global routes, and 287 nets exceed the slew limit there.

drt-6v is the detailed route of grt-6v in the same run: no violation after the seventh pass, 1 hour 43 minutes. Its timing figures use parasitics extracted from the routed database (hold at FF), and 1,117 nets exceed the slew limit there (``route6.rst``).

eco-6v is ``make eco`` on drt-6v: a first try stopped in its drive repair, and a second routed its 1,857 new and changed cells without a violation and then stopped in the fill step on 17 overlapping cells, so it left no database and no extracted timing (``route6.rst``).

eco-6w is ``make eco`` of commit da491e2 on drt-6v, with port buffers, the scan ports' shift budgets and the stripe members set back. A pin-access stop in its route sent it to its fallback, which routed the whole block again from the global routes and left 1,022 violations and setup of -921 ps (extracted, hold at FF), so its database is not used (``route6.rst``).

eco-6x is ``make eco`` of commit ea371c1 on drt-6v, with the clock leaves of the loader's pair clocks split in two. Its repair and legalizations ran, and the machine was lost in the first pass of its route, so it has no figures (``route6.rst``).

eco-6y is the same ECO run again on drt-6v, rebuilt from an empty build folder with the same figures (10 threads for the ECO). Its repairs repeated eco-6x's to the count; its route stopped at the start of its third pass on three untouched pins without an access point (29,781 and 3,546 violations after the first two), its first retry stopped the same way on a fourth pin (33,392 and 7,108), and its second retry was stopped at the end of the session, so its DRC figure is the router's own count after its last pass and it left no database (``route6.rst``).

The first whole sign-off run, signoff-6v, was made on drt-6v through the final stage, and is recorded in ``signoff6.rst``.

signoff-6w, the second whole sign-off run, was made on the same database with the fixed shift SDC, and is recorded in ``signoff6.rst`` with its IR maps in ``signoff6w/``.

eco-6z is the ECO of commit e8e2fa2 on drt-6v: the 111 nets that meet a pin on a routing-grid line without a via were rerouted with the edited ones, and the route ran through all its passes to no violation (14 passes). Its timing figures are from the extracted database (hold at FF): the ECO's incremental global route had sent the loader's rerouted nets round the block, so setup and hold fell far below drt-6v's, and its database is not used (``route6.rst``).

eco-6z2 is the ECO of commit dca1bd7: the nets without a wire are routed globally against the wires of the others (overflow 0), and the route ran to no violation in seven passes. Setup meets at SS and FF; hold misses by 48.3 ps at FF (extracted), in the loader's transpose buffer behind the split clock leaves, and 233 nets exceed the slew limit (``route6.rst``). It is the first ECO database, and the final stage and a whole sign-off run were made on it.

cts-7, hold-7, grt-7 and drt-7 are ``make route FLOW_THREADS=12`` from an empty build folder on a new machine, with the clock-leaf split in the tree stage (commit bed3cb3) and one tie cell for each constant load in the global-route stage (commit eadd8b1), recorded in ``route7.rst``. Hold figures are at FF (placement parasitics for cts-7 and hold-7, global routes for grt-7, extracted for drt-7). 156 nets exceed the slew limit at global route and 906 after extraction; every tie cell now drives one load.

eco-7 is the first ECO round of commit eadd8b1 on drt-7: 76 port buffers, 519 stripe members set back, 1,620 hold cells and 244 drive buffers, routed clean in five passes. Hold at FF is -22.5 ps (extracted; -48.3 ps in eco-6z2), with 89 slew misses, and setup at SS is -11.1 ps on row 5's operand-base fanout (``route7.rst``). The second round has not run yet; the final stage and the sign-off's timing and layout groups were run on the first round's database.

eco2-7 is the second ECO round on eco-7, run beside the sign-off groups and stopped in its second route pass at the session's end; its DRC figure is the router's own count after its first pass, and it left no database (``route7.rst``).

synth-9 to grt-9 are ``make route`` of the flow as committed in 458ed04 (the stages ran from a work tree whose Makefile was that of 77fc19d, which differs only in reporting) on the RTL with the two changes after freeze, the floorplan that gives every site to a region, placement without the timing iteration, the scan stitch along the clock tree, the designed clock tree and repair on the global routes, recorded in ``route9.rst``. The tree meets skew at both corners on placement parasitics (79.8 ps at SS, 73.7 ps at FF) and misses insertion (473.5 ps). grt-9 meets setup and hold at both corners on the global routes with no slew miss; hold figures are at FF. drt-9 routed clean in five passes and 58 min at 10 threads (peak 22.1 GB; drt-7 took 2 h 10 min and 44.6 GB at 12); after extraction hold meets at both corners, setup misses by 10.6 ps into bank 0's write inputs, and 191 pins exceed the slew limit.

synth-10 to eco2-10 are run 10, ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=10`` from an empty build folder at commit c8c869e (``route10.rst``). Its reports equal run 9's line for line through the detailed route. eco-9t is the same first ECO round on drt-9 at 5 threads, a trial ahead of run 10's, with the same report. The first round put buffers at 83 ports, set 390 stripe members back, added 111 hold cells and 56 drive buffers, and rerouted 1,603 nets; the second added 16 hold cells and rerouted 103 nets. After the second round and extraction, setup is +22.8 ps at SS, hold +10.0 ps at FF and +23.4 ps at SS, with no slew or capacitance miss in the flow's own report. The stages to the final database took 3 h 30 min, with a peak of 28.6 GB in the ECO rounds. The sign-off of eco2-10's final database (signoff-10, ``route10.rst``) passes setup, hold and signal slew in both modes at every corner and the IR drop, and leaves the clock-pin slew open; ``make signoff`` took 5 h 47 min in all.

synth-11 to eco2-11 are run 11 (``route11.rst``), the crossing change's RTL through the flow from an empty build folder at 12 threads, with the inputs of commit 8b5d647. grt-11a is the first start of its global-route stage, which stopped with EST-0104 in the first repair round after stepping 3 delay cells down; the stage's steps and hold repair now run on placement parasitics, and grt-11 is the second start. The first ECO round put buffers at 50 ports, set 661 stripe members back, added 139 hold cells and rerouted 1,954 nets; the second split one clock leaf, added 17 hold cells and 31 slew buffers and rerouted 143 nets. One hold endpoint is left 0.2 ps short at FF. The stages to the final database took 3 h 10 min, with a peak of 29.2 GB. Its sign-off (signoff-11, ``route11.rst``) ends in SIGNOFF FAIL with 28 checks passed: hold misses by 0.2 ps at FF on one scan input, and the clock-pin slew at TT (66.1 ps on 14 pins) stays open.

synth-12 to eco2-12 are run 12 (``route12.rst``), the RTL of the host reset's change to the slave's state through the flow from synthesis at 12 threads, with the inputs of commit 054dc0a. Stripe members now go back inside their stripe before the tree (736 after detailed placement, by up to 74.3 um), and the ECO's clock split takes nets over 50 um. The first ECO round split the tile net ``clknet_row4_t1111``, put buffers at 54 ports, added 91 hold cells and rerouted 447 nets; the second added 8 hold cells and rerouted 57 nets. After extraction, setup is +5.5 ps at SS and hold +10.0 ps at FF and +20.3 ps at SS, with no slew or capacitance miss in the flow's report. The stages to the final database took 2 h 45 min, with a peak of 29.1 GB. Its sign-off (signoff-12, ``route12.rst``) ends in SIGNOFF OPEN with 29 checks passed: setup and hold pass in both modes at every corner, and the clock-pin slew at TT (60.1 ps on 1 pin) stays open.

dpl-13 to eco2-13 are run 13 (``route13.rst``): run 12's netlist and placement through the tree, routing and ECO stages again at 12 threads, with the clock nets above the leaves routed from M5 up and the ECO's tile split, clock-pin resize and late-driver resize. dpl-13, cts-13 and hold-13 repeat run 12's figures (the tree database is byte-identical). Global and detailed routing ran with the inputs of commit 2b785cc, eco-13 and eco2-13 with those of commit 2fc90ec. eco-13a is a first ECO round on drt-13 with a tile limit of 70 ps and no late-driver rule, whose second round was stopped. Hold figures are at FF. On the final database ``scripts/targets_clock.tcl`` reads 357.1 ps of insertion and 62.8 ps of skew at SS.

eco-14 and eco2-14 are run 14 (``route14.rst``): run 13's routed database (drt-13) through the ECO again at 12 threads with the inputs of commit 1041835, whose ECO copies a clock gate when its flip-flop clock pins read over 74 ps of slew at SS. The first round copied 12 loader pair gates, split 36 nets, resized 64 clock drivers, added 284 hold cells and rerouted 1,126 nets; the second copied 2 gates, split 7 nets, resized 33 leaf drivers, added 97 hold cells and rerouted 361 nets. Hold figures are at FF. On the final database the worst clock-pin slew at TT is 56.2 ps, and ``scripts/targets_clock.tcl`` reads 357.4 ps of insertion and 63.1 ps of skew at SS. The ECO rounds and ``final`` took 1 h 20 min, with a peak of 28.3 GB. Its sign-off (signoff-14, ``route14.rst``) ends in SIGNOFF PASS with 30 checks passed; the insertion, 0.2 ps over run 10's 357.2 ps and 7.4 ps over the 350 ps limit, is a target that the command does not judge and stands in ``signoff/pending``.

