Placement trials
================

Five placements decided the macro arrangement, the channel widths and the
placement density. All are flat ASAP7 placements of the full design with
scan flops, padding and the reserved M7 obstructions in, judged at the slow
corner with ideal clocks, the flow SDC (``constraints/flow.sdc``, uncertainty
and 5% derates in) and placement parasitics, after the setup repair that now
ends the placement. Overflow is from global routing of the placed design
(``make flow-congestion``) where it was run, otherwise the placer's own
estimate (``GPL-0041``).

Run 1, level 4 above level 3
----------------------------

The first arrangement followed the plan's sketch: level 4 pair above the
level 3 pair, both mirrored in y, 14 um centre channel, level 5 pairs MY and
R0, density 0.62. Before repair the worst path was -587 ps, after it -170 ps
(TNS -14.6 ns). The same placement with no wire parasitics met timing by
49 ps, so wires cost about 220 ps on the worst path::

    worst slack max -170.11     (placement parasitics)
    worst slack max 49.12       (no parasitics)

Swapping every LVT cell of the stage compare cones to SLVT (12,492 cells,
SLVT 25% in all) gained 2 ps, so the threshold voltage is no lever here.

The worst paths ran from the level 4 macros, whose read port was at the top
of the block, down 50 um to the shared stage of levels 2 and 3, which sat
beside the level 3 read port:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
   * - ``u_level4`` macro ``rd_out`` to ``decided23_child_order``
     - -170
   * - ``node1`` to ``decided1_child_order``
     - -149
   * - ``write5`` to ``decided45_child_order``
     - -126
   * - ``decided1_descend`` to ``root``
     - -108

Run 2, read ports together
--------------------------

Level 4 unmirrored, so both read ports met mid-channel, and level 5
mirrored. The stage paths of level 1 got worse (-244 ps), because the
level 2 flops, read by the stage of level 1 beside the root and by the shared
stage at the level 3 read port, were pulled 60 um apart.

Run 3, level 3 above level 4
----------------------------

The RTL's address assignment decides the row order. The stage of level 1
drives the level 3 address, and the shared stage drives the level 4 and
level 5 addresses. Level 3 therefore went to the upper row, unmirrored, with
its address pins at the top facing the root and level 1, and level 4 to the
lower row, mirrored, so both read ports meet mid-channel. This run also took
the RTL of the following hour (53,424 cells):

::

    worst slack max -144.39
    tns max -2483.26

Global routing overflowed by 712 (580 horizontal), almost all over the
2 x 2 block and its channel, and over the west macro of level 5.

Run 4, density 0.70
-------------------

Same netlist and floorplan as run 3, ``PLACE_DENSITY`` 0.62 raised to 0.70
to shorten the stage nets. WNS went to -105 ps, but global routing overflow
rose to 1,124.

Run 5, wider channels
---------------------

In the centre channel 1,024 read nets leave a band 27 um tall, and a 14 um
channel has about 845 vertical tracks on M3, M5 and the free M7 tracks. The
channel went to 24.3 um (about 1,450 tracks) and the level 5 channels to
13.5 um, at density 0.70, same netlist as run 3:

::

    worst slack max -130.63
    tns max -3650.79
    Total routing overflow: 192.2852   (placer estimate, 407 in runs 3 and 4)

Global routing overflow fell from 712 to 169 (145 horizontal), the rest
over the west macro of level 5 and at the inner corner. The arrangement of
run 5 is the flow's. The remaining worst paths were in the heap's structure:
a forward or child select whose control fanned out to 462 bits, 250 to
600 ps, ahead of a 114-bit compare of 350 to 450 ps. The heap's forward
selects now come from registers, which the placement of commit d49ad0d
(``03_placed_d49ad0d.rst``) and run 7 (``04_placed_level_change.rst``)
measure.

Checks
------

``make flow-checks`` passed on run 1 after two fixes to the checks
themselves. In shift mode ``scan_en`` is held at 1, and OpenSTA passes no
clock edge through an ICG whose SE is held at 1, so 9,631 endpoints looked
unconstrained; shift is now held only to matching constraints. The chain
trace stopped at buffers that repair put on a QN net, and now follows them.
The floorplan check failed, as it should, on a copy of the placed database
with one level 5 macro turned to R0, one cell moved into the notch and one
row pin moved to the south edge::

    FAIL instance registers/place16879 in the notch
    FAIL heap/u_level5/bank\[2\].narrow.u_sram/u_macro is R0, expected MY
    FAIL row ROW_0_4 inside the keep-out of heap/u_level5/bank\[2\].narrow.u_sram/u_macro
    FAIL rows_tdata[5] is not on the west edge
    [ERROR FLW-0970] 4 floorplan checks failed.

Not run: clock tree, routing, hold repair and extraction. Hold figures are
ideal-clock figures at the fast corner.
