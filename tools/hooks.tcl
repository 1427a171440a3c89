# Layout steps that use the router's own options

# Build the clock trees
# The router turns the latency set on a pin into skew of the built tree (-latency_as_skew) and then
# removes the latency, which is how the memories and the port registers get clocked apart.
proc build_clock_tree {buffers skew_limit} {
  set cluster_args {}
  if {[info exists ::clock_cluster_diameter]} {
    set cluster_args [list -sink_clustering_max_diameter $::clock_cluster_diameter]
  }
  clock_tree_synthesis -sink_clustering_size 8 -max_skew $skew_limit -buf_list $buffers -latency_as_skew {*}$cluster_args
}

# Repair hold
# The router's hold repair also pads ends that meet the margin narrowly, which took 512 buffers
# for 4 failing ends at the top. -hold_missed_only pads only the ends that miss.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair timing on extracted wires
# The router extracts, repairs, routes the changed nets again and undoes a round that loses. Hold
# read 0.05 ns worse once extracted than on global routes, which this closes. Every net is
# extracted exactly (-exact), since the quick estimate of most nets left scan hold misses of
# 0.04 ns that the final extraction found.
proc repair_after_route {setup_margin hold_margin design_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] -hold_args -hold_missed_only \
    -design_args [list -slew_margin $design_margin -cap_margin $design_margin]
}
