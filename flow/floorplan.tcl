# Floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl
load_netlist

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Measure the area that the outline is sized for, with the scan flops it will get
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macro_area [expr {wide($area)}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set scan_plan [scan_swap_plan]
foreach {inst twin} $scan_plan {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$twin getWidth]) * [$twin getHeight] - double([$master getWidth]) * [$master getHeight]}]
}
set start_area [expr {$cell_area + $macro_area}]
puts [format "Floorplan: cells %.1f um2 with scan flops, macros %.1f um2" [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# Take the outline from fix B1's pin view in revision C
# The view also holds the supply pins, which the reader skips with a warning, because the power
# grid makes them.
if {$b1_outline} {
  read_def -floorplan_initialize $pin_view
  source $platform_dir/openRoad/make_tracks.tcl
  set track_pitch [[$tech findLayer $pin_layer_hor] getPitch]
  set die_box [$block getDieArea]
  set core_box [$block getCoreArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  lassign $core core_left core_bottom core_right core_top
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
} elseif {[info exists fixed_outline]} {
  # Take the outline that the settings fix
  initialize_floorplan -site $place_site -die_area [concat 0 0 [dict get $fixed_outline die]] \
    -core_area [dict get $fixed_outline core]
  source $platform_dir/openRoad/make_tracks.tcl
  set track_pitch [[$tech findLayer $pin_layer_hor] getPitch]
  set margin [um $core_margin]
  set die [list 0 0 {*}[lmap value [dict get $fixed_outline die] {um $value}]]
  set core [lmap value [dict get $fixed_outline core] {um $value}]
  lassign $core core_left core_bottom core_right core_top
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
} else {
  # Size the outline
  # The core height is a whole number of row pairs that also lands on the M4 track pitch, so that
  # macros flush with the north and south core edges have their pins on tracks. The core width then
  # sets the utilization, and the margins take up what the exact aspect of the die leaves over.
  foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $place_site]] ne "NULL"} {
      set site $found
    }
  }
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set track_pitch [[$tech findLayer $pin_layer_hor] getPitch]
  proc gcd {a b} {
    while {$b} {
      lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
  }
  set height_step [expr {$row_height * $track_pitch / [gcd $row_height $track_pitch]}]
  set margin [um $core_margin]
  if {$margin % $height_step || $margin % $site_width} {
    error "core margin $core_margin is off the row and track grid"
  }
  set core_target [expr {$start_area / ($core_utilization / 100.0)}]
  set height_guess [expr {sqrt($core_target / $die_aspect) / $height_step}]
  set best ""
  for {set steps [expr {int(0.8 * $height_guess)}]} {$steps < 1.2 * $height_guess} {incr steps} {
    set height [expr {$steps * $height_step}]
    set width [expr {round($core_target / $height / $site_width) * $site_width}]
    set skew [expr {abs(double($width) / $height - $die_aspect)}]
    if {$best eq "" || $skew < $best} {
      set best $skew
      set core_width $width
      set core_height $height
    }
  }
  set die_height [expr {max($core_height + 2 * $margin, round(($core_width + 2 * $margin) / $die_aspect))}]
  set die_width [expr {round($die_height * $die_aspect)}]
  set left [expr {(($die_width - $core_width) / 2 / $site_width) * $site_width}]
  set die [list 0 0 $die_width $die_height]
  set core [list $left $margin [expr {$left + $core_width}] [expr {$margin + $core_height}]]
  initialize_floorplan -site $place_site \
    -die_area [lmap value $die {expr {$value / double($dbu)}}] \
    -core_area [lmap value $core {expr {$value / double($dbu)}}]
  source $platform_dir/openRoad/make_tracks.tcl
  lassign $core core_left core_bottom core_right core_top
}
puts [format "Floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, starting utilization %.2f%%" \
  [expr {[lindex $die 2] / double($dbu)}] [expr {[lindex $die 3] / double($dbu)}] \
  [expr {double([lindex $die 2]) / [lindex $die 3]}] \
  [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {100.0 * $start_area / ($core_width * double($core_height))}]]

