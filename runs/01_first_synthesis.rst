First synthesis
===============

We synthesized the RTL at the slow corner (``CORNER = WC``) with the flow's
settings in ``flow/config.mk``: hierarchy kept for every module, an empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, the ABC speed script, and
``DFFHQx4`` in the don't-use list, so that every flop maps to ``DFFHQNx1``.
The explicit ``ICGx1_ASAP7_75t_R`` clock gates and the four
``DFFASRHQNx1_ASAP7_75t_R`` synchronizer flops are kept.

Threshold voltage
-----------------

With LVT, RVT and SLVT all open to ABC, the mapper chose SLVT for 42% of the
cells and RVT for 37%::

    cells 58829 ... {'R': '21970 (37.3%)', 'SL': '24768 (42.1%)', 'L': '12091 (20.6%)'}

That breaks the 32% limit on SLVT before any repair. Synthesis now maps to
LVT alone (RVT and SLVT are don't-use for the mapper, RVT stays loaded for the
instantiated kit cells), and the placement and later repair swap only
critical cells to SLVT. The LVT-only netlist has about 1,100 more buffers
(59,994 against 58,829 cells on the same RTL).

Cell counts
-----------

Counted on ``build/flow/results/1_2_yosys.v`` of run 1 (``FIFO_DEPTH`` = 6,
RTL with ``heap_smallest``), standard cells only, macros apart:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - buffers
   * - ``heap`` (stages, SRAM levels, flop levels)
     - 42,459
     - 4,609
     - 4,269
   * - four ``lane_fifo``
     - 5,160
     - 2,752
     - 344
   * - four ``predicate_lane``
     - 3,244
     - 0
     - 456
   * - ``ingest``
     - 1,841
     - 565
     - 148
   * - ``registers`` (``csr_regs``)
     - 1,490
     - 238
     - 193
   * - ``drain``
     - 1,485
     - 256
     - 144
   * - ``control``
     - 1,029
     - 182
     - 142
   * - ``arbiter``
     - 895
     - 119
     - 92
   * - two ``reset_sync``
     - 14
     - 8
     - 0
   * - total
     - 57,635
     - 8,729
     - 5,804

The total holds 76 clock gates, 8,425 inverters and a cell area of
7,381 um2 (LVT 99.9%, the rest the RVT kit cells).

Depth sweep of ``FIFO_DEPTH`` on the RTL of the previous hour (before
``heap_smallest``), same settings:

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - flops
   * - 5
     - 58,982
     - 8,265
   * - 6
     - 59,994
     - 8,721
   * - 8
     - 61,542
     - 9,633

Each entry adds about 600 cells per lane. Under the three-slot credit the
ingest figure is met in the worst window at depths 6 to 8 only (the credit
model in the specification), and all three lie above 50,000 cells, so the
depth nearest 50,000 among them is 6. ``FIFO_DEPTH`` stays at 6. The heap
alone is about twice the plan's estimate of 22,000 cells.

Outline
-------

The outline is sized from run 1 at depth 6. Cells at scan-flop size are
7,381 + 8,725 x 0.0729 = 8,017 um2, and with the macros' 11,842 um2 the L
must hold 38,516 um2 at 52%. The bounding box is 276.048 x 172.53 um (5112
sites by 639 rows, ratio 1.600), and the notch starts at x = 165.618 um and
y = 94.77 um (0.400 W by 0.451 H). The core L inside the 0.54 um margin is
38,556 um2. A change of ``FIFO_DEPTH`` to 5 moves the area by about 0.6%,
within the rounding of the rows.
