Capture registers in the threshold swaps, and trunks held after the repair
==========================================================================

Routed 9 (23fdd47) left two items open: setup missed by 2.05 ps at SS on
``heap/level3_take_child[0]``, and the rule report counted 11 clock trunk
wire segments off M6 and M7, all moved by the routing after the first
post-route repair pass (run record *Clock trunks in passes, held through
the main routing*). This record gives the cause of the setup miss, the
fixes in the post-route repair, a trial on routed 9's build and the clean
build. The RTL is that of d0728ce throughout (frozen); only the repair and
routing scripts changed, and the stages up to the main routing are the
same as routed 9's.

Setup on heap/level3_take_child[0]
----------------------------------

The second repair pass's log on routed 9 (``5_6_eco_swap.log``,
``5_6_eco_skew.log``):

::

   [INFO RSZ-0094] Found 75 endpoints with setup violations.
       final |       0 |      45 |        0 |      0 |     0 |    +0.0% |  -29.539 |   -54959.7 |     -412.5 |     25 | heap/level2_node\[7\].u_gate/u_cell/SE
   [INFO FLW-0754] heap/level3_take_child[0]$_DFF_P_: setup -2.2 ps would become 13.3 ps and its launch -4.4 ps; no clock delay.

A probe read the path on the second pass's swapped database
(``5_6_eco_swapped.odb``) with the first pass's extraction, the timing
that the pass itself uses: -2.2 ps from
``heap/u_level4/outcome_entry_first[0][3]`` (``SDFHx1_ASAP7_75t_SL``)
through cells that were all SLVT already, to
``heap/level3_take_child[0]`` (``SDFHx1_ASAP7_75t_L``). The threshold
swaps (``repair_timing -sequence vt_swap``) change the cells that drive a
failing path, its launch register among them, but never the register that
captures it, so the capture flop kept its LVT view. The worst endpoints
of that repair are the clock gates' SE pins at -24 to -30 ps, which the
flow's SDC times on ``scan_en`` and no swap can help; they do not stop the
repair from working through the other endpoints.

The clock delay was refused because its launch side would have missed.
The six delays that the pass did make were read on routed 9 with the new
report ``scripts/clock_delays.tcl`` (below), with sign-off's SS
parasitics. Its launch side out of ``heap/level3_take_child[2]``, behind
``setup_clock_delay_116329``, reads -0.9 ps, the second endpoint of
sign-off's 2 (TNS -2.9 ps), where the flow's timer had read +2.2 ps in
that pass: the delay buffer's new nets are timed without wires until they
are routed.

.. list-table::
   :header-rows: 1

   * - buffer (routed 9)
     - register
     - setup into, at SS (ps)
     - setup out of, at SS (ps)
     - flow's timer, into / out of (ps)
   * - ``setup_clock_delay_016328``
     - ``heap/level3_take_child[3]``
     - +16.9
     - +19.2
     - +15.2 / +21.6
   * - ``setup_clock_delay_116329``
     - ``heap/level3_take_child[2]``
     - +17.0
     - -0.9
     - +14.7 / +2.2
   * - ``setup_clock_delay_216330``
     - ``heap/level3_take_child[1]``
     - +17.8
     - +1.6
     - +14.8 / +5.7
   * - ``setup_clock_delay_316331``
     - ``heap/valid4``
     - +18.9
     - +163.0
     - +17.1 / +165.3
   * - ``setup_clock_delay_416332``
     - ``heap/level3_take_entry[3]``
     - +21.0
     - +51.7
     - +19.1 / +53.8
   * - ``setup_clock_delay_516333``
     - ``heap/level3_take_entry[2]``
     - +21.2
     - +20.5
     - +19.2 / +22.8

Fixes
-----

- ``flow/eco_swap.tcl`` (both repair passes): after the threshold swaps, a
  scan flip-flop whose data pin still misses the 5 ps setup margin takes
  the SLVT view (``SDFHx1_ASAP7_75t_SL``) as the capture register
  (FLW-0766). The view is faster on both sides, so the register's own
  launch paths gain too; the hold repair after the swaps covers its
  capture. The swaps keep every wire (the same outline and pins).
