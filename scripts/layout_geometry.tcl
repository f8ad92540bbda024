# usage: openroad -no_init -exit scripts/layout_geometry.tcl, with GEOMETRY_ODB and GEOMETRY_OUT set
read_db $::env(GEOMETRY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(GEOMETRY_OUT) w]

proc box_line {kind name box} {
  global dbu
  return [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

puts $handle [box_line die pea [$block getDieArea]]
foreach row [$block getRows] {
  puts $handle [box_line row [$row getName] [$row getBBox]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $handle [box_line region [$region getName] $box]
  }
}
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $handle [box_line $kind - [$inst getBBox]]
}
close $handle
