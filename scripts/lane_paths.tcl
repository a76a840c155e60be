# Lane path report

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set layout [expr {[info exists ::env(LANE_PATHS_DEF)] ? $::env(LANE_PATHS_DEF) : "$build_dir/final/$design.def"}]
set parasitics [expr {[info exists ::env(LANE_PATHS_SPEF)] ? $::env(LANE_PATHS_SPEF) : "$build_dir/final/$design.spef"}]
set sdc [expr {[info exists ::env(LANE_PATHS_SDC)] ? $::env(LANE_PATHS_SDC) : "$project/constraints/func.sdc"}]
set output [expr {[info exists ::env(LANE_PATHS_REPORT)] ? $::env(LANE_PATHS_REPORT) : "$build_dir/final/lane_paths.txt"}]

# Named path, the worst of release 1.0
set path_from [expr {[info exists ::env(LANE_PATH_FROM)] ? $::env(LANE_PATH_FROM) : "g_lane\[5\].u_lane.vertical_rows\[65\]"}]
set path_to [expr {[info exists ::env(LANE_PATH_TO)] ? $::env(LANE_PATH_TO) : "g_lane\[5\].u_lane.result\[15\]"}]

foreach file [list $layout $parasitics $sdc] {
  if {![file readable $file]} {
    puts "Lane paths: FAIL cannot read $file"
    exit 1
  }
}

set report {}
proc say {line} {
  global report
  lappend report $line
  puts $line
}

# Read the layout, the slow corner's libraries and the parasitics
# One corner a session, with the hand-off SPEF, as sign-off and the clock report time it.
foreach vt $vt_tags {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_SS_nldm] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $parasitics

# Registers of a bus, as a dict from bit to cell
# The names are flat, with the synthesized suffix after the bit (result[15]$_DFF_P_). A tie cell
# that drives a constant register input takes the register's name with a number added, so only
# sequential cells count.
proc bus_registers {prefix} {
  set found {}
  set pattern "[string map {[ \\[ ] \\]} $prefix]\\\[*"
  set exact "^[regsub -all {[][\\.^$*+?(){}|]} $prefix {\\&}]\\\[(\\d+)\\\](\\\$.*)?\$"
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell is_sequential] && [regexp $exact [get_full_name $cell] -> bit]} {
      if {[dict exists $found $bit]} {
        error "two registers for bit $bit of $prefix"
      }
      dict set found $bit $cell
    }
  }
  return $found
}

# Register cell of one named bit, or an error
proc register_named {name} {
  if {![regexp {^(.*)\[(\d+)\]$} $name -> prefix bit]} {
    error "$name names no bus bit"
  }
  set registers [bus_registers $prefix]
  if {![dict exists $registers $bit]} {
    error "no register $name in the layout"
  }
  return [dict get $registers $bit]
}

# Describe a path: slack, start, end, cells from the launch register to the last gate, and the
# data path from the launch register's clock pin
proc describe {path} {
  set start [get_property $path startpoint]
  set points [get_property $path points]
  set launch [get_cells -of_objects $start]
  set clock_pins [lmap pin [get_pins -of_objects $launch] {
    expr {[get_property $pin is_register_clock] ? $pin : [continue]}
  }]
  if {[llength $clock_pins] != 1} {
    error "[get_full_name $launch] has [llength $clock_pins] clock pins"
  }
  set cells {}
  foreach point [lrange $points 0 end-1] {
    set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
  set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $clock_pins 0] arrival_max_rise]}]
  return [list slack [get_property $path slack] start [get_full_name $launch] end [get_full_name [get_property $path endpoint]] \
    cells [llength $cells] data $data]
}

# Find the lanes from their result registers
set lanes {}
foreach cell [get_cells -quiet {g_lane\[*\].u_lane.result\[*\]*}] {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.result\[\d+\]} [get_full_name $cell] -> lane]} {
    dict lappend lanes $lane $cell
  }
}
if {![dict size $lanes]} {
  puts "Lane paths: FAIL no lane result registers in $layout"
  exit 1
}
set lanes [dict create {*}[lsort -integer -stride 2 -index 0 [dict get $lanes]]]

set timed [file rootname [file tail $sdc]]
say "Lane paths: [dict size $lanes] lanes, setup at SS in $timed mode, [file tail $layout] with [file tail $parasitics]"

# Worst setup path into each lane's registers, and into its result registers alone
proc worst_into {cells} {
  return [lindex [find_timing_paths -path_delay max -to $cells -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
}
set sections {}
set worst {registers {} results {}}
dict for {lane results} $lanes {
  set registers [get_cells -quiet -filter "is_sequential == 1" "g_lane\\\[$lane\\\].*"]
  foreach {kind cells label} [list registers $registers "registers" results $results "result registers"] {
    set path [worst_into $cells]
    if {$path eq ""} {
      say "Lane paths: FAIL lane $lane has no timed path into its $label"
      continue
    }
    set facts [describe $path]
    dict lappend worst $kind [dict get $facts slack]
    say [format "Lane paths: lane %d, %d %s: worst endpoint %s from %s, setup slack %+.1f ps, %d cells, data path %.0f ps" \
      $lane [llength $cells] $label [dict get $facts end] [dict get $facts start] [dict get $facts slack] \
      [dict get $facts cells] [dict get $facts data]]
    dict set sections lane$lane.$kind 1
  }
}
foreach {kind label} {registers "registers" results "result registers"} {
  set slacks [lsort -real [dict get $worst $kind]]
  if {[llength $slacks] == [dict size $lanes]} {
    say [format "Lane paths: worst endpoints of the %d lanes' %s from %+.1f to %+.1f ps" \
      [llength $slacks] $label [lindex $slacks 0] [lindex $slacks end]]
    dict set sections $kind 1
  }
}

# Named path, and the worst path into its endpoint
if {[catch {
  set from [register_named $path_from]
  set to [register_named $path_to]
} message]} {
  say "Lane paths: FAIL $message"
} else {
  set named [find_timing_paths -path_delay max -from $from -to $to -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  set into [find_timing_paths -path_delay max -to $to -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $named]} {
    say "Lane paths: FAIL no timed path from $path_from to $path_to"
  } else {
    set facts [describe [lindex $named 0]]
    say [format "Lane paths: path %s to %s, setup slack %+.1f ps, %d cells, data path %.0f ps" \
      [dict get $facts start] [dict get $facts end] [dict get $facts slack] [dict get $facts cells] [dict get $facts data]]
    dict set sections path 1
  }
  if {[llength $into]} {
    set facts [describe [lindex $into 0]]
    say [format "Lane paths: endpoint %s, worst path from %s, setup slack %+.1f ps, %d cells, data path %.0f ps" \
      [dict get $facts end] [dict get $facts start] [dict get $facts slack] [dict get $facts cells] [dict get $facts data]]
    dict set sections endpoint 1
  }
}

# Write the report with both paths in full
set file [open $output w]
puts $file [join $report "\n"]
close $file
if {[dict exists $sections path]} {
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 1 >> $output
}
if {[dict exists $sections endpoint]} {
  report_checks -path_delay max -to $to -format full_clock_expanded -digits 1 >> $output
}

# Fail unless every section was reported
set missing {}
set expected {registers results path endpoint}
foreach lane [dict keys $lanes] {
  lappend expected lane$lane.registers lane$lane.results
}
foreach section $expected {
  if {![dict exists $sections $section]} {
    lappend missing $section
  }
}
if {[llength $missing]} {
  puts "Lane paths: FAIL sections missing: [join $missing {, }]"
  exit 1
}
puts "Lane paths: done, report in $output"
