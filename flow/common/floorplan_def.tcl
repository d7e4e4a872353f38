# FLOORPLAN VIEW
# The floorplan check judges utilization here, before placement adds buffers.
write_def $::env(LEVEL_BUILD)/floorplan.def
