set checkpoint 6_scan_stitch.odb
source [file dirname [file normalize [info script]]]/load.tcl

# legalization with the regions lifted (regions.tcl)
source [file dirname [file normalize [info script]]]/regions.tcl
set block [ord::get_db_block]
set saved_regions [lift_regions]

detailed_placement
estimate_parasitics -placement
set legal_wns [sta::worst_slack -max -corner ss]
set legal_tns [sta::total_negative_slack -max -corner ss]

# drive and setup repair at the slow corner, then legalization of what they changed; SLVT is allowed here,
# within its share, and scan_en is freed for the drive repair as in global placement
unset_dont_use *_ASAP7_75t_SL
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# members that legalization moved out of their region are counted in the report, and go back inside it on
# free sites (stripe_return.tcl) before the clock tree is built: a flip-flop set back only at the ECO stood
# up to 67 um from the clock driver that the tree had placed beside it, and was among the latest sinks
set outside [restore_regions $saved_regions]
source [file dirname [file normalize [info script]]]/stripe_return.tcl
set returned [dict merge [return_stripe_members 40] [return_stripe_members 400]]
set return_move [expr {$::stripe_return_move / double([$block getDbUnitsPerMicron])}]
check_placement -verbose
foreach net {VDD VSS} {
  utl::teeStringBegin
  check_power_grid -net $net -dont_require_terminals
  set grid_messages [utl::teeStringEnd]
  if {![string match "*All shapes on net $net are connected*" $grid_messages] || [regexp {(WARNING|ERROR) PSM} $grid_messages]} {
    error "$net grid does not reach every placed cell"
  }
}

# slow-corner timing with scan flops, clock gates, derates and uncertainty, clocks ideal
estimate_parasitics -placement
set handle [open $report_dir/detail_place_timing.txt w]
puts $handle "after legalization: wns [format %.1f $legal_wns] ps, tns [format %.1f $legal_tns] ps"
puts $handle "after setup repair and legalization: wns [format %.1f [sta::worst_slack -max -corner ss]] ps, tns [format %.1f [sta::total_negative_slack -max -corner ss]] ps"
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
puts $handle "cells outside their region after legalization: $outside"
puts $handle [format "stripe members set back inside their stripe on free sites: %d, the largest move %.1f um" \
  [dict size $returned] $return_move]
puts $handle [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
close $handle
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/detail_place_paths.txt

write_db $out_dir/7_dpl.odb
