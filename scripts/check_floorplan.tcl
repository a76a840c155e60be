# Floorplan and scan check

set flow_dir [file normalize [file join [file dirname [file normalize [info script]]] .. flow]]
source $flow_dir/config.tcl
source [file join [file dirname $flow_dir] scripts spare_usage.tcl]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]]

set failures 0
proc verdict {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "  pass  $what"
  } else {
    puts "  FAIL  $what"
    incr ::failures
  }
}
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Read a stage's DEF, or another one, into a database of its own
proc load_def {stage {file ""}} {
  global platform_dir vt_tags macro_master build_dir design
  if {$file eq ""} {
    set file $build_dir/$stage/$design.def
  }
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    odb::read_lef $db $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  odb::read_lef $db $platform_dir/lef/$macro_master.lef
  set chip [odb::read_def [$db getTech] $file]
  if {$chip eq "NULL"} {
    error "cannot read $file"
  }
  puts "Read $file"
  set ::tech [$db getTech]
  return [$chip getBlock]
}

proc rows_box {block} {
  set box {}
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {$box eq ""} {
      set box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$r xMin])}] [expr {min($y0, [$r yMin])}] [expr {max($x1, [$r xMax])}] [expr {max($y1, [$r yMax])}]]
    }
  }
  if {$box eq ""} {
    error "the design has no rows"
  }
  return $box
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Hold the flow's settings to the targets
puts "Settings"
verdict {$core_utilization == 56.0} "starting utilization is set to $core_utilization%"
verdict {$die_aspect == 1.6} "outline aspect is set to $die_aspect:1, wide"
verdict {[lindex $signal_layers 0] in {M1 M2} && [lindex $signal_layers 1] in {M2 M3 M4 M5 M6 M7}} "signal layers $signal_layers lie within M1 to M7"
verdict {[lindex $clock_layers 1] in {M2 M3 M4 M5 M6 M7}} "clock layers $clock_layers lie within M1 to M7"
verdict {$scan_chains == 16} "$scan_chains scan chains"
verdict {$min_row_gap >= 14.0 && $bank_channel >= $min_row_gap} "least row gap $min_row_gap um, bank channel $bank_channel um"
verdict {$tap_distance <= 30.0} "tap distance $tap_distance um"

# Starting utilization, from the floorplan before placement
puts "Floorplan"
set block [load_def floorplan]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_tap $master]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
lassign [rows_box $block] x0 y0 x1 y1
set utilization [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]

# Hold a sized outline to its rule. Revisions C and D keep fix B1's outline, which was sized at
# RTL freeze and is held below as frozen, so their figure follows their RTL and is only reported.
if {$b1_outline} {
  puts [format "  note  starting utilization %.2f%% (cells with scan flops and macros over the core) on fix B1's frozen outline, sized for 56%% at RTL freeze" $utilization]
} else {
  verdict {abs($utilization - 56.0) <= 0.5} [format "starting utilization %.2f%% (cells with scan flops and macros over the core, 56%% within 0.5)" $utilization]
}

# The placed design
puts "Outline and macros"
set block [load_def place]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
lassign [rows_box $block] core_left core_bottom core_right core_top
verdict {[$die xMin] == 0 && [$die yMin] == 0 && abs(double($die_width) / $die_height - 1.6) <= 0.002} \
  "outline [um $die_width] x [um $die_height] um, aspect [format %.4f [expr {double($die_width) / $die_height}]]:1"

# Die and core are fixed at RTL freeze; FROZEN_OUTLINE gives die width and height, then core
# width and height, in um
set frozen [expr {[info exists ::env(FROZEN_OUTLINE)] ? $::env(FROZEN_OUTLINE) : "266.112 166.320 259.416 162.000"}]
lassign [lmap value $frozen {format %.3f $value}] frozen_die_width frozen_die_height frozen_core_width frozen_core_height
set core_width [um [expr {$core_right - $core_left}]]
set core_height [um [expr {$core_top - $core_bottom}]]
verdict {[um $die_width] eq $frozen_die_width && [um $die_height] eq $frozen_die_height} \
  "die [um $die_width] x [um $die_height] um, fixed at RTL freeze as $frozen_die_width x $frozen_die_height"