# Find the banks and the coefficient macros
set banks {}
set coefs {}
foreach inst $macros {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne $macro_master} {
    error "macro $name is a [[$inst getMaster] getName], which the floorplan has no place for"
  }
  if {[regexp $bank_pattern $name -> index]} {
    if {[dict exists $banks $index]} {
      error "two macros claim bank $index"
    }
    dict set banks $index $inst
  } elseif {[regexp $coef_pattern $name]} {
    lappend coefs $inst
  } else {
    error "macro $name is neither a bank nor a coefficient macro"
  }
}
for {set index 0} {$index < 16} {incr index} {
  if {![dict exists $banks $index]} {
    error "no macro for bank $index, found [lsort -integer [dict keys $banks]]"
  }
}
if {[dict size $banks] != 16} {
  error "expected 16 banks, found [dict size $banks]"
}
if {[llength $coefs] != 2} {
  error "expected two coefficient macros, found [llength $coefs]"
}
set coefs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coefs]

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "[$inst getName] landed at [$box xMin] [$box yMin], not $x $y"
  }
}

# Place the banks in two rows of four facing pairs, flush with the north, south and east core edges
set master [[ord::get_db] findMaster $macro_master]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set channel [um $bank_channel]
set pair_width [expr {2 * $macro_width + $channel}]
set row_left [expr {$core_right - 4 * $pair_width}]
if {($core_top - $macro_height) % $track_pitch || $core_bottom % $track_pitch} {
  error "macro rows are off the $pin_layer_hor track grid"
}
foreach {row first y} [list north 0 [expr {$core_top - $macro_height}] south 8 $core_bottom] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$row_left + $pair * $pair_width}]
    place_at [dict get $banks [expr {$first + 2 * $pair}]] $x $y MY
    place_at [dict get $banks [expr {$first + 2 * $pair + 1}]] [expr {$x + $macro_width + $channel}] $y R0
  }
}

# Place the coefficient macros in the northwest, as a facing pair where the west region is wide
# enough and else stacked against the west edge, their pins toward the logic
set west_width [expr {$row_left - $core_left}]
set gap [um $min_row_gap]
set coef_top [expr {$core_top - $macro_height}]
if {$west_width >= $pair_width} {
  place_at [lindex $coefs 0] $core_left $coef_top MY
  place_at [lindex $coefs 1] [expr {$core_left + $macro_width + $channel}] $coef_top R0
} elseif {$west_width >= $macro_width + $gap} {
  place_at [lindex $coefs 0] $core_left $coef_top MY
  place_at [lindex $coefs 1] $core_left [expr {$coef_top - $macro_height}] MY
} else {
  error "the west region is [expr {$west_width / double($dbu)}] um wide, too narrow for the coefficient macros"
}

# Block every gap under the least row width between macros or a macro and the core edge,
# because the row pieces there would get no taps
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked 0
foreach one $boxes {
  lassign $one x0 y0 x1 y1
  set spans [list [list $core_left $y0 $x0 $y1] [list $x1 $y0 $core_right $y1] \
    [list $x0 $core_bottom $x1 $y0] [list $x0 $y1 $x1 $core_top]]
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$v0 < $y1 && $v1 > $y0} {
      if {$u0 >= $x1} { lappend spans [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]] }
    }
    if {$u0 < $x1 && $u1 > $x0} {
      if {$v0 >= $y1} { lappend spans [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0] }
    }
  }
  foreach span $spans {
    lassign $span a0 b0 a1 b1
    set across [expr {min($a1 - $a0, $b1 - $b0)}]
    if {$across <= 0 || $across >= $gap} {
      continue
    }
    set clear 1
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$u0 < $a1 && $u1 > $a0 && $v0 < $b1 && $v1 > $b0} {
        set clear 0
      }
    }
    if {$clear} {
      create_blockage -region [lmap value $span {expr {$value / double($dbu)}}]
      incr blocked
    }
  }
}
puts "Floorplan: placed [llength $macros] macros, blocked $blocked narrow gaps"

# Swap the flops for scan flops, then bind the constraints to them
scan_swap $scan_plan
read_constraints

# Cut the rows around the macros and place the taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_gap

