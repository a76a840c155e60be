# Outline by the sizing rule

# Size a rectangle of the specification's aspect for its starting utilization, from the
# synthesized cells with the scan flops that the floorplan swaps in and the macros. The core
# height is a whole number of row pairs on the M4 track pitch, the width a whole number of sites.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source $flow_dir/scan.tcl
load_netlist

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells with their scan twins, and the macros
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set flops 0
foreach {inst twin} [scan_swap_plan] {
  set master [$inst getMaster]
  set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] - double([$master getWidth]) * [$master getHeight]}]
  incr flops
}
set cell_area [expr {$cell_area + $scan_area}]
set start_area [expr {$cell_area + $macro_area}]
set um2 [expr {double($dbu) * $dbu}]
puts [format "Outline: %d cells, %.1f um2 with %d scan flops (%.1f um2 for scan), macros %.1f um2" \
  $cells [expr {$cell_area / $um2}] $flops [expr {$scan_area / $um2}] [expr {$macro_area / $um2}]]

# Find the row and track grid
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
set margin [expr {round($core_margin * $dbu)}]

# Take the core height nearest the aspect, then the width for the utilization
set core_target [expr {$start_area / ($core_utilization / 100.0)}]
puts [format "Outline: core of %.1f um2 for %.1f%% starting utilization, aspect %.2f:1" \
  [expr {$core_target / $um2}] $core_utilization $die_aspect]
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
    set core_steps $steps
  }
}

# Add the margins and take the die at the exact aspect
set die_height [expr {max($core_height + 2 * $margin, round(($core_width + 2 * $margin) / $die_aspect))}]
set die_width [expr {round($die_height * $die_aspect)}]
set left [expr {(($die_width - $core_width) / 2 / $site_width) * $site_width}]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
puts "Outline: core height [um $core_height] um, $core_steps steps of [um $height_step] um (row [um $row_height], M4 track [um $track_pitch]);\
  core width [um $core_width] um, [expr {$core_width / $site_width}] sites of [um $site_width] um"
puts [format "Outline: die %s x %s um (%.4f:1), core from (%s, %s) to (%s, %s), starting utilization %.2f%%" \
  [um $die_width] [um $die_height] [expr {double($die_width) / $die_height}] \
  [um $left] [um $margin] [um [expr {$left + $core_width}]] [um [expr {$margin + $core_height}]] \
  [expr {100.0 * $start_area / (double($core_width) * $core_height)}]]
puts "Outline: macros take [format %.1f [expr {100.0 * $macro_area / (double($core_width) * $core_height)}]]% of the core"
puts "Outline: fixed_die {[um $die_width] [um $die_height]} fixed_core {[um $left] [um $margin] [um [expr {$left + $core_width}]] [um [expr {$margin + $core_height}]]}"
