# Setup in another mode than the functional one, at one corner in a session of its own, opened as the mode reports
# open theirs. Every stage times with the functional constraints, where test_mbist is 0, so none of them repairs the
# memory test paths. The session sizes cells only, and lists each cell whose master it changed, for the calling
# session to take over.
proc mode_setup_session { corner mode from wires margin result } {
  time_top_mode $corner $mode $from $wires 1 [file rootname $result]_before
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [expr { 1e12 * [sta::worst_slack_cmd max] }]
  repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -setup_margin $margin
  set handle [open $result w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [dict get $masters [$inst getName]] ne $master } {
      puts $handle "[$inst getName] $master"
    }
  }
  close $handle
  puts [format "mode setup: %s at %s, %.1f ps before, %.1f ps after" $mode $corner $before \
    [expr { 1e12 * [sta::worst_slack_cmd max] }]]
}

# The calling side: its database goes to the session, and each master that the session changed is swapped in here;
# returns the number of cells changed.
proc repair_mode_setup { mode corner wires margin } {
  set folder $::env(STAGE_DIR)/modes
  file mkdir $folder
  set name setup_${mode}_$corner
  set from $folder/$name.odb
  write_db $from
  set handle [open $folder/$name.tcl w]
  puts $handle "source $::env(FLOW_ROOT)/flow/common/kit.tcl"
  puts $handle "source $::env(FLOW_ROOT)/flow/top/common.tcl"
  puts $handle "source $::env(FLOW_ROOT)/flow/top/mode_setup.tcl"
  puts $handle [list mode_setup_session $corner $mode $from $wires $margin $folder/$name.txt]
  close $handle
  if { [catch { exec openroad -exit -no_init -no_splash -threads $::env(THREADS) -log $folder/$name.log $folder/$name.tcl \
                  > $folder/$name.out 2>@1 }] || ![file exists $folder/$name.txt] } {
    error "setup repair in $mode at $corner failed, see $folder/$name.log"
  }
  file delete $from
  set block [ord::get_db_block]
  set handle [open $folder/$name.txt]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set count 0
  foreach line $lines {
    if { $line eq "" } {
      continue
    }
    set split [string last " " $line]
    set inst [$block findInst [string range $line 0 [expr { $split - 1 }]]]
    $inst swapMaster [[ord::get_db] findMaster [string range $line [expr { $split + 1 }] end]]
    incr count
  }
  set handle [open $folder/$name.log]
  puts [lindex [regexp -all -inline -line {^mode setup: .*$} [read $handle]] end]
  close $handle
  return $count
}
