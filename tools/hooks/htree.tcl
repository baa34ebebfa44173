# H-tree layers for laypnr

# Hold the tree to its layers
# The global router else takes the arms down to M4 and M5 (run r08's guides),
# where the spine's signals need the tracks. Ways into the pins may leave the
# range.
foreach net [htree_nets] {
  set_net_routing -layers $htree_layers [get_nets [$net getName]]
}
