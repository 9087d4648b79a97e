First full pass: d0728ce to GDS
===============================

The RTL of d0728ce (forward selects registered with the decision,
``heap_timing.rst``) was taken from synthesis to GDS with the flow of
06d92d2 and the port-buffer fix of 740ad6e, in one work folder, placement at
6 threads and the later stages at 8 to 12. Every stage saved its database
under ``build/flow/results``. Figures are from these runs' logs and
reports.

Placement
---------

``make place`` repeated the figures of the same RTL in ``heap_timing.rst``:
WNS -2.71 ps, TNS -0.03 ns at SS with ideal clocks, hold -10.4 ps at FF,
57,418 cells.

Clock trees
-----------

``make cts`` (34 minutes at 8 threads):

- Tree builder, then the SRAM chains (``flow/sram_clocks.tcl``), built for
  a target of 275.3 ps at SS (80 ps ahead of the registers' mean before
  balancing). The macros reached 254.2 to 275.0 ps with 2 to 5 buffers
  each, no pad.
- Leaf balancing: 561 BUFx2, registers 382.3 to 408.1 ps at SS against a
  target of 396.9 ps. Seven BUFx4 ahead of the ``cfg_clk`` tree.
- A first run hung the chains after the balancing; their first buffers,
  45 um out on tree nets, made the ungated registers up to 100 ps late
  (a stage 3 path launched at 499.7 ps and captured at 401.8 ps). It was
  stopped, and the chains now start beside the tapped net's driver and are
  built before the balancing.
- Repair with placement parasitics, both corners: setup from -112.6 ps
  (291 endpoints) to -5.96 ps (TNS -0.05 ns, 13 endpoints, the worst on the test enable of a
  level 2 clock gate, which the functional mode holds at 0), then
  7,111 hold buffers for +6.25 ps at FF.

.. list-table::
   :header-rows: 1

   * - clock (placement parasitics)
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``core_clk``
     - 383.2 / 397.7 / 411.4
     - 201.7 / 223.2 / 237.2
   * - ``cfg_clk``
     - 397.5 / 399.6 / 401.5
     - 229.6 / 231.0 / 233.4

The balancing raised the registers' mean after the chains were built, so
the macros lead it by about 120 to 145 ps rather than 80. Read back from
``4_cts.odb`` with its written SDC, the level 5 address inputs missed setup
by 18.8 ps before global routing; the read paths had 85 ps or more.

Global route
------------

Before routing, ``flow/route.tcl`` moved 58 of 1,079 leaf drivers to their
registers, gave ``scan_in[13]`` and ``scan_in[15]`` a buffer, and marked
568 clock-network nets as clock nets. Resistance-aware global routing took
7 minutes 42 seconds with no overflow (778 mm). Repair at global route:

- setup -34.3 ps (205 endpoints) before, +0.28 ps after;
- 140 hold buffers for hold from -6.69 ps to +10.0 ps (margin 10 ps);
- the stage's report, after the incremental route: setup -2.52 ps (TNS
  -0.003 ns), hold +8.16 ps, 67,724 cells.

The first attempt stopped in its hold repair (RSZ-3009 on
``rows_tdata[424]``), since the port buffers had been marked as fixed;
740ad6e leaves them free.

Detailed route, finishing and GDS
---------------------------------

Detailed routing ended with no violation after eight passes (26,555 after
the first) in 41 minutes at 12 threads, 27.7 GB at peak: 646 mm of wire
(M2 87, M3 158, M4 112, M5 92, M6 146, M7 51 mm) and 826,931 vias. The
flow's final report gave a static drop of 2.04% and 2.18% on its two
supplies; fill, the final database, DEF, SPEF and GDS followed
(``make gds``). The picture is ``doc/layout_routed.png``
(``make routed-picture``).

Whole sign-off run
------------------

``signoff run signoff/kayes_topn.toml --record -j 12`` on that layout, 23
minutes. It wrote ``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, with
``signoff/pending`` as it stood before this run: every check below that
passed in substance failed only on its pending row, which said that no
routed layout existed. Those rows are now gone; a run with the new pending
list has not been made.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, goals
     - pass (bench 15 of 15, coverage 98.3% of lines and 98.4% of branches,
       mutants 28 of 30 and 17 of 20, 56,621 synthesized cells)
   * - gatesim, equiv, rtl, structure, crossings
     - pass in substance (equivalence with ``scan_en`` at 0)
   * - placement, macros, grid, routing, lvs, drc, parasitics, corners
     - pass in substance (drc on 101 of 504 windows; 61,857 markers in 17
       rules that stock blocks break too are not judged; no LVS deck, so
       the metal is traced to the cells' pins)
   * - antenna
     - not applicable in substance (the kit has no antenna rules)
   * - power, ir
     - pass in substance: 67.8 mW; static drop 0.98% on VDD and 0.83% on
       VSS with ideal supplies over the M9 pin shapes
   * - sdc, constrained, exceptions
     - pass in substance
   * - slack
     - open: setup -84.6 ps at SS (164 endpoints, TNS -4.76 ns, worst
       ``heap/u_level4/node[3].stored[106]`` into
       ``heap/level3_take_child[0]``); hold -39.0 ps at SS, -14.5 ps at TT,
       -10.6 ps at FF, the worst on scan inputs
   * - electrical
     - open: 136 pins over the 320 ps slew limit at SS (390.6 ps worst),
       74 at TT, 89 at FF
   * - clocks
     - open: port skew 48.2 ps against 46.9 ps at one of 796 port
       registers
   * - record
     - written, not compared (first record)
   * - frozen, rebuilt, levels, faults
     - not applicable (nothing frozen, rebuilt, hardened or planted)

Own checks
----------

``make own-checks`` on ``6_final.odb``. That make stopped at the failing
rule report, so the other four ran as their own targets with ``make -k``;
``make signoff`` now runs the own checks with ``-k``.

- rule report: 445 of 9,876 clock trunk wire segments off M6 and M7
  beyond the 1 um pin allowance (from 699 on the routed d49ad0d, before
  the clock nets were marked), 0 shapes on reserved M7 tracks, 0 cells
  missing padding: fail;
- scan shift: 9,170 flip-flops in 16 chains of 573 or 574, every chain
  shifted with the expected content: pass;
- four-state, RTL and final netlist: 711 cycles, no control output unknown
  after reset: pass;
- own targets: starting utilization 51.5% (51 to 53% asked), final 54.9%,
  SLVT 1.6% of 67,651 cells; the SDC sets no clock slew limit: pass in
  both modes.

Open
----

- Setup, hold and slew after routing (above). No repair or ECO after
  detailed routing has been run.
- The macros lead the registers by more than the 80 ps asked, and the
  level 5 addresses are the inputs that pay for it.
- The clock trunks' short jogs below M6.
