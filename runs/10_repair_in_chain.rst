Balancing buffers, the repair's routing, and one uninterrupted build
===================================================================

Run 9 left three causes open: leaf-balancing buffers standing away from the
leaf drivers that they feed, a post-route repair whose incremental routing
detoured the nets that it rerouted, and no single uninterrupted
``make signoff`` of one commit. This run takes each in turn. The RTL is that
of d0728ce throughout (frozen).

Balancing buffers beside their leaf drivers
-------------------------------------------

``flow/clock_leaves.tcl`` moves a leaf driver that stands more than 15 um
from the median of its registers to that median before global routing. The
tree builder puts leaf-balancing BUFx2 cells (``clock_balance_*``) ahead of
some leaf drivers, and those stayed behind: on the clean build of 29b7631, 39
of 568 stood 15 to 67 um from the driver they feed. ``clock_balance_413``
drove 65.8 um of wire to ``clkbuf_4_5__f_heap/entry45_clk`` (16.4 fF, 108 ps
of slew), and the ``heap/entry45`` registers behind it were clocked about
130 ps after the capture registers of the worst setup paths.

The script now moves each balancing buffer that feeds only a moved driver
with it (41 on the tree database of 29b7631, 05c6ba1). The trial restarted
from that tree database: global routing with its repair, detailed routing
(45.1 minutes at 10 threads, no violation, 826,989 vias), the finishing
steps and GDS, then ``signoff run --only slack,clocks,electrical,parasitics``
on the result:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - clean build of 29b7631
     - balancing buffers moved
   * - setup WNS at SS
     - -68.1 ps, 136 endpoints, TNS -3.33 ns
     - -51.3 ps, 152 endpoints, TNS -3.11 ns
   * - setup WNS at TT, FF
     - +82.7, +125.3 ps
     - +73.3, +115.4 ps
   * - hold WNS at SS, TT, FF
     - -16.6, -5.2, -5.8 ps
     - +4.4, +0.6, -4.3 ps
   * - slew misses at SS, TT, FF
     - 128, 50, 56
     - 188, 115, 126
   * - port skew (limit 46.9 ps)
     - 64.5 ps at 2 registers
     - 52.3 ps at 1 register (``heap/u_level4/node[3].stored[45]``, early)

Setup, hold and port skew improved; the slew misses, all on data pins
(worst ``drain/_1990_/A2``, 411 ps at SS), grew. The change was kept, with
the post-route repair below to take the slew misses.

The repair's incremental global route
-------------------------------------

On the clean build of 29b7631 the repair's estimate had closed setup and
hold, and its routed result read -557.9 ps (run 9). The guides that the
repair session's incremental global route gave the rerouted nets explain
it. Summed over the guide boxes of each net, against the half-perimeter of
its pins:

.. list-table::
   :header-rows: 1

   * - guides
     - nets
     - guide length
     - half-perimeter
     - ratio
   * - whole design at global routing (29b7631)
     - 69,008
     - 1,065 mm
     - 540 mm
     - 1.97
   * - rerouted nets, repair session with the flow's layer adjustments
     - 1,052
     - 68.6 mm
     - 25.4 mm
     - 2.70
   * - rerouted nets, repair session without layer adjustments
     - 954
     - 42.2 mm
     - 20.4 mm
     - 2.06

``heap/u_level4/net10824`` (58 um of half-perimeter) had 169 um of guides at
global routing and 506 um after the first repair session. The incremental
route starts from a database whose nets are all routed; with the
adjustments of global routing, which had left no overflow and little room,
it sent the rerouted nets round. A probe later in this run (below) showed
that the kept nets' guides are not what fills its capacity.
``flow/eco.tcl`` now clears the adjustments before the incremental route. The repair itself was unchanged (106 cells added, 259
resized) and rerouted 954 nets instead of 1,052.

Routed (DRT-1231 on ``heap/level2_node[11].stored[96]/D`` in the first
attempt, as in run 9; the second attempt passed with no violation) and
extracted by the flow, read with the sign-off SDC of the func mode:

