set checkpoint 5_gpl.odb
source [file dirname [file normalize [info script]]]/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# scan elements: scan flops, and asynchronous flops behind their scan multiplexer
set elements {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFF* $master]} {
    set mux [$block findInst [$inst getName]_scan_mux]
    if {$mux eq "NULL"} {
      continue
    }
    set scan_input [$mux findITerm B1]
  } else {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk hclk}} {
    error "[$inst getName] has no clock from a clock port"
  }
  dict set elements [$inst getName] [dict create inst $inst scan_input $scan_input clock $clock]
}

# first synchronizer stages: the data comes from a register of the other clock, at most through inverters or buffers
proc driving_register {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set first_stages {}
dict for {name element} $elements {
  set source [driving_register [[[dict get $element inst] findITerm D] getNet]]
  if {[dict exists $elements $source] && [dict get $elements $source clock] ne [dict get $element clock]} {
    lappend first_stages $name
  }
}

# order by location: columns across the core, walked up and down in turn
set column_width 10.0
proc serpentine {names} {
  global elements column_width
  set keyed {}
  foreach name $names {
    lassign [centre [dict get $elements $name inst]] x y
    set column [expr {int(floor($x / $column_width))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set host_names {}
set core_names {}
dict for {name element} $elements {
  if {[dict get $element clock] eq "hclk"} {
    lappend host_names $name
  } else {
    lappend core_names $name
  }
}
set host_order [serpentine $host_names]
set core_order [serpentine $core_names]

# balanced lengths; the chain that starts on the hclk flops takes the core segment that begins nearest them
set total [expr {[llength $host_order] + [llength $core_order]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
lassign [centre [dict get $elements [lindex $host_order end] inst]] host_x host_y
set best_distance 1e9
for {set candidate 0} {$candidate < $scan_chains} {incr candidate} {
  set start 0
  for {set chain 0} {$chain < $candidate} {incr chain} {
    incr start [lindex $lengths $chain]
  }
  lassign [centre [dict get $elements [lindex $core_order $start] inst]] x y
  set distance [expr {abs($x - $host_x) + abs($y - $host_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set host_chain $candidate
  }
}
set chains {}
set position 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set core_count [lindex $lengths $chain]
  if {$chain == $host_chain} {
    set core_count [expr {$core_count - [llength $host_order]}]
  }
  set members [lrange $core_order $position [expr {$position + $core_count - 1}]]
  incr position $core_count

  # a chain must not end on a first synchronizer stage
  if {[lindex $members end] in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chains $members
}

proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
  }
  return [$output getNet]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $block $name]
  }
  return [$bterm getNet]
}

# stitch: scan_in to the head, each output into the next scan input, the tail to scan_out
set lockup_master [$db findMaster $lockup_master]
set handle [open $out_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  if {$chain == $host_chain} {
    set members [concat $host_order $members]
  }
  set previous [port_net scan_in\[$chain\]]
  set stage 0
  foreach name $members {
    set inst [dict get $elements $name inst]
    [dict get $elements $name scan_input] connect $previous
    set previous [output_net $inst]
    puts $handle "$chain $stage [dict get $elements $name clock] $name"
    incr stage

    # lockup latch from the hclk flops into the core flops, clocked like the last hclk flop
    if {$chain == $host_chain && $name eq [lindex $host_order end]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
      [$latch findITerm VDD] connect [$block findNet VDD]
      [$latch findITerm VSS] connect [$block findNet VSS]
      [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $previous
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] addInst $latch
      }
      puts $handle "$chain lockup hclk scan_lockup_latch"
    }
  }
  set bterm [$block findBTerm scan_out\[$chain\]]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $previous
}
close $handle

# the ties that held scan_out low in the RTL now drive nothing
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# balance
set counts {}
foreach members $chains {
  lappend counts [llength $members]
}
lset counts $host_chain [expr {[lindex $counts $host_chain] + [llength $host_order]}]
set longest [tcl::mathfunc::max {*}$counts]
set shortest [tcl::mathfunc::min {*}$counts]
set handle [open $out_dir/reports/scan_stitch.txt w]
puts $handle "chains $scan_chains, flops per chain $counts, hclk flops [llength $host_order] at the head of chain $host_chain"
puts $handle [format "balance %.2f%%" [expr {100.0 * ($longest - $shortest) / $longest}]]
close $handle
if {$longest - $shortest > $scan_balance * $longest} {
  error "scan chains out of balance: $counts"
}

# with the chains in place, an unconstrained endpoint stops the flow
# The SDC bounds scan_in by set_max_delay alone, which OpenSTA times only from a port with an arrival, so
# for this check the scan inputs get a zero arrival.
set_input_delay 0 -clock core_clk [get_ports {scan_in[*]}]
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
if {[regexp -nocase {unconstrained|no clock|loop|multiple clocks} $setup_messages]} {
  error "timing setup is incomplete:\n$setup_messages"
}

write_db $out_dir/6_scan_stitch.odb
