# Counter gate path report

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set label [expr {[info exists ::env(FIX_PATHS_LABEL)] ? $::env(FIX_PATHS_LABEL) : [file tail $build_dir]}]
set layout "$build_dir/final/$design.def"
set parasitics "$build_dir/final/$design.spef"
set sdc [expr {[info exists ::env(FIX_PATHS_SDC)] ? $::env(FIX_PATHS_SDC) : "$project/constraints/func.sdc"}]
set corner [expr {[info exists ::env(FIX_PATHS_CORNER)] ? $::env(FIX_PATHS_CORNER) : "SS"}]
set check [dict get {SS max TT max FF min} $corner]
set kind [dict get {max setup min hold} $check]

foreach file [list $layout $parasitics $sdc] {
  if {![file readable $file]} {
    puts "Fix paths: FAIL cannot read $file"
    exit 1
  }
}

# Read one corner's libraries, the layout and the hand-off SPEF
foreach vt $vt_tags {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${corner}_nldm] $group]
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

# Worst path into each counter's clock gate, and through each net that the fix added
set failures 0
foreach counter {stall conflict} {
  set pin [get_pins -quiet "u_apb.u_${counter}_gate.u_icg/ENA"]
  if {$pin eq ""} {
    puts "Fix paths: FAIL no clock gate of $counter"
    exit 1
  }
  set path [find_timing_paths -to $pin -path_delay $check -group_path_count 1]
  if {$path eq ""} {
    puts "Fix paths: FAIL no $kind path to the $counter gate"
    exit 1
  }
  set slack [expr {[get_property $path slack]}]
  puts [format "Fix paths: %s %s %s, %s gate enable: %s slack %+.1f ps from %s" $label $corner $kind $counter \
    $kind $slack [get_full_name [get_property $path startpoint]]]
  report_checks -to $pin -path_delay $check -format full_clock_expanded -digits 1
  if {$slack < 0} {
    incr failures
  }
  set names {}
  foreach net [get_nets -quiet "eco_${counter}_*"] {
    lappend names [get_full_name $net]
  }
  foreach net [lsort $names] {
    set path [find_timing_paths -through [get_nets $net] -path_delay $check -group_path_count 1]
    if {$path eq ""} {
      puts "Fix paths: FAIL no $kind path through $net"
      exit 1
    }
    set slack [expr {[get_property $path slack]}]
    puts [format "Fix paths: %s %s %s, through %s: slack %+.1f ps to %s" $label $corner $kind $net $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr failures
    }
  }
}

# Worst slack of the whole layout at this corner
puts [format "Fix paths: %s %s %s, worst of the layout: slack %+.1f ps" $label $corner $kind \
  [expr {$check eq "max" ? [worst_slack -max] : [worst_slack -min]}]]
if {$failures > 0} {
  puts "Fix paths: FAIL $failures paths miss"
  exit 1
}
puts "Fix paths: PASS"
