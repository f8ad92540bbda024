set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../settings.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(FLOW_THREADS)
read_db $out_dir/3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set power [$block findNet VDD]
set ground [$block findNet VSS]

# replaces an instance by one of another master under the same name, in the same group
proc replace_instance {inst master} {
  global block
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $replacement
  }
  return $replacement
}

proc new_cell {master name group} {
  global block power ground
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm VDD] connect $power
  [$inst findITerm VSS] connect $ground
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

set swapped 0
set muxed 0
set excluded 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flop vt]} {
    lappend flops $inst $flop $vt
  }
}

foreach {inst flop vt} $flops {
  set skip 0
  foreach pattern $scan_excluded {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  # plain flops take their scan twin, whose only output is QN like their own
  if {[dict exists $scan_twins $flop]} {
    set twin [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt]
    set scan_flop [replace_instance $inst $twin]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
    continue
  }

  # no scan flop has an asynchronous reset, so the flop keeps its master behind a multiplexer
  set name [$inst getName]
  set group [$inst getGroup]
  set data_pin [$inst findITerm D]
  set data_net [$data_pin getNet]
  set enable_low_net [odb::dbNet_create $block ${name}_scan_enable_n]
  set muxed_net [odb::dbNet_create $block ${name}_scan_d]
  set inverter [new_cell [$db findMaster $scan_inverter_master] ${name}_scan_enable_inverter $group]
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $enable_low_net
  set mux [new_cell [$db findMaster $scan_mux_master] ${name}_scan_mux $group]
  [$mux findITerm A1] connect $data_net
  [$mux findITerm A2] connect $enable_low_net
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed_net
  $data_pin disconnect
  $data_pin connect $muxed_net
  incr muxed
}

set handle [open $out_dir/reports/scan_swap.txt w]
puts $handle "scan twins $swapped, multiplexed asynchronous flops $muxed, excluded $excluded"
close $handle
puts "scan twins $swapped, multiplexed asynchronous flops $muxed, excluded $excluded"

write_db $out_dir/4_scan_swap.odb
