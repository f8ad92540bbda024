set ::clock_tree_built 1
set checkpoint 12_eco.odb
# a trial may finish another database, such as the routed one ahead of the ECO
if {[info exists ::env(FINAL_CHECKPOINT)]} {
  set checkpoint $::env(FINAL_CHECKPOINT)
}
source [file dirname [file normalize [info script]]]/load.tcl
set block [ord::get_db_block]

# database, DEF and netlist
global_connect
write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical_only} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells $physical_only $out_dir/final.v

# GDS from the DEF
# The layer map lives in the platform's .lyt, whose LEF paths count from the DEF's folder: a run-time copy
# names them from there, since a GDS streamed with paths that miss loses its vias with only a warning.
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  lappend lef_files $platform/lef/$master.lef
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out_dir/klayout.lyt --lef-files {*}$lef_files --reference-dir $out_dir

# The platform has no layout for the SRAMs, so they stay empty cells with their LEF outline and pins.
set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
file delete $out_dir/final.gds
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set stream_status [catch {
  exec klayout -zz -rd design_name=[$block getName] -rd in_def=$out_dir/final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$out_dir/final.gds -rd tech_file=$out_dir/klayout.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $report_dir/final_stream.log
} stream_message]
set handle [open $report_dir/final_stream.log]
set stream_log [read $handle]
close $handle
if {$stream_status || ![file exists $out_dir/final.gds]} {
  error "streaming the GDS failed: $stream_message"
}
# Three warnings are expected: the DEF's units against the layout's finer grid, the routing obstructions
# over the notch, which the layer map leaves out, and the SRAMs without layout. Any other stops the stage.
set expected {
  {DEF UNITS does not match reader DBU}
  {No mapping for layer 'M\d', purpose 'BLK' - layer is ignored}
  {LEF Cell 'fakeram[^']*' ignored. Matches GDS_ALLOW_EMPTY}
}
foreach line [split $stream_log \n] {
  if {![regexp -nocase {error|warning} $line]} {
    continue
  }
  set known 0
  foreach pattern $expected {
    if {[regexp $pattern $line]} {
      set known 1
    }
  }
  if {!$known} {
    error "the GDS stream reports: $line"
  }
}
