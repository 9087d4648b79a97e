Lane credit at depth 2 and the register apply
=============================================

Two faults of the RTL frozen at d0728ce, both shown by tests of the
project's own bench, were mended at da77333. This record gives the causes,
the tests before and after, the credit model on the new rule, and routed
13, the layout of the mended RTL from an empty build folder.

Lane credit
-----------

``row_ingest`` cleared the credit when any lane count exceeded
``FIFO_DEPTH - 3``. At depth 2 that holds for every count, 0 included, so
``rows_tready`` never rose in SCAN and every query stayed there. The credit
model had been run for depths 4 to 8 only.

The credit now counts what can still reach each lane: k + r + t + 1 <=
``FIFO_DEPTH``, with k the registered count, r the lane's tuple in the
ingest register and t the ready register (a beat can be taken at this
edge only when it is high). A beat taken at the end of cycle s was
admitted in s-1, and by s+2, when its push shows in the count, the lane
has received at most k(s-1) + r(s-1) + t(s-1) + 1 rows, so no FIFO is
written while full. While beats arrive back to back r and t are 1 and the
rule is the old k + 3; otherwise it gives back the unused entries, so it
never admits less than the old rule did. Every term is a register.

``model/credit_model.py`` now runs this rule at every depth from 2 to 8,
and fails on an overflow, on a depth that takes no beat, and when depth 6
misses the ingest goal. With every row surviving, no row is lost at any
depth and one beat in eight is taken. With random survivors (2,000
windows of 20,000 cycles, default seed):

.. list-table::
   :header-rows: 1

   * - one survivor per 4 cycles
     - old rule, worst / mean (%)
     - new rule, worst / mean (%)
   * - depth 2
     - not run (no beat taken)
     - 56.910 / 57.520
   * - depth 4
     - 97.235 / 97.767
     - 98.080 / 98.415
   * - depth 5
     - 99.845 / 99.935
     - 99.885 / 99.949
   * - depth 6
     - 99.975 / 99.999
     - 99.985 / 99.999
   * - depth 8
     - 100.000 / 100.000
     - 100.000 / 100.000

Depths 6 to 8 meet the goal of 99.902% in the worst window, as before. A
run of the old rule through the model's ``simulate`` at depth 2 took 0
beats in 2,000 cycles, which the new check of the model flags.

Register apply
--------------

``csr_regs`` formed ``write_apply`` with ``port_enable = rst_async_n &
rst_n``, and ``start_pulse``, ``abort_pulse`` and the settings bank's gate
enable are loaded from it. ``rst_async_n`` is the output of the second
synchronizer stage, set by the port at once, so a ``cfg_rst_n`` fall
between two ``cfg_clk`` edges changed the inputs of registers that the
core samples. ``write_apply`` now takes ``rst_n`` alone, and
``rst_async_n`` stays on the ready and valid outputs. The other registers
that take ``rst_async_n`` through a handshake are of its own domain; on the
core side the query state and RESULTS are among them and are read in place
by the register side, which the specification lists as a weakness. The
reset constraints are unchanged, and their comments now say what each
reset reaches.

Tests before and after
----------------------

Both benches are Verilator builds of the top-level bench outside
``signoff`` (``make depth``, ``make apply``), run on a worktree of the RTL
before da77333 with the new bench files, and on da77333:

.. list-table::
   :header-rows: 1

   * - bench
     - RTL before da77333
     - da77333
   * - depth (``FIFO_DEPTH`` 2, N = 4 on three full beats, two queries
       keeping every row, eight random queries)
     - ``BENCH FAIL four best rows of three full beats: STATE is 2 after
       544 cycles, expected 5``
     - ``BENCH PASS`` (11 s)
   * - apply (``cfg_rst_n`` falling 2, 625, 917, 957, 1,250 and 1,873 ps
       into the apply cycle of START and of ABORT)
     - ``BENCH FAIL START write, register reset 2 ps into the apply cycle:
       pulse register inputs went from 1010 to 0000 between cfg_clk
       edges``
     - ``BENCH PASS`` (7 s), every probe's command taken

