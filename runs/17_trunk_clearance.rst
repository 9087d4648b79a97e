Clock trunk clearance with the trunks held
==========================================

Repair trial 3 (5bbd1b2) passed the whole sign-off run, but its rule
report counted 11 clock trunk segments off M6 and M7: the routing after the
first post-route repair pass, which reads the trunks as routed nets,
repaired the violations that the main routing had left against the held
trunks and moved eight trunks in doing so. Routed 10 (dcd6fc7), which held
the trunks in that routing too, kept every trunk on M6 and M7 but left 488
violations to sign-off (run record *Capture registers in the threshold
swaps, and trunks held after the repair*). This record gives what the
router does with held trunks, the clearance step that replaces the free
repair routing, and the trial on routed 10's build. The RTL is that of
d0728ce throughout (frozen); only routing scripts changed.

What the router does not see
----------------------------

``flow/trunk_hold.tcl`` holds a trunk for a routing run as special wiring,
which the detailed router reads as fixed shapes. A DRC check
(``drt::check_drc``, the router's own rule checks) of one 20 x 30 um box
(x 100 to 120 um, y 100 to 130 um) of routed 10's main-routed database
(``5_2_route.odb``), each variant in an OpenROAD session of its own,
counting markers against the 820 nets that ``trunk_nets`` lists as trunks:

.. list-table::
   :header-rows: 1

   * - trunks in the checked database
     - markers
     - naming a trunk
     - between a trunk and another net
   * - routed nets (as written by the main routing)
     - 148
     - 81
     - 78
   * - held as in the flow (special, pins detached, signal type CLOCK)
     - 67
     - 0
     - 0
   * - held, signal type POWER, or SIGNAL
     - 67
     - 0
     - 0
   * - held with their pins kept
     - 67
     - 0
     - 0
   * - wires copied to a special net of their own, trunk detached
     - 67
     - 0
     - 0
   * - wires copied to routing obstructions, trunk detached
     - 78
     - 0 (11 name an obstruction)
     - 0

The 67 markers left in every variant lie between other nets or on one net
alone. Over the whole die the check reports 1,561 markers on this database;
1,031 of them name no trunk, and 34 name one trunk alone. Sign-off's
routing check, which lists violations between two nets, reported none of
those kinds on routed 10 or on repair trial 3, and the clearance below
reads only the markers that name a trunk. With the trunks held, the check reports
nothing between a trunk and another net, whichever way the trunks are
held; neither does the router, which ended the main routing at 0
violations. With the trunks as routed nets the check finds 490 markers
between a trunk and another net over the whole die (132 s at 12 threads):

.. list-table::
   :header-rows: 1

   * - rule
     - M2
     - M4
     - M5
     - M6
   * - end-of-line keep-out (``Lef58EolKeepOut``)
     - 9
     - 138
     - 102
     - 27
   * - corner spacing
     - 2
     - 79
     - 19
     - 12
   * - end-of-line spacing (``Lef58SpacingEndOfLine``)
     - 
     - 43
     - 22
     - 9
   * - spacing
     - 
     - 13
     - 11
     - 4

These are the 488 violations of routed 10's sign-off routing check, rule by
rule and layer by layer to within a few. Run record *Capture registers in
the threshold swaps, and trunks held after the repair* counted 90 markers
naming a trunk in the same box by a pattern on the net names; against the
trunk list the box holds 81.

Keep-out shapes drawn around the held trunks were tried in the same box
and dropped: boxes in the trunks' end-of-line keep-out zones, added to the
held wiring, made the trunk polygons wider than 0.025 um, so that the wide
spacing of 0.072 um applied to the neighbouring tracks (3,602 markers, 3,535
naming a trunk, against 148 and 81 without the shapes). The keep-out rules count only the other shape's corners
(``CORNERONLY``), which no shape can stand for.

The clearance step
------------------

``flow/trunk_clear.tcl`` (make rule ``trunk_clear_recipe`` in
``flow/backend.mk``) runs after the main routing (``5_3_fillcell.odb`` to
``5_3_clear.odb``) and after the last repair routing (``5_7_eco_route.odb``
to ``5_7_clear.odb``), in rounds of two OpenROAD sessions each:

- check: ``drt::check_drc`` over the whole die with the trunks as routed
  nets. Each marker between a trunk and another net adds its box, grown by
  0.03 um, to a keep-out list that grows from round to round; a marker
  between two trunks and no other net (the trunk passes hold the other
  trunks too) puts the one with fewer pins on a list of trunks routed
  freely; a marker on one trunk alone is listed (FLW-0819) and left.
- routing: each box of the keep-out list becomes a routing obstruction on
  its layer, except the boxes at a free trunk, every trunk not on the free
  list is held, and
  ``detailed_route`` repairs the wires that now cross an obstruction; then
  the obstructions go and the trunks are released. A pin without an access
  point (DRT-1231) reroutes its net whole and repeats the session, as the
  repair routing does.

The rule ends when a check finds no marker between a trunk and another net
and none between two trunks, and fails after six rounds. The repair
routings hold the trunks again (``flow/eco_route.tcl``, as on dcd6fc7), so
no routing after the trunk passes moves a held trunk; only the trunks on a
clearance step's free list can move.

Clearance trial
---------------

A copy of routed 10's build folder in a clone of the flow of 0f48e70,
``make gds BACKEND_CORES=14``: the content stamps restarted it at the new
clearance step, with routed 10's main routing (``5_3_fillcell.odb``) as
input, and it reached GDS in 1 h 56 min. It is not a build from an empty
build folder, and its stages up to the main routing are routed 10's.

A first version of the step (5e6ee40) freed both trunks of each pair and
drew the boxes at free trunks as obstructions too. After its clearance of
the main routing (four checks, three routings) the rule report read 16:
14 segments on ``clknet_0_heap/level2_node[4].entry_clk``, most of them
within 2 um of a box on that net, which the router had driven off its
obstructions. 0f48e70 frees one trunk of a pair (the one with fewer pins)
and draws no box at a free trunk; the trial was restarted at the step.

Clearance of the main routing (``5_3_clear.odb``), 50 min:

.. list-table::
   :header-rows: 1

   * - round
     - check: between a trunk and another net / two trunks / one trunk alone
     - routing: obstructions, trunks held
     - router's violations by iteration
     - routing time, peak memory
   * - 1
     - 490 / 6 (two pairs) / 34
     - 483 (7 at the free trunks left out), 818 of 820 held
     - 2,177, 2,148, 2,147, 165, 45, 36, 16, 12, 12, 0 (second attempt;
       the first stopped on DRT-1231 at
       ``heap/level2_node[11].stored[96]/D``, as the first repair routing
       of routed 9, routed 10 and repair trial 3 did)
     - 14 min, 28.2 GB
   * - 2
     - 14 / 0 / 34
     - 497, 818 held
     - 48, 48, 48, 2, 2, 0
     - 10 min, 28.2 GB
   * - 3
     - 1 / 0 / 34
     - 498, 818 held
     - 2, 2, 2, 0
     - 9 min, 28.1 GB
   * - 4
     - 0 / 0 / 34
     - 
     - 
     - 

The free trunks were ``clock_balance_256_net`` (against
``clknet_0_heap/level2_node[4].entry_clk`` on M4) and
``clock_balance_133_net`` (against ``clknet_leaf_5_core_clk`` on M6).
The rule report on ``5_3_clear.odb`` read 1: a 0.72 um M3 segment of
``clock_balance_256_net`` at x = 118.9 um, y = 129.0 to 129.7 um, which the
router made as it moved that trunk off the other.

The repair passes then ran with every trunk held (FLW-0806: 820 in both
routings), each routing ending at 0 violations. The first pass took
``heap/level3_take_child[0]`` as SLVT capture register (+3.2 to +6.5 ps);
the second made no clock delay and no capture swap. The clearance of the
last repair routing (``5_7_clear.odb``) found 7 markers, then 1, then 0
(routings of 9 min each, 820 trunks held, 28.1 GB).

Rule report on the final database (``make rule-report``): 1, 0, 0 over
820 trunk nets (the segment of ``clock_balance_256_net`` above; no other
trunk left M6 and M7 after the trunk passes).

In this checkout, beside the locked limits, with ``build/`` on the trial's
build folder, ``signoff run signoff/kayes_topn.toml --record -j 12 --out
build/signoff_record`` (about 19 min) renewed ``runs/signoff.csv`` and
ended:

::

   PASS  slack        39 of 39 items passed, 533 s
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed, 1115 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kayes_topn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check reads 0 violations, 0 shorts and 0 opens over 64,185
signal nets, with every trunk on M6 and M7 but one segment.

.. list-table::
   :header-rows: 1

   * - 
     - repair trial 3 (5bbd1b2)
     - clearance trial (0f48e70)
   * - setup at SS / TT / FF (func)
     - +5.1 / +126.8 / +177.4 ps
     - +1.8 / +119.4 / +172.7 ps
   * - worst setup path at SS
     - ``heap/level3_take_entry[3]``
     - ``results_tready`` to ``drain/spare_entry[31]``
   * - hold at SS / TT / FF
     - +5.2 / +11.1 / +5.2 ps
     - +5.1 / +11.2 / +5.2 ps
   * - port skew (SS), clock slew (TT)
     - 29.9 ps, 37.4 ps
     - 30.0 ps, 37.4 ps
   * - slew, worst (SS)
     - 318.6 ps
     - 318.2 ps (``heap/_13719_/A2``)
   * - sign-off routing, drc
     - passed
     - passed
   * - rule report
     - 11, 0, 0
     - 1, 0, 0
   * - placed cells, cell area
     - 62,962, 8,830.0 um2
     - 62,957, 8,829.5 um2
   * - wire, vias
     - 644.8 mm, 815,582
     - 644.8 mm, 816,579
   * - power, IR drop
     - 67.68 mW, 0.98%
     - 67.68 mW, 0.98%
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed

Setup at SS fell from +5.1 to +1.8 ps. The worst path starts at the
input ``results_tready`` (its budget taken at a clock pin of 454 ps
latency), and its load is ``drain/place10698`` (``BUFx10``, 112 loads,
120 fF, 168 ps of slew into ``drain/_2398_``); its capture register's clock
arrives at 381 ps. On repair trial 3 this path was not among the reported
worst paths. Whether the flow's timer saw it under the 5 ps margin after
the repair was not read. The markers of the clearance of the main routing
named 201 other nets (before the repair), those of the clearance of the
last repair routing 4 (``net13269``, ``heap/level3_held[262]``,
``heap/u_level3/net13049``, ``heap/u_level3/net10526``, after it); none of
them is on this path, but the router may move any wire near an
obstruction, and which wires it moved was not listed.

Own checks in the trial's clone: rule report 1, 0, 0 (fails); scan shift
through 16 chains of 573 or 574 (9,170 flip-flops); the four-state runs on
the RTL and the final netlist; the targets (51.5% starting utilization,
53.6% final, SLVT 2.3%, 1,472 of 62,884 cells); the clock delay report
with the recording run's parasitics lists ``port_clock_delay_016262``
alone (into the register +84.0 ps of setup at SS and +13.3 ps of hold at
FF, out of it +177.2 and +45.9 ps). No ``setup_clock_delay_*`` buffer.

The clearance step also fails as it should on a bad input: a keep-out
list that names a layer ``M99`` stops the routing session with
``[ERROR FLW-0814] Unknown layer M99``.

Pairs of trunks at the trunk stage
----------------------------------

The one segment comes from a violation between two trunks that the trunk
passes left (each pass holds the trunks that it does not route, and the
router does not report a violation against held wiring), and that the
clearance repaired by moving one trunk freely, with no window. A further
step now repairs such pairs inside the trunk stage, where a rerouted trunk
keeps to M6 and M7 outside its pin windows: after the 30 passes,
``flow/trunk_check.tcl`` checks the trunks' database with
``drt::check_drc`` (all trunks as routed nets, no other net routed yet) and
gives the trunk with fewer pins of each pair the property
``trunk_violation``; another trunk pass (31, 32, ...) routes it again, and
the check repeats, up to five rounds. A pair left after that is routed
freely by the main routing and the clearance, as before.

Tried on routed 10's trunk database (``5_2_trunks.odb``, the output of its
30 passes), each step an OpenROAD session of its own:

