Routed 11: the present flow from an empty build folder
======================================================

The clearance trial (run record *Clock trunk clearance with the trunks
held*) ran the clearance on routed 10's build, and the trunk check after
the trunk passes was tried on routed 10's trunk database alone. This
record gives the first build of the whole present flow from an empty
build folder: the trunk passes, the trunk check, the main routing with
every trunk held, the clearance after it, the two post-route repair
passes with held trunks, the clearance after the last repair routing, and
sign-off. The RTL is that of d0728ce (frozen).

The first attempt
-----------------

``make signoff BACKEND_CORES=14`` on a clean clone of fd765fc, from an
empty build folder, in one invocation (started 00:38). Each stage up to
the first repair pass repeated what the trials had shown on routed 10's
stages:

::

   placement 00:53, tree 01:16, global route 01:32, trunk passes 02:19 (pass 19 the last with work, 0 violations)
   trunk check 1:  [INFO FLW-0824] 38 markers, 6 between two trunks alone; 2 trunks marked for another pass.
   pass 31:        [INFO FLW-0802] Pass 31: 0 routing violations on 0 nets; of the 2 nets routed, 0 unrouted and 0 segments off M6 and M7.
   trunk check 2:  [INFO FLW-0824] 32 markers, 0 between two trunks alone; 0 trunks marked for another pass.
   main routing:   [INFO DRT-0199]   Number of violations = 0.   (02:56)
   clearance:      [INFO FLW-0813] Round 1: 1537 markers in all, 445 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                   [INFO FLW-0813] Round 2: 1128 markers in all, 20 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                   [INFO FLW-0813] Round 3: 1112 markers in all, 4 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.
                   [INFO FLW-0813] Round 4: 1108 markers in all, 0 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.   (03:56)
   first pass:     [INFO FLW-0749] 309 cells swapped in threshold only; 0 nets without wires.
                   [INFO FLW-0767] 0 capture registers swapped to the SLVT view.
                   [INFO FLW-0757] port_clock_delay_016262 delays the clock of heap/u_level4/node[3].stored[21]$_SDFF_PP0_.
                   routing: 0 violations in its first attempt (no DRT-1231)   (04:22)
   second pass:    [INFO RSZ-0094] Found 62 endpoints with setup violations.
                   [ERROR FLW-0747] hold16312 changed from HB4xp67_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, not in threshold only.

The second pass's threshold swaps (``repair_timing -sequence vt_swap``)
replaced a hold buffer by a buffer of another family, and the check after
the swaps stopped the build, as it should: such a cell has other pin shapes
and other timing, so the routed wires and the parasitics that the swaps
rely on no longer hold. The hold buffers ``HB*xp67`` are barred in every
threshold by the flow's ``DONT_USE_CELLS`` (``*xp*_ASAP7*``) and freed by
the hold repairs for themselves, so a hold buffer has no threshold twin
to go to; the swap took ``BUFx4_ASAP7_75t_SL`` in its place. None of
the earlier layouts had met it.

Why the resizer took that cell, read afterwards in the Liberty and LEF
of the kit and in OpenROAD's ``Resizer::getVTEquivCells``: a threshold
twin there is any equivalent cell (the same function and pins) of another
threshold class with the same area, site and footprint, not barred;
within one class the name closest to the source's is kept.
``HB4xp67_ASAP7_75t_L`` and ``BUFx4_ASAP7_75t_SL`` are both buffers with
pins ``A`` and ``Y``, the same outline (0.378 by 0.27 um) and area, and
the kit's Liberty gives no ``cell_footprint``; with
``HB4xp67_ASAP7_75t_SL`` barred, ``BUFx4_ASAP7_75t_SL`` is the SLVT
class's candidate. The pin ``A`` shapes of the two cells differ.

Fix (de7a698): ``flow/eco_swap.tcl`` holds every cell whose master
matches a barred pattern (``*x1p*_ASAP7*``, ``*xp*_ASAP7*``) do-not-touch
for the swaps, and releases those that it set after them. The check after
the swaps is unchanged.

Routed 11
---------

The same build folder, ``make signoff BACKEND_CORES=14`` again in the
clone moved to de7a698 (04:50): the content stamps restarted it at the
first repair pass (the inputs of ``eco`` changed), so the stages up to
the clearance after the main routing are those built above from the
empty folder at fd765fc, which de7a698 does not change. It is not one
invocation from an empty build folder.

::

   first pass:     [INFO FLW-0768] 2363 cells without a threshold twin held during the swaps.
                   [INFO FLW-0749] 309 cells swapped in threshold only; 0 nets without wires.
                   [INFO FLW-0767] 0 capture registers swapped to the SLVT view.
                   [INFO FLW-0757] port_clock_delay_016262 delays the clock of heap/u_level4/node[3].stored[21]$_SDFF_PP0_.
                   routing: 0 violations in its first attempt
   second pass:    [INFO FLW-0768] 2417 cells without a threshold twin held during the swaps.
                   [INFO FLW-0749] 6 cells swapped in threshold only; 0 nets without wires.
                   [INFO FLW-0787] Slew: 6 drivers resized, 8 buffers added, 0 taken back, 0 nets left.
                   [INFO FLW-0761] 0 clock delays, 0 taken back.
                   worst slack max -36.23   (flow's SDC and timer; the worst endpoints are clock gates' SE pins)
                   worst slack min 4.91

