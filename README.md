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

Routed 13 builds da77333 in one build folder, taken on over five
invocations by the flow's content stamps (run records *Routed 13: the
mended RTL through routing* and *Routed 13: the trunk mend and
sign-off*): synthesis to the main routing (0 violations), the clock trunk
clearance (since 9067969 it frees both trunks of a pair that it cannot
part), the post-route repair, and since e80d358 the trunk mend, a metal
ECO that straightened the one detour that the clearance left off M6 and
M7 (5 segments of `clknet_0_heap/level2_node[15].entry_clk`); the
clearance check after it found no marker between a trunk and another net
and no pair. On the final database the rule report passes (0, 0, 0).
`signoff run --record` on that layout, beside the locked limits, ended
`SIGNOFF OPEN kayes_topn (not signed off): 27 passed; open: goals`: every
check passed but `goals`, which is open on the boundary row of
`signoff/pending` alone. Every own check passed on it (scan shift,
four-state run on RTL and final netlist, targets, rule report; clock
delay report run). The layout figures below are routed 13's, e80d358,
unless marked. No run from an empty build folder has been made at
e80d358, and `make handoff`'s views of record are still routed 8's.

Routed 12 is the last layout that ended SIGNOFF PASS, on the RTL before the mend: `make signoff BACKEND_CORES=14`
on a clean clone of 68ba530 (RTL of d0728ce, before the mend), from an
empty build folder, in one invocation, built every stage to GDS in 4 h 38
min and ended `SIGNOFF PASS kayes_topn: 28 passed` with every own check
passing (5 h 22 min in all, peak 38.9 GB resident). `signoff run --record`
on the same build beside the locked limits ended `SIGNOFF PASS kayes_topn:
28 passed` with `lock` passed (run record *Routed 12: one invocation from
an empty build folder*). The picture above is routed 13's final
database (da77333, e80d358).

The boundary target is missed and the block is not signed off against it:
the last of four survivors in one beat that meets empty FIFOs sets the
boundary 11 cycles after its beat, against at most 8 (a lone survivor
takes 5). One insertion every two cycles, which the requirements fix, puts
the fourth row of a beat at stage 0 six cycles after the first.
`signoff/pending` holds the goal `bench_max_boundary_cycles` with this
figure, so a whole `signoff run` can end SIGNOFF OPEN at best.

On routed 13 (e80d358), setup at SS is met by 3.6 ps on the input paths
from `results_tready` to `drain/spare_entry[*]`, under the repair's margin
of 5 ps; hold at FF by 5.0 ps; slew at SS is 0.6 ps under its limit at one
pin (`heap/_16155_/B1`, 319.4 ps). The specification's section *Known
weaknesses* lists these and what is met with little margin or not tested.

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
present RTL (da77333) name the run that made them: routed 13's flow logs,
its `signoff run --record` and own checks at e80d358 (run record
*Routed 13: the trunk mend and sign-off*), the bench runs of `signoff` (`make bench` at
da77333, and a run with `goals` added at 2248be2), `make mutants` at
8fe21b8, CI rehearsals of 2248be2, 8fe21b8 and 1d8fed6 (`.ci/run` on a clean clone
with an empty HOME), and the benches outside `signoff`. Figures marked (est.) rest on the typical-only
fakeram views and are estimates.

