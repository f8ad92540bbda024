# Chattahoochee-PEA

Chattahoochee-PEA is the feature-tracking processor array of a drone vision chip's logic die: 6 rows of 8 SIMD processing elements, one 256 x 128 SRAM bank per row, a sequencer with a 256 x 32 program store, a window loader on a 128-bit pixel stream, a result reducer with a 256 x 64 result store on a 64-bit result stream, and an AHB-Lite control port on its own clock. It finds corners with a Harris score and tracks them by full-search block matching. It is built flat in ASAP7 for 900 MHz at the slow corner, with its own Yosys and OpenROAD flow driven by make.

![Signal routing M2 to M7 of run 14's final database (make gds-picture's script at 900 px)](runs/run14/final_signal.png)

The sign-off command passes on run 14 (`runs/route14.rst`): SIGNOFF PASS with 30 checks passed, lock, rebuilt, slack and clocks among them (signoff-14). Run 14 takes run 13's routed database (`runs/route13.rst`; run 12's netlist and placement, the RTL of the host reset's change to the slave's state) through the ECO again at 12 threads, now with a copy of each clock gate whose flip-flops see a slow edge; its ECO rounds ran with the inputs of commit 1041835. Its views were committed, and `make signoff SIGNOFF_RECORD=1` then ran the sign-off command and the project's own checks on that database. Setup and hold pass in both modes at every corner, and the clock-pin slew at TT is 56.2 ps against 60 ps (run 13: 68.9 ps on 21 pins). One target of the specification that the command does not judge is missed: clock insertion is 357.4 ps at SS against 350 ps, 0.3 ps later than run 13 and 0.2 ps over run 10's 357.2 ps; it stands in `signoff/pending` with its cause. Skew at SS is 63.1 ps against 80 ps. Release 1.0 is not made (Open items).

The RTL is frozen at commit 9ce54e2: a later RTL change needs a reason from a report, a review or a failing test. Four changes since freeze, each with its reason, are listed in the specification (RTL freeze). The last two, the crossing's reset handling and the host reset's path to the slave's state, were reviewed after they were first written (twice and once), and each finding is a row of `doc/design_review.rst`.

## Targets

Figures are from run 14: its flow reports (eco-14 and eco2-14; detailed placement to detailed routing are run 13's, dpl-13 to drt-13, and synthesis and global placement run 12's), its sign-off run (signoff-14) and `scripts/targets.sh` on its final database, run inside `make signoff`.