verdict {$core_width eq $frozen_core_width && $core_height eq $frozen_core_height} \
  "core $core_width x $core_height um, fixed at RTL freeze as $frozen_core_width x $frozen_core_height"
# FROZEN_CORE_ORIGIN, where given, also fixes the core's southwest corner, in um
if {[info exists ::env(FROZEN_CORE_ORIGIN)]} {
  lassign [lmap value $::env(FROZEN_CORE_ORIGIN) {format %.3f $value}] frozen_left frozen_bottom
  verdict {[um $core_left] eq $frozen_left && [um $core_bottom] eq $frozen_bottom} \
    "core from ([um $core_left], [um $core_bottom]) um, fixed as ($frozen_left, $frozen_bottom)"
}

set banks {}
set coefs {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $macro_master && [regexp $bank_pattern $name -> index]} {
    dict lappend banks $index $inst
  } elseif {[[$inst getMaster] getName] eq $macro_master && [regexp $coef_pattern $name]} {
    lappend coefs $inst
  } else {
    lappend others $name
  }
}
set indexes [lsort -integer [dict keys $banks]]
set single 1
dict for {index list} $banks {
  if {[llength $list] != 1} {
    set single 0
  }
}
verdict {[llength $indexes] == 16 && [lindex $indexes 0] == 0 && [lindex $indexes end] == 15 && $single} "16 banks, found [llength $indexes]"
verdict {[llength $coefs] == 2} "2 coefficient macros, found [llength $coefs]"
verdict {[llength $others] == 0} "no other macros [join $others]"

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Bank rows of four facing pairs, flush with the north, south and east core edges
set rows {}
foreach index $indexes {
  set inst [lindex [dict get $banks $index] 0]
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set track [[$tech findLayer $pin_layer_hor] getPitch]
set row_left $core_right
verdict {[dict size $rows] == 2} "banks stand in 2 rows, found [dict size $rows]"
dict for {y list} $rows {
  set list [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $list]
  set row_left [expr {min($row_left, [[[lindex $list 0] getBBox] xMin])}]
  set top [[[lindex $list 0] getBBox] yMax]
  set side [expr {$top == $core_top ? "north" : $y == $core_bottom ? "south" : "loose"}]
  verdict {$side ne "loose"} "bank row at y [um $y] is flush with the north or south core edge"
  verdict {[llength $list] == 8} "$side row holds 8 banks, found [llength $list]"
  verdict {$y % $track == 0} "$side row lies on the $pin_layer_hor track grid"
  verdict {[[[lindex $list end] getBBox] xMax] == $core_right} "$side row is flush with the east core edge"
  set pattern 1
  set spacing 1
  for {set i 0} {$i < [llength $list]} {incr i} {
    set inst [lindex $list $i]
    if {[$inst getOrient] ne [expr {$i % 2 ? "R0" : "MY"}]} {
      set pattern 0
    }
    if {$i > 0} {
      set gap [expr {[[$inst getBBox] xMin] - [[[lindex $list [expr {$i - 1}]] getBBox] xMax]}]
      if {($i % 2 && abs($gap - $bank_channel * $dbu) > 0.1 * $dbu) || (!($i % 2) && $gap != 0)} {
        set spacing 0
      }
    }
  }
  verdict $pattern "$side row alternates MY and R0, pins facing across each pair's channel"
  verdict $spacing "$side row pairs face across $bank_channel um channels and abut back to back"
}

# Coefficient macros in the west region, the southwest corner free
foreach inst $coefs {
  verdict {[[$inst getBBox] xMax] <= $row_left} "[$inst getName] lies in the west region"
}
set corner [list $core_left $core_bottom $row_left [expr {$core_bottom + ($core_top - $core_bottom) / 3}]]
set free 1
foreach inst [concat $coefs [join [dict values $banks]]] {
  lassign [box_of $inst] a0 b0 a1 b1
  lassign $corner c0 d0 c1 d1
  if {$a0 < $c1 && $a1 > $c0 && $b0 < $d1 && $b1 > $d0} {
    set free 0
  }
}
verdict $free "southwest corner ([um [lindex $corner 2]] x [um [lindex $corner 3]] um) holds no macro"

# Narrow gaps must be blocked or hold no rows
puts "Gaps and rows"
set macros [concat $coefs [join [dict values $banks]]]
set boxes [lmap inst $macros {box_of $inst}]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set b [$blockage getBBox]
    lappend blockages [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
}
proc overlaps {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  return [expr {$a0 < $c1 && $a1 > $c0 && $b0 < $d1 && $b1 > $d0}]
}
proc covers {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  return [expr {$a0 <= $c0 && $b0 <= $d0 && $a1 >= $c1 && $b1 >= $d1}]
}
set narrow 0
set open_gaps {}
foreach one $boxes inst $macros {
  lassign $one x0 y0 x1 y1
  set spans [list [list $core_left $y0 $x0 $y1] [list $x1 $y0 $core_right $y1] [list $x0 $core_bottom $x1 $y0] [list $x0 $y1 $x1 $core_top]]
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$v0 < $y1 && $v1 > $y0 && $u0 >= $x1} {
      lappend spans [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
    }
    if {$u0 < $x1 && $u1 > $x0 && $v0 >= $y1} {
      lappend spans [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
    }
  }
  foreach span $spans {
    lassign $span a0 b0 a1 b1
    set across [expr {min($a1 - $a0, $b1 - $b0)}]
    if {$across <= 0 || $across >= $min_row_gap * $dbu || [lsearch -exact -index 0 [lmap box $boxes {list [overlaps $box $span]}] 1] >= 0} {
      continue
    }
    incr narrow
    set blocked [expr {[lsearch -exact [lmap box $blockages {covers $box $span}] 1] >= 0}]
    set rowed 0
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[overlaps [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]] $span]} {
        set rowed 1
      }
    }
    if {!$blocked && $rowed} {
      lappend open_gaps "[um $across] um beside [$inst getName]"
    }
  }
}
verdict {[llength $open_gaps] == 0} "every gap under $min_row_gap um ($narrow found) is blocked and holds no rows [join $open_gaps {, }]"
set short {}
foreach row [$block getRows] {
  set r [$row getBBox]
  if {[$r dx] < $min_row_gap * $dbu} {
    lappend short [$row getName]
  }
}
verdict {[llength $short] == 0} "no row piece is under $min_row_gap um wide ([llength $short] found)"