# Place the pins along the data flow, except in revision C, whose pins came with the outline
if {!$b1_outline} {
  # Place the pins along the data flow
  proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  proc stream {prefix} {
    return [concat ${prefix}_tvalid ${prefix}_tready ${prefix}_tlast [bus ${prefix}_tuser 17] [bus ${prefix}_tdata 128]]
  }
  proc place_edge_pins {edge names from to {spread 0}} {
    global pin_layer_hor pin_layer_ver pin_pitch dbu die
    set count [llength $names]
    set layer [expr {$edge in {west east} ? $pin_layer_hor : $pin_layer_ver}]
    set step [expr {($to - $from) / double($count)}]
    if {!$spread} {
      set step [expr {min($step, $pin_pitch * $dbu)}]
    }
    if {$step < 2 * [[[[ord::get_db] getTech] findLayer $layer] getPitch]} {
      error "no room on the $edge edge for [llength $names] pins"
    }
    set position [expr {($from + $to - ($count - 1) * $step) / 2.0}]
    foreach name $names {
      if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
        error "no port $name"
      }
      set location [dict get [list west [list 0 $position] east [list [lindex $die 2] $position] \
        south [list $position 0] north [list $position [lindex $die 3]]] $edge]
      place_pin -pin_name $name -layer $layer -force_to_die_boundary \
        -location [lmap value $location {expr {$value / double($dbu)}}]
      set position [expr {$position + $step}]
    }
  }

  # Place the input stream on the west edge of the center band
  set band_bottom [expr {$core_bottom + $macro_height}]
  set band_top [expr {$core_top - $macro_height}]
  foreach inst $coefs {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
if {!$b1_outline && $revision eq "l4"} {
  # Read where fix B1 has each port, as an edge and a place along it
  proc b1_pin_places {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set places {}
    set name ""
    foreach line $lines {
      if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> width height]} {
        continue
      }
      if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
        continue
      }
      if {$name ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
        set reach [expr {$::dbu}]
        if {$x <= $reach} {
          dict set places $name [list west $y]
        } elseif {$x >= $width - $reach} {
          dict set places $name [list east $y]
        } elseif {$y <= $reach} {
          dict set places $name [list south $x]
        } elseif {$y >= $height - $reach} {
          dict set places $name [list north $x]
        }
        set name ""
      }
    }
    return $places
  }
  set b1_places [b1_pin_places $b1_pin_view]

  # Find the ports of an interface and put them in fix B1's order along its edge
  proc b1_order {edge patterns} {
    global b1_places
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          if {![dict exists $b1_places $name] || [lindex [dict get $b1_places $name] 0] ne $edge} {
            error "port $name is not on the $edge edge of fix B1"
          }
          lappend found [list $name [lindex [dict get $b1_places $name] 1]]
          break
        }
      }
    }
    if {![llength $found]} {
      error "no port matches $patterns"
    }
    return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
  }

  # Place the input stream on the west edge of the center band, and the APB below it
  set apb_ports {psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  place_edge_pins west [b1_order west {s_axis_*}] $band_bottom $band_top
  place_edge_pins west [b1_order west $apb_ports] $core_bottom $band_bottom

  # Pack the output stream on the north edge toward the core's east end, above the output buffer
  set stream [b1_order north {m_axis_*}]
  set pitch [expr {round($pin_pitch * $dbu)}]
  set last_x [expr {$core_right - $pitch}]
  set x [expr {$last_x - ([llength $stream] - 1) * $pitch}]
  if {$x < [lindex $die 2] / 2} {
    error "the output stream does not fit on the east half of the north edge"
  }
  foreach name $stream {
    place_pin -pin_name $name -layer $pin_layer_ver -force_to_die_boundary \
      -location [list [expr {$x / double($dbu)}] [expr {[lindex $die 3] / double($dbu)}]]
    set x [expr {$x + $pitch}]
  }

  # Place the clocks and resets at the southwest corner and the test ports on the west half of
  # the south edge
  set clock_end [expr {$core_left + 4 * $pin_pitch * $dbu}]
  place_edge_pins south [b1_order south {clk rst_n pclk presetn}] $core_left $clock_end
  place_edge_pins south [b1_order south {test_mode scan_en scan_in* scan_out*}] $clock_end \
    [expr {[lindex $die 2] / 2 - $margin}] 1
  puts [format "Floorplan: placed %d pins in fix B1's order on the derivative's outline" \
    [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {$bterm getSigType}] POWER]]]
} elseif {!$b1_outline} {
  place_edge_pins west [stream s_axis] $band_bottom $band_top

  # Pack the output stream toward the northeast, where the output buffer is to sit, so that the
  # move of these pins to the north edge in revision B keeps its wires short
  set east_top [expr {$core_top - $macro_height}]
  set east_bottom [expr {max($band_bottom, $east_top - [llength [stream m_axis]] * $output_pin_pitch * $dbu)}]
  place_edge_pins east [stream m_axis] $east_bottom $east_top 1

  # Place the APB below the input stream and the clocks and resets at the corner
  place_edge_pins west [concat psel penable pwrite [bus paddr 12] [bus pwdata 32] [bus prdata 32] pready pslverr] \
    $core_bottom $band_bottom
  set clock_end [expr {$core_left + 4 * $pin_pitch * $dbu}]
  place_edge_pins south {clk rst_n pclk presetn} $core_left $clock_end

  # Place the test ports on the west half of the south edge
  # The chains that the constraints give to a clock of their own come first, nearest the corner.
  set chain_order [join [dict values $scan_clock_chains]]
  for {set index 0} {$index < $scan_chains} {incr index} {
    if {$index ni $chain_order} {
      lappend chain_order $index
    }
  }
  set test_pins {test_mode scan_en}
  foreach index $chain_order {
    lappend test_pins "scan_in\[$index\]" "scan_out\[$index\]"
  }
  place_edge_pins south $test_pins $clock_end [expr {[lindex $die 2] / 2 - $margin}] 1
}

