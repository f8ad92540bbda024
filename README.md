# Chattahoochee-PEA

Chattahoochee-PEA is the feature-tracking processor array of a drone vision chip's logic die: 6 rows of 8 SIMD processing elements, one 256 x 128 SRAM bank per row, a sequencer with a 256 x 32 program store, a window loader on a 128-bit pixel stream, a result reducer with a 256 x 64 result store on a 64-bit result stream, and an AHB-Lite control port on its own clock. It finds corners with a Harris score and tracks them by full-search block matching. It is built flat in ASAP7 for 900 MHz at the slow corner, with its own Yosys and OpenROAD flow driven by make.

![Signal routing M2 to M7 of run 10's final database (make gds-picture's script at 900 px)](runs/run10/final_signal.png)

The design is **not signed off**. Run 10 (`runs/route10.rst`) is `make signoff SIGNOFF_RECORD=1` from an empty build folder at commit c8c869e, with every stage at 10 threads: 3 h 30 min to the final database with a peak of 28.6 GB, then the hand-off views and the whole sign-off. On its final database sign-off passes setup, hold and signal slew in both modes at SS, TT and FF, and drc, lvs, the function checks and the IR drop at every corner. Skew and the stripe band meet their limits. Clock insertion misses 350 ps by 7.2 ps, and the clock-pin slew at TT misses 60 ps on 13 pins of the loader. `make signoff` took 5 h 47 min in all. Its sign-off run (signoff-10) ends in SIGNOFF FAIL with 25 checks passed: `rebuilt` fails since the committed views at c8c869e were still eco-7's, and `slack` and `electrical` fail only on pending rows that no longer had a miss under them. Both are corrected in the repository since. `clocks` stands open on the clock-pin slew.

The RTL is frozen at commit 9ce54e2: a later RTL change needs a reason from a report, a review or a failing test. Two changes since freeze, each with its reason, are listed in the specification (RTL freeze).

## Targets

Figures are from run 10 at commit c8c869e: its flow reports (synth-10 to eco2-10), its sign-off run (signoff-10) and `scripts/targets.sh` on its final database, run inside `make signoff`.

| Target (requirements) | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.111 ns | worst setup slack +22.8 ps at SS in func (sign-off), +210.3 ps at TT, +274.7 ps at FF | signoff-10 | met |
| Hold | 0 ps at every corner | worst hold slack +10.0 ps at FF, +16.6 ps at TT, +23.4 ps at SS in func; +9.5 ps at FF and +14.9 ps at TT in shift | signoff-10 | met |
| Fabric clock, asynchronous | 2.5 ns | no `hclk` miss in either mode | signoff-10 | met |
| Pixel stream budget | 445 ps in and out | timed by sign-off against the SDC budgets; worst port setup slack of the func SS model 149.6 ps (`make check-views`) | signoff-10 | met |
| Result stream budget | 555 ps in and out | as above | signoff-10 | met |
| AHB and interrupt budget | 1.1 ns | as above; worst hold slack of the func FF model 21.5 ps at `hresetn` | signoff-10 | met |
| Modes | func, shift at 100 MHz | both timed at TT, SS and FF by sign-off | signoff-10 | met |
| Full scan | 16 chains within 5% | 16 chains of 1,512 to 1,526 flip-flops (0.92%); every chain flushed at gate level on the final netlist (`make scan-shift`, and the moved-input fault is caught) | dpl-10, signoff-10 | met |
| Clock gating throughout | every enabled group | 1,883 clock gates (279 copies in the tree); 84.3% of the core flip-flops behind a gate (the PE operand selects load every cycle and are not gated) | final-10 | met |
| Skew in the core domain | 80 ps | 68.6 ps at SS, 57.0 ps at FF | final-10 | met |
| Clock insertion at SS | about 300 ps, at most 350 ps | 357.2 ps | final-10 | missed |
| Clock-pin slew | 60 ps at TT | 70.2 ps at TT at a transpose-pair flip-flop of the loader, 13 of 24,312 clock pins over | signoff-10 | missed |
| SLVT share of cells | at most 28% | 20.4% | final-10 | met |
| Outline | 1.5:1, notch 1/3 x 1/4 at the northeast | 303.10 x 202.77 um die, notch 100.33 x 50.22 um, held at its freeze size | floorplan-10 | met |
| Starting utilization | 52% | 52.3% at the floorplan; stripes 52.7% to 53.8% on the final database, in their band of 49% to 61% | synth-10, final-10 | met |
| Edges | pixels west; results, AHB, clocks south | no pin off its edge (`scripts/targets.sh`) | final-10 | met |
| Layers | M1-M7 signal, M8-M9 power | routed on M2 to M7 without a DRC violation (router and sign-off drc), power grid to M9 | signoff-10 | met |
| Static IR drop | 3% at 1.25 x power-virus power (2.4% at 1 x) | at the power-virus load: 1.55% VDD and 1.38% VSS at TT, 1.72% VDD and 1.67% VSS at SS (83.5 mW), 1.57% and 1.26% at FF (95.6 mW) | signoff-10 | met |
| Operand latency | within 4 cycles | 3 cycles, RTL assertion | signoff-10 bench | met |
| NEWS transfer, accumulate add | one cycle | RTL assertions | signoff-10 bench | met |
| Load of the windows of a pass | 1,280 cycles | 960 (48 windows), 1,280 at 8 rows | bench, rows8 | met |
| Search after the load | 5,400 cycles | 5,315 (to the interrupt), model 5,310 | bench | met |
| Coverage | 90% of lines and branches | sign-off coverage passes (4 of 4) | signoff-10 | met |
| Size | about 141,000 cells at PE_ROWS = 6 (corrected estimate; the first estimate of 52,000 did not allow for the 381 flip-flops a PE needs) | 143,126 cells | synth-10 | met, see runs/sizing.rst |

