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
the swaps stopped the build, as it should: such a cell has other pins and
another outline, so the routed wires and the parasitics that the swaps
rely on no longer hold. The hold buffers ``HB*xp67`` are barred in every
threshold by the flow's ``DONT_USE_CELLS`` (``*xp*_ASAP7*``) and freed by
the hold repairs for themselves, so a hold buffer has no threshold twin
to go to; the swap took ``BUFx4_ASAP7_75t_SL`` in its place. Why the
resizer counts that cell among the hold buffer's threshold views was not
read. None of the earlier layouts had met it.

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

What is left
------------

The routing of the second pass, the clearance after it, fill, GDS and
sign-off of routed 11 had not ended when this record was committed; no
rule report, sign-off figure or own check of routed 11 is in it. A build
of de7a698 or later from an empty build folder, in one invocation, is
still to be run.
