# the router's pin access on a saved database, in a session of its own, and every signal pin of a standard cell that
# it leaves without a preferred access point
read_db $::env(ACCESS_DB)
set_routing_layers {*}$::env(ACCESS_LAYERS)
pin_access

set block [ord::get_db_block]
set report [open $::env(ACCESS_REPORT) w]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$iterm getPrefAccessPoints]] == 0 } {
      puts $report "[$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}
close $report