# Pins by side
puts "Pins"
proc pin_side {bterm} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0} {
        lappend sides [list west [$box yMin] $layer]
      } elseif {[$box xMax] >= $::die_width} {
        lappend sides [list east [$box yMin] $layer]
      } elseif {[$box yMin] <= 0} {
        lappend sides [list south [$box xMin] $layer]
      } elseif {[$box yMax] >= $::die_height} {
        lappend sides [list north [$box xMin] $layer]
      } else {
        lappend sides [list inside 0 $layer]
      }
    }
  }
  return $sides
}
set groups {
  corner {^(clk|rst_n|pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr)$}
  west {^s_axis_}
  east {^m_axis_}
  test {^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}
}
set misplaced {}
set high {}
set north {}
set positions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group ""
  dict for {kind pattern} $groups {
    if {[regexp $pattern $name]} {
      set group $kind
    }
  }
  set sides [pin_side $bterm]
  if {$group eq "" || [llength $sides] != 1} {
    lappend misplaced $name
    continue
  }
  lassign [lindex $sides 0] side position layer
  dict set positions $name $position
  if {$side eq "north"} {
    lappend north $name
  }
  if {[layer_level $layer] > [layer_level M7]} {
    lappend high $name
  }
  set ok [switch $group {
    corner {expr {($side eq "west" && $position <= 0.3 * $die_height) || ($side eq "south" && $position <= 0.3 * $die_width)}}
    west {expr {$side eq "west"}}
    east {expr {$side eq $output_edge && ($side ne "north" || $position >= $die_width / 2)}}
    test {expr {$side eq "south" && $position <= $die_width / 2}}
  }]
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
set output_side [expr {$output_edge eq "north" ? "on the north edge's east half" : $output_edge}]
verdict {[llength $misplaced] == 0} "clock, reset and APB at the southwest corner, s_axis west, m_axis $output_side, test ports on the south edge's west half [lrange $misplaced 0 9]"
if {$output_edge eq "east"} {
  verdict {[llength $north] == 0} "the north edge is left free for the output stream of revision B [lrange $north 0 9]"
}
verdict {[llength $high] == 0} "every pin lies on M7 or below [lrange $high 0 9]"
set disorder {}
foreach bus {s_axis_tdata s_axis_tuser m_axis_tdata m_axis_tuser} {
  set last -1
  for {set i 0} {[dict exists $positions "$bus\[$i\]"]} {incr i} {
    set position [dict get $positions "$bus\[$i\]"]
    if {$position <= $last} {
      lappend disorder $bus
      break
    }
    set last $position
  }
}
verdict {[llength $disorder] == 0} "stream buses keep their bit order along the edge [join $disorder]"

