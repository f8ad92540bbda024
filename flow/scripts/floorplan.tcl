set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../settings.tcl
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# technology, cells and netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$master.lef
}
source $script_dir/corners.tcl
read_verilog $out_dir/1_synth.v
link_design pea
source $script_dir/rc.tcl
read_sdc $script_dir/../sdc/pea_func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc region_of {name} {
  global central_units loader_units
  if {[regexp {^gen_row\\?\[(\d+)\\?\]\.} $name -> row]} {
    return row$row
  }
  set unit [lindex [split $name .] 0]
  if {$unit in $central_units} {
    return central
  }
  if {$unit in $loader_units} {
    return loader
  }
  return ""
}

# cell area now and after the scan swap, by region
set cell_area 0.0
set macro_area 0.0
set region_area [dict create]
set scan_mux_area [area_um2 [$db findMaster $scan_mux_master]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set grown $area
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {!$excluded && [regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> flop vt]} {
    if {[dict exists $scan_twins $flop]} {
      set grown [area_um2 [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt]]
    } else {
      set grown [expr {$area + $scan_mux_area}]
    }
  }
  set region [region_of [$inst getName]]
  if {$region ne ""} {
    if {![dict exists $region_area $region]} {
      dict set region_area $region 0.0
    }
    dict set region_area $region [expr {[dict get $region_area $region] + $grown}]
  }
}
# one stripe per PE row, rows in bank pairs
set rows [llength [dict keys $region_area row*]]
if {$rows < 2 || $rows % 2} {
  error "expected an even number of PE rows, found $rows"
}
set pairs [expr {$rows / 2}]
set regions [list loader central]
for {set row 0} {$row < $rows} {incr row} {
  lappend regions row$row
}
foreach region $regions {
  if {![dict exists $region_area $region]} {
    error "no cells found for region $region"
  }
}

