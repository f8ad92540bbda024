set ::clock_tree_built 1
# Round 1 edits the routed database; round 2 (ECO_ROUND=2) edits round 1's, with round 1's extracted
# parasitics for every net that it keeps, and ends at once with a copy where nothing is left to mend.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round ni {1 2}} {
  error "ECO_ROUND is $eco_round, not 1 or 2"
}
set eco_in [dict get {1 10_drt 2 11_eco} $eco_round]
set eco_out [dict get {1 11_eco 2 12_eco} $eco_round]
set eco_tag [dict get {1 eco 2 eco2} $eco_round]
set checkpoint $eco_in.odb
source [file dirname [file normalize [info script]]]/load.tcl
source $script_dir/regions.tcl
source $script_dir/../route_settings.tcl
source $script_dir/../eco_settings.tcl
source $script_dir/fill.tcl
set block [ord::get_db_block]

# layers as in global routing
set top_layer [lindex $signal_layers end]
set_routing_layers -signal $route_bottom_layer-$top_layer -clock $clock_route_bottom_layer-$top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}


# masters and connections before the edit
set old_masters {}
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [[$inst getMaster] getName]
}
proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set old_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_nets [$net getName] [connections $net]
  }
}


# Port buffers. Every port that switches meets one buffer: an input's loads and an output's driver. Ports
# whose net touches other logic (74 on the routed database: AHB inputs, pixel inputs, scan ports and the core
# reset) get a BUFx2 beside their pin, made in the database so that the port keeps its own net. Done ahead of
# the parasitics, so that the estimator starts from the edited netlist.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set power [$block findNet VDD]
set ground [$block findNet VSS]
proc is_buffer {iterm} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
}
set core [$block getCoreArea]
set margin 2000
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk hclk}} {
    continue
  }
  set inputs {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    } else {
      lappend inputs $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set moving $inputs
    set needed 0
    foreach iterm $inputs {
      if {![is_buffer $iterm]} { set needed 1 }
    }
  } else {
    if {[llength $drivers] != 1 || [regexp {^TIE} [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      continue
    }
    set moving [concat $drivers $inputs]
    set needed [expr {![is_buffer [lindex $drivers 0]] || [llength $inputs] > 0}]
  }
  if {!$needed} {
    continue
  }
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  [$buffer findITerm VDD] connect $power
  [$buffer findITerm VSS] connect $ground
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$bterm getName]
}

# The placement gives the estimate for nets that the repair changes, and the extracted parasitics replace
# it for every net as routed. With estimates from the global routes, each inserted buffer would reroute
# its nets at once, which at full size took minutes for a few hundred buffers.
# Fillers go before any parasitics are estimated: deleted afterwards, they leave the estimator with nets to
# update, and repair_design then stops (EST-0104, inconsistent parasitics state).
remove_fillers
# Stripe members outside their stripe go back inside it, on free sites (stripe_return.tcl), once the fillers
# are out; they are legal there and stay locked with the unchanged cells, and their nets are routed again.
# Within 40 rows (10.8 um) a free run was found for 511 of the 517 on the routed database; the narrow
# loader stripe at the west edge needs a wider search for the last six.
source $script_dir/stripe_return.tcl
set moved_cells [dict merge [return_stripe_members 40] [return_stripe_members 400]]
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/$eco_in.spef
}

# scan_en is left free as in the earlier repairs, so that shift hold counts too
unset_dont_use *_ASAP7_75t_SL
unset_case_analysis [get_ports scan_en]
# The scan ports take their shift-mode budgets (as the shift SDC gives them), so that the paths from each
# scan input to its chain's first flop get hold repair too: the first whole sign-off run found 12 such inputs
# short by up to 91 ps at SS in shift. The functional SDC leaves them without a hold relation.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