A build of the old RTL whose failures did not stop the run showed all 12
probes failing. The depth build at depth 6 also passes. On da77333 the
sign-off bench passed 15 of 15 (``make bench``, 563 s at -j 3) with
ingest 68.267 GB/s, the dense figure 67.482 GB/s, drain interval 2
cycles; the four-state run on the RTL passed (711 cycles). A CI rehearsal
of 2248be2 (``.ci/run`` on a clean clone with an empty HOME, beside the
flow, 48 min 46 s) passed: bench, coverage and mutants, the preload, depth
and apply benches, the flow through placement with its checks, and the
early run on the placed database (sdc, constrained, exceptions, taps).

Mutants
-------

The RTL change gave a new draw. At 2248be2 it scored 28 of 30 and 17 of
20, with two survivors outside the control draw: 29 (locator bit 38 in a
stage 3 sibling compare, as before) and 34, ``heap.u_stage0.bit_order[169]``
stuck at 0, the less bit of key bit 36 in the stage 0 compare of the
smallest child with the entry. Random keys almost never agree down to bit
37, so no test made that bit decide. A first try, a case of random keys
with the bits above a random width fixed, still let 34 survive on
signoff's mutant model, since the kept rows of such a case share their top
random bits. The case ``key_bit_steps`` (8fe21b8) sends rising keys in one
lane with N = 5: for each bit from 63 down, five keys just below a step at
that bit fill the heap, then the key on the step replaces the root and
meets a child that first differs from it at that bit. On the mutant model
of the draw (the binary of signoff's mutant bench, ``+test=cases``) it
fails 34:

::

   mutant 150 (none): BENCH PASS
   mutant 34: BENCH FAIL result 0 is key ffffffffffffffff locator 383, expected key fffffffffffffffe locator 380

``make mutants`` at 8fe21b8 then read 29 of 30 and 17 of 20, with the
survivors 29, 95, 102 and 103, coverage 98.3% of lines (650 of 661) and
98.4% of branches (254 of 258).

The preload bench was built on the same mutant model (signoff's mutant
bench sources with PRELOAD defined and ROWS and INSERTS named by the
model's nets, Verilator unoptimized) and run with ``+test=preload``:

::

   mutant 150 (none): BENCH PASS
   mutant 29:  BENCH FAIL result 34 is key 0000000000003000 locator 274877907048, expected ... locator 274877907050
   mutant 95:  BENCH FAIL result 1 is key 0000000000003000 locator 182, expected ... locator 8388790
   mutant 102: BENCH FAIL result 0 is key 0000000000003000 locator 16777370, expected ... locator 16777372
   mutant 103: BENCH FAIL result 5 is key 0000000000003000 locator 161, expected ... locator 8589934753

So the four that ``signoff`` counts as survivors are again locator bits 38,
23, 24 and 33, which the preload bench catches.

Boundary figure
---------------

The bench's ``boundary_cycles``, the figure behind the goal
``bench_max_boundary_cycles``, now takes the larger of the lone survivor
and the last of four survivors in one beat, and the lone survivor keeps
``lone_boundary_cycles``. A run of ``signoff`` with ``lock``, ``design``,
``bench`` and ``goals`` at 2248be2 read:

::

   PASS  bench        15 of 15 items passed, 660 s
   fail bench_max_boundary_cycles: 11 (at most 8) [open: boundary target missed at 11 cycles ...]
   figures: bench_ingest_gbps=68.267 bench_dense_ingest_gbps=67.482 bench_boundary_cycles=11 bench_lone_boundary_cycles=5 bench_drain_interval_cycles=2

The goals check also failed on ``die_area_um2``, which a run without a
layout does not measure. ``signoff run --only lock,design,bench --record``
at 8fe21b8 then renewed the bench figures in ``runs/signoff.csv``
(boundary 11, lone survivor 5, dense ingest 67.482 GB/s against routed
12's 67.32, which the freer credit raises). The other figures there are
still routed 12's, and its ``bench_burst_boundary_cycles`` row, a figure
the bench no longer prints, stays until the next whole recording run.

Routed 13
---------

``make signoff BACKEND_CORES=14`` under ``/usr/bin/time -v`` on a clean
clone of da77333, from an empty build folder, started 19:51. The bench,
the credit model, the Verilator builds of the new benches and a CI
rehearsal ran beside it at lower priority, so its stage times are not
those of a machine to itself. Stage databases by their times from the
start, with routed 12's for comparison:

.. list-table::
   :header-rows: 1

   * - stage
     - routed 13
     - routed 12
   * - synthesis
     - 0 h 04
     - 0 h 02
   * - placement
     - 0 h 32
     - 0 h 19
   * - clock tree
     - 1 h 19
     - 0 h 45
   * - global route
     - 1 h 47
     - 1 h 02
   * - clock trunks
     - 4 h 17
     - 1 h 58

The machine is another one than routed 12's (Intel Xeon at 2.0 GHz), and
the stages took about 1.7 times as long, so GDS could not be reached in the
time available and the run was stopped in the main routing. Synthesis gave 56,573 cells
as ``signoff`` counts them (56,621 before the mend). The flow's timer, with its own SDC (which times
``scan_en`` into the clock gates' test enables):

.. list-table::
   :header-rows: 1

   * - stage
     - routed 13, setup at SS (TNS) / hold at FF
     - routed 7 (= routed 12 up to global route)
   * - placed
     - -2.68 ps (-0.034 ns) / -8.36 ps before the tree
     - -2.71 ps (-0.03 ns)
   * - clock tree
     - -3.20 ps (-0.015 ns) / +7.22 ps
     - -3.78 ps (-0.03 ns) / +8.05 ps
   * - global route
     - -5.81 ps (-0.014 ns) / +9.65 ps, overflow 0
     - -1.70 ps (-0.006 ns) / +9.26 ps

The paths behind these figures were not read. The trunk stage ended after
five rounds of its check with one pair between two trunks left, where
routed 12 needed two rounds and left none:

::

   [INFO FLW-0824] 39 markers, 14 between two trunks alone; 7 trunks marked for another pass.
   [INFO FLW-0824] 31 markers, 7 between two trunks alone; 3 trunks marked for another pass.
   [INFO FLW-0824] 26 markers, 2 between two trunks alone; 2 trunks marked for another pass.
   [INFO FLW-0824] 25 markers, 1 between two trunks alone; 1 trunks marked for another pass.
   [INFO FLW-0824] 25 markers, 1 between two trunks alone; 1 trunks marked for another pass.
   [INFO FLW-0823] Corner Spacing on M6 between clknet_0_heap\/level2_node\[15\].entry_clk and clknet_0_heap\/level2_node\[4\].entry_clk: ...

Whether the clearance after the main routing removes that pair was not
seen.

On the global-route database, ``signoff run --only
size,structure,crossings,equiv,rtl`` ran in the clone with a copy of
``signoff/kayes_topn.toml`` in its build folder that names
``5_1_grt.odb`` as the final database (-j 2, beside the flow):

::

   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  crossings    3 of 3 items passed, 112 s
   PASS  rtl          6 of 6 items passed, 408 s
   figures: synth_cells=56573

So the netlist of the mended RTL matches the RTL register by register
(functional mode), and its crossings pass with the same ``[[crossing]]``
entries. Not run on the mended RTL: detailed routing, the post-route
repair, GDS, the rest of the ``signoff run`` (gatesim, timing, the layout
checks, power, IR drop) and the own checks on a layout.
