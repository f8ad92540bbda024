Run 11: the crossing change through the layout
==============================================

Run 11 takes the RTL of the crossing's reset change (specification, RTL freeze) through the whole flow on a new machine, from an empty build folder in the project's checkout, at 12 threads for every stage. The flow is that of run 10 (``route10.rst``) with one change in the global-route stage, made during the run and described below. It ran as ``make final FLOW_THREADS=12``, then ``make handoff`` and ``make views``, whose views were committed, then ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=12``, whose hand-off step found the views up to date. Nothing else ran beside it but short simulations.

Two earlier starts of the same flow on the first and second forms of the crossing change were stopped in the tree stage and in detailed placement when reviews of those forms found faults (``doc/design_review.rst``, rows X1 to X9 and Y1 to Y5). Their databases were not kept.

The netlist differs from run 10's by the crossing alone: 140,669 cells and 19,347 um2 after synthesis (run 10: 19,456 um2), so the floorplan, regions and pins are derived as in run 10 and hold the same sizes (die 303.10 x 202.77 um, stripes at 49.0% after the scan swap). Placement and everything after it differ from run 10, since global placement follows the netlist.

Stage times and memory
----------------------

Each stage's wall time and peak resident memory, as the Makefile writes them (``build/pea/logs/STAGE.time``). The global-route row is the second start; the first stopped after about 10 minutes (below).

=================  ===========  ===========
Stage              Wall time    Peak memory
=================  ===========  ===========
synth              4 min 30 s   0.8 GB
floorplan          21 s         1.2 GB
pdn                1 min 29 s   2.0 GB
scan_swap          5 s          0.4 GB
global_place       3 min 28 s   3.1 GB
scan_stitch        44 s         1.7 GB
detail_place       4 min 26 s   3.8 GB
cts                11 min 21 s  4.4 GB
cts_repair         7 min 55 s   4.6 GB
global_route       18 min 39 s  6.8 GB
detail_route       54 min 3 s   25.0 GB
eco_boundary       52 s         0.9 GB
eco                41 min 51 s  28.7 GB
eco2_boundary      48 s         0.9 GB
eco2               37 min 56 s  29.2 GB
final              1 min 50 s   3.5 GB
=================  ===========  ===========

The stages to the final database took 3 h 10 min at 12 threads, against 3 h 30 min for run 10 at 10 threads, with a peak of 29.2 GB in the second ECO round.

grt-11: EST-0104 in the first repair round
------------------------------------------

The first start of the global-route stage stopped in the first repair round::

    after the first repair: 244 endpoints within 10 ps of hold at SS or FF; 243 chains of 243 delay cells; 1 chains shortened and 1 endpoints left for setup
      cells stepped down where setup could not carry them: 3
    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 252 EST-0104

It is the failure that stopped the grid before the hot-spot straps in run 10's time (``route10.rst``). The estimator keeps a set of nets whose parasitics a database edit has made invalid, and ``repair_timing`` refuses to start while that set is not empty. ``replace_cell`` on a delay cell inside the incremental global route puts its nets in the set, and an estimate from global routes does not clear them, because their routes are not rebuilt until the incremental route ends. Run 10 stepped no cell down, so it never met the case. The steps and the hold repair after them now run on placement parasitics (``flow/scripts/global_route.tcl``), and the global-route parasitics are estimated again after the route that ends the round. The second start of the stage passed::

    overflow after the tree and after each repair round: 0, 0, 0
    after the first route: setup wns -22.9 ps, tns -49.6 ps, hold wns ff -10.7 ps, ss 15.0 ps
    end of stage, ss: setup wns 18.0 ps, tns 0.0 ps, hold wns 22.4 ps, tns 0.0 ps
    end of stage, ff: setup wns 293.1 ps, tns 0.0 ps, hold wns 6.6 ps, tns 0.0 ps

The grid before the hot-spot straps was not routed again with this change.

drt-11: detailed route
----------------------

Clean after six passes (49,909, then 9,505, 7,218, 156, 3 and 0 violations) in 54 min with a peak of 25.0 GB. After extraction (``detail_route_timing.txt``)::

    ss: setup wns -1.8 ps, tns -1.8 ps, hold wns 22.4 ps, tns 0.0 ps
    ff: setup wns 299.4 ps, tns 0.0 ps, hold wns 1.4 ps, tns 0.0 ps
    max slew violations 172, max capacitance 0

The setup miss is ``gen_row[0].u_row.r1_write_word_reg`` into bank 0's write inputs, as on drt-10.

eco-11 and eco2-11: the ECO rounds
----------------------------------

The first round (``eco.txt``) put a buffer at 50 ports, set 661 stripe members back inside their stripe (the largest move 66.6 um), split no clock leaf, added 139 hold cells on the 139 endpoints within 10 ps of hold at SS or FF, and rerouted 1,954 nets, clean after five passes (9,016, then 630, 461, 32 and 0 violations)::

    after, ss: setup wns 3.5 ps, tns 0.0 ps, hold wns 3.6 ps, tns 0.0 ps
    after, ff: setup wns 281.6 ps, tns 0.0 ps, hold wns -7.0 ps, tns -7.0 ps
    max slew violations 116, max capacitance 0
    worst clock-pin slew at SS or FF 119.6 ps, at gen_row[4].u_row.gen_pe[7].u_mul_load_gate.u_icg/CLK

