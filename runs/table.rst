Run table
=========

Setup slack is at SS with ideal clocks, placement parasitics, the SDC's
uncertainty and 5% derates, after the setup repair that ends placement. Hold
is at FF with ideal clocks. Overflow is from global routing of the placed
design where it was run, else the placer's estimate (marked est.). Area is
standard-cell area without the macros' 11,842 um2. Clock tree rows use the
propagated tree with placement parasitics, setup at SS and hold at FF after
the repair of that stage.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - placement 1
     - first heap, level 4 above level 3
     - placement
     - -170
     - -14.6
     - -8.4
     - 1,121 est.
     - not routed
     - 57,635 synthesized
     - 02_placement_trials.rst
   * - placement 2
     - as 1, read ports of levels 3 and 4 together
     - placement
     - -244
     - -8.90
     - -9.9
     - not run
     - not routed
     - 57,635 synthesized
     - 02_placement_trials.rst
   * - placement 3
     - level 3 above level 4
     - placement
     - -144
     - -2.48
     - -5.7
     - 712
     - not routed
     - 53,424
     - 02_placement_trials.rst
   * - placement 4
     - as 3, density 0.70
     - placement
     - -105
     - -2.78
     - -4.2
     - 1,124
     - not routed
     - 53,424 synthesized
     - 02_placement_trials.rst
   * - placement 5
     - as 4, wider channels
     - placement
     - -131
     - -3.65
     - -4.3
     - 169
     - not routed
     - 53,424 synthesized
     - 02_placement_trials.rst
   * - CI of d49ad0d
     - heap selects from registers (heap_timing.rst), run 5's floorplan
     - placement
     - -4.0
     - -0.03
     - -3.2
     - 121
     - not routed
     - 58,271, 8,202
     - 03_placed_d49ad0d.rst
   * - placement 7
     - as d49ad0d after a change to heap_sram_level
     - placement
     - -46.4
     - -0.44
     - -2.3
     - 1
     - not routed
     - 58,098, 8,170
     - 04_placed_level_change.rst
   * - clock tree trials
     - older heap RTL (placement 3), stock tree and leaf balancing
     - clock tree, global route
     - -149 (tree), -653 (global route)
     - -6.29, -164
     - -40
     - 8,724
     - not routed
     - not counted
     - 05_clock_tree_trials.rst
   * - clock tree 1
     - d49ad0d, ``CTS_BUF_DISTANCE`` 60
     - clock tree, failed in hold repair
     - -95 (before hold repair)
     - not measured
     - -84 (RSZ-0060)
     - not run
     - not routed
     - 13,307 hold buffers
     - 06_clock_tree_d49ad0d.rst
   * - clock tree 2
     - as 1, HB cells for hold
     - clock tree
     - -112
     - -6.16
     - +7.8
     - not run
     - not routed
     - 4,535 hold buffers
     - 06_clock_tree_d49ad0d.rst
   * - clock tree 3
     - as 2, a clock buffer at each macro
     - clock tree
     - -38.4
     - -3.10
     - +7.5
     - 0 (placement, own layer derates)
     - not routed
     - 7,486 hold buffers
     - 06_clock_tree_d49ad0d.rst
   * - routed, d49ad0d
     - d49ad0d tree, global route without repair or resistance-aware
       layers
     - GDS, signoff layout checks
     - -538 (sign-off, SS)
     - -53.4
     - -82 (sign-off, FF)
     - 0
     - 0 (detailed route); sign-off drc passed
     - not counted
     - 07_global_route_gap.rst
   * - placement 8
     - d0728ce (forward selects registered), density 0.70
     - placement
     - -2.71
     - -0.03
     - -10.4
     - not run
     - not routed
     - 57,418
     - heap_timing.rst
   * - clock tree 4
     - d0728ce, 06d92d2 flow: SRAM chains, leaf balancing after them
     - clock tree
     - -5.96
     - -0.05
     - +6.25
     - not run
     - not routed
     - 7,111 hold buffers
     - 08_first_full_pass.rst
   * - global route 1
     - as clock tree 4, resistance-aware layers, leaf drivers moved,
       clock nets marked
     - global route with repair
     - -2.52
     - -0.003
     - +8.16
     - 0
     - not routed
     - 67,724 cells
     - 08_first_full_pass.rst
   * - global route 2
     - d0728ce, 29b7631 flow: clock gates moved beside their trees
     - global route with repair
     - -1.81
     - -0.003
     - +8.68
     - 0
     - not routed
     - 327 hold buffers
     - 09_post_route_repair.rst
   * - routed 2
     - as global route 2, clean build
     - GDS, whole sign-off
     - -68.1 (sign-off, SS)
     - -3.33
     - -16.6 (sign-off, SS)
     - 0
     - 0 (detailed route); sign-off drc passed
     - 67,844 placed
     - 09_post_route_repair.rst
   * - post-route repair trial
     - as routed 2, ``make eco-trial``
     - incremental route of 1,052 nets
     - -557.9 (flow extraction, slow)
     - -34.6
     - -119.4
     - 0
     - 0 (detailed route)
     - 106 cells added
     - 09_post_route_repair.rst
   * - routed 3 (trial)
     - d0728ce, 05c6ba1 flow: balancing buffers move with their leaf drivers
     - GDS, sign-off slack, clocks, electrical
     - -51.3 (sign-off, SS)
     - -3.11
     - -4.3 (sign-off, FF)
     - 0
     - 0 (detailed route)
     - 41 balancing buffers moved
     - 10_repair_in_chain.rst
   * - repair trial a
     - as routed 2, no layer adjustments in the repair's route
     - incremental route of 954 nets
     - -48.8 (flow extraction, func SDC)
     - -1.67
     - +5.0
     - 0
     - 0 (detailed route)
     - 106 cells added
     - 10_repair_in_chain.rst
   * - repair trial b
     - as trial a, placement estimate for changed nets
     - incremental route of 1,273 nets
     - -267.1 (flow extraction, func SDC)
     - -11.1
     - -1.5
     - 0
     - 0 (detailed route)
     - 178 cells added
     - 10_repair_in_chain.rst
   * - repair trial c
     - as routed 3, repair of trial a
     - incremental route of 824 nets
     - -74.4 (flow extraction, func SDC)
     - -2.51
     - +4.9
     - 0
     - 0 (detailed route)
     - 39 cells added
     - 10_repair_in_chain.rst
   * - repair trial d
     - as trial c, box guides for the rerouted nets
     - detailed route stopped after ten passes
     - not extracted
     -
     -
     - 0
     - 189 violations
     - 39 cells added
     - 10_repair_in_chain.rst
   * - routed 4
     - d0728ce, 640d30f flow, one uninterrupted ``make signoff``
     - GDS, whole sign-off, own checks
     - -74.4 (sign-off, SS)
     - -2.44
     - +2.4 (sign-off, FF)
     - 0
     - 0 (detailed route and repair route); sign-off drc passed
     - 67,911 placed
     - 10_repair_in_chain.rst
   * - repair trial f
     - as routed 4, threshold swaps with wires kept ahead of the repair
     - first repair pass routed, 109 nets
     - -20.9 (flow extraction, func SDC)
     - -0.14
     - +5.0
     - 0
     - 0 (detailed route)
     - 35 cells added
     - 11_two_pass_repair.rst
   * - repair trial f2
     - trial f, second pass with slew repair and clock delays
     - second pass routed
     - -39.0 (flow extraction, func SDC)
     - -1.30
     - +4.55
     - 0
     - 0 (detailed route)
     - 13 cells added
     - 11_two_pass_repair.rst
   * - routed 5
     - d0728ce, f41d152 flow, ``make signoff`` from the repair on
     - GDS, whole sign-off, own checks
     - +4.9 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 (detailed route and both repair routes); sign-off drc passed
     - 67,917 placed
     - 11_two_pass_repair.rst
   * - slew trial s1
     - routed 5's second pass with a slew step, buffers after registers
     - second pass routed, 55 nets
     - +4.95 (flow extraction, flow SDC)
     - 0
     - +0.94
     - 0
     - 0 (detailed route)
     - 18 resized, 11 buffers
     - 12_slew_repair.rst
   * - slew trial s2
     - as s1, registers resized instead
     - second pass routed, 67 nets
     - +4.96 (flow extraction, flow SDC)
     - 0
     - +4.55
     - 0
     - 0 (detailed route)
     - 21 resized, 8 buffers
     - 12_slew_repair.rst
   * - routed 5 again
     - d0728ce, 33a4af7 flow, ``make signoff`` from an empty build
     - GDS, whole sign-off, own checks
     - +4.9 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 (detailed route and both repair routes); sign-off drc passed
     - 67,917 placed
     - 12_slew_repair.rst
   * - routed 6
     - d0728ce, 658aad9 flow, ``make signoff`` from the second repair pass
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - +5.0 (sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - 0
     - 0 (detailed route and both repair routes); sign-off drc passed
     - 67,925 placed
     - 12_slew_repair.rst
   * - trunk trial 1
     - routed 6's repaired database, trunks rerouted with M6 as bottom layer
     - first iteration, stopped (out of memory at 46.6 GB)
     - 
     - 
     - 
     - 0
     - 79 nets unreachable (DRT-0255)
     - 
     - 13_trunks_and_scan_order.rst
   * - trunk trial 2
     - routed 6's repaired database, offending segments obstructed, 198 nets rerouted
     - rerouted, 0 violations
     - 
     - 
     - 
     - 0
     - 0; 570 trunk segments off M6/M7
     - 
     - 13_trunks_and_scan_order.rst
   * - trunk trial 3
     - global route of 33a4af7, trunks alone in 0.8, 0.4, 0.5 um windows
     - trunks routed
     - 
     - 
     - 
     - 0
     - 0 / 24 (stopped) / 0; 205 / not read / 137 trunk segments off M6/M7
     - 
     - 13_trunks_and_scan_order.rst
   * - scan order trial
     - tree of 33a4af7, tree repair with and without regrouping by leaf
     - tree repair
     - -11.34 / -3.16 (placement parasitics)
     - -0.09 / -0.009
     - +6.65 / +9.08
     - 
     - 
     - 72,568 / 67,809 (6,940 / 2,185 hold buffers)
     - 13_trunks_and_scan_order.rst
   * - routed 7
     - d0728ce, 501affa flow (trunks first, scan order by leaf), ``make signoff`` from an empty build
     - GDS, whole sign-off (SIGNOFF FAIL: slack, clocks, record), own checks
     - -6.4 (sign-off, SS)
     - -0.011
     - +5.0 (sign-off, FF)
     - 0
     - 0 (trunks, detailed route and both repair routes); sign-off drc passed; rule report 206
     - 62,953 placed, 8,828
     - 13_trunks_and_scan_order.rst
   * - repair trial
     - d0728ce, 90cf628 repair (SLVT scan flops in the swaps, port register by measured latency) on routed 7's routing
     - GDS, whole sign-off (only the two stale pending rows failed), own checks
     - +5.1 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (both repair routes); sign-off drc passed; rule report 206
     - 62,944 placed, 8,827
     - 14_repair_and_release.rst
   * - routed 8
     - d0728ce, fc43a2b flow, ``make signoff`` from an empty build
     - GDS, whole sign-off (SIGNOFF PASS, 29 passed), own checks (rule report 206)
     - +5.1 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (trunks, detailed route and both repair routes); sign-off drc passed; rule report 206
     - 62,944 placed, 8,827
     - 14_repair_and_release.rst
   * - routed 9
     - d0728ce, 23fdd47 flow (trunk passes, trunks held in the main routing), ``make signoff`` from an empty build
     - GDS, whole sign-off (SIGNOFF FAIL, 28 passed: slack), own checks (rule report 11)
     - -2.05 (sign-off, SS)
     - -0.003
     - +5.2 (sign-off, FF)
     - 0
     - 0 (trunk passes, detailed route and both repair routes); sign-off drc passed; rule report 0 after the main route, 11 final
     - 62,968 placed, 8,830
     - 15_trunk_passes.rst
   * - repair trial 2
     - d0728ce, 1a824d4 repair (capture registers SLVT, clock delay cell by the worse side, trunks held in the repair routing) on routed 9's routing
     - GDS, sign-off slack only (only the stale pending row failed), rule report
     - +5.0 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (both repair routes); rule report 0; routing and drc not run
     - as routed 10
     - 16_capture_registers_and_held_trunks.rst
   * - routed 10
     - d0728ce, dcd6fc7 flow (repair trial 2's, up to 30 trunk passes), ``make signoff`` from an empty build
     - GDS, whole sign-off (SIGNOFF FAIL, 26 passed: routing, drc, and the stale setup row), own checks (rule report 0)
     - +5.0 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 reported by the router; sign-off routing 488, all at clock nets, and drc 85, each within 0.3 um of one of them; rule report 0
     - 62,962 placed, 8,830
     - 16_capture_registers_and_held_trunks.rst
   * - repair trial 3
     - d0728ce, 5bbd1b2 flow (routed 10's, trunks no longer held in the repair routing) from routed 10's first repair pass
     - GDS, whole sign-off (``--record``: SIGNOFF PASS, 28 passed), own checks (rule report 11)
     - +5.1 (sign-off, SS)
     - 0
     - +5.2 (sign-off, FF)
     - 0
     - 0 (both repair routes); sign-off routing and drc passed; rule report 11
     - 62,962 placed, 8,830
     - 16_capture_registers_and_held_trunks.rst
   * - clearance trial
     - d0728ce, 0f48e70 flow (clearance after the main routing and after the last repair routing, trunks held in the repair routings) from routed 10's main routing
     - GDS, whole sign-off (``--record``: SIGNOFF PASS, 28 passed), own checks (rule report 1)
     - +1.8 (sign-off, SS)
     - 0
     - +5.1 (sign-off, SS)
     - 0
     - 0 (every clearance and repair routing); clearance checks 490, 14, 1, 0 after the main routing and 7, 1, 0 after the repair; sign-off routing and drc passed; rule report 1
     - 62,957 placed, 8,829
     - 17_trunk_clearance.rst
   * - routed 11, first attempt
     - d0728ce, fd765fc flow (trunk check after the trunk passes), ``make signoff`` from an empty build folder
     - second post-route repair pass: stopped by the check after the threshold swaps (FLW-0747, a hold buffer swapped to ``BUFx4``)
     - not read (stopped before sign-off)
     - 
     - not read
     - 0
     - trunk passes 0, main route 0, first repair routing 0; clearance checks 445, 20, 4, 0 after the main routing, no trunk freed
     - not read
     - 18_routed_11.rst
   * - routed 11
     - d0728ce, routed 11's first attempt restarted at the post-route repair with de7a698 (cells without a threshold twin held in the swaps)
     - GDS, whole sign-off in the same ``make signoff`` (SIGNOFF PASS, 28 passed; ``lock`` not judged in the clone), rule report 0, 0, 0
     - +1.3 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (every routing); clearance checks 445, 20, 4, 0 after the main routing and 0 after the repair; sign-off routing and drc passed; rule report 0
     - 62,979 placed, 8,832
     - 18_routed_11.rst
   * - routed 12
     - d0728ce, 68ba530 flow (de7a698 with documents and a test after it), ``make signoff`` from an empty build folder in one invocation
     - GDS (4 h 38 min), whole sign-off in the same ``make signoff`` (SIGNOFF PASS, 28 passed; ``lock`` not judged in the clone), own checks all passing (rule report 0, 0, 0); recording run beside the locked limits SIGNOFF PASS, 28 passed, ``lock`` passed
     - +1.3 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0
     - 0 (every routing); clearance checks 445, 20, 4, 0 after the main routing and 0 after the repair; sign-off routing and drc passed; rule report 0; final DEF and netlist identical to routed 11's
     - 62,979 placed, 8,832
     - 19_routed_12.rst
   * - routed 13
     - da77333 (lane credit and register apply mended), flow of 68ba530 with comments of the reset constraints changed, ``make signoff`` from an empty build folder
     - clock trunks (stopped in the main routing; GDS out of reach at about 1.7 times routed 12's stage times); trunk check rounds 14, 7, 2, 1, 1 pairs between two trunks
     - -5.81 (global route, flow's SDC)
     - -0.014
     - +9.65 (global route)
     - 0
     - not reached
     - 56,573 synthesized
     - 20_credit_and_register_apply.rst
   * - routed 13, taken on
     - da77333, the same build folder taken on by the content stamps; clearance of 9067969 (both trunks of a pair freed), restarted from the main-routed database
     - GDS; rule report 5, 0, 0 (five segments of the freed trunk ``clknet_0_heap/level2_node[15].entry_clk`` on M4 and M5); no whole sign-off run; main route 0 violations; clearance rounds 336, 2, 0 markers between a trunk and another net and 1, 0, 0 pairs between two trunks (at ef25673 the pair stayed through two rounds)
     - +5.54 (flow's timer and SDC, after the repair)
     - 
     - +5.04 (flow's timer, after the repair)
     - 0
     - main route 0, clearance and repair routings 0 (as the router counts)
     - not read
     - 21_routed_13.rst
   * - routed 13, mended
     - da77333, the same build folder; trunk mend of e80d358 (metal ECO straightening the detour)
     - GDS; rule report 0, 0, 0; ``signoff run --record``: SIGNOFF OPEN, 27 passed, open goals (boundary row only); routing and drc 0
     - +3.6 (signoff, SS)
     - 
     - +5.0 (signoff, FF)
     - 0
     - routing 0 violations, drc 0 (signoff)
     - 56,573 synthesized; 8,809.7 cell area (signoff)
     - 22_routed_13_mend.rst
