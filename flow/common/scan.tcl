use_flow common/scan_stitch

# swap each plain flop for its scan twin, enable on the scan enable port, and let the clock gates pass in shift
proc make_scan_ready { flop_master scan_master enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan [$db findMaster $scan_master]
  set enable [$block findNet $enable_port]
  if { $scan eq "NULL" || $enable eq "NULL" } {
    error "scan flop $scan_master or net $enable_port not found"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $flop_master } {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    # SI takes the flop's own output until the chains are stitched, so no tie net of thousands of loads gets buffered
    if { [dict get $nets QN] eq "NULL" } {
      dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan $name]
    foreach pin {D CLK QN} {
      [$new findITerm $pin] connect [dict get $nets $pin]
    }
    [$new findITerm SI] connect [dict get $nets QN]
    [$new findITerm SE] connect $enable
    incr swapped
  }

  set gates [enable_clock_gates $block [list apply {{net inst} { return $net }} $enable]]
  puts "scan: $swapped flops swapped for $scan_master, $gates clock gates enabled by $enable_port"
}
