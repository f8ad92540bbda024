set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../settings.tcl
set out_dir $::env(BUILD_DIR)
set report_dir $out_dir/reports
source $script_dir/corners.tcl
read_db $out_dir/$checkpoint
source $script_dir/rc.tcl

# a constraint that matches nothing stops the flow
utl::teeStringBegin
read_sdc $script_dir/../sdc/pea_func.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {WARNING STA-[0-9]+\][^\n]* not found} $sdc_messages found]} {
  error "the SDC names an object that does not exist: $found"
}

# SLVT is kept for synthesis, so that repair stays within its share of cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DLL* DHL* *_ASAP7_75t_SL}
