# Design targets

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
source $project/scripts/spare_usage.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set layout [expr {[info exists ::env(TARGETS_DEF)] ? $::env(TARGETS_DEF) : "$build_dir/final/$design.def"}]
set sdc [expr {[info exists ::env(TARGETS_SDC)] ? $::env(TARGETS_SDC) : "$project/constraints/func.sdc"}]

# Limit of the specification
set max_slvt_share 25.0

foreach file [list $layout $sdc] {
  if {![file readable $file]} {
    error "design targets: cannot read $file"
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
set ::clock_tree_built 1
read_sdc $sdc

set failures {}

# Sort the spares into used and unused ones
# A spare that a fix wired in is a functional cell from then on, and every count below takes it
# with the functional cells. Only the unused spares are counted apart.
set usage [spare_usage [ord::get_db_block]]
set used_kinds {}
dict for {name data} $usage {
  if {[dict get $data used]} {
    dict incr used_kinds [dict get $data kind]
  }
}
set used_count [tcl::mathop::+ 0 {*}[dict values $used_kinds]]
set used_list [join [lmap {kind count} $used_kinds {list $count $kind}] {, }]
puts "Design targets: $used_count used spares counted as functional cells[expr {$used_count ? " ($used_list)" : ""}]"

# Count the cells by threshold voltage
# Fillers and tap cells have no logic and are left out. Unused spare cells are counted apart, and
# the limit is judged both on the functional cells and on all cells, since the spares stand in the
# layout as any other cell does.
set counts {functional {L 0 SL 0 R 0 other 0} spare {L 0 SL 0 R 0 other 0}}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set group [expr {[unused_spare $usage [$inst getName]] ? "spare" : "functional"}]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    set flavor other
  }
  dict set counts $group $flavor [expr {[dict get $counts $group $flavor] + 1}]
}
foreach flavor {L SL R other} {
  dict set counts all $flavor [expr {[dict get $counts functional $flavor] + [dict get $counts spare $flavor]}]
}
set cells [tcl::mathop::+ {*}[dict values [dict get $counts all]]]
if {$cells == 0} {
  error "design targets: $layout holds no standard cell"
}
foreach {group label} {all "all cells" functional "functional cells" spare "unused spare cells"} {
  set total [tcl::mathop::+ {*}[dict values [dict get $counts $group]]]
  puts [format "Design targets: %s %d, LVT %d, SLVT %d, RVT %d, other %d" $label $total \
    {*}[lmap flavor {L SL R other} {dict get $counts $group $flavor}]]
  if {$group eq "spare"} {
    continue
  }
  if {$total == 0} {
    lappend failures "no $label to measure the SLVT share of"
    continue
  }
  set slvt_share [expr {100.0 * [dict get $counts $group SL] / $total}]
  puts [format "Design targets: SLVT share of %s %.2f%% (limit %.0f%%)" $label $slvt_share $max_slvt_share]
  if {$slvt_share > $max_slvt_share} {
    lappend failures [format "SLVT share of %s %.2f%% is over %.0f%%" $label $slvt_share $max_slvt_share]
  }
}

# Follow a net back through buffers and inverters to the pin that drives it
proc source_pin {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return ""
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      return [get_ports -quiet -of_objects $net]
    }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      return $driver
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

# Find the registers below a clock net, through the tree's buffers
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        lappend found $cell
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $found
}

# Split the clock gates and registers into functional and unused spare ones
set gates {}
set spare_gates {}
foreach gate [get_cells -quiet -filter "is_clock_gate" *] {
  if {[unused_spare $usage [get_full_name $gate]]} {
    lappend spare_gates $gate
  } else {
    lappend gates $gate
  }
}
set registers {}
set spare_flops {}
foreach cell [get_cells -quiet -filter "is_sequential" *] {
  if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
    continue
  }
  if {[unused_spare $usage [get_full_name $cell]]} {
    lappend spare_flops $cell
  } else {
    lappend registers $cell
  }
}

# Check every clock gate: a clock at its input, its test enable on scan_en, an enable from
# logic, and registers behind it
if {![llength $gates]} {
  lappend failures "no clock gate found"
}
set gated {}
set bad_gates 0
foreach gate $gates {
  set name [get_full_name $gate]
  set problems {}
  set clock_pin [get_pins -of_objects $gate -filter "is_clock"]
  if {![llength [get_property $clock_pin clocks]]} {
    lappend problems "no clock at its input"
  }
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set from [source_pin $pin]
    set pin_name [get_property $pin name]
    if {$pin_name eq "SE"} {
      if {$from eq "" || ![get_property $from is_port] || [get_full_name $from] ne "scan_en"} {
        lappend problems "SE is not on scan_en"
      }
    } elseif {$from eq "" || (![get_property $from is_port] &&
                              [string match TIE* [get_property [get_cells -of_objects $from] ref_name]])} {
      lappend problems "$pin_name is tied or open"
    }
  }
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set below [registers_below [get_nets -quiet -of_objects $output]]
  if {![llength $below]} {
    lappend problems "clocks no register"
  }
  foreach cell $below {
    if {![unused_spare $usage [get_full_name $cell]]} {
      dict set gated [get_full_name $cell] $name
    }
  }
  if {[llength $problems]} {
    incr bad_gates
    lappend failures "gate $name: [join $problems {, }]"
  }
}

