# Scan insertion

# Pair each flop that takes part in scan with its scan twin
proc scan_swap_plan {} {
  global scan_exclude scan_flop_map
  set db [ord::get_db]
  set plan {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm SI] ne "NULL"} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set kept 0
    foreach prefix $scan_exclude {
      if {[string first $prefix. $name] == 0} {
        set kept 1
      }
    }
    if {$kept} {
      continue
    }
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> base flavor]
        || ![dict exists $scan_flop_map $base]} {
      error "flop $name is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_flop_map $base]$flavor]
    if {$twin eq "NULL"} {
      error "no library cell [dict get $scan_flop_map $base]$flavor for $name"
    }
    lappend plan $inst $twin
  }
  return $plan
}

# Swap the flops and hang their scan enables on the scan_en port
proc scan_swap {plan} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  foreach {inst twin} $plan {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[set net [$iterm getNet]] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    # The scan flop has more pins than the plain one, so it replaces it under the same name
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {[set iterm [$inst findITerm $pin]] eq "NULL"} {
        error "[$twin getName] has no pin $pin for $name"
      }
      $iterm connect $net
    }
    [$inst findITerm SE] connect $enable
  }
  puts "Scan: swapped [expr {[llength $plan] / 2}] flops to scan flops"
}

# Give each clock domain its scan flops
proc scan_domains {} {
  set block [ord::get_db_block]
  set domains {}
  set seen {}
  foreach clock [all_clocks] {
    set flops {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by both [dict get $seen [$inst getName]] and [get_name $clock]"
      }
      dict set seen [$inst getName] [get_name $clock]
      lappend flops $inst
    }
    if {[llength $flops]} {
      dict set domains [get_name $clock] $flops
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $seen [$inst getName]]} {
      error "scan flop [$inst getName] is on no clock"
    }
  }
  return $domains
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip of flops north along its west half and back south along its east half
proc scan_loop_order {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[inst_center $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
  set order {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 0]
  }
  return $order
}

# Name the clock gate that clocks a flop, or the clock net of an ungated one, looking through any
# buffers and inverters on the clock net
proc scan_clock_gate {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "flop [$inst getName] has no clock net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      return [$cell getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "flop [$inst getName] is clocked through $master [$cell getName]"
    }
    set iterm [$cell findITerm A]
  }
}