# Every pin as fix B1's pin view has it, in revision C
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
if {[info exists pin_view]} {
  set placed $block
  set placed_tech $tech
  set view [load_def view $pin_view]
  set moved {}
  set compared 0
  foreach bterm [$view getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr compared
    set own [$placed findBTerm [$bterm getName]]
    if {$own eq "NULL" || [pin_shapes $own] ne [pin_shapes $bterm]} {
      lappend moved [$bterm getName]
    }
  }
  set extra {}
  foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$view findBTerm [$bterm getName]] eq "NULL"} {
      lappend extra [$bterm getName]
    }
  }
  verdict {$compared > 0 && [llength $moved] == 0 && [llength $extra] == 0} \
    "all $compared signal pins have the shapes of [file tail $pin_view] [lrange $moved 0 4] [lrange $extra 0 4]"
  set block $placed
  set tech $placed_tech
}

# Every pin on fix B1's edge and in its order along that edge, in the four-lane derivative
if {$revision eq "l4"} {
  set placed $block
  set placed_tech $tech
  set view [load_def view $b1_pin_view]
  set die_width [[$view getDieArea] dx]
  set die_height [[$view getDieArea] dy]
  set b1_edges {}
  foreach bterm [$view getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lassign [lindex [pin_side $bterm] 0] side position
      dict lappend b1_edges $side [list [$bterm getName] $position]
    }
  }
  set die_width [[$placed getDieArea] dx]
  set die_height [[$placed getDieArea] dy]
  set own_edges {}
  foreach bterm [$placed getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lassign [lindex [pin_side $bterm] 0] side position
      dict lappend own_edges $side [list [$bterm getName] $position]
    }
  }
  set differ {}
  foreach side [lsort -unique [concat [dict keys $b1_edges] [dict keys $own_edges]]] {
    set theirs [expr {[dict exists $b1_edges $side] ? [lmap entry [lsort -integer -index 1 [dict get $b1_edges $side]] {lindex $entry 0}] : {}}]
    set ours [expr {[dict exists $own_edges $side] ? [lmap entry [lsort -integer -index 1 [dict get $own_edges $side]] {lindex $entry 0}] : {}}]
    if {$theirs ne $ours} {
      lappend differ $side
    }
  }
  verdict {[dict size $b1_edges] > 0 && [llength $differ] == 0} \
    "every signal pin on fix B1's edge and in its order along it ([join [lmap side [lsort [dict keys $own_edges]] {format "%s %d" $side [llength [dict get $own_edges $side]]}] {, }]) [join $differ]"
  set block $placed
  set tech $placed_tech
}

