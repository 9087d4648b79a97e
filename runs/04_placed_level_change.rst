Placement after the level change
================================

Run 7 is ``make place`` with the floorplan of run 5 after a change to
``heap_sram_level``. Run 6 is the placement of commit d49ad0d
(``03_placed_d49ad0d.rst``), which it repeats figure for figure.

Synthesis of run 7 gave 55,978 cells (9,102 flops, of them the 4 reset
synchronizer flops, 5,262 buffers, 77 clock gates, 7,278 um2), the heap
40,840 of them (run 6: 56,116 cells). With scan flops the utilization over
the L is 51.9%::

    utilization over the L 51.9% (cells 8170 um2, macros 11842 um2, L 38556 um2)
    scan chains: 568 569 568 569 569 568 569 569 568 569 568 569 569 568 569 569 (9098 of 9098 scan flops)
    [INFO FLW-0971] Floorplan checks passed.

Timing at SS
------------

Ideal clocks, 28 ps setup uncertainty, 5% derates on cells and nets and 10%
on the macros, placement parasitics, after the setup repair of the
placement. ``flow.sdc`` and ``func.sdc`` give the same figures:

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold at FF, ideal clocks (ps)
     - SLVT share
   * - 6
     - -4.0
     - -32
     - -3.2
     - 0.9%
   * - 7
     - -46.4
     - -441
     - -2.3
     - 1.2%

Twenty endpoints of run 7 fail, all in the heap. The worst path runs from
the level 4 macro ``heap/u_level4/bank[1]`` (clock to ``rd_out[232]``
240 ps with the 10% derate), through the level 4 word select (140 ps) and the
child-to-sibling compare of ``heap/u_stage3`` (450 ps, of which the last two
gates drive 12 and 16 fF in 155 ps) and the order-bit decode (120 ps), to
``heap/decided3_child_order[2]``: 932 ps against 886 ps required. In run 6
the same cone, started at ``decided45_descend`` through the level 4 select,
was the worst at -4 ps. Margins on the other budgets of the plan, run 7:

=======================================  ==========
path                                     slack (ps)
=======================================  ==========
from a level 3 read                      -1.2
from a level 4 read                      -46.4
from a level 5 read                      -0.9
to a level 3 address                     410
to a level 4 address                     254
to a level 5 address                     188
root to the lanes                        135
rows inputs                              162
results outputs                          190
=======================================  ==========

The macro addresses have room to spare. The read paths decide the
orientation.

Routing estimate
----------------

Global routing (``make flow-congestion``, 30 congestion iterations) of run 6
overflowed by 121 (102 horizontal, 19 vertical) in 111 places, over the west
macro of level 5, where the stage of levels 4 and 5 reaches its channel, and
at the inner corner of the L north of the 2 x 2 block. Run 7 overflowed by 1
in one place, in the strip above the west macro of level 5::

    comment: capacity:16 usage:17 overflow:1
    bbox = (184.1100, 84.3600) - (184.6800, 84.9300) on Layer -

Checks
------

``make flow-checks`` passed for the flow, functional and shift SDCs (no
constraint without objects, no unconstrained endpoint outside shift, macros
fixed inside the core and apart, ``check_placement`` clean, every supply pin
connected, ``check_power_grid`` clean on VDD and VSS) and the floorplan check
passed. ``signoff run --early`` on run 7 gave SIGNOFF PARTIAL with lock,
placement, constrained, exceptions and sdc passed.

Not run here: clock tree, hold repair, routing, extraction and the rest of
the sign-off command. The macro figures rest on the fakeram views, which are
typical only, and are estimates.
