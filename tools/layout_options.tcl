# laypnr's own options, by command, on top of the flow's OpenROAD ones

# Its tree builder spends skew on data paths unless a bound is given. The bound leaves
# 20 ps of the 80 ps limit to routing.
dict set router_options clock_tree_synthesis [list -max_skew $clock_skew_bound]

# Its timer counts a gate's inputs that carry one signal as switching together, which adds
# up to about 11 ps to some AO and OA arcs. Sign-off's timer takes each input on its own, so
# the timing abstracts are written with that off (flow/timing_model.tcl).
dict set router_options timing_model_setup [list {set_joint_inputs 0}]
