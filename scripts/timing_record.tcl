# Timing record: failing endpoints of a routed layout, grouped by unit and by path class

# Times a routed layout (DEF and SPEF) with a folder of mode constraints: setup at SS and hold at
# FF in the func and shift modes, each in a session of its own, as sign-off does. Every failing
# endpoint (its worst path) is put in one path class and one unit; the report gives the count,
# worst slack and total negative slack of each, and the facts of the worst path of each class
# (cells, data path, wire share, fanout, threshold mix, clock skew, distance) with the cause that
# those facts point to. It fails on a layout or constraints that it cannot read, a path that it
# cannot class, or a mode that it cannot time.

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set layout [expr {[info exists ::env(RECORD_DEF)] ? $::env(RECORD_DEF) : "$build_dir/final/$design.def"}]
set parasitics [expr {[info exists ::env(RECORD_SPEF)] ? $::env(RECORD_SPEF) : "$build_dir/final/$design.spef"}]
set sdc_dir [expr {[info exists ::env(RECORD_SDC_DIR)] ? $::env(RECORD_SDC_DIR) : "$project/constraints"}]
set output [expr {[info exists ::env(RECORD_REPORT)] ? $::env(RECORD_REPORT) : "$build_dir/final/timing_record.txt"}]

# Endpoints within this slack of failing are listed too, so that a class that meets timing shows its
# worst slack
set margin [expr {[info exists ::env(RECORD_MARGIN)] ? $::env(RECORD_MARGIN) : 100.0}]

foreach file [list $layout $parasitics $sdc_dir/func.sdc $sdc_dir/shift.sdc] {
  if {![file readable $file]} {
    puts "Timing record: FAIL cannot read $file"
    exit 1
  }
}

# Path classes, in the order of the report
set classes {
  grant_loop    "grant-and-retire loop"
  scheduler     "rest of the scheduler"
  bank_access   "bank address and SRAM access"
  read_data     "read data to the crossbar"
  crossbar      "crossbar stages"
  lanes         "lanes' interpolation and rounding"
  coefficients  "coefficient interpolator and node table"
  row_writer    "row writer"
  out_buffer    "output buffer"
  coordinates   "coordinate generator (before the grant)"
  stream_unit   "input stream unit"
  apb_regs      "APB registers, counters and crossings"
  stream_ports  "stream ports"
  apb_ports     "APB ports"
  scan_ports    "scan and test ports"
  spare_cells   "spare flops on the scan chains"
  scan_chain    "scan inputs of functional flops (func mode)"
  scan_shift    "scan shift (shift mode)"
}

