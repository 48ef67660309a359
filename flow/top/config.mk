# bfe_top layout settings

# kit
TOP_FLAVORS = RVT LVT SLVT
TOP_CORNER = SS
# DFFHQx4 and DFFLQx4 have no scan twin, so flip-flops map to DFFHQN.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# slice views
# The top takes the placed slice's abstract and timing views. Set TOP_SLICE_SOURCE to estimate
# to place it against a stand-in of the planned slice outline instead.
TOP_SLICE_SOURCE = slice

# floorplan
TOP_MARGIN = 2.16
TOP_CHANNEL = 10.0
TOP_SPINE = 140.0
TOP_KEEPOUT = 35.0
TOP_KEEPOUT_HALO = 3.0
TOP_KEEPOUT_X = 0.40
TOP_KEEPOUT_Y = 0.50
TOP_TAP_DISTANCE = 20
TOP_MACRO_HALO = 1.0
# M7 tracks from one L2 pin to the next. The L2 wires drop about 162 um over the north slices to
# the spine. With a pin on every second track, the wires often ran on next tracks, and the
# sign-off extraction gave an input's wire up to 18 fF to each neighbour, 36 of its 42 fF; the
# tester's BUFx2 then broke the slew limit at the slow corner. Every fourth track spreads the pins
# over about 385 um of the north edge (172 to 557 um).
TOP_L2_PIN_SPREAD = 4

# power grid (width, spacing, pitch, offset in um)
TOP_M5_STRAP = 0.12 0.072 5.4 0.3
TOP_M6_STRAP = 0.288 0.096 10.8 1.0
TOP_M7_STRAP = 0.288 0.096 10.8 1.0
# M6 pair (width, spacing) along each slice's middle, where the slice's supply straps take its current
TOP_SLICE_M6_STRAP = 0.576 0.096

# placement
TOP_ROUTING_LAYERS = M1-M7
TOP_SIGNAL_LAYERS = M2-M7
# At 0.60 the timing-driven placement packed the spine's top rows under u_slice1 to a cell density
# of 0.6 to 0.7, and the router could not close there. 0.50 closes in one call.
TOP_PLACE_DENSITY = 0.50
TOP_PORT_CELL_ROWS = 8

# clock tree
# LVT buffers keep the insertion delay short. The slew aim of 50 ps holds at the slow corner,
# below the 60 ps that clock pins may have at the typical corner.
TOP_CLOCK_LAYERS = M4-M7
TOP_CLOCK_WIRE_LAYER = M5
TOP_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
TOP_CLOCK_MAX_SLEW = 50
# Routed trunks of 150 um and more reached 93 ps where the estimate gave under 42, so the tree
# builder puts a cell at least every 60 um (at 80 um a BUFx24 net of 72 um with six loads spread over
# 84 um still reached 61.1 ps). Splitting the long nets after the tree instead, as before, added up to
# 19 buffers on a path and left the top's port registers at 837 to 962 ps after the tree at the slow
# corner; with the builder's own spacing they lay at 646 to 701 ps for the same placement. Drivers
# are then sized until the estimate is under 42 ps, as in the slice.
TOP_CLOCK_BUFFER_DISTANCE = 60
TOP_CLOCK_SPLIT_LENGTH =
TOP_CLOCK_SPLIT_BUFFER = BUFx16f_ASAP7_75t_L
TOP_CLOCK_SIZES = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
TOP_CLOCK_SIZING_SLEW = 42
TOP_CLOCK_MAX_SKEW = 30

# timing repair after the tree
# Flat timing counts the port budgets from a register inside a slice, whose clock path is longer
# and shares less with the top's registers than the top's own reference register does. With a
# margin of 10 ps, flat timing missed setup on L2 and triangle outputs by up to 21 ps at SS
# (top-route-12, top-route-14); with 40 ps it met them by 38 ps (top-route-15).
TOP_SETUP_MARGIN = 40
TOP_HOLD_MARGIN = 10

# routing and fill
# Placement prices the buses on M6 and M7. Routing opens M2 to M7 to them again: held to M6 and M7,
# about 37,000 bus nets filled M6 in the spine, and the router left 575,000 markers after a clean
# global route, against none with the full range.
TOP_BUS_LAYERS = M2-M7
# bus, first row y and step in um: tri0 fills the spine's upper half down from the north row,
# tri3 its lower half up from the south row
TOP_BUS_SPREAD = tri0 294.0 -1.0 tri3 164.5 1.0
TOP_ROUTE_TIME_LIMIT = 2400
TOP_FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
TOP_BLACK_BOXES = fakeram.*|fakeregfile.*
