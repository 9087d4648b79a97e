Clock tree on the placement of d49ad0d
======================================

We built the trees on the placement of the committed RTL (``make place``,
WNS -3.96 ps, TNS -0.03 ns with ideal clocks, the figures of run 6), with
``make cts`` in the flow's own work folder at 8 threads. The stage runs
``flow/cts.tcl`` before the tree and ``flow/post_cts.tcl`` after it, as in
the trials of ``05_clock_tree_trials.rst``, with ``CTS_BUF_DISTANCE = 60``.
A trial tree had left one branch net of 17 leaf buffers over 260 um, which
took 160 fF and 360 ps once globally routed on M6 and M7.

First run: hold repair runs out of buffers
------------------------------------------

The buffer distance brought the mean register arrival at SS from 436 ps to
386 ps. Setup repair ended at -95.1 ps. Hold repair then stopped::

    [INFO RSZ-0046] Found 7889 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -137.845 | -94062.656 | heap/u_level5/bank[1].narrow.u_sram/u_macro/wd_in[102]
    final |       0 |   13307 |            0 |    +4.7% | -84.259 | -26096.365 | heap/u_level5/bank[0].narrow.u_sram/u_macro/wd_in[16]
    [ERROR RSZ-0060] Max buffer count reached.

We saved the database ahead of the repair (``4_1_tree.odb``, now written by
every run) and timed hold at FF with no margin. Of 5,735 failing endpoints,
2,692 are scan inputs, 1,847 data inputs and 1,196 macro inputs. The macro
clock pins hung straight on the nearest register leaf, up to 73 um from its
driver, and arrived 144 ps after it::

     78.6  306.5 ^ clkbuf_leaf_118_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
    144.2  450.8 ^ heap/u_level5/bank[1].narrow.u_sram/u_macro/clk (fakeram_256x128)
     55.0  513.8   library hold time

Every macro input needs 50 ps of hold (55 ps with the 10% macro derate) on
top of that, and each BUFx2 gives about 10 ps at FF.

Fixes
-----

- Hold repair may use the HB delay cells (``HB1xp67`` to ``HB4xp67``), which
  the platform's ban on ``*xp*`` cells otherwise keeps out.
- Each macro gets a clock buffer of its own at its clock pin, of the leaf
  driver's kind and fed from the net that feeds the leaf driver, so it
  arrives with the registers.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - HB cells
     - HB cells and macro clock buffers
   * - core_clk arrival at SS (ps)
     - 368.6 to 402.3
     - 370.7 to 400.5, mean 385.4
     - 370.2 to 397.1, mean 385.3
   * - core_clk arrival at FF (ps)
     - not measured
     - 203.8 to 238.4
     - 203.6 to 238.4, mean 216.2
   * - cfg_clk mean at SS and FF (ps)
     - not measured
     - 396.7 and 228.6
     - 396.7 and 228.6
   * - leaf balancing buffers
     - 553 and 1
     - 553 and 1
     - 541 and 1
   * - setup WNS / TNS at SS after repair
     - -95.1 ps (before hold repair)
     - -112.2 ps / -6.16 ns
     - -38.4 ps / -3.10 ns
   * - hold at FF after repair
     - RSZ-0060 at 13,307 buffers, -84.3 ps
     - +7.8 ps, 4,535 buffers
     - +7.5 ps, 7,486 buffers

Setup and hold here use placement parasitics with the propagated tree, both
corners loaded. The worst setup endpoint of the last run is
``heap/decided3_child_order[4]``, the level 3 read into the stage 3
decision.

Global route of the placement
-----------------------------

On the placed database with ideal clocks, global routing with the stock
derate of 0.25 on every layer left 30 overflows in the macro channels, and
with 0.25 on M2 and M3, 0.15 on M4 and 0.05 on M5 to M7 none
(``flow/route.tcl`` now sets these). Clock trunks were held to M6 and M7 in
both.

Open
----

- Global and detailed routing of this tree were started and had not finished
  when this record was written, so no routed figure exists yet.
- We did not find why the macro clock buffers raised the hold buffers from
  4,535 to 7,486.
