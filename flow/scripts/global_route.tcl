set ::clock_tree_built 1
set checkpoint 8_cts.odb
source [file dirname [file normalize [info script]]]/load.tcl
source $script_dir/regions.tcl
source $script_dir/../route_settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# rail vias, thinned before the router reads them (thin_rail_vias.tcl)
source $script_dir/thin_rail_vias.tcl
lassign [thin_rail_vias $block $rail_via_pitch] rail_arrays rail_cuts_before rail_cuts_after
set handle [open $report_dir/global_route_rail_vias.txt w]
puts $handle "M1-M2 rail via arrays rebuilt at $rail_via_pitch um: $rail_arrays arrays, $rail_cuts_before V1 cuts before, $rail_cuts_after after"
close $handle

# One tie cell for each constant load
# Synthesis leaves one tie cell for each constant, however far apart its loads lie: the NEWS inputs at the
# array's edges hang on a TIELOx1 with 128 loads over 435 um of half-perimeter (row 5's south edge) and on
# six with 24 loads over 97 to 178 um (each row's west edge), counted on 7_dpl.odb. The resizer's drive
# repair does not buffer tie nets, and their loads read 1.3 to 2.2 ns of slew against 320 ps: they are the
# slew misses that every routed database carried (232 pins at sign-off on eco-6z2, the worst 1.36 ns at an
# AO22 input in row 0). Each load gets a tie cell of its own beside it, legalized here.
set tie_masters {}
set ties_before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    incr ties_before
    if {$master ni $tie_masters} {
      lappend tie_masters $master
    }
  }
}
foreach master $tie_masters {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  set lib_pin [lindex [get_lib_pins */$master/$port] 0]
  if {$lib_pin eq ""} {
    error "no Liberty pin for $master/$port"
  }
  repair_tie_fanout -separation 0.5 $lib_pin
}
set ties_after 0
set tie_fanout_max 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr ties_after
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tie_fanout_max [expr {max($tie_fanout_max, [llength [[$iterm getNet] getITerms]] - 1)}]
      }
    }
  }
}
set saved_regions [lift_regions]
detailed_placement
check_placement -verbose
restore_regions $saved_regions
set handle [open $report_dir/global_route_ties.txt w]
puts $handle "tie cells $ties_before before, $ties_after after (masters $tie_masters), largest fanout of a tie cell now $tie_fanout_max"
close $handle