The second round (``eco2.txt``), on the first round's extracted parasitics, split one clock leaf (``clknet_leaf_row2_9``, 5 sinks over 75.3 um), added 17 hold cells on the 17 endpoints within 10 ps, repaired the slew misses with 31 buffers and 9 resizes, and rerouted 143 nets, clean after the last of its passes::

    after, ss: setup wns 3.3 ps, tns 0.0 ps, hold wns 23.2 ps, tns 0.0 ps
    after, ff: setup wns 281.6 ps, tns 0.0 ps, hold wns -0.2 ps, tns -0.2 ps
    max slew violations 0, max capacitance 0
    worst clock-pin slew at SS or FF 119.6 ps, at gen_row[4].u_row.gen_pe[7].u_mul_load_gate.u_icg/CLK

One hold endpoint is left 0.2 ps short at FF: ``gen_row[2].u_row.gen_pe[2].u_pe.base_opr_reg`` from ``b_select[25]_reg`` of the same PE, with the next worst at +4.1 ps. It stands in ``signoff/pending``. The worst clock-pin slew is now a clock gate's clock input fed by a tile driver, not a loader pair as on run 10. The rounds took 42 and 38 min with a peak of 29.2 GB, and the final stage 1 min 50 s.

Targets on the final database
-----------------------------

``scripts/targets.sh`` inside ``make signoff`` on run 11's final database:

==============================  ==================  ===============  ======
Figure                          Run 11 final        Limit            Status
==============================  ==================  ===============  ======
Skew at SS                      80.5 ps             80 ps            missed
Skew at FF                      69.8 ps             80 ps            met
Insertion at SS, latest         378.8 ps            350 ps           missed
Insertion at SS, earliest/mean  298.3 / 338.1 ps    \-               \-
Insertion at FF, latest         257.2 ps            \-               \-
SLVT share                      21.18%              28%              met
Stripe utilization              52.40% to 53.54%    49% to 61%       met
Core utilization                58.53%              51% to 64%       met
Scan chains                     16 of 16, 1.25%     5%               met
Pins off their edge             0                   0                met
==============================  ==================  ===============  ======

Against run 10 (68.6 ps of skew, 357.2 ps of insertion), both clock figures are worse on the same tree script and a new placement. Per sink class the gated flip-flops span 75.5 ps, the free ones 79.3 ps and the loader pairs 29.3 ps, so the spread lies across the tree rather than between classes. The cause was not traced in this run, and both misses stand in ``signoff/pending``. ``make scan-shift`` flushed every chain of the final netlist (16 chains, 24,316 flip-flops, no mismatch), and its fault run found the moved scan input.

IR drop at the power-virus load, from the sign-off command's power and IR checks run at SS and FF beside the main run:

======  ========  ==========  ==========
Corner  Power     VDD drop    VSS drop
======  ========  ==========  ==========
SS      83.5 mW   1.71%       1.67%
FF      95.5 mW   1.21%       1.19%
======  ========  ==========  ==========

The worst point at both corners is bank 0's SRAM (42.5, 101.3 um), against the limit of 2.4% at this load. The TT figures are the main run's, below.

signoff-11: the sign-off of run 11
----------------------------------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=12`` ran on run 11's final database from 12:24, with the hand-off views already committed, so its hand-off step found them up to date. Beside the command ran the IR runs at SS and FF, the scan flushes, the targets, the four-state simulation, the crossing test and the pictures. The command's line per check is in ``run11/signoff_summary.txt``. Its verdict::

    SIGNOFF FAIL pea (not signed off): 28 passed; failed: slack; open: clocks; not applicable: frozen, antenna, levels, record

- ``slack`` fails on ``hold/func/FF`` and ``hold/shift/FF``: -0.2 ps on one scan input, ``gen_row[2].u_row.gen_pe[2].u_pe.base_opr_reg/SI`` from ``b_select[25]_reg``, 1 of 51,667 endpoints. The func row was in ``signoff/pending`` when the command read it. The shift row was written after the command's timing reports showed the same miss in shift, and counts as a failure in this run.
- ``clocks`` is open on its pending row: the clock-pin slew at TT is 66.1 ps at ``gen_row[0].u_row.r1_candidate[3]_reg/CLK``, 14 of 24,319 pins over 60 ps, in both modes.
- ``lock`` passes, since the run started in the project's checkout, and ``rebuilt`` passes 13 of 13 on the committed views.

Slack from the command's timing reports (worst of every path group):

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   SS      +3.3 ps       +23.2 ps
func   TT      +224.5 ps     +16.3 ps
func   FF      +283.7 ps     -0.2 ps
shift  SS      +4,891.9 ps   +23.2 ps
shift  TT      +4,913.8 ps   +15.9 ps
shift  FF      +4,926.5 ps   -0.2 ps
=====  ======  ============  ============

At TT the command's power and IR checks read 85.9 mW at the power-virus load and a drop of 1.41% (VDD) and 1.37% (VSS), worst at bank 0's SRAM, against 2.4%; the maps are ``run11/ir_tt_VDD.png`` and ``run11/ir_tt_VSS.png`` (``make ir-maps``). The command ran from 12:24 to 14:06, and the project's steps of ``scripts/signoff.sh`` ended with 9 passed and 2 failed: the command, and the targets on skew and insertion. The figures of the command are in ``signoff.csv`` (its ``--record``).
