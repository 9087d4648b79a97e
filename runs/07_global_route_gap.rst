Global route against placement timing, and the SRAM clocks
==========================================================

Run 6 left two questions. Global routing of the tree database read setup
-475 ps at SS before its repair, against -38 ps after the tree with
placement parasitics, and the macros' clock arrived late. Both were traced
on the databases of d49ad0d with scripts outside the flow, at 3 to 8
threads. Nothing here changes the RTL of d49ad0d.

Where global routing loses the time
-----------------------------------

The tree database (``4_cts.odb`` with its ``4_cts.sdc``) was read again and
timed with placement parasitics, then routed globally with the flow's
``route.tcl`` and timed with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - tree database of d49ad0d
     - placement parasitics
     - global route parasitics
   * - setup WNS at SS
     - -77.6 ps
     - -428.1 ps
   * - hold WNS at FF
     - -97.0 ps
     - -88.1 ps

The worst global-route path (``heap/u_level4/node[3].stored[56]`` into
``heap/decided3_child_order[4]``) has the same cells as at placement, but
three of its nets took 20 to 31 fF, with 150 to 176 ps of wire delay each.
The guides of the route were set against each net's half-perimeter length
(the script sums each guide's length on M2 to M7):

- 659 mm of guides for 511 mm of half-perimeter length in all;
- 587 nets longer than twice their half perimeter plus 20 um, nearly all in
  the heap between the level 3 and 4 macros; for example
  ``heap/u_level4/macro_address[4]``, two pins 100 um apart, took 282 um;
- M2 and M3 carried 44% of the wire (46 and 36 ohm/um in the platform's
  layer table, against 12 and 13 on M6 and M7).

The same comparison on the placed database of d49ad0d (ideal clocks, no
tree) tells the router apart from the tree. Each variant changes one option
of ``global_route`` after ``route.tcl``:

.. list-table::
   :header-rows: 1

   * - global route of the placement of d49ad0d
     - WNS at SS
     - TNS
     - note
   * - placement parasitics
     - -4.0 ps
     - -0.03 ns
     - the figures of run 6
   * - as the flow routes
     - -291.2 ps
     - -17.7 ns
     - no overflow
   * - ``-critical_nets_percentage 10``
     - -291.2 ps
     - -17.7 ns
     - no change
   * - ``-use_cugr``
     - -771.3 ps
     - -124.7 ns
     - 12,378 nets with overflow
   * - ``-resistance_aware``
     - -29.3 ps
     - -2.10 ns
     - no overflow reported

Guide length by layer, in mm:

.. list-table::
   :header-rows: 1

   * - layer assignment
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - as the flow routes
     - 119.4
     - 167.2
     - 90.7
     - 100.9
     - 103.6
     - 16.7
   * - resistance-aware
     - 109.0
     - 144.2
     - 79.7
     - 82.5
     - 123.6
     - 28.2

So most of the loss came from long nets assigned to M2 and M3, and the tree
added the rest. The flow now sets ``ENABLE_RESISTANCE_AWARE = 1``, which
ORFS passes to every ``global_route`` of the stage, the incremental ones
after repair included.

A lower placement density was tried first, on the forward-select RTL of
``heap_timing.rst``: at ``PLACE_DENSITY = 0.60`` the cells spread over most
of the L, placement ended at -39.7 ps, and global routing (as the flow
routed then) read -739 ps and -84.4 ns. The density stays at 0.70.

Not measured: whether detailed routing keeps the resistance-aware layers;
the first routed database will show it.

Where the macros' clock arrived
-------------------------------

Run 6 hung each macro on a buffer beside its clock pin, fed from the input
net of the nearest register leaf driver not behind a clock gate. On the tree
database before repair (``4_1_tree.odb``), timed with placement parasitics:

- the nearest such drivers lay 4 to 122 um from the pins (the registers
  near the macros are all behind the node clock gates), and the buffer of
  ``heap/u_level4/bank[1]`` took 138 ps;
- the macros were clocked at 387 to 472 ps at SS against the registers'
  mean of 447 ps;
- read paths into the stage decisions missed setup by up to 99 ps, macro
  inputs missed hold by up to 59 ps, and every macro input had 164 ps or
  more of setup slack.

The macros' clock-to-output is 218 ps at every corner in their views, so an
earlier macro clock costs no hold on the read side. ``flow/sram_clocks.tcl``
now clocks each macro 80 ps ahead of the registers' mean at SS: a chain of
BUFx8 every 45 um or less from a net of the ungated register tree, climbing
from the nearest leaf driver until the arrival is no later than the target,
then BUFx2 pads at the pin while they bring it closer. On the same
database, with the earlier buffers taken out:

.. list-table::
   :header-rows: 1

   * - ``4_1_tree.odb`` of d49ad0d, before repair
     - buffer beside the pin
     - chains, 80 ps ahead
   * - macro clock at SS
     - 387 to 472 ps
     - 336 to 372 ps (target 367 ps)
   * - worst read path into a decision
     - -99.1 ps
     - -0.3 ps
   * - worst macro input hold at FF
     - -59.3 ps
     - +7.6 ps
   * - least macro input setup slack
     - 164 ps
     - 57 ps

The chains took 15 minutes of the stage, since each trial times the whole
design.

A routed database of d49ad0d
----------------------------

To learn what detailed routing, finishing and the layout checks make of this
floorplan before the RTL changed, the tree database of d49ad0d was taken on
through global route (without resistance-aware assignment and without the
stage's repair, ``SKIP_INCREMENTAL_REPAIR = 1``), detailed route, fill, the
final report and GDS, in a work folder of its own at 8 threads. Detailed
routing ended with no violation after seven passes (7,150 after the first)
in 63 minutes and 26.5 GB, with 672 mm of wire and 829,257 vias. The final
report first stopped on deleting the notch obstructions of the non-routing
layers (ODB-1111, system-reserved obstructions); ``flow/finish.tcl`` now
clears that flag. Static IR drop in the flow's own report was 2.40%.

``signoff run`` on that layout, with a scratch configuration naming its
files and only the layout, logic and timing checks (``--only``), gave:

.. list-table::
   :header-rows: 1

   * - check
     - verdict on the routed database of d49ad0d
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
   * - drc
     - pass (101 of 504 windows, 27 minutes at 4 threads)
   * - equiv, structure
     - pass
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - slack
     - fail: setup -537.7 ps at SS (782 endpoints), hold -82.1 ps at FF
       (386 endpoints), with no repair after the tree
   * - clocks
     - fail: 209 of 9,102 clock pins over 60 ps of slew at TT (260.7 ps
       worst), port skew 53.1 ps against 46.9 ps at two registers
   * - electrical
     - fail: 913 pins over the slew limit at SS; ``scan_in[13]`` and
       ``scan_in[15]`` reach a flip-flop with no buffer

The rule report on it counted 699 clock trunk wires off M6 and M7 (of
9,320 on 777 trunk nets), none on the reserved M7 tracks and no padding
missing.

Causes, each with its fix in the flow:

- The worst clock pins sit on leaves whose buffer the tree builder placed
  inside the level 3 and 4 macros, and legalization moved east of them,
  while their registers sit in the channel west of them: one leaf took
  160 um of wire around the macro (22 um M2, 73 um M3, 48 um M4, 17 um M5).
  53 of 1,088 leaf drivers stood more than 15 um from the median of their
  registers. ``flow/clock_leaves.tcl`` moves each to that median before
  global routing (51 moves on that database, 1.8 um of legalization at
  most).
- The scan inputs have no load in the RTL, so the flow's port buffering
  left them bare and stitching joined them straight to a flip-flop.
  ``flow/port_buffers.tcl`` gives each such input a buffer before global
  routing (``scan_in[13]`` and ``scan_in[15]`` on that database) and keeps
  every port buffer from later repair.
- The global router takes the clock layer range only for nets marked as
  clock nets. The clock gates' outputs and the nets of the balancing,
  delay and SRAM buffers were signal nets (549 on that database).
  ``flow/route.tcl`` now marks every net of both clock networks.
- The slew and setup misses come mostly from the skipped repair and the
  layer assignment above.
