set ::clock_tree_built 1
set checkpoint 8_cts_tree.odb
source [file dirname [file normalize [info script]]]/load.tcl
source $script_dir/regions.tcl
set_max_transition 55 -clock_path [all_clocks]
estimate_parasitics -placement

# setup then hold repair at both corners
# scan_en is left free, so that the shift paths from each flop to the next scan input get hold repair too.
# SLVT stays allowed within its share, and the SRAM inputs need about 50 ps of hold at every corner. At full
# size the setup repair did not finish its first pass in 25 minutes, so it runs only where the settings ask
# for it (cts_setup_repair), and the global-route stage repairs again.
unset_dont_use *_ASAP7_75t_SL
# The platform's names bar the delay cells (HB*xp67), which give a hold buffer several times the delay of a
# BUFx2 at the same area, so fewer are needed (signoff help closing, asap7 at 20,000 cells and more).
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_dont_use {HB*xp67_ASAP7_75t_SL}
unset_case_analysis [get_ports scan_en]
set saved_regions [lift_regions]
repair_design
if {$cts_setup_repair} {
  repair_timing -setup -setup_margin 0
}

# bulk hold repair by delay cells in two rounds, each legalized and timed again, then the resizer for the rest
source $script_dir/hold_fix.tcl
set handle [open $report_dir/cts_hold_fix.txt w]
foreach round {1 2} {
  lassign [hold_fix_round $round $cts_hold_margin $cts_hold_setup_margin 60000] endpoints chains cells limited skipped
  puts $handle "round $round: $endpoints endpoints within $cts_hold_margin ps of hold at SS or FF; $chains chains of $cells delay cells; $limited chains shortened and $skipped endpoints left for setup"
  flush $handle
  detailed_placement
  estimate_parasitics -placement
  puts $handle "  cells stepped down where setup could not carry them: [hold_fix_trim $cts_hold_setup_margin 4]"
  puts $handle "  after legalization: hold wns ff [format %.1f [sta::worst_slack -min -corner ff]] ps, ss [format %.1f [sta::worst_slack -min -corner ss]] ps, setup wns ss [format %.1f [sta::worst_slack -max -corner ss]] ps"
  flush $handle
}
close $handle
repair_timing -hold -hold_margin $cts_hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
set outside [restore_regions $saved_regions]
source $script_dir/stripe_return.tcl
set returned [dict merge [return_stripe_members 40] [return_stripe_members 400]]
set return_move [expr {$::stripe_return_move / double([[ord::get_db_block] getDbUnitsPerMicron])}]
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
set handle [open $report_dir/cts_timing.txt a]
puts $handle "after repair: setup wns [format %.1f [sta::worst_slack -max -corner ss]] ps, tns [format %.1f [sta::total_negative_slack -max -corner ss]] ps, hold wns ff [format %.1f [sta::worst_slack -min -corner ff]] ps, ss [format %.1f [sta::worst_slack -min -corner ss]] ps"
puts $handle "cells outside their region after legalization: $outside"
puts $handle [format "stripe members set back inside their stripe on free sites: %d, the largest move %.1f um" \
  [dict size $returned] $return_move]
close $handle
report_clock_latency -clocks core_clk >> $report_dir/cts_latency.txt
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/cts_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/cts_hold_paths.txt

write_db $out_dir/8_cts.odb