# ---------------------------------------------------------------------------------------------
# One mode and one check in a session of its own
if {[info exists ::env(RECORD_MODE)]} {
  set mode $::env(RECORD_MODE)
  set check $::env(RECORD_CHECK)
  set corner [dict get {setup SS hold FF} $check]
  set delay [dict get {setup max hold min} $check]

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
  read_sdc $sdc_dir/$mode.sdc
  set_operating_conditions -analysis_type on_chip_variation
  read_spef $parasitics

  # Unit of a pin: the top-level instance that holds its cell, or the port
  proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      return "ports"
    }
    regexp {^([^./]+)} $name -> first
    regsub {\[\d+\]$} $first {[*]} first
    regsub {^spare_c\d+_.*} $first {spare cells} first
    return $first
  }

  proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
      return 0
    }
    set cell [get_cells -of_objects $pin]
    return [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
  }

  # Path class of a failing path, from its start and end
  proc class_of {mode start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$mode eq "shift"} {
      return scan_shift
    }
    foreach pin [list $start $end] {
      if {[get_property $pin is_port]} {
        set port [get_full_name $pin]
        if {[string match {[sm]_axis_*} $port]} {
          return stream_ports
        }
        if {[regexp {^p(addr|sel|enable|write|wdata|rdata|ready|slverr)} $port]} {
          return apb_ports
        }
        return scan_ports
      }
    }
    set unit [unit_of $end]
    if {[regexp {/SI$} $end_name] && $unit ne "spare cells"} {
      return scan_chain
    }
    if {[is_macro_pin $start] && $unit eq "u_xbar"} {
      return read_data
    }
    switch -- $unit {
      u_sched {
        if {[regexp {^u_sched\.(pending|grant_valid)[\[$/]} $end_name]} {
          return grant_loop
        }
        if {[regexp {^u_sched\.(bank_ce|bank_request)} $end_name]} {
          return bank_access
        }
        return scheduler
      }
      g_bank[*] { return bank_access }
      u_xbar { return crossbar }
      g_lane[*] { return lanes }
      u_coef - u_coef_table { return coefficients }
      u_row_writer { return row_writer }
      u_out { return out_buffer }
      u_coord { return coordinates }
      u_stream_in { return stream_unit }
      u_apb - u_reset_clk - u_reset_pclk { return apb_regs }
      default {
        if {$unit eq "spare cells"} {
          return spare_cells
        }
      }
    }
    return ""
  }

  # Threshold flavor of a cell
  proc flavor_of {cell} {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
      return [dict get {SL SLVT L LVT R RVT} $tag]
    }
    return other
  }

  # Clock pin of a register or macro, or "" for a port
  proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
      return ""
    }
    foreach one [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $one is_register_clock]} {
        return $one
      }
    }
    return ""
  }

  proc location_of {pin} {
    if {[get_property $pin is_port]} {
      return ""
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  # Facts of one path: cells on the data path, data path delay, wire delay, largest fanout,
  # threshold mix, launch and capture clock arrivals, and the distance from start to end
  proc facts_of {path_end delay} {
    set points [get_property $path_end points]
    set cells {}
    set wire 0.0
    set fanout 0
    set flavors {SLVT 0 LVT 0 RVT 0 other 0}
    set previous ""
    foreach point $points {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set wire [expr {$wire + $arrival - $previous}]
      }
      set previous $arrival
      if {![get_property $pin is_port]} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[get_property $pin direction] eq "output"} {
          set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
          set fanout [expr {max($fanout, $loads)}]
          if {$name ni $cells} {
            lappend cells $name
            dict incr flavors [flavor_of $cell]
          }
        }
      }
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set launch_pin [clock_pin_of $start]
    set capture_pin [clock_pin_of $end]
    set launch [expr {$launch_pin eq "" ? "" : [get_property $launch_pin arrival_${delay}_rise]}]
    set capture [expr {$capture_pin eq "" ? "" : [get_property $capture_pin arrival_[expr {$delay eq "max" ? "min" : "max"}]_rise]}]
    set distance ""
    set from [location_of $start]
    set to [location_of $end]
    if {$from ne "" && $to ne ""} {
      set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
    }
    return [list cells [llength $cells] data $data wire $wire fanout $fanout flavors $flavors \
      launch $launch capture $capture crpr 0.0 distance $distance]
  }

  # The cause that the facts point to, by a fixed rule: skew first (the launch clock later than
  # the capture clock by over 20 ps, common path pessimism removed), then wire, fanout, threshold
  # and depth
  proc cause_of {facts check} {
    set launch [dict get $facts launch]
    set capture [dict get $facts capture]
    if {$launch ne "" && $capture ne ""} {
      set penalty [expr {($check eq "setup" ? $launch - $capture : $capture - $launch) - abs([dict get $facts crpr])}]
      if {$penalty > 20.0} {
        return "clock skew"
      }
    }
    if {$check eq "hold"} {
      return "short path"
    }
    set data [dict get $facts data]
    if {$data > 0 && [dict get $facts wire] / $data > 0.25} {
      return "wire length and placement"
    }
    if {[dict get $facts fanout] >= 16} {
      return "fanout"
    }
    set flavors [dict get $facts flavors]
    set slow [expr {[dict get $flavors LVT] + [dict get $flavors RVT]}]
    if {[dict get $facts cells] > 0 && $slow > [dict get $flavors SLVT]} {
      return "cell threshold"
    }
    return "logic depth"
  }

  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  # Read every path before any other query: a pin's arrival or a path report starts a new search,
  # which frees the paths found
  set lines {}
  set worst {}
  set unclassed 0
  set failing 0
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set class [class_of $mode $start $end]
    if {$class eq ""} {
      puts "Timing record: FAIL no class for [get_full_name $start] to [get_full_name $end]"
      incr unclassed
      continue
    }
    set slack [format %.1f [get_property $path_end slack]]
    if {$slack < 0} {
      incr failing
    }
    lappend lines [list $class [unit_of $end] $slack [get_full_name $start] [get_full_name $end]]
    if {![dict exists $worst $class]} {
      dict set worst $class [list [llength $lines] $start $end]
    }
  }
  set count [llength $ends]

  # Find the worst path of each class again for its facts, report it, and take its common path
  # pessimism from the report
  dict for {class found} $worst {
    lassign $found index start end
    set path_end [lindex [find_timing_paths -path_delay $delay -from $start -to $end -group_path_count 1 \
      -endpoint_path_count 1] 0]
    set facts [facts_of $path_end $delay]
    set report [file rootname $::env(RECORD_TSV)].$class.path
    report_checks -path_delay $delay -from $start -to $end -format full_clock_expanded -fields {fanout cap slew} \
      -digits 1 > $report
    set path_file [open $report]
    if {[regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} [read $path_file] -> crpr]} {
      dict set facts crpr $crpr
    }
    close $path_file
    set row [expr {$index - 1}]
    lset lines $row [concat [lindex $lines $row] [list [cause_of $facts $check] $facts]]
  }

  set file [open $::env(RECORD_TSV) w]
  foreach line $lines {
    puts $file [join $line "\t"]
  }
  close $file
  puts "Timing record: $mode $check: $failing failing endpoints, $count within $margin ps"
  exit [expr {$unclassed ? 1 : 0}]
}

