source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow top/common

# The top's own views for the hand-off, from the final database: a timing model at each corner and an abstract LEF.
# Modelled on the partition's views (flow/part/views.tcl). The final netlists, with and without supply pins, are the
# finish stage's (write_final), and the hand-off takes them from there.

set output_dir [file dirname $::env(STAGE_OUTPUT)]
set final [file rootname $::env(UPSTREAM)]
# the hand-off's corners; each needs the partition's view at that corner in PARTITION_VIEWS
set corners {SS TT FF}

# one corner's Liberty view, in a session of its own
if { [info exists ::env(VIEWS_TOP_CORNER)] } {
  set corner $::env(VIEWS_TOP_CORNER)
  read_physical_views
  read_lef $::env(FLOW_ROOT)/$::env(PART_LEF)
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty [corner_liberty $lib $corner]
  }
  read_liberty [partition_view $corner]
  read_db $::env(UPSTREAM)

  # The finish stage writes one SPEF a corner of its timing; the kit has one set of extraction rules, so they differ
  # only in name, and a corner with none of its own (TT) reads the first. They are read ahead of the
  # constraints, as the sign-off reads them, so that the port budgets' reference register is chosen on them.
  set spef $final.$corner.spef
  if { ![file exists $spef] } {
    set spef $final.[lindex $::env(CTS_CORNERS) 0].spef
  }
  puts "views_top: $corner reads [file tail $spef]"
  read_spef $spef

  # write_timing_model counts a clock port's driving cell into every arc, so the clock ports, the sources of the
  # constraints' own clocks, are read without one; every other input keeps its driver
  rename set_driving_cell set_driving_cell_of_sdc
  proc set_driving_cell { args } {
    set clock_ports {}
    foreach clock [all_clocks] {
      if { [get_property $clock is_generated] } {
        continue
      }
      foreach source [get_property $clock sources] {
        if { [$source is_top_level_port] } {
          lappend clock_ports [get_full_name $source]
        }
      }
    }
    set ::views_clock_ports [lsort -unique [concat $::views_clock_ports $clock_ports]]
    set ports [lmap port [lindex $args end] {
      if { [get_full_name $port] in $clock_ports } {
        continue
      }
      set port
    }]
    set_driving_cell_of_sdc {*}[lrange $args 0 end-1] $ports
  }
  set ::views_clock_ports {}
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_ROOT)/$::env(SDC)
  rename set_driving_cell {}
  rename set_driving_cell_of_sdc set_driving_cell
  if { [llength $::views_clock_ports] == 0 } {
    error "no clock port was read without its driving cell"
  }
  puts "views_top: clock ports read without a driving cell: $::views_clock_ports"
  write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
    $output_dir/$::env(DESIGN)_$corner.lib
  exit
}

# Each Liberty view is written in a session that loads its corner alone. With several corners loaded, every view
# takes the slow corner's clock to output, which hides hold misses.
foreach corner $corners {
  partition_view $corner
}
foreach corner $corners {
  set log $::env(STAGE_DIR)/views_top_$corner.log
  set console $::env(STAGE_DIR)/views_top_$corner.out
  set started [clock seconds]
  set failed [catch { exec env VIEWS_TOP_CORNER=$corner openroad -exit -no_init -no_splash -threads $::env(THREADS) \
                         -log $log [info script] >& $console }]
  set text ""
  foreach file [list $log $console] {
    if { [file exists $file] } {
      set handle [open $file]
      append text [read $handle]
      close $handle
    }
  }
  if { [regexp -line {^\[ERROR .*|^Error: .*|^\[WARNING STA-\d+\] .* not found\.$} $text line] } {
    error "the $corner view failed: $line"
  }
  if { $failed } {
    error "the $corner view's session failed, see $log"
  }
  if { ![file exists $output_dir/$::env(DESIGN)_$corner.lib] } {
    error "the $corner view was not written, see $log"
  }
  puts "views_top: $::env(DESIGN)_$corner.lib in [expr { [clock seconds] - $started }] s"
}

# Abstract with the supply pins on the top layer of the grid. The grid's own pins are slivers where its shapes meet
# the die's edge, on M1, M2, M8 and M9, which say nothing of where the supplies are taken from; the abstract gives each
# supply the straps of its top layer (M9, under the bumps) instead. This session changes the database in memory only.
read_physical_views
read_lef $::env(FLOW_ROOT)/$::env(PART_LEF)
read_libraries
read_db $::env(UPSTREAM)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level 0
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if { $net eq "NULL" || [$block findBTerm $supply] eq "NULL" } {
    error "no $supply net or pin"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level } {
        set top_level [[$box getTechLayer] getRoutingLevel]
        set supply_layer [$box getTechLayer]
      }
    }
  }
}
if { $top_level == 0 } {
  error "the supplies have no grid"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set bterm [$block findBTerm $supply]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] eq $supply_layer } {
        odb::dbBox_create $bpin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if { $straps == 0 } {
    error "$supply has no strap on [$supply_layer getName]"
  }
  $bpin setPlacementStatus FIRM
  puts "views_top: $supply pin of $straps [$supply_layer getName] straps"
}
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)

# every supply shape of the abstract on that layer
set handle [open $::env(STAGE_OUTPUT)]
set lef [split [read $handle] \n]
close $handle
set supply ""
foreach line $lef {
  if { [regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name] } {
    set supply $name
    set shapes($supply) 0
  } elseif { [regexp {^\s*END (VDD|VSS)\s*$} $line] } {
    set supply ""
  } elseif { $supply ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer] && $layer ne [$supply_layer getName] } {
    error "$supply has a pin on $layer in $::env(STAGE_OUTPUT)"
  } elseif { $supply ne "" && [regexp {^\s*RECT } $line] } {
    incr shapes($supply)
  }
}
foreach supply {VDD VSS} {
  if { ![info exists shapes($supply)] || $shapes($supply) == 0 } {
    error "$supply has no pin in $::env(STAGE_OUTPUT)"
  }
}
