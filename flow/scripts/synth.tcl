yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# slow-corner views, lvt first so that flops and ties come from it
set cell_libs {}
foreach tag {LVT RVT SLVT} {
  foreach {group file_date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_${file_date}${suffix}
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x32.lib]

# DFFHQx4 has no scan twin, and the scan cells are swapped in after the floorplan. Buffers and inverters
# stay out of SLVT, which keeps its share of cells under the limit.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

# blackboxes for instantiated cells and macros
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# arrays stay registers: the SRAMs are macros, and some arrays are written on several gated clocks
read_slang --keep-hierarchy --no-implicit-memories --top pea -G PE_ROWS=$::env(PE_ROWS) -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top pea

# coarse synthesis, hierarchy kept so that each unit is counted on its own
synth -top pea -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top pea -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# registers named after the nets they drive
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# the stock adder map (FAx1, HAxp5) is left out: ABC's own mapping of the carry chains is faster
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D 1111

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# per-unit counts before flattening
tee -q -o $report_dir/synth_stat_hier.txt stat {*}$liberty_args

# public names before flattening, so that every cell keeps its unit's instance path
autoname
flatten
opt_clean -purge
tee -q -o $report_dir/synth_check.txt check
check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -nohex -nodec -noattr $out_dir/1_synth.v

# cells per unit, from the hierarchical statistics
set local_cells [dict create]
set module ""
set handle [open $report_dir/synth_stat_hier.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^=== (.+) ===$} $line -> name]} {
    set module [expr {$name eq "design hierarchy" ? "" : $name}]
    if {$module ne ""} {
      dict set local_cells $module 0
    }
  } elseif {$module ne "" && [regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_\S+$} $line -> count]} {
    dict incr local_cells $module $count
  }
}
close $handle

set unit_of_path [dict create]
dict for {module count} $local_cells {
  set base [lindex [split $module \$] 0]
  set path [expr {[string first \$ $module] >= 0 ? [string range $module [expr {[string first \$ $module] + 1}] end] : $module}]
  if {$base in {pea pea_pe pea_row pea_loader pea_sequencer pea_reducer pea_ahb pea_control}} {
    dict set unit_of_path $path $base
  }
}
set unit_cells [dict create]
set unit_instances [dict create]
dict for {module count} $local_cells {
  set path [expr {[string first \$ $module] >= 0 ? [string range $module [expr {[string first \$ $module] + 1}] end] : $module}]
  set parts [split $path .]
  for {set depth [llength $parts]} {$depth > 0} {incr depth -1} {
    set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict exists $unit_of_path $prefix]} {
      set unit [dict get $unit_of_path $prefix]
      dict incr unit_cells $unit $count
      if {$prefix eq $path} {
        dict incr unit_instances $unit
      }
      break
    }
  }
}

set total_cells 0
set slvt_cells 0
set handle [open $report_dir/synth_stat.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(\S+)$} $line -> count vt]} {
    incr total_cells $count
    if {$vt eq "SL"} {
      incr slvt_cells $count
    }
  }
}
close $handle

set handle [open $report_dir/synth_units.txt w]
puts $handle [format "%-14s %9s %8s %12s" unit instances cells "per instance"]
dict for {unit cells} $unit_cells {
  set instances [dict get $unit_instances $unit]
  puts $handle [format "%-14s %9d %8d %12.0f" $unit $instances $cells [expr {double($cells) / $instances}]]
}
puts $handle [format "%-14s %9s %8d" total "" $total_cells]
puts $handle [format "slvt share %.1f%% (%d of %d cells)" [expr {100.0 * $slvt_cells / $total_cells}] $slvt_cells $total_cells]
close $handle
