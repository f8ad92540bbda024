# usage: openroad -no_init -exit tests/faults/scan_moved_input.tcl, with SCAN_ODB and SCAN_FAULT_ODB set
# The scan input of the tenth flop of chain 5 is moved to the net that feeds the tenth flop of chain 9,
# so chain 5 carries chain 9's data from there on. The scan shift simulation must fail on the copy.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set scan_inputs [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_inputs [$inst findITerm SI] $inst
  } elseif {[string match DFF* $master] && [$block findInst [$inst getName]_scan_mux] ne "NULL"} {
    dict set scan_inputs [[$block findInst [$inst getName]_scan_mux] findITerm B1] $inst
  }
}

# the scan input pin of a chain's flop, counted from 0 at scan_in, through buffers and the lockup latch
proc scan_input_of {chain stage} {
  global block scan_inputs
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  for {set count 0} {$count <= $stage} {incr count} {
    set frontier [list $net]
    set found ""
    for {set depth 0} {$depth < 16 && $found eq "" && [llength $frontier]} {incr depth} {
      set next {}
      foreach current $frontier {
        foreach iterm [$current getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[dict exists $scan_inputs $iterm]} {
            set found $iterm
          } elseif {[regexp {^(BUF|INV|HB|DLL)} $master] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            foreach output [[$iterm getInst] getITerms] {
              if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
    if {$found eq ""} {
      error "chain $chain has no flop $count"
    }
    set flop [dict get $scan_inputs $found]
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    set net [$output getNet]
  }
  return $found
}

set victim [scan_input_of 5 10]
set source [scan_input_of 9 10]
set victim_net [$victim getNet]
$victim disconnect
$victim connect [$source getNet]
puts "moved [[$victim getInst] getName]/[[$victim getMTerm] getName] from [$victim_net getName] to [[$source getNet] getName]"
write_db $::env(SCAN_FAULT_ODB)
