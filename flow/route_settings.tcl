# Settings read from global routing on. They are kept apart from settings.tcl, which every stage reads, so
# that a change here redoes routing only and leaves the placed and clock-treed databases standing.

# setup repair with placement parasitics before the global routes, for the few endpoints that the tree leaves
# short (six on hold-6u, mended in seven moves)
set route_presetup_repair 1
# 0: clock nets below a clock gate route without the double-width rule, which the tree above the gates keeps
set clock_rule_below_gates 0
# Extra passes against overflow before the router takes the rule off a congested clock net; this replaces the
# 5 of settings.tcl. With the rule kept only above the clock gates, 5 passes left 50 gcells over by one track
# and the router found no ruled net there to free (grt-6u, first try).
set route_congestion_iterations 15
# Lowest layer of the clock nets that the router treats as clock nets: those above the leaves, from the root
# through the lines and the tree to the tile drivers (leaf nets route on the signal layers). It replaces
# settings.tcl's clock_bottom_layer (M4), which the routing stages no longer read. From M5 up, the horizontal
# runs go on M6, whose resistance per um is 0.58 times M4's in the platform's layer table. The global route of
# run 12's tree database read 396.7 ps of insertion and 68.3 ps of skew at SS from M5, against 417.2 and 84.1
# ps from M4, with no overflow on either; from M6 the router took the rule off tile nets one at a time, each
# after 15 extra passes, and that trial was stopped.
set clock_route_bottom_layer M5
# Rule of the clock nets above the gates, on the clock layers, as factors of each layer's width and spacing.
# Double width was the first choice, but the detailed router left wide clock wires meeting narrow via
# enclosures in L and T shapes, which the rectangle-only rule of M2 to M7 forbids (drt-6u: 3,507 Rect Only
# faults on clock nets, stalled near 1,460 faults). The spacing is kept double against coupling; the width
# is the layer's own, which is also what the tree stage's wire estimate (M5) assumes.
set clock_rule_width_factor 1.0
set clock_rule_spacing_factor 2.0

# Drive, setup and hold repair on the global-route parasitics, in two rounds, so that detailed routing
# starts with timing closed and the ECO has little left. On run 7 this was off, and the ECO's first round
# placed 1,620 hold cells and 244 drive buffers and rerouted 5,328 nets in 1 h 42 min (runs/route7.rst).
set route_repair 1
set route_setup_repair 1
