kayes-topn integration notes
============================

kayes-topn is a flat hard block on ASAP7 with one functional mode and one
scan shift mode. Its ports and registers are described in the interface note,
and its floorplan and budgets in the specification. These notes list what
the chip must provide and what it may rely on.

Outline and placement
---------------------

The block is an L. Its bounding box is 276.048 x 172.53 um, and the
north-east corner of 110.43 x 77.76 um is left to the neighbouring
decompressor, with no cells, no rows and no shapes on M1 to M9. The outline
is frozen at RTL freeze. The chip
places the block in R0, so the notch faces north-east and the reserved M7
tracks below line up with the chip's. A block mirrored in x would move them
off the chip's 0.256 um grid.

Clocks
------

``core_clk`` runs at 937.5 ps and ``cfg_clk`` at 1,875 ps. Both must come
from one source, ``cfg_clk`` divided by two, with their rising edges aligned
at the block's pins. The block times them as synchronous related clocks and
has no synchronizer between them, so any skew between the two pins counts
against every register access. The chip must balance the two clocks to the
pins as it balances the leaves of one tree.

Both clock pins are on M7 on the south edge, at about x = 152 um. In the
shift mode both clock pins run at 100 MHz in phase.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and
released at any time. The block synchronizes both edges itself.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reset together with it
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - the row source and the result sink
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - the AXI4-Lite master
   * - both together
     - 4 ``cfg_clk`` cycles
     - all of the above

A core reset drops the query in progress but cannot end a packet, so the row
source and the result sink must be reset with it. Otherwise the rest of an
old row packet enters the next query and an open result packet is joined by
the next query's results. A register-port reset drops a transfer in progress
without a response, so the AXI4-Lite master must be reset with it. The two
resets need no order between them.

While the core is in reset a CONTROL write that sets START or ABORT gets
SLVERR. A write accepted at the first or second ``cfg_clk`` edge after
``core_rst_n`` falls can still get OKAY, and the core reset then drops it.
Software should therefore read STATUS after a core reset and issue START
again. Both reset pins are held high in the shift mode.

Port budgets
------------

Each interface has one external budget that applies to its inputs and
outputs alike.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge
     - clock
     - external delay
     - left inside the block
   * - ``rows_*``
     - 579
     - west, M4 and M6
     - ``core_clk``
     - 375 ps
     - 534.5 ps
   * - ``results_*``
     - 131
     - south, M5
     - ``core_clk``
     - 420 ps
     - 489.5 ps
   * - ``csr_*``
     - 98
     - south, M5
     - ``cfg_clk``
     - 940 ps
     - 879 ps
   * - ``scan_*``
     - 33
     - south, M5
     - both, shift mode only
     - set in the shift constraints
     -

``rows_tready`` and every ready and valid output of the register port are
register outputs gated by the reset of their domain. They fall as soon as
the reset pin falls and rise only once the logic behind them is out of
reset. The row pins are in tuple order along the west edge, tuple 0 to the
south. Only bit 16t of ``rows_tkeep`` is read, and the other 60 bits are pins
without a load.

Reserved tracks and layers
--------------------------

The block routes signals on M1 to M7. M8 and M9 carry only its power mesh.
Every fourth vertical M7 track, at x = 0.016 + 0.256k um from the block's
origin, carries no shape of the block, across its whole outline. These tracks
are the chip's, for routing over the block. The block's origin must lie on
the chip's M7 track grid at a multiple of 0.256 um from the chip's reserved
tracks.

Power
-----

VDD and VSS are pins on M9, as vertical stripes of the block's M8 and M9
mesh over the whole L. The block holds its static IR drop to 3% of the
supply from those pins, with 3 mW for each of the four ``fakeram7_64x256``
and 4 mW for each of the four ``fakeram_256x128``. The chip's own drop to the
M9 pins comes on top and is the chip's budget.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, of 573 or
574 flip-flops each. In the shift mode ``scan_en`` is held at 1, which opens
every clock gate, and both clocks run at 100 MHz. In the functional mode
``scan_en`` must be tied to 0. The four reset synchronizer cells are the only
flip-flops outside the chains. The fakeram macros are not covered by scan.

Estimates
---------

The fakeram views are abstract and typical-only, so every figure that rests
on them is an estimate, and the block's README marks it as one:

- the slack of every path that starts or ends at a macro, with the macro
  clock-to-output and setup derated by 10%;
- the hold cells at the macro inputs at FF;
- the macro powers of 3 mW and 4 mW, and the static IR drop and block power
  that use them.

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built from
the routed database by the block's Makefile.
