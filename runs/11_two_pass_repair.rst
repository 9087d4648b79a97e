Post-route repair in two passes
===============================

Run 10 left setup at -74.4 ps at SS on the routed layout of 640d30f: before
the post-route repair that layout read -51.3 ps, the repair estimated
+5.0 ps, and its rerouted nets took it to -74.4 ps. This run finds why the
repair's estimate and the routed result part, and changes the repair so that
it reroutes as little as it can. The RTL is that of d0728ce throughout
(frozen). Every trial starts from the routed and filled database of the
clean build of 640d30f (``5_3_fillcell.odb``) and its extraction, and is
judged with the flow's own extraction and the sign-off SDC of the func mode
at SS (``constraints/func.sdc``), which read the same -74.4 ps as sign-off
on that layout.

What the old repair did
-----------------------

Its setup repair resized 286 cells, 179 of them to another threshold flavour
of the same size and 107 to a larger size, and added 4 buffers; with the
slew and hold buffers it left 824 nets to reroute. A net is rerouted whole,
and the repair times a rerouted or new net with the parasitics it had or
with none at all, so a cell that it swapped could end on a longer route than
it assumed.

A cell swapped between L, SL and R keeps its pins and outline: the kit's LEF
views of each cell differ only in the implant layer (read for all 212 cells
of the L and SL files). Such a swap needs no legalization and no reroute.
The global router's incremental mode, however, marks every net of a swapped
cell dirty and takes its wires away (1,077 nets lost their wires in a trial
that swapped 366 cells, and the script's own check, FLW-0748, stopped it), and outside that mode the resizer's swap crashes in
the router's callback (signal 11 in ``addDirtyNet``).

Threshold swaps with the wires kept
-----------------------------------

``flow/eco_swap.tcl`` runs the setup repair with threshold swaps alone
(``-sequence vt_swap``, no pin swaps, no last-gasp sizing) in a session of
its own. It starts the incremental global route so that the callback has
what it needs, detaches every net's wire for the swaps, attaches each again
after them, never ends the incremental route, and fails if any net has lost
its wire or any cell changed other than in threshold. On the layout of
640d30f it swapped 366 cells and took setup from -51.3 to -17.9 ps against
the extracted parasitics, with 69,036 wires held and none lost.

``flow/eco.tcl`` then runs the old repair on that database. It needed 2
size-ups, 5 swaps and 8 pin swaps for setup, 16 slew buffers and 18 hold
buffers, and left 109 nets to reroute instead of 824. The same scripts give
the scan-chain end register ``heap/u_level4/node[3].stored[45]`` one BUFx2
ahead of its clock pin (below).

.. list-table::
   :header-rows: 1

   * - flow extraction, func SDC, SS
     - old repair (run 10, routed 4)
     - swaps first (trial f)
   * - cells swapped with wires kept
     - 0
     - 366
   * - nets rerouted
     - 824
     - 109
   * - setup WNS, routed
     - -74.4 ps
     - -20.9 ps, 15 endpoints, TNS -0.14 ns
   * - hold WNS, routed
     - +4.9 ps
     - +5.0 ps
   * - slew misses (flow count, all corners)
     - 122
     - 107

The 15 endpoints that still miss are all registers of the level 3 decision
(``heap/level3_take_child[0..3]``, ``heap/level3_take_entry[0..3]``,
``heap/valid4`` and four smaller ones). The worst path starts at a level 4
register clocked at 452.8 ps and ends at one clocked at 385.5 ps, and
``heap/u_level4/net10747``, rerouted because a load on it changed, grew from
21.4 to 23.4 fF and put 18.6 ps of wire ahead of ``heap/u_level4/_7388_``.

A second pass
-------------

``flow/eco_skew.tcl`` starts from the first pass routed and extracted. A
second run of ``flow/eco_swap.tcl`` on it swapped 63 more cells, -20.9 to
-11.8 ps. The pass then gives each register whose data pin still misses
setup by the 5 ps margin one BUFx2 between its leaf net and its clock pin,
and takes it back if the register's own worst launch path then misses
setup. In trial f2 it delayed 9 registers (none taken back) and estimated
+2.9 ps before hold repair, which added 1 buffer.

Trial f2 also repaired slew in this pass. Its new nets are timed with no
wire, and it buffered the 86-load select net of ``drain`` with BUFx24 cells;
routed, their wire made ``drain/_2064_`` 152 ps slow, and setup read
-39.0 ps (TNS -1.30 ns). The pass no longer repairs slew. A placement
estimate for the new nets, ahead of the extraction, stopped with EST-0104
(inconsistent parasitics state) on the database that ``flow/eco_swap.tcl``
writes, and is not used.

Port skew
---------

Sign-off read the clock of ``heap/u_level4/node[3].stored[45]`` at 370.3 ps
against a port-register mean of 423.1 ps (52.8 ps off, limit 46.9 ps). The
register ends scan chain 10 and launches ``scan_out[10]``, and its gated
leaf (``heap/u_level4/node[3].entry_clk``) is the earliest of the level 4
nodes. One BUFx2 ahead of its clock pin, added by ``flow/eco.tcl``, put it
23.4 ps after the other registers of its leaf at SS in trial f (419.1
against 395.7 ps, flow extraction, propagated arrival).

The chain at f41d152
--------------------

``make signoff BACKEND_CORES=10`` at f41d152 ran in the clone that had built
640d30f from empty. The stages through detailed routing have the same
inputs at both commits (``flow/flow.mk`` restarts a stage on a change of its
inputs' content), so it kept those databases and ran the rest: the first
pass (366 cells swapped, then 2 resized, 35 cells added, 109 nets rerouted,
route 17.7 minutes, 0 violations), the second (63 cells swapped, 9 clock
delays with none taken back, 1 hold buffer, 14 nets rerouted, route 16.0
minutes, 0 violations), the supply step, the finishing steps, GDS, the whole
``signoff`` run and the own checks. The flow's extraction read -20.9 ps after
the first pass and +4.9 ps of setup and +4.6 ps of hold after the second,
both corners loaded with the SDC of global routing.

The first ``signoff`` run of that chain failed the grid check: the VDD and
VSS pins of the ten clock delay buffers were on no net. The repair marks
them do-not-touch, and ``global_connect`` passes over such cells.
``flow/supply_connect.tcl`` now ties them before the finishing steps, with
the marks lifted, and fails if any supply pin is left on no net; with
``global_connect`` left out it failed on the 20 pins. The make rule reran
only from that step.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - routed 4 (640d30f)
     - routed 5 (f41d152)
   * - setup WNS at SS, TT, FF (func)
     - -74.4, +88.4, +139.6 ps
     - +4.9, +107.3, +151.0 ps
   * - hold WNS at SS, TT, FF
     - +11.2, +9.2, +2.4 ps
     - +10.4, +9.4, +4.6 ps
   * - slew misses at SS, TT, FF
     - 87, 41, 68 pins (385 ps worst)
     - 72, 22, 49 pins (379 ps worst)
   * - port skew, clock slew
     - 52.8 ps (limit 46.9), 42.4 ps
     - 35.4 ps, 42.6 ps
   * - placed cells, wire, vias
     - 67,911, 643 mm, 828,018
     - 67,917, 642 mm, 827,073
   * - power, IR drop
     - 67.8 mW, 0.98%
     - 67.8 mW, 0.98%
   * - verdict
     - FAIL: record; open slack, clocks, electrical; 24 passed
     - FAIL: record; open electrical; 26 passed

The record failed because its setup figure was the -74.4 ps of routed 4;
``signoff run --record --only slack`` on the same layout then renewed it
(+4.9 ps setup, +4.6 ps hold). The own checks: scan shift passed (16
chains, 9,170 flip-flops), four-state passed on the RTL and the final
netlist, the targets passed (starting utilization 51.5%, routed 54.9%,
SLVT 2.3% of 67,844 cells), and the rule report failed with 413 of 9,576
clock trunk segments below M6, 0 shapes on reserved M7 tracks and 0 cells
missing padding.

Still open
----------

- Slew at 72 pins at SS. Most sit on high-fanout selects (the 86-load
  select of ``drain``, nets in ``heap``) that the placement repair left with
  long wires; a repair after routing that times its new nets with no wire
  does not fix them, and the second pass that tried made setup worse. A
  fanout limit ahead of placement, or a slew repair after routing with
  estimated parasitics for its new nets, is the next step.
- Setup at SS is met by 4.9 ps, and nine level 3 registers rely on their
  clock delay buffers.
- The trunk jogs of the rule report are unchanged; the repair reroutes only
  leaf nets of the clock trees.
