Post-route repair and the clock gates
=====================================

Run 8 routed d0728ce clean, and sign-off then read setup -84.6 ps and hold
-39.0 ps at SS, with 136 pins over the slew limit, where the flow's own
report at global route had read -2.5 ps. This run finds two causes, moves
two clock gates before global routing, and adds a repair stage on the
routed database. The RTL is that of d0728ce throughout.

Two late clock branches
-----------------------

The worst setup path of run 8 launched from ``heap/u_level4/node[3]`` at
505 ps and was captured at 389 ps. The node's clock gate stood 52 um from
the root buffer of its gated tree, east of the level 4 macros with the
registers west of them, and its x1 output drove 13.5 fF with a 210 ps slew
at SS. The hold misses were the same branch seen from the other side
(``node[0]`` into ``node[3]``, -39.0 ps). Of the 77 clock gates, two stood
far from their only load:

.. list-table::
   :header-rows: 1

   * - clock gate
     - distance to its gated tree's root
   * - ``heap/u_level4/node[3].u_gate``
     - 52.2 um
   * - ``heap/u_level3/node[2].u_gate``
     - 30.1 um
   * - every other gate
     - 3.4 um or less

The tree builder leaves a gate where placement put it and starts the gated
tree at its registers. ``flow/clock_leaves.tcl`` now moves a gate that
stands more than 15 um from the median of its loads to that median before
global routing, so the tree's BUFx8 drives the long wire instead.

Global-route parasitics against extraction
------------------------------------------

Paths away from that branch missed by up to 61 ps at sign-off as well
(``heap/entry45[30]`` into ``heap/take_child1[1]``). The repair at global
route had seen them met. A repair stage after detailed routing therefore
works from an extraction of the routed database: OpenRCX with the kit's
rules and the platform's via resistances from ``setRC.tcl``. On the routed
database of run 8 it read the same figures as sign-off:

.. list-table::
   :header-rows: 1

   * - routed database of run 8
     - setup WNS
     - setup TNS
     - hold WNS
   * - sign-off, SS
     - -84.6 ps
     - -4.76 ns
     - -39.0 ps
   * - ``flow/eco_parasitics.tcl``, slow and fast corners
     - -84.57 ps
     - -4.70 ns
     - -39.01 ps

The stage
---------

``make eco`` runs three steps between the detailed route and the finishing
steps:

- ``eco_parasitics.tcl`` extracts ``5_3_fillcell.odb`` and writes its SPEF;
- ``eco.tcl`` reads that SPEF at both corners, locks every placed cell,
  repairs slew, then setup with a 5 ps margin, then hold with a 5 ps margin
  (the HB delay cells allowed for hold only), legalizes the new and resized
  cells, destroys the wires of every net whose pins or cells changed, and
  saves ``5_4_eco_repaired.odb``;
- ``eco_route.tcl`` routes those nets incrementally, fills the rows, writes
  ``5_route.odb``, and extracts once more to report what is left.

Three trials on the routed database of run 8 shaped it:

- Extraction rewrites every wire of the database in its own order. A
  database written after extraction read 41,007 router violations in a
  30 um window, against 71 before, and the first incremental route counted
  1,158,400 violations a third of the way into its first pass. Extraction
  now runs in a session whose database is not written.
- The router stopped at the end of its first pass on
  ``heap/level1_node[0].stored[90]/SE``, a pin of an untouched cell on an
  untouched net, with no access point (DRT-1231), whether or not the kept
  nets had their guides. With that net rerouted whole it passed. The make
  rule now lists such pins from the log and repeats the step, up to four
  times.
- ORFS sets the cell bans in each stage's script, and the first repair did
  not. It buffered long wires with HB1xp67 cells, and once routed the
  database read -299.8 ps with 46 slew misses. The stage now sets the bans.

On the routed database of run 8 the incremental route took 25 minutes at
14 threads (6,929 violations after the first pass, 384, 180, 4 and 0 after
the next four), about 28 GB at peak, so it cannot run beside another
detailed route on this machine.

The stage on the clean build
----------------------------

A clean clone of the repository ran ``make signoff`` (``BACKEND_CORES=10``).
Synthesis to placement and the tree came out byte for byte as the databases
of run 8 (``4_cts.odb`` compared equal). Global routing moved the two clock
gates and read -1.81 ps of setup and +8.68 ps of hold after its repair,
with 327 hold buffers. Detailed routing took 45.6 minutes at 10 threads and
ended with no violation.

The repair stage then read, on its own extraction at the slow and fast
corners:

.. list-table::
   :header-rows: 1

   * - clean build
     - setup WNS
     - setup TNS
     - hold WNS
     - slew misses
   * - before the repair
     - -68.13 ps
     - -3.32 ns
     - -17.13 ps
     - 137
   * - after the repair, as the repair estimated
     - +5.01 ps (margin 5 ps)
     - 0
     - +5.23 ps (margin 5 ps)
     - 0
   * - after incremental routing, extracted
     - -557.92 ps
     - -34.64 ns
     - -119.39 ps
     - 150

