# CLOCK DELAY BUFFERS: THE PATHS ON BOTH SIDES
# The post-route repair puts a buffer between a clock leaf net and the clock
# pin of one register where setup or port skew needs it (setup_clock_delay_*
# from flow/eco_skew.tcl, port_clock_delay_* from flow/eco.tcl). For each
# such buffer in the database, this report gives the worst setup and hold
# path into the register's data and scan-in pins and out of its clock pin,
# in one mode (DELAY_SDC) at one corner: the session reads one corner's Liberty
# (CORNERS) and sign-off's parasitics of that corner (DELAY_SPEF), since
# with several corners loaded a clock's latency mixes them. It is a report,
# not a check; it stops with an error on an input that it cannot read, on a
# buffer that drives no register clock pin, and on a register without any
# timed path.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach var { DELAY_DB DELAY_SDC DELAY_SPEF DELAY_CORNER DELAY_MODE DELAY_OUT } {
  if { ![info exists ::env($var)] || $::env($var) == "" } {
    utl::error FLW 970 "$var is not set."
  }
}
foreach file [list $::env(DELAY_DB) $::env(DELAY_SDC) $::env(DELAY_SPEF)] {
  if { ![file readable $file] } {
    utl::error FLW 971 "Cannot read $file."
  }
}
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 972 "One corner a session, not $::env(CORNERS)."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DELAY_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DELAY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(DELAY_SPEF)

proc worst_path { side args } {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(DELAY_OUT) w]
puts $out "# Clock delay buffers of $::env(DELAY_DB)"
puts $out "# mode $::env(DELAY_MODE), corner $::env(DELAY_CORNER), parasitics $::env(DELAY_SPEF), constraints $::env(DELAY_SDC)"
puts $out "# written by scripts/clock_delays.tcl; slack in ps"
puts $out "buffer\tcell\tregister\tside\tcheck\tslack\tstartpoint\tendpoint"
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match setup_clock_delay_* $name] && ![string match port_clock_delay_* $name] } {
    continue
  }
  incr buffers
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    utl::error FLW 973 "$name drives no net."
  }
  set registers {}
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend registers [[$iterm getInst] getName]
    }
  }
  if { [llength $registers] == 0 } {
    utl::error FLW 974 "$name drives no register clock pin."
  }
  foreach register $registers {
    set data_pins [concat [get_pins -quiet $register/D] [get_pins -quiet $register/SI]]
    set clock_pin [get_pins $register/CLK]
    set timed 0
    foreach { side check } { max setup min hold } {
      set into [worst_path $side -to $data_pins]
      set from [worst_path $side -from $clock_pin]
      # A side or check that the mode leaves untimed is written as such; a
      # register with no timed path at all stops the report.
      if { $into != {} || $from != {} } {
        incr timed
      }
      foreach var { into from } {
        if { [set $var] == {} } {
          set $var [list untimed untimed untimed]
        }
      }
      foreach { label path } [list into $into from $from] {
        lassign $path slack start end
        if { $slack ne "untimed" } {
          set slack [format %.1f $slack]
        }
        puts $out [format "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $name [[$inst getMaster] getName] \
          $register $label $check $slack $start $end]
      }
    }
    if { $timed == 0 } {
      utl::error FLW 975 "$register has no timed path in this mode."
    }
  }
}
puts $out "# $buffers clock delay buffers"
close $out
utl::info FLW 976 "$buffers clock delay buffers reported in $::env(DELAY_OUT)."
