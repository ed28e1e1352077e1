# centre of an instance in microns
proc instance_center { inst } {
  set box [$inst getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# flops in bands of the given height, taken from one end to the other and back and forth across each band
proc serpentine { flops band from_north } {
  set ys [lmap flop $flops { lindex $flop 1 }]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set index [expr { int((($from_north ? $top - $y : $y - $bottom)) / $band) }]
    set along [expr { $index % 2 == 0 ? $x : -$x }]
    lappend keyed [list $index $along {*}$flop]
  }
  set sorted [lsort -real -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $sorted] { lrange $entry 2 end }]
}

# chain order by location: the flops are cut into columns of equal count from west to east, and each chain runs south
# down the west half of its column and north up the east half, so that it starts and ends near the north edge
proc order_scan_chains { flops chains row_height } {
  set flops [lsort -real -index 0 $flops]
  set total [llength $flops]
  set base [expr { $total / $chains }]
  set extra [expr { $total % $chains }]
  set orders {}
  set first 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set count [expr { $base + ($chain < $extra ? 1 : 0) }]
    set column [lrange $flops $first [expr { $first + $count - 1 }]]
    incr first $count
    set middle [expr { ($count + 1) / 2 }]
    set order {}
    foreach half [list [lrange $column 0 [expr { $middle - 1 }]] [lrange $column $middle end]] from_north {1 0} {
      if { [llength $half] == 0 } {
        continue
      }
      set xs [lmap flop $half { lindex $flop 0 }]
      set band [expr { max($row_height, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
      lappend order {*}[serpentine $half $band $from_north]
    }
    lappend orders [lmap flop $order { lindex $flop 2 }]
  }
  return $orders
}

# the one net that drives a port, or the port's own net for an input
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# the instance name as the netlist writes it, without the database's escapes
proc plain_name { inst } {
  return [string map {\\ {}} [$inst getName]]
}

# scan_in[j] to SI of the first flop, QN to SI down the chain, the last QN to scan_out[j]
proc stitch_scan_chains { scan_pattern chains report } {
  set block [ord::get_db_block]
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

  set flops {}
  foreach inst [$block getInsts] {
    if { [string match $scan_pattern [[$inst getMaster] getName]] } {
      lappend flops [list {*}[instance_center $inst] $inst]
    }
  }
  set others {}
  foreach cell [get_cells [all_registers -edge_triggered -cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![[$inst getMaster] isBlock] && ![string match $scan_pattern [[$inst getMaster] getName]] } {
      lappend others "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if { [llength $others] > 0 } {
    error "[llength $others] registers are no scan flops, first [lindex $others 0]"
  }
  if { [llength $flops] < $chains } {
    error "[llength $flops] scan flops for $chains chains"
  }

  set handle [open $report w]
  set chain 0
  foreach order [order_scan_chains $flops $chains $row_height] {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # the RTL ties scan_out low: drop the tie and any buffer behind it, and let the last flop drive the port net
    set output [port_net "scan_out\[$chain\]"]
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          set tie [$input getNet]
          if { [$input isInputSignal] && $tie ne "NULL" } {
            $input disconnect
            remove_unloaded_tie $tie
          }
        }
        odb::dbInst_destroy $driver
      }
    }
    foreach iterm [$previous getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach bterm [$previous getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    odb::dbNet_destroy $previous
    [[lindex $order end] findITerm QN] connect $output

    puts $handle "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
    foreach inst $order {
      puts $handle [plain_name $inst]
    }
    incr chain
  }
  close $handle
  puts "scan: [llength $flops] flops stitched into $chains chains"
}

# a tie net whose last load is gone, with its tie cell
proc remove_unloaded_tie { net } {
  set loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
  if { $loads > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![string match TIE* [[$inst getMaster] getName]] } {
      error "net [$net getName] is driven by [$inst getName], no tie cell"
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Each clock gate with a test enable passes in shift on the net that enable_of, a command prefix given the gate,
# returns; the tie cells that held the test enables go once nothing else loads them. Returns the number of gates.
proc enable_clock_gates { block enable_of } {
  set gates 0
  set ties {}
  foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SE]
    if { ![string match ICG* [[$inst getMaster] getName]] || $test_enable eq "NULL" } {
      continue
    }
    set enable [{*}$enable_of $inst]
    set tie [$test_enable getNet]
    if { $tie ne "NULL" && $tie ne $enable } {
      lappend ties $tie
    }
    $test_enable disconnect
    $test_enable connect $enable
    incr gates
  }
  foreach tie [lsort -unique $ties] {
    remove_unloaded_tie $tie
  }
  return $gates
}

# what a net reaches through buffers: the SI pins of flops, the output ports, and with a lockup latch family (a cell
# name pattern: the latches may have been resized) the D pins of those latches
proc scan_loads { net { latches "" } } {
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { $pin eq "SI" } {
      lappend found [list flop $inst]
      continue
    }
    if { $latches ne "" && $pin eq "D" && [string match $latches [[$inst getMaster] getName]] } {
      lappend found [list latch $inst]
      continue
    }
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if { $cell ne "NULL" && [$cell is_buffer] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend found {*}[scan_loads [$output getNet] $latches]
        }
      }
    }
  }
  return $found
}

# The chains as the netlist holds them, traced from each scan_in through buffers (and lockup latches of the family
# given) to scan_out; chain k runs from port first_port + k. The report gives each chain's ports and flop count, then
# its flops in order, each lockup latch on a line of its own.
proc trace_scan_chains { chains report { first_port 0 } { latches "" } } {
  set handle [open $report w]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set port [expr { $first_port + $chain }]
    set net [port_net "scan_in\[$port\]"]
    set lines {}
    set count 0
    while { 1 } {
      set loads [scan_loads $net $latches]
      if { [llength $loads] != 1 } {
        error "chain $chain reaches [llength $loads] scan inputs or ports from net [$net getName]"
      }
      lassign [lindex $loads 0] kind target
      if { $kind eq "port" } {
        if { $target ne "scan_out\[$port\]" } {
          error "chain $chain ends at $target"
        }
        break
      }
      if { [llength $lines] > 100000 } {
        error "chain $chain does not end"
      }
      if { $kind eq "latch" } {
        lappend lines "# lockup latch [plain_name $target]"
        set net [[$target findITerm Q] getNet]
      } else {
        lappend lines [plain_name $target]
        incr count
        set net [[$target findITerm QN] getNet]
      }
    }
    puts $handle "chain $chain scan_in\[$port\] scan_out\[$port\] $count"
    foreach line $lines {
      puts $handle $line
    }
  }
  close $handle
}
