kayes-topn integration notes
============================

kayes-topn is a flat hard block on ASAP7 with one functional mode and one
scan shift mode. These notes give what chip integration needs to place the
block, connect it and time it. Its ports and registers are described in the
interface note, and its floorplan and budgets in the specification.

Figures are from routed 8 (flow of fc43a2b on the RTL of d0728ce), the
layout that ``make signoff`` builds from an empty build folder and that the
release run judged, unless a row says otherwise. Figures that rest on the fakeram models are estimates
(Estimates, below).

Outline
-------

The block is an L. The die is the polygon below, in um from the block's
origin, and its bounding box is 276.048 x 172.53 um (47,627 um2, the die
area that the limits hold). The north-east corner of 110.43 x 77.76 um is
the notch, left to the neighbouring decompressor.

.. list-table::
   :header-rows: 1

   * - part
     - x (um)
     - y (um)
   * - west part, full height
     - 0 to 165.618
     - 0 to 172.53
   * - south-east leg
     - 165.618 to 276.048
     - 0 to 94.77
   * - notch
     - 165.618 to 276.048
     - 94.77 to 172.53

The block has no rows, cells or shapes in the notch. The database carries a
placement blockage and an obstruction on each of M1 to M9 over the notch.
The standard-cell rows stand 0.54 um inside the die edge, so no shape of the
power grid touches the edge. The outline is frozen with the RTL.

The block is placed in R0. The notch then faces north-east, and the reserved
M7 tracks keep their phase on the chip's grid. A flip about a vertical axis
(MY or R180) would put them 0.048 um off it.

Pins
----

Every signal pin lies on the west or south edge, placed by
``flow/pins.tcl`` and read back from the final database.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - position (um)
     - pitch
   * - ``rows_tdata``, ``rows_tkeep``, ``rows_tlast``, ``rows_tvalid``,
       ``rows_tready``
     - 579
     - west
     - M4, 0.240 x 0.024 um
     - y = 16.812 to 155.532
     - 0.240 um, every fifth M4 track
   * - ``cfg_rst_n``, ``csr_*``, ``core_rst_n``, ``results_*``, ``scan_*``
     - 264
     - south
     - M5, 0.024 x 0.240 um
     - x = 4.044 to 54.540
     - 0.192 um, every fourth M5 track
   * - ``core_clk``, ``cfg_clk``
     - 2
     - south
     - M7, 0.032 x 0.400 um
     - x = 151.952 and 152.976
     - 1.024 um, on free M7 tracks
   * - VDD, VSS
     - 12 and 13 stripes
     - over the whole L
     - M9
     - Power grid, below
     -

The row pins run in tuple order from south to north. Each tuple's 128 data
bits are followed by its 16 ``rows_tkeep`` bits, and the handshake
(``rows_tvalid``, ``rows_tready``, ``rows_tlast``) sits between tuples 1
and 2, at y = 85.9 to 86.4 um. Only bit 16t of ``rows_tkeep`` is read, and
the other 60 bits are pins without a load. On the south edge the order from
the west is ``cfg_rst_n``, the register port (x = 4.236 to 22.860 um),
``core_rst_n``, the result stream (23.244 to 48.204 um), ``scan_en`` and
the scan chains, ``scan_in[i]`` beside ``scan_out[i]`` (48.588 to
54.540 um).

Every switching input meets a buffer beside its pin before any logic, and
every output is driven by a buffer or, where the RTL ties it, by a tie cell.

Reserved tracks and layers
--------------------------

The block routes signals on M1 to M7. M8 and M9 carry only its power grid.
Every fourth vertical M7 track, at x = 0.016 + 0.256k um from the block's
origin (k = 0 to 1,078), carries no shape of the block. These 1,079 tracks
are the chip's, for routing over the block. In the block's database each is
covered by an M7 obstruction 0.032 um wide, over the full height in the west
part and up to y = 94.77 um in the leg, which keeps the block's routers off
it. The rule report of routed 8 found 0 block shapes on
them. The block's own M7 wires, power straps and clock pins use the three
tracks between each pair.

The block's origin must lie on the chip's M7 track grid, with x = 0.016 um
of the block on one of the chip's reserved tracks.

Power grid
----------

