Heap timing
===========

The first heap RTL missed the core clock at SS in a heap-alone placement. It
failed by 64 ps with the macro arrangement of placement run 1, and by 130 ps
there with scan flops. With the arrangement of run 5 it still failed by 8 ps,
and by 24 ps when the resizer was asked for margin. We reworked the heap so that its paths fit with
margin. The ports of ``heap_pipeline``, the issue slots, the root write at the
end of stage 0 and the boundary latency are unchanged, and so is every
output in every cycle.

Estimate
--------

Every figure here comes from the same heap-alone estimate. Synthesis follows
``flow/config.mk``: hierarchy kept for every module, the ABC speed script,
LVT only, ``DFFHQx4`` excluded and no clock period given to ABC. OpenROAD
then places ``heap_pipeline`` alone on the L outline with the eight macros
where ``flow/macros.tcl`` puts them. Its ports sit on the north edge between
x = 90 and 161 um, beside the root, the arbiter and the lanes, with 100 ps of
input delay and 300 ps of output delay. Timing uses the SS libraries, 28 ps
of setup uncertainty, 5% OCV and 10% on the macros. The flow runs timing-driven
global placement, ``repair_design``, detailed placement and
``repair_timing``, which may swap cells to SLVT.

We ran three variants of each netlist:

- the flops as synthesized (``DFFHQN``), repaired to zero slack;
- the flops swapped to ``SDFH`` by ``flow/scan_swap.tcl`` with the padding of
  ``flow/padding.tcl``, repaired to zero;
- the same with ``repair_timing -setup_margin 60``, which shows how much
  margin the resizer can reach.

``repair_timing`` stops once the slack is zero, so the first two variants
cannot show how much margin is left. The third one does. The main figures use
the arrangement of placement run 5 (level 3 above level 4, 24.3 um centre
channel, density 0.70). We first measured on the arrangement of run 1 (level 4
above level 3, 14 um channel, density 0.62, no padding), and the second table
keeps those figures.

Cause
-----

Every stage selected its smallest child with the order bits. They were
decoded after the macro or bypass mux and then fanned out to 114 bits through
buffer trees. The compare of that child with the siblings and the new order
bits came after the select, so the stage 2 and 3 unit ran from the macro to
its decision registers in about 960 ps with the arrangement of run 1. Stages 2 and 3 shared one unit placed
beside the level 3 macros, so the level 4 read data crossed about 50 um and an
OR of the two levels. Stage 0 read level 1, and stage 1 read level 2, through
a bypass whose select was decoded in the same cycle. Stage 0 also kept six
sibling compares whose outputs were not used.

Changes
-------

- Each SRAM word stores copies of the one-hot position of its smallest entry
  in the spare macro bits, 8 to 14 copies for each entry. Each copy selects
  one group of entry bits straight from the read data, gated by a read-valid
  flop of its own bank.
- Each stage registers the smallest position of its word for both outcomes.
  The position comes straight from the three compares and the old order bits,
  so no decode follows the new order bits.
- The select of the root candidates is registered in the cycle of stage 1,
  six copies. The smallest child that stage 1 reads is prepared in the cycle
  of stage 0 as a 114-bit register, the best entry of the word that the op
  ahead leaves alone. The selects of the new value are registered one gate
  after the stage 2 decision.
- Stages 2 and 3 each have a unit beside the macros they read. Stages 4 and 5
  still share one unit, whose sibling word is selected by the phase of
  ``slot``.
- The value selects, the sibling word selects, the written node and the
  forward select of each SRAM level are registered with the decision, with one
  copy for each group of 19 to 58 bits. Synthesis keeps the copies apart
  through ``(* keep *)``.
- The forwarded smallest child leaves the SRAM level on its own port. This
  keeps the select of the macro data two gates deep.
- Stage 0 only compares.

Results
-------

Arrangement of placement run 5:

.. list-table::
   :header-rows: 1

   * - heap-alone estimate
     - before
     - after
   * - ``DFFHQN`` flops, WNS / TNS / failing endpoints
     - -7.4 ps / -24 ps / 7
     - +0.6 ps / 0 / 0
   * - ``DFFHQN`` flops, WNS before ``repair_timing``
     - -226 ps
     - -94 ps
   * - ``SDFH`` flops, WNS / TNS / failing endpoints
     - -8.1 ps / -29 ps / 6
     - +0.1 ps / 0 / 0
   * - ``SDFH`` flops, 60 ps asked, WNS / TNS / failing endpoints
     - -23.7 ps / -261 ps / 29
     - +40.7 ps / 0 / 0
   * - SLVT cells after repair, 60 ps asked
     - 1,697 of 44,228
     - 988 of 41,422
   * - synthesized cells / flops
     - 42,129 / 4,609
     - 40,514 / 4,982
   * - standard-cell area
     - 4,721 um2
     - 4,635 um2

