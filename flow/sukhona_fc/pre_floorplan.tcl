# The floorplan's first timing repair swaps cells by threshold, and without
# this list it takes the RVT and the weakest cells that later steps refuse.
set_dont_use $::env(DONT_USE_CELLS)
