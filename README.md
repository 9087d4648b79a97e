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

![routed layout](doc/layout_routed.png)

## Status

Not signed off. The design is built at full size with all eight macros and
taken to a routed database and GDS (`make gds`). The whole `signoff` run
has been made on that layout once; its verdicts are below and in
runs/08_first_full_pass.rst. The RTL is not frozen: the setup misses after
routing may still call for an RTL change.

Figures come from commit 740ad6e (RTL of d0728ce, flow of 06d92d2 and
740ad6e) unless the row says otherwise. Bench, coverage and mutant figures
are from `signoff run --only` runs on that RTL; placement, clock tree and
global route figures from the flow's own reports (placement parasitics or
global-route parasitics, both corners); routed figures from the whole
`signoff run` on the routed database. SRAM-based timing rests on the
fakeram typical-only views and is an estimate.

| target | goal | measured | state |
|---|---|---|---|
| `core_clk` setup at SS, placed | WNS no worse than -47 ps | -2.71 ps (TNS -0.03 ns), runs/heap_timing.rst | met |
| setup and hold after the clock tree | 0 ps | setup -5.96 ps (TNS -0.05 ns) at SS, hold +6.25 ps at FF, 7,111 hold buffers, runs/08_first_full_pass.rst | open |
| setup and hold at global route | 0 ps | setup -2.52 ps (TNS -0.003 ns), hold +8.16 ps, no overflow, runs/08_first_full_pass.rst | open |
| setup and hold, routed and extracted, both modes, SS/TT/FF (`signoff` slack) | 0 ps | setup -84.6 ps at SS (164 endpoints, TNS -4.76 ns); hold -39.0 ps at SS, -10.6 ps at FF | open |
| slew (`signoff` electrical) | at most 320 ps | 136 pins over at SS, 390.6 ps worst | open |
| clock trees (`signoff` clocks) | port skew at most 46.9 ps, clock slew at most 60 ps at TT | port skew 48.2 ps at one of 796 port registers; slew met | open |
| detailed routing | no violation | 0 after 8 passes, 646 mm of wire | met |
| placement, macros, grid, routing, drc, lvs, parasitics, corners (`signoff`) | pass | passed in substance in the whole run; failed only on stale pending rows, now removed | met, run again to confirm |
| gatesim, equiv, rtl, structure, crossings, sdc, constrained, exceptions (`signoff`) | pass | as above | met, run again to confirm |
| static IR drop (`signoff` ir) | at most 3% per rail | 0.98% VDD, 0.83% VSS (ideal supplies over the M9 pins) | met |
| power (`signoff` power) | recorded | 67.8 mW on the bench workload | |
| ingest rate (`bench_ingest_gbps`) | at least 68.2 GB/s | 68.267 GB/s | met |
| boundary latency (`bench_max_boundary_cycles`) | at most 8 cycles | 5 cycles | met |
| drain interval (`bench_max_drain_interval_cycles`) | at most 2 cycles | 2 cycles | met |
| bench on the RTL and on both netlists | all runs pass | 15 of 15 on the RTL; gatesim passed | met |
| coverage | 90% of lines and branches | 98.3% lines (650 of 661), 98.4% branches (254 of 258) | met |
| mutants | 85% of 30, and 70% of 20 in control | 29 of 30, 17 of 20 (bench of 3bb2f4f) | met |
| cells, synthesized | about 50,000 | 56,621; 67,724 after the tree and repair | over |
| SLVT share | at most 32% of cells | 1.6% of 67,651 cells, routed | met |
| starting utilization over the L | 52% | 51.5% (cells 8,028 um2, macros 11,842 um2); 54.9% routed | met |
| scan shift through every chain (`make scan-shift-sim`) | all chains | 16 chains of 573 or 574, 9,170 flip-flops, all shifted | met |
| four-state run, no control output unknown after reset | none unknown | none, on the RTL and the final netlist | met |
| rule report (trunks off M6/M7, shapes on reserved M7 tracks, missing padding) | 0, 0, 0 | 445, 0, 0 | open |
| `signoff run` whole | SIGNOFF PASS | SIGNOFF FAIL: open slack, clocks, electrical; the rest failed only on stale pending rows | open |

Open items are listed with their figures in `signoff/pending`. No bench
item is pending, so there is no `tb/pending`.

What is known to be weak:

- Timing after routing misses: setup by 85 ps at SS, hold by up to 39 ps
  on scan inputs, slew at 136 pins. No repair or ECO after detailed routing
  has been run yet; the global-route repair ended at -2.5 ps, so the loss
  is from global-route parasitics to extraction.
- The macros are clocked about 120 to 145 ps ahead of the registers, not the
  80 ps asked, because the leaf balancing after the chains raises the
  registers' mean. The level 5 address inputs pay for it.
- The whole run was made with the old pending list; no run with the new one
  has been made, so SIGNOFF OPEN is expected but not shown.
- 445 short clock trunk wires below M6 (rule report).
- 7,111 hold buffers after the tree, most on scan paths.
- Four mutants survive within the bars, and no bench that fits the 40 s
  budget can reach them. Each changes one locator bit of a heap entry: bit
  38 in a stage 3 sibling compare (`heap_compare`), and bits 23, 24 and 33
  in the level 1 select of `heap_pipeline` (line 608). Every locator in the
  heap is 0 or a row's count from START, so these bits stay 0 and the
  mutants match the RTL until a query has seen 2^23 present rows, which
  takes at least 2,097,152 cycles. Trial runs of 2^21 and 2^22 filtered
  beats caught the bit 23 and bit 24 mutants in 56 s and 130 s.
  Bits 33 and 38 need billions of cycles.
- The flow SDC times `scan_en` against the functional clock, so the clock
  gates' test enables miss setup there (-6 ps after the tree); sign-off
  holds `scan_en` by case analysis and does not time them.
- `make signoff` has not been run end to end from a clean checkout; the
  layout here was built stage by stage with the same scripts.
- ROWS above 2^32 and the wrap of INSERTS are not simulated.
- The synthesized netlist is about 13% over the planned 50,000 cells.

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
| `make signoff` | rebuilds what is missing up to GDS, then the whole `signoff run` and the own checks |
| `make routed-picture` | `doc/layout_routed.png` from the routed database |
| `make own-checks` | the project's own checks on the final database: rule report, scan shift, four-state runs and the targets that `signoff` does not measure |
| `make cases` | regenerates `tests/cases/` |
| `make credit-model` | the ingest credit model |
