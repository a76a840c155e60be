# Revision B: output stream on the north edge

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
set ::clock_tree_built 1

# Read revision A's routed database with revision B's constraints
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/final/$design.odb"}]
read_db $start_db
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
puts "ECO: read $start_db"

# Record where every cell stands, to count what the ECO adds, moves and resizes
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Record each spare cell's place and connections, which the ECO must neither move nor use
proc spare_state {} {
  global spare_prefix
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${spare_prefix}_c* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}
set start_spares [spare_state]
if {[dict size $start_spares] == 0} {
  error "revision A holds no spare cells named ${spare_prefix}_c*"
}
puts "ECO: [dict size $start_spares] spare cells held"

# Time the start on its routed wires
proc report_slack {label} {
  foreach corner {ss ff} {
    puts [format "ECO %s, %s corner: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
extract_for_timing $platform_dir/rcx_patterns.rules
report_slack "start, extracted"

# Take out the fill and open the routing session
remove_fillers
global_route -start_incremental

# Move the output stream to the east half of the north edge
# The pins keep revision A's order, which ran up the east edge and now runs east along the north
# edge. They are packed toward the core's east end, above the output buffer and the ready loads.
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
set stream [concat m_axis_tvalid m_axis_tready m_axis_tlast [bus m_axis_tuser 17] [bus m_axis_tdata 128]]
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch [expr {round($pin_pitch * $dbu)}]
set last_x [expr {[$core xMax] - $pitch}]
set x [expr {$last_x - ([llength $stream] - 1) * $pitch}]
if {$x < [$die xMax] / 2} {
  error "the output stream does not fit on the east half of the north edge"
}
foreach name $stream {
  if {[$block findBTerm $name] eq "NULL"} {
    error "no port $name"
  }
  place_pin -pin_name $name -layer $pin_layer_ver -force_to_die_boundary \
    -location [list [expr {$x / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set x [expr {$x + $pitch}]
}
puts [format "ECO: placed %d pins on the north edge from %.3f to %.3f um" [llength $stream] \
  [expr {($last_x - ([llength $stream] - 1) * $pitch) / double($dbu)}] [expr {$last_x / double($dbu)}]]

# Find each pin's path: the port buffer, and for an output the nets back to its register
# The repeaters that repair left between register and port buffer belong to the path too.
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}
proc stream_path {bterm} {
  set net [$bterm getNet]
  set nets [list $net]
  set loads [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] != 1 || ![is_repeater [set buffer [[lindex $loads 0] getInst]]]} {
      error "port [$bterm getName] does not meet exactly one buffer"
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
    return [list $buffer $nets]
  }
  set buffer ""
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    if {$buffer eq ""} {
      set buffer $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    lappend nets $net
  }
  if {$buffer eq "" || [llength [[$bterm getNet] getITerms]] != 1} {
    error "port [$bterm getName] is not driven by exactly one buffer"
  }
  return [list $buffer $nets]
}

# Move the port buffers under their pins, to the top of the center band
# Wires from there cross the north bank row on M5 to M7, over the macros.
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers {}
set path_nets {}
foreach name $stream {
  set bterm [$block findBTerm $name]
  set inst [$block findInst [port_buffer_name $name]]
  lassign [stream_path $bterm] traced nets
  if {$inst eq "NULL" || $traced ne $inst} {
    error "port $name meets [$traced getName], not its port buffer [port_buffer_name $name]"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [expr {$band_top - 2 * $row_height}]
  lappend port_buffers $inst
  lappend path_nets {*}$nets
}
puts "ECO: moved [llength $port_buffers] port buffers, [llength $path_nets] nets on the stream paths"

# Hold every start cell and net but the port buffers and the stream paths' nets
# Repair may then only buffer those nets and resize the port buffers, so that the clock tree and
# every other path stay as revision A routed them.
set held_before {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set held_before [$inst getName] 1
  }
  $inst setDoNotTouch [expr {$inst ni $port_buffers}]
}
set nets_held_before {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set nets_held_before [$net getName] 1
  }
  $net setDoNotTouch 1
}
foreach net $path_nets {
  $net setDoNotTouch 0
}

# Repair slew, load and setup on the new wires
# The margin covers the step from placement estimates to sign-off's extraction.
set setup_margin 30
estimate_parasitics -placement
report_slack "pins moved, estimated"
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}[repair_in_place] \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_slack "repaired, estimated"

# Give back revision A's holds, such as the port buffers and the spare cells with their tie nets
foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $held_before [$inst getName]]
}
foreach net [$block getNets] {
  $net setDoNotTouch [dict exists $nets_held_before [$net getName]]
}

