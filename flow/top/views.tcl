source $::env(FLOW_ROOT)/flow/common/kit.tcl
use_flow top/common

set output_dir [file dirname $::env(STAGE_OUTPUT)]

# one corner's timing model, in a session of its own
if { [info exists ::env(VIEWS_CORNER)] } {
  set corner $::env(VIEWS_CORNER)
  read_physical_views
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIBERTY_FILES) {
    read_liberty [corner_liberty $lib $corner]
  }
  read_db $::env(FLOW_ROOT)/$::env(VIEWS_PART_CHECKPOINT)

  # a clock port that still drives the registers itself has no clock tree behind it, and a tree's clocks propagate
  set clock_net [[[ord::get_db_block] findBTerm $::env(VIEWS_PART_CLOCK)] getNet]
  set clock_tree [expr { [llength [$clock_net getITerms]] <= $::env(VIEWS_TREE_ROOT_LOADS) }]
  puts "views: [llength [$clock_net getITerms]] loads on $::env(VIEWS_PART_CLOCK),\
    [expr { $clock_tree ? {a clock tree} : {no clock tree} }]"
  set ::clock_tree_built $clock_tree

  # write_timing_model counts an input's driving cell into every arc, so the partition's constraints are read without
  # their port drivers
  rename set_driving_cell set_driving_cell_of_kit
  proc set_driving_cell { args } {}
  read_sdc $::env(FLOW_ROOT)/$::env(VIEWS_PART_SDC)
  rename set_driving_cell {}
  rename set_driving_cell_of_kit set_driving_cell

  source $::env(PLATFORM_DIR)/setRC.tcl
  set placed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] } {
      set placed 1
      break
    }
  }
  if { $placed } {
    estimate_parasitics -placement
  }
  puts "views: partition [expr { $placed ? {placed, wires estimated} : {not placed, ideal wires} }]"

  set view $output_dir/opb_part_$corner.lib
  write_timing_model -library_name opb_part_$corner -cell_name opb_part $view

  # before its clock tree the partition's clock pin drives its clock gates and registers on one net, and the model
  # gives that net's delay as the clock tree path of the pin. The top, timed with ideal clocks, then takes that delay
  # off every output's arrival (about 1.5 ns), so these arcs are left out until the partition has a clock tree
  if { !$clock_tree } {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set arc {\n\s*timing\(\) \{\n\s*timing_sense : positive_unate;\n\s*timing_type : (min|max)_clock_tree_path;}
    append arc {[^\}]*\{[^\}]*\}[^\}]*\{[^\}]*\}\s*\}}
    set count [regsub -all $arc $text {} text]
    if { $count != 2 } {
      error "expected the two clock tree path arcs of the clock pin, found $count"
    }
    set handle [open $view w]
    puts -nonewline $handle $text
    close $handle
  }
  exit
}

# Each timing model is written in a session that loads its corner alone. With several corners loaded, every model
# takes the slow corner's clock to output, which hides hold misses at the top.
foreach corner $::env(VIEWS_CORNERS) {
  set log $::env(STAGE_DIR)/views_$corner.log
  exec env VIEWS_CORNER=$corner openroad -exit -no_init -no_splash -threads $::env(THREADS) -log $log [info script] \
    >& /dev/null
  set handle [open $log]
  set text [read $handle]
  close $handle
  if { [regexp -line {^\[ERROR .*|^Error: .*} $text line] } {
    error "the $corner view failed: $line"
  }
  if { ![file exists $output_dir/opb_part_$corner.lib] } {
    error "the $corner view was not written, see $log"
  }
}

read_physical_views
read_db $::env(FLOW_ROOT)/$::env(VIEWS_PART_CHECKPOINT)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)

# the drop analysis draws a block's current at the middle of each of its pin shapes, so each supply strap is written
# as pieces of one M5 strap pitch of the partition, which is where its cells take their current from the strap
set handle [open $::env(STAGE_OUTPUT)]
set lef [split [read $handle] \n]
close $handle
set piece [dbu $::env(VIEWS_SUPPLY_PIECE_UM)]
set supply 0
set lines {}
foreach line $lef {
  if { [regexp {^\s*PIN (VDD|VSS)\s*$} $line] } {
    set supply 1
  } elseif { [regexp {^\s*END (VDD|VSS)\s*$} $line] } {
    set supply 0
  }
  if { $supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] } {
    set x1 [dbu $x1]
    set x2 [dbu $x2]
    if { $x2 - $x1 > [dbu $y2] - [dbu $y1] } {
      set count [expr { max(1, round(($x2 - $x1) / double($piece))) }]
      for { set i 0 } { $i < $count } { incr i } {
        set left [expr { $x1 + ($x2 - $x1) * $i / $count }]
        set right [expr { $x1 + ($x2 - $x1) * ($i + 1) / $count }]
        lappend lines [format "%sRECT %s %s %s %s ;" $indent [microns $left] $y1 [microns $right] $y2]
      }
      continue
    }
  }
  lappend lines $line
}
set handle [open $::env(STAGE_OUTPUT) w]
puts -nonewline $handle [join $lines \n]
close $handle