proc violations {} {
  return [list [expr {min([sta::worst_slack -max -corner ss], [sta::worst_slack -max -corner ff])}] \
    [expr {min([sta::worst_slack -min -corner ss], [sta::worst_slack -min -corner ff])}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before [violations]
lassign $before setup_slack hold_slack slew_count capacitance_count

set handle [open $report_dir/$eco_tag.txt w]
puts $handle [format "before: setup wns %.1f ps, hold wns %.1f ps, slew %d, capacitance %d" {*}$before]
puts $handle "port buffers [llength $port_buffers]: $port_buffers"
puts $handle [format "stripe members set back inside their stripe on free sites: %d, the largest move %.1f um" \
  [dict size $moved_cells] [expr {$::stripe_return_move / double([$block getDbUnitsPerMicron])}]]
# Clock leaves of the loader's pair clocks get a second leaf buffer (clock_split.tcl). The limit is read at SS
# on the routed parasitics: the worst leaf read 92.2 ps at SS where sign-off read 83.1 ps at TT against its
# 60 ps clock-pin limit, so 40 ps at SS keeps about 20 ps from the limit. Spans over 60 um are the 110
# transpose-pair leaves, each about 80 um tall in the narrow loader stripe, and no other clock leaf.
source $script_dir/clock_split.tcl
set split_buffers [split_clock_leaves $eco_clock_split_slew $eco_clock_split_span $eco_tile_split_slew]
puts $handle "clock leaves split (worst clock-pin slew over $eco_clock_split_slew ps, sinks over $eco_clock_split_span um; tiles over $eco_tile_split_slew ps at their loads): [llength $split_buffers]"
foreach line $::clock_split_report {
  puts $handle "  $line"
}
# The split leaves the estimator with nets to update, and repair_design would stop on it (EST-0104): the
# parasitics are estimated and read again, before the clock drivers below are timed.
if {[llength $split_buffers] > 0} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/$eco_in.spef
  }
}
# Clock gates whose flip-flops read a slow edge at SS get a copy for the far half of them (clock_split.tcl),
# timed after the leaves' split, and the parasitics are estimated and read again after any copy likewise.
set gate_copies [split_clock_gates $eco_gate_split_slew]
puts $handle "clock gates copied (worst flip-flop clock-pin slew over $eco_gate_split_slew ps at SS): [llength $gate_copies]"
foreach line $::clock_gate_split_report {
  puts $handle "  $line"
}
if {[llength $gate_copies] > 0} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/$eco_in.spef
  }
}
lappend split_buffers {*}$gate_copies
# The clock gate or leaf buffer that drives a flip-flop clock pin over eco_clock_pin_slew ps at SS takes the
# next drive strength of its kind, in place. Sign-off holds clock-pin slew to 60 ps at TT, which the flow does
# not time; on run 12 the one pin over it (60.1 ps) sat on a loader pair clock from an ICGx4.
set clock_pin_resized {}
set resize_lines {}
if {$eco_clock_pin_slew >= 0} {
  set ladders {
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  }
  set slow_drivers [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if {$pin eq ""} {
      error "eco: no timing pin for [$inst getName]/CLK"
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $eco_clock_pin_slew} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set name [[$driver getInst] getName]
        if {![dict exists $slow_drivers $name] || [dict get $slow_drivers $name] < $slew} {
          dict set slow_drivers $name $slew
        }
      }
    }
  }
  dict for {name slew} $slow_drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
      lappend resize_lines "  [string map {\\ {}} $name]: $master not resized"
      continue
    }
    set next ""
    foreach ladder $ladders {
      set at [lsearch -exact $ladder $kind]
      if {$at >= 0 && $at < [llength $ladder] - 1} {
        set next [lindex $ladder [expr {$at + 1}]]$suffix
      }
    }
    if {$next eq "" || [[ord::get_db] findMaster $next] eq "NULL"} {
      lappend resize_lines [format "  %s: %s, %.1f ps, no larger master" [string map {\\ {}} $name] $master $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $next]
    lappend clock_pin_resized $name
    lappend resize_lines [format "  %s: %s to %s, worst clock-pin slew %.1f ps" [string map {\\ {}} $name] $master $next $slew]
  }
}
puts $handle "clock drivers resized for flip-flop clock-pin slew over $eco_clock_pin_slew ps at SS: [llength $clock_pin_resized]"
foreach line $resize_lines {
  puts $handle $line
}
# Leaf drivers of late clock pins. The tree stage sizes each clock gate and leaf buffer to one arrival on
# placement estimates; once routed, some reach their registers or SRAM late. On drt-13 the latest clock pin
# (gen_row[4]'s SRAM, 359.4 ps at SS) and a flip-flop on the same leaf (357.9 ps) hung on a BUFx8, and a
# BUFx12f there gave 342.0 and 340.7 ps, while a BUFx24 gave 347.1. A gate or leaf buffer with a clock pin
# later than eco_clock_late_ps at SS (the estimator's arrival on the routed parasitics) therefore tries each
# larger master of its kind and keeps the one whose latest clock pin is earliest, if that is at least 1 ps
# earlier; negative tries none.
proc latest_clock_load {driver_inst} {
  set latest 0.0
  foreach out [$driver_inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "eco: no timing pin for $name"
      }
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}
set late_resized {}
set late_lines {}
if {$eco_clock_late_ps >= 0} {
  set ladders {
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  }
  # leaf drivers: a clock gate, or a buffer of the tree, whose every load is a register or SRAM clock pin
  set late_drivers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && !([string match clkbuf_* [$inst getName]] && [string match BUF* $master])} {
      continue
    }
    set leaf 1
    set loads 0
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load_master [[$iterm getInst] getMaster]
        if {!([$load_master isBlock] || [regexp {^(SDF|DFF)} [$load_master getName]])} {
          set leaf 0
        }
        incr loads
      }
    }
    if {$leaf && $loads > 0 && [latest_clock_load $inst] > $eco_clock_late_ps} {
      lappend late_drivers $inst
    }
  }
  foreach inst $late_drivers {
    set original [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $original -> kind suffix]} {
      lappend late_lines "  [string map {\\ {}} [$inst getName]]: $original not resized"
      continue
    }
    set before [latest_clock_load $inst]
    set best $original
    set best_latest $before
    foreach ladder $ladders {
      set at [lsearch -exact $ladder $kind]
      if {$at < 0} {
        continue
      }
      foreach larger [lrange $ladder [expr {$at + 1}] end] {
        set master [[ord::get_db] findMaster $larger$suffix]
        if {$master eq "NULL"} {
          continue
        }
        $inst swapMaster $master
        set latest [latest_clock_load $inst]
        if {$latest < $best_latest - 1.0} {
          set best $larger$suffix
          set best_latest $latest
        }
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $original} {
      lappend late_resized [$inst getName]
      lappend late_lines [format "  %s: %s to %s, latest clock pin %.1f to %.1f ps" \
        [string map {\\ {}} [$inst getName]] $original $best $before $best_latest]
    } else {
      lappend late_lines [format "  %s: %s kept, latest clock pin %.1f ps" [string map {\\ {}} [$inst getName]] $original $before]
    }
  }
}
puts $handle "leaf drivers with a clock pin after $eco_clock_late_ps ps at SS resized: [llength $late_resized]"
foreach line $late_lines {
  puts $handle $line
}
lappend clock_pin_resized {*}$late_resized
# A resize leaves the estimator with nets to update as the split does (EST-0104 in repair_design on the first
# start of eco-13b), so the parasitics are estimated and read again after any.
if {[llength $clock_pin_resized] > 0} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/$eco_in.spef
  }
}
if {$setup_slack >= 0 && $hold_slack >= 0 && $slew_count == 0 && $capacitance_count == 0 \
    && [llength $port_buffers] == 0 && [dict size $moved_cells] == 0 && [llength $split_buffers] == 0 \
    && [llength $clock_pin_resized] == 0} {
  puts $handle "nothing violated, $eco_out.odb is a copy of $eco_in.odb"
  close $handle
  file copy -force $out_dir/$eco_in.odb $out_dir/$eco_out.odb
  file copy -force $out_dir/$eco_in.spef $out_dir/$eco_out.spef
  exit
}

