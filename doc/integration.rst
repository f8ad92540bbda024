Chattahoochee-PEA integration notes
===================================

``pea`` is a flat ASAP7 hard block of 303.102 x 202.770 um with a notch of 100.332 x 50.220 um at its northeast corner, kept free for the sensor tier's TSV landing field. It has 322 signal pins on its west and south edges, routes its signals on M2 to M7, and carries its supply on M8 and M9 meshes fed from its own VDD and VSS bumps. The core runs on ``core_clk`` (900 MHz at SS) and the AHB-Lite slave on ``hclk`` (400 MHz), which are asynchronous. The ports, the protocols and the register map are given in the interface reference (Ports, Streams, AHB-Lite slave), and the function in the specification.

The figures on this page come from the views that ``make handoff`` wrote from the final database of run 14, which is run 13's routed database through the ECO again, now with copies of the clock gates whose flip-flops see a slow edge, after its two ECO rounds eco-14 and eco2-14 with the inputs of commit 1041835 (runs, Run 14). Run 13 is run 12's netlist and placement through the tree, routing and ECO stages with the clock above the leaves routed from M5. After extraction the flow's own report gives setup slack of +9.6 ps at SS, hold slack of +6.2 ps at FF and +25.1 ps at SS, and no slew or capacitance miss. The sign-off figures of this database, its slack, IR drop and whatever it leaves open, are given in the record of run 14. A figure below that comes from an earlier database names it.

Views
-----

``make handoff`` reads the final database (``HANDOFF_ODB``, by default ``build/pea/final.odb``) and writes every view into ``build/pea/handoff/``. ``make views`` copies the abstract, the timing models and the clock arrival files into ``views/``, where they are committed. Sign-off compares the committed views with the ones just rebuilt (``[[rebuilt]]`` in ``signoff/pea.toml``), so ``make handoff`` must run on the final database ahead of the sign-off command. ``make check-views`` loads each committed view once (see Checking the views).

======================================  ==========  ===========================================================
File                                    Committed   Content
======================================  ==========  ===========================================================
``pea.lef``                             views/      abstract: outline, signal and supply pins, obstructions
``pea_MODE_CORNER.lib``                 views/      timing model, modes func and shift, corners SS, TT and FF
``pea_MODE_CORNER_clocks.sdc``          views/      clock arrival at the registers, for each model
``pea.gds``                             no          the final stage's GDS (SRAMs as empty cells)
``pea.v``                               no          netlist without supply pins or physical-only cells
``pea_power.v``                         no          netlist with supply pins and every cell
``pea_SS.spef`` and the TT and FF ones  no          parasitics of the final layout
``pea_func.sdc``, ``pea_shift.sdc``     no          the SDC of each mode, as signed off
======================================  ==========  ===========================================================

ASAP7 has one set of extraction rules, so the three SPEF files are the same extraction (hard links). ``HANDOFF_SPEF`` names an existing extraction to use instead. On run 14's final database ``make handoff`` took about 16 minutes. Its logs do not record memory. The GDS and netlists name the block ``pea`` and the SRAMs by their platform names (see Macros).

Each timing model was written in an OpenROAD session of its own, with one corner loaded and the parasitics read, by ``write_timing_model``. With several corners loaded the fast model takes the slow corner's clock-to-output and hides hold misses at the parent. The models are written from a run-time copy of the mode's SDC in which the clock ports have no driving cell, since ``write_timing_model`` counts the clock port's driving cell into every arc. Every arc therefore starts at the clock pin itself, and the parent's own clock driver adds to it.

Outline and notch
-----------------

The die is a rectilinear polygon of six corners. The abstract has the bounding box as its size, and every obstruction layer (M1 to M9 and the base layers) covers the notched outline only, as two rectangles:

=====================  =========================================
Rectangle              Corners (um, from the die's lower left)
=====================  =========================================
south part             (0, 0) to (303.102, 152.550)
north part             (0, 152.550) to (202.770, 202.770)
notch, free            (202.770, 152.550) to (303.102, 202.770)
=====================  =========================================

The notch holds no metal of the block on any layer, no pin and no bump. The block's own routing obstruction starts 0.1 um inside the core's notch, so no wire, strap or fill comes within 0.98 um of the die's notch edges. The parent owns the notch for the landing field, and it must keep its own wiring over the rest of the block above M9, since M1 to M9 are obstructed there.

Pins
----

The signal pins lie on the west and south edges on routing tracks, alternating between the two layers of their edge, each a stub of 0.192 um into the block. There is no pin on the north or east edge, so none on the notch edges. Positions are the pin centres along the edge, in um from the die's lower left corner.

===============================================================  ======  ===================  ======
Ports                                                            Edge    Along the edge (um)  Layers
===============================================================  ======  ===================  ======
``pix_valid``, ``pix_last``, ``pix_ready``, ``pix_data[127:0]``  west    69.9 to 133.1        M4, M6
``hclk``, ``hresetn``, ``ahb_*``, ``irq``                        south   106.7 to 136.4       M5, M7
``core_clk``, ``core_rst_n``, ``scan_en``                        south   137.0 to 138.7       M5, M7
``scan_in[15:0]``, ``scan_out[15:0]``                            south   139.5 to 166.1       M5, M7
``res_valid``, ``res_last``, ``res_ready``, ``res_data[63:0]``   south   166.8 to 196.3       M5, M7
===============================================================  ======  ===================  ======

The west edge carries 131 pins (66 on M4, 65 on M6) and the south edge 191 (97 on M5, 94 on M7). ``core_clk`` is on M5 centred at x = 136.956 and ``hclk`` on M5 centred at x = 106.716. Every output is driven by a register through a port buffer, and every input meets one buffer or register before any logic.

Supply
------

``VDD`` (USE POWER) and ``VSS`` (USE GROUND) are pins on the M9 straps of the block's mesh: 30 VDD and 29 VSS straps, 1.6 um wide, vertical, each net at a 10 um pitch, from y = 7.285 to 198.885 um where no notch is above them. M8 carries the horizontal straps of the same mesh, and the grid reaches the cell rails through M7, M6 and M5 (floorplan reference, Power grid).

The block is fed from bumps on its own M9. VDD and VSS bumps alternate in a checkerboard at a 50 um pitch, centred on the die, each with a 20 x 20 um landing that contains two M9 straps and two M8 straps of its own net. There are 11 of each, since the two sites whose landing touches the notch are left out.

=================  =======================================================================
Bump centres       x = 26.551 + 50 i (i = 0 to 5), y = 26.385 + 50 j (j = 0 to 3), in um
VDD                i + j even
VSS                i + j odd
Left out           (226.551, 176.385) and (276.551, 176.385), over the notch
=================  =======================================================================

IR-drop budget
--------------

The block's sign-off checks static drop against 3% of the supply per rail at 1.25 times the power-virus power, with ideal sources at the four strap crossings of each bump landing (``signoff/pea.bumps.toml``). The power-virus load keeps every PE switching, five of the six row banks reading and the last written every cycle (specification, Power-virus program).

The figures are those of run 14's sign-off (signoff-14), at TT from the command's own run and at SS and FF from runs of its power and IR checks at those corners:

=========  =============  ============  ===================
Corner     Virus power    Drop, VDD     Drop, VSS
=========  =============  ============  ===================
TT         86.3 mW        1.41%         1.38%
SS         83.9 mW        1.71%         1.67%
FF         96.0 mW        1.22%         1.30%
=========  =============  ============  ===================

The worst drop lies at bank 0's supply pins (at FF on VSS, beside a leaf clock buffer of row 0, 1.30%). At 1.25 times the power-virus power the drop is 2.14% (VDD) and 2.09% (VSS) at SS, the worst corner, since static drop is linear in current. In a hierarchy the 3% is shared out between the levels, since their drops add: the block's own drop was judged against the whole 3% only because its bumps land directly on its M9. A parent that feeds the block through its own grid, a package path or bumps of another pitch must hold the sum within 3%, and with the block's figures above that leaves 0.86 points of VDD and 0.91 of VSS for everything between the supply and the block's M9 at 1.25 times the power-virus power.

Clocks
------

Port budgets
~~~~~~~~~~~~

The budgets are the time taken outside the block, counted from the clock edge as the block's registers see it, which is the mean arrival of the clock at them (the ``at_mean_arrival`` reference of the SDC). Minimum delays are 0 for every port. Uncertainty is 35 ps for setup and 8 ps for hold, and the block's SDC applies 5% derates early and late (10% on the SRAMs).

=====  ==========  ========  ==================================================================  ============  =======
Mode   Clock       Period    Ports                                                               Budget        Load
=====  ==========  ========  ==================================================================  ============  =======
func   core_clk    1.111 ns  ``pix_valid``, ``pix_data``, ``pix_last`` in, ``pix_ready`` out      445 ps        4 fF
func   core_clk    1.111 ns  ``res_ready`` in, ``res_valid``, ``res_data``, ``res_last`` out     555 ps        10 fF
func   hclk        2.5 ns    ``ahb_*`` and ``hresetn`` in, ``ahb_hreadyout``, ``ahb_hresp``,     1.1 ns        4 fF
                             ``ahb_hrdata``, ``irq`` out
shift  both        10 ns     ``scan_in`` in, ``scan_out`` out, against core_clk                   2.0 ns        4 fF
=====  ==========  ========  ==================================================================  ============  =======

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the block's own sign-off. ``core_rst_n`` is asynchronous and bounded to one core period (one shift period in shift), with no hold relation. ``scan_en`` is held at 0 in func and at 1 in shift. In shift the functional ports, and in func the scan ports, are bounded to their mode's period only. ``ahb_htrans[0]`` is not read, so it has no arc.

Clock arrival at the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree inside the block delays each clock from its pin to the registers. The table gives that arrival in the func models, without a driving cell on the clock pin, from the ``_clocks.sdc`` files (earliest, mean and latest register) and from the models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rise), for run 14.

