# Tree builder settings of the router

# End the tree's branches at these gates' clock pins: the gates drive their
# registers as leaves, and nothing is built behind them.
proc cts_leaf_gates {names} {
  set_cts_config -leaf_gates [get_cells $names]
}