The first pass repeated the first attempt's counts (309 swaps, the same
clock delay); whether the swaps are of the same cells was not compared. The flow's timer times ``scan_en`` and leads its
setup table with the clock gates' SE pins (-36 ps), which sign-off's
modes hold by case analysis; its hold figure (4.91 ps, under the
repair's margin of 5 ps) is read again by sign-off below.

The rest of the restart:

::

   second routing: 0 violations in its first attempt (no DRT-1231)   (05:37)
   clearance:      [INFO FLW-0813] Round 1: 1101 markers in all, 0 between a clock trunk and another net, 0 between two trunks, 34 on one trunk alone.   (05:42)
   fill, reports:  6_final.odb 05:44, GDS 05:49 (59 min from the restart)

The clearance after the last repair routing found no marker between a
trunk and another net, so it routed nothing (the clearance trial needed
7, 1, 0 there, after a trunk had been freed).

The rule report on routed 11's final database (``scripts/rule_report.tcl``
with ``RULE_DB`` on ``6_final.odb``, run beside the build while its
sign-off ran, logs outside the build folder):

::

   clock ports: cfg_clk, core_clk, 820 trunk nets, 0 of them unrouted, 9777 trunk wire segments
   M7 shapes: 29435, padded cells: 21185
   RULE clock_trunk_off_m6_m7 0
   RULE reserved_track_shapes 0
   RULE padding_missing 0
   RULE PASS

Sign-off, run by the same ``make signoff`` in the clone (``signoff run
... -j 8``, started at GDS, 36 min; the clone is not beside the locked
limits, so ``lock`` was not judged):

::

   PASS  slack        39 of 39 items passed, 627 s
   PASS  routing      6 of 6 items passed, 1833 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  mutants      2 of 2 items passed, 2151 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kayes_topn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures from its ``report.json``: setup +1.3 / +119.4 / +173.3 ps at SS /
TT / FF (func), hold +5.3 / +11.4 / +5.1 ps; port skew 30.1 ps at SS,
clock slew 37.1 ps; 62,979 placed cells, 8,831.7 um2; 644.9 mm of wire,
816,694 vias, 0 router violations, 0 drc violations; power 67.68 mW (52.44
in the macros), IR drop 0.98%; coverage 98.3% of lines and 98.4% of
branches, mutants 29 of 30 and 17 of 20. The ``record`` check compared
them with ``runs/signoff.csv`` of the clearance trial and passed (within
2%). Setup at SS is met by 1.3 ps only. Its path, read afterwards in
sign-off's ``timing/func/SS/setup.rpt``, is the clearance trial's: input
``results_tready`` (its budget taken at a clock pin with 455 ps latency,
``lane_slice[1].fifo/entry_slice[0].entry_register[7]``) through
``input145``, ``drain/_1568_`` and ``drain/_2116_`` to
``drain/place10698`` (BUFx10, 112 loads, 118.7 fF, 166 ps on the next
gate) and ``drain/spare_entry[31]``; the next four paths are the same to
other ``spare_entry`` bits (+1.5 to +2.3 ps).

::

   384:Startpoint: results_tready (input port clocked by core_clk)
   385:Endpoint: drain/spare_entry[31]$_DFFE_PP_
      112  118.6891    0.1654    0.0697    1.0741 ^ drain/place10698/Y (BUFx10_ASAP7_75t_L)
                                           0.0013   slack (MET)

The project's own checks in the same invocation: rule report ``RULE
PASS`` (0, 0, 0, as above); scan shift ``SCAN PASS 9170 flip-flops in 16
chains of 573 to 574``; the four-state runs ``FOUR-STATE PASS`` on the RTL
and on the final netlist. The targets script passed in the same
invocation (``TARGET PASS func``, ``TARGET PASS shift``):

::

   TARGET start_utilization_pct 51.5 (cells 8028 um2, macros 11842 um2, limit 51.0 to 53.0)
   TARGET final_utilization_pct 53.6 (cells 8829 um2, macros 11842 um2, not limited)
   TARGET slvt_pct 2.3 (1471 of 62906 cells, limit 32.0)

The clock delay report, the last own check, was stopped by the end of
the session before it ended. It was run again on the same database
afterwards (``make -o build/flow/results/6_final.odb clock-delays
BACKEND_CORES=4`` in the clone, EXIT 0): one clock delay buffer,
``port_clock_delay_016262`` (BUFx2) on
``heap/u_level4/node[3].stored[21]``; slack in ps:

======  ==========  ==========  ==========  ==========
corner  setup into  setup from  hold into   hold from
======  ==========  ==========  ==========  ==========
SS      +97.4       +174.7      +38.2       +93.2
FF      +437.5      +471.6      +12.8       +46.1
======  ==========  ==========  ==========  ==========

Into: from ``heap/clear_busy`` (setup) and from the scan link of
``stored[24]`` (hold, SI pin); from: to
``heap/u_level5/outcome_entry_first[0][2]`` at SS and ``scan_out[11]``
at FF (setup), ``scan_out[11]`` (hold).

What is left
------------

- A build of de7a698 or later from an empty build folder, in one
  invocation, to SIGNOFF PASS with every own check, beside the locked
  limits (routed 11 was restarted at the repair).
- ``runs/signoff.csv`` is still the clearance trial's; a recording run on
  such a build renews it.
- Setup at SS: +1.3 ps on routed 11, under the repair's margin of 5 ps,
  on the ``results_tready`` input paths through ``drain/place10698``.
