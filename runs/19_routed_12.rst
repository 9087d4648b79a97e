Routed 12: one invocation from an empty build folder
=====================================================

Routed 11 (run record *Routed 11: the present flow from an empty build
folder*) reached sign-off only after a restart at the post-route repair
with the fix of de7a698. This record gives the build of the whole flow in
one invocation from an empty build folder, at 68ba530 (RTL of d0728ce,
frozen; flow of de7a698 with documents and a test after it), and the
recording run beside the locked limits that renews ``runs/signoff.csv``.

The build
---------

``make signoff BACKEND_CORES=14`` under ``/usr/bin/time -v`` on a clean
clone of 68ba530, from an empty build folder, started 07:00, alone on
the machine (15 threads, 47 GB) until GDS. Stage databases by their
times:

::

   synthesis 07:02, floorplan 07:05, placement 07:19, tree 07:45, global route 08:02
   trunk passes and trunk check 08:58
   trunk check 1:  [INFO FLW-0824] 38 markers, 6 between two trunks alone; 2 trunks marked for another pass.
   pass 31:        [INFO FLW-0802] Pass 31: 0 routing violations on 0 nets; of the 2 nets routed, 0 unrouted and 0 segments off M6 and M7.
   trunk check 2:  [INFO FLW-0824] 32 markers, 0 between two trunks alone; 0 trunks marked for another pass.
   main routing:   [INFO DRT-0199]   Number of violations = 0.   (09:34)
   clearance:      [INFO FLW-0813] Round 1: 1537 markers in all, 445 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                   [INFO FLW-0813] Round 2: 1128 markers in all, 20 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                   [INFO FLW-0813] Round 3: 1112 markers in all, 4 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                   [INFO FLW-0813] Round 4: 1108 markers in all, 0 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.   (10:35)
   first pass:     [INFO FLW-0768] 2363 cells without a threshold twin held during the swaps.
                   [INFO FLW-0749] 309 cells swapped in threshold only; 0 nets without wires.
                   [INFO FLW-0757] port_clock_delay_016262 delays the clock of heap/u_level4/node[3].stored[21]$_SDFF_PP0_.
                   routing 0 violations   (11:03)
   second pass:    [INFO FLW-0749] 6 cells swapped in threshold only; 0 nets without wires.
                   [INFO FLW-0787] Slew: 6 drivers resized, 8 buffers added, 0 taken back, 0 nets left.
                   [INFO FLW-0761] 0 clock delays, 0 taken back.
                   worst slack max -36.23, min 4.91   (flow's SDC and timer; the worst max endpoints are clock gates' SE pins)
                   routing 0 violations   (11:26)
   clearance:      [INFO FLW-0813] Round 1: 1101 markers in all, 0 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
   final:          6_final.odb 11:32, GDS 11:38 (4 h 38 min from the start)

Every count above is routed 11's. The final DEF (dates left out) and the
final netlist of routed 12 are byte for byte those of routed 11
(``md5sum``: ``dd3ee931...`` and ``82f67840...``): at 14 threads the
two builds gave the same layout, and the restart of routed 11 at the
repair built what one invocation builds. The routed picture
in ``doc/`` is therefore unchanged.

Sign-off in the same invocation
-------------------------------

``signoff run signoff/kayes_topn.toml -j 8``, run by the same ``make
signoff`` in the clone after GDS (11:38 to 12:12, 34 min; the clone is
not beside the locked limits, so ``lock`` was not judged; ``record``
compared the figures with ``runs/signoff.csv`` of the clearance trial):

::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        39 of 39 items passed, 364 s
   PASS  bench        15 of 15 items passed, 1068 s
   PASS  coverage     3 of 3 items passed, 1393 s
   PASS  clocks       16 of 16 items passed, 1460 s
   PASS  ir           2 of 2 items passed, 1468 s
   PASS  routing      6 of 6 items passed, 1766 s
   PASS  gatesim      22 of 22 items passed, 1822 s
   PASS  drc          3 of 3 items passed, 1962 s
   PASS  mutants      2 of 2 items passed, 2040 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kayes_topn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check (size, structure, design, crossings, equiv, placement,
lvs, parasitics, electrical, corners, grid, rtl, power, macros,
exceptions, constrained, sdc) passed; antenna, frozen, rebuilt, levels
and faults are not applicable. Figures from its ``report.json``, the same
as routed 11's to the last digit: setup +1.3 / +119.4 / +173.3 ps at SS /
TT / FF (func), hold +5.3 / +11.4 / +5.1 ps; port skew 30.1 / 22.9 /
18.2 ps (``core_clk``; ``heap/u_level4/node[3].stored[21]`` the
earliest), clock slew 37.1 ps at TT; slew worst 318.7 ps at SS
(``heap/_15194_/B1``), 290.7 at TT, 306.5 at FF; 62,979 placed cells,
8,831.7 um2; 644.9 mm of wire, 816,694 vias, 0 router violations, 0 drc
violations; power 67.68 mW (52.44 in the macros), IR drop 0.98% (6.89
mV); coverage 98.3% of lines and 98.4% of branches, mutants 29 of 30
and 17 of 20; die 47,626.6 um2; ingest 68.267 GB/s, boundary latency 5
cycles, drain interval 2 cycles.

