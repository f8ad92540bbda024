Sign-off
========

signoff-6v: the first whole run at full size
--------------------------------------------

The ECO stage left no database (eco-6v in ``route6.rst``), so the final stage was run on the routed database drt-6v, which still carries its setup, hold and slew misses::

    env BUILD_DIR=build/pea FLOW_THREADS=12 FINAL_CHECKPOINT=10_drt.odb openroad -no_init -exit flow/scripts/final.tcl

It wrote ``final.odb``, the netlist and the GDS in under two minutes, and the stream gave none but the three expected warnings. ``scripts/signoff.sh`` (the steps of ``make signoff`` after the final stage, commit c1ccc18, ``SIGNOFF_JOBS=12``) then ran ``signoff run signoff/pea.toml`` whole, in both modes. The pictures in ``drt6v/`` come from that GDS (``make gds-picture``): ``final_signal.png`` shows M2 to M7 and ``final_grid.png`` the grid from M5 up.

The command's lines, as far as the run had come when this record was written (each check's time counts from the start of the run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 76 s
    PASS  structure    7 of 7 items passed, 87 s
    OPEN  rtl          0 of 1 items passed, 119 s
    PASS  bench        13 of 13 items passed, 126 s
    FAIL  placement    3 of 4 items passed, 194 s
    PASS  crossings    6 of 6 items passed, 208 s
    PASS  coverage     4 of 4 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  mutants      2 of 2 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 503 s
    PASS  gatesim      18 of 18 items passed, 650 s
    PASS  drc          3 of 3 items passed, 869 s
    FAIL  electrical   6 of 13 items passed, 2506 s
    PASS  parasitics   3 of 3 items passed, 2508 s
    FAIL  slack        41 of 48 items passed, 2512 s
    PASS  corners      11 of 11 items passed, 2512 s
    PASS  grid         7 of 7 items passed, 2529 s

DRC passed on the 131 windows of 651 that the deck drew (``--seed`` draws others). LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no LVS deck, with the three SRAMs taken as their LEF pins. Each miss, with its cause:

- ``slack``: setup at SS in ``func`` is -34.5 ps, 10 endpoints, all on row 0's bank write data. This is the flow's own extracted figure to the picosecond (drt-6v). Hold misses in ``func`` by 20.4 ps at FF (242 endpoints, the worst in the loader's transpose buffer), 14.2 ps at TT and 8.1 ps at SS. These are the misses that the ECO stage is for, and its second try mended the setup ones by its own figures.
- ``slack``, ``shift`` mode: hold misses by 311 ps at SS (57 endpoints), 246 ps at TT and 214 ps at FF. The worst runs from ``u_ahb.req_toggle_reg`` (``hclk``) to the D pin of ``u_control.u_request_sync.meta_reg`` (``core_clk``). The shift SDC times both clocks together so that the chain through the lockup latch is checked, and that also times the functional crossings into the synchronizers. Their D pins are not captured while ``scan_en`` is high, and the ``core_clk`` tree is about 300 ps longer than the ``hclk`` tree. The shift SDC needs those D-pin crossings declared false, and that change has not been made.
- ``electrical``: 1,092 pins over the 320 ps slew limit at SS (145 at TT, 153 at FF), led by PE inputs in row 0 at 1.38 ns. These are the drive misses that the ECO stage repairs (its second try buffered 160 nets). Also, 74 ports meet logic with no buffer between (``ahb_haddr[0]`` and others). The flow buffers no ports, and that has not been changed.
- ``placement``: 517 cells lie outside their region, the count that the tree stage's repair left (``cts6.rst``). Legalization runs with the regions lifted (``regions.tcl``).
- ``rtl``: the standing ``tool:`` row (``signoff/pending``).

The run was still in the timing audit of the ``shift`` mode at SS, after more than 20 minutes on one thread, when the session ended. Its power, IR and timing-exception checks, the IR runs at SS and FF, and the project's scan-shift, targets and IR-map steps gave no result, so this run has no power or IR drop figure. The gate-level activity of the power-virus run had been written (``activity/``, 9 minutes).

Fixes after signoff-6v
----------------------

**Shift-mode crossings.** The 57 hold misses of the ``shift`` mode at SS fall into two kinds, read from the run's ``timing/shift/SS/sta.tsv``:

- 44 end on D pins of ``core_clk`` flops and start on ``hclk`` flops. These are the functional crossings of the request handshake and its held fields (``u_control.program_wdata[*]``, ``program_addr[*]``, ``access_addr[*]``, the request synchronizer). While ``scan_en`` is high no flop captures its D pin. The shift SDC now declares hold false from each clock into the other clock's D pins. It takes the pins from ``all_registers`` by the Liberty pin name, so the chain's own crossing, through the lockup latch into a scan input, keeps its hold check.
- 13 end on scan inputs. In 12 of them the path runs from a ``scan_in`` port to its chain's first flop, up to 91 ps short at SS. The functional SDC gives the scan ports no hold relation, so no repair stage had seen them. The other is a chain hop in the loader's transpose buffer, 8 ps short, which the ECO stage's hold round covers.

A trial STA at SS on the signoff-6v database, with its SPEF, read the changed shift SDC (``openroad`` with the same Liberty files; not the sign-off command). It found 24,136 D pins on ``core_clk`` and 133 on ``hclk``. The 44 D-pin misses were gone. The worst ``hclk`` to ``core_clk`` hold path left was a scan input with 4.7 ns to spare, and the 13 scan-input misses stood as before (-91.3 ps worst).

**Scan ports and port buffers in the ECO stage.** The ECO stage now gives the scan ports their shift budgets from the shift SDC (input and output delay against the mean ``core_clk`` arrival, with the functional SDC's hold exceptions on them taken off) before its hold round. It buffers every port whose net meets anything but a buffer, an inverter or a delay cell: a BUFx2 beside the pin, built in the database so that each port keeps its own net. It also sets each stripe member that lies outside its stripe back inside the stripe's box before legalization.

signoff-6w: the whole run again, with the fixed shift SDC
---------------------------------------------------------

The ECO stage left no usable database again (eco-6w in ``route6.rst``), so ``scripts/signoff.sh`` (commit af018e6, ``SIGNOFF_JOBS=12``) was run on the same final database as signoff-6v, made from drt-6v. What changed from signoff-6v: the shift SDC of commit da491e2, and ``make signoff``'s side steps, which now run beside the command (the IR runs at SS and FF on two jobs each, then the scan simulations and targets). The command started at 06:02:54.

The side steps, all passing:

- IR at SS: 92.7 mW under the power-virus run; worst drop VDD 11.4 mV (1.81% of 0.63 V) at ``clkbuf_leaf_150_core_clk_regs`` (270.4, 131.5) and VSS 10.9 mV (1.73%), against the limit of 2.4% at this load. Power and IR took 824 s and 1,079 s from the run's start.
- IR at FF: 110.1 mW; VDD 11.5 mV (1.49% of 0.77 V), VSS 12.7 mV (1.65%).
- The IR maps of both (``make ir-maps`` on each run's ``ir`` folder) are in ``signoff6w/``, with those of the command's own TT run (``ir_tt_*.png``, the ``ir-maps`` step). The worst VDD drop lies beside the east bank pair, under a VSS bump and between VDD bumps. The west edge beside the loader stripe is the other warm area.
- ``scan-shift``: 16 of 16 chains flushed at gate level on the routed netlist, 24,267 flip-flops, lengths 1,516 and 1,517, no mismatch in three clock alignments. ``scan-shift-fault``: the moved scan input is caught (``SCAN FAULT DETECTED``).
- ``targets``: insertion 422.8 to 542.0 ps at SS (264.3 to 357.7 ps at FF), core skew 119.2 ps at SS and 93.4 ps at FF, SLVT 18.1%, utilization 63.2% over the notched core and 66.3% to 67.8% per stripe, 16 chains within 0.07%, pins on their edges. The misses of skew, insertion and stripe utilization stand in ``signoff/pending``.
- ``fourstate`` and ``gds-picture`` passed.

The command ended at about 08:03 (times from 06:02:54)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 57 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 89 s
    PASS  structure    7 of 7 items passed, 98 s
    OPEN  rtl          0 of 1 items passed, 133 s
    PASS  bench        13 of 13 items passed, 153 s
    PASS  coverage     4 of 4 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 294 s
    PASS  crossings    6 of 6 items passed, 310 s
    PASS  gatesim      18 of 18 items passed, 806 s
    PASS  drc          3 of 3 items passed, 945 s
    OPEN  electrical   6 of 13 items passed, 2903 s
    PASS  parasitics   3 of 3 items passed, 2906 s
    OPEN  slack        41 of 48 items passed, 2910 s
    PASS  corners      11 of 11 items passed, 2912 s
    PASS  exceptions   3 of 3 items passed, 5861 s
    FAIL  clocks       14 of 16 items passed, 5861 s
    PASS  sdc          21 of 21 items passed, 5861 s
    PASS  constrained  19 of 19 items passed, 5861 s
    PASS  lvs          7 of 7 items passed, 5923 s
    PASS  power        4 of 4 items passed, 6081 s
    OPEN  placement    3 of 4 items passed, 6086 s
    PASS  grid         7 of 7 items passed, 6185 s
    PASS  ir           2 of 2 items passed, 6463 s
    PASS  macros       15 of 15 items passed, 6601 s
    PASS  routing      6 of 6 items passed, 6740 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 512 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pea (not signed off): 24 passed; failed: clocks, record; open: rtl, placement, slack, electrical; not applicable: frozen, antenna, rebuilt, levels

What the command found on this database, besides the misses of signoff-6v that stand unchanged (setup -34.5 ps at SS, func hold -20.4 ps at FF, 1,092 slew pins at SS, 74 unbuffered ports, 517 cells outside their stripes):

- ``slack``, ``shift``: hold now misses by 91.3 ps at SS (13 endpoints), 80.3 ps at TT (22) and 74.0 ps at FF (253), where signoff-6v had 311 ps. The worst path runs from ``scan_in[0]`` to ``u_loader.read_group[1]_reg/SI``. The 44 D-pin crossings are gone. The ECO stage's hold round now covers the scan inputs; the rest are chain hops that miss in ``func`` too.
- ``clocks``: clock-pin slew at TT is 83.1 ps at ``u_loader.transpose[804]_reg/CLK`` against 60 ps, with 22 of 24,270 pins over in both modes. The leaf buffer of that transpose pair's gated clock (``clkbuf_1_0_0_u_loader.gen_line[1].gen_column[5].pair_clk``, BUFx12f) drives eight flip-flops over 39 fF, and the wire to this one adds 26 ps. signoff-6v never reached this check. Where the pair's flip-flops lie has not yet been looked at.
- ``power`` and ``ir`` at TT: 96.7 mW; drop 1.57% on VDD (of 0.70 V) and 1.59% on VSS, against 2.4%.
- ``record``: ``runs/signoff.csv`` has no row for the block, since no whole run has been made with ``--record``. This database's figures are to move with the ECO, so none were recorded from it (a pending row).
- The timing audits of ``shift`` and ``func`` at SS took 23 and about 25 minutes on one thread each (06:52 to 07:15, 07:15 to about 07:40).

``make signoff``'s steps ended at about 08:05 with ``8 passed, 1 failed``: every side step passed, and the one failure is the command's own ``SIGNOFF FAIL``.

signoff-6z2: the first whole run on the ECO database
----------------------------------------------------

``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=12 SIGNOFF_RECORD=1`` of commit dca1bd7, started at 20:54 right after eco-6z2 (``route6.rst``): every stage up to the ECO was up to date by its stamp, the final stage wrote ``final.odb``, the netlist and the GDS from ``11_eco.odb``, and ``scripts/signoff.sh`` ran the command whole with ``--record`` and the project's own steps beside it. The pictures in ``eco6z2/`` come from that GDS (``make gds-picture``). The command's lines as far as the run had come when this record was written (times from the run's start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 81 s
    PASS  structure    7 of 7 items passed, 101 s
    OPEN  rtl          0 of 1 items passed, 133 s
    PASS  bench        13 of 13 items passed, 150 s
    PASS  coverage     4 of 4 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 310 s
    PASS  crossings    6 of 6 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 738 s
    PASS  gatesim      18 of 18 items passed, 837 s
    PASS  drc          3 of 3 items passed, 1021 s
    PASS  power        4 of 4 items passed, 1770 s
    PASS  grid         7 of 7 items passed, 2312 s
    FAIL  electrical   7 of 14 items passed, 3537 s
    PASS  parasitics   3 of 3 items passed, 3542 s
    FAIL  slack        42 of 49 items passed, 3549 s
    OPEN  placement    3 of 4 items passed, 3549 s
    PASS  corners      11 of 11 items passed, 3550 s
    PASS  ir           2 of 2 items passed, 3629 s

Against signoff-6w on the routed database ahead of the ECO:

- Setup now meets in both modes at every corner, and no port meets logic without a buffer. The command failed both pending rows, since nothing failed under them any more, and the rows were taken out.
- Hold misses by 48.3 ps at FF (548 endpoints), 36.2 ps at TT and 30.1 ps at SS in ``func``, and by the same worst figures in ``shift``, all in the loader's transpose buffer, behind the ECO's split clock leaves (eco-6z2 in ``route6.rst``). The scan inputs' shift misses of signoff-6w (-91.3 ps at SS) are gone.
- Slew: 232 pins over the limit at SS (1,092 before), the worst 1.36 ns at an AO22 input in row 0, PE 5.
- Placement: one cell outside its stripe (517 before), ``u_loader.select_column[7]_reg_QN_BUFx2_ASAP7_75t_L_A_Y_BUFx2_ASAP7_75t_R_A``.
- The rtl check, tried again in the whole run, stopped as before (the ``tool:`` row in ``signoff/pending``).
- The project's steps: the scan shift simulation flushed all 16 chains with no mismatch (``SCAN PASS``, 24,267 of 24,267 flip-flops), and its fault run caught the moved input; the four-state simulation passed. The targets script measured core skew 141.6 ps at SS and 108.6 ps at FF, insertion up to 565.0 ps at SS, SLVT 17.93%, core utilization 63.46%, stripes 66.46% to 68.01%, chains within 0.07%, 84.47% of the core flip-flops behind a gate, and no misplaced pin. The split leaves raised the skew from 119.2 ps.
- IR at SS (its own run, 92.9 mW): worst drop VDD 11.4 mV (1.81% of 0.63 V) and VSS 11.3 mV (1.79%); at FF (110.5 mW): VDD 11.6 mV (1.51% of 0.77 V) and VSS 13.0 mV (1.69%), all under the 2.4% limit at this load.

The run ended at 23:07, and the command's remaining lines were::

    PASS  exceptions   3 of 3 items passed, 6680 s
    OPEN  clocks       14 of 16 items passed, 6680 s
    PASS  sdc          21 of 21 items passed, 6681 s
    PASS  constrained  19 of 19 items passed, 6681 s
    PASS  macros       15 of 15 items passed, 6925 s
    PASS  routing      6 of 6 items passed, 7209 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 619 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pea (not signed off): 24 passed; failed: slack, electrical, record; open: rtl, placement, clocks; not applicable: frozen, antenna, rebuilt, levels

- ``clocks``: one clock pin of 24,270 is over the 60 ps limit at TT, ``u_loader.transpose[852]_reg/CLK`` at 60.8 ps, in both modes. signoff-6w had 22 over, the worst at 83.1 ps; the ECO's split of the loader's long leaves brought it down to this.
- ``record``: the run wrote its 17 figures to ``runs/signoff.csv`` (committed with this record, setup slack +2.955 ps, hold slack -48.28 ps, 97.1 mW), and failed the pending row that said no row existed, which was then taken out.
- IR maps of the command's own TT run (``make ir-maps``): worst drop VDD 10.9 mV (1.56%) and VSS 11.6 mV (1.65%), in ``eco6z2/ir_tt_VDD.png`` and ``eco6z2/ir_tt_VSS.png``.
- Of ``scripts/signoff.sh``'s nine steps, eight passed; the command, which fails, is the ninth. The command took 2 hours 13 minutes, most of it in the timing audits of the two modes.