.. list-table::
   :header-rows: 1

   * - clean build of 29b7631
     - setup WNS at slow
     - setup TNS
     - hold WNS at fast
     - slew misses
   * - before the repair
     - -68.13 ps
     - -3.32 ns
     - -17.13 ps
     - 137
   * - repair with the flow's adjustments, routed (run 9)
     - -557.92 ps
     - -34.64 ns
     - -119.39 ps
     - 150
   * - repair without adjustments, routed
     - -48.77 ps
     - -1.67 ns
     - +5.04 ps
     - 40

The worst path left launches from ``heap/entry45[55]`` at 520.7 ps and is
captured at 389.0 ps: the late leaf of the section above, which this
database (29b7631's tree) still has.

The repair had estimated +5.0 ps. Its session has no parasitic estimate for
the nets that it makes or changes and times them with no wire (EST-0027). A
second trial set the placement estimate ahead of the extracted parasitics,
so that the SPEF stood on every kept net and only changed nets were
estimated; the first setup iteration read -68.134 ps as before. The repair
then added 178 cells (31 slew buffers and 16 hold buffers, the rest from
the setup repair, which reported 76 inserted buffers), resized 328 and left
1,273 nets to reroute. Routed and extracted it read -267.05 ps of setup,
-1.50 ps of hold and 49 slew misses. The worst path runs through
``heap/u_level4/_7317_``, whose net (``heap/u_level4/_3298_``) now feeds two
new rebuffer cells: its pins lie between y = 51 and 55 um, and its new
guides reach y = 117 um, 97 of them on M2 and 54 on M3, none above M5 (at
global routing it had used M2 to M7 within y = 48 to 55 um). Without the
adjustments the incremental route finds most free capacity on M2 and M3,
and a net that it cannot route directly there goes round. The estimate was
taken out again (640d30f); the repair keeps the first trial's form.

The post-route repair went back into the chain to GDS in that form:
``5_route.odb`` is now the repair's routed database (b86a8b9, 640d30f).
Still open: a global route for the rerouted nets that is not starved by the
kept nets' guides, after which the estimate can come back.

The repair on the moved-buffer database
---------------------------------------

The repair in the form of 640d30f was run on the routed database of the
balancing trial above (the database that the chain builds at 640d30f up to
``5_3_fillcell.odb``). The figures are the flow's own extraction: before
the repair as the stage reports it with the flow SDC (sign-off had read
-51.3 ps and -3.11 ns on the same database), after it with the sign-off SDC
of the func mode:

.. list-table::
   :header-rows: 1

   * - balancing buffers moved
     - setup WNS at slow
     - setup TNS
     - hold WNS at fast
     - slew misses
   * - before the repair
     - -51.35 ps
     - -3.09 ns
     - -4.27 ps
     - 196
   * - after the repair, routed and extracted
     - -74.39 ps
     - -2.51 ns
     - +4.91 ps
     - 122

The repair added 39 cells (18 slew buffers, 4 load splits, 17 hold
buffers), resized 250 and rerouted 824 nets in one attempt with no
violation. Hold closed, total negative slack and slew misses fell, and the
worst setup path got worse: it runs from ``heap/word2_select[1][13]``
through ``heap/place12899`` (BUFx10, 51.7 fF), whose rerouted wire to
``heap/place12889`` now takes 170 ps. The incremental route still sends
some rerouted nets round.

A trial then replaced the incremental route's guides of the 824 rerouted
nets by one box per layer, M1 to M7, over each net's pins grown by two
gcells, so that the detailed router could take the direct way. Its first
pass ended with 19,674 violations, and the passes after it with 1,245, 549,
347, 282, 260, 215, 197 and 189. It was stopped there, before the chain's
own detailed route needed the memory, and is not in the flow.

What the incremental route sees
-------------------------------

A probe repeated the repair on the moved-buffer database with the guides
of every net cleared before ``global_route -start_incremental``. Of the 824
nets left without wires, 674 then had no guides at all: the incremental
route routes only the nets of new cells and new connections (150 here),
and a net whose cell was only resized or moved keeps the guides of global
routing. The 150 that it routed came out the same with and without the
kept guides; ``heap/net12898`` (``heap/place12899``, pins 73 um apart)
had 63 guide boxes on M2, 29 on M3 and 3 on M4 both times. So the kept
guides are not what fills its capacity; the routed wires, or the
adjustments, are, and where the upper layers are full it routes on M2 and
M3. The comment that ``flow/eco.tcl`` carried at 640d30f named the kept
guides as the cause; it is corrected in a later commit that changes no
command.


One uninterrupted build
-----------------------

A clean clone at 640d30f ran ``make signoff BACKEND_CORES=10`` once, from an
empty build folder, with no stop: synthesis to GDS, the whole ``signoff
run`` and the own checks, 05:27 to 08:10 (the flow and ``signoff`` took 156
minutes). The tree database came out byte for byte as that of 29b7631, and
global routing and detailed routing reproduced the balancing trial (-1.40
ps of setup and +9.04 ps of hold after the repair at global routing, 328
hold buffers; the same violation count after every router pass, 39.6
minutes, no violation). The post-route repair read -51.35 ps before it,
as in trial c, and its route passed in one attempt in 14.5 minutes.

The ``signoff run`` ended SIGNOFF FAIL: the record failed on hold alone
(+2.4 ps against the recorded -16.6 ps), and slack, clocks and electrical
were open; 24 checks passed (drc, lvs, routing, grid, macros, placement,
parasitics, corners, gatesim, equiv, rtl, structure, crossings, sdc,
constrained, exceptions, power, ir, coverage, mutants, bench, design, size,
goals). ``signoff run --record --only slack`` on the same layout then
renewed the two slack figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - clean build of 29b7631 (run 9)
     - uninterrupted build of 640d30f
   * - setup WNS at SS
     - -68.1 ps, 136 endpoints, TNS -3.33 ns
     - -74.4 ps, 102 endpoints, TNS -2.44 ns
   * - setup WNS at TT, FF
     - +82.7, +125.3 ps
     - +88.4, +139.6 ps
   * - hold WNS at SS, TT, FF
     - -16.6, -5.2, -5.8 ps
     - +11.2, +9.2, +2.4 ps
   * - slew misses at SS, TT, FF
     - 128, 50, 56
     - 87, 41, 68
   * - port skew (limit 46.9 ps)
     - 64.5 ps at 2 registers
     - 52.8 ps at 1 register
   * - clock slew at TT (limit 60 ps)
     - 42.8 ps
     - 42.4 ps
   * - power, static drop
     - 67.8 mW, 0.98%
     - 67.8 mW, 0.98%
   * - wire, vias, placed cells
     - 643 mm, 822,225, 67,844
     - 643 mm, 828,018, 67,911
   * - coverage, mutants
     - 98.3% and 98.4%; 29 of 30, 17 of 20
     - the same (RTL unchanged)

The worst setup path is that of trial c: ``heap/word2_select[1][13]`` into
``heap/decided2_entry_order[2]`` through the rerouted wire of
``heap/place12899``. The port register over its limit is
``heap/u_level4/node[3].stored[45]``, clocked 52.8 ps before the mean.

The own checks on the routed database: scan shift passed (16 chains of 573
or 574, 9,170 flip-flops), the four-state runs passed on the RTL and the
final netlist, the own targets passed in both modes (starting utilization
51.5%, routed 54.9%, SLVT 1.9% of 67,838 cells), and the rule report failed
with 413 of 9,574 trunk segments off M6 and M7, no shape on a reserved M7
track and no cell missing its padding. ``make signoff`` therefore exited
non-zero.

Open after this run: setup at SS (-74.4 ps), 87 slew pins at SS, the port
skew at one register, the trunk jogs, and a route for the repair's new and
changed nets that keeps to the upper layers.
