set checkpoint 7_dpl.odb
source [file dirname [file normalize [info script]]]/load.tcl
source $script_dir/regions.tcl
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers. Their
# clock pins are taken off before the tree and hung on a register-tree leaf beside each macro afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# tree on M5, LVT buffers
# Clock-pin slew at the typical corner must stay under 60 ps, so leaf clusters are kept small and the limit
# is set on the clock paths for the tree builder and the net repair.
set_wire_rc -clock -layer M5
set_max_transition 55 -clock_path [all_clocks]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size 16
set cluster_diameter 25
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_buffer BUFx12f_ASAP7_75t_L \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -balance_levels \
  -apply_ndr none -repair_clock_nets

# leaves beside the macros, on buffers that drive flip-flops
proc is_buffer {inst} {
  return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
}
proc clock_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
          continue
        }
        set output [$inst findITerm Y]
        set output_net [$output getNet]
        if {$output_net eq "NULL"} {
          continue
        }
        lappend next $output_net
        foreach load [$output_net getITerms] {
          if {[$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            lappend leaves [list $inst $output_net]
            break
          }
        }
      }
    }
    set frontier $next
  }
  return $leaves
}
set handle [open $report_dir/cts_macros.txt w]
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net $root
  set best_distance -1
  foreach leaf [clock_leaves $root] {
    lassign $leaf inst net
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
  puts $handle "[[$iterm getInst] getName] on [$best_net getName], [format %.1f [expr {$best_distance / 1000.0}]] um from the leaf buffer"
}
close $handle

# propagated clocks; the SDC is read again so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $script_dir/../sdc/pea_func.sdc
estimate_parasitics -placement

# Clock leaves whose flip-flops span more than 60 um get a second leaf buffer (clock_split.tcl), here
# rather than in the ECO, so that the hold repairs of this stage, of global routing and of the ECO see
# the split leaves as built and, in the ECO, as routed. In eco-6z2 the split was made on the routed
# database, its new nets were timed on placement estimates there, and hold at FF read -48.3 ps after
# extraction behind the split leaves. Every leaf over the span is split, whatever its estimated slew (the
# 110 transpose-pair leaves of the loader, about 80 um tall in its narrow stripe; 106 of them were over
# 40 ps at SS when routed).
source $script_dir/clock_split.tcl
set split_buffers [split_clock_leaves -1 60]
set handle [open $report_dir/cts_clock_split.txt w]
puts $handle "clock leaves split (sinks over 60 um): [llength $split_buffers]"
foreach line $::clock_split_report {
  puts $handle "  $line"
}
close $handle

# legalize the tree
set saved_regions [lift_regions]
detailed_placement
restore_regions $saved_regions
estimate_parasitics -placement
set handle [open $report_dir/cts_timing.txt w]
puts $handle "after tree: setup wns [format %.1f [sta::worst_slack -max -corner ss]] ps, tns [format %.1f [sta::total_negative_slack -max -corner ss]] ps, hold wns ff [format %.1f [sta::worst_slack -min -corner ff]] ps, ss [format %.1f [sta::worst_slack -min -corner ss]] ps"
close $handle
report_clock_latency -clocks core_clk > $report_dir/cts_latency.txt

# non-default rule for the clock wiring, double width and spacing
create_ndr -name clock_double -width {*2} -spacing {*2}
assign_ndr -ndr clock_double -all_clocks

write_db $out_dir/8_cts_tree.odb
