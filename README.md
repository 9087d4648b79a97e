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

<img src="doc/layout_routed.png" alt="routed layout" width="480">

## Status

Routed 11 is the first layout of the present flow (RTL frozen at
d0728ce): `make signoff BACKEND_CORES=14` on a clean clone of fd765fc,
from an empty build folder, built every stage up to the first post-route
repair pass and stopped in the second, where the threshold swaps replaced
a hold buffer by a cell of another family and the flow's own check
stopped the build (FLW-0747). The fix (de7a698) holds the cells that have
no threshold twin during the swaps. The same build folder, restarted by
the content stamps at the first repair pass with de7a698 (59 min to
GDS), ended `SIGNOFF PASS kayes_topn: 28 passed` in the same `make
signoff` (`lock` not judged: the clone is not beside the locked limits),
and the rule report on its final database reads 0, 0, 0. Setup at SS is
met by 1.3 ps, hold at FF by 5.1 ps. Scan shift through all 16 chains and the
four-state runs and the targets script passed in the same invocation; the
clock delay report was stopped by the end of the session and passed when
run again on the same database (one clock delay buffer,
`port_clock_delay_016262`). It is not
yet one invocation from an empty build folder, and `runs/signoff.csv` is still the clearance trial's. Run
record *Routed 11: the present flow from an empty build folder* gives the
log lines and figures. The picture above is routed 11's final database.

On routed 11 the trunk check after the trunk passes found the two pairs of
trunks in violation of each other and one more pass rerouted them on M6
and M7; the main routing, with every trunk held, ended with 0 violations;
the clearance after it moved other nets' wires away from the trunks
(445, 20, 4, 0 markers between a trunk and another net) with no trunk
freed. A probe of the same stages on routed 10's build read the rule
report 0, 0, 0 on the main routing and on the clearance's output (run
record *Clock trunk clearance with the trunks held*).

The targets table below still gives the clearance trial's figures: routed 10's
build folder, restarted at the clearance with the flow of 0f48e70 (1 h 56
min to GDS; not from an empty build folder). `signoff run --record` on it
in this checkout, beside the locked limits, ended `SIGNOFF PASS
kayes_topn: 28 passed` (`record` is not judged in a recording run). Its
rule report reads 1, 0, 0: one 0.72 um M3 segment of
`clock_balance_256_net`, which that clearance moved freely to repair a
violation between two trunks that the trunk passes had left (the trunk
check now repairs such pairs first); the item stands in
`signoff/pending`. Setup at SS is met by 1.8 ps there (an input path from
`results_tready`).

Routed 10 is the layout that `make signoff` built from an empty build
folder on a clean clone of dcd6fc7, in one invocation (3 h 54 min). It
held the trunks in every routing after the trunk passes with no
clearance: rule report 0, 0, 0, but sign-off's routing check failed on
488 violations between trunks and other nets and its drc check on 85
markers beside them (SIGNOFF FAIL, 26 passed). Repair trial 3 (5bbd1b2)
freed the trunks in the routing after the repair: SIGNOFF PASS, rule
report 11.

Release 1.0 is fc43a2b (routed 8): `signoff run --release` on it ended
SIGNOFF PASS with 29 checks passed, with the rule report at 206 (below).

The block is not signed off against all its requirements: the trunk rule
is open on the clearance trial (1 segment), on repair trial 3 and on
routed 8, routed 10 fails sign-off's routing and drc checks, and routed
11, which meets it, was not built in one invocation. The specification's section *Known
weaknesses* lists what is met with little margin or not tested.

The RTL is frozen at d0728ce: `rtl/`, `design.json` and `constraints/` are
unchanged since then, and an RTL change needs a reason from a report, a
review or a failing test.

## Targets

Each figure names its run and the commit whose flow made it. The
clearance trial is the layout of 0f48e70 above, and its sign-off figures
are from the `signoff run --record` in this checkout; its own checks ran
in the trial's clone. Repair trial 3 is the layout of 5bbd1b2, routed 10
the clean build of dcd6fc7, routed 8 that of fc43a2b (release 1.0). Their stages up to global routing are the same as routed
7's (501affa), so the placement, tree and global-route rows name routed 7.
Figures marked (est.) rest on the typical-only fakeram views and are
estimates.