# notched outline from the synthesized area
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set notch_share [expr {$notch_width_fraction * $notch_height_fraction}]
set core_height [snap [expr {sqrt($core_area / ($aspect_ratio * (1.0 - $notch_share)))}] $row_height]
set core_width [snap [expr {$aspect_ratio * $core_height}] $site_width]
set notch_width [snap [expr {$notch_width_fraction * $core_width}] $site_width]
set notch_height [snap [expr {$notch_height_fraction * $core_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set die_outline [list 0 0 $die_width 0 $die_width [expr {$die_height - $notch_height}] \
  [expr {$die_width - $notch_width}] [expr {$die_height - $notch_height}] \
  [expr {$die_width - $notch_width}] $die_height 0 $die_height]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set notch_left [expr {$core_right - $notch_width}]
set notch_bottom [expr {$core_top - $notch_height}]
set core_outline [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_bottom \
  $notch_left $notch_bottom $notch_left $core_top $core_left $core_top]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The notch gets no rows. Global placement would also charge the blockage that the polygon outline
# reserves over it to every region, so that blockage is removed.
foreach blockage [$block getBlockages] {
  if {[$blockage isSystemReserved]} {
    $blockage setIsSystemReserved 0
    odb::dbBlockage_destroy $blockage
  }
}

# macro sizes
set banks {}
set program_store ""
set result_store ""
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      regexp {^gen_row\\?\[(\d+)\\?\]\.} [$inst getName] -> row
      dict set banks $row $inst
    }
    fakeram_256x64 {
      set result_store $inst
    }
    fakeram7_256x32 {
      set program_store $inst
    }
  }
}
if {[dict size $banks] != $rows || $program_store eq "" || $result_store eq ""} {
  error "expected $rows banks, a program store and a result store"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set program_width [expr {double([[$program_store getMaster] getWidth]) / $dbu}]
set program_height [expr {double([[$program_store getMaster] getHeight]) / $dbu}]
set result_width [expr {double([[$result_store getMaster] getWidth]) / $dbu}]
set result_height [expr {double([[$result_store getMaster] getHeight]) / $dbu}]

# central block on the south edge, the stores standing at its two sides with their pin edges facing the
# logic between them: their M4 pins then leave east or west along M4, as the banks' do (lying on their
# side, with the pin edge to the north, no pin had an access point)
set central_width [snap $central_block_width $site_width]
set central_left [snap [expr {($core_width - $central_width) / 2}] $site_width]
set central_right [expr {$central_left + $central_width}]
if {$program_width + $result_width + 4 * $macro_halo > $central_width} {
  error "central block too narrow for the two stores"
}
set store_footprint [expr {($program_height + 2 * $macro_halo) * ($program_width + 2 * $macro_halo) \
  + ($result_height + 2 * $macro_halo) * ($result_width + 2 * $macro_halo)}]
set central_height [expr {([dict get $region_area central] / $region_density + $store_footprint) / $central_width}]
set central_height [expr {max($central_height, max($program_height, $result_height) + 2 * $macro_halo + 4 * $row_height)}]
set central_height [snap [expr {$central_height + $row_height / 2}] $row_height]

# banks at mid-height, below the notch and above the central block
set bank_bottom [snap [expr {$core_height / 2 - $bank_height / 2}] $row_height]
set highest [expr {$core_height - $notch_height - $bank_height - $macro_halo - 4 * $row_height}]
if {$bank_bottom > $highest} {
  set bank_bottom [expr {floor($highest / $row_height) * $row_height}]
}
if {$bank_bottom < $central_height + $macro_halo + 4 * $row_height} {
  error "no room for the banks between the central block and the notch"
}

# A stripe is one rectangle, since global placement takes a region as its bounding box. It starts above
# the central block and ends below the notch wherever it meets them, and holds its column beside the
# bank's pin edge plus its half of the bank pair's width.
proc stripe_span {left right} {
  global core_height central_left central_right central_height core_width notch_width notch_height
  set bottom [expr {$right > $central_left && $left < $central_right ? $central_height : 0.0}]
  set top [expr {$right > $core_width - $notch_width ? $core_height - $notch_height : $core_height}]
  return [list $bottom $top]
}

proc stripe_area {left right} {
  global bank_width bank_height macro_halo
  lassign [stripe_span $left $right] bottom top
  return [expr {($right - $left) * ($top - $bottom) - ($bank_width + $macro_halo) * ($bank_height + 2 * $macro_halo)}]
}

# the free area jumps where a stripe first meets the central block or the notch, so the end is found by steps
proc stripe_end {left needed} {
  global bank_width macro_halo site_width bank_column_min
  set right [expr {ceil(($left + $bank_width + $macro_halo + $bank_column_min) / $site_width) * $site_width}]
  while {[stripe_area $left $right] < $needed} {
    set right [expr {$right + 2 * $site_width}]
  }
  return $right
}

# stripes west to east with equal channels around the bank pairs
proc stripe_layout {density channel} {
  global region_area core_height site_width bank_width pairs
  set loader_width [expr {ceil([dict get $region_area loader] / $density / $core_height / $site_width) * $site_width}]
  set x [expr {$loader_width + $channel}]
  set edges [list 0.0 $loader_width]
  for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_end [stripe_end $x [expr {[dict get $region_area row[expr {2 * $pair}]] / $density}]]
    set east_end [stripe_end $west_end [expr {[dict get $region_area row[expr {2 * $pair + 1}]] / $density}]]
    lappend edges $x $west_end $east_end
    set x [expr {$east_end + $channel}]
  }
  return [list $x $edges]
}

set density $region_density
set low 0.0
set high $core_width
if {[lindex [stripe_layout $density 0.0] 0] > $core_width} {
  puts "WARNING: the stripes do not fit at [expr {100 * $density}]% density"
  set low $density
  set high 0.95
  for {set step 0} {$step < 40} {incr step} {
    set density [expr {($low + $high) / 2}]
    if {[lindex [stripe_layout $density 0.0] 0] > $core_width} {
      set low $density
    } else {
      set high $density
    }
  }
  set density $high
  set channel 0.0
} else {
  for {set step 0} {$step < 60} {incr step} {
    set channel [expr {($low + $high) / 2}]
    if {[lindex [stripe_layout $density $channel] 0] > $core_width} {
      set high $channel
    } else {
      set low $channel
    }
  }
  set channel [expr {floor($low / (5 * $site_width)) * 5 * $site_width}]
}
set edges [lindex [stripe_layout $density $channel] 1]

