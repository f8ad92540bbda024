Run 14: copies of the slow clock gates in the ECO
=================================================

Run 14 takes run 13's routed database (drt-13, ``route13.rst``) through the ECO again at 12 threads, with one flow change from a cause traced on run 13's final database:

- The ECO copies a clock gate whose every load is a flip-flop clock pin and whose worst clock-pin slew at SS is over 74 ps (``eco_gate_split_slew`` in ``flow/eco_settings.tcl``, ``split_clock_gates`` in ``flow/scripts/clock_split.tcl``). The copy takes the gate's clock, enable and test enable, drives a new net, and stands at the centre of the half of the flip-flops, cut at the median along the longer side, that lies farther from the gate. The tree stage copies a gate over 16 flip-flops or 40 um in the same way; a loader pair gate of 16 flip-flops over 37 to 40 um is within both limits and was left whole.

It ran as ``make final FLOW_THREADS=12`` in the project's checkout, with the inputs of commit 1041835. Synthesis to detailed routing were up to date from run 13; the ECO rounds and ``final`` ran again.

Where the clock-pin slew came from
----------------------------------

An OpenSTA session at TT with the func SDC and the final extraction, run by hand for this record and not kept in the flow (the flow times SS and FF only), read each of the three worst pair gates of run 13, its clock input, its output and its flip-flops:

==================================  ==========  ===========  ==============  =============
Pair gate (run 13, ICGx5)           Clock in    Gate output  Worst flip-flop  Leaf wire cap
==================================  ==========  ===========  ==============  =============
``gen_line[1].gen_column[1]``       37.7 ps     51.5 ps      68.9 ps         19.4 fF
``gen_line[2].gen_column[1]``       37.8 ps     58.4 ps      67.8 ps         23.7 fF
``gen_line[4].gen_column[4]``       37.8 ps     53.8 ps      63.3 ps         20.9 fF
==================================  ==========  ===========  ==============  =============

The gate's own output is within the limit; the leaf wire adds 9 to 17 ps at the far flip-flops, so a larger gate could not mend it. After the first ECO round of run 14 the wire shapes of ``gen_line[2].gen_column[1]``'s gate, left with 8 flip-flops over 15 by 22 um, show why: from the gate at y = 100 um the route runs 9 um west, 22 um down on M3 at the stripe's west edge, 15 um east along its foot on M2 and M4, and 15 um up on M3 to the flip-flops at x = 18 um, which the gate stands 6 um from. Those flip-flops still read 68.4 ps at TT on that database; the second round copied the gate again (4 and 4 flip-flops).

The same session read the ratio of the TT to the SS figure at such pins as 0.70 to 0.78 on run 13, from which the 74 ps limit was set; at that pin of eco-14 it was 0.88 (68.4 against 77.7 ps), since the wire's part of the slew does not scale with the corner's drive. The limit at SS is therefore not a bound at TT, and the flow still does not time TT.

Stage times and memory
----------------------

=================  ===========  ===========
Stage              Wall time    Peak memory
=================  ===========  ===========
eco_boundary       38 s         0.9 GB
eco                40 min 9 s   28.3 GB
eco2_boundary      42 s         0.9 GB
eco2               37 min 6 s   28.0 GB
final              1 min 30 s   3.5 GB
=================  ===========  ===========

eco-14 and eco2-14: the ECO rounds
----------------------------------

The first round (``eco.txt``) put a buffer at 54 ports, split 36 nets over 60 ps of load slew at SS as eco-13 did, copied 12 loader pair gates (4 of them ICGx5 with 16 flip-flops, 8 smaller ones with 8), resized 1 gate for clock-pin slew and 63 leaf drivers for late pins, added 284 hold cells and rerouted 1,126 nets, clean after its passes::

    after, ss: setup wns 9.5 ps, tns 0.0 ps, hold wns 5.5 ps, tns 0.0 ps
    after, ff: setup wns 288.8 ps, tns 0.0 ps, hold wns 0.4 ps, tns 0.0 ps
    max slew violations 8, max capacitance 0

On eco-14's extraction the TT session read 68.4 ps, 4 pins over 60 ps, all on ``gen_line[2].gen_column[1]``'s gate (above), and ``scripts/targets_clock.tcl`` read 357.0 ps of insertion at SS at ``u_loader.gen_line[0].gen_column[1].pair_value[13]_reg``, whose ICGx5 gate read 73.3 ps at SS, under the copy limit.