The grid is built by ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch per net (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54, every other row boundary
     - followpins on the standard-cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4 over the cells, 2.7 over the macros
     - whole L; over the macros landing on their M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - whole L
   * - M7
     - vertical
     - 0.032
     - 5.376
     - on the middle free track between two reserved tracks
       (x = 0.144 + 0.256k um)
   * - M8
     - horizontal
     - 1.0
     - 10.8
     - 16 stripes each, VDD at y = 7.44 + 10.8k um, VSS at y = 2.04 +
       10.8k um
   * - M9
     - vertical
     - 1.6
     - 21.6
     - VDD at x = 15.54 + 21.6k um (12 stripes), VSS at x = 4.74 + 21.6k um
       (13 stripes)

The M9 stripes are the block's VDD and VSS pins, and the chip connects its
supply to them and nowhere else. They run from y = 0.531 um to 171.999 um
in the west part and to 93.77 um in the leg. The cuts between M6 and M7 and
between M7 and M8 sit on the M7 straps, so the grid keeps every reserved
track clear. The V6 and V7 arrays use a cut pitch of 0.078 um and V8 one of
0.114 um, since the default arrays break the via spacing of the deck.

Clocks
------

``core_clk`` runs at 937.5 ps and ``cfg_clk`` at 1,875 ps. Both must come
from one source, ``cfg_clk`` divided by two, with their rising edges aligned
at the block's pins. The block times them as synchronous related clocks and
has no synchronizer between them, so any skew between the two pins counts
against every register access. The chip must balance the two clocks to the
pins as it balances the leaves of one tree.

Port budgets count from the mean clock arrival at the block's registers, so
the phase that a port sees is its own clock delayed by that insertion delay.
The chip's registers that face the ports should be clocked at the same
point, or the difference comes out of the chip's side of the budget. The
port skew is the largest distance of a register on a port path from that
mean.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at SS, TT, FF (ps)
     - port skew at SS, TT, FF (ps)
     - limit (ps)
     - port registers
   * - ``core_clk``
     - 428.3, 308.5, 242.0
     - 29.6, 22.3, 17.5
     - 46.9 (5% of the period)
     - 800
   * - ``cfg_clk``
     - 402.8, 294.2, 232.4
     - 4.8, 3.2, 2.4
     - 93.8 (5% of the period)
     - 98

Both clock pins are on M7 on the south edge, at about x = 152 um. In the
shift mode both clock pins run at 100 MHz in phase, with the same insertion
delays.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted and
released at any time. The block synchronizes both edges itself. Its
constraints bound every path from each reset pin, into its synchronizer and
on through the synchronizer's output that asserts at once, to one period of
that domain's clock, measured from the pin, and check no hold or removal
there. The chip owes the pins no timing, only a level free of
glitches that meets the minimum low time.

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

Both clocks must run while a reset is low, because the minimum lengths count
their edges. A core reset drops the query in progress but cannot end a
packet, so the row source and the result sink must be reset with it.
Otherwise the rest of an old row packet enters the next query and an open
result packet is joined by the next query's results. A register-port reset
drops a transfer in progress without a response (a write whose address and
data were both accepted before the fall may still take effect), so the
AXI4-Lite master must be reset with it. The two resets need no order between them.

While the core is in reset a CONTROL write that sets START or ABORT gets
SLVERR. A write accepted at the first or second ``cfg_clk`` edge after
``core_rst_n`` falls can still get OKAY, and the core reset then drops it.
Software should therefore read STATUS after a core reset and issue START
again. Both reset pins are held high in the shift mode.

Port budgets
------------

Each interface has one external delay that applies to its inputs and
outputs alike, set in ``constraints/`` and bound by the port entries of the
sign-off configuration. The minimum external delay is 0 everywhere, so the block meets hold
with data that changes right at the mean clock arrival. Inside the block
each port keeps the period less the setup uncertainty and the external
delay.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - external delay
     - left inside the block
   * - ``rows_*``
     - ``core_clk``
     - 375 ps
     - 534.5 ps
   * - ``results_*``
     - ``core_clk``
     - 420 ps
     - 489.5 ps
   * - ``csr_*``
     - ``cfg_clk``
     - 940 ps
     - 879 ps
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period: 375 ps in the functional mode, 4,000 ps in shift
     - 534.5 ps, 5,972 ps in shift
   * - ``core_rst_n``, ``cfg_rst_n``
     - own domain
     - asynchronous (Resets)
     -

In the shift mode the functional interfaces keep their functional delays,
because the neighbours shift on the same clocks. Every input is timed as
driven by a ``BUFx4_ASAP7_75t_R`` and every output with a load of 5 fF.

``scan_en`` is held at 0 in the functional mode and at 1 in shift, and
sign-off does not time its switching. The flow times it like ``scan_in``,
and there the test enables of the clock gates missed setup by 6 ps after the
clock tree and by 24 ps in the second post-route repair pass, so ``scan_en``
should change only at shift speed.

``rows_tready`` and every ready and valid output of the register port are
register outputs gated by the reset of their domain. They fall as soon as
the reset pin falls and rise only once the logic behind them is out of
reset.

Power and IR drop
-----------------

Power is from the sign-off run of routed 8 on the bench's workload (the
sustained ingest run) at TT, 0.7 V, in the functional mode at the signed-off
periods. The fakeram Liberty views carry power of their own, and the limits
add a fixed power for each macro on top: 3 mW for each of the four
``fakeram7_64x256`` and 4 mW for each of the four ``fakeram_256x128``,
28 mW in all.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - total
     - 67.7 mW
   * - eight macros
     - 52.4 mW: 24.4 mW from their Liberty views at the workload's activity
       and the 28 mW that the limits add
   * - standard cells
     - 15.2 mW, of which 5.1 mW in the clock network
   * - leakage
     - 1.1 mW, within the figures above
   * - static IR drop on VDD
     - 0.98% (6.89 mV), worst at the level 5 macro of bank 1 (267.1, 42.5 um)
   * - static IR drop on VSS
     - 0.83% (5.78 mV), worst at the level 3 macro of bank 1 (132.2, 72.6 um)

