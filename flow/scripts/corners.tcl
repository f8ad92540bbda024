set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# slow corner for setup, fast corner for hold
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group file_date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${file_date}${suffix}
    }
  }
}

# The SRAM views are typical only and serve both corners. The fast corner reads a run-time copy under
# another library name, since a library name can be read once.
file mkdir $::env(BUILD_DIR)/lib
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty -corner ss $lib_dir/$master.lib
  set handle [open $lib_dir/$master.lib]
  set view [read $handle]
  close $handle
  regsub "library *\\($master\\)" $view "library (${master}_fast)" view
  set copy $::env(BUILD_DIR)/lib/${master}_fast.lib
  set handle [open $copy w]
  puts -nonewline $handle $view
  close $handle
  read_liberty -corner ff $copy
}
