# Placement

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
load_stage pdn
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place for timing
global_placement -timing_driven -density $place_density

# Insert the spare clusters where the cells landed before stitching in revision C, whose spare
# flops join the chains
if {$spares_on_chains} {
  spare_insert
}

# Stitch the scan chains where the flops landed, and buffer the scan enable
scan_stitch
scan_enable_tree

# Keep each SRAM's clock gate from sizing in revision C, now that its scan enable is on the tree
if {$respin} {
  foreach gate [dict values [macro_clock_gates]] {
    $gate setDoNotTouch 1
  }
}

# Buffer every switching port, after stitching so that scan_out gets its buffer too
buffer_ports -inputs -outputs

# Name each port buffer after its port, so that checks and ECOs find it by name
# Hold each one as it stands, because repair takes out a buffer that gains no slack, and every
# port must keep a buffer of its own.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      $inst rename [port_buffer_name [$bterm getName]]
      $inst setDoNotTouch 1
      incr renamed
    }
  }
}
puts "Placement: $renamed port buffers named after their ports"

# Insert the spare clusters where the cells landed, then legalize everything
if {!$spares_on_chains} {
  spare_insert
}
detailed_placement
spare_hold

# Repair slew, load and setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Report the placed design, setup at the slow corner and hold before the clock tree
estimate_parasitics -placement
report_design_area
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
set counts {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr counts $flavor
  }
}
puts "Placement: cells by threshold voltage $counts"
save_stage place
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $build_dir/place/$design.setup.rpt
report_checks -path_delay max -scenes ss -digits 1 -fields {fanout capacitance slew} >> $build_dir/place/$design.setup.rpt
