# Clock tree

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/spares.tcl
load_stage place
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Price clock wires on M5, where the tree's long wires run, not at the platform's average
set_wire_rc -clock -layer M5

# Clock cells: SLVT for clk, whose insertion delay is tight, and LVT for pclk
set trunk_cell BUFx24_ASAP7_75t_SL
set tree_cells {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set pclk_cells {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc port_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "no placed port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2} ] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place a clock buffer by hand between two nets
proc clock_buffer {name master_name x y input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no library cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Let the spare flops and clock gates go while the trunk and trees are built, and in revision C
# each SRAM's own clock gate, which hangs on the tree as a sink
spare_hold 0
set macro_gates {}
if {$respin} {
  foreach gate [dict values [macro_clock_gates]] {
    $gate setDoNotTouch 0
    dict set macro_gates $gate 1
  }
}

# Trunk rule: double width and spacing on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

# Drive the trunk from beside the clk pin, which lies on the south edge, to the root buffer at the
# core center. Every sink moves from the port's net to the root's.
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [port_center clk] pin_x pin_y
set drive_x [expr {max($pin_x, [$core xMin] + 1000)}]
set drive_y [$core yMin]
set clk_net [[$block findBTerm clk] getNet]
set trunk_net [odb::dbNet_create $block clk_trunk]
set tree_net [odb::dbNet_create $block clk_tree]
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
set drive [clock_buffer clk_trunk_drive $trunk_cell $drive_x $drive_y $clk_net $trunk_net]
set trunk_nets clk_trunk
set trunk_cells [list $drive]

# Repeat the trunk halfway in revision D and the derivative
# The trunk alone gave the root's input 86 ps of slew at SS, over the 60 ps clock-path limit.
if {$revision in {d l4}} {
  set far_net [odb::dbNet_create $block clk_trunk_far]
  set half [expr {(abs($center_x - $drive_x) + abs($center_y - $drive_y)) / 2}]
  set rise [expr {abs($center_y - $drive_y)}]
  if {$half <= $rise} {
    set repeat_x $drive_x
    set repeat_y [expr {$drive_y + $half}]
  } else {
    set repeat_x [expr {$drive_x + ($center_x > $drive_x ? 1 : -1) * ($half - $rise)}]
    set repeat_y $center_y
  }
  lappend trunk_cells [clock_buffer clk_trunk_repeat $trunk_cell $repeat_x $repeat_y $trunk_net $far_net]
  lappend trunk_nets clk_trunk_far
  set trunk_net $far_net
}
set root [clock_buffer clk_root $trunk_cell $center_x $center_y $trunk_net $tree_net]
lappend trunk_cells $root
puts [format "Clock tree: trunk from the clk pin at (%.1f, %.1f) to the root at (%.1f, %.1f), %d sinks" \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] \
  [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] [expr {[$tree_net getITermCount] - 1}]]

# Keep the trunk on M6 and M7 under its rule
set trunk_layers M6-M7
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $trunk_net
  source_hook TRUNK_LAYERS_HOOK
}

# Legalize the trunk cells and hold them where they stand
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Clock tree: %s at (%.1f, %.1f)" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set_dont_touch [lmap inst $trunk_cells {$inst getName}]
set_dont_touch $trunk_nets

# Collect the clock gates' outputs, which need trees of their own below the trunk
# The spare clock gates clock nothing and are left as they stand. In revision C each SRAM's own
# gate drives its clock pin straight, from where the floorplan placed it, and gets no tree.
set clock_gates {}
foreach gate [get_cells -quiet -filter "is_clock_gate" *] {
  set name [get_full_name $gate]
  if {![string match ${spare_prefix}_c* $name] && ![dict exists $macro_gates [$block findInst $name]]} {
    lappend clock_gates $gate
  }
}
set gated_nets {}
foreach gate $clock_gates {
  set net [get_nets -quiet -of_objects [get_pins [get_full_name $gate]/GCLK]]
  if {[llength $net]} {
    lappend gated_nets [get_full_name $net]
  }
}
puts "Clock tree: [llength $gated_nets] clock gates[expr {[dict size $macro_gates] ? ", [dict size $macro_gates] SRAM clock gates without a tree" : ""}]"

# Move each of the derivative's clock gates that stands far from its registers to their centroid
# Placement puts a gate beside the logic of its enable, and lane 2's horizontal gate stood 57 um
# west of its 104 registers, which took a level of buffers more below it than the vertical gate's,
# so the lanes' worst path launched late. The enable path takes the distance instead, where repair
# can buffer and size it against the data timing.
if {$revision eq "l4"} {
  set moved 0
  foreach gate $clock_gates {
    set inst [$block findInst [get_full_name $gate]]
    set output [$inst findITerm GCLK]
    lassign [$output getAvgXY] found gate_x gate_y
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    set center_x [expr {$sum_x / $sinks}]
    set center_y [expr {$sum_y / $sinks}]
    if {abs($center_x - $gate_x) + abs($center_y - $gate_y) > $gate_move_distance * $dbu} {
      set master [$inst getMaster]
      $inst setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
      incr moved
    }
  }
  detailed_placement
  puts "Clock tree: moved $moved clock gates to the centroid of their registers"
}

# Swap the clock gates to SLVT, because the slowest gated branch sets the depth of the whole tree
foreach gate $clock_gates {
  if {[regsub {_ASAP7_75t_L$} [get_property $gate ref_name] {_ASAP7_75t_SL} faster]} {
    replace_cell $gate $faster
  }
}

# Build the gates' trees first, so that the trees above them balance each gate by the delay behind it
clock_tree_synthesis -clk_nets $gated_nets -buf_list $tree_cells {*}[tree_skew_bound 20]

# Split a tree net whose loads see too slow an edge
# The builder hung up to 19 leaf buffers on one BUFx24 below a gate, over a net 73 um wide, and
# their inputs saw 63 ps at SS once routed. Each such driver gets a twin beside it, which takes the
# loads east of the median. The whole tree must stand first, because the slews below a gate follow
# the edge that reaches the gate; the twin is legalized with the repair below.
proc split_slow_tree_nets {limit} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set split {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] eq "input"} {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
    }
    if {$worst > $limit && [llength $loads] >= 4} {
      lappend split [list $inst $net $loads $worst]
    }
  }
  foreach entry $split {
    lassign $entry inst net loads worst
    set order [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [$iterm getAvgXY] 1]}]]
    set east [lrange $order [expr {[llength $order] / 2}] end]
    set name [$inst getName]_twin
    set twin [odb::dbInst_create $block [$inst getMaster] $name]
    $twin setLocation {*}[$inst getLocation]
    $twin setOrient [$inst getOrient]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach item $east {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts [format "Clock tree: %s drove %d loads at up to %.1f ps, %d of them moved to %s" \
      [$inst getName] [llength $loads] $worst [llength $east] $name]
  }
  return [llength $split]
}

