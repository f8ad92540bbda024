# usage: openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_ODB naming the placed database
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/layout_figures.tcl
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# outline: a notched rectangle of the set aspect ratio
if {[[$block getDieAreaPolygon] isRect]} {
  fail "die outline is a plain rectangle, with no notch"
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
lassign [notch_size] notch_width notch_height
puts [format "core %.2f x %.2f um, notch %.2f x %.2f um" $core_width $core_height $notch_width $notch_height]
if {abs($core_width / $core_height - $aspect_ratio) > 0.02 * $aspect_ratio} {
  fail [format "aspect ratio %.3f, not %.3f" [expr {$core_width / $core_height}] $aspect_ratio]
}
if {abs($notch_width / $core_width - $notch_width_fraction) > 0.01 || abs($notch_height / $core_height - $notch_height_fraction) > 0.01} {
  fail [format "notch is %.3f of the width and %.3f of the height" [expr {$notch_width / $core_width}] [expr {$notch_height / $core_height}]]
}

# utilization over the notched core, and cells per region
set region_cells [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$inst getGroup] ne "NULL"} {
    set group [[$inst getGroup] getName]
    if {![dict exists $region_cells $group]} {
      dict set region_cells $group 0.0
    }
    dict set region_cells $group [expr {[dict get $region_cells $group] + $area}]
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    fail "[$inst getName] is not placed"
  }
}
set utilization [core_utilization]
puts [format "utilization %.1f%% over the notched core" [expr {100 * $utilization}]]
if {$utilization < $core_utilization - 0.01 || $utilization > $core_utilization + 0.12} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization - 1}] \
    [expr {100 * $core_utilization + 12}]]
}

set halo [expr {round($macro_halo * $dbu)}]
foreach region [$block getRegions] {
  set name [$region getName]
  if {![string match row* $name]} {
    continue
  }
  set placeable 0.0
  foreach box [$region getBoundaries] {
    set placeable [expr {$placeable + [box_area $box]}]
    foreach macro $macros {
      set mbox [$macro getBBox]
      set placeable [expr {$placeable - [overlap [expr {[$mbox xMin] - $halo}] [expr {[$mbox yMin] - $halo}] \
        [expr {[$mbox xMax] + $halo}] [expr {[$mbox yMax] + $halo}] $box]}]
    }
  }
  set density [expr {[dict get $region_cells $name] / $placeable}]
  puts [format "%-5s density %.1f%%" $name [expr {100 * $density}]]
  if {abs($density - $region_density) > 0.06} {
    fail [format "$name density %.1f%%, not within 6 points of %.0f%%" [expr {100 * $density}] [expr {100 * $region_density}]]
  }
}
# a loader strip, a central block and one stripe for each bank
set banks 0
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeram_256x128"} {
    incr banks
  }
}
if {[llength [$block getRegions]] != $banks + 2} {
  fail "[llength [$block getRegions]] regions, not [expr {$banks + 2}]"
}

# keep-outs: no row and no cell within the halo of a macro
foreach macro $macros {
  set mbox [$macro getBBox]
  set x1 [expr {[$mbox xMin] - $halo + 1}]
  set y1 [expr {[$mbox yMin] - $halo + 1}]
  set x2 [expr {[$mbox xMax] + $halo - 1}]
  set y2 [expr {[$mbox yMax] + $halo - 1}]
  foreach row [$block getRows] {
    if {[overlap $x1 $y1 $x2 $y2 [$row getBBox]] > 0} {
      fail "row [$row getName] enters the keep-out of [$macro getName]"
      break
    }
  }
}

# macros: banks in one line, even rows upright and odd rows mirrored, stores standing with their pin
# edges facing each other (the program store mirrored on the west, the result store upright on the east)
set bank_bottoms {}
foreach macro $macros {
  set name [$macro getName]
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  if {$master eq "fakeram_256x128"} {
    regexp {^gen_row\\?\[(\d+)\\?\]\.} $name -> row
    set wanted [expr {$row % 2 ? "MY" : "R0"}]
    lappend bank_bottoms [[$macro getBBox] yMin]
    set region [$block findRegion row$row]
    set inside 0
    foreach box [$region getBoundaries] {
      if {[[$macro getBBox] xMin] >= [$box xMin] && [[$macro getBBox] xMax] <= [$box xMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      fail "$name lies outside the stripe of row $row"
    }
  } elseif {$master eq "fakeram7_256x32"} {
    set wanted MY
  } else {
    set wanted R0
  }
  if {$orient ne $wanted} {
    fail "$name is $orient, not $wanted"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "$name is not fixed"
  }
}
if {[llength [lsort -unique $bank_bottoms]] != 1} {
  fail "banks are not in one line"
}

# pins: pixel stream on the west edge, the rest on the south edge, on the layers of their edge
foreach message [misplaced_pins $west_pins $west_pin_layers $south_pin_layers] {
  fail $message
}

# layers: signal wires and pins up to M7, M8 and M9 carry the supply only
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] in $power_layers} {
        fail "signal net [$net getName] has a wire on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach layer $power_layers {
  set found 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "no supply strap on $layer"
  }
}

# scan chains: walk each from scan_in to scan_out
set chains [scan_chains $scan_chains]
foreach message [dict get $chains broken] {
  fail $message
}
set lengths [dict get $chains lengths]
set element_count [dict get $chains elements]
set lockups [dict get $chains lockups]
set total [tcl::mathop::+ {*}$lengths]
puts "scan chains $lengths, $total of $element_count scan flops, $lockups lockup latch"
if {[llength $lengths] == $scan_chains && $total > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  if {[tcl::mathfunc::min {*}$lengths] < (1.0 - $scan_balance) * $longest} {
    fail "scan chains out of balance: $lengths"
  }
}
if {$total != $element_count} {
  fail "chains hold $total of $element_count scan flops"
}
if {$lockups != 1} {
  fail "$lockups lockup latches, not 1"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
