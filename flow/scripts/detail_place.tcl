set checkpoint 6_scan_stitch.odb
source [file dirname [file normalize [info script]]]/load.tcl

# repair buffers join the region they were placed in, so that legalization keeps them there
set block [ord::get_db_block]
set region_boxes {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
}
foreach inst [$block getInsts] {
  # the legalizer would try to move a macro that is a group member
  if {[[$inst getMaster] isBlock] && [$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region $region_boxes {
    lassign $region x1 y1 x2 y2 group
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $group addInst $inst
      break
    }
  }
}

# legalize inside the regions, then check rows, overlaps and supplies
# A cell beside a bank may have to move past half the bank's height (42 um) to reach free rows of its stripe.
detailed_placement -max_displacement {100 100}
optimize_mirroring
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
puts $handle "wns [format %.1f [sta::worst_slack -max -corner ss]] ps, tns [format %.1f [sta::total_negative_slack -max -corner ss]] ps"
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
puts $handle [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
close $handle
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/detail_place_paths.txt

write_db $out_dir/7_dpl.odb
