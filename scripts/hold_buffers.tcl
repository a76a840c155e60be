# Hold buffer report

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set layout [expr {[info exists ::env(HOLD_BUFFERS_DEF)] ? $::env(HOLD_BUFFERS_DEF) : "$build_dir/final/$design.def"}]
set parasitics [expr {[info exists ::env(HOLD_BUFFERS_SPEF)] ? $::env(HOLD_BUFFERS_SPEF) : "$build_dir/final/$design.spef"}]
set sdc [expr {[info exists ::env(HOLD_BUFFERS_SDC)] ? $::env(HOLD_BUFFERS_SDC) : "$project/constraints/shift.sdc"}]
set corner [expr {[info exists ::env(HOLD_BUFFERS_CORNER)] ? $::env(HOLD_BUFFERS_CORNER) : "ff"}]
set output [expr {[info exists ::env(HOLD_BUFFERS_REPORT)] ? $::env(HOLD_BUFFERS_REPORT) : "$build_dir/final/hold_buffers.txt"}]

# Timing repair names each hold buffer holdN; the kit's delay cells are counted apart
set hold_pattern {^hold\d+$}
set delay_pattern {^(HB|DLY)}

proc fail {message} {
  puts "Hold buffers: FAIL $message"
  exit 1
}

foreach file [list $layout $parasitics $sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  fail "HOLD_BUFFERS_CORNER is $corner, not ss, tt or ff"
}

set report {}
proc say {line} {
  global report
  lappend report $line
  puts $line
}

# Read the layout, one corner's libraries and the parasitics
# One corner a session, with the hand-off SPEF, as the clock report times it.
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
if {[catch {read_def $layout} message]} {
  fail "cannot read the layout $layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$layout holds no cells"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read the constraints $sdc: $message"
}
if {[catch {read_spef $parasitics} message]} {
  fail "cannot read the parasitics $parasitics: $message"
}

say "Hold buffers of $design"
say "Layout [file tail $layout] with [file tail $parasitics], constraints [file tail $sdc], [string toupper $corner] corner"
say ""

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_hold {inst} {
  global hold_pattern
  return [regexp $hold_pattern [$inst getName]]
}

proc is_gate {inst} {
  return [string match ICG* [master_name $inst]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![is_gate $inst]}]
}

proc area_um2 {inst} {
  global block
  set master [$inst getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Driver of a net: an instance pin, an input port, or NULL
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return $driver
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Follow an input pin back through hold buffers, buffers and inverters to the pin that launches
# the data
proc source_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
      return $driver
    }
    set inst [$driver getInst]
    if {!([is_hold $inst] || [regexp {^(BUF|INV)} [master_name $inst]]) || [string match portbuf_* [$inst getName]]} {
      return $driver
    }
    set iterm [$inst findITerm A]
  }
}

# Class of a pin that a hold buffer drives
proc load_class {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match portbuf_* [$inst getName]]} {
    set out [[$inst findITerm Y] getNet]
    return [expr {$out ne "NULL" && [llength [$out getBTerms]] ? "port" : "port_input"}]
  }
  if {[is_gate $inst]} {
    return [expr {$pin eq "ENA" ? "gate_enable" : "gate_test"}]
  }
  if {[is_flop $inst]} {
    if {[dict exists {SI scan_in D data SE scan_enable} $pin]} {
      return [dict get {SI scan_in D data SE scan_enable} $pin]
    }
    return flop_other
  }
  return logic
}

