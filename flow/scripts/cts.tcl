set checkpoint 7_dpl.odb
source [file dirname [file normalize [info script]]]/load.tcl
source $script_dir/regions.tcl
source $script_dir/clock_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_cells {}
set ::clock_tree_levels [dict create]
set ::clock_gate_copies 0
set ::clock_macro_leaves {}
set start_time [clock seconds]

# leaf drivers of the core clock, by region
# The clock gates drive their flip-flops directly, and the free flip-flops get leaf buffers sized to the
# same arrival, so no delay buffer balances one branch against another. The SRAM clock pins join the free
# flip-flops around them, so that each macro is clocked from a leaf beside its pin, as late as the
# flip-flops.
set gate_max_sinks 16
set gate_max_span [expr {40 * $dbu}]
set leaf_max_sinks 16
set leaf_max_span [expr {20 * $dbu}]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [clock_sinks $clock_net] gates registers
set region_boxes [clock_region_boxes $block]
set leaf_drivers [dict create]
foreach driver [clock_gate_leaves $gates $gate_max_sinks $gate_max_span] {
  lassign [clock_pin_point [clock_output $driver]] x y
  dict lappend leaf_drivers [clock_region_at $region_boxes $x $y] $driver
}
set registers_by_region [dict create]
foreach iterm $registers {
  lassign [clock_pin_point $iterm] x y
  dict lappend registers_by_region [clock_region_at $region_boxes $x $y] [list $x $y $iterm]
}
dict for {region points} $registers_by_region {
  foreach buffer [clock_leaf_buffers $points clkbuf_leaf_$region BUFx5_ASAP7_75t_L $leaf_max_sinks $leaf_max_span] {
    dict lappend leaf_drivers $region $buffer
  }
}

# tree below each tap
# Every region gets the same depth, that of the region with the most leaf drivers a tile, so that every
# flip-flop sits behind the same number of stages.
set tile_max_loads 32
set tree_depth 0
dict for {region drivers} $leaf_drivers {
  set depth [expr {int(ceil(log([llength $drivers] / double($tile_max_loads)) / log(2)))}]
  set tree_depth [expr {max($tree_depth, $depth)}]
}
set taps [dict create]
dict for {region drivers} $leaf_drivers {
  set points [lmap driver $drivers {list {*}[clock_pin_point [clock_input $driver]] [clock_input $driver]}]
  set tree [clock_bisect $points $tree_depth]
  dict set taps $region [clock_subtree $tree clkbuf_${region}_t BUFx16f_ASAP7_75t_L 0]
}

# lines from the root to the taps
# Every line has the length of the longest direct one and the same number of equal segments; the shorter
# ones take a detour through their repeaters, kept off the macros.
set line_max_segment [expr {120 * $dbu}]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
set root [clock_buffer clkbuf_root BUFx24_ASAP7_75t_L $root_x $root_y]
[clock_input $root] connect $clock_net
set line_length 0
dict for {region tap} $taps {
  lassign $tap - x y
  set line_length [expr {max($line_length, [clock_distance $root_x $root_y $x $y])}]
}
set line_segments [expr {int(ceil($line_length / double($line_max_segment)))}]
set allowed [concat {*}[dict values $region_boxes]]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] \
      [expr {[$box yMax] + $dbu}]]
  }
}
dict for {region tap} $taps {
  lassign $tap tap_inst x y
  set corners [clock_line_points [list $root_x $root_y] [list $x $y] $line_length $line_segments $allowed $blocked]
  set driver $root
  set number 0
  foreach point [concat [list [list $root_x $root_y]] $corners] {
    set repeater [clock_buffer clkbuf_line_${region}_$number BUFx16f_ASAP7_75t_L {*}$point]
    clock_drive $driver [list [clock_input $repeater]]
    set driver $repeater
    incr number
  }
  clock_drive $driver [list [clock_input $tap_inst]]
}
if {[llength [$clock_net getITerms]] != 1} {
  error "cts: the core clock pin still drives [expr {[llength [$clock_net getITerms]] - 1}] pins beside the root"
}

# fabric clock: a root beside its pin drives its gates and one leaf buffer directly
set fabric_port [$block findBTerm hclk]
set fabric_net [$fabric_port getNet]
lassign [clock_sinks $fabric_net] fabric_gates fabric_registers
set fabric_drivers [clock_gate_leaves $fabric_gates $gate_max_sinks $gate_max_span]
set points [lmap iterm $fabric_registers {list {*}[clock_pin_point $iterm] $iterm}]
lappend fabric_drivers {*}[clock_leaf_buffers $points clkbuf_leaf_hclk BUFx5_ASAP7_75t_L $leaf_max_sinks $leaf_max_span]
set pin_box [[lindex [$fabric_port getBPins] 0] getBBox]
set fabric_root [clock_buffer clkbuf_root_hclk BUFx12f_ASAP7_75t_L [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]]
clock_drive $fabric_root [lmap driver $fabric_drivers {clock_input $driver}]
[clock_input $fabric_root] connect $fabric_net

