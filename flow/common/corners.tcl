# every cell library at each corner of CTS_CORNERS; the macros have one view for every corner
proc read_corner_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$::env(CTS_CORNERS)
  foreach lib $::env(LIBERTY_FILES) {
    foreach corner $::env(CTS_CORNERS) {
      set name [string map [list _$::env(LIB_CORNER)_ _${corner}_] [file tail $lib]]
      read_liberty -corner $corner [lindex [glob -nocomplain [file dirname $lib]/$name $::env(PLATFORM_DIR)/lib/NLDM/$name*] 0]
    }
  }
}