# The pins that a hold buffer drives, through any hold buffers behind it
proc hold_loads {inst} {
  set loads {}
  set ports 0
  set todo [list $inst]
  while {[llength $todo]} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr ports [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

# Clock leaf and clock gate of a register: the cell that drives its clock pin, and the nearest
# clock gate above it on the tree (none for a register on the ungated tree)
set gate_of_net {}
proc clock_place {inst} {
  global gate_of_net
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return {unclocked unclocked}
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {undriven undriven}
  }
  set leaf [expr {[$driver getTypeName] eq "dbBTerm" ? [$driver getName] : [[$driver getInst] getName]}]
  set key [$net getName]
  if {![dict exists $gate_of_net $key]} {
    set gate none
    set current $driver
    while {$current ne "NULL" && [$current getTypeName] ne "dbBTerm"} {
      set cell [$current getInst]
      if {[is_gate $cell]} {
        set gate [$cell getName]
        break
      }
      set input [expr {[$cell findITerm A] ne "NULL" ? [$cell findITerm A] : "NULL"}]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set current [net_driver [$input getNet]]
    }
    dict set gate_of_net $key $gate
  }
  return [list $leaf [dict get $gate_of_net $key]]
}

proc center {inst} {
  global block
  set box [$inst getBBox]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Late clock arrival at a register's clock pin, in ps
proc clock_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

# Find the hold buffers and delay cells
set hold_cells {}
set delay_cells {}
set hold_masters {}
set delay_masters {}
set hold_area 0.0
set delay_area 0.0
set standard_cells 0
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr standard_cells
  set standard_area [expr {$standard_area + [area_um2 $inst]}]
  if {[is_hold $inst]} {
    lappend hold_cells $inst
    dict incr hold_masters [$master getName]
    set hold_area [expr {$hold_area + [area_um2 $inst]}]
  } elseif {[regexp $delay_pattern [$master getName]]} {
    lappend delay_cells $inst
    dict incr delay_masters [$master getName]
    set delay_area [expr {$delay_area + [area_um2 $inst]}]
  }
}
say "Cells"
say [format "  %-28s %6d  %9.1f um2" "standard cells" $standard_cells $standard_area]
say [format "  %-28s %6d  %9.1f um2  %s" "hold buffers (holdN)" [llength $hold_cells] $hold_area \
  [join [lmap {name count} [lsort -stride 2 -index 0 $hold_masters] {format "%s %d" $name $count}] ", "]]
say [format "  %-28s %6d  %9.1f um2  %s" "delay cells" [llength $delay_cells] $delay_area \
  [join [lmap {name count} [lsort -stride 2 -index 0 $delay_masters] {format "%s %d" $name $count}] ", "]]
say ""

# Classify each hold buffer by the pins that it drives
puts "Hold buffers: classifying [llength $hold_cells] hold buffers"
set class_names {
  scan_in     "scan input (SI) of a scan flop"
  data        "functional data input (D)"
  sram        "SRAM input"
  gate_enable "clock-gate enable"
  gate_test   "clock-gate test enable"
  scan_enable "scan enable (SE)"
  flop_other  "other register input"
  port        "output port"
  port_input  "input port's buffer"
  mixed       "more than one kind"
  none        "nothing"
}
foreach {class text} [dict remove $class_names mixed none] {
  dict set class_names logic:$class "logic to $text"
}
dict set class_names logic:mixed "logic to more than one kind"
set class_count {}
set class_area {}
set class_example {}
set buffer_link {}
foreach inst $hold_cells {
  lassign [hold_loads $inst] loads ports
  set kinds {}
  set through_logic 0
  foreach iterm $loads {
    set kind [load_class $iterm]
    if {$kind eq "logic"} {
      set through_logic 1
    } else {
      dict set kinds $kind 1
    }
  }

  # Take a buffer that drives logic by the register, SRAM or port pins at the end of that logic
  if {$through_logic} {
    set ends {}
    foreach pin [get_fanout -from [sta::find_pin [$inst getName]/Y] -endpoints_only] {
      if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL"} {
        dict set ends port 1
      } else {
        dict set ends [load_class $iterm] 1
      }
    }
    set ends [dict keys $ends]
    dict set kinds [expr {[llength $ends] == 1 ? "logic:[lindex $ends 0]" : "logic:mixed"}] 1
  }
  if {$ports} {
    dict set kinds port 1
  }
  set kinds [dict keys $kinds]
  set class [expr {[llength $kinds] == 0 ? "none" : [llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  dict incr class_count $class
  if {![dict exists $class_area $class]} {
    dict set class_area $class 0.0
  }
  dict set class_area $class [expr {[dict get $class_area $class] + [area_um2 $inst]}]
  if {![dict exists $class_example $class] && [llength $loads]} {
    set load [lindex $loads 0]
    dict set class_example $class "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  if {$class eq "scan_in"} {
    dict lappend buffer_link [[lindex $loads 0] getInst] $inst
  }
}
say "Hold buffers by the pins they drive"
say [format "  %-32s %7s %7s %9s  %s" class buffers share "area um2" "example load"]
foreach {class text} $class_names {
  if {![dict exists $class_count $class]} {
    continue
  }
  set count [dict get $class_count $class]
  say [format "  %-32s %7d %6.1f%% %9.1f  %s" $text $count [expr {100.0 * $count / max(1, [llength $hold_cells])}] \
    [dict get $class_area $class] [expr {[dict exists $class_example $class] ? [dict get $class_example $class] : "-"}]]
}
say ""

# Walk every chain link, from the flop or port that drives a scan input to the flop that takes it
puts "Hold buffers: timing the chain links"
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [is_flop $inst]} {
    lappend scan_flops $inst
  }
}
if {![llength $scan_flops]} {
  fail "$layout has no scan flops"
}
set relations {
  same_leaf   "same leaf buffer"
  same_gate   "same clock gate, other leaf"
  other_gate  "other clock gate"
  gate_root   "gated and ungated"
  from_port   "from a scan input port"
  unknown     "launch not found"
}
set buckets {-1e9 -20 -10 -5 0 5 10 20 40 1e9}
set links {}
set lengths {}
set unclocked {}
foreach inst $scan_flops {
  set driver [source_of [$inst findITerm SI]]
  set arrival_difference ""
  if {$driver eq "NULL"} {
    set relation unknown
  } elseif {[$driver getTypeName] eq "dbBTerm" || [string match portbuf_* [[$driver getInst] getName]]} {
    set relation from_port
  } elseif {![is_flop [$driver getInst]]} {
    set relation unknown
  } else {
    set launch [$driver getInst]
    lassign [clock_place $launch] launch_leaf launch_gate
    lassign [clock_place $inst] capture_leaf capture_gate
    if {$launch_leaf eq $capture_leaf} {
      set relation same_leaf
    } elseif {$launch_gate eq $capture_gate} {
      set relation same_gate
    } elseif {$launch_gate eq "none" || $capture_gate eq "none"} {
      set relation gate_root
    } else {
      set relation other_gate
    }
    lassign [center $launch] launch_x launch_y
    lassign [center $inst] capture_x capture_y
    lappend lengths [expr {abs($capture_x - $launch_x) + abs($capture_y - $launch_y)}]
    set launch_arrival [clock_arrival $launch]
    set capture_arrival [clock_arrival $inst]
    if {$launch_arrival eq "" || $capture_arrival eq ""} {
      lappend unclocked [$inst getName]
    } else {
      set arrival_difference [expr {$capture_arrival - $launch_arrival}]
    }
  }
  set buffers [expr {[dict exists $buffer_link $inst] ? [llength [dict get $buffer_link $inst]] : 0}]
  lappend links [list $relation $buffers $arrival_difference]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] scan flops have no clock arrival, such as [lindex $unclocked 0]"
}