Arrangement of placement run 1:

.. list-table::
   :header-rows: 1

   * - heap-alone estimate
     - before
     - after
   * - ``DFFHQN`` flops, WNS / TNS / failing endpoints
     - -63.5 ps / -0.64 ns / 23
     - +0.2 ps / 0 / 0
   * - ``SDFH`` flops, no padding, WNS / TNS / failing endpoints
     - -130.2 ps / -7.44 ns / 181
     - +0.2 ps / 0 / 0
   * - ``SDFH`` flops, no padding, 60 ps asked, WNS
     - -104.1 ps
     - +49.3 ps

Worst path for each class of endpoint, arrangement of run 5, ``SDFH`` flops,
60 ps asked:

.. list-table::
   :header-rows: 1

   * - endpoint
     - before
     - after
   * - root
     - ``decided1_descend`` to ``root[59]``, -2.8 ps
     - ``op_pop`` to ``root[60]``, +61.5 ps
   * - stage 1 decision
     - ``node1[1]`` to ``decided1_child_order[4]``, -12.8 ps
     - ``node1[1]`` to ``decided1_entry_order[0]``, +134.1 ps
   * - stage 2 decision
     - level 3 macro to ``decided23_child_order[2]``, -18.8 ps
     - level 3 macro to ``take_child1[2]``, +61.3 ps
   * - stage 3 decision
     - level 4 macro to ``decided23_child_order[2]``, -23.7 ps
     - level 4 macro to ``decided3_child_order[0]``, +43.6 ps
   * - stage 3, forwarded word
     - shared with the row above
     - ``decided45_descend`` to ``decided3_child_order[0]``, +40.7 ps
   * - stage 4 decision
     - level 5 macro to ``decided45_child_order[3]``, -12.9 ps
     - level 5 macro to ``decided45_child_first[1]``, +64.1 ps
   * - valid flags
     - level 3 macro to ``valid4``, -15.4 ps
     - ``decided45_entry_first[0]`` to ``valid5``, +66.6 ps
   * - stage 1 child prepared in stage 0
     - (none)
     - ``first0[2]`` to ``word1_best[5]``, +64.7 ps

