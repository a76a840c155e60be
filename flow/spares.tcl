# Spare cells

# Standard-cell rows, less the placement blockages, as boxes in database units
proc spare_row_boxes {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    foreach cut $blockages {
      lassign $cut u0 v0 u1 v1
      set kept {}
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$u0 >= $x1 || $u1 <= $x0 || $v0 >= $y1 || $v1 <= $y0} {
          lappend kept $piece
          continue
        }
        if {$u0 > $x0} { lappend kept [list $x0 $y0 $u0 $y1] }
        if {$u1 < $x1} { lappend kept [list $u1 $y0 $x1 $y1] }
      }
      set pieces $kept
    }
    lappend boxes {*}$pieces
  }
  return $boxes
}

# Length of row that a box holds
proc spare_row_length {rows x0 y0 x1 y1} {
  set length 0
  foreach row $rows {
    lassign $row u0 v0 u1 v1
    if {$v0 >= $y0 && $v1 <= $y1} {
      set length [expr {$length + max(0, min($x1, $u1) - max($x0, $u0))}]
    }
  }
  return $length
}

# Tiles for the clusters
# The core is cut into base tiles, and a tile that holds more placed cells than the split limit is
# cut into four, so that clusters stand closer together where the logic is dense. A tile with
# too little row to hold a cluster is left to its neighbours.
proc spare_tiles {rows} {
  global spare_tile spare_split_cells spare_min_row_share
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns [expr {max(1, round(([$core xMax] - [$core xMin]) / ($spare_tile * $dbu)))}]
  set lines [expr {max(1, round(([$core yMax] - [$core yMin]) / ($spare_tile * $dbu)))}]
  set width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($lines)}]

  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {min($columns - 1, int(([$box xMin] - [$core xMin]) / $width))}]
    set line [expr {min($lines - 1, int(([$box yMin] - [$core yMin]) / $height))}]
    dict incr counts "$column $line"
  }

  set tiles {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x0 [expr {round([$core xMin] + $column * $width)}]
      set y0 [expr {round([$core yMin] + $line * $height)}]
      set x1 [expr {round([$core xMin] + ($column + 1) * $width)}]
      set y1 [expr {round([$core yMin] + ($line + 1) * $height)}]
      set cells [expr {[dict exists $counts "$column $line"] ? [dict get $counts "$column $line"] : 0}]
      if {$cells > $spare_split_cells} {
        set xm [expr {($x0 + $x1) / 2}]
        set ym [expr {($y0 + $y1) / 2}]
        foreach box [list [list $x0 $y0 $xm $ym] [list $xm $y0 $x1 $ym] [list $x0 $ym $xm $y1] [list $xm $ym $x1 $y1]] {
          lappend tiles [list split {*}$box]
        }
      } else {
        lappend tiles [list base $x0 $y0 $x1 $y1]
      }
    }
  }

  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set kept {}
  foreach tile $tiles {
    lassign $tile kind x0 y0 x1 y1
    set share [expr {double([spare_row_length $rows $x0 $y0 $x1 $y1]) * $row_height / (double($x1 - $x0) * ($y1 - $y0))}]
    if {$share >= $spare_min_row_share} {
      lappend kept $tile
    }
  }
  return $kept
}

# Center of the row area inside a box
proc spare_row_center {rows x0 y0 x1 y1} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0.0
  foreach row $rows {
    lassign $row u0 v0 u1 v1
    if {$v0 < $y0 || $v1 > $y1} {
      continue
    }
    set length [expr {double(max(0, min($x1, $u1) - max($x0, $u0)))}]
    set sum_x [expr {$sum_x + $length * (max($x0, $u0) + min($x1, $u1)) / 2.0}]
    set sum_y [expr {$sum_y + $length * ($v0 + $v1) / 2.0}]
    set total [expr {$total + $length}]
  }
  return [list [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]]
}

# Point in the rows nearest a target
proc spare_nearest_row_point {rows x y} {
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py $y0
    set distance [expr {abs($px - $x) + abs(($y0 + $y1) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [list $px $py $x0 $x1]
    }
  }
  return $point
}

# Registers with their places and clocks
proc spare_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL"} {
        lappend registers [list {*}[$inst getLocation] [get_name $clock]]
      }
    }
  }
  return $registers
}

