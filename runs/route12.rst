Run 12: the host reset's state path through the layout
=====================================================

Run 12 takes the RTL of the slave's host-reset change (specification, RTL freeze, fourth row) through the whole flow from synthesis, in the project's checkout, at 12 threads for every stage. Three flow changes came with it, each from a cause traced on run 11's databases:

- Stripe members that legalization moves out of their stripe now go back inside it after detailed placement, after each legalization of the tree stage and its repair, and after each repair round of global route (``flow/scripts/detail_place.tcl``, ``cts.tcl``, ``cts_repair.tcl``, ``global_route.tcl``). In run 11 they went back only in the first ECO round, 661 of them by up to 66.6 um, after the tree had placed their clock gates and leaf drivers beside them. The flip-flops of ``gen_row[2]`` PE 6 then stood 56 um from the gate copies of ``gen_row[4]``'s tile that clocked them, at up to 373.9 ps at SS.
- A clock leaf that the ECO splits gets its new driver at the centre of the pins that it takes, rather than at the middle pin of its half along one side (``flow/scripts/clock_split.tcl``). In run 11's second round the split of ``clknet_leaf_row2_9``, whose sinks the first round had spread over 75 um, put the new driver beside two set-back flip-flops of ``gen_row[4]`` and 73 um from the third, ``gen_row[2].u_row.gen_pe[2].u_pe.base_opr_reg``. That flip-flop became the latest sink (378.8 ps) and the one hold miss (-0.2 ps at FF).
- The ECO's clock split takes nets whose sinks span over 50 um, down from 60 (``flow/eco_settings.tcl``). After the set-back flip-flops, the latest sinks of run 11 (368 to 370 ps at SS) were the flip-flops behind the 25 clock gates of ``clknet_row4_t1111``, whose clock inputs saw 108 to 116 ps of slew at SS over a span of 54 um. On run 12's global route that net is the only one over 50 um.