The worst setup path at SS is the one read on routed 11 (run record
*Routed 11: the present flow from an empty build folder*): the input
``results_tready`` through ``drain/place10698`` (``BUFx10``, 112 loads)
to ``drain/spare_entry[31]``, +1.3 ps.

Recording run beside the locked limits
--------------------------------------

After GDS, while the clone's sign-off ran, ``build/`` of the project
checkout was pointed at the clone's build folder and ``signoff run
signoff/kayes_topn.toml --record -j 6 --out build/signoff_record`` ran in
the checkout (then at ba1503a, which differs from 68ba530 in run record
18 only), beside the locked limits (11:39 to 12:27, 47 min 18 s at -j 6
beside the other run; peak 10.9 GB):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2750 s
   PASS  mutants      2 of 2 items passed, 2828 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kayes_topn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as in the clone. ``lock`` compared the locked
limits with ``signoff/kayes_topn.limits.toml`` and passed. The figures
written to ``runs/signoff.csv`` are those of the clone's run (setup
0.001313 ns, hold 0.00513 ns, cell area 8,831.7 um2, power 67.6802 mW,
wire 644,856 um); the file now holds routed 12's figures in place of the
clearance trial's.

Own checks in the same invocation
---------------------------------

The project's own checks ran after sign-off in the same invocation
(``make -k own-checks``), all passing; the invocation ended with exit
status 0 at 12:23, 5 h 22 min 30 s from the start, with a peak resident
set of 38.9 GB (``/usr/bin/time -v``).

::

   clock ports: cfg_clk, core_clk, 820 trunk nets, 0 of them unrouted, 9777 trunk wire segments
   M7 shapes: 29435, padded cells: 21185
   RULE clock_trunk_off_m6_m7 0
   RULE reserved_track_shapes 0
   RULE padding_missing 0
   RULE PASS
   SCAN PASS 9170 flip-flops in 16 chains of 573 to 574
   FOUR-STATE PASS      (RTL)
   FOUR-STATE PASS      (final netlist)
   TARGET start_utilization_pct 51.5 (cells 8028 um2, macros 11842 um2, limit 51.0 to 53.0)
   TARGET final_utilization_pct 53.6 (cells 8829 um2, macros 11842 um2, not limited)
   TARGET slvt_pct 2.3 (1471 of 62906 cells, limit 32.0)
   TARGET PASS func
   TARGET PASS shift
   [INFO FLW-0976] 1 clock delay buffers reported in .../build/flow/own/clock_delays_func_SS.tsv.
   [INFO FLW-0976] 1 clock delay buffers reported in .../build/flow/own/clock_delays_func_FF.tsv.
   EXIT 0

The clock delay report lists ``port_clock_delay_016262`` alone, with the
slacks of routed 11 (its files are the same but for the paths in their
headers): setup into it +97.4 ps at SS, hold into it +12.8 ps at FF (the
scan link from ``heap/u_level4/node[3].stored[24]``), setup out of it
+174.7 ps at SS, hold out of it +46.1 ps at FF.

What is left
------------

- Setup at SS +1.3 ps on the ``results_tready`` input paths through
  ``drain/place10698`` (112 loads), under the repair's margin of 5 ps;
  slew at SS 1.3 ps under its limit at ``heap/_15194_/B1``; hold at FF
  +5.1 ps, and the flow's timer read 4.91 ps before the last routing.
- The four locator mutants that ``signoff`` counts as survivors (29 of
  30, 17 of 20); the preload bench catches them outside ``signoff``.
- The hand-off views of record are still routed 8's; ``make handoff`` was
  not run on routed 12.
- ``drt::check_drc`` keeps about 1,070 markers that name no trunk and 34
  on one trunk alone, which sign-off's routing check does not report.
- The comment in ``flow/eco_swap.tcl`` above the hold of barred cells
  says the swapped cell has other pins and outline; it has the same pins
  and outline and other pin shapes (run record *Routed 11: the present
  flow from an empty build folder*). It was left as built, since a change
  there would restart the post-route repair of this build.
