# Bulk hold repair by delay cells, ahead of the resizer's own hold repair.
#
# After the tree about 11,000 endpoints miss hold within the margin (scan inputs behind a skewed neighbour,
# flop inputs on short paths, and the SRAM write data), and repair_timing -hold mends one endpoint at a
# time with a full timing update: about 35 endpoints a minute at this size, five hours in all. Here each
# endpoint that misses is given its own chain of delay cells in front of its pin, sized from the Liberty
# delays at both corners, in one pass without timing updates; the chain is shortened where the setup slack
# at the pin could not carry it. The resizer then mends what is left.
#
# Sourced with the design loaded, parasitics estimated and scan_en free. hold_fix_round returns
# {endpoints chains cells limited_by_setup skipped}.

# delay of each cell in ps at each corner, read from the Liberty tables: lower bounds (fast input, light
# load) for the hold sum and upper bounds (slow input, heavy load) for the setup check
set hold_fix_cells {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set hold_fix_delay_min {HB4xp67_ASAP7_75t_R {ff 35.2 ss 68.8} HB3xp67_ASAP7_75t_R {ff 27.1 ss 52.5}
  HB2xp67_ASAP7_75t_R {ff 19.8 ss 37.6} HB1xp67_ASAP7_75t_R {ff 13.1 ss 24.2}}
set hold_fix_delay_max {HB4xp67_ASAP7_75t_R {ff 49.3 ss 101.2} HB3xp67_ASAP7_75t_R {ff 40.0 ss 82.3}
  HB2xp67_ASAP7_75t_R {ff 31.4 ss 64.9} HB1xp67_ASAP7_75t_R {ff 23.7 ss 49.6}}

# the chain for a need in ps at each corner: whole HB4 cells, then the smallest cell that covers the rest
proc hold_fix_chain {need_ff need_ss} {
  global hold_fix_cells hold_fix_delay_min
  set chain {}
  while {$need_ff > 0 || $need_ss > 0} {
    set pick [lindex $hold_fix_cells 0]
    foreach cell [lreverse $hold_fix_cells] {
      if {[dict get $hold_fix_delay_min $cell ff] >= $need_ff && [dict get $hold_fix_delay_min $cell ss] >= $need_ss} {
        set pick $cell
        break
      }
    }
    lappend chain $pick
    set need_ff [expr {$need_ff - [dict get $hold_fix_delay_min $pick ff]}]
    set need_ss [expr {$need_ss - [dict get $hold_fix_delay_min $pick ss]}]
  }
  return $chain
}

proc hold_fix_chain_delay {chain corner} {
  global hold_fix_delay_max
  set total 0.0
  foreach cell $chain {
    set total [expr {$total + [dict get $hold_fix_delay_max $cell $corner]}]
  }
  return $total
}

# where a new cell goes first: on the pin that it drives (for an SRAM, its edge); legalization moves it
# to the nearest free site
proc hold_fix_location {pin_name} {
  set block [ord::get_db_block]
  set iterm [lindex [sta::sta_to_db_pin [get_pins $pin_name]] 0]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# insert_buffer appends a number to the name it is given, so the new cell is found as the load's driver
proc hold_fix_new_input {load} {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]
  return "[get_full_name [get_cells -of_objects $driver]]/A"
}

# hold slack in ps of every endpoint below the margin, at one corner
proc hold_fix_misses {corner margin_ps limit} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin_ps \
      -group_path_count $limit -endpoint_path_count 1] {
    dict set misses [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $misses
}

proc hold_fix_round {round margin_ps setup_margin_ps limit} {
  set block [ord::get_db_block]
  set misses_ff [hold_fix_misses ff $margin_ps $limit]
  set misses_ss [hold_fix_misses ss $margin_ps $limit]
  set pins [lsort -unique [concat [dict keys $misses_ff] [dict keys $misses_ss]]]
  set chains 0
  set cells 0
  set limited 0
  set skipped 0
  set plan [dict create]
  foreach pin_name $pins {
    # output ports are left to the resizer
    if {[llength [get_pins -quiet $pin_name]] == 0} {
      incr skipped
      continue
    }
    set need_ff 0.0
    set need_ss 0.0
    if {[dict exists $misses_ff $pin_name]} {
      set need_ff [expr {$margin_ps - [dict get $misses_ff $pin_name]}]
    }
    if {[dict exists $misses_ss $pin_name]} {
      set need_ss [expr {$margin_ps - [dict get $misses_ss $pin_name]}]
    }
    set chain [hold_fix_chain $need_ff $need_ss]

    # setup at the pin, at both corners, must carry the chain's slowest delay
    set pin [get_pins $pin_name]
    foreach corner {ss ff} {
      set room 1e9
      foreach path_end [find_timing_paths -to $pin -path_delay max -corner $corner -group_path_count 1] {
        set room [expr {[$path_end slack] * 1e12 - $setup_margin_ps}]
      }
      set shortened 0
      while {[llength $chain] > 0 && [hold_fix_chain_delay $chain $corner] > $room} {
        set chain [lrange $chain 0 end-1]
        set shortened 1
      }
      if {$shortened} {
        incr limited
      }
    }
    if {[llength $chain] == 0} {
      incr skipped
      continue
    }

    dict set plan $pin_name $chain
  }

  # every chain goes in after all slacks are read, so that no timing update runs in between; each chain
  # is built from the pin backwards, its cells on the pin's instance. Parasitics are estimated from the
  # placement meanwhile: with those from global routes, each insertion would reroute its nets at once.
  estimate_parasitics -placement
  dict for {pin_name chain} $plan {
    set load $pin_name
    set location [hold_fix_location $pin_name]
    foreach cell $chain {
      incr cells
      insert_buffer -buffer_cell $cell -load_pins [list $load] -location $location \
        -buffer_name hold_fix_${round}_${cells}_ -net_name hold_fix_net_${round}_${cells}_
      set load [hold_fix_new_input $load]
    }
    incr chains
  }
  return [list [llength $pins] $chains $cells $limited $skipped]
}

# Where a chain cost more setup than its Liberty bound allowed for (a heavy load such as an SRAM pin), each
# chain cell on a path that misses setup at either corner steps down one size, the last step to a buffer,
# for up to max_steps rounds. Returns the number of cells changed.
proc hold_fix_trim {setup_margin_ps max_steps {parasitics -placement}} {
  set smaller {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R}
  set changed 0
  for {set step 0} {$step < $max_steps} {incr step} {
    set cells [dict create]
    foreach corner {ss ff} {
      foreach path_end [find_timing_paths -path_delay max -corner $corner -slack_max $setup_margin_ps \
          -group_path_count 10000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
          foreach inst [get_cells -quiet -of_objects $pin] {
            if {[string match hold_fix_* [get_full_name $inst]]} {
              dict set cells [get_full_name $inst] $inst
            }
          }
        }
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    dict for {name inst} $cells {
      set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
      if {[dict exists $smaller $master]} {
        replace_cell $inst [dict get $smaller $master]
        incr changed
      }
    }
    estimate_parasitics $parasitics
  }
  return $changed
}