# Clock of most registers in a box
proc spare_clock {registers x0 y0 x1 y1} {
  set votes {}
  foreach register $registers {
    lassign $register x y clock
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr votes $clock
    }
  }
  set best clk
  set most 0
  dict for {name count} $votes {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# Insert the clusters
# Each cluster gets the fixed mix, one low and one high tie cell, and a clock. Every input is
# tied, every output is left open, and the cells stand in a block of three rows at the target,
# for the detailed placer to legalize. Where the spare flops join the chains, their scan enable
# is on scan_en from the start and the stitching takes their scan input off the tie.
proc spare_insert {} {
  global spare_prefix spare_mix spare_tie_low spare_tie_high spare_clock_pins spare_high_pins spares_on_chains
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_row_boxes]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tiles [spare_tiles $rows]
  set registers [spare_registers]
  set count 0
  set cells 0
  set clocks {}
  set kinds {}

  foreach tile $tiles {
    lassign $tile kind x0 y0 x1 y1
    set name ${spare_prefix}_c$count
    lassign [spare_nearest_row_point $rows {*}[spare_row_center $rows $x0 $y0 $x1 $y1]] x y row_x0 row_x1
    set clock [spare_clock $registers $x0 $y0 $x1 $y1]
    dict incr clocks $clock
    set clock_net [[$block findBTerm $clock] getNet]

    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set members {}
    foreach {tie master_name net pin} [list tielo $spare_tie_low $low L tiehi $spare_tie_high $high H] {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_$tie]
      [$inst findITerm $pin] connect $net
      lappend members $inst
    }

    # Note the cluster's tile on its low tie cell, for the spare report
    odb::dbStringProperty_create [lindex $members 0] spare_tile [list $kind $x0 $y0 $x1 $y1]
    dict incr kinds $kind
    foreach {cell_kind master_name number} $spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no library cell $master_name for spare $cell_kind"
      }
      for {set index 0} {$index < $number} {incr index} {
        set inst [odb::dbInst_create $block $master ${name}_${cell_kind}_$index]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set pin [$mterm getName]
          if {$pin in $spare_clock_pins} {
            [$inst findITerm $pin] connect $clock_net
          } elseif {$spares_on_chains && $pin eq "SE" && [$master findMTerm SI] ne "NULL"} {
            [$inst findITerm $pin] connect [[$block findBTerm scan_en] getNet]
          } elseif {$pin in $spare_high_pins} {
            [$inst findITerm $pin] connect $high
          } else {
            [$inst findITerm $pin] connect $low
          }
        }
        lappend members $inst
      }
    }

    # Stack the cluster in three rows from the target
    set widths {}
    foreach inst $members {
      lappend widths [[$inst getMaster] getWidth]
    }
    set row_length [expr {([tcl::mathop::+ {*}$widths] + 2) / 3}]
    set cx [expr {max($row_x0, min($x, $row_x1 - $row_length))}]
    set cy $y
    set offset 0
    foreach inst $members width $widths {
      if {$offset + $width > $row_length + $width / 2 && $offset > 0} {
        set offset 0
        incr cy $row_height
      }
      $inst setLocation [expr {$cx + $offset}] $cy
      $inst setPlacementStatus PLACED
      incr offset $width
    }
    incr cells [llength $members]
    incr count
  }
  puts "Spares: $count clusters, $cells cells, tiles $kinds, clocks $clocks"
  return $count
}

# Hold the spares and their tie nets
# The flops and clock gates are let go only while the tree builder connects them, because it
# stops on a held sink. FIRM keeps every later legalization away. A spare flop's scan nets stay
# free, so that hold repair can buffer them.
proc spare_hold {{held 1}} {
  global spare_prefix
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${spare_prefix}_c* [$inst getName]]} {
      continue
    }
    if {!$held && [[$inst getMaster] findMTerm CLK] eq "NULL"} {
      continue
    }
    $inst setDoNotTouch $held
    $inst setPlacementStatus FIRM
    incr count
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp "^${spare_prefix}_c\\d+_(lo|hi)\$" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "Spares: [expr {$held ? "held" : "let go of"}] $count cells"
}