proc median {values} {
  if {![llength $values]} {
    return ""
  }
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  return [expr {[llength $values] % 2 ? [lindex $values $middle] : ([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}
proc show {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

say "Scan chain links by the clock branches of the launching and the capturing flop"
say "Arrival difference: late clock arrival at the capturing flop less that at the launching flop, in ps."
say [format "  %-30s %7s %9s %8s %9s %9s %9s" relation links buffered buffers "median" "buffered" "unbuffered"]
say [format "  %-30s %7s %9s %8s %9s %9s %9s" "" "" links "" difference median median]
set total_links 0
set total_buffered 0
set total_buffers 0
foreach {relation text} $relations {
  set count 0
  set buffered 0
  set buffers 0
  set all {}
  set with {}
  set without {}
  foreach link $links {
    lassign $link kind number difference
    if {$kind ne $relation} {
      continue
    }
    incr count
    incr buffers $number
    if {$number} {
      incr buffered
    }
    if {$difference ne ""} {
      lappend all $difference
      lappend [expr {$number ? "with" : "without"}] $difference
    }
  }
  if {!$count} {
    continue
  }
  incr total_links $count
  incr total_buffered $buffered
  incr total_buffers $buffers
  say [format "  %-30s %7d %9d %8d %9s %9s %9s" $text $count $buffered $buffers [show [median $all]] [show [median $with]] [show [median $without]]]
}
say [format "  %-30s %7d %9d %8d" total $total_links $total_buffered $total_buffers]
say [format "  Links between flops: %.1f mm in all, median %.2f um, longest %.1f um (center to center, Manhattan)" \
  [expr {[tcl::mathop::+ 0.0 {*}$lengths] / 1000.0}] [median $lengths] [tcl::mathfunc::max 0.0 {*}$lengths]]
say ""

say "Scan chain links by arrival difference"
say [format "  %-16s %7s %9s %8s %7s" "difference ps" links buffered buffers "share"]
for {set i 0} {$i < [llength $buckets] - 1} {incr i} {
  set low [lindex $buckets $i]
  set high [lindex $buckets $i+1]
  set count 0
  set buffered 0
  set buffers 0
  foreach link $links {
    lassign $link kind number difference
    if {$difference eq "" || $difference < $low || $difference >= $high} {
      continue
    }
    incr count
    incr buffers $number
    if {$number} {
      incr buffered
    }
  }
  set range [expr {$low < -1e8 ? "below $high" : $high > 1e8 ? "$low and over" : "$low to $high"}]
  say [format "  %-16s %7d %9d %8d %6.1f%%" $range $count $buffered $buffers [expr {$count ? 100.0 * $buffered / $count : 0.0}]]
}

set file [open $output w]
puts $file [join $report "\n"]
close $file
puts "Hold buffers: [llength $hold_cells] hold buffers, [llength $delay_cells] delay cells, report in $output"
