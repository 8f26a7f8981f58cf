# Steps of the layout scripts that use laypnr's own commands or options. The flow reaches them only through
# these procedures, so that another layout program needs only its own copy of this file.

# clock tree with a slew aim at the register pins and no skew on purpose, so that the repairs after it keep
# the tree as built
proc build_clock_tree {buffers root leaf cluster distance slew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root -sink_clustering_buffer $leaf \
    -sink_clustering_size $cluster -distance_between_buffers $distance -max_slew $slew -max_skew 0
}

# setup, hold and capacitance repair on extracted wires after detailed routing, each round routed and
# extracted again
proc repair_extracted {setup_margin hold_margin cap_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -lef_res] -design_args [list -cap_margin $cap_margin]
}

# routing layers that the routers and repairs keep these nets to
proc keep_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# open or badly joined wires of the routed layout
proc wiring_faults {} {
  check_wiring
}
