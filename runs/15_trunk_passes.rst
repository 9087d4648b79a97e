Clock trunks in passes, held through the main routing
======================================================

Routed 8 (fc43a2b) passed the whole sign-off run, but the rule report still
counted 206 clock trunk wire segments off M6 and M7 beyond the 1 um pin
allowance. Run record *Clock trunks and scan order* found where they came
from: the trunks' own routing run left 171, most of them inside the pin
windows of other trunks, which that run opens to every trunk at once, and
the main detailed routing moved 35 more. This record gives the two fixes,
the trials on routed 8's databases, and the build. The RTL is that of
d0728ce throughout (frozen); only the routing scripts changed.

Holding a trunk's wires
-----------------------

The detailed router rips up and reroutes the wires of any net that it reads
as a routed signal net. A special net is different: the router reads only
its special wiring, as fixed shapes, and routes none of its pins.
``flow/trunk_hold.tcl`` holds a trunk for one run by copying each of its
wire segments into a special box of the same rectangle (truncated ends, so
nothing grows) and each via into a special via at the same place, and
making the net special; releasing removes the copy. Three further steps
were found necessary on routed 8's trunk database, each from a failed
trial:

- The router stopped on a special net that still had global routing
  guides::

     [ERROR DRT-0218] Guide is not connected to design for net clock_balance_568_net

  so a held net's guides are kept aside and made again on release.
- With held nets still on their instance pins, the router finished its
  iterations and then crashed as it wrote the pins' access points back::

     Signal 11 received
      2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
      3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  so a held net leaves its pins for the run (a port waits on a net of its
  own) and goes back on them after it.
- After the run, only the 36 nets that it routed still had a wire: the
  router writes back every net that it read, and a special net's own wire
  came back empty (820 trunk nets before, 36 wires after). A held net's
  wire is therefore detached from the net for the run (it stays in the
  database, unread) and attached again after it. With that, a comparison
  of every clock net's wire shapes before and after a pass found the 784
  held trunks unchanged and only the 36 routed ones different.

Later passes for the offenders
------------------------------

``flow/trunk_route.tcl`` is unchanged as the first pass (0.5 um windows
for every trunk). ``flow/trunk_pass.tcl`` then runs as a pass of its own,
one OpenROAD session each (the router reads the design once a session):

- It takes every trunk that still has a segment off M6 and M7 beyond 1 um
  of its own pins (the rule report's measure), or that the last pass left
  with a routing violation.
- The nets of one pass lie apart: a net joins only if its global routing
  guides meet no pin window of a net already taken, and the other way
  round. The rest wait for a later pass.
- Every other trunk is held, every other net leaves its pins as in the
  first pass, and M2 to M5 are obstructed everywhere except the windows at
  the pins of the nets taken. A window reaches 0.9 um, inside the rule's
  1 um, or less where two pins of one net lie close, so that no window
  joins two pins: half the gap less 0.05 um, and not under a floor of
  0.2 um. A net routed in a pass is thus either on M6 and M7 outside its
  own windows, or has a routing violation.
- A net named in the pass's violation report keeps that routing and a
  property that makes the next pass take it again, with the floor raised
  by 0.15 um a try.

``flow/detail_route.tcl`` holds every trunk through the main routing,
apart from any that the passes left with a violation, and releases them
after it.

Trials on routed 8's trunk database
-----------------------------------

Each pass read the previous one's output, starting from routed 8's
``5_2_trunks.odb`` (the first pass, 171 segments on 104 nets):

.. list-table::
   :header-rows: 1

   * - pass
     - nets to route
     - taken
     - windows / obstructions
     - violations
     - segments off M6 and M7 on the nets taken
   * - 2
     - 104 (171 segments)
     - 36
     - 108 / 2,536
     - 2, on one net
     - 0
   * - 3
     - 69 (132 segments, one net with a violation)
     - 21
     - 117 / 2,560
     - 0
     - 0
   * - 4
     - 48 (111 segments)
     - 11
     - 55 / 1,024
     - 0
     - 0
   * - 5
     - 37 (97 segments)
     - 6
     - 35 / 656
     - 0
     - 0

The violation of pass 2 was on ``clknet_0_ingest/tuple_slice[3].tuple_clock``
near the die's left edge, M6 spacing to the VDD and VSS straps on both sides
at (5.56, 141.6) um, where the window had its floor of 0.2 um between two of
the net's pins 0.5 um apart; pass 3 routed it clean with a floor of 0.35 um.
Passes 2 and 3 ran on 10 threads, 4 and 5 on 5, all with the guides grown
by 1 um for the selection (the flow takes them as they are, which let pass
2 of the build take 47 nets).

The passes shrink because the gated clock roots of the heap's level 2
(``clknet_0_heap/level2_node[k].entry_clk``, 16 nets each from a clock gate
to 16 leaf buffers over the same 90 x 25 um) interleave: every one of them
passes the windows of every other, so no two can share a pass. On the state
after pass 5 (31 nets), a greedy selection needs 13 more passes, with the
guides grown by 1 um, by 0 or not at all alike. Two ways round were tried
on that state and not adopted:

- All 37 nets in one pass: 95 segments stayed off M6 and M7, against 97
  before; most lie in the windows of the other nets of the pass, and a
  few run from a net's own pin through a neighbouring window further than
  1 um.
- Windows cut down to each net's own earlier shapes on M2 to M5 near its
  pins, grown by 0.05 um, so that no other wire fits beside them: the
  router kept 11,519 violations against the obstructions after its second
  iteration (end-of-line keep-out and spacing) and was stopped. Grown by
  0.12 um, the margin that an earlier trial needed to route, the gap has
  room for another wire (run record *Clock trunks and scan order*).

The flow takes up to 19 later passes (passes 2 to 20). A pass with
nothing to route writes its input unchanged.

The main routing with every trunk held
--------------------------------------

The flow's ``detail_route.tcl`` ran on the output of pass 5 above (31
trunks still offending, 90 segments), with all 820 trunks held, on 5
threads beside a build: 1 h 08 min wall, 24.6 GB at most, 0 violations
after 11 iterations. The violations by iteration, against routed 8's main
routing (10 threads, trunks not held):

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - trunks held
     - 27,453
     - 5,603
     - 4,796
     - 396
     - 162
     - 64
     - 14
     - 10
     - 10
     - 7
     - 0
   * - routed 8
     - 28,303
     - 3,463
     - 2,333
     - 165
     - 22
     - 9
     - 9
     - 0
     -
     -
     -

