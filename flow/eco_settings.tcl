# Settings read by the ECO stage only, kept apart so that a change here redoes the ECO and leaves the routed
# database standing.

# setup repair in the ECO stage, on extracted parasitics, where few endpoints are left (the resizer took seven
# moves for six endpoints on hold-6u, and did not finish a pass where thousands missed)
set eco_setup_repair 1
# Clock leaves split in two (clock_split.tcl): worst clock-pin slew at SS (ps) and span of the sinks (um) over
# which a leaf gets a second leaf buffer. A tile driver whose loads are all clock gates counts as a leaf. On
# run 11 the 25 gates of clknet_row4_t1111, spanning 54 um, saw 108 to 116 ps of slew at SS and gave the
# latest flip-flops but one; the span limit takes that net and no other.
set eco_clock_split_slew 40
set eco_clock_split_span 50
# Tile drivers of the core tree (clock_split.tcl): any net of clock inputs whose worst load slew at SS is
# over this (ps) gets a second driver, whatever its span; negative takes none. At 70 ps the first ECO round
# of run 13 split four tile nets and left row 0's tiles, whose gates read up to 356.7 ps at SS.
set eco_tile_split_slew 60
# Flip-flop clock pins over this slew at SS (ps) have their clock gate or leaf buffer resized one step up;
# negative resizes none. On run 12 the one pin over sign-off's 60 ps at TT read 78.8 ps at SS, while
# others read up to 83.6 ps at SS and stayed within the limit at TT; 78 takes every pin of that kind.
set eco_clock_pin_slew 78
# Clock gates and leaf buffers with a register or SRAM clock pin later than this at SS (ps) try each larger
# master of their kind and keep the one that brings their latest pin earliest; negative tries none.
set eco_clock_late_ps 348
# Clock gates whose every load is a flip-flop clock pin, and whose worst clock-pin slew at SS is over this
# (ps), get a copy for the far half of their flip-flops (clock_split.tcl); negative copies none. On run 13's
# final database the TT figure of such pins was 0.70 to 0.78 of the SS figure; the three gates over sign-off's
# 60 ps at TT read 85.7 to 92.8 ps at SS, and the next, 59.5 ps at TT, read 76.4 ps. At 74 ps nine gates are
# copied there, all of the loader's pair clocks.
set eco_gate_split_slew 74
