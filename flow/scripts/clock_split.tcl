# Clock leaves whose flip-flops stand far apart get a second leaf buffer.
#
# The loader's transpose buffer lies in the narrow loader stripe at the west edge, and the tree builder gave
# each pair clock two leaf buffers (BUFx12f), each driving eight flip-flops spread over about 85 um of that
# stripe's height. The leaf wire then slows the clock edge at the far flip-flops: the second whole sign-off
# run read 83.1 ps at TT at u_loader.transpose[804]_reg/CLK against the 60 ps clock-pin limit, 22 pins over,
# all on such leaves. Here the sinks of each such leaf are cut in two at the median along the leaf's longer
# side; the half farther from the leaf buffer moves to a copy of that buffer, which is driven from the same
# net and set at the centre of its half, so that the clock passes the same number of buffers to every flip-flop.
#
# A leaf is split when its worst clock-pin slew, over the loaded corners, is above slew_limit_ps and its
# sinks span more than span_limit_um along the longer side; with a negative slew_limit_ps, every leaf over
# the span is split and no slew is read (the tree stage, before timing is worth reading).
#
# A tile driver of the core tree drives 24 or 25 clock gates, or gates and leaf buffers, within about 20 um,
# and a gate's clock input loads it 2.1 fF, four times a flip-flop's. Once routed, the worst of them read 95
# to 122 ps of slew at their gates at SS on run 12, against about 47 ps estimated at the tree stage, and
# their flip-flops were the latest of the tree. A net whose every load is a clock input (a clock pin, or the
# input of a buffer of the tree) and whose worst load slew is above tile_slew_limit_ps is therefore split
# whatever its span; a negative tile_slew_limit_ps takes none. Returns the names of the new buffers;
# ::clock_split_report lists one line a split leaf (net, sinks, span, worst slew before).
set ::clock_split_report {}
# worst slew over the loaded corners at the given load pins
proc worst_load_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock_split: no timing pin for $name"
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc split_clock_leaves {slew_limit_ps span_limit_um {tile_slew_limit_ps -1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  set candidates {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver NULL
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      } elseif {$tile_slew_limit_ps >= 0 && [string match clkbuf_* [[$iterm getInst] getName]] \
          && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] < 4 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match clkbuf_* [$driver_inst getName]] || ![string match BUF* [[$driver_inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {max($dx, $dy) / double($dbu)}]
    set clock_pins_only 1
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        set clock_pins_only 0
      }
    }
    if {$tile_slew_limit_ps >= 0} {
      # a tile: any span, judged by the slew at its loads
      set worst [worst_load_slew $sinks]
      if {$worst > $tile_slew_limit_ps} {
        lappend candidates [list $net $driver $sinks $xs $ys [expr {$dy >= $dx}] $span $worst]
        continue
      }
    }
    if {$span <= $span_limit_um || !$clock_pins_only} {
      continue
    }
    if {$slew_limit_ps < 0} {
      # every leaf over the span, without a timing query
      lappend candidates [list $net $driver $sinks $xs $ys [expr {$dy >= $dx}] $span -1.0]
      continue
    }
    set worst [worst_load_slew $sinks]
    if {$worst > $slew_limit_ps} {
      lappend candidates [list $net $driver $sinks $xs $ys [expr {$dy >= $dx}] $span $worst]
    }
  }

  set new_buffers {}
  set count 0
  foreach candidate $candidates {
    lassign $candidate net driver sinks xs ys upright span worst
    set driver_inst [$driver getInst]
    set input_net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        set input_net [$iterm getNet]
        set input_name [[$iterm getMTerm] getName]
      }
    }
    if {$input_net eq "NULL"} {
      error "clock_split: leaf buffer [$driver_inst getName] has no input net"
    }
    # sinks in order along the longer side, cut at the median
    set order {}
    foreach iterm $sinks x $xs y $ys {
      lappend order [list [expr {$upright ? $y : $x}] $x $y $iterm]
    }
    set order [lsort -integer -index 0 $order]
    set half [expr {[llength $order] / 2}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    lassign [$driver_inst getLocation] driver_x driver_y
    set driver_at [expr {$upright ? $driver_y : $driver_x}]
    set low_mid [lindex $low [expr {[llength $low] / 2}] 0]
    set high_mid [lindex $high [expr {[llength $high] / 2}] 0]
    set far [expr {abs($low_mid - $driver_at) > abs($high_mid - $driver_at) ? $low : $high}]
    # the new driver stands at the centre of the clock pins that it takes
    set x 0
    set y 0
    foreach entry $far {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]

    incr count
    set name clkbuf_split_$count
    while {[$block findInst $name] ne "NULL"} {
      incr count
      set name clkbuf_split_$count
    }
    set copy [odb::dbInst_create $block [$driver_inst getMaster] $name]
    set new_net [odb::dbNet_create $block clknet_split_$count]
    $new_net setSigType CLOCK
    [$copy findITerm VDD] connect $power
    [$copy findITerm VSS] connect $ground
    [$copy findITerm $input_name] connect $input_net
    [$copy findITerm [[$driver getMTerm] getName]] connect $new_net
    foreach entry $far {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $new_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend new_buffers $name
    set slew_text [expr {$worst < 0 ? "not read" : [format "%.1f ps" $worst]}]
    lappend ::clock_split_report [format "%s: %d sinks over %.1f um, worst clock-pin slew %s; %d moved to %s" \
      [string map {\\ {}} [$net getName]] [llength $sinks] $span $slew_text [llength $far] $name]
  }
  return $new_buffers
}

