set platform $::env(FLOW_HOME)/platforms/asap7
set clock_bottom $::env(CLK_BOTTOM)
set tag $::env(TAG)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach f {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} { read_liberty $f.lib }
read_liberty SEQ.lib
read_verilog trial_syn.v
link_design trial
create_clock -name clk -period 1000 [get_ports clk]
set_thread_count 4
initialize_floorplan -utilization 45 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
source $platform/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
pdngen
global_placement -density 0.6
detailed_placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_buffer BUFx12f_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 25 -balance_levels -apply_ndr none
detailed_placement
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set widths {}; set spacings {}
foreach layer {M4 M5 M6 M7} {
  set tl [$tech findLayer $layer]
  lappend widths $layer [expr {$::env(WIDTH_FACTOR) * [$tl getWidth] / $dbu}]
  lappend spacings $layer [expr {2.0 * [$tl getSpacing] / $dbu}]
}
# ALL_LAYERS=1 takes the tree stage's rule, double width and spacing on every layer
if {$::env(ALL_LAYERS)} {
  create_ndr -name cdu -width {*2} -spacing {*2}
} else {
  create_ndr -name cdu -width $widths -spacing $spacings
}
set rule [$block findNonDefaultRule cdu]
set nr 0; set nl 0
foreach net [sta::find_all_clk_nets] {
  set tree 0
  foreach it [$net getITerms] { if {[$it isInputSignal] && [regexp {^(BUF|INV)} [[[$it getInst] getMaster] getName]]} {set tree 1} }
  if {$tree && $::env(RULE)} { $net setNonDefaultRule $rule; incr nr } else { $net setNonDefaultRule NULL; incr nl }
}
puts "ruled $nr leaf $nl"
set_routing_layers -signal M2-M7 -clock $clock_bottom-M7
foreach {l a} {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.15 M7 0.15} { set_global_routing_layer_adjustment $l $a }
global_route -allow_congestion
detailed_route -output_drc drc_$tag.rpt -droute_end_iter $::env(ITERS) -verbose 0
puts "VIOL $tag [drt::detailed_route_num_drvs]"
