# Chattahoochee-PEA

Chattahoochee-PEA is the feature-tracking processor array of a drone vision chip's logic die: 6 rows of 8 SIMD processing elements, one 256 x 128 SRAM bank per row, a sequencer with a 256 x 32 program store, a window loader on a 128-bit pixel stream, a result reducer with a 256 x 64 result store on a 64-bit result stream, and an AHB-Lite control port on its own clock. It finds corners with a Harris score and tracks them by full-search block matching. It is built flat in ASAP7 for 900 MHz at the slow corner, with its own Yosys and OpenROAD flow driven by make.

![Placed layout, run place-6](runs/place6/placed.png)

The design is **not signed off**. It has been taken through global placement and scan stitching; detailed placement did not finish in its first run. Clock tree, routing, GDS, power, IR drop and the full sign-off run are still to come, and the targets that need them are open below.

## Targets

| Target (requirements) | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.111 ns | +2.1 ps slack after global placement, ideal clocks | place-6, 0366f45 | open: not routed |
| Hold at FF | 0 ps | not measured (no clock tree) | | open |
| Fabric clock, asynchronous | 2.5 ns | met in the same timing run | place-6, 0366f45 | open: not routed |
| Pixel stream budget | 445 ps in and out | constrained; early sign-off sdc | early-6, 0366f45 | constrained |
| Result stream budget | 555 ps in and out | constrained; early sign-off sdc | early-6, 0366f45 | constrained |
| AHB and interrupt budget | 1.1 ns | constrained; early sign-off sdc | early-6, 0366f45 | constrained |
| Modes | func, shift at 100 MHz | both SDCs read by early sign-off | early-6, 0366f45 | constrained |
| Full scan | 16 chains within 5% | 16 chains, 1,380 or 1,381 flops, 0.07% | place-6, 0366f45 | met |
| Clock gating throughout | every enabled group | 459 clock gates at 8 rows; share not yet measured | | open |
| Skew in the core domain | 80 ps | not measured (no clock tree) | | open |
| SLVT share of cells | at most 28% | 22.9% after synthesis | synth-6, e8794b1 | met at synthesis |
| Outline | 1.5:1, notch 1/3 x 1/4 at the northeast | 294.57 x 197.10 um die, notch 97.47 x 48.87 um | place-6, 0366f45 | met |
| Starting utilization | 52% | 52.0% | place-6, 0366f45 | met |
| Edges | pixels west; results, AHB, clocks south | checked by scripts/check_floorplan.tcl | place-6, 0366f45 | met |
| Layers | M1-M7 signal, M8-M9 power | set in the flow; not routed yet | | open |
| Static IR drop | 3% at 1.25 x power-virus power (2.4% at 1 x) | not measured (no routed database) | | open |
| Operand latency | within 4 cycles | 3 cycles, RTL assertion | sign-off bench, 7e298f9 | met |
| NEWS transfer, accumulate add | one cycle | RTL assertions | sign-off bench, 7e298f9 | met |
| Load of the windows of a pass | 1,280 cycles | 960 (48 windows), 1,280 at 8 rows | sign-off bench and rows8, 7e298f9 | met |
| Search after the load | 5,400 cycles | 5,315 (to the interrupt), model 5,310 | sign-off bench, 7e298f9 | met |
| Size | about 52,000 cells (estimate) | 133,000 cells at PE_ROWS = 6 | synth-6, e8794b1 | missed, see runs/sizing.rst |

Runs are described in `runs/`. Figures rest on the typical-only Liberty views of the fakeram macros, so SRAM timing and power figures are estimates.

## Using it

The project needs the installed `signoff` command, which is the project's sign-off, and the tools on this machine's path: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform under `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks (also `.ci/run`): sign-off lock, design, bench and mutants, the model's self-check, the four-state simulation, the flow through global placement with the floorplan check, and early sign-off on the placed database. It ends with a line `N passed, M failed`. |
| `make place` | Synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement into `build/pea/`. |
| `make bench`, `make mutants`, `make coverage` | The sign-off function checks alone. |
| `make fourstate`, `make rows8`, `make model-check` | The project's own checks: no unknown control output after reset (Icarus), the workload at 8 rows, and the model against a direct computation. |
| `make cases` | Regenerates `tests/cases/` from the model. |

`build/` is a link to a folder outside the checkout. A stage is redone when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its instruction set, pipeline, programs and sizes.
- `doc/interface.rst`: ports, stream protocols, registers, and the outcome wherever requests meet.
- `doc/floorplan.rst`: outline, macros, stripes, pins and power grid, derived from the synthesis.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Open items of the sign-off stand in `signoff/pending`. Beyond the open targets above:

- Detailed placement: legalization inside the stripes did not finish, and legalization with the regions taken out finished but then read -723.5 ps at SS, because scan stitching loaded every flip-flop output and no repair followed (`runs/place6.rst`). The setup figure in the table is the one after global placement, before stitching.
- The worst placed paths run from a row's operand-select register through about 300 ps of stripe buffering into the PE register files, with 2 ps to spare before the clock tree.
- Sign-off's mutant check passes its bars (27 of 30, 17 of 20 in the default draw), but six survivors have no better test yet: `start_delayed` stuck at 0 in the reducer, the A1 level-2 `SETSTEP` decode stuck at 1 in the sequencer, `write_transposed` stuck at 1 for one transpose slot, row 5's `loader_enable` stuck at 1 at the bank port, one term of the control's `load_complete`, and the lost reset of row 1's `r1_write_sum`, which is argued to be invisible at the ports because the bank enable has its own reset. The draw of `--seed 2` catches only 24 of 30.
- The size is 2.6 times the requirements' estimate of 52,000 cells. The locked setting of 104,000 cells lets the size check pass, which the estimate would not (`planned_cells` in `signoff/pending`).
- `make ci` takes about 37 minutes, most of it synthesis and global placement at full size, against an aim of 20.
