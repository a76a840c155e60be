# Saturating counters, metal-only fix on spare cells

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source [file join [file dirname [file normalize [info script]]] metal_only.tcl]
source_hook ECO_HOOK
set ::clock_tree_built 1

# Read the routed base
set start_db $::env(ECO_START)
read_db $start_db
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Fix: read $start_db"

# Record the base layers and every wire
set start_cells [cell_state]
set start_wires [wire_state]
puts "Fix: [dict size $start_cells] cells and [dict size $start_wires] routed nets recorded"
extract_for_timing $platform_dir/rcx_patterns.rules
report_slack "base, extracted"

# Find each counter's clock gate, event, reset and carry
# The gate's enable is a NAND2 of the event register's QN and the inverted reset. The incrementer's
# carry chain has a net that is the OR of the QN outputs of bits 0 to 26, and the fix reuses it: the
# chain's last node, over bits 0 to 30, arrives about 100 ps later at the slow corner, too late for
# the clock gate's setup. Spares combine bits 27 to 31 beside it.
set chain_bits 27
set counters {stall conflict}
set fix {}
foreach counter $counters {
  set gate [find_inst "u_apb.u_${counter}_gate.u_icg"]
  set enable_net [[$gate findITerm ENA] getNet]
  set nand [driver_inst $enable_net]
  if {![string match NAND2* [[$nand getMaster] getName]]} {
    error "$counter: the gate's enable is driven by [[$nand getMaster] getName], not a NAND2"
  }
  set event_n ""
  set reset_n ""
  foreach pin {A B} {
    set net [[$nand findITerm $pin] getNet]
    set driver [driver_inst $net]
    if {$driver ne "" && [is_register $driver]} {
      set event_n $net
      set event_pin [$nand findITerm $pin]
    } else {
      set reset_n $net
    }
  }
  if {$event_n eq "" || $reset_n eq ""} {
    error "$counter: the gate's NAND2 has no event register and reset input"
  }
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [find_inst "u_apb.${counter}_count\[$bit\]\$_DFF_P_"]
    lappend bits [[$flop findITerm QN] getNet]
  }
  set next_flop [find_inst "u_apb.${counter}_count\[$chain_bits\]\$_DFF_P_"]
  set carry_n [find_or_net [[$next_flop findITerm D] getNet] $bits $chain_bits]
  puts "Fix: $counter gate [$gate getName], enable [$enable_net getName] from [$nand getName]"
  puts "Fix: $counter event QN [$event_n getName], reset [$reset_n getName], OR of bits 0 to [expr {$chain_bits - 1}] [$carry_n getName]"
  dict set fix $counter [dict create gate $gate enable $enable_net event_n $event_n event_pin $event_pin reset_n $reset_n \
    carry_n $carry_n top [lrange $bits 27 31]]
}

