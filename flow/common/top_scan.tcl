# the instance that drives a net, or NULL
proc net_driver { net } {
  if { $net eq "NULL" } {
    return NULL
  }
  set output [$net getFirstOutput]
  if { $output eq "NULL" } {
    return NULL
  }
  return [$output getInst]
}

proc liberty_cell { inst } {
  return [sta::find_liberty_cell [[$inst getMaster] getName]]
}

# the net of a pin's signal before any buffers that repeat it
proc source_net { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return $net
    }
    set cell [liberty_cell $driver]
    if { $cell eq "NULL" || ![$cell is_buffer] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the group clock mux that a clock pin is behind, through buffers, inverters and clock gates
proc clock_mux { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set name [$driver getName]
    if { $name in $::env(SCAN_GROUP_MUXES) || $name eq $::env(SCAN_APB_MUX) } {
      return $name
    }
    set cell [liberty_cell $driver]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is behind no group clock mux"
}

# the register group of a clock pin; the APB registers shift with one of the groups
proc clock_group { iterm } {
  set mux [clock_mux $iterm]
  if { $mux eq $::env(SCAN_APB_MUX) } {
    return $::env(SCAN_APB_GROUP)
  }
  return [lsearch -exact $::env(SCAN_GROUP_MUXES) $mux]
}

# Each plain flop becomes its scan twin of the same flavour in place, enabled by its group's scan enable, and each
# clock gate passes in shift on its group's enable. Placement's repair may have moved a flop to another flavour.
# Returns the group of every scan flop by name.
proc make_top_scan_ready { flop scan_flop enables } {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if { ![regexp "^${flop}_(ASAP7_75t_.*)\$" [[$inst getMaster] getName] -> flavour] } {
      continue
    }
    set scan [[ord::get_db] findMaster ${scan_flop}_$flavour]
    if { $scan eq "NULL" } {
      error "scan flop ${scan_flop}_$flavour not found"
    }
    set name [$inst getName]
    set group [clock_group [$inst findITerm CLK]]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if { [dict get $nets QN] eq "NULL" } {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan $name]
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus PLACED
    foreach pin {D CLK QN} {
      [$new findITerm $pin] connect [dict get $nets $pin]
    }
    [$new findITerm SE] connect [lindex $enables $group]
    dict set groups $name $group
  }

  set gates [enable_clock_gates $block [list apply {{enables inst} {
    lindex $enables [clock_group [$inst findITerm CLK]]
  }} $enables]]
  puts "scan: [dict size $groups] flops swapped for $scan_flop, $gates clock gates enabled by their group"
  return $groups
}

# the flop that a flop's output reaches through buffers and inverters at D, or NULL
proc next_stage { inst } {
  set nets [list [[$inst findITerm QN] getNet]]
  set found {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set cell [liberty_cell $load]
      if { $pin eq "D" && [$load findITerm SI] ne "NULL" } {
        lappend found $load
      } elseif { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if { [llength $found] != 1 } {
    return NULL
  }
  return [lindex $found 0]
}

# A synchronizer's first stage goes straight ahead of its second, so that it feeds no other flop and never ends a
# chain. The crossing check would otherwise see a second load on the first stage.
proc keep_synchronizers_whole { order } {
  foreach inst $order {
    set name [plain_name $inst]
    set first 0
    foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
      if { [string match $pattern $name] } {
        set first 1
      }
    }
    if { !$first } {
      continue
    }
    set second [next_stage $inst]
    if { $second eq "NULL" || [lsearch -exact $order $second] < 0 } {
      error "synchronizer stage $name has no second stage in its group"
    }
    set order [lsearch -all -inline -exact -not $order $inst]
    set order [linsert $order [lsearch -exact $order $second] $inst]
    puts "scan: $name kept ahead of [plain_name $second]"
  }
  return $order
}

proc synchronizer_first_stage { inst } {
  foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
    if { [string match $pattern [plain_name $inst]] } {
      return 1
    }
  }
  return 0
}

