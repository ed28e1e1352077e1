suppress_msg 1212

# libraries of one corner
foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
if { abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 } {
  error "the session's time unit is not 1 ps"
}

# A missing module or cell must stop the session, so nothing is linked as a black box.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if { ![link_design -no_black_boxes $::env(FLAT_DESIGN)] } {
  error "$::env(FLAT_DESIGN) is not linked"
}
puts "figure link $::env(FLAT_DESIGN)"

# Every SPEF is read before the constraints, whose port delays already time the design. A partition's SPEF read
# after any timing is not joined to the top's part of the nets that cross its boundary.
set parasitics [expr { $::env(FLAT_SPEF) ne "" }]
if { $parasitics } {
  read_spef $::env(FLAT_SPEF)
  foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found \d+ unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)} $annotation -> \
         none partial loads] } {
    error "report_parasitic_annotation gave no counts"
  }

  # A driver without loads (a dummy clock load, an unused input) has no wire to extract.
  set handle [open $::env(FLAT_OUT).unannotated w]
  set unloaded 0
  foreach name [split [string trim $none] \n] {
    set pin [sta::find_pin [string trim $name]]
    set net [$pin net]
    if { $net eq "NULL" && [$pin is_top_level_port] } {
      set net [[$pin term] net]
    }
    if { $net eq "NULL" || [llength [sta::net_load_pins $net]] == 0 } {
      incr unloaded
    } else {
      puts $handle "unannotated [string trim $name]"
    }
  }
  puts $handle "partial, each driver with its loads:$loads"
  close $handle
  set none [expr { [llength [split [string trim $none] \n]] - $unloaded }]
  puts "figure parasitics $none $partial $unloaded"
}

# constraints of the mode, with the clock tree in the netlist unless the netlist has none yet
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { $::env(FLAT_EXTRA) ne "" } {
  source $::env(FLAT_EXTRA)
}

proc picoseconds { seconds } {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# worst and total slack and failing endpoints
foreach delay $::env(FLAT_DELAYS) {
  set worst [sta::worst_slack_cmd $delay]
  if { $worst > 1e-3 } {
    error "no path is timed for $delay delay"
  }
  puts "figure $delay [picoseconds $worst] [picoseconds [sta::total_negative_slack_cmd $delay]]\
    [sta::endpoint_violation_count $delay]"
}

# hold slack of each endpoint that the pattern takes, for the comparison between the levels
if { $::env(FLAT_ENDPOINTS) ne "" } {
  set handle [open $::env(FLAT_OUT).endpoints w]
  set count 0
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if { [string match $::env(FLAT_ENDPOINTS) $name] } {
      puts $handle "$name [get_property $pin slack_min]"
      incr count
    }
  }
  close $handle
  puts "figure endpoints $count"
}

# clock arrival at every register and macro, with a flag for the registers that take or drive a data pin of the
# named instances (the design's own ports when none is named) and one for the macros
if { $::env(FLAT_CLOCKS) ne "" } {
  foreach clock [all_clocks] {
    puts "figure period [get_name $clock] [format %.2f [get_property $clock period]]"
  }

  # The traversal runs back through clock-to-output arcs into the clock tree and so reaches the scan clock divider,
  # whose registers are no port registers.
  set generators {}
  foreach clock [all_clocks] {
    if { [get_property $clock is_generated] } {
      foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
        dict set generators [get_full_name $cell] 1
      }
    }
  }

  set inputs {}
  set outputs {}
  if { $::env(FLAT_CLOCKS) eq "ports" } {
    set pins [concat [all_inputs] [all_outputs]]
  } else {
    set pins [get_pins [lmap instance $::env(FLAT_CLOCKS) { string cat $instance /* }]]
  }
  foreach pin $pins {
    if { [get_name $pin] eq $::env(FLAT_CLOCK_PORT) } {
      continue
    } elseif { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }

  # registers behind the pins, and for instances those on the far side too
  set reached [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]]
  if { $::env(FLAT_CLOCKS) ne "ports" } {
    lappend reached {*}[get_fanin -to $inputs -flat -only_cells] {*}[get_fanout -from $outputs -flat -only_cells]
  }
  set port_registers {}
  foreach cell $reached {
    set name [get_full_name $cell]
    if { ![dict exists $generators $name] } {
      dict set port_registers $name 1
    }
  }

  set handle [open $::env(FLAT_OUT).clocks w]
  set shared 0
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set memory [get_property [get_lib_cells -of_objects $cell] is_memory]
    set cell [get_full_name $cell]
    set clocks [get_property $pin clocks]
    if { [llength $clocks] > 1 } {
      incr shared
      continue
    }
    if { [llength $clocks] == 0 } {
      incr unclocked
      continue
    }
    set edge [sta::time_sta_ui [[lindex $clocks 0] time rise]]
    set early [expr { [get_property $pin arrival_min_rise] - $edge }]
    set late [expr { [get_property $pin arrival_max_rise] - $edge }]
    puts $handle [format "%s %s %.2f %.2f %d %d" [get_full_name $pin] [get_name [lindex $clocks 0]] $early $late \
      [dict exists $port_registers $cell] $memory]
  }
  close $handle
  puts "figure shared $shared $unclocked"
}
puts "figure end"
