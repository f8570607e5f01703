# The floorplan stage repairs timing without reading the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)
