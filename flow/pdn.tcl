# Power grid

source [file join [file dirname [file normalize [info script]]] setup.tcl]
load_stage floorplan

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails, straps across the whole core on M5, M6 and M7, and the block's supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  lassign $strap width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}] -snap_to_grid
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts, since the default arrays break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

# Write the feed points where the top's M8 straps cross the block's M7 straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set lines {}
foreach {net first} [list VDD [expr {$top_m8_pitch / 4}] VSS [expr {3 * $top_m8_pitch / 4}]] {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y [expr {[$core yMin] / double($dbu) + $first}]} {$y < [$wire yMax] / double($dbu)} {set y [expr {$y + $top_m8_pitch}]} {
        if {$y > [$wire yMin] / double($dbu)} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "Power grid: $net fed at [llength $points] points, M8 at a $top_m8_pitch um pitch from [format %.2f $first] um above the core"
}
set file [open $build_dir/pdn/power_sources.toml w]
puts $file [join $lines "\n"]
close $file