Runs are described in `runs/`. Figures rest on the typical-only Liberty views of the fakeram macros, so SRAM timing and power figures are estimates.

## Using it

The project needs the tools on this machine's path: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (also `.ci/run`): sign-off lock, design, bench, mutants and coverage, the model's self-check, the four-state simulation, the flow through global placement with the floorplan check, and early sign-off on the placed database. It ends with a line `N passed, M failed`. |
| `make place`, `make cts` | Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/pea/`; then the clock tree (`8_cts_tree.odb`) and its repair (`8_cts.odb`). |
| `make route`, `make eco`, `make final` | Global and detailed routing, the scripted ECO stage in two rounds (the second on the first's extracted parasitics, a copy where nothing is left), and the final database, netlist and GDS. |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` on the whole configuration and the project's own checks (`scripts/signoff.sh`). It runs outside CI, from the project's checkout, where the sign-off finds the locked limits to compare. With `SIGNOFF_RECORD=1` the command writes its figures to `runs/signoff.csv` (`--record`), to be committed. |
| `make bench`, `make mutants`, `make coverage` | The sign-off function checks alone. |
| `make fourstate`, `make rows8`, `make model-check`, `make scan-shift` | The project's own checks: no unknown control output after reset (Icarus), the workload at 8 rows, the model against a direct computation, and a gate-level flush of every scan chain (`make scan-shift-fault` shows it failing on a moved scan input). |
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

- Clock insertion: 357.2 ps at SS against 350 ps. Each flip-flop's clock passes nine stages; a tree of four-way nodes took 29 ps off after the tree stage but added skew (cts-10q, `runs/route10.rst`).
- Clock-pin slew: 70.2 ps at TT against 60 ps on 13 pins, led by the loader's transpose pairs, which the ECO's leaf split no longer takes (its span threshold predates the compact loader).
- Run 10's verdict also counts checks that the committed files, not the design, failed: the hand-off views were still eco-7's at c8c869e (`rebuilt`; run 10's views are now committed and `signoff run --only rebuilt` passes on run 10's build), and seven pending rows named misses that run 10 no longer has (now removed). Run 10 ran in a work tree outside the project's own folder, so the sign-off found no lock to compare (`lock` N/A); the release run must start in the project's checkout.
- The grid before the hot-spot straps has no routed database: its global-route stage stops with EST-0104 in the first repair round's hold repair (four tries in `runs/route10.rst`). Its drop figures are the estimates of `runs/ir_grid.rst`.
- The flow's repairs load SS and FF, not TT.
- Release 1.0 is not made; it waits for a clean `make signoff` from the checkout with insertion and clock-pin slew closed or their rows standing.
- Two mutants survive the bench; `tb/README.rst` gives the reasoning why neither can be seen at the ports.
