# Compact derivative (release 3.0): the same netlist on a smaller outline.
# Only what differs from the full-size settings stands here.

# floorplan
# At 65% the cut west of the return buffers ran 35% over its tracks in global routing
# (attempt 1), so the outline takes the plan's fallback.
set target_utilization 0.62
set planned_utilization 0.62
# frozen at attempt 2's floorplan, from 6,000.3 um2 of cells at 62%
set frozen_core_size {236.52 147.96}
set die_area_limit 36000

# macros
# The return buffers' 785 channel nets need more tracks than a bank channel has. The pair
# stands just over the bank rows, so that the height above it goes to the lanes over it.
set return_arrangement pair
set return_channel 17.28
set return_bank_gap 2.16

# clock trees
# The L2 read slice's latest registers hung on a gate that synthesis had filled in bit order
# with a data bit at the right edge and four control bits near the middle, and the
# abstracts' clock insertion followed them (run 33).
set clock_late_repair 1

# timing repair after the tree
# Sign-off read the slice's input hold 2.7 ps below the router's timer, which the ECO had
# left at +2.3 ps without a repair, since no endpoint missed (run 31).
set eco_hold_margin 6
set eco_hold_trigger 6.0

# spares
# The logic is the same, so the cluster count stays. The reach bound shrinks with the outline.
set spare_reach 50
set spare_reach_clusters 6
# Repair buffers land in a bank channel after the spare stage, and legalization moved reach
# clusters, so the routed layout missed the reach (58.1 um against 50 and 3.78 um, run 34).
# Clusters placed anew before the tree fixed the reach but drew another tree, whose latest
# registers broke the abstracts' 10 ps (run 35), so the routed layout gets its clusters.
set spare_reach_final 1

# pictures
# at the scale of release 2.2's final picture, 264.06 um over 1,000 pixels
set picture_resolution 0.26406