# setup repair before routing, with placement parasitics
# On the standing stores' tree (hold-6u) six endpoints missed setup by up to 52.2 ps, led by a row's operand
# base register that fans out to all eight PEs of its row through a chain of two slew buffers. A trial of the
# resizer on that database mended them in seven moves (one buffer removed, five gates resized). The repair
# runs here, where the parasitics are the placement's, so that no buffer reroutes; its moves are legalized
# before the router starts.
if {$route_presetup_repair} {
  estimate_parasitics -placement
  set presetup_before [sta::worst_slack -max -corner ss]
  unset_dont_use *_ASAP7_75t_SL
  unset_case_analysis [get_ports scan_en]
  repair_timing -setup -setup_margin 0 -verbose
  set_case_analysis 0 [get_ports scan_en]
  set saved_regions [lift_regions]
  detailed_placement
  check_placement -verbose
  restore_regions $saved_regions
  set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL* *_ASAP7_75t_SL}
  set_dont_use $dont_use_cells
  estimate_parasitics -placement
  set handle [open $report_dir/global_route_presetup.txt w]
  puts $handle [format "setup repair before routing, placement parasitics: setup wns ss %.1f ps before, %.1f ps after legalization, tns %.1f ps; hold wns ff %.1f ps, ss %.1f ps" \
    $presetup_before [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
    [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]
  close $handle
}

# layers
set top_layer [lindex $signal_layers end]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_route_bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock wiring at double spacing on the clock layers, on the nets that drive other tree cells
# The tree stage gives every clock net its own rule. At full size that left 8,687 ruled nets, and global
# routing then spent its extra iterations on overflow that only taking rules off could remove (a trial
# with the tree's rules dropped by the router itself ended clean after 53 were taken off). Leaf nets, whose
# every load is a register, a clock gate or an SRAM clock pin, lie within one cluster of 25 um, so they
# lose their rule here; the nets above them keep one. On the standing stores' floorplan the router still took
# the rule off nets one or two at a time, each after five passes (40 in a first trial on hold-6u that was
# stopped after 20 minutes, 11 in 23 passes in a second), nearly all of them the root nets of the loader's
# gated pair clocks: 64 nets of three pins spanning about 70 um each in the loader's narrow stripe. With no
# rule on any clock net the same database routed without overflow in 1.5 minutes (gr-nondr). Unless the
# route settings say otherwise (clock_rule_below_gates), the nets below a clock gate therefore lose the rule
# too, and the tree from the clock ports to the gates and to the free flip-flops' leaves keeps it.
# Every ruled net is given this stage's rule, replacing the tree's, whose double width on every layer the
# detailed router could not join to the vias without breaking the rectangle-only rule (drt-6u).
set widths {}
set spacings {}
foreach layer [lrange $signal_layers [lsearch $signal_layers $clock_route_bottom_layer] end] {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer [expr {$clock_rule_width_factor * [$tech_layer getWidth] / $dbu}]
  lappend spacings $layer [expr {$clock_rule_spacing_factor * [$tech_layer getSpacing] / $dbu}]
}
create_ndr -name clock_upper -width $widths -spacing $spacings
set clock_rule [$block findNonDefaultRule clock_upper]
set clock_nets 0
set ruled_nets 0
set leaf_nets 0
set gated_nets 0
# 1 when a clock net is driven from the output of a clock gate, directly or through buffers and inverters
proc below_gate {net} {
  global below_gate_memo
  set name [$net getName]
  if {[info exists below_gate_memo($name)]} {
    return $below_gate_memo($name)
  }
  set below_gate_memo($name) 0
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set result 1
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set result [below_gate [$input getNet]]
          break
        }
      }
    }
    break
  }
  set below_gate_memo($name) $result
  return $result
}
foreach net [sta::find_all_clk_nets] {
  incr clock_nets
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set drives_tree 1
      break
    }
  }
  if {!$drives_tree} {
    $net setNonDefaultRule NULL
    incr leaf_nets
  } elseif {!$clock_rule_below_gates && [below_gate $net]} {
    $net setNonDefaultRule NULL
    incr gated_nets
  } else {
    $net setNonDefaultRule $clock_rule
    incr ruled_nets
  }
}

# global route
# Congestion is allowed through the router so that its report and usage table are written. Any overflow
# then stops the stage below.
proc route_and_count {report_file title args} {
  global report_dir
  utl::teeStringBegin
  global route_congestion_iterations
  global_route -congestion_report_file $report_file -allow_congestion -verbose \
    -congestion_iterations $route_congestion_iterations {*}$args
  set messages [utl::teeStringEnd]
  if {![regexp {Final congestion report:\n(.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*\n)} $messages \
      -> table horizontal vertical overflow]} {
    error "no overflow total found in the global route log"
  }
  set handle [open $report_dir/global_route_usage.txt a]
  puts $handle "$title\n$table"
  close $handle
  return $overflow
}

file delete $report_dir/global_route_usage.txt
set first_overflow [route_and_count $report_dir/global_route_congestion.rpt "after the tree"]
if {$first_overflow > 0} {
  error "global route overflows by $first_overflow, see $report_dir/global_route_congestion.rpt"
}

