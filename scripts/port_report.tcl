# Port timing report

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set ::clock_tree_built 1
load_stage final
extract_for_timing $platform_dir/rcx_patterns.rules
set mode [file rootname [file tail $::env(SDC_FILE)]]

# Worst slack over the paths through a group of ports, or none
proc port_slack {kind corner ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner {*}$ports -group_path_count 1000] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Report each interface, setup at SS and hold at FF
set interfaces [list \
  "s_axis data in" [list -from [get_ports s_axis_* -filter "direction == input"]] \
  "s_axis_tready out" [list -to [get_ports s_axis_tready]] \
  "m_axis data out" [list -to [get_ports m_axis_* -filter "direction == output"]] \
  "m_axis_tready in" [list -from [get_ports m_axis_tready]] \
  "APB in" [list -from [get_ports {paddr[*] psel penable pwrite pwdata[*]}]] \
  "APB out" [list -to [get_ports {prdata[*] pready pslverr}]] \
  "scan_in" [list -from [get_ports scan_in*]] \
  "scan_out" [list -to [get_ports scan_out*]]]
set failures {}
foreach {label ports} $interfaces {
  set setup [port_slack max ss $ports]
  set hold [port_slack min ff $ports]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "$label has no timed path"
    puts "Port report $mode, $label: no timed path"
    continue
  }
  puts [format "Port report %s, %s: setup slack %.1f ps at SS, hold slack %.1f ps at FF" $mode $label $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend failures "$label misses"
  }
}

# Fail on a miss or an interface without paths
if {[llength $failures]} {
  error "port report: FAIL in $mode mode: [join $failures {, }]"
}
puts "Port report $mode: PASS"