# Order a strip of flops from the first of its loop, each time on to the nearest flop left, where a
# change of clock gate counts as scan_gate_change_cost um of extra distance
proc scan_gate_order {flops} {
  global scan_gate_change_cost
  set cost [expr {round($scan_gate_change_cost * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[inst_center $inst] [scan_clock_gate $inst]]
  }
  set index [lsearch -exact -index 0 $left [lindex [scan_loop_order $flops] 0]]
  set current [lindex $left $index]
  set left [lreplace $left $index $index]
  set order [list [lindex $current 0]]
  while {[llength $left]} {
    lassign $current inst x y gate
    set best 0
    set best_distance ""
    set i 0
    foreach candidate $left {
      lassign $candidate other other_x other_y other_gate
      set distance [expr {abs($other_x - $x) + abs($other_y - $y) + ($other_gate eq $gate ? 0 : $cost)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $current 0]
  }
  return $order
}

# Name a timing cell as the database does
proc db_name {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  return [expr {$inst eq "NULL" ? [get_full_name $cell] : [$inst getName]}]
}

# Tell whether a flop samples data launched on another clock
proc scan_first_stage {inst clock_of} {
  set name [$inst getName]
  foreach cell [get_fanin -to [get_pins $name/D] -startpoints_only -only_cells] {
    set source [db_name $cell]
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output from a chain, through the port's buffers, in place of its tie
proc scan_out_drive {port net} {
  set load ""
  set current [$port getNet]
  set tie ""
  while {$current ne "NULL"} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      set tie $inst
      break
    }
    if {![string match BUF* $master]} {
      error "[$port getName] is driven by $master [$inst getName], not by a tie"
    }
    set load [$inst findITerm A]
    set current [$load getNet]
  }
  if {$load eq ""} {
    $port disconnect
    $port connect $net
  } else {
    $load disconnect
    $load connect $net
  }
  if {$tie ne ""} {
    set tied [[$tie findITerm [expr {[$tie findITerm L] ne "NULL" ? "L" : "H"}]] getNet]
    if {[$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
}

# Stitch the chains by location, one clock domain to a chain
proc scan_stitch {} {
  global scan_chains scan_clock_chains scan_order_by_gate
  set block [ord::get_db_block]
  set domains [scan_domains]
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }

  # Note the clock of every register, scan flop or not, to find the synchronizers' first stages
  set clock_of {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict set clock_of [db_name $cell] [get_name $clock]
    }
  }
  dict for {clock indexes} $scan_clock_chains {
    if {![dict exists $domains $clock]} {
      error "no scan flops on $clock for chains $indexes"
    }
  }

  # Give each clock the chains that the constraints name for it, and share the rest out by
  # flop count, at least one to a clock
  set free {}
  for {set index 0} {$index < $scan_chains} {incr index} {
    lappend free $index
  }
  set ports {}
  dict for {clock flops} $domains {
    if {[dict exists $scan_clock_chains $clock]} {
      dict set ports $clock [dict get $scan_clock_chains $clock]
      foreach index [dict get $scan_clock_chains $clock] {
        set free [lsearch -all -inline -not -exact $free $index]
      }
    }
  }
  set shares {}
  dict for {clock flops} $domains {
    if {![dict exists $ports $clock]} {
      dict set shares $clock 1
    }
  }
  if {[dict size $shares] > [llength $free]} {
    error "more clock domains than scan chains"
  }
  for {set left [expr {[llength $free] - [dict size $shares]}]} {$left > 0} {incr left -1} {
    set best ""
    dict for {clock count} $shares {
      set load [expr {double([llength [dict get $domains $clock]]) / $count}]
      if {$best eq "" || $load > $best_load} {
        set best $clock
        set best_load $load
      }
    }
    dict incr shares $best
  }
  dict for {clock count} $shares {
    dict set ports $clock [lrange $free 0 [expr {$count - 1}]]
    set free [lrange $free $count end]
  }

  # Order each clock's ports west to east
  dict for {clock indexes} $ports {
    set placed {}
    foreach index $indexes {
      set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
      lappend placed [list $index [$box xMin]]
    }
    dict set ports $clock [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
  }

  # Cut each domain into strips by x, one chain a strip, and join them to the ports west to east
  dict for {clock flops} $domains {
    set points {}
    foreach inst $flops {
      lappend points [list $inst {*}[inst_center $inst]]
    }
    set points [lsort -integer -index 1 $points]
    set count [llength [dict get $ports $clock]]
    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * [llength $points] / $count}]
      set last [expr {($i + 1) * [llength $points] / $count - 1}]
      set strip [lmap point [lrange $points $first $last] {lindex $point 0}]
      if {$scan_order_by_gate} {
        set order [scan_gate_order $strip]
      } else {
        set order [scan_loop_order $strip]
      }

      # Keep a synchronizer's first stage off the chain's end
      for {set j [expr {[llength $order] - 1}]} {$j >= 0} {incr j -1} {
        if {![scan_first_stage [lindex $order $j] $clock_of]} {
          break
        }
      }
      if {$j < 0} {
        error "every flop of a $clock chain is a synchronizer's first stage"
      }
      set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]

      set index [lindex [dict get $ports $clock] $i]
      set net [[$block findBTerm "scan_in\[$index\]"] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $net
      }
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set net [output_net $inst]
      }
      scan_out_drive [$block findBTerm "scan_out\[$index\]"] $net
      puts [format "Scan: chain %2d on %s, %d flops" $index $clock [llength $order]]
      if {$scan_order_by_gate} {
        set changes 0
        set gates [lmap inst $order {scan_clock_gate $inst}]
        for {set j 1} {$j < [llength $gates]} {incr j} {
          if {[lindex $gates $j] ne [lindex $gates $j-1]} {
            incr changes
          }
        }
        puts [format "Scan: %d clock gate changes along chain %d" $changes $index]
      }
    }
  }
  puts "Scan: stitched $total flops into $scan_chains chains"
}

# Buffer the scan enable as a tree by location: each level groups the pins of a grid cell under one
# buffer at their center, and the grid grows fourfold a level up to a single root.
proc scan_enable_tree {} {
  global scan_enable_buffer scan_enable_bin
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_enable_buffer]
  set port [[$block findBTerm scan_en] getNet]
  set dbu [$block getDbUnitsPerMicron]

  # Take out the buffers and inverter pairs that earlier steps put on the scan enable, keeping
  # their loads, which must all take the enable in its own polarity
  set leaves {}
  set nets [list $port 0]
  while {[llength $nets]} {
    lassign $nets net inverted
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          lappend nets $out [expr {$kind eq "INV" ? !$inverted : $inverted}]
        }
      } elseif {$inverted} {
        error "[$inst getName] takes scan_en inverted"
      } else {
        lappend leaves $iterm
      }
    }
    if {$net ne $port} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  set pins {}
  foreach iterm $leaves {
    set box [[$iterm getInst] getBBox]
    lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set size [expr {round($scan_enable_bin * $dbu)}]
  set level 0
  while {[llength $pins] > 1} {
    set groups {}
    foreach pin $pins {
      lassign $pin iterm x y
      dict lappend groups "[expr {$x / $size}] [expr {$y / $size}]" $pin
    }
    set inputs {}
    set count 0
    dict for {key members} $groups {
      # Name the buffer and its net apart, since a netlist reader rejects a cell
      # and a net of one name
      set name "scan_en_l${level}_$count"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach pin $members {
        lassign $pin iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $members]}]
      set y [expr {$sum_y / [llength $members]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend inputs [list [$buffer findITerm A] $x $y]
      incr count
    }
    puts "Scan: scan_en level $level, $count buffers"
    set pins $inputs
    set size [expr {$size * 4}]
    incr level
  }
  [lindex $pins 0 0] connect $port
}
