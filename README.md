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

FIGURES_PENDING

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
| `make cases` | regenerates `tests/cases/` |
| `make credit-model` | the ingest credit model |
