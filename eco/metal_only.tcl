# Procedures of the metal-only fixes

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Master, place and orientation of every cell, fill included
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

# Every shape of a routed net's wire, in wire order
proc wire_shapes {wire} {
  return [lmap shape [wire_shape_list $wire] {lrange $shape 0 4}]
}

proc wire_state {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set state [$net getName] [wire_shapes $wire]
    }
  }
  return $state
}

proc report_slack {label} {
  foreach corner {ss ff} {
    puts [format "Fix %s, %s corner: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Logic function of a cell's output, in Tcl's expression syntax
proc cell_function {master pin} {
  global cell_functions
  set key $master/$pin
  if {![info exists cell_functions($key)]} {
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$function eq ""} {
      error "$master/$pin has no logic function"
    }
    set cell_functions($key) [string map {+ || * &&} $function]
  }
  return $cell_functions($key)
}

# Value of a net for given values of its leaf nets, through combinational cells only
proc net_value {net leaf_values} {
  upvar 1 $leaf_values values
  set name [$net getName]
  if {[info exists values($name)]} {
    return $values($name)
  }
  set inst [driver_inst $net]
  if {$inst eq "" || [is_register $inst]} {
    error "net $name lies outside the leaves"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set function [cell_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
    } elseif {[$iterm isInputSignal]} {
      dict set inputs [[$iterm getMTerm] getName] [net_value [$iterm getNet] values]
    }
  }
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $inputs &]}]
  set values($name) [expr [subst $expression]]
  return $values($name)
}

# Net in the fan-in of a register's D whose value is the OR of the first few of the given leaves
# The net is judged on every single leaf set, none set and random values of all leaves.
proc find_or_net {d_net leaves count} {
  set patterns [list [lrepeat [llength $leaves] 0]]
  for {set i 0} {$i < [llength $leaves]} {incr i} {
    lappend patterns [lreplace [lrepeat [llength $leaves] 0] $i $i 1]
  }
  expr {srand(1)}
  for {set i 0} {$i < 64} {incr i} {
    set pattern {}
    foreach leaf $leaves {
      lappend pattern [expr {rand() < 0.9 ? 0 : 1}]
    }
    lappend patterns $pattern
  }

  set queue [list $d_net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]] || [lsearch -exact $leaves $net] >= 0} {
      continue
    }
    dict set seen [$net getName] 1
    set match 1
    foreach pattern $patterns {
      array unset values
      foreach leaf $leaves value $pattern {
        set values([$leaf getName]) $value
      }
      set expected [expr {[lsearch -exact [lrange $pattern 0 [expr {$count - 1}]] 1] >= 0}]
      if {[catch {net_value $net values} value] || $value != $expected} {
        set match 0
        break
      }
    }
    if {$match} {
      return $net
    }
    set inst [driver_inst $net]
    if {$inst eq "" || [is_register $inst] || [dict size $seen] > 300} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  error "no net in the fan-in of [$d_net getName] is the OR of the first $count leaves"
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] u v
    set x [expr {$x + $u}]
    set y [expr {$y + $v}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Spare clusters, each with its cells' centroid and whether every spare is still on its ties
proc spare_clusters {} {
  global spare_prefix
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^${spare_prefix}_c(\\d+)_(\\w+)" [$inst getName] -> cluster kind]} {
      continue
    }
    dict lappend clusters $cluster $inst
  }
  set result {}
  dict for {cluster insts} $clusters {
    set complete 1
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $::spare_clock_pins} {
          continue
        }
        if {[$iterm isOutputSignal] && ![string match "${spare_prefix}_c${cluster}_*" [$net getName]]} {
          set complete 0
        }
        if {[$iterm isInputSignal] && ![string match "${spare_prefix}_c${cluster}_*" [$net getName]]} {
          set complete 0
        }
      }
    }
    dict set result $cluster [list [centroid $insts] $complete]
  }
  return $result
}

proc nearest_cluster {x y taken} {
  set best ""
  set best_distance 0
  dict for {cluster info} [spare_clusters] {
    lassign $info center complete
    if {!$complete || [lsearch -exact $taken $cluster] >= 0} {
      continue
    }
    lassign $center u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no complete spare cluster is left"
  }
  return [list $best $best_distance]
}

# Move a spare's pins from its ties to design nets
# Spares and their tie nets are dont_touch, which is lifted only while the pins move.
proc connect_spare {inst pins} {
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      set touch [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $touch
    }
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [string match "*_lo" [$net getName]] || [string match "*_hi" [$net getName]])} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
  $inst setDoNotTouch 1
}

# Hold the wires of every net but the given ones as special wiring
# The router neither moves nor reroutes special wiring. Each wire is detached, not copied, so that
# it comes back exactly. The library's vias are symmetric about their origin, which is the centre
# of the shape.
proc hold_wires {free} {
  set tech [ord::get_db_tech]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [lsearch -exact $free [$net getName]] >= 0} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shape_list $wire] {
      lassign $shape name x0 y0 x1 y1 via
      if {$via} {
        odb::dbSBox_create $special [$tech findVia $name] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] NONE
      } else {
        odb::dbSBox_create $special [$tech findLayer $name] $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "the router gave held net [$net getName] a wire"
    }
    $wire attach $net
  }
}

# Changed nets with the box of each one's wires in microns
proc write_changed_nets {file names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set out [open $file w]
  foreach name [lsort $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      puts $out "$name none"
      continue
    }
    set box [$wire getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  close $out
}

# Merge the cells' layouts into the fixed layout's GDS, as the final stage does
# The technology file names the LEF files relative to the DEF's folder, or the merge loses its vias.
proc write_layout_gds {final_dir} {
  global platform_dir vt_tags macro_master design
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
  set ::env(GDS_ALLOW_EMPTY) "$macro_master.*"
  exec klayout -zz -rd design_name=$design -rd in_def=$final_dir/$design.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd layer_map= -rd out_file=$final_dir/$design.gds -rd tech_file=$final_dir/klayout.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  puts "Fix: saved $final_dir/$design.gds"
}