========  ======  ===========  =======  ===========  ========================  ========================
Clock     Corner  Earliest     Mean     Latest       Model tree path, min      Model tree path, max
========  ======  ===========  =======  ===========  ========================  ========================
core_clk  SS      262.1 ps     296.6    319.1        254.2                     329.3
core_clk  TT      200.5        230.4    250.7        194.8                     257.7
core_clk  FF      165.8        193.2    212.7        161.4                     218.7
hclk      SS      57.7         62.2     65.2         54.0                      69.2
hclk      TT      43.5         46.6     49.7         41.0                      52.5
hclk      FF      36.0         38.4     41.5         34.0                      43.8
========  ======  ===========  =======  ===========  ========================  ========================

core_clk reaches 24,184 registers and hclk 133 (SRAM clock pins are not counted). The shift models give the same arrival, since the clock gates pass the clock in both modes. The core_clk registers' arrivals span 57.0 ps at SS, 50.2 ps at TT and 46.9 ps at FF, and the hclk ones 7.5 ps at SS. That span is not the specification's skew figure. The skew is measured by the project's target script over every core register and SRAM clock pin, with the func SDC, its derates and the clock port's driving cell, and run 14's figure is given with its sign-off (runs, Run 14).

What the parent must balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parent's registers that talk to the block must be clocked at the block's mean register arrival, that is, the parent's tree must deliver ``core_clk`` to the block's pin the mean arrival earlier than to those registers (297 ps at SS, 193 ps at FF), and ``hclk`` 62 ps and 38 ps earlier. Timed with propagated clocks, the models' arcs already hold the tree inside, so the parent's slack is right whatever its tree does. Timed with ideal clocks, OpenSTA takes the model's clock tree path off its arcs, as if the registers sat at the pin. A parent that builds its tree with OpenROAD can read the tree paths from the models (``clock_tree_synthesis -insertion_delay``). The ``_clocks.sdc`` files give the mean arrival as ``set_clock_latency -source``: applied to a virtual clock for the outside registers, it times the models against the budgets above exactly as the block was signed off, which is how ``make check-views`` uses it.

Resets
------

``core_rst_n`` (core domain, ``core_clk``) is asserted asynchronously at any time and enters one ``pea_reset_sync``, which releases the core two ``core_clk`` edges after the pin rises. The crossing stays in reset for 16 more cycles, and the core-ready flag rises at the 20th edge after the pin rises. ``pix_ready``, ``res_valid`` and the core-ready flag clear asynchronously, so no stream transfer is taken in the cycle the reset starts. SRAM contents are kept, since their chip enables are gated by the synchronized reset. ``core_clk`` must run for the release to complete.

``hresetn`` (host domain, ``hclk``) is asserted asynchronously and must be released synchronously to ``hclk`` by the AMBA system, within the AHB input budget of 1.1 ns; it has no synchronizer in the block. An access in the first ``hclk`` cycle after its release is taken.

The two resets are independent and may be released in either order. The request toggle has a defined value only after a host reset that spans two hclk edges at which the core-ready bit reads low, so a four-state simulation needs the resets to overlap by about four hclk cycles after ``core_rst_n`` falls. In silicon any start value is followed by the core. Until the core is ready, seen through the core-ready synchronizer on the hclk side, every AHB access to the core ends with ERROR, and an access in flight when ``core_rst_n`` falls ends with ERROR and may have taken effect, unless its acknowledge reaches the hclk side before the core-ready bit falls there. What each reset alone clears, and the outcome of each access across a reset, are in the specification (Clocks and resets) and the interface reference (Where requests meet). For scan, both resets are applied and released before shifting and stay deasserted during shift.

Scan
----

``scan_en`` high selects the scan inputs of every flip-flop and opens every clock gate through its test enable. The tester runs both clocks at 100 MHz from the same edge. ``scan_in[k]`` feeds chain *k* and ``scan_out[k]`` is its last element's QN. Each stage inverts, since the ASAP7 scan flip-flop has only QN.

=========  =================================================================================
Item       Value
=========  =================================================================================
Chains     16, of 1,514 to 1,526 flip-flops (0.79% apart) in runs 12 to 14, from the scan stitching
           stage's report (``build/pea/reports/scan_stitch.txt``)
