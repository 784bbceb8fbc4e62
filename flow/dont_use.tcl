# the floorplan's timing repair swaps threshold voltages, and the stage sets no list of its own
set_dont_use $::env(DONT_USE_CELLS)
