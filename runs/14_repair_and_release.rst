Setup and port skew in the post-route repair, and release 1.0
=============================================================

Routed 7 (501affa) failed sign-off on setup at SS on two level 3 decision
registers and on port skew at the new end of scan chain 11. This record
finds both causes on routed 7's databases, puts both fixes into the
post-route repair, tries them on a copy of routed 7's routing, and then
builds and judges the release. The RTL is that of d0728ce throughout
(frozen); only the repair scripts changed, so every stage up to the filled
routing is the same as in routed 7.

Setup on ``heap/level3_take_child[0]`` and ``[2]``
--------------------------------------------------

Sign-off read -6.4 ps at SS on ``take_child[0]`` and -4.1 ps on
``take_child[2]``, both from ``heap/u_level4/outcome_entry_first[0][1]``.
The worst path has 22 cells between its flip-flops, all already SLVT, and
its capture clock arrives 66 ps before its launch clock (different branches
below ``clkbuf_2_2_0_core_clk_regs``; 38.6 ps of it comes back as
common-path pessimism). The register's own launch paths had
only +4.6 ps (to ``heap/take_child1[1]``), so the second repair pass
refused it a clock delay (FLW-0754), as run record 13 says.

Both flip-flops of the path were LVT ``SDFHx1_ASAP7_75t_L``: the flow's
``DONT_USE_CELLS`` holds every scan flop out of synthesis and repair, so
the threshold swaps after routing could not touch them. A probe on routed
7's final database with its extraction (flow timer, SS) swapped them by
hand to ``SDFHx1_ASAP7_75t_SL``, which keeps the pins and outline:

.. list-table::
   :header-rows: 1

   * - swap
     - setup at ``take_child[0]`` / ``[2]``
     - launch slack from ``take_child[0]`` / ``[2]``
   * - none (routed 7)
     - -6.4 / -4.1 ps
     - +4.6 / +12.9 ps
   * - both capture registers SLVT
     - -3.1 / -0.9 ps
     - +21.7 / +36.0 ps
   * - and the launch register ``outcome_entry_first[0][1]`` SLVT
     - +3.8 / +6.1 ps (new worst start ``outcome_entry_first[0][3]``)
     - +21.7 / +36.0 ps

The flow's timer read the same -6.4 and -4.1 ps as sign-off on that
database. ``flow/eco_swap.tcl`` now frees the SLVT scan flop for its
threshold swaps only (``unset_dont_use``), so a swap never adds a scan
flop where there was none. Run alone on routed 7's second-pass input, the
swaps moved five level 4 registers to it, and the two endpoints read
+5.9 and +8.0 ps before routing (flow extraction).

Port skew at the end of scan chain 11
-------------------------------------

``flow/eco.tcl`` delayed the clock of one register by name, the chain end
before the regrouping by clock leaf. It now finds the registers on port
paths by their paths: every register that ends a path from an input or
starts a path to an output, with the clock, reset and ``scan_en`` ports
left out. Their latencies and the mean come from the helper that the port
budgets use (``mean_clock_arrival`` in ``/opt/signoff/sdc.tcl``), at the
slow corner. On routed 7's final database this found 800 registers of
``core_clk`` and 98 of ``cfg_clk``, the counts that sign-off gives, and
``heap/u_level4/node[3].stored[21]`` at -51.2 ps from a mean of 428.3 ps,
as sign-off read it. The next earliest register of ``core_clk`` was at
-24.9 ps (``control/state[0]``). A register that leads the mean by more than
three quarters of the limit (35.2 ps for ``core_clk``) gets the BUFx2 ahead
of its clock pin; one that lags by as much is reported (FLW-0763), since a
buffer cannot advance it. A run with no register on a port path stops
(FLW-0765).

Trial on routed 7's routing
---------------------------

A clone of 90cf628 beside the locked limits, with routed 7's build folder
copied in, ran ``make signoff BACKEND_CORES=10``; the content stamps
restarted it at the post-route repair. It took 1 h 27 min to the end of the
own checks, with a peak of 27.1 GB.