# place the macros
proc place_at {inst x y orientation} {
  global core_left core_bottom
  place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $x}] [expr {$core_bottom + $y}]] \
    -orientation $orientation
}

for {set pair 0} {$pair < $pairs} {incr pair} {
  set middle [lindex $edges [expr {3 + 3 * $pair}]]
  place_at [dict get $banks [expr {2 * $pair}]] [expr {$middle - $bank_width}] $bank_bottom R0
  place_at [dict get $banks [expr {2 * $pair + 1}]] $middle $bank_bottom MY
}
set program_x [snap [expr {$central_left + $macro_halo}] $site_width]
set result_x [snap [expr {$central_right - $macro_halo - $result_width}] $site_width]
place_at $program_store $program_x 0.0 MY
place_at $result_store $result_x 0.0 R0

# keep-outs, taps and end caps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# regions for the loader, the central block and the row stripes
set region_boxes [dict create]
dict set region_boxes loader [list 0.0 0.0 [lindex $edges 1] $core_height]
dict set region_boxes central [list $central_left 0.0 $central_right $central_height]
for {set row 0} {$row < $rows} {incr row} {
  set pair [expr {$row / 2}]
  set left [lindex $edges [expr {2 + 3 * $pair + $row % 2}]]
  set right [lindex $edges [expr {3 + 3 * $pair + $row % 2}]]
  lassign [stripe_span $left $right] bottom top
  dict set region_boxes row$row [list $left $bottom $right $top]
}

# The macros join the groups of their regions: global placement sees only a group's own fixed
# instances as obstacles.
set groups [dict create]
dict for {name box} $region_boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round(($core_left + $x1) * $dbu)}] [expr {round(($core_bottom + $y1) * $dbu)}] \
    [expr {round(($core_left + $x2) * $dbu)}] [expr {round(($core_bottom + $y2) * $dbu)}]
  dict set groups $name [odb::dbGroup_create $region $name]
}
foreach inst [$block getInsts] {
  set region [region_of [$inst getName]]
  if {$region ne ""} {
    [dict get $groups $region] addInst $inst
  }
}

# pins by interface: pixel stream west, everything else south under the central block
source $script_dir/pins.tcl

# report
set handle [open $report_dir/floorplan.txt w]
puts $handle [format "cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $notch_width * $notch_height)}]]
puts $handle [format "die %.3f x %.3f um, core %.3f x %.3f um, notch %.3f x %.3f um" $die_width $die_height \
  $core_width $core_height $notch_width $notch_height]
puts $handle [format "central block %.3f x %.3f um at x %.3f, banks from y %.3f, channel %.3f um" $central_width \
  $central_height $central_left $bank_bottom $channel]
puts $handle [format "region density target %.1f%%" [expr {100 * $density}]]
dict for {name box} $region_boxes {
  lassign $box x1 y1 x2 y2
  set placeable [expr {($x2 - $x1) * ($y2 - $y1)}]
  if {[string match row* $name]} {
    set placeable [expr {$placeable - ($bank_width + $macro_halo) * ($bank_height + 2 * $macro_halo)}]
  } elseif {$name eq "central"} {
    set placeable [expr {$placeable - $store_footprint}]
  }
  puts $handle [format "%-8s x %.3f to %.3f, y %.3f to %.3f, free area %.0f um2, cells after scan swap %.0f um2, density %.1f%%" \
    $name [expr {$core_left + $x1}] [expr {$core_left + $x2}] [expr {$core_bottom + $y1}] [expr {$core_bottom + $y2}] \
    $placeable [dict get $region_area $name] [expr {100 * [dict get $region_area $name] / $placeable}]]
}
close $handle

write_db $out_dir/2_floorplan.odb
