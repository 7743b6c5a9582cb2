# approved cells only
# The floorplan step sizes and removes cells before any stage applies the list.
set_dont_use $::env(DONT_USE_CELLS)

# reset bypass muxes
# The test-mode bypass of each reset synchronizer stays a mux cell, so that repair
# cannot fold the raw reset into the functional reset path.
set_dont_touch [get_cells *u_bypass]