# Every chain starts in group 0 and runs on through each group in turn, taking a quarter of each part of a group's
# order (a part is a group's own registers or those behind the APB clock mux), so that the chains balance whatever the
# groups' sizes. The flops that a part leaves over go to the chains that are shortest so far. A cut never parts a
# synchronizer's two stages: it moves one flop towards the chain that is shorter. Returns each chain as a list of
# {group flops}, one entry a group.
proc plan_top_chains { parts chains } {
  set counts [lrepeat $chains 0]
  set plan [lrepeat $chains {}]
  foreach part $parts {
    lassign $part group order
    set size [llength $order]
    if { $size == 0 } {
      continue
    }
    set shares [lrepeat $chains [expr { $size / $chains }]]
    set ranked {}
    for { set chain 0 } { $chain < $chains } { incr chain } {
      lappend ranked [list $chain [lindex $counts $chain]]
    }
    foreach entry [lrange [lsort -integer -index 1 $ranked] 0 [expr { $size % $chains - 1 }]] {
      lset shares [lindex $entry 0] [expr { $size / $chains + 1 }]
    }
    set start 0
    for { set chain 0 } { $chain < $chains } { incr chain } {
      set end [expr { $chain == $chains - 1 ? $size : $start + [lindex $shares $chain] }]
      if { $end > $start && $end < $size && [synchronizer_first_stage [lindex $order $end-1]] } {
        set longer [expr { [lindex $counts $chain] + $end - $start > [lindex $counts $chain+1] + [lindex $shares $chain+1] }]
        set end [expr { $longer && $end - 1 > $start ? $end - 1 : $end + 1 }]
      }
      set flops [lrange $order $start $end-1]
      set segments [lindex $plan $chain]
      if { [llength $segments] > 0 && [lindex $segments end 0] == $group } {
        lset segments end 1 [concat [lindex $segments end 1] $flops]
      } elseif { [llength $flops] > 0 } {
        lappend segments [list $group $flops]
      }
      lset plan $chain $segments
      lset counts $chain [expr { [lindex $counts $chain] + [llength $flops] }]
      set start $end
    }
  }

  # each chain must pass every group once, in order, and end on no synchronizer's first stage
  set groups [lsort -integer -unique [lmap part $parts { lindex $part 0 }]]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set segments [lindex $plan $chain]
    if { [lmap segment $segments { lindex $segment 0 }] ne $groups } {
      error "chain $chain passes groups [lmap segment $segments { lindex $segment 0 }], not each of $groups"
    }
    set last [lindex $segments end 1 end]
    if { [synchronizer_first_stage $last] } {
      error "chain $chain would end on the synchronizer stage [plain_name $last]"
    }
  }
  return $plan
}

# scan_in[first + k] to chain k's first flop through a port buffer, QN to SI down the chain, a lockup latch on the
# launching group's clock where the chain enters the next group, the last QN to the port buffer of scan_out[first + k],
# which the RTL ties low
proc stitch_top_chains { plan first_port latch_master port_buffer report } {
  set block [ord::get_db_block]
  set latch [[ord::get_db] findMaster $latch_master]
  set buffer_master [[ord::get_db] findMaster $port_buffer]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set handle [open $report w]
  set chain 0
  foreach segments $plan {
    set port [expr { $first_port + $chain }]
    set lines {}
    set count 0
    set previous [port_net "scan_in\[$port\]"]
    set input_net $previous
    set last_flop NULL
    foreach segment $segments {
      lassign $segment group flops
      if { $last_flop ne "NULL" } {
        set name scan_lockup_chain${chain}_phase[expr { $group - 1 }]
        set lockup [odb::dbInst_create $block $latch $name]
        $lockup setLocation {*}[$last_flop getLocation]
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
        [$lockup findITerm D] connect $previous
        set previous [odb::dbNet_create $block ${name}_q]
        [$lockup findITerm Q] connect $previous
        lappend lines "# lockup latch $name"
      }
      foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        lappend lines [plain_name $inst]
        incr count
      }
      set last_flop [lindex $flops end]
    }

    # the first flop's input through a buffer beside the port
    set first_input [[lindex $segments 0 1 0] findITerm SI]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$port]
    set box [[$block findBTerm "scan_in\[$port\]"] getBBox]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { [$box yMin] - 4 * $row_height }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    set buffered [odb::dbNet_create $block scan_in_buffered$port]
    [$buffer findITerm Y] connect $buffered
    $first_input disconnect
    $first_input connect $buffered

    # the tie behind the scan_out port buffer gives way to the last flop
    set output [port_net "scan_out\[$port\]"]
    set buffer [net_driver $output]
    if { $buffer eq "NULL" || ![[liberty_cell $buffer] is_buffer] } {
      error "scan_out\[$port\] has no port buffer"
    }
    set buffer_input [$buffer findITerm A]
    set tie [$buffer_input getNet]
    $buffer_input disconnect
    remove_unloaded_tie $tie
    $buffer_input connect $previous

    puts $handle "chain $chain scan_in\[$port\] scan_out\[$port\] $count"
    foreach line $lines {
      puts $handle $line
    }
    incr chain
  }
  close $handle
}

# the chains as the netlist holds them, traced from each scan_in through buffers and lockup latches to scan_out
proc trace_top_chains { chains first_port report } {
  trace_scan_chains $chains $report $first_port [regsub {x[0-9].*$} $::env(SCAN_LOCKUP_CELL) {x*}]
}
