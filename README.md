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

The RTL changed at da77333 to mend two faults that the project's own
benches show: the lane credit reserved three entries per lane whatever the
depth, so at `FIFO_DEPTH` 2 `rows_tready` never rose in SCAN, and the
register side applied a write under a gate that included the asynchronous
register reset, so a `cfg_rst_n` fall between two `cfg_clk` edges changed
the inputs of the START and ABORT pulse registers that the core samples.
`make depth` (the bench at depth 2) and `make apply` (a register reset in
the apply cycle of a CONTROL write, probing the pulse register inputs) fail
on the RTL before da77333 and pass on it. Run record *Lane credit at depth
2 and the register apply* gives the causes, the runs and their lines.

No layout of the present RTL is signed off. Routed 13 builds da77333 in
one build folder, taken on over four invocations by the flow's content
stamps (run record *Routed 13: the mended RTL through routing*):
synthesis, placement, the clock tree, global routing and the clock trunks,
then the main routing (0 violations), then the clock trunk clearance. At
ef25673 the clearance could not part one pair of trunks (a Corner Spacing
on M6 that stayed with one of the two held) and would have failed; since
9067969 it frees both trunks of such a pair, and its second check found
no pair and 2 markers between a trunk and another net, its third none.
The post-route repair, its routings (0 violations) and the clearance
after it (no marker) followed, up to the final database. On that
database the rule report fails: the freed trunk
`clknet_0_heap/level2_node[15].entry_clk` took 5 segments on M4 and M5
(trunks run on M6 and M7 alone; routed 12: 0). GDS was written, and the
fourth invocation ended with exit status 0. `signoff run --only timing`
on it passed parasitics, electrical, slack and corners (setup, hold and
slew met at every corner and mode) and was stopped before its clocks
check ended. The whole `signoff run` and the other own checks on it are
still to come. The
stages take about 1.7 times as long as routed 12's on this machine. Until
a layout of the present RTL passes, the layout figures below are routed
12's, on the RTL before the mend, and are marked so.

Routed 12 is the last layout signed off: `make signoff BACKEND_CORES=14`
on a clean clone of 68ba530 (RTL of d0728ce, before the mend), from an
empty build folder, in one invocation, built every stage to GDS in 4 h 38
min and ended `SIGNOFF PASS kayes_topn: 28 passed` with every own check
passing (5 h 22 min in all, peak 38.9 GB resident). `signoff run --record`
on the same build beside the locked limits ended `SIGNOFF PASS kayes_topn:
28 passed` with `lock` passed (run record *Routed 12: one invocation from
an empty build folder*). The picture above is routed 13's final
database (da77333, 9067969), which is not signed off.

The boundary target is missed and the block is not signed off against it:
the last of four survivors in one beat that meets empty FIFOs sets the
boundary 11 cycles after its beat, against at most 8 (a lone survivor
takes 5). One insertion every two cycles, which the requirements fix, puts
the fourth row of a beat at stage 0 six cycles after the first.
`signoff/pending` holds the goal `bench_max_boundary_cycles` with this
figure, so a whole `signoff run` can end SIGNOFF OPEN at best.

On routed 12, setup at SS is met by 1.3 ps on the input paths from
`results_tready` to `drain/spare_entry[*]` (through `drain/place10698`, a
`BUFx10` with 112 loads), under the repair's margin of 5 ps, and hold at
FF by 5.1 ps. The specification's section *Known weaknesses* lists these
and what is met with little margin or not tested.

Earlier layouts: routed 10 (dcd6fc7, from an empty build folder) held
the trunks without a clearance and failed sign-off's routing and drc
checks on 488 violations between trunks and other nets; the clearance
trial (0f48e70) passed sign-off with 1 trunk segment off M6 and M7;
release 1.0 (fc43a2b, routed 8) passed sign-off with 206.

The RTL was frozen at d0728ce and changed at da77333 for the two faults
above. Any further RTL change needs a reason from a report, a review or a
failing test.

## Targets

Each figure names its run and the commit whose flow made it. Figures of
routed 12 (68ba530) are of the RTL before the mend (d0728ce); its sign-off
figures are from `signoff run` in its `make signoff`, its own checks ran
in the same invocation, and its stages up to global routing are the same
as routed 7's (501affa), so those rows name routed 7. Figures of the
present RTL (da77333) name the run that made them: routed 13's flow logs
up to the stage it reached, the bench runs of `signoff` (`make bench` at
da77333, and a run with `goals` added at 2248be2), `make mutants` at
8fe21b8, CI rehearsals of 2248be2 and 8fe21b8 (`.ci/run` on a clean clone
with an empty HOME), and the benches outside `signoff`. Figures marked (est.) rest on the typical-only
fakeram views and are estimates.

