# Layout tool options

# Extract the routed wires straight into the timer. With OpenROAD, write the SPEF and read it back.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Options of detailed_route that stop it after a wall time in seconds. OpenROAD has no such limit.
proc route_time_limit {seconds} {
  return [list -droute_time_limit $seconds]
}

# Options of clock_tree_synthesis that bound the skew that the tree builder may spend on timing
proc tree_skew_bound {skew} {
  return [list -max_skew $skew]
}

# Options of repair_timing that hold every cell where it stands during an ECO
proc repair_in_place {} {
  return {-skip_cell_moves -skip_placing_again}
}
