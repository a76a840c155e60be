# Clock tree report

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set layout [expr {[info exists ::env(CLOCK_REPORT_DEF)] ? $::env(CLOCK_REPORT_DEF) : "$build_dir/final/$design.def"}]
set parasitics [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : "$build_dir/final/$design.spef"}]
set sdc_dir [expr {[info exists ::env(CLOCK_REPORT_SDC_DIR)] ? $::env(CLOCK_REPORT_SDC_DIR) : "$project/constraints"}]

# Limits of the specification, in ps. The clock-path transition limit comes from the constraints
# (set_max_transition -clock_path); with CLOCK_REPORT_SLEW_LIMIT=required a clock without one fails.
set max_insertion 380.0
set max_skew 60.0

foreach file [list $layout $parasitics $sdc_dir/func.sdc $sdc_dir/shift.sdc] {
  if {![file readable $file]} {
    error "clock report: cannot read $file"
  }
}

# Time each mode at each corner in a session of its own, as sign-off does
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  set failed {}
  foreach mode {func shift} {
    foreach corner {ss tt ff} {
      puts "Clock report: $mode mode at $corner"
      set ::env(CLOCK_REPORT_MODE) $mode
      set ::env(CLOCK_REPORT_CORNER) $corner
      if {[catch {exec [info nameofexecutable] -exit $script 2>@ stderr} output]} {
        lappend failed "$mode/$corner"
      }
      foreach line [split $output "\n"] {
        if {[string match "Clock report:*" $line] || [string match "Error:*" $line]} {
          puts $line
        }
      }
    }
  }
  if {[llength $failed]} {
    error "clock report: FAIL in [join $failed {, }]"
  }
  puts "Clock report: PASS in every mode at every corner"
  exit 0
}

set mode $::env(CLOCK_REPORT_MODE)
set corner $::env(CLOCK_REPORT_CORNER)
set tag [dict get {ss SS tt TT ff FF} $corner]

# Read the layout and the libraries of one corner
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
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
read_spef $parasitics

# Find the slew limits that the constraints set on clock paths
set limits {}
set file [file tempfile written .sdc]
close $file
write_sdc $written
set file [open $written]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_max_transition\s.*-clock_path\s+([0-9.eE+-]+)\s.*get_clocks\s+\{?([^\]\}]+)} $line -> value names]} {
    foreach name $names {
      if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
        dict set limits $name $value
      }
    }
  }
}
close $file
file delete $written

# Walk each clock's tree from its port to the sinks
proc walk_tree {port} {
  set pins {}
  set sinks {}
  set nets [get_nets -of_objects $port]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend pins $pin
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
      } elseif {![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pins $output
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
  }
  return [list $pins $sinks]
}

set memories [get_cells -quiet -filter "is_memory || is_macro" *]
set failures {}
set memory_sinks 0
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    lappend failures "$name is ideal in the constraints"
    continue
  }
  lassign [walk_tree [get_property $clock sources]] pins sinks
  if {![llength $sinks]} {
    lappend failures "$name reaches no register"
    continue
  }

  # Take the latest arrival of the rising edge at every sink, derates included
  set earliest ""
  set latest ""
  set unclocked {}
  set memory_count 0
  set memory_arrivals {}
  set memory_slews {}
  foreach pin $sinks {
    if {$name ni [lmap one [get_property $pin clocks] {get_name $one}]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      incr memory_count
      lappend memory_arrivals $arrival
      lappend memory_slews [get_property $pin slew_max]
    }
  }
  incr memory_sinks $memory_count
  if {[llength $unclocked]} {
    lappend failures "$name does not time [llength $unclocked] of its sinks, such as [lindex $unclocked 0]"
    continue
  }
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  # Read the slew at every pin of the tree, and apart at the sinks
  set sink_slew 0.0
  foreach pin $sinks {
    set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
  }
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set over_pins {}
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  if {$limit eq "" && [info exists ::env(CLOCK_REPORT_SLEW_LIMIT)] && $::env(CLOCK_REPORT_SLEW_LIMIT) eq "required"} {
    lappend failures "$name has no clock-path transition limit in the constraints"
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
      lappend over_pins [list $slew [get_full_name $pin]]
    }
  }

  puts [format "Clock report: %s %s %s: %d sinks (%d SRAM clock pins), %d tree pins" \
    $mode $corner $name [llength $sinks] $memory_count [llength $pins]]
  puts [format "Clock report: %s %s %s: insertion %.1f to %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)" \
    $mode $corner $name [lindex $earliest 0] [lindex $latest 0] $max_insertion $skew $max_skew]
  puts [format "Clock report: %s %s %s: earliest at %s, latest at %s" $mode $corner $name [lindex $earliest 1] [lindex $latest 1]]
  if {[llength $memory_arrivals]} {
    puts [format "Clock report: %s %s %s: SRAM clock pins at %.1f to %.1f ps, slew %.1f to %.1f ps" $mode $corner $name \
      [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals] \
      [tcl::mathfunc::min {*}$memory_slews] [tcl::mathfunc::max {*}$memory_slews]]
  }
  puts [format "Clock report: %s %s %s: largest slew %.1f ps at %s, %.1f ps at a sink (limit %s)" \
    $mode $corner $name $worst_slew $worst_pin $sink_slew [expr {$limit eq "" ? "none in the constraints" : "$limit ps"}]]
  if {[lindex $latest 0] > $max_insertion} {
    lappend failures [format "%s insertion %.1f ps at %s" $name [lindex $latest 0] [lindex $latest 1]]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.1f ps" $name $skew]
  }
  foreach one [lrange [lsort -real -decreasing -index 0 $over_pins] 0 9] {
    puts [format "Clock report: %s %s %s: slew %.1f ps at %s, over the limit" $mode $corner $name {*}$one]
  }
  if {$over} {
    lappend failures [format "%s slew over %s ps at %d pins, worst %.1f ps at %s" $name $limit $over $worst_slew $worst_pin]
  }
}

# Every SRAM clock pin must hang on a tree
if {$memory_sinks < [llength $memories]} {
  lappend failures "the trees reach $memory_sinks SRAM clock pins of [llength $memories] SRAMs"
}

foreach failure $failures {
  puts "Clock report: $mode $corner: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Clock report: $mode $corner: PASS"
