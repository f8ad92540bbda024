set shift_period 10000

# clocks
# Both clocks come from the tester at the same edge in shift, so they are timed together: the chain that
# starts on hclk flops and continues on core_clk flops is checked through its lockup latch.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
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

# shift mode selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {res_valid res_data[*] res_last}]

source /opt/signoff/sdc.tcl

# scan chains, timed against core_clk since both clocks share the tester edge
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# functional ports
# The functional ports have no budget in shift, where the flops take their scan inputs. They are bounded
# to the shift period, so that the registers at the pins stay constrained, and have no hold relation.
set functional_inputs [get_ports {pix_valid pix_data[*] pix_last res_ready ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set functional_outputs [get_ports {pix_ready res_valid res_data[*] res_last ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_max_delay $shift_period -from $functional_inputs
set_max_delay $shift_period -to $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to $functional_outputs

# core reset
# core_rst_n is asynchronous and reaches only pea_reset_sync, whose release is synchronous. Its assertion is
# bounded to one shift period, and it has no hold relation to any clock.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# the D pins of the edge-triggered registers on one clock
proc data_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock -cells]] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

# clock-domain crossings
# The functional crossings between hclk and core_clk end on D pins, which the flops do not capture while
# scan_en is high: every flop then takes its scan input. The only path that shifts across the two clocks is
# the chain's own, through the lockup latch into a scan input, and it keeps its hold check. Hold is not
# checked from either clock into the other's D pins; their setup stays bounded by the shift period.
set_false_path -hold -from [get_clocks hclk] -to [data_pins core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [data_pins hclk]