# Place each SRAM's clock gate beside the macro's clock pin in revision C
# The gate stands in the pin's row of the bank pair's channel, next to the row's end cap, and
# drives the pin without a buffer, as the last level of the tree. It takes the SLVT cell that the
# settings name, since every functional clock gate is SLVT, and is fixed in place. Its clock net
# is kept from buffering here, the cell itself from sizing once placement has rewired its scan
# enable.
if {$respin} {
  set farthest 0
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set placed [$inst getBBox]
      lappend taken [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
    }
  }
  dict for {macro gate} [macro_clock_gates] {
    replace_cell [get_cells [$gate getName]] $macro_gate_cell
    set pin [[$macro findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set macro_box [$macro getBBox]
    set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]

    # Find the row piece on the pin's side that ends nearest the macro
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] > $pin_y || [$box yMax] <= $pin_y} {
        continue
      }
      set gap [expr {$west ? [$macro_box xMin] - [$box xMax] : [$box xMin] - [$macro_box xMax]}]
      if {$gap >= 0 && ($best eq "" || $gap < $best_gap)} {
        set best $row
        set best_gap $gap
      }
    }
    if {$best eq "" || $best_gap > [um 1.0]} {
      error "no row beside the clock pin of [$macro getName]"
    }
    set box [$best getBBox]
    set site_step [[$best getSite] getWidth]
    set width [[$gate getMaster] getWidth]

    # Step from the macro's end of the row into the channel until the gate clears the end cap
    set x [expr {$west ? [$box xMin] + ([$box xMax] - $width - [$box xMin]) / $site_step * $site_step : [$box xMin]}]
    while 1 {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        error "no free site beside the clock pin of [$macro getName]"
      }
      set clear 1
      foreach placed $taken {
        lassign $placed x0 y0 x1 y1
        if {$x0 < $x + $width && $x1 > $x && $y0 < [$box yMax] && $y1 > [$box yMin]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      incr x [expr {$west ? -$site_step : $site_step}]
    }
    $gate setOrient [$best getOrient]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus FIRM
    lappend taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
    [[$gate findITerm GCLK] getNet] setDoNotTouch 1
    set distance [expr {abs(($west ? $x + $width : $x) - $pin_x) + abs([$box yMin] + [$box dy] / 2 - $pin_y)}]
    set farthest [expr {max($farthest, $distance)}]
  }
  puts [format "Floorplan: placed %d SRAM clock gates beside their clock pins, the farthest %.2f um from its pin" \
    [dict size [macro_clock_gates]] [expr {$farthest / double($dbu)}]]
}

# Leave no port unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}

save_stage floorplan