It ran as ``make final FLOW_THREADS=12`` with the inputs of commit 054dc0a, in which the stages that set members back did not yet list ``stripe_return.tcl`` among their inputs (it is listed since; the stages of run 12 ran with the file's content of that commit), then ``make handoff`` and ``make views``, whose views were committed, then ``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=12``, whose hand-off step found the views up to date. A first start of the same flow, on the first form of the RTL change, was stopped in global route when its review found the faults of rows Z1 and Z3 (``doc/design_review.rst``). Its tree stage is cts-12a below. Beside the run ran short simulations, the mutation and coverage checks at two threads, and the one-thread analyses below.

The netlist has 140,671 cells and 19,347 um2 after synthesis, as run 11's within two cells, so the floorplan, regions and pins are those of run 11.

Stage times and memory
----------------------

=================  ===========  ===========
Stage              Wall time    Peak memory
=================  ===========  ===========
synth              5 min 1 s    0.9 GB
floorplan          24 s         1.2 GB
pdn                2 min 1 s    2.0 GB
scan_swap          6 s          0.4 GB
global_place       3 min 52 s   3.1 GB
scan_stitch        50 s         1.7 GB
detail_place       6 min 14 s   4.0 GB
cts                13 min 33 s  4.6 GB
cts_repair         8 min 19 s   4.8 GB
global_route       16 min 50 s  7.0 GB
detail_route       44 min 0 s   24.7 GB
eco_boundary       38 s         0.9 GB
eco                31 min 34 s  29.1 GB
eco2_boundary      38 s         0.9 GB
eco2               29 min 36 s  28.8 GB
final              1 min 30 s   3.5 GB
=================  ===========  ===========

The stages to the final database took 2 h 45 min at 12 threads (run 11: 3 h 10 min), with a peak of 29.1 GB in the first ECO round. ``make handoff`` then took 16 min.

Placement and tree
------------------

Detailed placement left 736 stripe members outside their stripe and set every one of them back on free sites, the largest move 74.3 um (``detail_place_timing.txt``). Setup after the stage's repair and the set-back is +95.5 ps at SS. The tree stage then set back 19 members, by at most 4.0 um, and its repair 13, by at most 2.8 um (``cts_tree.txt``, ``cts_timing.txt``)::

    after tree: setup wns 80.3 ps, tns 0.0 ps, hold wns ff -61.8 ps, ss -56.5 ps
    after repair: setup wns 12.5 ps, tns 0.0 ps, hold wns ff 1.5 ps, ss 15.1 ps

``scripts/targets_clock.tcl`` at SS on placement parasitics, one session a database:

==============================  ===========  ========  ===========================================
Tree database                   Insertion    Skew      Latest sink
==============================  ===========  ========  ===========================================
run 11 (``8_cts_tree.odb``)     501.2 ps     106.3 ps  ``gen_row[4]`` PE 7 ``first_carry_reg``
cts-12a (first start)           488.7 ps     95.0 ps   the same flip-flop
cts-12                          490.5 ps     96.0 ps   the same flip-flop
==============================  ===========  ========  ===========================================

Global and detailed route
-------------------------

The global-route stage's two repair rounds put 301 delay cells on hold endpoints and stepped 4 down where setup could not carry them. No member was outside its stripe after either round, and the route ended without overflow (``global_route_timing.txt``)::

    after the first route: setup wns -4.7 ps, tns -9.0 ps, hold wns ff -9.5 ps, ss 6.1 ps
    end of stage, ss: setup wns 15.7 ps, tns 0.0 ps, hold wns 24.5 ps, tns 0.0 ps
    end of stage, ff: setup wns 282.9 ps, tns 0.0 ps, hold wns 9.1 ps, tns 0.0 ps

Detailed routing was clean after eight passes (50,333, then 9,429, 7,458, 131, 4, 1, 1 and 0 violations) in 44 min. After extraction (``detail_route_timing.txt``)::

    ss: setup wns 5.5 ps, tns 0.0 ps, hold wns 17.4 ps, tns 0.0 ps
    ff: setup wns 304.3 ps, tns 0.0 ps, hold wns 0.3 ps, tns 0.0 ps
    max slew violations 123, max capacitance 0

On drt-12's extracted parasitics ``scripts/targets_clock.tcl`` reads 370.3 ps of insertion and 74.1 ps of skew at SS.

eco-12 and eco2-12: the ECO rounds
----------------------------------

The first round (``eco.txt``) put a buffer at 54 ports, found no stripe member outside its stripe, split the tile net ``clknet_row4_t1111`` (25 clock gates over 54.2 um, 111.5 ps of slew at SS; 13 moved to ``clkbuf_split_1``), added 91 hold cells on the 91 endpoints within 10 ps at SS or FF, and rerouted 447 nets, clean after its passes::

    after, ss: setup wns 3.7 ps, tns 0.0 ps, hold wns 3.0 ps, tns 0.0 ps
    after, ff: setup wns 283.4 ps, tns 0.0 ps, hold wns 2.2 ps, tns 0.0 ps
    max slew violations 2, max capacitance 0
    worst clock-pin slew at SS or FF 129.2 ps, at gen_row[4].u_row.gen_pe[3].u_mul_load_gate.u_icg/CLK

The second round (``eco2.txt``), on the first round's extracted parasitics, split nothing, added 8 hold cells on the 8 endpoints within 10 ps, and rerouted 57 nets::

    after, ss: setup wns 5.5 ps, tns 0.0 ps, hold wns 20.3 ps, tns 0.0 ps
    after, ff: setup wns 282.2 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps
    max slew violations 0, max capacitance 0
    worst clock-pin slew at SS or FF 129.2 ps, at gen_row[4].u_row.gen_pe[3].u_mul_load_gate.u_icg/CLK

Where the clock is late
-----------------------

On eco-12's extracted parasitics ``scripts/targets_clock.tcl`` reads 370.2 ps of insertion and 73.7 ps of skew at SS. The latest flip-flops are no longer set-back ones. They sit behind tile nets that drive 24 or 25 clock gates each, and the gates' clock inputs see far more slew once routed than the tree stage's estimate allowed: on drt-12, 94 ps at the gates of ``clknet_row3_t1111`` (the latest flip-flop, ``gen_row[3]`` PE 5 ``gen_rf[10].value[7]_reg``), 121.7 ps on ``clknet_row4_t0000`` and 109.9 ps on ``clknet_row4_t1111`` before its split. On drt-12, 316 flip-flops arrive after 357 ps and 3 after 370 ps.

Among the tile nets, those whose every load is a clock gate route without the clock rule, since the global-route stage counts a net that drives no buffer as a leaf (``flow/scripts/global_route.tcl``): ``clknet_row4_t0000`` and ``clknet_row4_t1111`` are two of them, while ``clknet_row3_t1111`` drives a buffer too and has the rule. A trial of the global-route stage on cts-12's database with clock gates counted as tree cells gave the rule to 268 nets instead of 224, routed without overflow, and ended at +14.1 ps of setup at SS and +8.5 ps of hold at FF, but ``scripts/targets_clock.tcl`` on the two global-route databases read the same clock (416.8 and 417.2 ps of insertion, 83.7 and 84.1 ps of skew), so its effect was not judged and the change was not made. The gates on a tile net and the tile drivers' slew limit at the tree stage are the next step for insertion.

Targets on the final database
-----------------------------

``scripts/targets.sh`` inside ``make signoff`` on run 12's final database:

==============================  ==================  ===============  ======
Figure                          Run 12 final        Limit            Status
==============================  ==================  ===============  ======
Skew at SS                      73.7 ps             80 ps            met
Skew at FF                      66.6 ps             80 ps            met
Insertion at SS, latest         370.2 ps            350 ps           missed
Insertion at SS, earliest/mean  296.6 / 338.6 ps    \-               \-
Insertion at FF, latest         252.8 ps            \-               \-
SLVT share                      21.10%              28%              met
Stripe utilization              52.44% to 53.43%    49% to 61%       met
Core utilization                58.53%              51% to 64%       met
Scan chains                     16 of 16, 0.79%     5%               met
Pins off their edge             0                   0                met
==============================  ==================  ===============  ======

Against run 11, skew falls from 80.5 to 73.7 ps at SS and insertion from 378.8 to 370.2 ps, and hold is met at every corner. Insertion stays longer than run 10's 357.2 ps, for the cause given above, and stands in ``signoff/pending``. ``make scan-shift`` flushed every chain of the final netlist, and its fault run found the moved scan input. IR drop at the power-virus load from the sign-off command's power and IR checks run at SS and FF beside the main run:

======  ========  ==========  ==========
Corner  Power     VDD drop    VSS drop
======  ========  ==========  ==========
SS      83.5 mW   1.71%       1.67%
FF      95.4 mW   1.21%       1.23%
======  ========  ==========  ==========

signoff-12: the sign-off of run 12
----------------------------------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=12`` ran on run 12's final database from 18:41 to 20:17, with the hand-off views already committed, so its hand-off step found them up to date. The command's line per check is in ``run12/signoff_summary.txt``. Its verdict::

    SIGNOFF OPEN pea (not signed off): 29 passed; open: clocks; not applicable: frozen, antenna, levels, record

- ``clocks`` is open on its pending row: the clock-pin slew at TT is 60.1 ps at ``u_loader.gen_line[0].gen_column[6].pair_value[9]_reg/CLK``, 1 of 24,317 pins over 60 ps, in both modes. Port skew passes in both modes at every corner.
- ``slack`` passes 48 of 48 items. ``lock`` passes, since the run started in the project's checkout, and ``rebuilt`` passes 13 of 13 on the committed views.

Slack from the command's timing reports (worst of every path group):

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   SS      +5.5 ps       +20.3 ps
func   TT      +217.2 ps     +15.1 ps
func   FF      +278.1 ps     +10.0 ps
shift  SS      +4,873.2 ps   +20.3 ps
shift  TT      +4,902.7 ps   +14.6 ps
shift  FF      +4,919.4 ps   +10.0 ps
=====  ======  ============  ============

At TT the command's power and IR checks read 85.8 mW at the power-virus load and a drop of 1.41% (VDD) and 1.37% (VSS), worst at bank 0's SRAM, against 2.4%; the maps are ``run12/ir_tt_VDD.png`` and ``run12/ir_tt_VSS.png`` (``make ir-maps``). The project's steps of ``scripts/signoff.sh`` ended with 11 passed and 0 failed. The figures of the command are in ``signoff.csv`` (its ``--record``).
