yosys -import

set top $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set vt_tag [string map {VT {}} [lindex $::env(VT_LIST) 0]]
set suffix _ASAP7_75t_$vt_tag

# sources
set sources {}
foreach file $::env(SYNTH_FILE_LIST) {
  if { [file tail $file] eq "opb_pkg.sv" && $::env(SYNTH_LANE_WINDOW) ne "" } {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub {(parameter\s+int\s+LANE_WINDOW\s*=\s*)\d+} $text "\\1$::env(SYNTH_LANE_WINDOW)" text]
    if { $count != 1 } {
      error "LANE_WINDOW not found in $file"
    }
    set file $stage_dir/opb_pkg.sv
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend sources $file
}
foreach macro $::env(MACROS) {
  lappend sources $::env(PLATFORM_DIR)/verilog/$macro.sv
}

# cells, which the RTL may also instantiate
set liberty_args {}
set seq_lib ""
foreach lib $::env(LIBERTY_FILES) {
  lappend liberty_args -liberty $lib
  read_liberty -lib -ignore_miss_func $lib
  if { $seq_lib eq "" && [string match *SEQ_* [file tail $lib]] } {
    set seq_lib $lib
  }
}

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --top $top {*}$blackboxes {*}$sources
hierarchy -check -top $top

set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

# generic synthesis
synth -flatten -top $top -noabc
opt -purge

# Clock gates. A gate's enable is due well before its flops' data, because the gate sits high in the clock tree, so
# registers whose enable comes from a late input keep an enable mux.
set ungated {}
foreach port $::env(SYNTH_UNGATED_FROM) {
  lappend ungated i:$port {%co*:-[Q]}
  if { [llength $ungated] > 2 } {
    lappend ungated %u
  }
}
if { [llength $ungated] > 0 } {
  select -set ungated {*}$ungated {t:$_*DFFE*} {t:$*dffe*} %u %i
  tee -o $stage_dir/ungated.txt select -list @ungated
  dffunmap -ce-only @ungated
}
clockgate -pos $::env(SYNTH_CLOCK_GATE)$suffix ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_BITS)

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# gates
set constraints $stage_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(SYNTH_ABC_DRIVER)$suffix"
puts $handle "set_load $::env(SYNTH_ABC_LOAD_FF)"
close $handle
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1$suffix H -locell TIELOx1$suffix L
insbuf -buf BUFx2$suffix A Y

# checks and counts
tee -o $stage_dir/check.rpt check -assert -mapped
tee -o $stage_dir/stat.rpt stat {*}$liberty_args
tee -q -o $stage_dir/stat.json stat -json {*}$liberty_args

# a hardened block is instantiated by name alone, so its RTL parameters leave the netlist
foreach module $::env(SYNTH_BLACKBOXES) {
  setparam -unset LANE_WINDOW -unset STAGES t:$module
}

write_verilog -noattr -noexpr -nohex -nodec $::env(STAGE_OUTPUT)
