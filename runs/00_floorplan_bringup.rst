Floorplan bring-up
==================

The floorplan, pin, macro, grid and scan scripts were brought up before the
RTL was complete, on a netlist with the real ports and the eight macros that
lived only in the build folder. These findings decided the scripts.

- ``initialize_floorplan`` takes the L as a polygon for die and core. Rows
  stop at the notch (``IFP-0997 Completed polygon-aware row generation``),
  and pdngen and the pin placer keep out of it. The notch still gets a hard
  placement blockage and obstructions on M1 to M9, which the abstract and the
  routers need.
- With the core equal to the die, every strap that touched the edge became a
  supply pin (VDD pins on M1, M2, M5, M6, M8 and M9). A core 0.54 um inside
  the die leaves pins on M9 only, as the grid specifies::

      VDD M9 12
      VSS M9 12

- pdngen's ``-offset`` places the centre of the first strap, and the first
  strap is VSS. The M7 straps use offset ``0.144 - core x`` modulo 0.256, so
  their centres fall on the middle free track between two reserved tracks.
  A first try with offset 0.128 put them 16 nm off the track grid.
- ``dbInst swapMaster`` refuses DFFHQN to SDFH (``ODB-0045 Failed(termSize)``),
  since the pin counts differ. Each flop is rebuilt in place with its D, CLK
  and QN nets, and SE on ``scan_en``.
- ORFS erases ``FOOTPRINT_TCL`` in the placement stage and then runs
  ``place_pins``, which moved the row pins onto the notch's edge. Pins are
  now placed FIXED, and the pin placer leaves them.
- Buffers inserted by ``repair_design`` join no supply net until
  ``global_connect`` runs. The first CI check caught two of them
  (``supply pin wire10880/VDD is unconnected``), and the placement hook now
  runs ``global_connect``.
- Chains kept to one clock domain came out as one chain of 240 cfg_clk flops
  and fifteen of 535. The two clocks are related and balanced and both run at
  100 MHz in shift, so chains now take equal strips of all flops, each with
  its cfg_clk flops ahead of its core_clk flops (one crossing at most):
  545 or 546 flops in every chain.
