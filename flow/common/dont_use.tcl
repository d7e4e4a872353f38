# DONT-USE LIST
# The stock floorplan step repairs timing before any step has read the list.
set_dont_use $::env(DONT_USE_CELLS)
