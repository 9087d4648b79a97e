# POST-ROUTE REPAIR
# Global-route parasitics misjudge the routed design: on the routed database
# of d0728ce the stage at global route read -2.5 ps of setup, and sign-off's
# extraction -84.6 ps, 164 endpoints, with 136 pins over the slew limit. This
# stage repairs slew, setup and hold against the parasitics that
# eco_parasitics.tcl extracted, at both corners, after eco_swap.tcl has
# swapped thresholds without touching a wire. It legalizes only the new and
# resized cells, and leaves without wires the nets that they touch, which
# eco_route.tcl routes. It reads 5_4_eco_swapped.odb and writes
# 5_4_eco_repaired.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_swapped.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5 }]
set eco_hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5 }]

source [file join [file dirname [info script]] eco_extract.tcl]
# New nets have no extracted parasitics, and the repair times them with no
# wire (EST-0027): on the clean build of 29b7631 it estimated +5.0 ps of
# setup and routed read -48.8 ps. Every net that this stage changes is
# rerouted, so eco_swap.tcl does what it can first with the wires kept: on
# the routed layout of 640d30f its swaps took setup from -51.3 to -17.9 ps,
# this stage then resized 7 cells, and routed and extracted the result read
# -20.9 ps, where the same repair without the swaps first (286 cells
# resized, 824 nets rerouted) read -74.4 ps. A trial that set the placement
# estimate ahead of the extracted parasitics repaired with 76 setup buffers
# instead of 2, the incremental route sent some of their nets round on M2
# and M3 (heap/u_level4/_3298_: guides from y = 51 to 117 um for pins
# between 51 and 55 um), and routed it read -267.1 ps. The estimate is left
# out until the rerouted nets keep direct guides.
read_parasitics 5_4_eco_before

source [file join [file dirname [info script]] eco_lock.tcl]

# REPAIR
# ORFS sets the cell bans in each stage's own script, so this one sets them
# too. Without them a trial repair buffered long wires with HB1xp67 cells
# and read -299.8 ps once routed. Hold repair may use the HB cells, as after
# the tree.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] routing_layers.tcl]

# LAYER ADJUSTMENTS FOR THE INCREMENTAL ROUTE
# The incremental global route routes the nets of new cells and new
# connections; a net whose cell was only resized or moved keeps its guides
# from global routing. It starts from a routed database, and with the
# adjustments of global routing it detoured the nets that it routed: on the
# clean build of 29b7631 the rerouted nets' guides came to 2.7 times their
# half-perimeter (68.6 against 25.4 mm over 1,052 nets; heap/u_level4/
# net10824 506 um for 58 um), and the routed result read -557.9 ps. Without
# adjustments the same repair left 954 nets to reroute with guides of 2.06
# times their half-perimeter, near the 1.97 of the whole design at global
# routing, and routed and extracted it read -48.8 ps of setup at SS against
# -68.1 ps before it, hold +5.0 ps against -17.1 ps, and 40 slew misses
# against 137 (the flow's own extraction with the sign-off SDC of the func
# mode). Clearing every kept net's guides changed none of the routes that
# it made, so the kept guides are not what fills its capacity. Where the
# upper layers are full it still routes on M2 and M3 (runs/10).
set_global_routing_layer_adjustment M2-M7 0
global_route -start_incremental

# PORT REGISTER CLOCK DELAY
# Sign-off measures the clock latency of the registers at the ports against
# their mean. A register named here ends a scan chain, so it launches a
# scan_out port, and its gated clock arrives early: on the routed layout of
# 640d30f, heap/u_level4/node[3].stored[45] read 370.3 ps at SS in func
# against a mean of 423.1 ps, 52.8 ps off for a limit of 46.9 ps. One buffer
# between its leaf net and its clock pin delays it alone; the leaf net keeps
# its other registers, so it stays a leaf and no trunk is added. In a trial
# on that layout the buffer put it 23.4 ps after the other registers of its
# leaf at SS (flow extraction).
set late_registers [list {heap/u_level4/node\[3\].stored\[45\]$_SDFF_PP0_}]
set delay_index 0
foreach name $late_registers {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 750 "No register $name for a clock delay."
  }
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name port_clock_delay_$delay_index -net_name port_clock_delay_net_$delay_index
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  if { ![string match port_clock_delay_* [$buffer getName]] } {
    utl::error FLW 756 "No clock delay buffer ahead of $name."
  }
  $buffer setDoNotTouch 1
  utl::info FLW 757 "[$buffer getName] delays the clock of $name."
  report_checks -path_delay min -through [get_pins "[$inst getName]/CLK"] -format full_clock_expanded -digits 1
  incr delay_index
}

repair_design -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $eco_hold_margin -verbose

source [file join [file dirname [info script]] eco_commit.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
