# Final layout steps shared by the partition's and the top's finish stages.

# Fill every row, each flavour's gaps with its own cells, then check placement, macros, supplies and antennas.
proc fill_and_check { cells reports } {
  set fillers {}
  foreach vt $::env(VT_LIST) {
    foreach cell $cells {
      lappend fillers ${cell}_ASAP7_75t_[string map {VT {}} $vt]
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
  check_macros
  check_supplies {VDD VSS}
  if { [check_antennas -report_file $reports/antenna.rpt] > 0 } {
    error "antenna violations, see $reports/antenna.rpt"
  }
}

# The database, the DEF and the netlists, with and without supplies and without physical-only cells. They are written
# before extraction, which drops the router's patches.
proc write_final { stem } {
  write_db $stem.odb
  write_def $stem.def
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if { [llength $signals] == 0 } {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $stem.v
  write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $stem.supplies.v
}

# The kit's layer map with the given LEFs, written into the reports for streaming, and the kit's cell GDS files of
# each flavour; returns those files.
proc stream_setup { lefs reports } {
  set handle [open $::env(PLATFORM_DIR)/KLayout/asap7.lyt]
  set technology [read $handle]
  close $handle
  regsub {<lef-files>[^<]*</lef-files>} $technology [join [lmap lef $lefs { string cat <lef-files> $lef </lef-files> }] ""] \
    technology
  set handle [open $reports/asap7.lyt w]
  puts -nonewline $handle $technology
  close $handle
  return [lmap vt $::env(VT_LIST) {
    string cat $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_[string map {VT {}} $vt]_220121a.gds
  }]
}
