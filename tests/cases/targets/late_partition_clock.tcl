# fails: port_skew_ps on flat
# the clock cells inside u_part2 twice as slow on late paths, as when the top's tree is balanced against a partition
# view whose insertion delay is too short
set_timing_derate -late -clock -cell_delay 2.0 [get_cells u_part2/*]