| Target (requirements) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.111 ns | worst setup slack +9.6 ps at SS in func (sign-off), +222.3 ps at TT, +282.9 ps at FF | signoff-14 | met |
| Hold | 0 ps at every corner | worst hold slack +6.2 ps at FF, +16.4 ps at TT and +25.2 ps at SS in func; +6.2, +16.1 and +24.3 ps in shift | signoff-14 | met |
| Fabric clock, asynchronous | 2.5 ns | no `hclk` miss in either mode | signoff-14 | met |
| Pixel stream budget | 445 ps in and out | timed by sign-off against the SDC budgets; worst port setup slack of the func SS model 168.2 ps (`make check-views`) | signoff-14 | met |
| Result stream budget | 555 ps in and out | as above | signoff-14 | met |
| AHB and interrupt budget | 1.1 ns | as above; worst hold slack of the func FF model 29.2 ps at `ahb_hwdata[21]` | signoff-14 | met |
| Modes | func, shift at 100 MHz | both timed at TT, SS and FF by sign-off | signoff-14 | met |
| Full scan | 16 chains within 5% | 16 chains of 1,514 to 1,526 flip-flops (0.79%); every chain flushed at gate level on the final netlist (`make scan-shift`, and the moved-input fault is caught) | dpl-13, final-14 | met |
| Clock gating throughout | every enabled group | 2,169 clock gates on the final database, copies made by the tree and the ECO included; 84.3% of the core flip-flops behind a gate (the PE operand selects load every cycle and are not gated) | final-14 | met |
| Skew in the core domain | 80 ps | 63.1 ps at SS, 51.4 ps at FF | final-14 | met |
| Clock insertion at SS | about 300 ps, at most 350 ps | 357.4 ps (run 13: 357.1 ps) | final-14 | missed |
| Clock-pin slew | 60 ps at TT | 56.2 ps at TT at `u_loader.gen_line[1].gen_column[1].pair_value[1]_reg/CLK`, none of 24,317 clock pins over (run 13: 68.9 ps, 21 pins) | signoff-14 | met |
| SLVT share of cells | at most 28% | 21.1% | final-14 | met |
| Outline | 1.5:1, notch 1/3 x 1/4 at the northeast | 303.10 x 202.77 um die, notch 100.33 x 50.22 um, held at its freeze size | floorplan-12 | met |
| Starting utilization | 52% | 52.1% at the floorplan; stripes 52.5% to 53.5% on the final database, in their band of 49% to 61% | synth-12, final-14 | met |
| Edges | pixels west; results, AHB, clocks south | no pin off its edge (`scripts/targets.sh`) | final-14 | met |
| Layers | M1-M7 signal, M8-M9 power | routed on M2 to M7 without a DRC violation (router and sign-off drc), power grid to M9 | signoff-14 | met |
| Static IR drop | 3% at 1.25 x power-virus power (2.4% at 1 x) | at the power-virus load: 1.41% VDD and 1.38% VSS at TT (86.3 mW), 1.71% VDD and 1.67% VSS at SS (83.9 mW), 1.22% and 1.30% at FF (96.0 mW) | signoff-14 | met |
| Operand latency | within 4 cycles | 3 cycles, RTL assertion | bench | met |
| NEWS transfer, accumulate add | one cycle | RTL assertions | bench | met |
| Load of the windows of a pass | 1,280 cycles | 960 (48 windows), 1,280 at 8 rows | bench, rows8 | met |
| Search after the load | 5,400 cycles | 5,315 (to the interrupt), model 5,310 | bench | met |
| Coverage | 90% of lines and branches | 707 of 707 lines, 247 of 248 branches (`signoff run --only coverage`) | coverage | met |
| Size | about 141,000 cells at PE_ROWS = 6 (corrected estimate; the first estimate of 52,000 did not allow for the 381 flip-flops a PE needs) | 140,671 cells | synth-12 | met, see runs/sizing.rst |

Runs are described in `runs/`. Figures rest on the typical-only Liberty views of the fakeram macros, so SRAM timing and power figures are estimates.

## Using it

The project needs the tools on this machine's path: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (also `.ci/run`): sign-off lock, design, bench, mutants and coverage, the model's self-check, the four-state simulation, the crossing test, the flow through global placement with the floorplan check, and early sign-off on the placed database. It ends with a line `N passed, M failed`. |
| `make place`, `make cts` | Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/pea/`; then the clock tree (`8_cts_tree.odb`) and its repair (`8_cts.odb`). |
| `make route`, `make eco`, `make final` | Global and detailed routing, the scripted ECO stage in two rounds (the second on the first's extracted parasitics, a copy where nothing is left), and the final database, netlist and GDS. |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` on the whole configuration and the project's own checks (`scripts/signoff.sh`). It runs outside CI, from the project's checkout, where the sign-off finds the locked limits to compare. With `SIGNOFF_RECORD=1` the command writes its figures to `runs/signoff.csv` (`--record`), to be committed. |
| `make bench`, `make mutants`, `make coverage` | The sign-off function checks alone. |
| `make fourstate`, `make crossing`, `make rows8`, `make model-check`, `make scan-shift` | The project's own checks: no unknown control output after reset (Icarus), the crossing's reset rules with resets swept near the edges (Icarus, `tb/README.rst`), the workload at 8 rows, the model against a direct computation, and a gate-level flush of every scan chain (`make scan-shift-fault` shows it failing on a moved scan input). |
| `make targets`, `make ir-maps`, `make check-floorplan` | Figures that the sign-off command does not measure: insertion and skew per corner, SLVT share, utilization over the notch and per stripe, chain balance, clock-gated share, pin edges, and IR maps per rail from a sign-off run. `TARGETS_FAULT` runs each on a damaged input. |
| `make handoff`, `make views`, `make check-views` | The hand-off views of the final database (GDS, abstract LEF, timing models per mode at SS, TT and FF, netlists, SPEF, SDC) in `build/pea/handoff/`, rebuilt when the content of its inputs changes; the LEF and models copied into `views/` to be committed; each committed view loaded once (`VIEWS_FAULT=lef` or `liberty` loads a damaged copy and must fail). `doc/integration.rst` is the reference for the chip team. |
| `make cases` | Regenerates `tests/cases/` from the model. |