# repair: drive, setup where the settings ask for it, then hold by delay cells (hold_fix.tcl)
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_dont_use {HB*xp67_ASAP7_75t_SL}
repair_design
if {$route_setup_repair || $eco_setup_repair} {
  repair_timing -setup -setup_margin 0 -verbose
}
source $script_dir/hold_fix.tcl
lassign [hold_fix_round 5 $route_hold_margin $cts_hold_setup_margin 60000] hold_endpoints hold_chains hold_cells hold_limited hold_skipped
puts $handle "hold: $hold_endpoints endpoints within $route_hold_margin ps at SS or FF; $hold_chains chains of $hold_cells delay cells; $hold_limited chains shortened and $hold_skipped endpoints left for setup"

# only new and resized cells move
proc place_new_cells {} {
  global old_masters
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $old_masters $name] && [dict get $old_masters $name] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set saved_regions [lift_regions]
  detailed_placement
  check_placement -verbose
  set outside [restore_regions $saved_regions]
  puts $::handle "stripe members outside their stripe after legalization: $outside"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
estimate_parasitics -placement
set leftover [hold_fix_trim $cts_hold_setup_margin 4]
puts $handle "chain cells stepped down where setup could not carry them: $leftover"
# Stepping down swaps chain cells for wider ones in place, so they are legalized again (17 overlapped
# their neighbours in the first full-size ECO, and the fill stage's placement check stopped it).
place_new_cells
# Legalization runs with the regions lifted, and in eco-6z2 it left one stripe member outside its stripe after
# each round (u_loader.select_column[7]_reg_QN_BUFx2_ASAP7_75t_L_A_Y_BUFx2_ASAP7_75t_R_A, resized here), which
# the sign-off placement check then failed. Members left outside go back inside on free sites once more.
set late_moves [dict merge [return_stripe_members 40] [return_stripe_members 400]]
set moved_cells [dict merge $moved_cells $late_moves]
puts $handle "stripe members set back inside their stripe after legalization: [dict size $late_moves]"