Chain 0    starts with the 132 hclk flip-flops of the AHB slave, then a ``DLLx1_ASAP7_75t_L``
           lockup latch clocked by hclk (``scan_lockup_latch``), then core flip-flops
Not in     the two stages of ``pea_reset_sync``
Port wire  at most 44.5 um from ``scan_in`` to its chain's first flip-flop and 71.6 um from
           the last flip-flop to ``scan_out``, in run 12 (runs 13 and 14 keep its placement)
Budgets    2.0 ns in and out at 10 ns against core_clk, minimum 0
=========  =================================================================================

The three flip-flops that ``core_rst_n`` clears asynchronously shift through ``AO22x1`` scan multiplexers. The order of every chain is written by the scan stitching stage to ``build/pea/reports/scan_chains.txt``, which the pattern generator needs. ``make scan-shift`` flushes every chain on the final netlist.

Macros
------

===================  =====  ===============================  =====================================
Macro                Count  Use                              Model
===================  =====  ===============================  =====================================
``fakeram_256x128``  6      row banks                        ASAP7 fakeram, typical view only
``fakeram_256x64``   1      result store                     ASAP7 fakeram, typical view only
``fakeram7_256x32``  1      program store                    ASAP7 fakeram, typical view only
===================  =====  ===============================  =====================================

The platform ships one typical Liberty view of each SRAM, which the block uses at every corner with derates of 10% in place of 5%. No SRAM pin reaches a port, so the models' port arcs do not pass through an SRAM, but the block's internal timing and power near the SRAMs are estimates. The GDS holds the SRAMs as empty cells with their LEF outline and pins, since the platform has no layout for them: the chip's GDS merge must supply theirs.

Checking the views
------------------

``make check-views`` loads each committed view once. The abstract is read in OpenROAD with the ASAP7 technology LEF: it must hold macro ``pea`` of class BLOCK, every signal pin on M4 to M7 on its own edge, ``VDD`` and ``VSS`` on M9, obstructions on M1 to M9 and a free notch. Each timing model is read in OpenSTA, linked under a one-instance wrapper, and timed against the budgets above with the outside registers on virtual clocks at the mean arrival of its ``_clocks.sdc``: every budgeted port needs a setup and a hold path. The pins of every model must equal the abstract's, by name and direction. With ``VIEWS_FAULT=lef`` the abstract loses pin ``pix_valid``, and with ``VIEWS_FAULT=liberty`` the SS func model is cut in half; the check must then fail.

The worst port slack of the models of run 14, from that check:

================  ===========================  =========================
Model             Worst setup slack            Worst hold slack
================  ===========================  =========================
pea_func_SS.lib   168.2 ps at ``res_ready``    70.8 ps at ``ahb_hwdata[14]``
pea_func_TT.lib   263.2 ps at ``res_ready``    45.5 ps at ``ahb_hwdata[21]``
pea_func_FF.lib   315.6 ps at ``res_ready``    29.2 ps at ``ahb_hwdata[21]``
pea_shift_SS.lib  7674.9 ps at ``scan_in[0]``  69.4 ps at ``scan_in[2]``
pea_shift_TT.lib  7744.5 ps at ``scan_in[0]``  48.9 ps at ``scan_in[7]``
pea_shift_FF.lib  7782.4 ps at ``scan_in[0]``  37.3 ps at ``scan_in[7]``
================  ===========================  =========================

No port path of the models misses in either mode. On eco-7's views the shift models did not agree with the block's sign-off: its run signoff-7p on that database read a hold miss of 21.2 ps at TT and 23.2 ps at FF from ``scan_in[3]`` into its chain's first flip-flop, where eco-7's models gave +25.7 ps and +14.6 ps. The cause was not traced, and run 14's models have not yet been compared with its sign-off (What is open).

What is open
------------

- The views come from run 14's final database, on which the block's sign-off command passes (SIGNOFF PASS): setup and hold in both modes at every corner, clock-pin slew (56.2 ps at TT against 60 ps), signal slew and IR drop. Clock insertion misses the specification's limit (357.4 ps at SS against 350 ps), a figure that the command does not judge. Skew is 63.1 ps at SS against 80 ps. Details are in the run record (runs, Run 14).
- In shift, OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, so the shift models are written with ``scan_en`` held at 1 on the scan flip-flops' select pins alone and the clock gates left free. The signed-off shift SDC holds the port itself.
- On eco-7 the shift models' hold slack at ``scan_in`` was 37 to 47 ps better than sign-off's flat figure on the same database (Checking the views). Until the cause is traced, a parent must take the scan inputs' hold from the block's sign-off and not from the models.
- The abstract has no antenna figures on its pins. A parent net that reaches a pin on a long wire must be checked for antennas on the merged layout.
- The SRAM views are typical only, as above.