# ---------------------------------------------------------------------------------------------
# Every mode and check, then the report
set work [file rootname $output].work
file delete -force $work
file mkdir $work
set failed {}
set rows {}
foreach {mode check} {func setup func hold shift setup shift hold} {
  set ::env(RECORD_MODE) $mode
  set ::env(RECORD_CHECK) $check
  set ::env(RECORD_TSV) $work/$mode.$check.tsv
  if {[catch {exec [info nameofexecutable] -exit $script 2>@ stderr} log]} {
    lappend failed "$mode $check"
  }
  set counted 0
  foreach line [split $log "\n"] {
    if {[string match "Timing record:*" $line]} {
      puts $line
      set counted [expr {$counted || [string match "*failing endpoints, *" $line]}]
    }
  }
  if {!$counted || ![file readable $::env(RECORD_TSV)]} {
    lappend failed "$mode $check (no count)"
    continue
  }
  set file [open $::env(RECORD_TSV)]
  foreach line [split [read -nonewline $file] "\n"] {
    if {$line ne ""} {
      lappend rows [list $mode $check {*}[split $line "\t"]]
    }
  }
  close $file
}
unset ::env(RECORD_MODE)

set report {}
proc say {line} {
  global report
  lappend report $line
}
say "Timing record of [file tail $layout] with [file tail $parasitics], constraints in [file tail $sdc_dir]:"
say "setup at SS and hold at FF, func and shift modes, one session each. Slack, worst and total"
say "negative slack (TNS) in ps; one row per endpoint, its worst path. Endpoints within $margin ps"
say "of failing count as near, so that each class shows its worst slack."
foreach {mode check} {func setup func hold shift setup shift hold} {
  set mine [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $rows $check] $mode]
  say ""
  set failing [lmap row $mine {expr {[lindex $row 4] < 0 ? $row : [continue]}}]
  say [format "== %s %s: %d failing endpoints, %d near" $mode $check [llength $failing] [llength $mine]]
  if {![llength $mine]} {
    continue
  }
  # By class, in the fixed order; classes with no endpoint near failing are listed with none
  say [format "%-42s %7s %9s %11s %6s" "path class" failing "worst" "TNS" near]
  foreach {class label} $classes {
    set these [lsearch -all -inline -index 2 $mine $class]
    if {![llength $these]} {
      say [format "%-42s %7d %9s %11s %6d" $label 0 - - 0]
      continue
    }
    set slacks [lmap row $these {lindex $row 4}]
    set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    say [format "%-42s %7d %9.1f %11.1f %6d" $label [llength $negative] [tcl::mathfunc::min {*}$slacks] \
      [tcl::mathop::+ 0 {*}$negative] [llength $slacks]]
  }
  # By unit of the endpoint
  say ""
  say [format "%-42s %7s %9s %11s %6s" "unit (endpoint)" failing "worst" "TNS" near]
  set units {}
  foreach row $mine {
    dict lappend units [lindex $row 3] [lindex $row 4]
  }
  foreach unit [lsort [dict keys $units]] {
    set slacks [dict get $units $unit]
    set negative [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    say [format "%-42s %7d %9.1f %11.1f %6d" $unit [llength $negative] [tcl::mathfunc::min {*}$slacks] \
      [tcl::mathop::+ 0 {*}$negative] [llength $slacks]]
  }
  # Worst path of each class, with its facts and cause
  say ""
  foreach {class label} $classes {
    set these [lsearch -all -inline -index 2 $mine $class]
    if {![llength $these]} {
      continue
    }
    set worst [lindex $these 0]
    lassign $worst - - - unit slack start end cause facts
    say "$label: worst $slack ps, $start -> $end"
    set flavors [dict get $facts flavors]
    set skew [expr {[dict get $facts launch] ne "" && [dict get $facts capture] ne "" ? \
      [format "launch clock %.1f, capture clock %.1f, pessimism removed %.1f ps" [dict get $facts launch] \
        [dict get $facts capture] [expr {abs([dict get $facts crpr])}]] : "a port at one end"}]
    say [format "  %d cells (SLVT %d, LVT %d, RVT %d), data path %.1f ps, wires %.1f ps, largest fanout %d, %s%s" \
      [dict get $facts cells] [dict get $flavors SLVT] [dict get $flavors LVT] [dict get $flavors RVT] \
      [dict get $facts data] [dict get $facts wire] [dict get $facts fanout] $skew \
      [expr {[dict get $facts distance] eq "" ? "" : [format ", %.1f um apart" [dict get $facts distance]]}]]
    if {$slack < 0} {
      say "  cause by rule: $cause"
    }
  }
}

set file [open $output w]
puts $file [join $report "\n"]
foreach {mode check} {func setup func hold shift setup shift hold} {
  foreach {class label} $classes {
    set path $work/$mode.$check.$class.path
    if {[file exists $path]} {
      puts $file "\n== Worst path, $mode $check, $label\n"
      set in [open $path]
      puts -nonewline $file [read $in]
      close $in
    }
  }
}
close $file
foreach line $report {
  puts "Timing record: $line"
}
if {[llength $failed]} {
  puts "Timing record: FAIL in [join $failed {, }]"
  exit 1
}
puts "Timing record: written to $output"