# Layers
puts "Layers"
set supply_pins {}
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getType] eq "ROUTING" && [layer_level [[$wire getTechLayer] getName]] > [layer_level M7]} {
        lappend high [$net getName]
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach side [pin_side $bterm] {
        dict lappend supply_pins [$net getName] [lindex $side 2]
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend supply_pins [$net getName] [[$box getTechLayer] getName]
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != 8} {
      if {[$decoder getLayer] ne "NULL" && [layer_level [[$decoder getLayer] getName]] > [layer_level M7]} {
        lappend high [$net getName]
        break
      }
    }
  }
}
verdict {[llength $high] == 0} "no wire above M7 [lrange [lsort -unique $high] 0 9]"
foreach net {VDD VSS} {
  set layers [lsort -unique [expr {[dict exists $supply_pins $net] ? [dict get $supply_pins $net] : {}}]]
  verdict {[lsearch $layers M7] >= 0 && [llength [lsearch -all -inline -not $layers M7]] == 0} "$net block pins on M7 (found $layers)"
}

# Scan chains
# SCAN_DEF, if set, names the layout whose chains and spares are checked in place of the placed
# design, such as the routed layout of a metal-only fix, which has no place stage of its own.
puts "Scan"
if {[info exists ::env(SCAN_DEF)]} {
  set block [load_def scan $::env(SCAN_DEF)]
}
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}
proc is_flop {master} {
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}
proc is_buffer {master} {
  return [expr {![$master isBlock] && ![is_flop $master] && [llength [signal_pins $master INPUT]] == 1 && [llength [signal_pins $master OUTPUT]] == 1}]
}

# Trace a clock pin back through buffers and clock gates to its port
array set domain_of_net {}
proc clock_domain {net} {
  global domain_of_net
  if {$net eq "NULL"} {
    return "none"
  }
  if {[info exists domain_of_net([$net getName])]} {
    return $domain_of_net([$net getName])
  }
  set domain "logic"
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    set domain [expr {[llength $ports] == 1 ? [[lindex $ports 0] getName] : "none"}]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $master]} {
      set domain [clock_domain [[$inst findITerm [lindex [signal_pins $master INPUT] 0]] getNet]]
    }
  }
  set domain_of_net([$net getName]) $domain
  return $domain
}
proc flop_domain {inst} {
  return [clock_domain [[$inst findITerm CLK] getNet]]
}

# Find the scan inputs and scan outputs that a net reaches through buffers
proc scan_stops {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $master]} {
      lappend stops $inst
    } elseif {[is_buffer $master]} {
      set out [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet]
      if {$out ne "NULL"} {
        lappend stops {*}[scan_stops $out]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
      lappend stops [$bterm getName]
    }
  }
  return $stops
}

# Tell whether a flop samples a register of another clock
proc first_stage {inst} {
  set own [flop_domain $inst]
  set queue [list [[$inst findITerm D] getNet]]
  array set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[is_flop [$source getMaster]] || [[$source getMaster] isBlock]} {
      if {[[$source getMaster] isBlock]} {
        set domain [clock_domain [[$source findITerm clk] getNet]]
      } else {
        set domain [flop_domain $source]
      }
      if {$domain ne $own} {
        return 1
      }
      continue
    }
    foreach pin [signal_pins [$source getMaster] INPUT] {
      lappend queue [[$source findITerm $pin] getNet]
    }
  }
  return 0
}

set usage [spare_usage $block]
set scan_flops {}
set plain {}
set spare_flops {}
set spare_scan {}
set used_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }

  # Count the unused spare flops apart: they are no functional registers and stay off the chains,
  # except in revision C, where every spare flop is a scan flop on a chain. A used one is a
  # functional register and must be a scan flop on a chain.
  if {[string match ${spare_prefix}_c* [$inst getName]] && ![unused_spare $usage [$inst getName]]} {
    lappend used_flops [$inst getName]
  }
  if {[unused_spare $usage [$inst getName]]} {
    lappend spare_flops [$inst getName]
    if {[$master findMTerm SI] ne "NULL"} {
      lappend spare_scan [$inst getName]
    }
    continue
  }
  if {[$master findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
  } else {
    set kept 0
    foreach prefix $scan_exclude {
      if {[string first $prefix [$inst getName]] == 0} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend plain [$inst getName]
    }
  }
}
verdict {[llength $plain] == 0} "every flop but the reset synchronizers, used spares included\
  ([llength $used_flops]), is a scan flop [lrange $plain 0 4]"