- ``flow/eco_skew.tcl``: a clock delay buffer takes BUFx2 in LVT and then
  in SLVT, and keeps the one whose worse side (capture or launch) is the
  larger, provided its launch keeps setup and its capture gains. Removing
  a trial buffer and inserting another on the same clock pin crashed the
  timer (signal 11 in ``Search::findPathEnds``), so one buffer is inserted
  and its cell swapped.
- ``flow/eco_route.tcl``: the routing after each repair pass holds every
  clock trunk that kept its wire through the repair, as the main routing
  does (``flow/trunk_hold.tcl``, FLW-0806); a trunk whose wire the repair
  removed is routed freely. Taken back in 5bbd1b2 (below).
- ``flow/backend.mk``: up to 29 later trunk passes (routed 9 needed 18);
  a pass with nothing to route takes about 20 s.
- ``scripts/clock_delays.tcl`` and the own-check target ``clock-delays``:
  the worst setup and hold path into each register behind a clock delay
  buffer (data and scan-in pins) and out of its clock pin, at SS and at
  FF, one corner a session, with sign-off's parasitics of that corner, in
  the functional mode. In the shift mode OpenSTA passes no clock edge
  through a clock gate whose SE is held at 1 and leaves its registers
  untimed, so that mode is not reported. A missing SPEF or two corners in
  one session stop it (FLW-0971, FLW-0972; seen on a wrong path and on
  ``CORNERS="slow fast"``).

Probe on routed 9's second-pass input
-------------------------------------

The new ``eco_swap.tcl`` and ``eco_skew.tcl`` on routed 9's first-pass
routing (``5_5_eco_route.odb`` with ``5_4_eco_after.spef``):

::

   [INFO FLW-0766] heap/level3_take_child[0]$_DFF_P_: setup -2.2 ps now 1.0 ps with the SLVT view.
   [INFO FLW-0766] heap/level3_take_child[3]$_DFF_P_: setup -0.1 ps now 3.1 ps with the SLVT view.
   [INFO FLW-0766] heap/level3_take_child[2]$_DFF_P_: setup -0.1 ps now 3.1 ps with the SLVT view.
   [INFO FLW-0766] heap/level3_take_child[1]$_DFF_P_: setup 0.3 ps now 3.5 ps with the SLVT view.
   [INFO FLW-0766] heap/valid4$_SDFF_PN0_: setup 2.1 ps now 5.2 ps with the SLVT view.
   [INFO FLW-0766] heap/level3_take_entry[3]$_DFF_P_: setup 4.9 ps now 9.5 ps with the SLVT view.
   [INFO FLW-0766] heap/level3_take_entry[2]$_DFF_P_: setup 4.9 ps now 9.5 ps with the SLVT view.
   [INFO FLW-0755] heap/level3_take_child[0]$_DFF_P_: setup 1.0 ps now 13.5 ps, its launch 15.5 ps; clock delayed by setup_clock_delay_016327 (BUFx2_ASAP7_75t_SL); tried BUFx2_ASAP7_75t_L 16.5/12.0 ps, BUFx2_ASAP7_75t_SL 13.5/15.5 ps.
   [INFO FLW-0761] 4 clock delays, 0 taken back.

Trial on routed 9's build
-------------------------

A copy of routed 9's build folder in a clone of 1a824d4 (the three repair
fixes; the report came after), ``make gds BACKEND_CORES=5``: the content
stamps restarted it at the post-route repair, and it reached GDS in 1 h 15
min.

- First pass: 298 threshold swaps, 1 capture register
  (``level3_take_child[0]``, +3.4 to +6.6 ps); the port-skew delay on
  ``heap/u_level4/node[3].stored[21]`` as on routed 9; 66 cells added.
  Its routing held all 820 trunks (FLW-0806); the first attempt stopped on
  a pin without an access point (DRT-1231 on
  ``heap/level2_node[11].stored[96]/D``, as on routed 9) and the second,
  with that net rerouted whole, reached 0 violations (1,016, 64, 18, 0).
