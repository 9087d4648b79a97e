Clock tree on the trial placement
=================================

We built the clock trees on a copy of the trial placement (``3_place.odb``
of the reworked heap RTL, placed WNS -144.4 ps with ideal clocks) in a work
folder of its own::

    make backend-copy cts BACKEND_WORK=build/backend

The stage runs ``flow/cts.tcl`` before the tree and ``flow/post_cts.tcl``
after it (``SKIP_CTS_REPAIR_TIMING = 1``). Clock wires are estimated on M6
and M7, the eight SRAM clock pins leave the nets before the tree and join the
nearest ungated leaf after it, the flow SDC is sourced again with
``::clock_tree_built`` set, and timing is repaired with both corners loaded.

Stock tree
----------

The first run used ``BUFx12`` alone and balanced only the two trees against
each other, by buffers between the ``cfg_clk`` port and its root buffer. The
tree builder treats the 75 clock gates of ``core_clk`` as macro sinks, builds
a tree of their own for the gated nets and balances the two parts with delay
buffers. Register arrivals at the slow corner spread widely::

    core_clk: network latency 171.78 (ingest/tuple_slice[1].tuple_register[52]) to 474.43 (heap/level2_node[12].stored[4])
    cfg_clk:  network latency 177.83 to 494.88
    [INFO FLW-0704] 6 buffers ahead of the cfg_clk tree, core_clk now -10.0 ps after cfg_clk.

Setup repair ended at -320 ps, and hold repair found 7,583 violating
endpoints, the worst -156 ps at a level 4 macro's ``wd_in``. We stopped it
after 10,973 hold buffers.

Eight short runs of the tree alone (``build/backend/scratch``) varied the
buffer list, clustering and buffer distance. Four buffer sizes (``BUFx4`` to
``BUFx12``) gave the best spread and went into ``CTS_BUF_LIST``. No setting
brought the ungated register tree below 90 ps of spread. One branch net of
that tree runs from x = 12 um to x = 210 um across the L and slows the input
slew of every leaf on it, and the gated nets of the level 2 nodes reach 94 um
of average sink wire. A macro clustering size of 1 crashed the tree builder.

Leaf balancing
--------------

``post_cts.tcl`` now balances branches after the tree. Every branch whose
registers all arrive one buffer delay (12 ps) or more before the 98th
percentile of its clock gets a ``BUFx2`` at its input, as high in the tree as
that holds, and the rounds repeat until no branch is early. ``insert_buffer
-load_pins`` crashed the session (signal 11 after RSZ-0069), so the buffers
are placed by odb edits. A target taken again in each round crept up by
4 ps a round and cost 2,062 buffers; the fixed target of the first round
converges in eight rounds::

    [INFO FLW-0706] core_clk round 0: registers 324.7 to 467.0 ps, target 436.1 ps, 52 early branches.
    [INFO FLW-0706] core_clk round 8: registers 393.9 to 466.2 ps, target 436.1 ps, 0 early branches.
    [INFO FLW-0707] 506 buffers balance the core_clk leaves.
    [INFO FLW-0704] 8 buffers ahead of the cfg_clk tree, core_clk now 4.8 ps after cfg_clk.

.. list-table::
   :header-rows: 1

   * - figure
     - BUFx12 tree, trees balanced
     - leaf balancing at the 90th percentile
     - leaf balancing at the 98th percentile
   * - core_clk arrival, slow (ps)
     - 172 to 474
     - 395 to 467
     - 394 to 466, mean 435.7
   * - core_clk arrival, fast (ps)
     - not measured
     - not measured
     - 228 to 277, mean 245.7
   * - cfg_clk mean, slow and fast (ps)
     - not measured
     - not measured
     - 430.1 and 246.3
   * - balancing buffers
     - 6
     - 2,062 and 8
     - 506 and 8
   * - setup WNS after repair (ps)
     - -320
     - -156
     - -149.3 (TNS -6.29 ns)
   * - hold endpoints before repair
     - 7,583
     - 8,169
     - 7,857 (worst -99.8 ps)
   * - hold after repair
     - stopped at 10,973 buffers
     - RSZ-0060 at 13,638 buffers
     - -39.95 ps (TNS -0.13 ns), 7,923 buffers

The trees now agree within 5.6 ps at the slow corner and 0.6 ps at the fast
one. Most hold violations are scan paths (``SI``), where a flip-flop feeds
the next stage of its chain with no logic between, so every chain link
between two branches of different arrival needs a hold buffer. The last
-40 ps sits at ``heap/level2_node[12].stored[1]/SI``, on a gated level 2
net whose sinks spread across the west part.

Open
----

- The spread left inside single leaves and gated nets comes from placement
  (level 2 node flip-flops far apart) and from scan chains that cross
  branches. Clustering each gated group in placement, and stitching chains
  within a gated group before crossing, would cut the hold buffers.
- Setup WNS after the tree is 5 ps worse than the placed figure with ideal
  clocks. The heap RTL is being reworked, so we did not chase it here.
