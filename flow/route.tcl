# Routing

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set period [get_property [get_clocks clk] period]

# Read the constraints again on the present wires, then free scan_en as after the clock tree, so
# that the shift paths keep their hold repair
proc time_as_built {} {
  read_constraints
  unset_case_analysis [get_ports scan_en]
}

# Route globally
# A route with overflow stops the run here, before detailed routing.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
file mkdir $build_dir/route
global_route -congestion_report_file $build_dir/route/congestion.rpt

# Judge timing on the global routes
estimate_parasitics -global_routing
time_as_built
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set setup_slack [worst_slack -max]
puts [format "Global route: setup slack %.1f ps, hold slack %.1f ps" $setup_slack [worst_slack -min]]

# Stop a layout whose setup is missed by more than 5% of the period, because repair on global routes
# closes only near misses
if {$setup_slack < -0.05 * $period} {
  error [format "setup misses by %.1f ps at global route, over 5%% of the period" [expr {-$setup_slack}]]
}

# Repair limits, setup and hold on the global routes
# Hold keeps 5 ps in hand here and after routing, for the difference between this extraction and
# sign-off's.
set hold_margin 5
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "Global route repaired: setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -0.02 * $period || $hold_slack < 0} {
  error [format "timing is not nearly met at global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

# Route in detail, check antennas and write the database
# The time limit ends a route that does not converge. ASAP7's technology LEF has no antenna rules,
# so the check is expected to find nothing.
set route_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 5400}]
proc route_and_save {} {
  global build_dir route_limit
  detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1 {*}[route_time_limit $route_limit]
  set violations [detailed_route_num_drvs]
  puts "Detailed route: $violations violations"
  check_antennas -report_file $build_dir/route/antenna.rpt
  puts "Antennas: [ant::antenna_violation_count] violations"
  save_stage route
  if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $build_dir/route/drc.rpt"
  }
}

# Time the extracted wires at both corners and return the worst setup and hold slack
proc time_routed {} {
  global platform_dir
  extract_for_timing $platform_dir/rcx_patterns.rules
  time_as_built
  foreach corner {ss ff} {
    puts [format "Routed, %s corner: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return [list [worst_slack -max] [worst_slack -min]]
}

route_and_save

# Mend what the extracted wires miss, then route and write the database again
# The database is written before each extraction, which can drop the router's patches.
lassign [time_routed] setup_slack hold_slack
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
  source_hook ROUTED_REPAIR_HOOK
  route_and_save
  lassign [time_routed] setup_slack hold_slack
}

# Report the worst paths
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 1
