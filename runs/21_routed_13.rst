Routed 13: the mended RTL through routing
=========================================

Routed 13 builds the RTL of da77333 (lane credit and register apply
mended, run record *Lane credit at depth 2 and the register apply*) with
the flow of 68ba530 (routed 12's). Its first invocation reached the clock
trunks and was stopped in the main routing. This record gives how the same
build folder was taken on from there, the pair of trunks that the clock
trunk clearance could not part, the change of 9067969 that parts it, and
the stages after it.

The build folder
----------------

One build folder, ``build/`` of a clone under ``/var/cache``, taken on by
the flow's content stamps (a stage restarts when the content of its inputs
changes, not their dates). Each invocation ran alone on the machine (15
threads, 47 GB, Intel Xeon at 2.0 GHz), ``BACKEND_CORES=14``:

.. list-table::
   :header-rows: 1

   * - invocation
     - commit of the clone
     - what it built
   * - 1, ``make signoff``, 19:51 to 00:30
     - da77333
     - synthesis to the clock trunks from an empty build folder (run
       record *Lane credit at depth 2 and the register apply*); stopped
       in the main routing
   * - 2, ``make signoff``, 01:44 to 03:01
     - ef25673 (no flow input changed since da77333)
     - the main routing again from the trunks' database, 0 violations in
       1 h 13 min (13 h 50 min of processor time, peak 27.5 GB); stopped by
       hand in the clearance's first check, so that the flow would end at
       GDS and sign-off run on its own
   * - 3, ``make gds``, 03:02 to 04:02
     - ef25673
     - clearance rounds 1 and 2 (below); stopped, since the pair of trunks
       that it could not part would have run out its six rounds
   * - 4, ``make gds``, from 04:03
     - 9067969 (``flow/trunk_clear.tcl`` changed, so the clearance
       restarted from the main-routed database)
     - the clearance, the post-route repair and GDS (below)

The stamps of synthesis to the main routing held in invocations 2 to 4,
so no stage before the clearance was built twice, apart from the main
routing that invocation 1 left unfinished.

The pair of trunks
------------------

The trunk stage of invocation 1 ended its five check rounds with one pair
of trunks left (run record *Lane credit at depth 2 and the register
apply*): a Corner Spacing marker on M6 between
``clknet_0_heap/level2_node[4].entry_clk`` and
``clknet_0_heap/level2_node[15].entry_clk``, for which the trunk passes
routed ``[15]`` four times with every other trunk held. The clearance of
ef25673 met it again:

::

   [INFO FLW-0812] Round 1: marker between two trunks: Corner Spacing srcs: net:clknet_0_heap\/level2_node\[4\].entry_clk net:clknet_0_heap\/level2_node\[15\].entry_clk M6 (149.3150, 128.6720) - (149.3460, 128.7040)
   [INFO FLW-0809] Round 1: clknet_0_heap\/level2_node\[15\].entry_clk routed freely from the next routing on.
   [INFO FLW-0813] Round 1: 1460 markers in all, 336 between a clock trunk and another net, 1 between two trunks, 25 on one trunk alone.
   [INFO FLW-0813] Round 2: 1135 markers in all, 6 between a clock trunk and another net, 1 between two trunks, 25 on one trunk alone.

The wires of both nets near the marker, read from the database after
round 1 (``5_3_clear_1.odb``, ``dbWirePathItr``): ``[4]`` lands a via
stack from M7 to its M3 pin with an M6 pad at (149.372, 128.704) -
(149.408, 128.736); ``[15]`` ends an M6 wire at (149.308, 128.672) over
the via stack to its own M3 pin, one cell pitch to the left. The two
corners face each other diagonally across the marker's box. With
``[15]`` free and ``[4]`` held as special wiring, the router left both
where they were, in the trunk passes and in two clearance routings, and
the check found the same marker each time; the rule would have run out
its six rounds and failed the stage.

9067969 frees both trunks of such a pair for the next routing, in place
of the one with fewer pins. Invocation 4, from the main-routed database:

::

   [INFO FLW-0809] Round 1: clknet_0_heap\/level2_node\[15\].entry_clk routed freely from the next routing on.
   [INFO FLW-0809] Round 1: clknet_0_heap\/level2_node\[4\].entry_clk routed freely from the next routing on.
   [INFO FLW-0813] Round 1: 1460 markers in all, 336 between a clock trunk and another net, 1 between two trunks, 25 on one trunk alone.
   [INFO FLW-0817] Round 1: 331 keep-out obstructions (5 at free trunks left out), 748 of 750 clock trunk nets held, 2 routed freely.
   [INFO FLW-0813] Round 2: 1130 markers in all, 2 between a clock trunk and another net, 0 between two trunks, 25 on one trunk alone.

The first routing of each round 1 stopped on a pin without an access point
(``DRT-1231`` on ``heap/level2_node[3].stored[48]$_DFF_P_/D``), and the
second, with that net rerouted whole, ran to 0 violations, as the rule
provides.

Whether the two free trunks left M6 and M7 is for the rule report on the
final database. The trunk stage's own check still marks only the trunk of
fewer pins for another pass; it was not changed, since that would restart
the trunk stage and the main routing, and the clearance now parts such a
pair.