# Build the H-tree below the root
clock_tree_synthesis -clk_nets clk_tree -buf_list $tree_cells -root_buf $trunk_cell {*}[tree_skew_bound 40]
report_cts

# Move the trunk's root onto the builder's own root buffer, which it then replaces
# The builder always puts a root buffer of its own below the net that it is given, so the two
# would stand in series, a level apart for nothing.
set tree_loads {}
foreach iterm [$tree_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
if {[llength $tree_loads] != 1} {
  error "the tree below clk_root starts with [llength $tree_loads] cells, not one root buffer"
}
set builder_root [[lindex $tree_loads 0] getInst]
set builder_net [[$builder_root findITerm Y] getNet]
set location [$builder_root getLocation]
set orient [$builder_root getOrient]
set rule [$builder_net getNonDefaultRule]
foreach iterm [$builder_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}
puts "Clock tree: clk_root takes the place of [$builder_root getName]"
odb::dbInst_destroy $builder_root
odb::dbNet_destroy $builder_net
if {$rule ne "NULL"} {
  $tree_net setNonDefaultRule $rule
}
$root setPlacementStatus PLACED
$root setOrient $orient
$root setLocation {*}$location
$root setPlacementStatus FIRM
puts [format "Clock tree: clk_root at (%.1f, %.1f)" [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]

# Build pclk's own tree from its pin
set pclk_net [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $pclk_net -buf_list $pclk_cells {*}[tree_skew_bound 40]
report_cts

# Split the derivative's slow tree nets
if {$revision eq "l4"} {
  split_slow_tree_nets $tree_slew_target
}

# Hold the spare flops and clock gates again now that they hang on the trees
spare_hold
foreach gate [dict keys $macro_gates] {
  $gate setDoNotTouch 1
}

# Time the tree as sign-off does: constraints again, with the tree built
# The port delays count from the registers' mean clock arrival, so the constraints are read once
# the tree's wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

# Free scan_en, so that hold repair also covers the scan shift paths, which the functional mode's
# case analysis turns off
unset_case_analysis [get_ports scan_en]
report_clock_latency -corner ss
report_clock_latency -corner ff

# Repair setup at the slow corner and hold at the fast corner, then legalize
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
save_stage cts
