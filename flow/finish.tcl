# M8 AND M9 RESISTANCE
# The platform gives the power layers no resistance, which stops the IR
# analysis of the final report (PSM-0021). The values are those of the kit's
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# TAPS
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    incr taps
  }
}
if { $taps == 0 } {
  utl::error FLW 720 "The design has no tap cells."
}
utl::info FLW 721 "$taps tap cells."
check_placement -verbose

# NOTCH OBSTRUCTIONS
# The floorplan's obstructions over the notch on the layers that are not
# routing layers (the threshold-voltage and well layers) come out flagged as
# system reserved, and the final report, which deletes every obstruction
# before writing the DEF, then stops (ODB-1111). The flag goes; the database
# is written with the obstructions still in it.
set cleared 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [$obstruction isSystemReserved] } {
    $obstruction setIsSystemReserved 0
    incr cleared
  }
}
utl::info FLW 722 "$cleared system-reserved obstructions cleared."
