# kayes-topn

kayes-topn keeps the N best rows of one table scan. Rows arrive on a 512-bit
AXI4-Stream at one beat of four tuples per core cycle. Four predicate lanes
range-test two 32-bit columns and drop every row whose 64-bit key cannot beat
the heap's root. Survivors wait in one FIFO per lane and enter a pipelined
4-ary min-heap (levels 0 to 2 in flops, levels 3 to 5 in eight SRAM macros)
once every two cycles. At the end of the scan the heap drains in key order on
a 128-bit AXI4-Stream. N (1 to 1,024), the column bounds and status sit
behind an AXI4-Lite port. The block is built flat on ASAP7 at 1,066.7 MHz
(937.5 ps) on an L-shaped outline.

![placed layout](doc/layout_placed.png)

## Status

Not signed off. The design is built at full size with all eight macros,
placed on its L floorplan, and its clock trees are built (`make cts`).
Global and detailed routing, GDS and the whole `signoff` run are still to
come. The RTL is not frozen.

Figures below come from commit `d49ad0d` unless the row says otherwise; the
RTL and constraints have not changed since. The bench, coverage and mutant
figures are from `signoff run --only` runs on the RTL; the placed figures
from the CI run of that commit (`make ci`, flow through placement, ideal
clocks, placement parasitics, 5% derates and the SDC's uncertainty); the
clock tree figures from `make cts` on that placement (runs/06_clock_tree_d49ad0d.rst,
propagated tree, placement parasitics, both corners). SRAM-based timing
rests on the fakeram typical-only views and is an estimate.

| target | goal | measured | state |
|---|---|---|---|
| `core_clk` setup at SS, placed | WNS no worse than -47 ps | -4.0 ps (TNS -0.03 ns), runs/03_placed_d49ad0d.rst | met |
| `core_clk` and `cfg_clk` setup and hold after the clock tree | 0 ps | setup -38.4 ps (TNS -3.10 ns) at SS, hold +7.5 ps at FF, runs/06_clock_tree_d49ad0d.rst | open |
| `core_clk` and `cfg_clk` setup and hold at SS and FF, routed | 0 ps | not run (no routed database) | open |
| ingest rate (`bench_ingest_gbps`) | at least 68.2 GB/s | 68.267 GB/s | met |
| boundary latency (`bench_max_boundary_cycles`) | at most 8 cycles | 5 cycles | met |
| drain interval (`bench_max_drain_interval_cycles`) | at most 2 cycles | 2 cycles | met |
| ingest at one survivor per 2.2 cycles | recorded | 66.949 GB/s | |
| boundary for four survivors in one beat | recorded | 11 cycles | |
| bench on the RTL | all runs pass | 11 of 11 runs | met |
| coverage | 90% of lines and branches | 98.3% lines (629 of 640), 98.4% branches (250 of 254) | met |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 17 of 20 | met |
| cells, synthesized | about 50,000 | 59,994 at `FIFO_DEPTH` 6 | over (heap about twice its estimate) |
| SLVT share | at most 32% of cells | 0.9% of 58,271 cells after placement | met at placement |
| starting utilization over the L | 52% | 52.0% after placement (cells 8,202 um2, macros 11,842 um2, L 38,556 um2) | met |
| scan | 16 chains, full scan | 16 chains stitched by location after global placement | placed |
| static IR drop | at most 3% per rail | not measured | open |
| rule report (trunks off M6/M7, shapes on reserved M7 tracks, missing padding) | 0, 0, 0 | not run on a routed database (`make rule-report`) | open |
| scan shift through every chain | all chains | not run on a final netlist (`make scan-shift-sim`) | open |
| four-state run, no control output unknown after reset | none unknown | not run on a final netlist (`make four-state-sim four-state-gates`) | open |
| `signoff run` whole | SIGNOFF PASS | not run | open |

Open items are listed with their figures in `signoff/pending`. No bench
item is pending, so there is no `tb/pending`.

What is known to be weak:

- Setup after the clock tree misses by 38 ps at SS with placement
  parasitics, and global routing of that tree read -220 ps before its
  repair. The worst paths run from a level 3 or 4 macro through a 114-bit
  compare into the stage 3 decision (runs/06_clock_tree_d49ad0d.rst).
  A change of the heap's forward select shortened those paths by 89 ps
  before repair at placement, but has no clock tree or routing yet and is
  not in the RTL.
- Six mutants survive within the bars: two heap compare bits that only
  locators above about 2^14 and 2^38 reach, a clock inversion on the core
  reset synchronizer, and three in the level 1 select of `heap_pipeline`.
  Four of them act only on locator bits 23 and above, which no bench within
  the mutant run's time limit reaches. The other two want better tests.
- The own checks (`flow/own_checks.mk`) were each seen to fail on a doctored
  input and to pass on the clock tree database, but none has run on a routed
  database or final netlist, and the rule report's trunk count was judged
  only on a small routed test case.
- The clock tree needs 7,486 hold buffers, most on scan paths and macro
  inputs.
- ROWS above 2^32 and the wrap of INSERTS are not simulated.
- The synthesized netlist is about 20% over the planned 50,000 cells.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench (`kayes_topn_tb.sv`), unit benches, the model of `fakeram7_64x256` |
| `model/` | reference model and the ingest credit model |
| `scripts/` | case generator and the project's own checks |
| `tests/cases/` | directed cases written by `scripts/gen_cases.py` |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and by clock and interface |
| `flow/` | OpenROAD-flow-scripts configuration and Tcl hooks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface note, review table, integration notes |
| `runs/` | run table and records |

## Tools

The project needs, on the PATH: `signoff` (the sign-off command, which makes
every sign-off check; only SIGNOFF PASS is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants; the flow through placement with its checks; the early constraint run on the placed database |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make cts`, `make grt`, `make route`, `make finish`, `make gds` | clock trees, global and detailed routing, fill and final reports, GDS, each stage saving its database |
| `make own-checks` | the project's own checks on the final database: rule report, scan shift, four-state runs and the targets that `signoff` does not measure |
| `make cases` | regenerates `tests/cases/` |
| `make credit-model` | the ingest credit model |