::

   [INFO FLW-0813] Round 3: 1128 markers in all, 0 between a clock trunk and another net, 0 between two trunks, 25 on one trunk alone.

The clearance ended after three rounds at 05:35 (routed 12: four rounds,
445, 20, 4, 0 markers between a trunk and another net, no pair). The 25
markers on one trunk alone are on five trunks
(``clknet_0_heap/decided3_clk``, ``heap/u_level4/u_order_gate/delaynet_14_core_clk``,
``clknet_4_9_0_core_clk_regs``, ``clknet_0_heap/u_level5/node[3].entry_clk``,
``clknet_0_heap/u_level3/node[0].entry_clk``), as listed by the rule and
left, as on routed 12 (34 there).

The post-route repair
---------------------

The flow's timer with its own SDC (which times ``scan_en`` into the clock
gates' test enables) and the clearance's parasitics:

::

   before the repair:   worst slack max -66.19, min -2.94
                        (max: heap/first0[2] to heap/word1_best[37], a NAND2x1 driving 14.3 fF at 184.5 ps slew into the D pin)
   first pass:          [INFO FLW-0768] 2236 cells without a threshold twin held during the swaps.
                        worst slack max 5.16, min -2.94 after the swaps
                        [INFO FLW-0749] 396 cells swapped in threshold only; 0 nets without wires.
                        [INFO FLW-0740] 44 cells added, 3 resized, 0 swapped in threshold only, 3 changed or moved; 52 nets to reroute.
   second pass:         worst slack max 5.54, min 5.04
                        [INFO FLW-0749] 0 cells swapped in threshold only; 0 nets without wires.
                        [INFO FLW-0783] 24 pins over the slew limit on 15 nets; margin 10%.
                        [INFO FLW-0787] Slew: 14 drivers resized, 1 buffers added, 0 taken back, 0 nets left.
                        [INFO FLW-0761] 0 clock delays, 0 taken back.
                        [INFO FLW-0740] 1 cells added, 14 resized, 0 swapped in threshold only, 14 changed or moved; 35 nets to reroute.

Routed 12 swapped 309 cells in its first pass and 6 in its second, added
one clock delay buffer (``port_clock_delay_016262``) and ended the repair
at a flow worst slack of -36.23 ps (the clock gates' SE pins) and +4.91
ps hold. Routed 13 added no clock delay buffer.

The routing after the second pass ended with 0 violations, and the
clearance after it found none in its first round:

::

   [INFO FLW-0806] 750 clock trunk nets held for the routing after the repair.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0813] Round 1: 1141 markers in all, 0 between a clock trunk and another net, 0 between two trunks, 25 on one trunk alone.

The supply step and fill followed (``6_1_fill.odb`` at 07:00), then the
final report (``6_final.odb`` at 07:01) and GDS (``6_final.gds`` at
07:10); the fourth invocation ended with exit status 0.

The rule report on the final database
-------------------------------------

``scripts/rule_report.tcl`` run by hand on ``6_1_fill.odb`` at 07:04, and
again on ``6_final.odb`` (07:01, written by the final report) at 07:06,
with the same lines:

::

   trunk clknet_0_heap\/level2_node\[15\].entry_clk: M5 segment 71.712 119.428 71.736 119.688
   trunk clknet_0_heap\/level2_node\[15\].entry_clk: M4 segment 70.368 119.664 71.736 119.688
   trunk clknet_0_heap\/level2_node\[15\].entry_clk: M5 segment 70.368 119.376 70.392 119.688
   trunk clknet_0_heap\/level2_node\[15\].entry_clk: M4 segment 69.936 119.376 70.392 119.400
   trunk clknet_0_heap\/level2_node\[15\].entry_clk: M5 segment 69.936 119.376 69.960 119.452
   clock ports: cfg_clk, core_clk, 750 trunk nets, 0 of them unrouted, 9221 trunk wire segments
   M7 shapes: 30094, padded cells: 21159
   RULE clock_trunk_off_m6_m7 5
   RULE reserved_track_shapes 0
   RULE padding_missing 0
   RULE FAIL

The pair is parted, but routed freely, ``[15]`` took five segments on M4
and M5 near (70, 119), about 80 um from the marker, so the rule that
trunks run on M6 and M7 alone fails by 5 segments, where routed 12 had 0.
The rule and the clearance comment both foresee that a free trunk may
leave M6 and M7. Ways to keep the pair parted and the trunks on M6 and M7,
none tried: route the freed trunks again after the clearance with the
trunk pass (which routes on M6 and M7 with every other net held), and
check once more; or have the trunk stage's check send both trunks of a
pair to another pass, which restarts the trunk stage and the main routing
(about 4 h here).

Sign-off's timing group on the GDS
----------------------------------

``signoff run signoff/kayes_topn.toml --only timing -j 14 --out
build/signoff_timing`` in the project checkout, its ``build/`` pointed at
routed 13's build folder, from 07:11:

::

   PASS  parasitics   3 of 3 items passed, 583 s
   PASS  electrical   13 of 13 items passed, 583 s
   PASS  slack        39 of 39 items passed, 584 s
   PASS  corners      11 of 11 items passed, 584 s

So setup and hold are met at every corner and mode and no pin is over
the slew limit, by sign-off's own timing. The clocks check had not ended
when the run was stopped at 07:33, so it has no verdict, and the slack
figures were not read.
