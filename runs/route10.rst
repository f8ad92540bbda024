Run 10: make signoff from an empty build folder
===============================================

Run 10 is ``make signoff SIGNOFF_RECORD=1 FLOW_THREADS=10`` from an empty build folder, in a clean work tree at commit c8c869e, started at 17:20:56. Every stage ran at 10 threads, and nothing else in the run was changed by hand. It is the flow of run 9 (``route9.rst``), and its reports up to the detailed route equal run 9's line for line: synthesis, floorplan, scan stitch, the tree's timing, the global route's timing and hold repair, and the extracted timing after detailed routing. Run 9 had reached detailed routing with 8 threads up to the tree and 10 after it, so the thread count below the tree does not change these stages' results.

Beside it ran, at lower priority, an ECO trial on drt-9 at 5 threads (eco-9t, below) and the grid before the hot-spot straps (``PDN_HOT_SPOTS=0``, ``ir_routed.rst``). Wall times are therefore upper bounds for a quiet machine.

Stage times and memory
----------------------

Each stage's wall time and peak resident memory, as the Makefile writes them (``build/pea/logs/STAGE.time``):

=================  ===========  ===========
Stage              Wall time    Peak memory
=================  ===========  ===========
synth              6 min 3 s    0.9 GB
floorplan          29 s         1.2 GB
pdn                1 min 47 s   2.1 GB
scan_swap          7 s          0.5 GB
global_place       5 min 48 s   3.0 GB
scan_stitch        1 min 3 s    1.7 GB
detail_place       5 min 22 s   3.9 GB
cts                14 min 27 s  4.5 GB
cts_repair         9 min 48 s   4.6 GB
global_route       19 min 50 s  6.8 GB
detail_route       61 min 36 s  24.7 GB
eco_boundary       48 s         0.9 GB
eco                41 min 47 s  28.6 GB
eco2_boundary      44 s         0.9 GB
eco2               38 min 31 s  28.6 GB
final              1 min 53 s   3.5 GB
=================  ===========  ===========

The stages through detailed routing took 2 h 6 min, and the stages to the final database 3 h 30 min. The peak of the flow is the ECO rounds' 28.6 GB, against 47.8 GB in run 7's ECO.

drt-10: detailed route
----------------------

Clean after five passes (51,167, then 9,561, 7,379, 185 and 0 violations, as drt-9). After extraction (``detail_route_timing.txt``)::

    ss: setup wns -10.6 ps, tns -17.1 ps, hold wns 20.0 ps, tns 0.0 ps
    ff: setup wns 295.5 ps, tns 0.0 ps, hold wns 3.0 ps, tns 0.0 ps
    max slew violations 191, max capacitance 0

The setup miss is ``gen_row[0].u_row.r1_write_word_reg`` into bank 0's write inputs, whose SRAM model has only a typical view.

eco-10: the first ECO round
---------------------------

The round (``eco.txt``) put a buffer at 83 ports, set 390 stripe members back inside their stripe (the largest move 72.3 um), split no clock leaf, added 111 hold cells on 111 endpoints within 10 ps of hold, repaired 29 nets for slew with 56 buffers and mended the three setup endpoints by two resizes. It rerouted 1,603 nets, 136 of them for pins met on a routing-grid line without a via, and the route ended clean after seven passes (6,599, then 488, 284, 22, 1, 1 and 0 violations). After extraction::

    ss: setup wns 22.8 ps, tns 0.0 ps, hold wns 8.6 ps, tns 0.0 ps
    ff: setup wns 277.5 ps, tns 0.0 ps, hold wns 0.6 ps, tns 0.0 ps
    max slew violations 22, max capacitance 0
    worst clock-pin slew at SS or FF 93.7 ps, at u_loader.gen_line[2].gen_column[4].pair_value[15]_reg/CLK

Hold at FF is within the flow's 10 ps margin and 22 pins still exceed the slew limit, so the second round has work.

eco2-10: the second ECO round
-----------------------------