# Check every unused spare clock gate has ENA and SE tied
# A spare gate that clocks anything is used, and was checked with the functional gates above.
set bad_spare_gates 0
foreach gate $spare_gates {
  set name [get_full_name $gate]
  set problems {}
  foreach pin_name {ENA SE} {
    set from [source_pin [get_pins $name/$pin_name]]
    if {$from eq "" || [get_property $from is_port] ||
        ![string match TIE* [get_property [get_cells -of_objects $from] ref_name]]} {
      lappend problems "$pin_name is not tied"
    }
  }
  if {[llength $problems]} {
    incr bad_spare_gates
    lappend failures "spare gate $name: [join $problems {, }]"
  }
}

# Check every unused spare flop has its data and controls tied. Where the spare flops are on the
# chains (revision C), the scan input comes from a scan flop or a scan_in port instead, and the
# scan enable from scan_en.
set bad_spare_flops 0
foreach flop $spare_flops {
  set name [get_full_name $flop]
  set problems {}
  foreach pin [get_pins -of_objects $flop -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set from [source_pin $pin]
    set pin_name [get_property $pin name]
    if {$spares_on_chains && $pin_name eq "SI"} {
      if {$from eq "" || ([get_property $from is_port] && ![string match scan_in* [get_full_name $from]])
          || (![get_property $from is_port] && ![llength [get_pins -quiet -of_objects [get_cells -of_objects $from] -filter "name == SI"]])} {
        lappend problems "SI is not on a chain"
      }
    } elseif {$spares_on_chains && $pin_name eq "SE"} {
      if {$from eq "" || ![get_property $from is_port] || [get_full_name $from] ne "scan_en"} {
        lappend problems "SE is not on scan_en"
      }
    } elseif {$from eq "" || [get_property $from is_port] ||
        ![string match TIE* [get_property [get_cells -of_objects $from] ref_name]]} {
      lappend problems "$pin_name is not tied"
    }
  }
  if {[llength $problems]} {
    incr bad_spare_flops
    lappend failures "spare flop $name: [join $problems {, }]"
  }
}

# Every register that captures SRAM read data must be gated, by one gate for each SRAM
set captures 0
set capture_gates {}
set ungated_captures {}
foreach register $registers {
  set data [get_pins -quiet -of_objects $register -filter "name == D"]
  if {![llength $data]} {
    continue
  }
  set from [source_pin $data]
  if {$from eq "" || [get_property $from is_port]} {
    continue
  }
  set cell [get_cells -of_objects $from]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    incr captures
    set name [get_full_name $register]
    if {[dict exists $gated $name]} {
      dict set capture_gates [get_full_name $cell] [dict get $gated $name] 1
    } else {
      lappend ungated_captures $name
    }
  }
}
if {$captures == 0} {
  lappend failures "no register captures SRAM read data"
}
if {[llength $ungated_captures]} {
  lappend failures "[llength $ungated_captures] registers capture SRAM read data ungated, such as [lindex $ungated_captures 0]"
}
dict for {memory gate_names} $capture_gates {
  if {[dict size $gate_names] > 1} {
    lappend failures "the read data of $memory pass [dict size $gate_names] gates, not one"
  }
}

# Check that every SRAM's clock pin is driven by a clock gate of its own, with no buffer between,
# standing beside the pin, in revision C
set macro_gate_limit 5.0
set macro_gates 0
if {$respin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set owners {}
  foreach memory [get_cells -quiet -filter "is_memory || is_macro" *] {
    set name [get_full_name $memory]
    set clock_pin [get_pins -quiet $name/clk]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin] -filter "direction == output"]
    set gate [expr {[llength $drivers] ? [get_cells -of_objects [lindex $drivers 0]] : ""}]
    if {$gate eq "" || ![get_property $gate is_clock_gate]} {
      lappend failures "the clock pin of $name is not driven by a clock gate"
      continue
    }
    set gate_name [get_full_name $gate]
    if {[dict exists $owners $gate_name]} {
      lappend failures "$gate_name clocks both [dict get $owners $gate_name] and $name"
      continue
    }
    dict set owners $gate_name $name
    set pin_box [[[[ord::get_db_block] findInst $name] findITerm clk] getBBox]
    set gate_box [[[[ord::get_db_block] findInst $gate_name] findITerm GCLK] getBBox]
    set distance [expr {(abs([$pin_box xMin] - [$gate_box xMin]) + abs([$pin_box yMin] - [$gate_box yMin])) / double($dbu)}]
    if {$distance > $macro_gate_limit} {
      lappend failures [format "%s stands %.1f um from the clock pin of %s, over %.1f um" $gate_name $distance $name $macro_gate_limit]
    }
    incr macro_gates
  }
  puts [format "Design targets: %d SRAM clock pins, each driven straight by a gate of its own within %.1f um" \
    $macro_gates $macro_gate_limit]
}

# Measure the share of registers behind a gate
set coverage [expr {[llength $registers] ? 100.0 * [dict size $gated] / [llength $registers] : 0.0}]
puts [format "Design targets: %d clock gates (%d faulty), %d of %d registers gated (%.1f%%), unused spares left out" \
  [llength $gates] $bad_gates [dict size $gated] [llength $registers] $coverage]
puts [format "Design targets: unused spares apart, %d clock gates (%d faulty), %d flops (%d faulty)" \
  [llength $spare_gates] $bad_spare_gates [llength $spare_flops] $bad_spare_flops]
puts [format "Design targets: %d registers capture the read data of %d SRAMs, %d of them ungated" \
  $captures [dict size $capture_gates] [llength $ungated_captures]]

foreach failure $failures {
  puts "Design targets: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "Design targets: PASS"