The drop is computed with ideal supplies on the 12 VDD and 13 VSS stripes of
M9, against a limit of 3% per rail. Drops of the levels add, so the chip's
own drop to the M9 pins comes on top of these figures and must fit in what
the chip's budget leaves above them. The activity comes from a simulation
without cell delays, so glitch power is left out.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, of 573 or
574 flip-flops each, 9,170 in all. In the shift mode ``scan_en`` is held at
1, which opens every clock gate, both clocks run at 100 MHz and both reset
pins are held high. In the functional mode ``scan_en`` must be tied to 0.
The four reset synchronizer cells are the only flip-flops outside the
chains. The fakeram macros are not covered by scan. The project's scan shift
simulation shifted every chain of routed 8 with the expected content.

Hand-off views
--------------

``make handoff`` writes the views below from the final database of the
build. They are described here as that target makes them. No figure in these
notes is read from them.

.. list-table::
   :header-rows: 1

   * - view
     - contents and how it is made
   * - GDS
     - the merged GDS of the final database with the kit's cell layouts, as
       ``make gds`` writes it
   * - routed database
     - the final OpenROAD database after the repairs, the supply step and
       fill
   * - scan-inserted netlist
     - Verilog of the final database with the scan flip-flops and chains,
       once with the physical cells (taps, fill) and once without them
   * - LEF abstract
     - the L outline with its signal pins and the M9 supply pins, and
       obstructions over every layer that the block uses, which leave the
       notch and the reserved M7 tracks open for the chip
   * - Liberty
     - timing models of the functional mode at the slow and at the fast
       corner, each written by an OpenROAD run of its own on the
       extracted parasitics, from an SDC without ``set_driving_cell``, so
       that the chip's own drivers apply at the inputs
   * - SPEF
     - the extracted parasitics of the routed database for SS, TT and FF;
       the kit has one set of extraction rules, so the three hold the same
       extraction
   * - SDC
     - the constraints of each mode, functional and shift, as sign-off
       reads them, written out on the routed design so that each port
       budget names the registers it counts from
   * - rule report
     - the project's check of the routed database: clock trunk wires off M6
       and M7, shapes on reserved M7 tracks, cells missing their padding

Estimates
---------

The fakeram views are abstract and typical-only, so every figure that rests
on them is an estimate:

- the slack of every path that starts or ends at a macro, with the typical
  clock-to-output and setup derated by 10% at the slow and fast corners;
- the hold cells at the macro inputs at FF;
- the macro powers of 3 mW and 4 mW that the limits add, the power of the
  macros' own Liberty views, and the block power and static IR drop that use
  them.
