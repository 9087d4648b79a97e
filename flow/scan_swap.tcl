# SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same threshold voltage. The masters differ in
# pin count, so dbInst swapMaster refuses them: each flop is rebuilt in place.
# The reset synchronizer's DFFASRHQNx1 has no scan twin and stays.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if { ![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix] } {
    continue
  }
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_$suffix] "${name}_scan"]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 910 "Replaced $swapped flops by scan flops."
if { $swapped == 0 } {
  utl::error FLW 911 "No DFFHQN flop found to replace."
}
