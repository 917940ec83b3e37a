# Compact derivative (release 3.0): the same netlist on a smaller outline.
# Only what differs from the full-size settings stands here.

# floorplan
set target_utilization 0.65
set planned_utilization 0.65
set frozen_core_size {}

# macros
# The return buffers' 785 channel nets need more tracks than a bank channel has.
set return_arrangement pair
set return_channel 17.28

# spares
# The logic is the same, so the cluster count stays. The reach bound shrinks with the outline.
set spare_reach 50
set spare_reach_clusters 6
