# pdngen joins the M1 and M2 rails by V1 at the minimum cut pitch along their whole length: about 3.4
# million cuts on the 2-row trial build, which the router expands one by one into its region queries.
# Each such array is rebuilt here at rail_via_pitch, centred on the same overlap, with the same M1 and
# M2 shapes. Sourced with the block loaded; sets rail_via_arrays and rail_via_cuts (before and after).
proc thin_rail_vias {block pitch_um} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round($pitch_um * $dbu)}]
  set replaced [dict create]
  set cuts_before 0
  set cuts_after 0
  foreach via [$block getVias] {
    set params [$via getViaParams]
    if {![$via hasParams] || [[$params getCutLayer] getName] ne "V1" || [$params getNumCutRows] != 1} {
      continue
    }
    set cut [$params getXCutSize]
    set cols [$params getNumCutCols]
    set spacing [$params getXCutSpacing]
    if {$cut + $spacing >= $pitch} {
      continue
    }
    set length [expr {$cols * $cut + ($cols - 1) * $spacing + [$params getXBottomEnclosure] * 2}]
    set span [expr {$cols * $cut + ($cols - 1) * $spacing}]
    set new_cols [expr {($span - $cut) / $pitch + 1}]
    set new_span [expr {$new_cols * $cut + ($new_cols - 1) * ($pitch - $cut)}]
    set extra [expr {($span - $new_span) / 2}]
    set new [odb::dbVia_create $block "[$via getName]_p$pitch"]
    $params setNumCutCols $new_cols
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure [expr {[$params getXBottomEnclosure] + $extra}]
    $params setXTopEnclosure [expr {[$params getXTopEnclosure] + $extra}]
    $new setViaParams $params
    dict set replaced [$via getName] [list $new $cols $new_cols]
  }
  set arrays 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set moves {}
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [dict exists $replaced [[$box getBlockVia] getName]]} {
          lappend moves $box
        }
      }
      foreach box $moves {
        lassign [dict get $replaced [[$box getBlockVia] getName]] new cols new_cols
        set origin [$box getViaXY]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new {*}$origin $type
        incr arrays
        incr cuts_before $cols
        incr cuts_after $new_cols
      }
    }
  }
  return [list $arrays $cuts_before $cuts_after]
}