The second round (``eco2.txt``) split 7 nets, copied 2 gates (``gen_line[2].gen_column[1]``'s again, and one of ``gen_line[6].gen_column[5]``), resized 33 leaf drivers for late pins, added 97 hold cells and rerouted 361 nets::

    after, ss: setup wns 9.6 ps, tns 0.0 ps, hold wns 25.1 ps, tns 0.0 ps
    after, ff: setup wns 279.9 ps, tns 0.0 ps, hold wns 6.2 ps, tns 0.0 ps
    max slew violations 0, max capacitance 0
    worst clock-pin slew at SS or FF 78.5 ps, at gen_row[1].u_row.gen_pe[1].gen_rf_gate[16].u_gate.u_icg/CLK

Clock on the final database
---------------------------

The TT session on the final database reads 56.2 ps at ``u_loader.gen_line[1].gen_column[1].pair_value[1]_reg/CLK``, 2 pins over 55 ps and none over 58 ps (run 13: 68.9 ps, 21 pins over 60 ps).

``scripts/targets_clock.tcl`` at SS on the final database with eco2-14's extraction:

==============================  ===========  ===========  ==========  ========
Database                        Insertion    Mean         Earliest    Skew
==============================  ===========  ===========  ==========  ========
run 13, final                   357.1 ps     331.9 ps     294.3 ps    62.8 ps
eco-14                          357.0 ps     332.3 ps     294.3 ps    62.6 ps
run 14, final                   357.4 ps     331.9 ps     294.3 ps    63.1 ps
==============================  ===========  ===========  ==========  ========

The loader's pair registers now end at 349.2 ps (run 13: 357.1 ps) and the free flip-flops at 351.1 ps. The latest sink is ``gen_row[1].u_row.gen_pe[1].u_pe.gen_rf[18].value[2]_reg`` at 357.4 ps, behind a register-file gate on the tile net ``clknet_row1_t0011`` (a BUFx16f driving 25 gates within about 6 um). The second round resized one gate on that net (``gen_rf_gate[5]``, ICGx3 to ICGx4, for its own late pin), so the net lost its wire and was routed again: on eco-14's database its 25 gates read 55.7 to 57.4 ps of slew at SS at their clock inputs, on the final one 59.2 to 78.5 ps, and they arrive up to 8 ps later, though the driver's output switches 5.8 ps earlier. OpenSTA's delay calculation at SS (``report_dcalc`` on the driver's arc) gives the cause: the reduced model of the driver's load has 0.33 kOhm between the driver and the gates' 49 fF on the final database, against 0.08 kOhm on eco-14's, so the driver sees 36 fF instead of 52 fF and switches earlier, while the gates behind that resistance see the slower edge. The wire lengths per layer hardly differ (25.7 um on M2 to M5 on eco-14, 28.5 um on M2 to M6 on the final database); the new route reaches the driver's pin through more M1 to M2 vias (6 against 2). No round after the second can see it: the flow's last round resizes clock drivers and the nets it routes again are timed only once it has ended. Insertion is 0.2 ps over run 10's 357.2 ps and 7.4 ps over the 350 ps limit; both stand as misses.

Targets on the final database
-----------------------------

``scripts/targets.sh`` inside ``make signoff`` on run 14's final database:

==============================  ==================  ===============  ======
Figure                          Run 14 final        Limit            Status
==============================  ==================  ===============  ======
Skew at SS                      63.1 ps             80 ps            met
Skew at FF                      51.4 ps             80 ps            met
Insertion at SS, latest         357.4 ps            350 ps           missed
Insertion at SS, earliest/mean  294.3 / 331.9 ps    \-               \-
Insertion at FF, latest         234.9 ps            \-               \-
SLVT share                      21.06%              28%              met
Stripe utilization              52.50% to 53.53%    49% to 61%       met
Core utilization                58.60%              51% to 64%       met
Scan chains                     16 of 16, 0.79%     5%               met
Pins off their edge             0                   0                met
==============================  ==================  ===============  ======

The final database has 2,169 clock gates (run 13: 2,155; the 14 ECO copies), with 84.3% of the core flip-flops behind a gate. ``make scan-shift`` flushed every chain of the final netlist, and its fault run found the moved scan input. IR drop at the power-virus load from the sign-off command's power and IR checks run at SS and FF beside the main run:

======  ========  ==========  ==========
Corner  Power     VDD drop    VSS drop
======  ========  ==========  ==========
TT      86.3 mW   1.41%       1.38%
SS      83.9 mW   1.71%       1.67%
FF      96.0 mW   1.22%       1.30%
======  ========  ==========  ==========

signoff-14: the sign-off of run 14
----------------------------------

``make signoff SIGNOFF_RECORD=1 SIGNOFF_JOBS=12`` ran on run 14's final database from 05:03 to 06:39, with the hand-off views already committed (commit 38ebb66), so its hand-off step found them up to date. The command's line per check is in ``run14/signoff_summary.txt``. Its verdict::

    SIGNOFF PASS pea: 30 passed; not applicable: frozen, antenna, levels, record

- ``clocks`` passes 16 of 16: the clock-pin slew at TT is 56.2 ps at ``u_loader.gen_line[1].gen_column[1].pair_value[1]_reg/CLK``, 0 of 24,317 pins over 60 ps, in both modes, the figure that the TT session above gave. Port skew passes in both modes at every corner.
- ``slack`` passes 48 of 48 items. ``lock`` passes, since the run started in the project's checkout, and ``rebuilt`` passes 13 of 13 on the committed views.
- The command does not judge the clock insertion; the project's target script does, and its miss of 357.4 ps against 350 ps stands in ``signoff/pending``.

Slack from the command's figures (worst of every path group):

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   SS      +9.6 ps       +25.2 ps
func   TT      +222.3 ps     +16.4 ps
func   FF      +282.9 ps     +6.2 ps
shift  SS      +4,872.8 ps   +24.3 ps
shift  TT      +4,902.6 ps   +16.1 ps
shift  FF      +4,919.2 ps   +6.2 ps
=====  ======  ============  ============

Hold at FF is +6.2 ps, as on run 13: met at every corner in both modes. The layout pictures are ``run14/final_signal.png`` and ``run14/final_grid.png``; the IR maps at TT are ``run14/ir_tt_VDD.png`` and ``run14/ir_tt_VSS.png`` (``make ir-maps``). The project's steps of ``scripts/signoff.sh`` ended with 11 passed and 0 failed. The figures of the command are in ``signoff.csv`` (its ``--record``).

Against run 13
--------------

==========================  ==================  ==================
Figure                      Run 13              Run 14
==========================  ==================  ==================
Sign-off verdict            OPEN (clocks)       PASS
Clock-pin slew at TT        68.9 ps, 21 pins    56.2 ps, none over
Setup at SS                 +9.7 ps             +9.6 ps
Hold at FF                  +6.2 ps             +6.2 ps
Skew at SS                  62.8 ps             63.1 ps
Insertion at SS             357.1 ps            357.4 ps
==========================  ==================  ==================

Insertion is 0.3 ps later than run 13's and 0.2 ps over run 10's 357.2 ps, which the change was to hold. The cause is the second round's reroute of ``clknet_row1_t0011`` (Clock on the final database). The next step is in the ECO's order of rules: a last round that resizes clock drivers can leave a rerouted tile net that no round times again, so the late-driver resizes belong in the first round only, or a final round must split the tile nets that the resizes left slow without resizing again. The first was tried once after the sign-off, below.

A trial: the second round without the late-driver rule
------------------------------------------------------

The second round ran once more on eco-14's database, in a folder of its own with a copy of the flow whose only difference was ``eco_clock_late_ps`` set to -1 (no late-driver resizes), at 6 threads (50 min, 26.4 GB). It is a trial, not the flow's result, and was not signed off. It split the same 7 nets, copied the same 2 gates, resized no clock driver, added 93 hold cells and rerouted 262 nets::

    after, ss: setup wns 9.6 ps, tns 0.0 ps, hold wns 25.1 ps, tns 0.0 ps
    after, ff: setup wns 279.9 ps, tns 0.0 ps, hold wns 6.6 ps, tns 0.0 ps
    max slew violations 0, max capacitance 0

On its extraction ``scripts/targets_clock.tcl`` reads 355.3 ps of insertion at SS (at ``gen_row[1].u_row.gen_pe[5].u_pe.gen_rf[18].value[0]_reg``), 331.9 ps mean and 61.0 ps of skew, and the TT session 56.1 ps of clock-pin slew with no pin over 58 ps. Against run 14's final database that is 2.1 ps less insertion and 2.1 ps less skew, with the same setup and 0.4 ps more hold at FF: the first round's late-driver resizes are enough, and the second round's cost more through the tile nets they reroute than they gain. Keeping the late-driver rule to the first round is the change for the next run; it redoes both ECO rounds.
