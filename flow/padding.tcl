# PLACEMENT PADDING
# One site each side of every scan flop and of every cell with four or more
# inputs, clock pins included. The placer keeps padding only for the session,
# so each placing step sources this file.
set padded_masters {}
foreach lib_cell [get_lib_cells */*] {
  set inputs [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == input"]
  set master [[ord::get_db] findMaster [get_name $lib_cell]]
  if { $master == "NULL" || ![$master isCore] } {
    continue
  }
  if { [llength $inputs] >= 4 || [string match SDF* [$master getName]] } {
    lappend padded_masters [$master getName]
  }
}
set padded_masters [lsort -unique $padded_masters]
set_placement_padding -masters $padded_masters -left 1 -right 1
utl::info FLW 940 "Padding on [llength $padded_masters] masters."
