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