| target | goal | measured | state |
|---|---|---|---|
| `core_clk` setup at SS, placed | WNS no worse than -47 ps | -2.71 ps (TNS -0.03 ns) (est.); routed 7, 501affa | met |
| setup and hold after the clock tree | 0 ps | setup -3.78 ps (TNS -0.03 ns) at SS, hold +8.05 ps at FF, 2,363 hold buffers (7,111 on routed 6) (est.); routed 7, 501affa | open at this stage; met after routing |
| setup and hold at global route | 0 ps | setup -1.70 ps (TNS -0.006 ns), hold +9.26 ps, 114 hold buffers (est.); routed 7, 501affa | open at this stage; met after routing |
| setup and hold, routed, repaired and extracted, both modes, SS/TT/FF (`signoff` slack) | 0 ps | setup +1.8 ps at SS (`results_tready` to `drain/spare_entry[31]`), +119.4 ps at TT, +172.7 ps at FF (func); hold +5.1 ps at SS, +11.2 ps at TT, +5.2 ps at FF (est.); clearance trial, 0f48e70. Repair trial 3 (5bbd1b2): setup +5.1 ps at SS; routed 10 (dcd6fc7): setup +5.0 ps at SS, hold +5.1 ps at FF; routed 9 (23fdd47): setup -2.05 ps at SS | met |
| slew (`signoff` electrical) | at most 320 ps | 0 pins over; worst 318.2 ps at SS (`heap/_13719_/A2`), 291.4 at TT, 306.7 at FF, both modes; clearance trial, 0f48e70 | met |
| clock trees (`signoff` clocks) | port skew at most 46.9 ps, clock slew at most 60 ps at TT | port skew 30.0 ps at SS, 22.8 at TT, 18.2 at FF; clock slew 37.4 ps; clearance trial, 0f48e70 | met |
| detailed routing | no violation | trunk passes 0 violations at the end (30 passes allowed, the last with work pass 19), main route 0, every clearance and repair routing 0 (as the router counts); clearance checks (drt::check_drc, trunks as routed nets) 490, 14, 1, 0 markers between trunks and other nets after the main routing, 7, 1, 0 after the repair; sign-off routing 0 violations, 644.8 mm of wire, 816,579 vias; clearance trial, 0f48e70. Routed 10 (dcd6fc7, trunks held, no clearance): 488 in sign-off's routing check, all at clock nets | met on the clearance trial; failed on routed 10 |
| placement, macros, grid, drc, lvs, parasitics, corners (`signoff`) | pass | passed (drc: 0 judged markers); clearance trial, 0f48e70. Routed 10: drc failed (85 spacing markers, each within 0.3 um of a routing violation) | met on the clearance trial; drc failed on routed 10 |
| gatesim, equiv, rtl, structure, crossings, sdc, constrained, exceptions (`signoff`) | pass | passed; clearance trial, 0f48e70 | met |
| static IR drop (`signoff` ir) | at most 3% per rail | 0.98% (6.89 mV) on VDD (est.); clearance trial, 0f48e70 | met |
| power (`signoff` power) | recorded | 67.7 mW on the bench workload, 52.4 mW of it in the macros (est.); clearance trial, 0f48e70 | |
| ingest rate (`bench_ingest_gbps`) | at least 68.2 GB/s | 68.267 GB/s; clearance trial, RTL of d0728ce | met |
| boundary latency (`bench_max_boundary_cycles`) | at most 8 cycles | 5 cycles; clearance trial, RTL of d0728ce | met |
| drain interval (`bench_max_drain_interval_cycles`) | at most 2 cycles | 2 cycles; clearance trial, RTL of d0728ce | met |
| bench on the RTL and on both netlists | all runs pass | 15 of 15 on the RTL; gatesim passed; clearance trial, 0f48e70 | met |
| preload bench (`make preload`) | passes | passes; on signoff's mutant model it catches the four locator mutants that signoff counts as survivors; CI run of 0cbdbb2 | met |
| coverage | 90% of lines and branches | 98.3% lines (650 of 661), 98.4% branches (254 of 258); clearance trial, 0f48e70 | met |
| mutants | 85% of 30, and 70% of 20 in control | 29 of 30, 17 of 20; clearance trial, 0f48e70 | met |
| cells, synthesized | estimate about 50,000; limit 100,000 | 56,621 at `FIFO_DEPTH` 6, the floor of the ingest credit (51,391 as the size check counts, without buffers and ties); 62,957 placed after the tree and repairs (62,962 on repair trial 3 and routed 10, 62,944 on routed 8, 67,925 on routed 6); clearance trial, 0f48e70 | estimate corrected: 13% over it, 2.8% as the size check counts (specification, *Planned size*); under the limit |
| die area | at most 47,627 um2 | 47,626.6 um2, the bounding box; clearance trial, 0f48e70 (`lock` passed beside the locked limits) | met |
| SLVT share | at most 32% of cells | 2.3% (1,472 of 62,884 cells); clearance trial, 0f48e70 | met |
| starting utilization over the L | 52% | 51.5% (cells 8,028 um2, macros 11,842 um2); 53.6% routed; clearance trial, 0f48e70 | met |
| scan shift through every chain (`make scan-shift-sim`) | all chains | 16 chains of 573 or 574, 9,170 flip-flops, all shifted; clearance trial, 0f48e70 | met |
| four-state run, no control output unknown after reset | none unknown | none, on the RTL and the final netlist; clearance trial, 0f48e70 | met |
| rule report (trunks off M6/M7, shapes on reserved M7 tracks, missing padding) | 0, 0, 0 | 1 trunk segment, 0, 0; clearance trial, 0f48e70 (11 on repair trial 3 and routed 9, 206 on routed 8; 0 on routed 10, whose held trunks failed sign-off's routing check) | open (pending) |
| `signoff run` whole | SIGNOFF PASS | SIGNOFF PASS: 28 passed, `lock` included (`record` not judged in the recording run); clearance trial, 0f48e70, not built from an empty build folder. Routed 10 (dcd6fc7, from an empty build folder): SIGNOFF FAIL, 26 passed; routing, drc and slack (its pending row only) failed | met on the clearance trial; open for a build from an empty folder |

## Closed and open

Closed on the clearance trial: every `signoff` check, the bench goals, coverage, mutants, the preload bench, and the own checks of scan shift, the four-state runs and the targets that `signoff` does not measure. Closed on routed 8 (release 1.0): every
`signoff` check. `make handoff` builds every hand-off view from the final
database; its views of record are routed 8's.

Open, in `signoff/pending` with figure and cause: the rule report's clock
trunk segments off M6 and M7 (1 on the clearance trial, 11 on repair
trial 3 and on routed 9, 206 on routed 8). The one segment comes from a
violation between two trunks that the trunk passes left against held
wiring; the clearance repaired it by moving one trunk freely. The present
flow repairs such pairs inside the trunk stage; on routed 11 it did, and
no trunk was freed by the clearance after the main routing (run record
*Routed 11: the present flow from an empty build folder*). Also open: a
build of the present flow from an empty build folder that reaches
sign-off in one invocation (routed 11 stopped in the repair and was
restarted with the fix); setup at SS holds by 1.8 ps only on the
clearance trial. No bench item is pending, so there is no `tb/pending`. What is
weak but met, and what is not simulated, is in the specification's
section *Known weaknesses*.

## Release 1.0

Release 1.0 is commit fc43a2b (RTL of d0728ce). On a clean clone of it,
`make signoff` from an empty build folder built routed 8 and ended SIGNOFF
PASS (29 passed, `lock` included) with every own check passing but the
rule report. In the project checkout beside the locked limits, `make
handoff` built all 13 hand-off views from it, and `signoff run --release`
ended `SIGNOFF PASS kayes_topn: 29 passed` (47 min 45 s); a separate
`signoff run --record` renewed `runs/signoff.csv` then (it now holds
the clearance trial's figures, from a recording run on that layout). Run record *Setup and
port skew in the post-route repair, and release 1.0* gives the commands,
times and verdict lines.

Open at the release: the clock trunks are not yet only on M6 and M7 (206
segments off them, against none). `signoff` does not judge that rule; the
project's rule report does, and the item stands in `signoff/pending`.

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
| `make ci` | the test command: lock, design, bench, coverage and mutants; the preload bench; the flow through placement with its checks; the early constraint run on the placed database |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make preload` | the top-level bench on the RTL with ROWS and INSERTS set inside the design (locator bits 23 to 38, both wraps), outside `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, global and detailed routing (the clock trunks first, in passes), the clock trunk clearance after the main routing and after the post-route repair (two passes, each routed, then the supply step), fill and final reports, GDS, each stage saving its database |
| `make signoff` | rebuilds what is missing up to GDS, then the whole `signoff run` and the own checks |
| `make handoff` | the hand-off views from the final database under `build/flow/handoff/`: GDS, database, netlists, LEF abstract, Liberty at SS and FF, SPEF, each mode's SDC and the rule report; fails on a missing or empty view |
| `make routed-picture` | `doc/layout_routed.png` from the routed database |
| `make own-checks` | the project's own checks on the final database: rule report, scan shift, four-state runs and the targets that `signoff` does not measure, and the clock delay report (`make clock-delays`: the paths on both sides of each clock delay buffer at SS and FF, with sign-off's parasitics, so after `signoff run`) |
| `make cases` | regenerates `tests/cases/` |
| `make credit-model` | the ingest credit model |