On the first round's extracted parasitics the second round (``eco2.txt``) added 16 hold cells on the 16 endpoints within 10 ps at SS or FF and repaired the 22 slew misses (22 new cells in all), set nothing back and split no leaf. It rerouted 103 nets, 62 of them for pins on a routing-grid line, clean after three passes (318, 12 and 0 violations). After extraction::

    ss: setup wns 22.8 ps, tns 0.0 ps, hold wns 23.4 ps, tns 0.0 ps
    ff: setup wns 277.5 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps
    max slew violations 0, max capacitance 0
    worst clock-pin slew at SS or FF 93.7 ps, at u_loader.gen_line[2].gen_column[4].pair_value[15]_reg/CLK

Both rounds together added 272 cells, resized three and took 80 minutes. In the first round the detailed router took 20 minutes: 5 for pin access and two passes over the whole block of 10 and 8.5 minutes, although 1,603 of 152,498 nets had lost their wires. The final stage wrote ``final.odb``, the netlist and the GDS in 1 min 53 s.

Most of the round is work that earlier stages could do: the port buffers are first made here, and the 390 members outside their stripe are left by the legalization of the global-route stage's repair ("cells outside their region after legalization: 390" in ``global_route_timing.txt``). Each costs rerouted nets and a whole-block pass of the detailed router.

eco-9t: the ECO trial on drt-9
------------------------------

The same ECO script ran on drt-9 at 5 threads beside run 10's first stages, to see whether the stage works on the new tree and floorplan before run 10 reached it. Its report equals eco-10's line for line. It took 67 min 35 s at 5 threads with a peak of 26.6 GB.

The grid before the hot-spot straps
-----------------------------------

The before grid was to be routed from run 10's floorplan (``make route PDN_HOT_SPOTS=0``, 5 threads, in a build folder of its own). Its stages up to the tree repair ran as in run 10, but the global-route stage stopped in its first repair round with ``EST-0104`` (inconsistent parasitics state). Four runs of that stage on the same tree database narrowed it down without removing it:

=====  ==========================================================================  ==========================================
Try    Change                                                                      Outcome
=====  ==========================================================================  ==========================================
1      none (c8c869e), 5 threads                                                   stopped; the setup repair had removed one buffer
2      setup repair with ``-skip_buffer_removal``, 5 threads                       stopped at the same call
3      as 2, 4 threads, each later command of the round caught and reported        the bulk hold repair passes; ``repair_timing -hold`` stops, and every later estimate
4      as 3, the six delay cells that the trim steps down swapped on placement     stopped in ``repair_timing -hold``
       parasitics, by ``swapMaster``, and the incremental route ended and begun
       again before the hold repair
=====  ==========================================================================  ==========================================

The one difference seen against run 10's global route is that on the before grid ``hold_fix_trim`` steps six chain cells down (262 chains in the round), where run 10 stepped none; every try that reached it stopped in the resizer's hold repair that follows. The cause inside the resizer was not found, and the stage was left as run 10 ran it, so the before grid has no routed database. Its drop figures are still the estimates of ``ir_grid.rst``, with the before grid swapped into run 7's ECO database.

Targets on the final database
-----------------------------

``scripts/targets.sh`` ran inside ``make signoff`` on run 10's ``final.odb`` with its extraction (``targets`` step, ended 21:32):

==============================  ==================  ===============  ======
Figure                          Run 10 final        Limit            Status
==============================  ==================  ===============  ======
Skew at SS                      68.6 ps             80 ps            met
Skew at FF                      57.0 ps             80 ps            met
Insertion at SS, latest         357.2 ps            350 ps           missed
Insertion at SS, earliest/mean  288.5 / 334.7 ps    \-               \-
Insertion at FF, latest         239.9 ps            \-               \-
SLVT share                      20.41%              28%              met
Stripe utilization              52.73% to 53.84%    49% to 61%       met
Core utilization                58.71%              51% to 64%       met
Scan chains                     16 of 16, 0.92%     5%               met
Pins off their edge             0                   0                met
==============================  ==================  ===============  ======

Skew fell from 79.8 ps after the tree (cts-9) and 73.5 ps on the global routes to 68.6 ps on the extracted final database, and insertion from 473.5 and 404.4 ps to 357.2 ps. Skew at FF and the stripes now meet their limits on a routed database for the first time. Insertion misses by 7.2 ps. The step itself ends in ``TARGETS FAIL`` on that miss, as it must.

cts-10q: a tree of four-way nodes
---------------------------------