The rule report on that routed database read 90, 0, 0: the 90 segments of
its input, so the main routing moved no trunk wire (35 segments moved on
routed 7 and 8).

Routed 9: the build
-------------------

A clean clone of 23fdd47, placed beside the locked limits, ran ``make
signoff BACKEND_CORES=10`` from an empty build folder in one invocation;
nothing was paused or restarted.
Synthesis, placement, the tree and global routing have the inputs of
routed 8 and read the same. The trunk stage took 53 min (the first pass
10 min, the 19 later passes 43 min):

.. list-table::
   :header-rows: 1

   * - pass
     - nets to route (segments off M6 and M7)
     - taken
     - violations left
   * - 1 (all trunks)
     - 820
     - 820
     - 0; 171 segments on 104 nets
   * - 2
     - 104 (171)
     - 47
     - 2, on one net
   * - 3
     - 58 (121, and the net with a violation)
     - 19
     - 0
   * - 4
     - 39 (101)
     - 9
     - 0
   * - 5
     - 30 (89)
     - 5
     - 0
   * - 6
     - 25 (81)
     - 4
     - 0
   * - 7
     - 21 (75)
     - 2
     - 0
   * - 8
     - 19 (72)
     - 3
     - 0
   * - 9
     - 16 (66)
     - 2
     - 0
   * - 10
     - 14 (64)
     - 3
     - 1, on one net
   * - 11
     - 12 (52, and one with a violation)
     - 2
     - 1, on one net
   * - 12
     - 11 (45, and one with a violation)
     - 2
     - 0
   * - 13
     - 9 (42)
     - 2
     - 1, on one net
   * - 14
     - 8 (38, and one with a violation)
     - 2
     - 1, on one net
   * - 15
     - 7 (30, and one with a violation)
     - 2
     - 0
   * - 16
     - 5 (19)
     - 2
     - 0
   * - 17
     - 3 (11)
     - 1
     - 0
   * - 18
     - 2 (8)
     - 1
     - 0
   * - 19
     - 1 (1)
     - 1
     - 0
   * - 20
     - 0
     - 
     - 

Every net that a pass took came out with 0 segments off M6 and M7; each
violation was cleared by the next pass with a raised floor. The last pass
with work was pass 19 of the 19 that the flow allows, so the margin in
passes is one.

The main detailed routing held all 820 trunks and reached 0 violations
after 12 iterations (27,611, 5,570, 4,564, 347, 89, 49, 37, 37, 12, 12,
12, 0). The rule report on its database (``5_2_route.odb``) read 0, 0, 0
over 9,777 trunk wire segments.

The two post-route repair passes route again what they change, and that
routing reads the trunks as routed signal nets, as the main routing did
before it held them. A comparison of every clock net's wires between the
main-routed database and the first pass's routing found 30 clock nets
changed, 15 of them trunks; seven of those now leave M6 and M7 beyond 1 um
of their pins, and the rule report read 11, 0, 0 on the first pass's
routing, on the second's and on the final database:

::

   trunk clknet_0_heap\/level2_node\[15\].entry_clk: M5 segment 147.696 111.648 147.720 112.924
   trunk clock_balance_256_net: M3 segment 119.340 128.466 119.358 129.909
   trunk clknet_0_heap\/level2_node\[4\].entry_clk: M5 segment 119.088 128.452 119.112 130.536
   trunk clknet_0_heap\/level2_node\[4\].entry_clk: M5 segment 149.520 109.296 149.544 110.876
   trunk clknet_0_heap\/u_level3\/node\[1\].entry_clk: M5 segment 97.872 68.548 97.896 70.056
   trunk lane_slice\[2\].fifo/delaynet_13_core_clk: M5 segment 27.552 83.780 27.576 84.504
   trunk clknet_0_heap\/level2_node\[14\].entry_clk: M4 segment 127.041 113.952 127.128 113.976
   trunk clknet_0_heap\/level2_node\[14\].entry_clk: M3 segment 127.044 113.955 127.062 115.110
   trunk clknet_0_heap\/level2_node\[14\].entry_clk: M5 segment 127.104 111.696 127.128 113.976
   trunk clknet_0_heap\/level1_node\[1\].entry_clk: M5 segment 41.136 104.900 41.160 105.372
   trunk clock_balance_279_net: M5 segment 119.376 129.792 119.400 131.484

The next change holds the trunks that keep their wires through the repair
in that routing too, as the main routing does; it needs the repair passes
run again and is not in this build.

The sign-off run of the build and its verdict lines:

::

   FAIL  slack        38 of 39 items passed, 525 s
           fail setup/func/SS: -0.00205 ns (at least 0), heap/u_level4/outcome_entry_first[0][3]$_DFF_P_/QN to heap/level3_take_child[0]$_DFF_P_/D; 2 of 20027 endpoints miss, by 0.002908 ns in all
   PASS  clocks       16 of 16 items passed, 1343 s
   PASS  drc          3 of 3 items passed, 1715 s
   PASS  mutants      2 of 2 items passed, 1788 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL kayes_topn (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - 
     - routed 8 (fc43a2b)
     - routed 9 (23fdd47)
   * - trunk segments off M6 and M7 (rule report)
     - 206
     - 11 (0 after the main routing)
   * - setup at SS / TT / FF (func)
     - +5.1 / +125.3 / +174.5 ps
     - -2.05 / +126.7 / +177.5 ps
   * - hold at SS / TT / FF
     - +5.4 / +14.1 / +5.1 ps
     - +5.2 / +11.1 / +5.2 ps
   * - port skew at SS, clock slew
     - 29.6 ps, 37.9 ps
     - 30.0 ps, 37.4 ps
   * - placed cells, cell area
     - 62,944, 8,827.3 um2
     - 62,968, 8,830.4 um2
   * - wire, vias
     - 641.8 mm, 775,785
     - 644.8 mm, 815,611
   * - power (TT, bench workload), IR drop
     - 67.65 mW, 0.98%
     - 67.69 mW, 0.98%
   * - sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 28 passed; slack failed

Routed 9 has 3.0 mm more wire and 39,826 more vias (+5.1%) than routed 8;
which nets carry them was not read.

Setup misses at ``heap/level3_take_child[0]``, the register that routed 7
missed by 6.4 ps. The second repair pass found it at -2.2 ps and gave it no
clock delay, since its own launch path would fall to -4.4 ps (FLW-0754); it
delayed the clocks of six other registers instead
(``setup_clock_delay_016328`` to ``_516333``: ``level3_take_child[1]`` to
``[3]``, ``valid4``, ``level3_take_entry[2]`` and ``[3]``, from -0.1 to
+4.9 ps before and +14.7 to +19.2 ps after by the flow's timer). The
threshold swaps left the flip-flops of that path LVT. The miss stands in
``signoff/pending``; its fix is not in this build.

The whole ``make signoff`` took 4 h 01 min wall, 27.1 GB at most, and
exited 2 (sign-off and the rule report). ``lock`` passed in that clone.
The own checks: scan shift passed through 16 chains of 573 or 574 (9,170
flip-flops), the four-state runs passed on the RTL and the final netlist,
the targets passed (51.5% starting utilization, 2.4% SLVT, 1,497 of
62,895 cells), and the rule report read 11, 0, 0.

In the project checkout, beside the locked limits, ``signoff run --record``
on the same layout (40 min, beside the build's own sign-off run) gave the
same figures, ended ``SIGNOFF FAIL kayes_topn (not signed off): 27 passed;
failed: slack`` (``record`` is not judged in a recording run) and renewed
``runs/signoff.csv`` from routed 9, the layout that the flow now builds.

With the setup miss listed in ``signoff/pending``, ``signoff run --only
slack`` on routed 9 in the project checkout reads the check OPEN (38 of 39
items passed, 284 s).
