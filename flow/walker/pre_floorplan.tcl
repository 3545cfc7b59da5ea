# The floorplan's setup repair runs before any stage sets the list, and would
# otherwise swap in RVT and weak cells that no later stage may use.
set_dont_use $::env(DONT_USE_CELLS)