The paths that remain are a macro read, a select two gates deep, the OR with
the forwarded child, one 114-bit compare and two gates. On the worst of them
the select reaches the compare 162 ps after the macro output, and the compare
takes 382 ps with its wire and buffers. The resizer's lines for the ``SDFH``
netlists with 60 ps asked, before::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
    final |       0 |    2203 |      107 |     66 |     0 |    +0.2% |  -23.626 |     -137.5 |     -250.8 |    350 | decided23_child_order\[1\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 2203 instances: 406 up, 0 up match, 0 down, 1797 VT
   worst slack max -23.69

and after::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -148.141 |    -2822.8 |    -2202.9 |     94 | decided3_child_order\[0\]$_DFF_P_/D
    final |       0 |    1170 |       20 |      5 |     0 |    +0.0% |   41.012 |        0.0 |        0.0 |      9 | decided3_child_order\[0\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 1170 instances: 161 up, 0 up match, 0 down, 1009 VT
   worst slack max 40.74

The arrangement of run 5 already brought the first RTL close to zero in
this estimate, so most of the gain shows as margin. The full-design runs 3 to
5 of the placement trials took an earlier state of this rework, and their
worst paths ran through sibling and forward selects that fanned out to 462
bits, which now come from replicated flip-flops.

The changed RTL synthesized flat also closes, at +0.1 ps with ``DFFHQN``
flops on the arrangement of run 1 (37,959 cells).

Checks
------

The unit testbench passes on Verilator with seeds 1, 2 and 3, and on Icarus
with ``+short``. It gives the same counts and coverage as on the first RTL,
for example for seed 1::

    coverage: forwards used on levels 3 4 5: 3021 759 143, ops in stage 5: 38183, clears over busy pipeline: 5
    PASS heap_tb: 84604 root checks, 41609 inserts kept, 11223 rejected, 31752 pops, 222423 cycles

A testbench outside the repository ran the first and the changed RTL side by
side on the same random ops, clears and values of N. It compared every output
in every cycle, over 5.8 million cycles in seven seeds, with no difference.

Not checked
-----------

- The full design was not run through the flow with this RTL. The other
  units around the heap, the clock tree and routing come on top of the
  heap-alone estimate.
- Hold was not looked at. The new select copies are flop-to-flop paths, which
  the flow repairs at FF.
- The fakeram views are typical only, so every macro path above is an
  estimate.

Forward select from registers
-----------------------------

A trial clock tree on an older state of this RTL showed the stage 3 decision
as the worst path at SS. It ran from the level 4 write flag through the
forward select of the level 4 word register (about 440 ps, including the OR
with the macro read), then through the 114-bit child to sibling compare
(about 390 ps) into ``decided23_child_first``. The committed RTL kept the
same structure. In its placement the worst paths still ran from
``decided45_descend`` through the level 4 forward select into the stage 3
compare. The select of the forwarded child was decoded from the registered
outcome, then muxed with the held smallest position, and then drove 456
AND gates through buffer trees.

The forward selects are now registered in the cycle of the decision, with one
copy for each group of 29 bits:

- the new value's node is forwarded;
- each other node of a written word is forwarded;
- the smallest node of a word that is not written is forwarded, taken from
  the next state of the held smallest position.

The smallest position and the leads flag for both outcomes of the deciding
stage are registered beside them. That adds no gate after the stage
compares, and only a mux on the registered outcome lies in front of the
114-bit select. Level 5 has no child outcome (``DESCENDS`` is 0). The
forwarded child is now one AND-OR level over the new value and the four held
entries.

The heap-alone estimate, ``SDFH`` flops, arrangement of run 5:

.. list-table::
   :header-rows: 1

   * - heap-alone estimate
     - committed
     - forward selects registered
   * - WNS before ``repair_timing``
     - -148.1 ps
     - -99.3 ps
   * - WNS, 60 ps asked
     - +40.7 ps
     - +59.9 ps
   * - WNS, 100 ps asked
     - not run
     - +84.7 ps
   * - SLVT cells after repair, 60 ps asked
     - 988 of 41,422
     - 378 of 40,480
   * - synthesized cells
     - 40,514
     - 41,039

Both were placed with ``make place`` in the same worktree. The committed RTL
reproduced the figures of its CI run.

.. list-table::
   :header-rows: 1

   * - full placement at SS
     - committed
     - forward selects registered
   * - WNS before ``repair_timing``
     - -278.1 ps, 79 endpoints
     - -189.2 ps, 105 endpoints
   * - WNS / TNS after placement
     - -3.96 ps / -31.71 ps
     - -2.71 ps / -33.25 ps
   * - hold WNS at FF, ideal clocks
     - -3.23 ps
     - -10.42 ps
   * - cells after placement
     - 58,271
     - 57,418
   * - SLVT share
     - 519 (0.9%)
     - 291 (0.5%)

The setup repair of the flow stops at zero slack, so the placed WNS of both
runs ends near zero and cannot show margin. The new placed database was read
again outside the flow, and ``repair_timing`` was asked for 60 ps. It reached
+14.9 ps with 1,352 SLVT cells. The worst endpoints are now the stage 3
decision itself (``decided3_descend``, ``level3_take_child``,
``decided3_child_order``), from the level 4 macro through the compare. The
forward select no longer appears among them. The same test was not run on
the committed placement.

The unit testbench passes with seeds 1, 2 and 3 on Verilator and with
``+short`` on Icarus, and its coverage counts equal those of the committed
RTL. Over 3.2 million cycles in four seeds, the committed and the changed RTL
gave the same outputs in every cycle. The same comparison found a planted
fault in the new select after 2,506 cycles. The top-level bench passed all
15 runs, and ``make flow-checks`` passed in all three modes and the
floorplan check.

Open:

- The target of +60 ps at placement on the heap paths is not reached. The
  stage 3 compare from the level 4 macro is the next path to shorten.
- TNS at placement is 1.5 ps worse, and hold at FF with ideal clocks moved
  from -3.2 ps to -10.4 ps. Hold repair was not run.
- No clock tree, routing or sign-off was run on this RTL.