# Clock gates whose flip-flops see a slow edge get a copy for half of them.
#
# A loader pair gate drives 16 flip-flops over about 15 x 40 um, as the tree stage leaves a gate of at most
# 16 registers within 40 um. Once routed, the leaf wire slows the edge at the far flip-flops: on run 13 three
# such gates, already ICGx5, the largest of the ladder, read 63 to 69 ps at TT at their flip-flops against
# the 60 ps clock-pin limit, while their own outputs read 52 to 58 ps; the wire, not the drive, made the rest.
# A gate whose every load is a flip-flop clock pin and whose worst clock-pin slew, over the loaded corners,
# is above slew_limit_ps is copied, as the tree stage copies a gate over its limits: the copy takes the
# gate's enable, test enable and clock, drives a new net, and stands at the centre of the half of the
# flip-flops (cut at the median along the longer side) farther from the gate; the gate keeps the other half.
# A negative slew_limit_ps copies none. Returns the names of the copies; ::clock_gate_split_report lists one
# line a copied gate.
set ::clock_gate_split_report {}
proc split_clock_gates {slew_limit_ps} {
  set ::clock_gate_split_report {}
  if {$slew_limit_ps < 0} {
    return {}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gclk [$gate findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    set net [$gclk getNet]
    set sinks {}
    set flops_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set flops_only 0
      }
    }
    if {!$flops_only || [llength $sinks] < 4 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set worst [worst_load_slew $sinks]
    if {$worst > $slew_limit_ps} {
      lappend candidates [list $gate $net $sinks $worst]
    }
  }

  set copies {}
  foreach candidate $candidates {
    lassign $candidate gate net sinks worst
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set upright [expr {$dy >= $dx}]
    set order {}
    foreach iterm $sinks x $xs y $ys {
      lappend order [list [expr {$upright ? $y : $x}] $x $y $iterm]
    }
    set order [lsort -integer -index 0 $order]
    set half [expr {[llength $order] / 2}]
    set low [lrange $order 0 [expr {$half - 1}]]
    set high [lrange $order $half end]
    lassign [$gate getLocation] gate_x gate_y
    set gate_at [expr {$upright ? $gate_y : $gate_x}]
    set low_mid [lindex $low [expr {[llength $low] / 2}] 0]
    set high_mid [lindex $high [expr {[llength $high] / 2}] 0]
    set far [expr {abs($low_mid - $gate_at) > abs($high_mid - $gate_at) ? $low : $high}]
    set x 0
    set y 0
    foreach entry $far {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set master [$gate getMaster]
    set x [expr {$x / [llength $far] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $far] - [$master getHeight] / 2}]

    # named as the tree stage names its copies: the gate's name without any _part suffix, then the first
    # number free for both the copy and its net
    set base [$gate getName]
    regsub {_part[0-9]+$} $base {} base
    set net_base [$net getName]
    regsub {_part[0-9]+$} $net_base {} net_base
    set number 1
    while {[$block findInst "${base}_part$number"] ne "NULL" || [$block findNet "${net_base}_part$number"] ne "NULL"} {
      incr number
    }
    set copy [odb::dbInst_create $block $master "${base}_part$number"]
    set new_net [odb::dbNet_create $block "${net_base}_part$number"]
    $new_net setSigType CLOCK
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      [$copy findITerm $pin] connect [expr {$pin eq "GCLK" ? $new_net : $pin_net}]
    }
    foreach entry $far {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $new_net
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    lappend copies [$copy getName]
    lappend ::clock_gate_split_report [format "%s (%s): %d flip-flops over %.1f um, worst clock-pin slew %.1f ps; %d moved to %s" \
      [string map {\\ {}} [$gate getName]] [$master getName] [llength $sinks] [expr {max($dx, $dy) / double($dbu)}] \
      $worst [llength $far] [string map {\\ {}} [$copy getName]]]
  }
  return $copies
}
