set checkpoint 6_scan_stitch.odb
source [file dirname [file normalize [info script]]]/load.tcl

# The legalizer reserves a region's sites for its group, and once global placement has left cells in a
# keep-out, its searches took over an hour at full size. It legalizes with the regions taken out, so that
# each cell moves to the nearest free site, and the regions and groups are made again afterwards.
set block [ord::get_db_block]
set saved_regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {![[$inst getMaster] isBlock]} {
        lappend members $inst
      }
    }
  }
  lappend saved_regions [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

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

# members that legalization moved out of their region are counted in the report
set outside 0
foreach saved $saved_regions {
  lassign $saved name x1 y1 x2 y2 members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    set box [$inst getBBox]
    if {[$box xMin] < $x1 || [$box xMax] > $x2 || [$box yMin] < $y1 || [$box yMax] > $y2} {
      incr outside
    }
  }
}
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
puts $handle [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
close $handle
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/detail_place_paths.txt

write_db $out_dir/7_dpl.odb
