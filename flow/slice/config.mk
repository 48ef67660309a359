# bfe_slice layout settings

# kit
SLICE_FLAVORS = RVT LVT SLVT
SLICE_MACROS = fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeram7_64x28 fakeregfile_128x64
SLICE_BLACK_BOXES = fakeram.*|fakeregfile.*

# synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, so they are barred and flip-flops map to DFFHQN.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# floorplan
SLICE_UTILIZATION = 0.50
SLICE_ASPECT = 1.5
SLICE_CORE_MARGIN = 1.08
# The core is frozen at its size at RTL freeze (4,303 sites by 287 row pairs), so that a later RTL
# change keeps the slice's and the top's outline and pins. Utilization and aspect size it when empty.
SLICE_CORE_SIZE = 232.362 154.98
SLICE_PIN_LAYER = M5
SLICE_PIN_EDGE = north
SLICE_MACRO_HALO = 2.0
SLICE_HOLD_HALO = 3.0
SLICE_TAP_DISTANCE = 20

# power grid
SLICE_STRAP_WIDTH = 0.12
SLICE_STRAP_SPACING = 0.072
SLICE_STRAP_PITCH = 5.4
SLICE_STRAP_OFFSET = 0.3

# placement
SLICE_ROUTING_LAYERS = M1-M5
SLICE_SIGNAL_LAYERS = M2-M5
SLICE_PLACE_DENSITY = 0.62
SLICE_SCAN_CHAINS = 8

# clock tree
# LVT buffers keep the insertion delay short. The slew aim is set at the slow corner, so that the
# clock pins stay well under 60 ps at the typical corner.
SLICE_CLOCK_LAYERS = M4-M5
SLICE_CLOCK_WIRE_LAYER = M5
SLICE_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
SLICE_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
SLICE_CLOCK_MAX_SLEW = 50
SLICE_CLOCK_MAX_SKEW = 30
SLICE_CLOCK_MEMORY_BUFFER = BUFx8_ASAP7_75t_L
SLICE_CLOCK_MEMORY_WIDE_BUFFER = BUFx16f_ASAP7_75t_L
SLICE_CLOCK_MEMORY_BUFFER_OFFSET = 4.0
SLICE_CLOCK_FEED_BUFFER = BUFx12f_ASAP7_75t_L
# Routed clock pins came out up to 63 ps at the slow corner with only the tree's own aim of 50 ps, so
# drivers are then sized until the estimate is under 42 ps.
SLICE_CLOCK_SIZES = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
SLICE_CLOCK_SIZING_SLEW = 42

# timing repair after the tree
SLICE_SETUP_MARGIN = 10
SLICE_HOLD_MARGIN = 10

# repair on the routed design
# The routed repair keeps 20% of each slew limit in hand, because the router can send a repaired net
# round a memory. It pads only real hold misses: with the 10 ps margin it added 1,531 buffers and left
# 3,541 nets to route again.
SLICE_ECO_ROUNDS = 2
SLICE_ECO_SLEW_MARGIN = 20
SLICE_ECO_HOLD_MARGIN = 0

# routing and fill
# Memories closer than this to the die edge get the strip between closed to routing.
SLICE_MEMORY_STRIP = 2.0
SLICE_MEMORY_STRIP_LAYERS = M2 M3 M4
SLICE_MEMORY_STRIP_CLEARANCE = 1.0
# Grid capacity within this distance (um) of the banks' top corners is cut by this share.
SLICE_MEMORY_CORNER_MASTERS = fakeram_256x128
SLICE_MEMORY_CORNER_WINDOW = 3.0
SLICE_MEMORY_CORNER_LAYERS = M2 M3 M4 M5
SLICE_MEMORY_CORNER_ADJUSTMENT = 0.3
SLICE_ROUTE_TIME_LIMIT = 2400
# The router may end a call early with markers left, and a further call goes on from its wires, for
# as long as each call leaves fewer markers.
SLICE_ROUTE_CALLS = 6
SLICE_FILL_CELLS = FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*