| target | goal | measured | state |
|---|---|---|---|
| `core_clk` setup at SS, placed | WNS no worse than -47 ps | -2.68 ps (TNS -0.03 ns) (est.); routed 13, da77333. Before the mend -2.71 ps (TNS -0.03 ns); routed 7, 501affa | met |
| setup and hold after the clock tree | 0 ps | setup -3.20 ps (TNS -0.015 ns) at SS, hold +7.22 ps at FF (est.); routed 13, da77333. Before the mend setup -3.78 ps (TNS -0.03 ns), hold +8.05 ps, 2,363 hold buffers (7,111 on routed 6) (est.); routed 7, 501affa | open at this stage |
| setup and hold at global route | 0 ps | setup -5.81 ps (TNS -0.014 ns), hold +9.65 ps, overflow 0 (est.); routed 13, da77333. Before the mend setup -1.70 ps (TNS -0.006 ns), hold +9.26 ps, 114 hold buffers (est.); routed 7, 501affa | open at this stage |
| setup and hold, routed, repaired and extracted, both modes, SS/TT/FF (`signoff` slack) | 0 ps | setup +1.3 ps at SS (`results_tready` to `drain/spare_entry[31]`), +119.4 ps at TT, +173.3 ps at FF (func); hold +5.3 ps at SS, +11.4 ps at TT, +5.1 ps at FF (est.); routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| slew (`signoff` electrical) | at most 320 ps | 0 pins over; worst 318.7 ps at SS (`heap/_15194_/B1`), 290.7 at TT, 306.5 at FF, both modes; routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| clock trees (`signoff` clocks) | port skew at most 46.9 ps, clock slew at most 60 ps at TT | port skew 30.1 ps at SS, 22.9 at TT, 18.2 at FF; clock slew 37.1 ps; routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| detailed routing | no violation | Routed 13 at 9067969, da77333, up to the final database: trunk passes 0 violations (the trunk check left one pair between two trunks after five rounds), main route 0, every clearance and repair routing 0 (as the router counts); clearance checks (drt::check_drc, trunks as routed nets) 336, 2, 0 markers between trunks and other nets and 1, 0, 0 pairs between two trunks after the main routing, 0 and 0 after the repair; no sign-off routing run. Routed 12, 68ba530, RTL before the mend: trunk passes 0 (31 passes, the trunk check's second round finding no pair), main route 0, every clearance and repair routing 0; clearance checks 445, 20, 4, 0 markers after the main routing, 0 after the repair; sign-off routing 0 violations, 644.9 mm of wire, 816,694 vias | met before the mend; open for da77333 (no sign-off routing run) |
| placement, macros, grid, drc, lvs, parasitics, corners (`signoff`) | pass | passed (drc: 0 judged markers); routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| gatesim, equiv, rtl, structure, crossings, sdc, constrained, exceptions (`signoff`) | pass | size, structure, equiv, crossings and rtl passed on routed 13's global-route database, da77333 (`signoff run --only` with the final database's name changed to `5_1_grt.odb` in a copy of the configuration, in the build folder); sdc, constrained and exceptions passed in the early run on the placed database, CI rehearsal of 2248be2; all eight passed on routed 12, 68ba530, RTL before the mend | met for what was run; gatesim open for da77333 |
| static IR drop (`signoff` ir) | at most 3% per rail | 0.98% (6.89 mV) on VDD (est.); routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| power (`signoff` power) | recorded | 67.7 mW on the bench workload, 52.4 mW of it in the macros (est.); routed 12, 68ba530, RTL before the mend | |
| ingest rate (`bench_ingest_gbps`) | at least 68.2 GB/s | 68.267 GB/s; bench run with goals, 2248be2 (RTL of da77333). Routed 12's run gave the same | met |
| boundary latency (`bench_max_boundary_cycles`) | at most 8 cycles for every surviving row that meets empty FIFOs | 11 cycles, the last of four survivors in one beat; 5 cycles for a lone survivor (`lone_boundary_cycles`); bench run with goals, 2248be2 (RTL of da77333) | missed; pending in `signoff/pending`, not signed off against this target |
| drain interval (`bench_max_drain_interval_cycles`) | at most 2 cycles | 2 cycles; bench run with goals, 2248be2 (RTL of da77333) | met |
| bench on the RTL and on both netlists | all runs pass | 15 of 15 on the RTL of da77333 (`make bench` at da77333, and the bench run with goals at 2248be2); gatesim passed on routed 12, 68ba530, RTL before the mend; no netlist of da77333 simulated | met on the RTL; netlists open for da77333 |
| bench at `FIFO_DEPTH` 2 (`make depth`) | passes | passes (11 s); fails on the RTL before da77333 (STATE 2 after 544 cycles); fa43be7 | met |
| register reset in the apply cycle of a CONTROL write (`make apply`) | pulse register inputs hold between edges | hold at all six offsets, START and ABORT; on the RTL before da77333 they go from 1010 to 0000 between edges; fa43be7 | met |
| credit model (`make credit-model`) | no overflow at depths 2 to 8; depth 6 meets the ingest goal | no overflow, every depth takes beats; depth 6 worst window 99.985% (68.26 GB/s); f86f802 | met |
| preload bench (`make preload`) | passes | passes on the RTL of da77333, CI rehearsal of 2248be2; on signoff's mutant model of `make mutants` at 8fe21b8 it catches the four locator mutants that signoff counts as survivors (29, 95, 102, 103) | met |
| coverage | 90% of lines and branches | 98.3% lines (650 of 661), 98.4% branches (254 of 258); `make mutants` at 8fe21b8 (RTL of da77333) | met |
| mutants | 85% of 30, and 70% of 20 in control | 29 of 30, 17 of 20; `make mutants` at 8fe21b8 (RTL of da77333). The draw on da77333 holds a stage 0 compare mutant (34) that survived until the case `key_bit_steps` of 8fe21b8 (28 of 30 at 2248be2) | met |
| cells, synthesized | estimate about 50,000; limit 100,000 | 56,573 at `FIFO_DEPTH` 6, the floor of the ingest credit (`synth_cells`); `signoff` on routed 13's global-route database, da77333. Before the mend 56,621 (51,391 as the size check counts, without buffers and ties) and 62,979 placed after the tree and repairs (67,925 on routed 6); routed 12, 68ba530 | estimate corrected: 13% over it, 2.8% as the size check counts (specification, *Planned size*); under the limit |
| die area | at most 47,627 um2 | 47,626.6 um2, the bounding box, the outline that routed 13 keeps; routed 12, 68ba530 (`lock` passed in the recording run beside the locked limits) | met |
| SLVT share | at most 32% of cells | 2.3% (1,471 of 62,906 cells); routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| starting utilization over the L | 52% | 51.5% (cells 8,028 um2, macros 11,842 um2); 53.6% routed; routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| scan shift through every chain (`make scan-shift-sim`) | all chains | 16 chains of 573 or 574, 9,170 flip-flops, all shifted; routed 12, 68ba530, RTL before the mend | met before the mend; open for da77333 |
| four-state run, no control output unknown after reset | none unknown | none on the RTL of da77333 (`make four-state-sim` at da77333); none on routed 12's final netlist, 68ba530, RTL before the mend | met on the RTL; netlist open for da77333 |
| rule report (trunks off M6/M7, shapes on reserved M7 tracks, missing padding) | 0, 0, 0 | 5, 0, 0 (750 trunk nets, 9,221 trunk wire segments; the 5 on the trunk that the clearance freed); routed 13 at 9067969, da77333, on its final database, the report run by hand (`scripts/rule_report.tcl`). 0, 0, 0 (820 trunk nets, 9,777 trunk wire segments); routed 12, 68ba530, RTL before the mend. Earlier: 1 on the clearance trial (0f48e70), 11 on repair trial 3 and routed 9, 206 on routed 8 | met before the mend; missed on routed 13 (5), da77333 |
| `signoff run` whole | SIGNOFF PASS | `SIGNOFF PASS kayes_topn: 28 passed` in the one `make signoff` from an empty build folder (`lock` not judged in the clone); `signoff run --record` on the same build in this checkout, beside the locked limits: `SIGNOFF PASS kayes_topn: 28 passed`, `lock` passed (`record` is not judged in a recording run); routed 12, 68ba530, RTL before the mend. No whole run on a layout of da77333; with the boundary goal pending it can end SIGNOFF OPEN at best | met before the mend; open for da77333 |