# nets whose pins changed, moved or were resized lose their wires
set touched {}
set new_cells 0
set resized_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name]} {
    incr new_cells
  } elseif {[dict exists $moved_cells $name]} {
  } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
    incr resized_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [connections $net]} {
    dict set touched $name $net
  }
}
# Nets whose wire meets a pin on a line of the routing grid without a via (boundary_touch.py, run on the
# input database ahead of this stage) lose their wires too: the router stopped on such pins in the third pass (DRT-1231).
set boundary_file $report_dir/${eco_tag}_boundary_nets.txt
if {![file exists $boundary_file]} {
  error "$boundary_file is missing: boundary_touch.py did not run"
}
set boundary_handle [open $boundary_file]
set boundary_header [gets $boundary_handle]
if {![regexp {^# ([0-9]+) nets} $boundary_header -> boundary_expected]} {
  error "$boundary_file: unparsed header '$boundary_header'"
}
set boundary_nets 0
set boundary_gone 0
while {[gets $boundary_handle line] >= 0} {
  incr boundary_nets
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    # a net that the edits removed has no wire left to take off
    incr boundary_gone
    continue
  }
  dict set touched [$net getName] $net
}
close $boundary_handle
if {$boundary_nets != $boundary_expected} {
  error "$boundary_file lists $boundary_nets nets, its header says $boundary_expected"
}
puts $handle "nets meeting a pin on a routing-grid line without a via: $boundary_nets, of which [expr {$boundary_nets - $boundary_gone}] rerouted and $boundary_gone removed by the edits"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# A global route, with the routing stage's settings, of the nets that have no wire: the nets with wires stand
# in it as blockages, and the detailed router keeps those wires (eco-6z2: 5,054 nets, 35 seconds). The incremental
# global route that this replaced (-start_incremental before the edits, -end_incremental here) took 25 minutes
# on one thread and sent the loader's rerouted nets round the block: in eco-6z a column-select net of 132 um
# pin box got guides over x 4 to 171 um and y 0.6 to 202 um and a 731 um wire (157 um in drt-6v), the pair
# clocks' roots likewise, and setup fell to -1150 ps and hold to -796 ps at SS.
utl::teeStringBegin
global_route -congestion_report_file $report_dir/${eco_tag}_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $route_congestion_iterations
set grt_messages [utl::teeStringEnd]
if {![regexp {Final congestion report:\n.*?\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*\n} \
    $grt_messages -> grt_horizontal grt_vertical grt_overflow]} {
  error "no overflow total found in the ECO's global route log"
}
puts $handle "global route of the edited block: overflow $grt_overflow"
if {$grt_overflow > 0} {
  close $handle
  error "the ECO's global route overflows by $grt_overflow, see $report_dir/${eco_tag}_congestion.rpt"
}
# The router can stop on pins without access on nets that the edit did not touch (DRT-1231). The nets of
# those pins' instances then lose their wires too and the route starts again, up to five times. The error
# that the command returns names only the message's number, so the pins are read from the router's log.
# Any other stop ends the stage: taking every signal wire off, as eco-6w did after it missed the pin names,
# routed the whole block again from its global routes and left 1,022 violations.
set_thread_count $::env(FLOW_THREADS)
set route_attempts 0
while 1 {
  utl::teeStringBegin
  set route_failed [catch {detailed_route -output_drc $report_dir/${eco_tag}_drc.rpt -verbose 1 \
    -droute_end_iter $route_end_iterations} route_message]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} {
    break
  }
  incr route_attempts
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  puts $handle "detailed route stopped: $route_message, pins without access: [llength $pins]"
  if {$route_attempts > 5 || [llength $pins] == 0} {
    close $handle
    error "detailed route stopped: $route_message"
  }
  foreach {line pin_name} $pins {
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      close $handle
      error "detailed route stopped on $pin_name, whose instance is not in the block"
    }
    puts $handle "  $pin_name: the nets of $inst_name lose their wires"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set touched [$net getName] $net
      }
    }
  }
}
set route_violations [drt::detailed_route_num_drvs]
if {![design_is_routed]} {
  error "the ECO route left nets open"
}
if {$route_violations > 0} {
  puts $handle "detailed route violations $route_violations"
  close $handle
  write_db $out_dir/${eco_out}_failed.odb
  error "the ECO route left $route_violations violations (${eco_out}_failed.odb)"
}
set antenna_violations [check_antennas -report_file $report_dir/${eco_tag}_antennas.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations with no diode to repair them"
}

fill_rows
set_case_analysis 0 [get_ports scan_en]

puts $handle "new cells $new_cells, resized $resized_cells, nets rerouted [dict size $touched]"
puts $handle "detailed route violations $route_violations"
close $handle
write_db $out_dir/$eco_out.odb

# timing from a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/$eco_out.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/$eco_out.spef
}
set handle [open $report_dir/$eco_tag.txt a]
foreach corner {ss ff} {
  puts $handle [format "after, %s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts $handle "max slew violations [sta::max_slew_violation_count], max capacitance [sta::max_capacitance_violation_count]"
set worst_clock_slew 0.0
set worst_clock_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_clock_slew} {
    set worst_clock_slew $slew
    set worst_clock_pin [get_full_name $pin]
  }
}
puts $handle [format "worst clock-pin slew at SS or FF %.1f ps, at %s" $worst_clock_slew $worst_clock_pin]
close $handle
report_checks -path_delay max -corner ss -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/${eco_tag}_paths.txt
report_checks -path_delay min -corner ff -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  >> $report_dir/${eco_tag}_paths.txt
