Run 13: the clock above the leaves from M5, and the ECO's clock drivers
=======================================================================

Run 13 takes run 12's netlist and placement through the tree, routing and ECO stages again at 12 threads, with three flow changes, each from a cause traced on run 12's databases (``route12.rst``, Where the clock is late):

- The clock nets that the global router treats as clock nets, those above the leaves from the root through the lines and the tree to the tile drivers, route from M5 up instead of M4 (``clock_route_bottom_layer`` in ``flow/route_settings.tcl``, read by global route, detailed route and the ECO). Their horizontal runs then lie on M6, whose resistance per micron is 0.58 times M4's in the platform's layer table. On run 12 each line segment of about 110 um on M4 and M5 took 52 ps at SS, and the lines and the tap to the first tree level took 168 ps of the 287 ps at which the latest tile driver switched. Leaf nets still route on the signal layers.
- The ECO splits a tile net, a net whose every load is a clock input (a register or gate clock pin, or the input of a tree buffer), when its worst load slew at SS is over 60 ps, whatever its span (``flow/scripts/clock_split.tcl``, ``eco_tile_split_slew``). Run 12's latest flip-flops sat behind tile nets of 24 or 25 clock gates, each gate's clock input loading 2.1 fF, four times a flip-flop's, with 95 to 122 ps of slew at the gates once routed. The one such net that run 12's ECO split on its span, ``clknet_row4_t1111``, went from the latest sinks but one to 347.5 ps.
- The ECO resizes, in place and one step up, the gate or leaf buffer of a flip-flop clock pin over 78 ps at SS (``eco_clock_pin_slew``; run 12's one pin over 60 ps at TT read 78.8 ps at SS), and gives each gate or leaf buffer with a register or SRAM clock pin later than 348 ps at SS the larger master of its kind that brings its latest pin earliest (``eco_clock_late_ps``). On drt-13 the latest pin, ``gen_row[4]``'s SRAM at 359.4 ps, hung on a leaf BUFx8; a BUFx12f there gave 342.0 ps, a BUFx24 347.1 ps.

It ran as ``make place``, ``make cts`` and ``make final FLOW_THREADS=12`` in the project's checkout. Synthesis to scan stitching were up to date from run 12. Detailed placement ran again, since its input list now names ``stripe_return.tcl``, and gave run 12's figures (736 members set back, up to 74.3 um, +95.5 ps of setup at SS); the tree database is byte-identical to cts-12's, and the tree repair's report equals hold-12's. Global and detailed routing ran with the inputs of commit 2b785cc. The ECO ran three times:

- eco-13a, with a tile limit of 70 ps and without the late-driver rule (commit 2b785cc), split four tile nets, resized two pair gates, added 166 hold cells and rerouted 610 nets; after extraction ``scripts/targets_clock.tcl`` read 361.3 ps of insertion at ``gen_row[4]``'s SRAM clock pin and 67.3 ps of skew at SS. Its second round was stopped, and the late-driver rule and the 60 ps tile limit were added (commit 893583b).
- The first start of eco-13 stopped in ``repair_design`` with EST-0104: the resizes came after the parasitics were estimated again for the split. The parasitics are now estimated and read again after any resize too (commit 2fc90ec).
- eco-13 and eco2-13 ran with the inputs of commit 2fc90ec, and ``final`` after them.

Beside the run ran one-thread analyses of run 12's and run 13's databases, three trials of the global-route stage (below) and two dry runs of the ECO's first part, which write its report and stop before the repair.

Stage times and memory
----------------------

=================  ===========  ===========
Stage              Wall time    Peak memory
=================  ===========  ===========
detail_place       5 min 44 s   4.0 GB
cts                12 min 36 s  4.6 GB
cts_repair         7 min 48 s   4.8 GB
global_route       18 min 41 s  7.0 GB
detail_route       45 min 8 s   24.6 GB
eco_boundary       38 s         0.9 GB
eco                35 min 3 s   27.8 GB
eco2_boundary      44 s         0.9 GB
eco2               32 min 47 s  28.0 GB
final              1 min 30 s   3.5 GB
=================  ===========  ===========

The stages of the final database took 2 h 41 min at 12 threads, with a peak of 28.0 GB, not counting eco-13a (31 min, and its second round, stopped after about 6 min) and the first start of eco-13 (20 min).

Global route: the clock layers
------------------------------

Three trials of the global-route stage on run 12's tree-repair database, each with its repair rounds off, differed only in the lowest clock layer. ``scripts/targets_clock.tcl`` at SS on the global routes:

==========  ========  ===========  ==========  =========  =====================================
Clock from  Overflow  Insertion    Mean        Skew       Note
==========  ========  ===========  ==========  =========  =====================================
M4          0         417.2 ps     378.5 ps    84.1 ps    run 12's setting
M5          0         396.7 ps     367.3 ps    68.3 ps    M6 usage 15.9% to 16.4%
M6          \-        \-           \-          \-         stopped: the router took the rule off
                                                          tile nets one at a time, each after
                                                          15 extra passes
==========  ========  ===========  ==========  =========  =====================================

grt-13, the stage itself with both repair rounds, routed without overflow, gave 224 nets the clock rule, put 280 delay cells on hold endpoints and stepped 19 down, and read the same clock figures as the M5 trial (``global_route_timing.txt``)::

    after the first route: setup wns -39.7 ps, tns -102.8 ps, hold wns ff 0.8 ps, ss 6.3 ps
    end of stage, ss: setup wns 10.2 ps, tns 0.0 ps, hold wns 24.0 ps, tns 0.0 ps
    end of stage, ff: setup wns 293.9 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps

Detailed routing was clean after six passes (49,059, then 9,561, 7,266, 145, 2 and 0 violations) in 45 min. After extraction (``detail_route_timing.txt``)::

    ss: setup wns -10.8 ps, tns -11.8 ps, hold wns 17.2 ps, tns 0.0 ps
    ff: setup wns 307.6 ps, tns 0.0 ps, hold wns 1.4 ps, tns 0.0 ps
    max slew violations 148, max capacitance 0

On drt-13's extracted parasitics ``scripts/targets_clock.tcl`` reads 359.4 ps of insertion, 335.5 ps mean and 64.8 ps of skew at SS (drt-12: 370.3 ps and 74.1 ps).

eco-13 and eco2-13: the ECO rounds
----------------------------------

The first round (``eco.txt``) put a buffer at 54 ports, split 36 nets (31 tile nets and 5 leaf nets over 60 ps of load slew at SS), resized 2 pair gates for clock-pin slew and 63 leaf drivers for late pins, added 268 hold cells on the 268 endpoints within 10 ps at SS or FF, and rerouted 1,054 nets, clean after its passes::

    after, ss: setup wns 9.8 ps, tns 0.0 ps, hold wns 5.5 ps, tns 0.0 ps
    after, ff: setup wns 288.8 ps, tns 0.0 ps, hold wns 0.4 ps, tns 0.0 ps
    max slew violations 8, max capacitance 0

The second round (``eco2.txt``), on the first round's extracted parasitics, split 5 nets, resized 1 gate for slew and 29 leaf drivers for late pins, added 69 hold cells and rerouted 282 nets::

    after, ss: setup wns 9.7 ps, tns 0.0 ps, hold wns 25.1 ps, tns 0.0 ps
    after, ff: setup wns 279.9 ps, tns 0.0 ps, hold wns 6.2 ps, tns 0.0 ps
    max slew violations 0, max capacitance 0
    worst clock-pin slew at SS or FF 92.8 ps, at u_loader.gen_line[2].gen_column[1].pair_value[1]_reg/CLK

Clock on the final database
---------------------------

``scripts/targets_clock.tcl`` at SS on the final database with eco2-13's extraction:

==============================  ===========  ===========  ==========  ========
Database                        Insertion    Mean         Earliest    Skew
==============================  ===========  ===========  ==========  ========
run 12, final                   370.2 ps     338.6 ps     296.6 ps    73.7 ps
drt-13                          359.4 ps     335.5 ps     294.6 ps    64.8 ps
eco-13a (stopped run)           361.3 ps     334.6 ps     294.0 ps    67.3 ps
eco-13                          357.0 ps     332.2 ps     294.3 ps    62.7 ps
run 13, final                   357.1 ps     331.9 ps     294.3 ps    62.8 ps
==============================  ===========  ===========  ==========  ========

The latest sink of run 13 is ``u_loader.gen_line[2].gen_column[1].pair_value[1]_reg`` at 357.1 ps; the free flip-flops end at 350.6 ps. Insertion is 0.1 ps within run 10's 357.2 ps and 7.1 ps over the 350 ps limit.

Clock-pin slew at TT
--------------------

An OpenSTA session at TT with the func SDC and the final extraction, run by hand for this record and not kept in the flow (the flow times SS and FF only), read the slew at every register clock pin. On run 12's final database it reproduces signoff-12's figure (60.1 ps at ``u_loader.gen_line[0].gen_column[6].pair_value[9]_reg/CLK``, 1 pin over 60 ps). On run 13's final database it reads 68.9 ps at ``u_loader.gen_line[1].gen_column[1].pair_value[2]_reg/CLK``, and 21 pins over 60 ps, 53 over 55 ps, all on the pair clocks of ``gen_line[1]`` and ``gen_line[2]`` column 1 and ``gen_line[4]`` column 4. Their gates are ICGx5, the largest, so the ECO's resize cannot take them further; each drives 16 registers spread over about 13 by 37 um. The gates and registers stand where they stood in run 12, and the leaf of ``gen_line[1]`` column 1 routes on M2 to M5 in both runs (106 um of wire, 94 um of it on M3 and M4, against 102 and 83 um in run 12, by the wire shapes); the cause of the 9 ps rise was not traced further. This miss is worse than run 12's, which the change was not to allow, and it stands in ``signoff/pending``. A copy of such a gate in the ECO, taking half its registers, as the tree stage does for gates over 16 registers or 40 um, is the next step.

Targets on the final database
-----------------------------

``scripts/targets.sh`` inside ``make signoff`` on run 13's final database:

==============================  ==================  ===============  ======
Figure                          Run 13 final        Limit            Status
==============================  ==================  ===============  ======
Skew at SS                      62.8 ps             80 ps            met
Skew at FF                      50.8 ps             80 ps            met
Insertion at SS, latest         357.1 ps            350 ps           missed
Insertion at SS, earliest/mean  294.3 / 331.9 ps    \-               \-
Insertion at FF, latest         234.3 ps            \-               \-
SLVT share                      21.06%              28%              met
Stripe utilization              52.50% to 53.53%    49% to 61%       met
Core utilization                58.59%              51% to 64%       met
Scan chains                     16 of 16, 0.79%     5%               met
Pins off their edge             0                   0                met
==============================  ==================  ===============  ======

Against run 12, skew falls from 73.7 to 62.8 ps at SS and insertion from 370.2 to 357.1 ps, within run 10's 357.2 ps. ``make scan-shift`` flushed every chain of the final netlist, and its fault run found the moved scan input. IR drop at the power-virus load from the sign-off command's power and IR checks run at SS and FF beside the main run:

======  ========  ==========  ==========
Corner  Power     VDD drop    VSS drop
======  ========  ==========  ==========
TT      86.2 mW   1.41%       1.38%
SS      83.8 mW   1.71%       1.67%
FF      95.9 mW   1.21%       1.29%
======  ========  ==========  ==========

signoff-13: the sign-off of run 13
----------------------------------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=12`` ran on run 13's final database from 01:14 to 02:50, with the hand-off views already committed, so its hand-off step found them up to date. The command's line per check is in ``run13/signoff_summary.txt``. Its verdict::

    SIGNOFF OPEN pea (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, record

- ``clocks`` is open on its pending row: the clock-pin slew at TT is 68.9 ps at ``u_loader.gen_line[1].gen_column[1].pair_value[2]_reg/CLK``, 21 of 24,317 pins over 60 ps, in both modes, the figure and pins that the TT session above gave. Port skew passes in both modes at every corner. Run 12 read 60.1 ps on 1 pin: this miss is worse, and it is the one item of run 13 that does not hold run 12's result.
- ``slack`` passes 48 of 48 items. ``lock`` passes, since the run started in the project's checkout, and ``rebuilt`` passes 13 of 13 on the committed views.

Slack from the command's figures (worst of every path group):

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   SS      +9.7 ps       +25.1 ps
func   TT      +222.4 ps     +16.4 ps
func   FF      +282.7 ps     +6.2 ps
shift  SS      +4,872.8 ps   +24.9 ps
shift  TT      +4,902.6 ps   +16.1 ps
shift  FF      +4,919.2 ps   +6.2 ps
=====  ======  ============  ============

Hold at FF is +6.2 ps, against +10.0 ps on run 12: met at every corner in both modes, with less margin. The layout pictures are ``run13/final_signal.png`` and ``run13/final_grid.png``; the IR maps at TT are ``run13/ir_tt_VDD.png`` and ``run13/ir_tt_VSS.png`` (``make ir-maps``). The project's steps of ``scripts/signoff.sh`` ended with 11 passed and 0 failed. The figures of the command are in ``signoff.csv`` (its ``--record``).