Below each tap the tree bisects four times, so a flip-flop's clock passes the tap, three node levels, the tile driver and its leaf driver, each a BUFx16f or larger that drives two loads at 24 to 52 ps a stage at SS (the latest paths of eco2-10). A trial of the tree stage on dpl-10 at 2 threads replaced the binary nodes by four-way ones placed at the centroid of their four children, so the tap drives four nodes and each node four tiles, two stages fewer. Sizing brought the tiles to 364.8 ps at the leaf drivers and the leaf drivers to 415.7 ps at the flip-flops (run 10: 393.3 and 441.6 ps). ``scripts/targets.sh`` on its tree database read 444.6 ps of insertion at SS against cts-9's 473.5 ps, but 86.2 ps of skew against 79.8 ps: a centroid does not match the four children's wire lengths as the binary node's balance point does. The change was not committed. A four-way node placed for equal arrival at its children, rather than at their centroid, is the next step for insertion.

signoff-10: the sign-off of run 10
----------------------------------

``scripts/signoff.sh`` built the hand-off views (19 min), then ran ``signoff run signoff/pea.toml --record`` from 21:10 to 23:08, with the IR runs at SS and FF, the scan flushes, the targets, the four-state simulation and the pictures beside it. ``make signoff`` took 5 h 47 min 46 s from the empty build folder, with a peak of 28.6 GB. The command's line per check is in ``run10/signoff_summary.txt``, and its figures in ``signoff.csv``. Its verdict::

    SIGNOFF FAIL pea (not signed off): 25 passed; failed: slack, electrical, rebuilt; open: clocks; not applicable: lock, frozen, antenna, levels, record

- ``slack`` and ``electrical`` failed only on their pending rows: every setup, hold and slew item passed, and the command asked for the rows ``pea:slack:hold/func/*``, ``pea:slack:hold/shift/*``, ``pea:slack:setup/func/SS`` and ``pea:electrical:slew/*`` to be removed. They are removed since.
- ``rebuilt`` failed on all 13 views, since the committed views at c8c869e were eco-7's. Run 10's views are committed since, and ``signoff run --only rebuilt`` on run 10's build passes 13 of 13.
- ``clocks`` is open on its pending row: the clock-pin slew at TT is 70.2 ps at ``u_loader.gen_line[2].gen_column[4].pair_value[15]_reg/CLK``, 13 of 24,312 pins over 60 ps, in both modes.
- ``lock`` was not applicable because the run's work tree lay outside the project's folder, where the locked limits are not found. The run compared nothing with them.

Slack from the command's timing reports (worst of every path group):

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   SS      +22.8 ps      +23.4 ps
func   TT      +210.3 ps     +16.6 ps
func   FF      +274.7 ps     +10.0 ps
shift  SS      +4,884.9 ps   +23.4 ps
shift  TT      +4,909.4 ps   +14.9 ps
shift  FF      +4,923.5 ps   +9.5 ps
=====  ======  ============  ============

Static IR drop under the power-virus load, against 2.4% at that load:

======  ========  ================================================  ================================================
Corner  Power     VDD                                               VSS
======  ========  ================================================  ================================================
TT      86.0 mW   1.55% (10.9 mV) at wire2960 (30.94, 71.01)        1.38% (9.66 mV) at bank 0 (42.24, 101.33)
SS      83.5 mW   1.72% (10.8 mV) at bank 0 (42.24, 101.33)         1.67% (10.5 mV) at bank 0 (42.24, 101.33)
FF      95.6 mW   1.57% (12.1 mV) at wire2960 (30.94, 71.01)        1.26% (9.74 mV) at clkbuf_leaf_row0_48 (32.40, 142.56)
======  ========  ================================================  ================================================

The worst drop lies at bank 0 and in the column west of it, where the estimate of ``ir_grid.rst`` had put it once the hot-spot straps relieved the two columns. The maps at TT are ``run10/ir_tt_VDD.png`` and ``run10/ir_tt_VSS.png`` (``make ir-maps`` on the command's own run). Of the project's own steps, eight of ten passed: the hand-off, the scan flush and its fault, the four-state simulation, the IR runs at SS and FF, the IR maps and the pictures. The command and the targets failed, the targets on the insertion miss.