# timing from the global routes
estimate_parasitics -global_routing
set before [list [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
  [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]

# drive, setup and hold repair at both corners, then legalization and a new route for the nets that moved
# scan_en is left free, so that the shift paths into each scan input get hold repair too. SLVT stays
# allowed within its share. Legalizing a thousand hold buffers leaves new misses, so a second round
# repairs those without the margin, which would otherwise keep the repair busy on endpoints it cannot mend.
source $script_dir/hold_fix.tcl
source $script_dir/stripe_return.tcl
file delete $report_dir/global_route_hold_fix.txt
proc repair_round {round title hold_margin} {
  global route_setup_repair report_dir outside cts_hold_setup_margin
  # The router must see every edit from the start: begun after them, it crashed in legalization on the nets
  # that the repair had added (grt-9, first try).
  global_route -start_incremental
  unset_dont_use *_ASAP7_75t_SL
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  set_dont_use {HB*xp67_ASAP7_75t_SL}
  unset_case_analysis [get_ports scan_en]
  repair_design
  if {$route_setup_repair} {
    repair_timing -setup -setup_margin 0
  }
  # bulk delay cells first (hold_fix.tcl), then the resizer for what is left
  lassign [hold_fix_round $round $hold_margin $cts_hold_setup_margin 60000] endpoints chains cells limited skipped
  set handle [open $report_dir/global_route_hold_fix.txt a]
  puts $handle "$title: $endpoints endpoints within $hold_margin ps of hold at SS or FF; $chains chains of $cells delay cells; $limited chains shortened and $skipped endpoints left for setup"
  close $handle
  estimate_parasitics -global_routing
  # A delay cell stepped down inside the incremental route leaves its nets without global-route parasitics,
  # and repair_timing then stops with EST-0104 (grt-11). The steps and the hold repair after them are judged
  # on placement parasitics instead, and the global-route parasitics return after the route below.
  set trimmed [hold_fix_trim $cts_hold_setup_margin 4 -placement]
  set handle [open $report_dir/global_route_hold_fix.txt a]
  puts $handle "  cells stepped down where setup could not carry them: $trimmed"
  close $handle
  repair_timing -hold -hold_margin $hold_margin -verbose
  set_case_analysis 0 [get_ports scan_en]
  set saved_regions [lift_regions]
  detailed_placement
  check_placement -verbose
  set outside [restore_regions $saved_regions]
  # members pushed out of their stripe go back inside it on free sites (stripe_return.tcl)
  set returned [dict merge [return_stripe_members 40] [return_stripe_members 400]]
  set outside "$outside, of which [dict size $returned] set back inside on free sites"
  check_placement -verbose
  set overflow [route_and_count $report_dir/global_route_congestion_repair.rpt $title -end_incremental]
  if {$overflow > 0} {
    error "global route $title overflows by $overflow, see $report_dir/global_route_congestion_repair.rpt"
  }
  estimate_parasitics -global_routing
  return $overflow
}
set overflows [list $first_overflow]
set outside "not legalized here"
if {$route_repair} {
  lappend overflows [repair_round 3 "after the first repair" $route_hold_margin]
  lappend overflows [repair_round 4 "after the second repair" 0]
}

# antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so there is nothing to repair.
# The check stays in, and any violation it finds stops the stage.
set antenna_violations [check_antennas -report_file $report_dir/global_route_antennas.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations with no diode to repair them"
}

# timing at both corners
set handle [open $report_dir/global_route_timing.txt w]
puts $handle "clock nets $clock_nets, leaf nets without a rule $leaf_nets, nets below a clock gate without a rule $gated_nets, given the rule of this stage $ruled_nets ($clock_rule_width_factor x width, $clock_rule_spacing_factor x spacing, $clock_route_bottom_layer and up)"
puts $handle "overflow after the tree and after each repair round: [join $overflows {, }]"
puts $handle [format "after the first route: setup wns %.1f ps, tns %.1f ps, hold wns ff %.1f ps, ss %.1f ps" {*}$before]
foreach corner {ss ff} {
  puts $handle [format "end of stage, %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $handle "max slew violations [sta::max_slew_violation_count], max capacitance [sta::max_capacitance_violation_count]"
puts $handle "cells outside their region after legalization: $outside"
close $handle
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/global_route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  >> $report_dir/global_route_paths.txt

write_db $out_dir/9_grt.odb
