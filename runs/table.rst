Run table
=========

Setup slack is at SS with ideal clocks, placement parasitics, the SDC's
uncertainty and 5% derates, after the setup repair that ends placement. Hold
is at FF with ideal clocks. Overflow is from global routing of the placed
design where it was run, else the placer's estimate (marked est.). Area is
standard-cell area without the macros' 11,842 um2.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells, area (um2)
     - record
   * - placement 1
     - first heap, level 4 above level 3
     - placement
     - -170
     - -14.6
     - not read
     - not run
     - not routed
     - not read
     - 02_placement_trials.rst
   * - placement 3
     - level 3 above level 4
     - placement
     - -144
     - -2.48
     - not read
     - 712
     - not routed
     - 53,424
     - 02_placement_trials.rst
   * - placement 4
     - as 3, density 0.70
     - placement
     - -105
     - not read
     - not read
     - 1,124
     - not routed
     - not read
     - 02_placement_trials.rst
   * - placement 5
     - as 3, wider channels
     - placement
     - -131
     - -3.65
     - not read
     - 192 est.
     - not routed
     - not read
     - 02_placement_trials.rst
   * - CI of d49ad0d
     - heap selects from registers (heap_timing.rst), run 5's floorplan
     - placement
     - -4.0
     - -0.03
     - -3.2
     - not run
     - not routed
     - 58,271, 8,202
     - 03_placed_d49ad0d.rst
