set ::clock_tree_built 1
set checkpoint 9_grt.odb
source [file dirname [file normalize [info script]]]/load.tcl
source $script_dir/regions.tcl
source $script_dir/fill.tcl
source $script_dir/../route_settings.tcl
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "9_grt.odb holds no global routes"
}

# detailed route
set top_layer [lindex $signal_layers end]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_route_bottom_layer-$top_layer
set_thread_count $::env(FLOW_THREADS)

# Pins for which the router finds no access point stop it (DRT-0073). The signal pins of the macros named
# in the settings (clock pins too) are taken off their nets for the route and put back after it, so that the netlist
# stays whole and the layout shows them as opens; the report counts them.
# a trial may name them in the environment
if {[info exists ::env(ROUTE_UNREACHED_MASTERS)]} {
  set route_unreached_masters $::env(ROUTE_UNREACHED_MASTERS)
}
set unreached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $route_unreached_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend unreached [list $iterm [$iterm getNet] [$inst getName]/[[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
# A net left with one pin has guides that visit no pin (DRT-0222), so its last pin is set aside too.
foreach entry $unreached {
  set net [lindex $entry 1]
  set rest [$net getITerms]
  if {[llength $rest] == 1 && [llength [$net getBTerms]] == 0} {
    set iterm [lindex $rest 0]
    lappend unreached [list $iterm $net [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
detailed_route -output_drc $report_dir/detail_route_drc.rpt -verbose 1 -droute_end_iter $route_end_iterations
set violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  error "detailed route left nets open"
}
foreach entry $unreached {
  lassign $entry iterm net pin_name
  $iterm connect $net
}

# fill every row
fill_rows

set handle [open $report_dir/detail_route.txt w]
puts $handle "detailed route violations $violations"
puts $handle "pins left open, without an access point: [llength $unreached] on the instances of [join $route_unreached_masters {, }]"
close $handle

# The database is written ahead of extraction, which drops the router's patches.
write_db $out_dir/10_drt.odb

# extracted parasitics, read for each corner
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
if {[file exists $rcx_rules]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/10_drt.spef
  read_spef -corner ss $out_dir/10_drt.spef
  read_spef -corner ff $out_dir/10_drt.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes, no extraction rules"
}

set handle [open $report_dir/detail_route_timing.txt w]
puts $handle "parasitics $parasitics"
foreach corner {ss ff} {
  puts $handle [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $handle "max slew violations [sta::max_slew_violation_count], max capacitance [sta::max_capacitance_violation_count]"
close $handle
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/detail_route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  >> $report_dir/detail_route_paths.txt