# Pick spares from the nearest complete clusters
# Each counter takes seven spares from one cluster, the nearest complete one to the cells that
# the patch joins.
set used_clusters {}
foreach counter $counters {
  set joined [list [dict get $fix $counter gate]]
  foreach net [concat [list [dict get $fix $counter event_n] [dict get $fix $counter carry_n]] [dict get $fix $counter top]] {
    lappend joined [driver_inst $net]
  }
  lassign [centroid $joined] x y
  lassign [nearest_cluster $x $y $used_clusters] cluster distance
  lappend used_clusters $cluster
  puts [format "Fix: %s takes cluster %d, %.1f um from the joined cells' centroid (%.1f, %.1f) um" \
    $counter $cluster [expr {$distance / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  dict set fix $counter cluster $cluster
}

# Hold every other wire and open the routing session
# Every net that the fix leaves alone is held as special wiring while the router runs, so that no
# wire of it moves, and gets its own wire back afterwards.
set patch_layers [expr {[info exists ::env(PATCH_LAYERS)] ? $::env(PATCH_LAYERS) : "M2-M4"}]
set free {}
foreach counter $counters {
  lappend free "${spare_prefix}_c[dict get $fix $counter cluster]_lo"
  foreach net [concat [list [dict get $fix $counter event_n] [dict get $fix $counter carry_n]] [dict get $fix $counter top]] {
    lappend free [$net getName]
  }
}
set held [hold_wires $free]
puts "Fix: [llength $held] nets held"
set_routing_layers -signal $patch_layers -clock $patch_layers
global_route -start_incremental

# Wire the spares in
# With nq the QN outputs and carry_n the OR of bits 0 to 26:
#   top_low  = NOR2(nq27, nq28)
#   top_high = AOI22(nq29, nq29, nq30, nq30), a NOR2 of bits 29 and 30
#   top_four = AO22(top_low, top_high, top_low, top_high), an AND2
#   top_bit  = INV(nq31)
#   top_n    = NAND2(top_four, top_bit), not all of bits 27 to 31 set
#   event    = INV(event_n)
#   hold_n   = OAI22(carry_n, top_n, event, event) = event_n | full
# hold_n takes event_n's place at the gate's NAND2, whose output, ~hold_n | reset, is then
# (event & ~full) | reset: a full counter stops until reset. The gate and the reset keep their wires.
set changed {}
foreach counter $counters {
  set cluster [dict get $fix $counter cluster]
  set prefix "${spare_prefix}_c${cluster}"
  set tie [[[find_inst ${prefix}_nor2_0] findITerm A] getNet]
  set nets {}
  foreach name {top_low top_high top_four top_bit top_n event hold_n} {
    dict set nets $name [odb::dbNet_create $block "eco_${counter}_$name"]
  }
  lassign [dict get $fix $counter top] nq27 nq28 nq29 nq30 nq31
  set event_n [dict get $fix $counter event_n]
  set wiring [list \
    nor2_0 [list A $nq27 B $nq28 Y [dict get $nets top_low]] \
    aoi22_0 [list A1 $nq29 A2 $nq29 B1 $nq30 B2 $nq30 Y [dict get $nets top_high]] \
    ao22_0 [list A1 [dict get $nets top_low] A2 [dict get $nets top_high] B1 [dict get $nets top_low] \
      B2 [dict get $nets top_high] Y [dict get $nets top_four]] \
    inv_0 [list A $nq31 Y [dict get $nets top_bit]] \
    nand2_0 [list A [dict get $nets top_four] B [dict get $nets top_bit] Y [dict get $nets top_n]] \
    inv_1 [list A $event_n Y [dict get $nets event]] \
    oai22_0 [list A1 [dict get $fix $counter carry_n] A2 [dict get $nets top_n] B1 [dict get $nets event] \
      B2 [dict get $nets event] Y [dict get $nets hold_n]]]
  set spares {}
  foreach {kind pins} $wiring {
    set inst [find_inst ${prefix}_$kind]
    connect_spare $inst $pins
    lappend spares $inst
  }
  set nand_pin [dict get $fix $counter event_pin]
  $nand_pin disconnect
  $nand_pin connect [dict get $nets hold_n]
  puts "Fix: $counter uses [join [lmap inst $spares {$inst getName}] {, }]"
  puts "Fix: $counter gate's [[$nand_pin getInst] getName]/[[$nand_pin getMTerm] getName] now on eco_${counter}_hold_n"
  foreach net [concat [dict values $nets] [list $tie [dict get $fix $counter carry_n] $event_n $nq27 $nq28 $nq29 $nq30 $nq31]] {
    dict set changed [$net getName] $net
  }
  dict set fix $counter spares $spares
}

# Take the wires off the nets that lost pins
# The tie nets and the event nets would touch pins of other nets.
foreach counter $counters {
  set cluster [dict get $fix $counter cluster]
  foreach net [list [$block findNet "${spare_prefix}_c${cluster}_lo"] [dict get $fix $counter event_n]] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Route the changed nets alone
file mkdir $build_dir/final
puts "Fix: [dict size $changed] changed nets routed on $patch_layers"
global_route -end_incremental
detailed_route -output_drc $build_dir/final/drc_patch.rpt -verbose 1
set patch_violations [detailed_route_num_drvs]
release_wires $held
puts "Fix: the router left $patch_violations violations on the changed nets"

# Check the base layers and the held wires
set end_cells [cell_state]
set moved 0
dict for {name state} $start_cells {
  if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
    puts "Fix: cell $name changed"
    incr moved
  }
}
set added [expr {[dict size $end_cells] - [dict size $start_cells]}]
set end_wires [wire_state]
set rewired {}
dict for {name shapes} $start_wires {
  if {![dict exists $end_wires $name] || [dict get $end_wires $name] ne $shapes} {
    lappend rewired $name
  }
}
dict for {name shapes} $end_wires {
  if {![dict exists $start_wires $name]} {
    lappend rewired $name
  }
}
set stray {}
foreach name $rewired {
  if {![dict exists $changed $name]} {
    lappend stray $name
  }
}
puts "Fix: $moved base cells changed, $added cells added, [llength $rewired] nets with new wires, [llength $stray] of them unchanged nets"
if {$moved > 0 || $added != 0 || [llength $stray] > 0} {
  error "the fix changed the base layers or the wires of unchanged nets: [lrange $stray 0 9]"
}

# Check the whole die
set open_wires [count_wiring_faults]
set die_violations [count_router_violations $build_dir/final/drc_die.rpt]
puts "Fix: whole die, $die_violations router violations, $open_wires wiring faults"
if {!([design_is_routed -verbose])} {
  error "the design is not fully routed after the fix"
}
if {$die_violations > 0 || $open_wires > 0 || $patch_violations > 0} {
  error "the fix leaves $die_violations router violations and $open_wires wiring faults"
}

# Write the fixed layout before any extraction
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
puts "Fix: saved $build_dir/final/$design.odb and .def"
write_changed_nets $build_dir/final/changed_nets.txt [dict keys $changed]
write_layout_gds $build_dir/final

# Time the patched paths
extract_for_timing $platform_dir/rcx_patterns.rules
read_constraints
unset_case_analysis [get_ports scan_en]
report_slack "fixed, extracted"
foreach counter $counters {
  set pin [get_pins "u_apb.u_${counter}_gate.u_icg/ENA"]
  foreach {corner check} {ss max ff min} {
    set path [find_timing_paths -to $pin -path_delay $check -corner $corner]
    puts [format "Fix: %s gate enable, %s corner, %s slack %.1f ps from %s" $counter $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  report_checks -to $pin -path_delay max -corner ss -format full_clock_expanded -digits 1
  report_checks -through [get_nets "eco_${counter}_top_n"] -to $pin -path_delay max -corner ss -digits 1
  report_checks -through [get_nets "eco_${counter}_event"] -to $pin -path_delay max -corner ss -digits 1
}
