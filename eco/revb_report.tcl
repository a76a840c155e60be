# Revision B timing report

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set ::clock_tree_built 1
load_stage final
extract_for_timing $platform_dir/rcx_patterns.rules
set mode [file rootname [file tail $::env(SDC_FILE)]]

# Report each corner
foreach corner {ss ff} {
  puts [format "Report %s, %s corner: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps, TNS %.1f ps" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Report the stream ports, setup at SS and hold at FF
proc port_slack {kind corner ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner {*}$ports -group_path_count 1000] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
set stream_out [get_ports m_axis_* -filter "direction == output"]
set stream_in [get_ports s_axis_* -filter "direction == input"]
foreach {label ports} [list \
    "m_axis data out" [list -to $stream_out] \
    "m_axis_tready in" [list -from [get_ports m_axis_tready]] \
    "s_axis data in" [list -from $stream_in] \
    "s_axis_tready out" [list -to [get_ports s_axis_tready]]] {
  puts [format "Report %s, %s: setup slack %s ps at SS, hold slack %s ps at FF" $mode $label \
    [port_slack max ss $ports] [port_slack min ff $ports]]
}

# Fail on any miss
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error [format "%s timing is missed: setup %.1f ps, hold %.1f ps" $mode [worst_slack -max] [worst_slack -min]]
}