# Legalize the new and moved cells around the held ones
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name] && $inst ni $port_buffers} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the cells added, moved and resized
set added {}
set moved {}
set resized {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    lappend added $name
    lappend touched $inst
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
    lappend touched $inst
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
    lappend touched $inst
  }
}
set removed [lmap name [dict keys $start_cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
puts "ECO: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized, [llength $removed] removed"
puts "ECO: [expr {[llength $added] + [llength $moved]}] cells added or moved"
set file [open $build_dir/eco_cells.txt w]
foreach {what names} [list added $added moved $moved resized $resized removed $removed] {
  foreach name [lsort $names] {
    puts $file "$what $name"
  }
}
close $file

# Stop where the ECO broke what revision B freezes
# The sign-off configuration lists the port buffers as the only moved cells.
if {[llength $added] + [llength $moved] > 2500} {
  error "the ECO adds or moves [expr {[llength $added] + [llength $moved]}] cells, over 2,500"
}
set buffer_names [lmap inst $port_buffers {$inst getName}]
set strays [lmap name $moved {expr {$name in $buffer_names ? [continue] : $name}}]
if {[llength $strays] || [llength $removed]} {
  error "the ECO moved [llength $strays] cells besides the port buffers and removed [llength $removed]"
}

# Check every moved cell against the frozen exceptions of the sign-off configuration
set config [expr {[info exists ::env(REVB_CONFIG)] ? $::env(REVB_CONFIG) : "signoff/descan_resampler_revb.toml"}]
set file [open $config]
set text [read $file]
close $file
if {![regexp {\nexcept = \[([^\]]*)\]} $text -> except_text]} {
  error "no frozen exceptions in $config"
}
set patterns [regexp -all -inline {"[^"]*"} [regsub -all -line {#.*$} $except_text ""]]
set patterns [lmap pattern $patterns {string trim $pattern \"}]
set unlisted {}
foreach name $moved {
  set listed 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} { set listed 1; break }
  }
  if {!$listed} { lappend unlisted $name }
}
if {[llength $unlisted]} {
  error "[llength $unlisted] moved cells are not among the frozen exceptions of $config, such as [lrange $unlisted 0 4]"
}
puts "ECO: all [llength $moved] moved cells match the [llength $patterns] frozen exceptions of $config"

# Stop where a spare cell moved, changed or took a new connection
set changed_spares {}
set end_spares [spare_state]
dict for {name state} $start_spares {
  if {![dict exists $end_spares $name] || [dict get $end_spares $name] ne $state} {
    lappend changed_spares $name
  }
}
if {[llength $changed_spares] || [dict size $end_spares] != [dict size $start_spares]} {
  error "the ECO changed [llength $changed_spares] spare cells, such as [lrange $changed_spares 0 4], and left [dict size $end_spares] of [dict size $start_spares]"
}
puts "ECO: all [dict size $start_spares] spare cells stand as revision A left them"

# Take the wires off every net whose pins moved, so that the router draws them anew
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $stream {
  set net [[$block findBTerm $name] getNet]
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: rerouting [dict size $nets] nets"
global_route -end_incremental -congestion_report_file $build_dir/congestion.rpt

# Route in detail
file mkdir $build_dir/final
set route_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 5400}]
detailed_route -output_drc $build_dir/final/drc.rpt -verbose 1 {*}[route_time_limit $route_limit]
set violations [detailed_route_num_drvs]
puts "ECO: detailed route, $violations violations"

# Fill the rows again
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
if {![design_is_routed -verbose]} {
  error "the design is not fully routed"
}

# Write the database, DEF and netlist before any extraction, which drops the router's patches
save_stage final
set final_dir $build_dir/final
write_verilog -remove_cells {FILLER*} $final_dir/$design.v
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $final_dir/drc.rpt"
}

# Merge the cells' layouts into the GDS
# The technology file names the LEF files relative to the DEF's folder, or the merge loses its vias.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$macro_master.lef
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $final_dir/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $final_dir >@ stdout 2>@ stderr
set gds_files {}
foreach vt $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The SRAM model ships no layout, so its cell stays empty in the GDS
set ::env(GDS_ALLOW_EMPTY) "$macro_master.*"
exec klayout -zz -rd design_name=$design -rd in_def=$final_dir/$design.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd out_file=$final_dir/$design.gds -rd tech_file=$final_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "ECO: saved $final_dir/$design.gds"

# Time the routed wires
extract_for_timing $platform_dir/rcx_patterns.rules
report_slack "routed, extracted"
report_checks -path_delay max -corner ss -through [get_ports m_axis_*] -format full_clock_expanded -digits 1
report_checks -path_delay max -corner ss -through [get_ports m_axis_*] -group_path_count 10 -format end -digits 1
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  error [format "routed timing is missed: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}
