# approved cells only
# The floorplan step sizes and removes cells before any stage applies the list.
set_dont_use $::env(DONT_USE_CELLS)
