# Power estimate of a layout stage

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "cts"}]
set layout [expr {[info exists ::env(POWER_DEF)] ? $::env(POWER_DEF) : "$build_dir/$stage/$design.def"}]
set sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "$project/constraints/func.sdc"}]

# Activity of a sign-off power run (its activity/activity.tcl), which sets ::so::activity(PIN) to
# the transitions a second and the duty of each port and instance pin (INSTANCE.PIN). Nets whose
# driver it does not name, such as those of buffers that a later stage added, keep the activity
# that OpenSTA propagates. Clock nets keep the activity that OpenSTA takes from their clock and,
# behind a clock gate, from the gate's enable.
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]

foreach file [concat $layout $sdc $activity_file] {
  if {![file readable $file]} {
    error "power estimate: cannot read $file"
  }
}

# Read the layout at the typical corner
foreach vt $vt_tags {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_TT_nldm] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $layout
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "Power estimate: [file tail $layout] of stage $stage at TT, wires estimated from placement"

# Take the workload's activity for every net whose driver it names, on that driver
set block [ord::get_db_block]
if {$activity_file ne ""} {
  namespace eval ::so {}
  source $activity_file
  set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
  set named 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set inst_name [string map {\\ {}} [[$driver getInst] getName]]
    set key $inst_name.[[$driver getMTerm] getName]
    if {![info exists ::so::activity($key)]} {
      continue
    }
    lassign $::so::activity($key) rate duty
    set_power_activity -pins [get_pins $inst_name/[[$driver getMTerm] getName]] \
      -activity [expr {$rate * $period}] -duty $duty
    incr named
  }
  puts "Power estimate: workload activity on the drivers of $named of [llength [$block getNets]] nets, from $activity_file"
}

# Report the power by OpenSTA's groups, then the kinds of cell that the layout adds or sizes
# Clock cells are the buffers and inverters that drive a clock net. Spares are found by their
# prefix, hold buffers by the name that repair gives them.
report_power -digits 5
set scene [sta::cmd_scene]
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[string match ${spare_prefix}_c* $name]} {
    set kind spares
  } elseif {[string match ICG* [$master getName]]} {
    set kind "clock gates"
  } elseif {[string match hold* $name]} {
    set kind "hold buffers"
  } else {
    set kind ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind "clock buffers"
      }
    }
    if {$kind eq ""} {
      continue
    }
  }
  set instance [sta::find_instance [string map {\\ {}} $name]]
  if {$instance eq "NULL" || $instance eq ""} {
    error "power estimate: the timer has no instance $name"
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  foreach {key value} [list count 1 internal $internal switching $switching leakage $leakage total $total] {
    dict set groups $kind $key [expr {([dict exists $groups $kind $key] ? [dict get $groups $kind $key] : 0) + $value}]
  }
}
puts [format "Power estimate: %-14s %7s %10s %10s %10s %10s" kind cells "internal" "switching" "leakage" "total mW"]
foreach kind {"clock buffers" "clock gates" "hold buffers" spares} {
  if {![dict exists $groups $kind]} {
    continue
  }
  puts [format "Power estimate: %-14s %7d %10.2f %10.2f %10.3f %10.2f" $kind [dict get $groups $kind count] \
    [expr {[dict get $groups $kind internal] * 1e3}] [expr {[dict get $groups $kind switching] * 1e3}] \
    [expr {[dict get $groups $kind leakage] * 1e3}] [expr {[dict get $groups $kind total] * 1e3}]]
}
puts "Power estimate: SRAM power beyond Liberty not included"