The repair added 106 cells (31 slew buffers, 2 load splits, 73 hold
buffers), resized 316 (197 of them to SLVT) and left 1,052 nets to route.
The first routing attempt stopped on DRT-1231 at
``heap/level2_node[11].stored[96]/D``; the second passed, 9,725
violations after the first pass and none after the sixth, in 18.5 minutes.

The new worst path shows why. Its nets were rerouted with far more wire
than before: ``heap/net11240``, two pins 46 um apart, had 58 guides before
and 260 after, about five times its old wire, and took 57.3 fF and 308 ps
of wire delay. The incremental global routing of the repair session starts
from a database whose nets are all routed, and it sent the few nets that it
reroutes round the long way. The stage is therefore out of the chain to GDS
and kept as ``make eco-trial``; the layout below is the detailed route
itself.

Still open here: a global route for the rerouted nets that sees the true
free tracks, for instance one that skips the incremental router and takes
the old guides of nets whose pins moved less than a gcell.

A third late branch
-------------------

The worst path before the repair launched from ``heap/entry45[55]`` at
524.4 ps and was captured at 392.8 ps. The launching leaf driver
``clkbuf_4_5__f_heap/entry45_clk`` was moved to its registers before global
routing, but the leaf-balancing BUFx2 ahead of it (``clock_balance_413``)
stayed where the tree step put it, 65.8 um away, and drove 16.4 fF with a
108 ps slew. On the clean build 39 of the 568 balancing buffers stand more
than 15 um from their load, up to 67 um. They should move with the leaf
driver that they feed; that change restarts the flow at global routing and
is not in the flow yet. A trial on the clean build's tree database moved 41
balancing buffers with their drivers, and global routing with its repair
then read -1.40 ps of setup and +9.04 ps of hold against -1.81 and +8.68 ps.
Global-route parasitics did not show the late leaves in the first place, so
only a routed and extracted run can judge it; none was made.

Sign-off of the clean build
---------------------------

The routed database of the clean build went through ORFS's finishing steps
and GDS, then the whole ``signoff run`` (``make signoff`` at 29b7631, the
post-route repair taken out). Its verdict was SIGNOFF FAIL on the record
alone, since hold had moved from the recorded -39.0 ps; slack, clocks and
electrical were open and every other check passed. A ``signoff run
--record`` on the same layout then wrote ``runs/signoff.csv`` and ended
SIGNOFF OPEN, with those three open.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 8 (d0728ce, 740ad6e flow)
     - clean build (29b7631)
   * - setup WNS at SS
     - -84.6 ps, 164 endpoints, TNS -4.76 ns
     - -68.1 ps, 136 endpoints, TNS -3.33 ns
   * - setup WNS at TT, FF
     - met
     - +82.7 ps, +125.3 ps
   * - hold WNS at SS, TT, FF
     - -39.0, -14.5, -10.6 ps
     - -16.6, -5.2, -5.8 ps
   * - slew misses at SS, TT, FF
     - 136, 74, 89
     - 128, 50, 56
   * - port skew (limit 46.9 ps)
     - 48.2 ps at 1 register
     - 64.5 ps at 2 registers
   * - power, static drop
     - 67.8 mW, 0.98%
     - 67.8 mW, 0.98%
   * - wire, vias
     - 646 mm, 826,931
     - 643 mm, 822,225

Moving the two clock gates took 16.5 ps off the worst setup and 22.4 ps off
the worst hold. The port skew grew: the register at its worst,
``heap/u_level4/node[2].stored[39]``, is clocked at 491.7 ps against a mean
of 427.2 ps, behind a balancing buffer (``clock_balance_444``) left 42 um
from its leaf driver.

The own checks on the routed database: scan shift passed (16 chains of 573
or 574, 9,170 flip-flops), the four-state runs passed on the RTL and the
final netlist, the own targets passed (starting utilization 51.5%, SLVT
1.6% of 67,771 cells), and the rule report failed with 484 of 9,954 trunk
segments off M6 and M7, no shape on a reserved M7 track and no cell
missing its padding.

The RTL is frozen at d0728ce with this run: ``rtl/``, ``design.json`` and
``constraints/`` have not changed since, and the misses above are all in
the flow.

How the clean build was made
----------------------------

A clean clone at 115ca5c started ``make signoff``. It was stopped between
stages and restarted after four later flow commits: after placement
(1a77a3c), after the tree (be142c6, ``make grt`` only, while the repair was
tried on the database of run 8), after global routing (140e350, detailed
routing and the repair) and after the repair (29b7631, with the repair's
outputs deleted). Every database was built in that clone by make from the
commit named, and none was copied in. The last invocation ran from the
routed database to the end in 38.6 minutes. A single uninterrupted run of
one commit has not been made.
