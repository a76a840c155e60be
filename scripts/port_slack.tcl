# Worst setup and hold slack at each port group, on a revision's routed database with the
# hand-off SPEF and its func constraints, one corner a session (as make check-clocks does).
#   BUILD_DIR=build SDC_FILE=constraints/func.sdc PORT_SLACK_CORNER=ss laypnr -exit scripts/port_slack.tcl
# Prints "Port slack: CORNER GROUP setup S ps, hold H ps" for doc/integration.rst.

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/config.tcl
set design descan_resampler
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set corner $::env(PORT_SLACK_CORNER)
set tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt $vt_tags {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_db $build_dir/final/$design.odb
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return "none" }
  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}
foreach {label from to} {
  "input stream into the block"   {s_axis_tvalid s_axis_tlast s_axis_tdata[*] s_axis_tuser[*]} {}
  "s_axis_tready out"             {} {s_axis_tready}
  "output stream out"             {} {m_axis_tvalid m_axis_tlast m_axis_tdata[*] m_axis_tuser[*]}
  "m_axis_tready into the block"  {m_axis_tready} {}
  "APB into the block"            {psel penable pwrite paddr[*] pwdata[*]} {}
  "APB out"                       {} {prdata[*] pready pslverr}
  "scan_in into the block"        {scan_in[*]} {}
  "scan_out out"                  {} {scan_out[*]}
} {
  set args [expr {[llength $from] ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
  puts "Port slack: $corner $label: setup [worst max {*}$args] ps, hold [worst min {*}$args] ps"
}
