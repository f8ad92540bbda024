set core_period 1111
set host_period 2500

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $host_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# functional mode keeps the scan multiplexers and clock-gate test enables off
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data[*] res_last}]

source /opt/signoff/sdc.tcl

# pixel stream, frame buffer at the west edge
set core_outside [at_mean_arrival core_clk]
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_last}]
set_input_delay {*}$core_outside -max 445 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 445 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pix_ready]

# result stream, host interface across the die
set result_outputs [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core_outside -max 555 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 555 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# AHB-Lite and interrupt; hresetn is released on hclk and timed like an AHB input
set host_outside [at_mean_arrival hclk]
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$host_outside -max 1100 $host_inputs
set_input_delay {*}$host_outside -min 0 $host_inputs
set_output_delay {*}$host_outside -max 1100 $host_outputs
set_output_delay {*}$host_outside -min 0 $host_outputs

# clock-domain crossings
# The toggle handshake and its held fields cross through pea_sync in both directions. Each path is bounded
# to one core period, which is shorter than the two-flop synchronizer delay that qualifies the held fields.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold has no meaning between asynchronous clocks; the synchronizers resolve any overlap.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# core reset
# core_rst_n is asynchronous and reaches only pea_reset_sync, whose release is synchronous. Its assertion is
# bounded to one core period, and it has no hold relation to any clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# scan ports
# The scan ports have no functional budget and carry no data while scan_en is low. They are bounded to the
# shift period, so that the chain heads and tails stay constrained, and have no hold relation.
set_max_delay 10000 -from [get_ports {scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