# every gate starts at a middle size, so that the leaf drivers' first arrivals are of the kind that sizing
# will aim at
set middle_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach driver [concat {*}[dict values $leaf_drivers] $fabric_drivers] {
  if {[string match ICG* [[$driver getMaster] getName]]} {
    $driver swapMaster $middle_gate
  }
}

# legalize; members pushed out of their stripe go back inside it (stripe_return.tcl) before the sizing
set saved_regions [lift_regions]
detailed_placement
restore_regions $saved_regions
source $script_dir/stripe_return.tcl
set returned [dict merge [return_stripe_members 40] [return_stripe_members 400]]

# propagated clocks; the SDC is read again so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $script_dir/../sdc/pea_func.sdc
estimate_parasitics -placement
set build_time [expr {[clock seconds] - $start_time}]

# sizing of the tiles and the leaf drivers
# The levels above the tiles drive two equal subtrees each and keep one size. Each tile driver and then
# each leaf driver is sized so that the mean arrival at what it drives comes nearest one target, which only
# the slowest tenth cannot reach: the SS arrival that 90% of them can meet at their fastest. Clock-pin slew
# at TT must stay under 60 ps and grows after routing, and SS slews run about 1.5 times TT, so the leaf
# drivers are held to 65 ps at SS.
set tile_masters {{BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}}
set leaf_masters {
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}
set handle [open $report_dir/cts_tree.txt w]
estimate_parasitics -placement
set tiles [dict get $::clock_tree_levels $tree_depth]
set target [clock_fit $tiles $tile_masters 0.9 60]
puts $handle [format "tile drivers: %d, sized to %.1f ps at the leaf drivers" [llength $tiles] $target]
set core_drivers [concat {*}[dict values $leaf_drivers]]
estimate_parasitics -placement
set target [clock_fit $core_drivers $leaf_masters 0.9 65]
puts $handle [format "core leaf drivers: %d, sized to %.1f ps at the flip-flops" [llength $core_drivers] $target]
estimate_parasitics -placement
set target [clock_fit $fabric_drivers $leaf_masters 0.5 65]
puts $handle [format "fabric leaf drivers: %d, sized to %.1f ps at the flip-flops" [llength $fabric_drivers] $target]
set sizing_time [expr {[clock seconds] - $start_time - $build_time}]

# legalize what the sizing widened, and set members back inside their stripe again
set saved_regions [lift_regions]
detailed_placement
restore_regions $saved_regions
set returned [dict merge $returned [return_stripe_members 40] [return_stripe_members 400]]
check_placement -verbose
estimate_parasitics -placement

# structure and cells
puts $handle "clock gates [llength $gates] and [llength $fabric_gates] with $::clock_gate_copies copies"
puts $handle [format "stripe members set back inside their stripe on free sites: %d, the largest move %.1f um" \
  [dict size $returned] [expr {$::stripe_return_move / double($dbu)}]]
dict for {region drivers} $leaf_drivers {
  lassign [dict get $taps $region] tap x y
  puts $handle [format "  %s: %d leaf drivers, tap %s at (%.1f, %.1f) um" $region [llength $drivers] [$tap getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $handle [format "lines: %d from the root, %.1f um each in %d segments; tree depth below the taps %d" \
  [dict size $taps] [expr {$line_length / double($dbu)}] $line_segments $tree_depth]
set masters [dict create]
foreach inst [lsort -unique [concat $::clock_tree_cells $core_drivers $fabric_drivers]] {
  dict incr masters [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  puts $handle "  $master [dict get $masters $master]"
}
puts $handle "build $build_time s, sizing $sizing_time s"
close $handle
set handle [open $report_dir/cts_macros.txt w]
puts $handle [join $::clock_macro_leaves \n]
close $handle
set handle [open $report_dir/cts_timing.txt w]
puts $handle "after tree: setup wns [format %.1f [sta::worst_slack -max -corner ss]] ps, tns [format %.1f [sta::total_negative_slack -max -corner ss]] ps, hold wns ff [format %.1f [sta::worst_slack -min -corner ff]] ps, ss [format %.1f [sta::worst_slack -min -corner ss]] ps"
close $handle
report_clock_latency -clocks core_clk > $report_dir/cts_latency.txt

write_db $out_dir/8_cts_tree.odb
