# H-tree layers for laypnr

# Hold the tree to its layers
# The global router else takes the arms down to M4 and M5 (run r08's guides),
# where the spine's signals need the tracks. Ways into the pins may leave the
# range.
foreach net [htree_nets] {
  set_net_routing -layers $htree_layers [get_nets [$net getName]]
}

# Quiet the router's note on each held-back net
# The H-tree's own route holds back every other net as special, and the
# router names each one that it leaves as it is.
proc hold_back_notes {quiet} {
  if {$quiet} {
    suppress_message DRT 9828
  } else {
    unsuppress_message DRT 9828
  }
}

# Count the violations of the routed design
# The router leaves fixed wires out of its own count, so a pass that routes
# nothing counts them.
proc check_routes {signal_layers drc_report} {
  lassign [split $signal_layers -] bottom top
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $drc_report -check_only
}
