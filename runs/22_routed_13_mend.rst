Routed 13: the trunk mend and sign-off
======================================

Routed 13 (RTL of da77333, run record *Routed 13: the mended RTL through
routing*) reached GDS at 9067969 with five segments of
``clknet_0_heap/level2_node[15].entry_clk`` on M4 and M5, which the rule
report counts. This record gives the stage that takes them out
(``flow/trunk_mend.tcl``, e80d358), the fifth invocation in the same build
folder, the whole ``signoff run`` and the own checks on its result.

The detour
----------

Read on ``5_7_clear.odb``: ``[4]`` runs on the M6 track at y = 119.376 um
from x = 68.35 to 72.10 um; ``[15]`` runs on the next track (y = 119.440)
on both sides, and between x = 69.948 and 71.724 it went down by VIA56 to
M5 and M4 (two M4 and three M5 segments, four VIA45) and back up to the
same track. The track between the two points holds no other M6 shape.

Two ways were tried:

1. A routing session (cc06a46): the five segments, grown by 0.2 um, as
   obstructions on M2 to M5 less the trunk's pin windows, 15 trunks near
   them routed freely, every other trunk held. The router's first
   iteration ended with 328 violations (shorts and spacing on M2 to M5),
   and the next three with 328, 328 and 327; it was stopped. The
   obstructions lay over the M2 supply rails, M5 supply straps, cell pins
   and the pin stacks of other trunks, which no routing can clear.
2. A metal ECO (e80d358, kept): the detour's statements are read from a
   DEF of the database written in the session (the Tcl wire decoder cannot
   read the router's patches), its five segments and six vias are removed,
   and one M6 segment joins the two VIA56 points on the trunk's track; the
   wire is written again with the wire encoder. By hand on
   ``5_7_clear.odb``: 5 segments before, 0 after; the DEF of the net
   before and after differs by the 11 statements removed and the one
   segment added (the other 281 statements equal).

The fifth invocation
--------------------

``make gds BACKEND_CORES=14`` in the clone at 8ff194e (the tree of
e80d358), 09:33 to 09:48, 14 min 52 s, peak 38.0 GB resident. The content
stamps held every stage up to ``5_7_clear.odb``; it ran the mend, the
clearance check of its result, the supply step, fill, final reports and
GDS. From the logs:

- ``5_7_mend.log``: 5 segments off M6 and M7 on 1 net, 1 detour
  straightened, 0 after.
- ``5_7_mend_clear_check_1.log``: 1,141 markers in all, 0 between a clock
  trunk and another net, 0 between two trunks, 25 on one trunk alone; the
  25 are the same as in the check before the mend (``5_7_clear_check_1``,
  lists compared), so the new segment added none.

The rule report on ``6_final.odb`` (``make rule-report``): ``RULE PASS``,
0 trunk segments off M6 and M7, 0 shapes on reserved M7 tracks, 0 missing
padding; 750 trunk nets, 9,217 trunk wire segments, 30,094 M7 shapes,
21,159 padded cells.

Sign-off
--------

``signoff run signoff/kayes_topn.toml --record -j 14 --out
build/signoff_record`` in the project checkout at e80d358, with ``build/``
linked to the clone's build folder and the locked limits beside it, 10:02
to 10:41 (39 min 4 s, peak 10.9 GB):

::

   SIGNOFF OPEN kayes_topn (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail bench_max_boundary_cycles: 11 (at most 8) [open: boundary target missed ...]
   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 2331 s
   PASS  drc          3 of 3 items passed, 2113 s

Every check but ``goals`` passed; ``goals`` is open on the boundary row of
``signoff/pending`` alone. Figures from its report:

- setup: +3.6 ps at SS (``results_tready`` to
  ``drain/spare_entry[103]``), +121.4 ps at TT, +176.3 ps at FF (func);
  hold: +10.5 ps at SS, +9.0 ps at TT, +5.0 ps at FF
  (``heap/node2[2]`` to ``heap/level2_node[1].stored[6]``, SI).
- slew: 0 pins over; worst 319.4 ps at SS (``heap/_16155_/B1``, limit
  320), 297.2 ps at TT, 313.6 ps at FF.
- clocks: port skew of ``core_clk`` 25.5 ps at SS, 22.7 at TT, 21.8 at
  FF (limit 46.9); clock slew 43.7 ps at TT (limit 60).
- routing: 0 violations, 0 opens, 0 shorts, 642.8 mm of wire, 810,915
  vias; drc: 0 judged markers (258 rules).
- IR drop 0.98% on VDD (6.89 mV), 0.82% on VSS; power 67.67 mW on the
  bench workload, 52.45 mW of it in the macros (est., typical-only
  fakeram views).
- bench 15 of 15, gatesim 22 of 22, mutants 29 of 30 and 17 of 20,
  coverage 98.3% lines and 98.4% branches, synthesized cells 56,573.

The recording run renewed ``runs/signoff.csv`` (18 figures; the stale
``bench_burst_boundary_cycles`` row is gone).

Own checks
----------

In the clone at e80d358, ``make -k rule-report scan-shift-sim
four-state-sim four-state-gates own-targets BACKEND_CORES=1`` (10:06 to
10:18, exit 0) and ``make -k clock-delays
OWN_SIGNOFF_PARASITICS=build/signoff_record/parasitics`` (exit 0):

- rule report: ``RULE PASS`` (above).
- scan shift: ``SCAN PASS 9170 flip-flops in 16 chains of 573 to 574``.
- four-state run: RTL and final netlist, 711 cycles each, ``FOUR-STATE
  PASS``.
- targets: ``TARGET PASS func`` and ``TARGET PASS shift``; start
  utilization 51.5%, final 53.6%, SLVT 2.5% (1,538 of 62,724 cells).
- clock delays: 0 clock delay buffers reported.

Not run on this layout: ``make handoff`` (the views of record stay
routed 8's) and a run from an empty build folder.