| target | goal | measured | state |
|---|---|---|---|
| `core_clk` setup at SS, placed | WNS no worse than -47 ps | -2.68 ps (TNS -0.03 ns) (est.); routed 13, da77333. Before the mend -2.71 ps (TNS -0.03 ns); routed 7, 501affa | met |
| setup and hold after the clock tree | 0 ps | setup -3.20 ps (TNS -0.015 ns) at SS, hold +7.22 ps at FF (est.); routed 13, da77333. Before the mend setup -3.78 ps (TNS -0.03 ns), hold +8.05 ps, 2,363 hold buffers (7,111 on routed 6) (est.); routed 7, 501affa | open at this stage |
| setup and hold at global route | 0 ps | setup -5.81 ps (TNS -0.014 ns), hold +9.65 ps, overflow 0 (est.); routed 13, da77333. Before the mend setup -1.70 ps (TNS -0.006 ns), hold +9.26 ps, 114 hold buffers (est.); routed 7, 501affa | open at this stage |
| setup and hold, routed, repaired and extracted, both modes, SS/TT/FF (`signoff` slack) | 0 ps | setup +3.6 ps at SS (`results_tready` to `drain/spare_entry[103]`), +121.4 ps at TT, +176.3 ps at FF (func); hold +10.5 ps at SS, +9.0 ps at TT, +5.0 ps at FF (est.); routed 13, e80d358, da77333. Before the mend: setup +1.3 ps at SS, hold +5.1 ps at FF; routed 12, 68ba530 | met |
| slew (`signoff` electrical) | at most 320 ps | 0 pins over; worst 319.4 ps at SS (`heap/_16155_/B1`), 297.2 at TT, 313.6 at FF, both modes; routed 13, e80d358, da77333 | met |
| clock trees (`signoff` clocks) | port skew at most 46.9 ps, clock slew at most 60 ps at TT | port skew 25.5 ps at SS, 22.7 at TT, 21.8 at FF; clock slew 43.7 ps; routed 13, e80d358, da77333 | met |
| detailed routing | no violation | Routed 13, e80d358, da77333: main route 0 violations, every clearance and repair routing 0 (as the router counts); clearance checks 336, 2, 0 markers between trunks and other nets and 1, 0, 0 pairs after the main routing, 0 after the repair, 0 after the trunk mend; sign-off routing 0 violations, 0 opens, 0 shorts, 642.8 mm of wire, 810,915 vias | met |
| placement, macros, grid, drc, lvs, parasitics, corners (`signoff`) | pass | passed (drc: 0 judged markers); routed 13, e80d358, da77333 | met |
| gatesim, equiv, rtl, structure, crossings, sdc, constrained, exceptions (`signoff`) | pass | all passed (gatesim 22 of 22 on the synthesized and final netlists); routed 13, e80d358, da77333 | met |
| static IR drop (`signoff` ir) | at most 3% per rail | 0.98% (6.89 mV) on VDD, 0.82% on VSS (est.); routed 13, e80d358, da77333 | met |
| power (`signoff` power) | recorded | 67.67 mW on the bench workload, 52.45 mW of it in the macros (est.); routed 13, e80d358, da77333 | |
| ingest rate (`bench_ingest_gbps`) | at least 68.2 GB/s | 68.267 GB/s; bench run with goals, 2248be2 (RTL of da77333). Routed 12's run gave the same | met |
| boundary latency (`bench_max_boundary_cycles`) | at most 8 cycles for every surviving row that meets empty FIFOs | 11 cycles, the last of four survivors in one beat; 5 cycles for a lone survivor (`lone_boundary_cycles`); bench run with goals, 2248be2 (RTL of da77333) | missed; pending in `signoff/pending`, not signed off against this target |
| drain interval (`bench_max_drain_interval_cycles`) | at most 2 cycles | 2 cycles; bench run with goals, 2248be2 (RTL of da77333) | met |
| bench on the RTL and on both netlists | all runs pass | 15 of 15 on the RTL, 22 of 22 gatesim runs on the synthesized and final netlists; routed 13's recording run, e80d358, da77333. 15 of 15 on the RTL in the CI rehearsal of 1d8fed6, whose abort test adds an ABORT in DRAIN before any result in the first query after a core reset; in a Verilator build of the bench of 1d8fed6 with `rtl/result_drain.sv` line 176 made `if (!(accept))`, `+test=abort` fails on that case (STATUS reads DRAIN and ABORTED where IDLE and ABORTED is expected) and passes on the RTL as it is | met |
| bench at `FIFO_DEPTH` 2 (`make depth`) | passes | passes (11 s); fails on the RTL before da77333 (STATE 2 after 544 cycles); fa43be7 | met |
| register reset in the apply cycle of a CONTROL write (`make apply`) | pulse register inputs hold between edges | hold at all six offsets, START and ABORT; on the RTL before da77333 they go from 1010 to 0000 between edges; fa43be7 | met |
| credit model (`make credit-model`) | no overflow at depths 2 to 8; depth 6 meets the ingest goal | no overflow, every depth takes beats; depth 6 worst window 99.985% (68.26 GB/s); f86f802 | met |
| preload bench (`make preload`) | passes | passes on the RTL of da77333, CI rehearsal of 2248be2; on signoff's mutant model of `make mutants` at 8fe21b8 it catches the four locator mutants that signoff counts as survivors (29, 95, 102, 103) | met |
| coverage | 90% of lines and branches | 98.3% lines (650 of 661), 98.4% branches (254 of 258); `make mutants` at 8fe21b8 and the CI rehearsal of 1d8fed6 (RTL of da77333), the same figures in both | met |
| mutants | 85% of 30, and 70% of 20 in control | 29 of 30, 17 of 20; `make mutants` at 8fe21b8 and the CI rehearsal of 1d8fed6 (RTL of da77333), the same figures in both. The draw on da77333 holds a stage 0 compare mutant (34) that survived until the case `key_bit_steps` of 8fe21b8 (28 of 30 at 2248be2) | met |
| cells, synthesized | estimate about 50,000; limit 100,000 | 56,573 at `FIFO_DEPTH` 6, the floor of the ingest credit (`synth_cells`); `signoff` on routed 13's global-route database, da77333. Before the mend 56,621 (51,391 as the size check counts, without buffers and ties) and 62,979 placed after the tree and repairs (67,925 on routed 6); routed 12, 68ba530 | estimate corrected: 13% over it, 2.8% as the size check counts (specification, *Planned size*); under the limit |
| die area | at most 47,627 um2 | 47,626.6 um2, the bounding box, the outline that routed 13 keeps; routed 12, 68ba530 (`lock` passed in the recording run beside the locked limits) | met |
| SLVT share | at most 32% of cells | 2.5% (1,538 of 62,724 cells); routed 13, e80d358, da77333 (`make own-targets`) | met |
| starting utilization over the L | 52% | 51.5% (cells 8,023 um2, macros 11,842 um2); 53.6% routed; routed 13, e80d358, da77333 | met |
| scan shift through every chain (`make scan-shift-sim`) | all chains | 16 chains of 573 or 574, 9,170 flip-flops, all shifted; routed 13, e80d358, da77333 | met |
| four-state run, no control output unknown after reset | none unknown | none on the RTL and on routed 13's final netlist, e80d358, da77333 (711 cycles each) | met |
| rule report (trunks off M6/M7, shapes on reserved M7 tracks, missing padding) | 0, 0, 0 | 0, 0, 0 (750 trunk nets, 9,217 trunk wire segments); routed 13, e80d358, da77333, `make rule-report` on the final database. Before the trunk mend 5, 0, 0 (routed 13 at 9067969). Earlier: 1 on the clearance trial (0f48e70), 11 on repair trial 3 and routed 9, 206 on routed 8 | met |
| `signoff run` whole | SIGNOFF PASS | `SIGNOFF OPEN kayes_topn (not signed off): 27 passed; open: goals` (`signoff run --record` beside the locked limits, `lock` passed; `goals` open on the boundary row of `signoff/pending` alone); routed 13, e80d358, da77333. Routed 12, 68ba530, RTL before the mend: `SIGNOFF PASS kayes_topn: 28 passed` | open: boundary target only |

