# Routed timing repair

# laypnr's repair_routed_timing extracts, repairs, routes again and undoes a round that
# made timing worse, all in one command. With OpenROAD the same job takes an ECO round
# (incremental global route, repair_timing, detailed_placement, wires of the touched
# nets destroyed, detailed_route). The flow sets hold_margin and platform_dir first.
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
