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
# Sign-off holds the clock latency of each register on a port path within
# 5% of the period (46.9 ps) of the clock's mean latency at every corner. A
# register at the end of a scan chain launches a scan_out port, and behind
# its clock gate it can sit far ahead of the mean: on the routed layout of
# 501affa, heap/u_level4/node[3].stored[21] read 377.2 ps at SS against a
# mean of 428.3 ps, 51.2 ps off. The registers are found by their paths, not
# by name, since the scan order after the tree decides which register ends
# each chain: every register with a path from an input or to an output,
# the clock, reset and scan-enable ports aside (the last is held by case
# analysis in both sign-off modes). Their latencies and the mean are those
# that the port budgets use (mean_clock_arrival in /opt/signoff/sdc.tcl,
# midway between early and late, at the slow corner). On the routed layout
# of 501affa this found 800 registers of core_clk and 98 of cfg_clk, as
# sign-off counts them, and the same register and offset. One that leads
# the mean by more than three quarters of the limit gets one buffer between
# its leaf net and its clock pin, which delays it alone; the leaf net keeps
# its other registers, so it stays a leaf and no trunk is added. In a trial
# on the layout of 640d30f the buffer put such a register 23.4 ps after the
# other registers of its leaf at SS (flow extraction). One that lags the
# mean by as much is reported, since a buffer cannot advance it.
source /opt/signoff/sdc.tcl
proc port_registers { } {
  set skip [get_ports {core_clk cfg_clk core_rst_n cfg_rst_n scan_en}]
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if { [lsearch -exact $skip $port] >= 0 } {
      continue
    }
    if { [get_property $port direction] == "input" } {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set found [dict create]
  set ends {}
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    if { [catch { set cell [get_cells -of_objects $pin] }] } {
      continue
    }
    set clock_pin "[get_full_name $cell]/CLK"
    if { [dict exists $clock_pins $clock_pin] } {
      dict set found $clock_pin 1
    }
  }
  return [dict keys $found]
}
set port_pins [port_registers]
set early_registers {}
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name latencies means
  set mean [dict get $means slow]
  set port_skew_limit [expr { max(0.05 * [get_property [get_clocks $clock] period], 30.0) }]
  set counted 0
  dict for {pin corners} $latencies {
    set pin_name [sta::get_full_name $pin]
    if { [lsearch -exact $port_pins $pin_name] < 0 } {
      continue
    }
    incr counted
    set offset [expr { ([dict get $corners slow] - $mean) * 1e12 }]
    if { $offset < -0.75 * $port_skew_limit } {
      utl::info FLW 762 [format "%s at %.1f ps from the mean of %s at SS; its clock is delayed." $pin_name $offset $clock]
      lappend early_registers [regsub {/CLK$} $pin_name {}]
    } elseif { $offset > 0.75 * $port_skew_limit } {
      utl::warn FLW 763 [format "%s at +%.1f ps from the mean of %s at SS; no delay can advance it." $pin_name $offset $clock]
    }
  }
  if { $counted == 0 } {
    utl::error FLW 765 "No register of $clock on a port path; the constraints name no port delay."
  }
  utl::info FLW 764 [format "%d registers of %s on port paths, mean %.1f ps at SS." $counted $clock [expr { $mean * 1e12 }]]
}
set delay_index 0
set dbu [$block getDbUnitsPerMicron]
foreach name $early_registers {
  set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]]
  if { $inst == "NULL" } {
    utl::error FLW 750 "No register $name for a clock delay."
  }
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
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
