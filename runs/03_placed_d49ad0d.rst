Placement of commit d49ad0d
===========================

This is the placement that CI made from a clean checkout of commit d49ad0d
(``make ci``, 25 minutes on this machine with the bench and mutants beside
it). The RTL has the heap of ``heap_timing.rst``, whose forward and child
selects come from registers decoded a cycle early, and the floorplan of
placement run 5. Setup is at SS with ideal clocks, placement parasitics,
28 ps of uncertainty and 5% derates, after the setup repair that ends
placement::

    worst slack max -3.96
    tns max -31.71
    worst slack min -3.23
    [INFO FLW-0980] SLVT 519 of 58271 cells (0.9%).
    [INFO FLW-0951] Stitched 9098 scan flops into 16 chains of 568, 569, ...
    utilization over the L 52.0% (cells 8202 um2, macros 11842 um2, L 38556 um2)
    [INFO FLW-0971] Floorplan checks passed.

The placement target of -47 ps (5% of the period) is met. The few paths
left are heap stage paths from the shared decision register of levels 4
and 5 through the level 4 forward select into the stage 3 compare:

===============================================================  =======
path                                                             slack
===============================================================  =======
``decided45_descend`` to ``decided3_child_order[2]``              -4.0 ps
``decided45_descend`` to ``level3_take_entry[0]``                 -3.4 ps
``level3_take_child[3]`` to ``decided2_child_order[2]``           -2.6 ps
===============================================================  =======

On the worst path the forward select takes 365 ps to reach the compare,
and the 114-bit compare, still mapped as a chain of AND4 cells, takes
420 ps. The compare is the next place to gain, since routing and the clock
tree will take back some of the margin.

The early run on this placed database passed sdc (21 of 21), constrained
(19 of 19), exceptions (3 of 3) and the tap rule. Not run: clock tree, hold
repair, routing, extraction and the whole sign-off.

========================  ==========  ==========
figure                    run 5       d49ad0d
========================  ==========  ==========
WNS at SS                 -131 ps     -4.0 ps
TNS at SS                 -3.65 ns    -0.03 ns
cells after placement     not read    58,271
SLVT share                not read    0.9%
========================  ==========  ==========