::

   check 1:  [INFO FLW-0824] 38 markers, 6 between two trunks alone; 2 trunks marked for another pass.
             (clock_balance_256_net against clknet_0_heap/level2_node[4].entry_clk on M4,
              clock_balance_133_net against clknet_leaf_5_core_clk on M6)
   pass 31:  [INFO FLW-0801] Pass 31: 2 nets routed, 2 - 2 wait; 818 trunks held, 224257 other pins detached, 4 pin windows, 52 obstructions on M2 to M5.
             [INFO FLW-0802] Pass 31: 0 routing violations on 0 nets; of the 2 nets routed, 0 unrouted and 0 segments off M6 and M7.
   check 2:  [INFO FLW-0824] 32 markers, 0 between two trunks alone; 0 trunks marked for another pass.

Each check took about 3 min at 8 to 12 threads and reached about 28 GB.
The step (``make`` rule of ``5_2_trunks.odb``) is in the flow from the
commit after this record's trial; no layout has been built with it, so the
rule report of 0 that it should allow is not measured.

Its failure paths are tested by ``flow/tests/trunk_check_bad_report.sh
RESULTS_DIR WORK_DIR``, which runs the step with ``drt::check_drc``
replaced by a copy of a written report, once with a line that belongs to
no marker and once with a marker whose box names no layer. On the trunk
database of the probe below (trial13's ``5_2_trunks.odb``):

::

   PASS unread_line: failed with [ERROR FLW-0821] Unread line 4 of .../reports/5_2_trunks_check.rpt: Markers left: 1
   PASS unread_marker: failed with [ERROR FLW-0822] Unread marker in .../reports/5_2_trunks_check.rpt after line 1: violation type: Metal Spacing

The test itself fails as it should when the first report is a readable
one (pass 31's check report of the trial above in its place, in a copy of
``flow/``): ``FAIL unread_line: exit 0, no FLW-0821 ...``, exit 1, the step
having read it (``[INFO FLW-0824] 32 markers, 0 between two trunks
alone``).

Trunk check ahead of the main routing and the clearance
--------------------------------------------------------

A probe after the trunk check's commit (fd765fc), not a build of record:
routed 10's build folder, with ``5_2_trunks.odb`` replaced by pass 31's
output of the trial above, then ``make -o 5_2_trunks.odb 5_3_clear.odb
BACKEND_CORES=12`` (main routing, fill and the clearance after it, flow of
fd765fc). The repair, the second clearance and sign-off were not run on it.

::

   main routing:  [INFO FLW-0804] 820 of 820 clock trunk nets held for the main routing.
                  [INFO DRT-0199]   Number of violations = 0.   (last iteration)
   clearance:     [INFO FLW-0813] Round 1: 1537 markers in all, 445 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                  [INFO FLW-0817] Round 1: 445 keep-out obstructions (0 at free trunks left out), 820 of 820 clock trunk nets held, 0 routed freely.
                  [INFO FLW-0813] Round 2: 1128 markers in all, 20 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                  [INFO FLW-0813] Round 3: 1112 markers in all, 4 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                  [INFO FLW-0813] Round 4: 1108 markers in all, 0 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.

The rule report read 0, 0, 0 on the main routing (``5_2_route.odb``) and
on the clearance's output (``5_3_clear.odb``): no trunk was freed, since
the trunk check had left no pair. The first routing session of round 1 ran
through without DRT-1231 this time. The main routing took about 35 min and
the clearance about 60 min at 12 threads. The repair routings hold every
trunk, so the repair and the second clearance should keep the count at 0;
that was not run on this probe.

What is left
------------

A build of the present flow from an empty build folder, which would run
the trunk check, the clearance and the held repair routings together and
measure the rule report, setup and the sign-off run on one layout; and the
setup margin of the input path from ``results_tready`` (+1.8 ps at SS).