.. list-table::
   :header-rows: 1

   * - step
     - routed 7 (501affa)
     - trial (90cf628)
   * - first pass: threshold swaps
     - 307 cells
     - 257 cells
   * - first pass: port registers
     - one register by name (``node[3].stored[45]``)
     - 800 and 98 found; ``node[3].stored[21]`` at -51.2 ps delayed (FLW-0762)
   * - first pass: repair
     - 56 added, 4 resized, 31 hold buffers; 69 nets rerouted
     - 54 added, 3 resized, 32 hold buffers; 56 nets rerouted
   * - second pass: threshold swaps
     - 30 cells
     - 1 cell
   * - second pass: clock delays for setup
     - 6 (2 taken back)
     - 0 (no register data pin under the 5 ps margin)
   * - second pass: repair
     - 7 added, 5 resized; 13 nets rerouted
     - 0 added, 5 resized; 0 nets rerouted
   * - repair routes
     - 0 violations
     - 0 violations (first route 14.2 min)
   * - SLVT scan flops
     - 2
     - 59
   * - setup at SS / TT / FF (sign-off)
     - -6.4 / +125.1 / +174.2 ps
     - +5.1 / +125.3 / +174.5 ps
   * - hold at SS / TT / FF (sign-off)
     - +5.4 / +14.1 / +5.0 ps
     - +5.4 / +14.1 / +5.1 ps
   * - port skew at SS / TT / FF, ``core_clk``
     - 51.2 / 37.7 / 29.0 ps
     - 29.6 / 22.3 / 17.5 ps
   * - placed cells / cell area
     - 62,953 / 8,828.0 um2
     - 62,944 / 8,827.3 um2
   * - wire / vias
     - 641.7 mm / 775,940
     - 641.8 mm / 775,785
   * - power (TT, bench workload)
     - 67.7 mW
     - 67.7 mW
   * - rule report
     - 206, 0, 0
     - 206, 0, 0

The worst setup path is now ``heap/u_level3/outcome_descend[0]`` to
``heap/take_child1[1]`` (+5.1 ps), at the repair's margin. The worst hold
paths are from ``heap/u_level3/held_address[2]`` at FF and from a level 5
macro output at SS. The two pending rows of setup and port skew then had
nothing failing under them, and sign-off failed on them alone:

::

   FAIL  slack        39 of 40 items passed, 338 s
           fail pending/setup/func/SS: nothing fails under the pending row kayes_topn:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 17 items passed, 1362 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row kayes_topn:clocks:port_skew/func/SS/core_clk: remove the row
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL kayes_topn (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``lock`` included. The own checks: scan shift
passed through all 16 chains, the four-state runs passed on the RTL and the
final netlist, the targets passed (51.5% starting utilization, 2.2% SLVT,
1,411 of 62,871 cells), and the rule report read 206, 0, 0. Both rows left
``signoff/pending`` in fc43a2b.

Routed 8: clean build of fc43a2b
--------------------------------

fc43a2b carries the two repair fixes of 90cf628 and leaves the two rows
out of ``signoff/pending``. A clean clone of it at ``/work/clean7``, beside
the locked limits, ran from an empty build folder in one invocation:

::

   make signoff BACKEND_CORES=10

It took 3 h 13 min (wall clock, under ``/usr/bin/time``), with a peak of
26.9 GB; from 05:12 on it shared the machine with the two runs below. Every
stage log up to the filled routing reads as routed 7's (the tree and
global-route repairs, hold buffers and slack alike), the post-route repair
logs read as the trial's, and the sign-off figures equal the trial's in
every field but the simulator's run time. The sign-off run of that build:

::

   PASS  slack        39 of 39 items passed, 579 s
   PASS  clocks       16 of 16 items passed, 1290 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kayes_topn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks: scan shift passed through all 16 chains (9,170
flip-flops), the four-state runs passed on the RTL and the final netlist,
the targets passed (51.5% starting utilization, 53.6% routed, 2.2% SLVT),
and the rule report read 206, 0, 0 (RULE FAIL), so ``make signoff`` exited
with status 2 on the rule report alone. The rule report stays in
``signoff/pending`` with its figure.

Release 1.0
-----------

In the project checkout, beside the locked limits, with ``build/`` linked to
the clean build's folder and the working tree at fc43a2b (with only the
documents of this record changed, none of them among the inputs that the
report lists):

::

   make handoff
   signoff run signoff/kayes_topn.toml --release --out build/signoff/release -j 5
   signoff run signoff/kayes_topn.toml --record --out build/signoff/record -j 5

``signoff`` refuses ``--release`` together with ``--record`` ("CI and
releases compare figures with the record; write it in a run of your own"),
so the two ran side by side. ``make handoff`` built all 13 views in
7 min 18 s (beside the two runs); its LEF check found 0 of 2,624 abstract
shapes in the notch, all 1,079 reserved tracks open, and 0 of 27,621 block
M7 shapes closer to a reserved track than their spacing.

The release run took 47 min 45 s and the record run 47 min 11 s (the
three sign-off runs shared the machine). Verdict lines of the release run
(``report.json``: verdict PASS, release true, nothing left out):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 932 s
   PASS  clocks       16 of 16 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 2763 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kayes_topn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record run ended ``SIGNOFF PASS kayes_topn: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` and renewed
``runs/signoff.csv`` from routed 8. The mutant figures stay at 29 of 30
and 17 of 20, with the four locator survivors that only the preload bench
reaches.

What remains open at the release: the rule report's 206 clock trunk
segments off M6 and M7 (an own check; the requirement is none), listed in
``signoff/pending``. ``signoff`` itself does not judge that rule, so the
release passes its bars with the item open; the block's sign-off covers
every ``signoff`` check, and the trunk rule is not met.
