# fails: setup
# arguments: --top-sdc tests/cases/flat_timing/impossible_period.sdc
# shift mode with the scan clock at 250 ps, so that a phase lasts 1 ns against the test ports' 2.5 ns
source [file join [file dirname [info script]] ../../../sdc/opb_top/shift.sdc]
create_clock -name clk_scan -period 250 [get_ports clk_scan]
