# PORT BUFFERS
# Every digital port needs a buffer between it and the logic. The scan
# inputs have no load in the RTL, so the flow's port buffering leaves them
# bare, and scan stitching joins a bare port straight to the first scan
# input of its chain. On the routed database of d49ad0d two of them,
# scan_in[13] and scan_in[15], still met a flip-flop with no buffer between.
# Each input port whose net reaches a cell other than a buffer or delay cell
# gets a BUFx2 beside it. Outputs are driven by port buffers or, where the
# RTL ties them, by tie cells. Port buffers must stay free for repair: marked
# as fixed, they stopped the hold repair of global routing, which buffers
# after a port by moving its loads (RSZ-3009 on rows_tdata[424]).
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc buffer_like { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match HB* $name] }]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set bare 0
  set input [expr { [$bterm getIoType] == "INPUT" }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![buffer_like $inst] && $input } {
      set bare 1
    }
  }
  if { $bare } {
    set name "port_buffer_[incr added]"
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set inner [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 730 "[$bterm getName] gets $name."
  }
}
utl::info FLW 731 "$added port buffers added."
