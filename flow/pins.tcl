proc bus_bits { name first last } {
  set bits {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins in list order along one edge, one track group apart.
proc place_pin_row { pins layer x y step_x step_y size } {
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    set x [expr { $x + $step_x }]
    set y [expr { $y + $step_y }]
  }
}

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# WEST EDGE
# Tuples from south to north, each with its presence bits, so each lane sits
# beside its own pins. The handshake goes between lanes 1 and 2.
set west_pins {}
foreach tuple {0 1 2 3} {
  if { $tuple == 2 } {
    lappend west_pins rows_tvalid rows_tready rows_tlast
  }
  lappend west_pins {*}[bus_bits rows_tdata [expr { 128 * $tuple }] [expr { 128 * $tuple + 127 }]]
  lappend west_pins {*}[bus_bits rows_tkeep [expr { 16 * $tuple }] [expr { 16 * $tuple + 15 }]]
}

# Five M4 tracks a pin, centred on the edge.
set west_step 0.240
set west_start [expr { 0.012 + 0.048 * round(($die_height - $west_step * [llength $west_pins]) / 2 / 0.048) }]
place_pin_row $west_pins M4 0 $west_start 0 $west_step {0.240 0.024}

# SOUTH EDGE
# Register port, results and scan beside the CSR and drain logic in the
# south-west, four M5 tracks a pin.
set csr_pins [concat \
  [bus_bits csr_awaddr 0 7] csr_awvalid csr_awready \
  [bus_bits csr_wdata 0 31] [bus_bits csr_wstrb 0 3] csr_wvalid csr_wready \
  [bus_bits csr_bresp 0 1] csr_bvalid csr_bready \
  [bus_bits csr_araddr 0 7] csr_arvalid csr_arready \
  [bus_bits csr_rdata 0 31] [bus_bits csr_rresp 0 1] csr_rvalid csr_rready]
set result_pins [concat [bus_bits results_tdata 0 127] results_tlast results_tvalid results_tready]
set scan_pins {scan_en}
for { set chain 0 } { $chain < 16 } { incr chain } {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pins [concat cfg_rst_n $csr_pins core_rst_n $result_pins $scan_pins]
place_pin_row $south_pins M5 4.044 0 0.192 0 {0.024 0.240}

# CLOCKS
# On M7 near the inner corner of the L, on the middle free track between two
# reserved tracks (every fourth track from x = 0.016 um is reserved).
set clock_track [expr { round((0.55 * $die_width - 0.144) / 0.256) }]
set core_clock_x [expr { 0.144 + 0.256 * $clock_track }]
place_pin -pin_name core_clk -layer M7 -location [list $core_clock_x 0] -pin_size {0.032 0.400} \
  -force_to_die_boundary
place_pin -pin_name cfg_clk -layer M7 -location [list [expr { $core_clock_x + 1.024 }] 0] \
  -pin_size {0.032 0.400} -force_to_die_boundary
