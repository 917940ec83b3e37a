# laypnr's own options, by command, on top of the flow's OpenROAD ones

# Its tree builder spends skew on data paths unless a bound is given. The bound leaves
# 20 ps of the 80 ps limit to routing.
dict set router_options clock_tree_synthesis [list -max_skew $clock_skew_bound]

# Its timer counts a gate's inputs that carry one signal as switching together, which adds
# up to about 11 ps to some AO and OA arcs. Sign-off's timer takes each input on its own, so
# the timing abstracts are written with that off (flow/timing_model.tcl).
dict set router_options timing_model_setup [list {set_joint_inputs 0}]

# Its hold repair pads ends that already meet the margin, up to about twice the margin on
# global routes, which the extracted layout then shows as slack in hand at the input ports
# and on register paths. Hold is repaired to the margin and no further.
dict set router_options repair_timing_hold [list -hold_missed_only]