- Second pass: 9 threshold swaps, 2 capture registers
  (``level3_take_child[3]`` and ``[2]``, +4.7 to +8.0 ps), 0 clock delays
  needed, 40 hold buffers; its routing reached 0 violations.
- Rule report on the final database: 0, 0, 0 over 820 trunk nets and
  9,777 trunk wire segments.
- ``signoff run --only slack`` (own output folder): setup +5.0 ps at SS
  (``heap/level3_take_child[1]`` from
  ``heap/u_level4/outcome_entry_first[0][3]``), +126.5 at TT, +178.0 at FF;
  hold +5.2 ps at SS, +11.3 at TT, +5.1 at FF. The only failing item was
  the pending row for the setup miss, which the tool asks to remove once
  nothing fails under it.

The trial ran only the slack check of sign-off, so the routing fault below
was not seen until the clean build.

Routed 10
---------

``make signoff BACKEND_CORES=10`` from an empty build folder on a clean
clone of dcd6fc7 (the fixes and the report), in one invocation: 3 h 54
min wall, 27.5 GB at most, exit 2. The stages up to the main routing
repeated routed 9's exactly (the same violation counts in every trunk pass
and main routing iteration; the last trunk pass with work was again pass
19, and passes 20 to 30 had none). The repair passes repeated the trial's
log lines (1 and 2 capture registers, 0 clock delays) and the sign-off
slack figures equal the trial's, although the trial ran at 5 threads.

Sign-off:

::

   FAIL  slack        39 of 40 items passed, 546 s
           fail pending/setup/func/SS: nothing fails under the pending row kayes_topn:slack:setup/func/SS: remove the row
   FAIL  routing      5 of 19 items passed, 1411 s
           fail rules/Lef58EolKeepOut/M4: 138 in build/signoff/kayes_topn/routing/violations.txt: clknet_0_heap/decided2_clk and heap/_05265_ at 117.445 124.896 um, ...
   FAIL  drc          3 of 6 items passed, 1563 s
           fail rule/M4.S.2: 49 of 'Min. horizontal spacing between M4 : 40nm' at (131.15, 114.59) in kayes_topn, ...
   SIGNOFF FAIL kayes_topn (not signed off): 26 passed; failed: routing, drc, slack; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is met by 5.0 ps at SS (``heap/level3_take_child[1]`` from
``heap/u_level4/outcome_entry_first[0][3]``), +126.5 ps at TT and +178.0
ps at FF; hold by 5.2 ps at SS, 11.3 at TT and 5.1 at FF. The rule report
reads 0, 0, 0 (820 trunk nets, 9,777 trunk wire segments). But sign-off's
routing check counts 488 violations, every one of them at a clock net:
483 name a tree net (``clknet_0_*``, ``clock_balance_*``, ``delaynet_*``
or a clock port's), the other 5 a clock gate's output net, such as
``heap/level2_node[1].entry_clk``. The drc check counts 85 spacing markers
on M4, M5 and M6 (49, 24 and 12), each within 0.3 um of one of those
routing violations. The own checks
passed: rule report 0, 0, 0; scan shift through 16 chains of 573 or 574
(9,170 flip-flops); the four-state runs on the RTL and the final netlist;
the targets (51.5% starting utilization, SLVT 2.3%, 1,462 of 62,889
cells); the clock delay report lists one buffer,
``port_clock_delay_016262``.

Where the violations come from
------------------------------

A DRC check (``drt::check_drc``) of a 20 x 30 um box (x 100 to 120 um, y
100 to 130 um) on four databases, counting the markers that name a trunk:

.. list-table::
   :header-rows: 1

   * - database
     - markers naming a trunk
   * - routed 9, main routing (``5_2_route.odb``)
     - 90
   * - routed 9, final
     - 13
   * - routed 10, main routing (``5_2_route.odb``)
     - 90
   * - routed 10, final
     - 86

The main routing, which holds every trunk as special wiring, reports 0
violations after its last iteration, yet leaves these against the held
trunks; the detailed router does not count them. On routed 9 the routing
after each repair pass read the trunks as routed signal nets and repaired
most of them, and in doing so moved the eight trunks that made its rule
report 11 (run record *Clock trunks in passes, held through the main
routing* says seven; its list of the 11 segments names eight nets). On routed 10 that routing held the trunks too, so the
violations stayed to sign-off. Which rule of the router's checks skips the
held wiring was not found. The trunk passes hold the other trunks the same
way, so their results may carry such violations too; not read.

The repair routing no longer holds the trunks (5bbd1b2), which returns it
to routed 9's behaviour: sign-off's routing and drc pass, and the repair
routing moves some trunks off M6 and M7.

Repair trial 3
--------------

A copy of routed 10's build folder in a clone of 5bbd1b2, ``make gds
BACKEND_CORES=14``: the content stamps restarted it at the first repair
pass's routing (only ``eco_route.tcl`` changed), and it reached GDS in 47
min. It is not a build from an empty folder, and it ran at 14 threads
where the clean builds run at 10; trial 2 at 5 threads and routed 10 at 10
gave the same sign-off slack figures.

- First pass's routing: the first attempt stopped on DRT-1231 at
  ``heap/level2_node[11].stored[96]/D`` as before; the second reached 0
  violations (1,476, 436, 391, 0), near routed 9's (1,492, 435, 391, 0).
- Second pass: 2 capture registers (``level3_take_child[3]`` and ``[2]``,
  +4.9 to +8.1 ps), 0 clock delays; its routing reached 0 violations.
- Rule report: 11, 0, 0 over 820 trunk nets and 9,773 trunk wire
  segments, the same 11 segments as on routed 9 (listed in run record
  *Clock trunks in passes, held through the main routing*).

In this checkout, beside the locked limits, with ``build/`` on the trial's
build folder, ``signoff run signoff/kayes_topn.toml --record -j 12 --out
build/signoff_record`` (about 18 min) renewed ``runs/signoff.csv`` and
ended:

::

   PASS  slack        39 of 39 items passed, 517 s
   PASS  drc          3 of 3 items passed, 991 s
   PASS  routing      6 of 6 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1076 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kayes_topn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks in the trial's clone: rule report 11, 0, 0 (above); scan
shift through 16 chains of 573 or 574 (9,170 flip-flops); the four-state
runs on the RTL and the final netlist; the targets (51.5% starting
utilization, SLVT 2.3%, 1,460 of 62,889 cells); the clock delay report
with the recording run's parasitics lists ``port_clock_delay_016262``
alone (into the register +84.2 ps of setup at SS and +13.3 ps of hold at
FF, out of it +177.0 and +45.9 ps).

.. list-table::
   :header-rows: 1

   * - 
     - routed 9 (23fdd47)
     - routed 10 (dcd6fc7)
     - repair trial 3 (5bbd1b2)
   * - setup at SS / TT / FF (func)
     - -2.05 / +126.7 / +177.5 ps
     - +5.0 / +126.5 / +178.0 ps
     - +5.1 / +126.8 / +177.4 ps
   * - hold at SS / TT / FF
     - +5.2 / +11.1 / +5.2 ps
     - +5.2 / +11.3 / +5.1 ps
     - +5.2 / +11.1 / +5.2 ps
   * - sign-off routing, drc
     - passed
     - 488 violations, 85 markers
     - passed
   * - rule report
     - 11, 0, 0
     - 0, 0, 0
     - 11, 0, 0
   * - clock delay buffers for setup
     - 6
     - 0
     - 0
   * - placed cells, cell area
     - 62,968, 8,830.4 um2
     - 62,962, 8,830.0 um2
     - 62,962, 8,830.0 um2
   * - wire, vias
     - 644.8 mm, 815,611
     - 644.8 mm, 815,515
     - 644.8 mm, 815,582
   * - sign-off
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 28 passed (recording run)

Setup now holds at the repair's margin without clock delays, and routing
is clean again, but the trunk rule is where routed 9 left it. A next step
must let the router see the held trunks, or repair the violations that it
leaves against them without moving the trunks, and a build of the present
flow from an empty build folder is still to be made.
