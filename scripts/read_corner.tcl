# Database and libraries of one corner

proc read_corner { odb_file corner } {
  # Read the database
  read_db $odb_file

  # Read the corner's cell libraries
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach flavor {LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${process}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }

  # Read the SRAM libraries
  foreach lib [lsort [glob $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]] {
    read_liberty $lib
  }
}