## Closed and open

Closed on the RTL of da77333 and its layout, routed 13 (e80d358): every
check of `signoff run` but `goals` (27 passed, `lock` passed beside the
locked limits), every own check (rule report, scan shift, four-state run
on RTL and final netlist, targets, clock delay report), the bench at
`FIFO_DEPTH` 2, the register reset in the apply cycle, the credit model at
every depth from 2 to 8, and the preload bench.

Open: the boundary target (below), so `signoff run` ends SIGNOFF OPEN;
no run of e80d358 from an empty build folder (routed 13 was taken on in
one build folder over five invocations); `make handoff`'s views of record
are routed 8's (release 1.0), not yet rebuilt from routed 13.

Missed: the boundary target, at 11 cycles for the last of four survivors
in one beat. It is the only row of `signoff/pending`, and the block is not
signed off against it. No bench item is pending, so there is no
`tb/pending`.

Weak but met on routed 13: setup at SS by 3.6 ps on the `results_tready`
input paths (under the repair's margin of 5 ps), hold at FF by 5.0 ps,
slew at SS 0.6 ps under its limit at one pin. Weak on the RTL of da77333:
the four locator mutants that `signoff` counts as survivors, which only
the preload bench catches. These and what is not simulated are in the
specification's section *Known weaknesses*.

## Release 1.0

Release 1.0 is commit fc43a2b (RTL of d0728ce). On a clean clone of it,
`make signoff` from an empty build folder built routed 8 and ended SIGNOFF
PASS (29 passed, `lock` included) with every own check passing but the
rule report. In the project checkout beside the locked limits, `make
handoff` built all 13 hand-off views from it, and `signoff run --release`
ended `SIGNOFF PASS kayes_topn: 29 passed` (47 min 45 s); a separate
`signoff run --record` renewed `runs/signoff.csv` then (it now holds
routed 13's figures, from the recording run on that layout at e80d358). Run record *Setup and
port skew in the post-route repair, and release 1.0* gives the commands,
times and verdict lines.

Open at the release: the clock trunks are not yet only on M6 and M7 (206
segments off them, against none). `signoff` does not judge that rule; the
project's rule report does. Routed 12 and routed 13 meet it (0).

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds` | clock trees, global and detailed routing (the clock trunks first, in passes), the clock trunk clearance after the main routing and after the post-route repair (two passes, each routed), the clock trunk mend (`flow/trunk_mend.tcl`, a metal ECO that straightens a trunk's detour off M6 and M7) and a clearance check of its result, then the supply step, fill and final reports, GDS, each stage saving its database |
| `make signoff` | rebuilds what is missing up to GDS, then the whole `signoff run` and the own checks |
| `make handoff` | the hand-off views from the final database under `build/flow/handoff/`: GDS, database, netlists, LEF abstract, Liberty at SS and FF, SPEF, each mode's SDC and the rule report; fails on a missing or empty view |
| `make routed-picture` | `doc/layout_routed.png` from the routed database |
| `make own-checks` | the project's own checks on the final database: rule report, scan shift, four-state runs and the targets that `signoff` does not measure, and the clock delay report (`make clock-delays`: the paths on both sides of each clock delay buffer at SS and FF, with sign-off's parasitics, so after `signoff run`) |
| `make cases` | regenerates `tests/cases/` |
| `make credit-model` | the ingest credit model |