The project needs the installed `signoff` command, which is the project's sign-off; only its `SIGNOFF PASS` counts as signed off.

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its instruction set, pipeline, programs and sizes.
- `doc/interface.rst`: ports, stream protocols, registers, and the outcome wherever requests meet.
- `doc/floorplan.rst`: outline, macros, stripes, pins and power grid, derived from the synthesis.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/integration.rst`: pins, budgets, clocks, resets, scan, supply and IR budget for integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Every open item of the sign-off stands in `signoff/pending` with its figure and cause. The history of earlier open items is in `runs/history.rst`.

- Clock insertion: 357.4 ps at SS against 350 ps on run 14 (357.1 ps on run 13, 370.2 ps on run 12, 357.2 ps on run 10). The latest sink hangs on a tile net that the ECO's last round routed again after resizing one of its gates, with 0.33 kOhm between its driver and its gates where the first round's route had 0.08 kOhm; no later round times it. A trial of the second round without the late-driver resizes, run after the sign-off and not signed off, read 355.3 ps of insertion, 61.0 ps of skew and hold +6.6 ps at FF; keeping that rule to the first round is the next step (`runs/route14.rst`).
- The ECO's gate-copy limit is read at SS (74 ps), while the clock-pin limit is 60 ps at TT, which the flow does not time; at one leaf the TT figure was 0.88 of the SS one, so the SS limit is not a bound at TT (`runs/route14.rst`, review row E1 of `doc/design_review.rst`).
- The review of the ECO's gate copies found three more faults, none mended: a round does not judge its tile nets again after its copies add loads to them (E2), a round times the copied gate's net on its stale routed parasitics until its own extraction (E3, shared with the leaf split), and the gate is not moved to the centre of the half it keeps (E4).
- `flow/settings.tcl` still sets `clock_bottom_layer` (M4), which no stage reads since the routing stages take `clock_route_bottom_layer` from `flow/route_settings.tcl`; it is left in place because a change to `settings.tcl` redoes every stage.
- The crossing's residual weaknesses found by review and not removed: an SRAM enable gated by the asynchronous reset assertion (rows X4 and Y1 of `doc/design_review.rst`), the two reset registers that sample an asynchronous assertion, each with a cycle to resolve (X5), and a host reset held at one edge that misses `ahb_hreadyout`, which delays the first access after release by a cycle, or until the access in progress ends if it misses the slave (Z2).
- The grid before the hot-spot straps has no routed database: its global-route stage stopped with EST-0104 in run 10's time. The global-route change of run 11 removes that cause in the main flow, but the before grid was not routed again. Its drop figures are the estimates of `runs/ir_grid.rst`.
- The flow's repairs load SS and FF, not TT.
- Release 1.0 is not made. signoff-14 passed from the checkout, but on a build folder whose stages before the ECO were kept from runs 12 and 13; the release waits for the whole flow and `make signoff` from an empty build folder, with the items above closed or their rows standing.
- Two mutants survive the bench; `tb/README.rst` gives the reasoning why neither can be seen at the ports.