## Closed and open

Closed on the RTL of da77333: the sign-off bench (15 of 15), coverage,
mutants, the preload bench, the bench at `FIFO_DEPTH` 2, the register reset
in the apply cycle, the credit model at every depth from 2 to 8, the
four-state run on the RTL, the early constraint run on a placed database
(CI), and `signoff`'s size, structure, equiv, crossings and rtl checks on
routed 13's global-route database.

Open for da77333: routed 13 reached GDS (9067969), but the whole
`signoff run` on it and the own checks (scan shift, the four-state run on
the final netlist, the targets script and the clock delay report) have
not run. Its rule report, run by hand on the final database, fails with 5
segments of one clock trunk on M4 and M5, left there when the clearance
freed that trunk to part it from another (run record *Routed 13: the
mended RTL through routing*). Routed 12
closed all of them on the RTL before the mend (68ba530), and `make
handoff`'s views of record are routed 8's (release 1.0).

Missed: the boundary target, at 11 cycles for the last of four survivors
in one beat. It is the only row of `signoff/pending`, and the block is not
signed off against it. No bench item is pending, so there is no
`tb/pending`.

Weak but met on routed 12 (RTL before the mend): setup at SS by 1.3 ps on
the `results_tready` input paths (under the repair's margin of 5 ps), slew
at SS 1.3 ps under its limit at one pin, hold at FF by 5.1 ps. Weak on the
RTL of da77333: the four locator mutants that `signoff` counts as
survivors, which only the preload bench catches. These and what is not
simulated are in the specification's section *Known weaknesses*.

## Release 1.0

Release 1.0 is commit fc43a2b (RTL of d0728ce). On a clean clone of it,
`make signoff` from an empty build folder built routed 8 and ended SIGNOFF
PASS (29 passed, `lock` included) with every own check passing but the
rule report. In the project checkout beside the locked limits, `make
handoff` built all 13 hand-off views from it, and `signoff run --release`
ended `SIGNOFF PASS kayes_topn: 29 passed` (47 min 45 s); a separate
`signoff run --record` renewed `runs/signoff.csv` then (it now holds
routed 12's layout figures, from a recording run on that layout, and the
bench figures of 8fe21b8). Run record *Setup and
port skew in the post-route repair, and release 1.0* gives the commands,
times and verdict lines.

Open at the release: the clock trunks are not yet only on M6 and M7 (206
segments off them, against none). `signoff` does not judge that rule; the
project's rule report does. Routed 12 meets it (0).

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
| `signoff/` | sign-off configuration and locked limits (open items, when any, in `signoff/pending`) |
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
| `make ci` | the test command: lock, design, bench, coverage and mutants; the preload, depth and apply benches; the flow through placement with its checks; the early constraint run on the placed database |
| `make bench` | the top-level bench on the RTL through `signoff` |
| `make preload` | the top-level bench on the RTL with ROWS and INSERTS set inside the design (locator bits 23 to 38, both wraps), outside `signoff` |
| `make depth` | the top-level bench on the RTL at `FIFO_DEPTH` 2, outside `signoff` |
| `make apply` | the top-level bench on the RTL with a register reset in the apply cycle of a CONTROL write, probing the pulse register inputs inside the design, outside `signoff` |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, global and detailed routing (the clock trunks first, in passes), the clock trunk clearance after the main routing and after the post-route repair (two passes, each routed, then the supply step), fill and final reports, GDS, each stage saving its database |
| `make signoff` | rebuilds what is missing up to GDS, then the whole `signoff run` and the own checks |
| `make handoff` | the hand-off views from the final database under `build/flow/handoff/`: GDS, database, netlists, LEF abstract, Liberty at SS and FF, SPEF, each mode's SDC and the rule report; fails on a missing or empty view |
| `make routed-picture` | `doc/layout_routed.png` from the routed database |
| `make own-checks` | the project's own checks on the final database: rule report, scan shift, four-state runs and the targets that `signoff` does not measure, and the clock delay report (`make clock-delays`: the paths on both sides of each clock delay buffer at SS and FF, with sign-off's parasitics, so after `signoff run`) |
| `make cases` | regenerates `tests/cases/` |
| `make credit-model` | the ingest credit model |
