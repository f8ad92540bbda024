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