if {$spares_on_chains} {
  set plain_spares {}
  foreach name $spare_flops {
    if {$name ni $spare_scan} {
      lappend plain_spares $name
    }
  }
  verdict {[llength $spare_flops] > 0 && [llength $plain_spares] == 0} \
    "[llength $spare_flops] unused spare flops, counted apart, every one a scan flop [lrange $plain_spares 0 4]"
} else {
  verdict {[llength $spare_flops] > 0 && [llength $spare_scan] == 0} \
    "[llength $spare_flops] unused spare flops, counted apart, none a scan flop [lrange $spare_scan 0 4]"
}

set chained {}
set chain_clocks {}
set broken {}
set mixed {}
set ends {}
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] is missing or open"
    continue
  }
  set stops [scan_stops [$port getNet]]
  set clocks {}
  set last ""
  set length 0
  while {1} {
    if {[llength $stops] != 1} {
      lappend broken "chain $index forks or stops after $length flops"
      break
    }
    set stop [lindex $stops 0]
    if {[string match scan_out* $stop]} {
      if {$stop ne "scan_out\[$index\]"} {
        lappend broken "chain $index ends at $stop"
      }
      break
    }
    if {[dict exists $chained [$stop getName]]} {
      lappend broken "chain $index loops at [$stop getName]"
      break
    }
    dict set chained [$stop getName] $index
    dict set clocks [flop_domain $stop] 1
    set last $stop
    incr length
    set stops [scan_stops [[$stop findITerm QN] getNet]]
  }
  if {[dict size $clocks] != 1} {
    lappend mixed "chain $index ([dict keys $clocks])"
  } else {
    dict lappend chain_clocks [dict keys $clocks] $index
  }
  if {$last ne "" && [first_stage $last]} {
    lappend ends "chain $index at [$last getName]"
  }
  puts [format "        chain %2d: %5d flops on %s" $index $length [dict keys $clocks]]
}
verdict {[llength $broken] == 0} "16 chains run from scan_in to scan_out [lrange $broken 0 4]"
set chained_spares {}
set loose {}
foreach name $spare_scan {
  if {[dict exists $chained $name]} {
    lappend chained_spares $name
  } else {
    lappend loose $name
  }
}
set chained_flops [expr {[dict size $chained] - [llength $chained_spares]}]
verdict {$chained_flops == [dict size $scan_flops]} "every scan flop is on one chain ($chained_flops of [dict size $scan_flops])"
if {$spares_on_chains} {
  verdict {[llength $loose] == 0} \
    "every unused spare flop is on a chain ([llength $chained_spares] of [llength $spare_scan]) [lrange $loose 0 4]"
} else {
  verdict {[llength $chained_spares] == 0} "no unused spare flop is on a chain [lrange $chained_spares 0 4]"
}
verdict {[llength $mixed] == 0} "no chain mixes clocks [join $mixed {, }]"
verdict {[dict exists $chain_clocks pclk] && [dict exists $chain_clocks clk]} "chains on clk and pclk ([dict keys $chain_clocks])"
verdict {[llength $ends] == 0} "no chain ends on a synchronizer's first stage [join $ends {, }]"

# The scan enable reaches every scan flop over a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set off 0
dict for {name inst} $scan_flops {
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_buffer [[[$net getFirstOutput] getInst] getMaster]]} {
    set buffer [[$net getFirstOutput] getInst]
    set net [[$buffer findITerm [lindex [signal_pins [$buffer getMaster] INPUT] 0]] getNet]
  }
  if {$net ne $enable} {
    incr off
  }
}
set fanout [llength [$enable getITerms]]
verdict {$off == 0} "every scan enable comes from scan_en ($off do not)"
verdict {$fanout <= 64} "scan_en is buffered (the port drives $fanout pins)"

puts [expr {$failures ? "Floorplan check: $failures failed" : "Floorplan check: all passed"}]
if {$failures} {
  exit 1
}
