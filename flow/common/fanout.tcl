# loads in groups of at most the fanout, each set cut across the longer side of its bounding box in proportion to the
# groups on either side
proc split_by_location { loads fanout } {
  set groups [expr { ([llength $loads] + $fanout - 1) / $fanout }]
  if { $groups <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 1 : 2 }] $loads]
  set cut [expr { round([llength $sorted] * ($groups / 2) / double($groups)) }]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $fanout] \
    [split_by_location [lrange $sorted $cut end] $fanout]]
}

# the input pins on a net with the centres of their instances
proc located_loads { net } {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    lappend loads [list $pin [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return $loads
}

# the buffers that fan a net out, found through their outputs
proc fanout_buffers { net } {
  set buffers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    if { [[get_lib_cells -of_objects $inst] is_buffer] } {
      lappend buffers $inst
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend buffers {*}[fanout_buffers [get_nets -of_objects $output]]
      }
    }
  }
  return $buffers
}

proc net_of_port { port } {
  set name [[[[ord::get_db_block] findBTerm $port] getNet] getName]
  return [get_nets [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
}

# A port of thousands of loads gets a tree of buffers by location, built level by level from the loads up, in place
# of whatever buffers it had. repair_design strings such a net into a chain of 20 or more buffers.
proc build_fanout_tree { port buffer fanout } {
  set buffers [fanout_buffers [net_of_port $port]]
  if { [llength $buffers] > 0 } {
    remove_buffers {*}$buffers
  }
  set inserted 0
  set levels 0
  while { 1 } {
    set loads [located_loads [net_of_port $port]]
    if { [llength $loads] <= $fanout } {
      break
    }
    foreach group [split_by_location $loads $fanout] {
      set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group] }]
      # A net named like its buffer reads in SPEF as that buffer's pin, and loses its parasitics.
      insert_buffer -buffer_cell $buffer -load_pins [lmap load $group { lindex $load 0 }] \
        -location [list [microns $x] [microns $y]] -buffer_name ${port}_tree -net_name ${port}_tree_net
      incr inserted
    }
    incr levels
  }
  puts "fanout: $port drives $levels levels of $inserted buffers, [llength $buffers] buffers removed"
}
