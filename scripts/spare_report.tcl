# Spare cell report

set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
source $project/flow/config.tcl
source $project/flow/spares.tcl
source $project/scripts/spare_usage.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$project/build"}]]
set layout [expr {[info exists ::env(SPARE_REPORT_DEF)] ? $::env(SPARE_REPORT_DEF) : "$build_dir/final/$design.def"}]
set database [expr {[info exists ::env(SPARE_REPORT_DB)] ? $::env(SPARE_REPORT_DB) : "$build_dir/final/$design.odb"}]
set sdc [expr {[info exists ::env(SPARE_REPORT_SDC)] ? $::env(SPARE_REPORT_SDC) : "$project/constraints/func.sdc"}]
set output [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$build_dir/final/spares.txt"}]

# Distance bound
# The bound is the largest distance measured on revision A's routed layout (27.7 um) with about
# 8% margin, so that a later change that leaves part of the rows without a spare nearby fails.
set max_distance [expr {[info exists ::env(SPARE_MAX_DISTANCE)] ? $::env(SPARE_MAX_DISTANCE) : 30.0}]
set bound_basis "the largest distance on revision A's routed layout, 27.7 um, with about 8% margin"
set sample_step 1.0

foreach file [list $layout $database $sdc] {
  if {![file readable $file]} {
    puts "Spare report: FAIL cannot read $file"
    exit 1
  }
}

set report {}
proc say {line} {
  global report
  lappend report $line
  puts $line
}
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# Read the hold state of every spare from the database
# A DEF carries neither dont_touch nor the FIRM status, so these come from the database that the
# DEF was written with, read and cleared before the DEF.
read_db $database
set held_cells {}
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}_c* [$inst getName]]} {
    dict set held_cells [$inst getName] [list [$inst isDoNotTouch] [$inst getPlacementStatus]]
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp "^${spare_prefix}_c\\d+_(lo|hi)\$" [$net getName]]} {
    dict set held_nets [$net getName] [$net isDoNotTouch]
  }
}

# Read each cluster's tile, which the insertion notes on the cluster's low tie cell
set cluster_tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^${spare_prefix}_c(\\d+)_tielo\$" [$inst getName] -> cluster]} {
    set property [odb::dbStringProperty_find $inst spare_tile]
    if {$property ne "NULL"} {
      dict set cluster_tiles $cluster [$property getValue]
    }
  }
}
ord::clear

# Read the layout at the typical corner
foreach vt $vt_tags {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_TT_nldm] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "Spare cells of $design"
say "Layout [file tail $layout], hold state from [file tail $database], constraints [file tail $sdc]"
say ""

# Expected mix of a cluster
set expected {}
set planned {}
foreach {kind master number} [list {*}$spare_mix tielo $spare_tie_low 1 tiehi $spare_tie_high 1] {
  dict set expected $kind $number
  dict set planned $kind $master
}

# Find the spares by name
set clusters {}
set spares {}
set kind_counts {}
set standard_cells 0
set unnamed {}
set wrong_masters {}
set other_vt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$master isBlock] && [string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    incr standard_cells
  }
  set name [$inst getName]
  if {![string match ${spare_prefix}_c* $name]} {
    continue
  }
  if {[regexp "^${spare_prefix}_c(\\d+)_(tielo|tiehi)\$" $name -> cluster kind]} {
    set index 0
  } elseif {![regexp "^${spare_prefix}_c(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> cluster kind index]
            || ![dict exists $expected $kind] || $kind in {tielo tiehi}} {
    lappend unnamed $name
    continue
  }
  set cell [$master getName]
  set planned_cell [dict get $planned $kind]
  if {[regsub {_ASAP7_75t_\w+$} $cell {}] ne [regsub {_ASAP7_75t_\w+$} $planned_cell {}]} {
    lappend wrong_masters "$name is $cell"
  } elseif {$cell ne $planned_cell} {
    dict incr other_vt "$cell (planned $planned_cell)"
  }
  dict lappend clusters $cluster [list $kind $index $inst]
  dict set spares $name [list $cluster $kind $inst]
  dict incr kind_counts $kind
}
if {![dict size $spares]} {
  puts "Spare report: FAIL no cell named ${spare_prefix}_c* in $layout"
  exit 1
}
if {[llength $unnamed]} {
  fail "[llength $unnamed] cells carry the spare prefix but no known kind, such as [lindex $unnamed 0]"
}
if {[llength $wrong_masters]} {
  fail "[llength $wrong_masters] spares are not the cell of their kind, such as [lindex $wrong_masters 0]"
}

# Sort the spares into used and unused ones
set usage [spare_usage $block]
set used {}
set used_counts {}
set used_clusters {}
dict for {name data} $usage {
  if {[dict exists $spares $name] && [dict get $data used]} {
    dict set used $name $data
    dict incr used_counts [dict get $data kind]
    dict lappend used_clusters [dict get $data cluster] $name
  }
}

# Count by kind
say "Cells by kind"
say [format "  %-6s %-26s %6s %6s %6s %6s" kind cell each cells used left]
dict for {kind number} $expected {
  set count [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  set taken [expr {[dict exists $used_counts $kind] ? [dict get $used_counts $kind] : 0}]
  say [format "  %-6s %-26s %6d %6d %6d %6d" $kind [dict get $planned $kind] $number $count $taken [expr {$count - $taken}]]
}
say [format "  %-6s %-26s %6d %6d %6d %6d" total "" [tcl::mathop::+ {*}[dict values $expected]] [dict size $spares] \
  [dict size $used] [expr {[dict size $spares] - [dict size $used]}]]
dict for {cell count} $other_vt {
  say "  Note: $count spares are $cell, another threshold voltage of the same cell"
}
say ""

# List the used spares
# A used spare is a functional cell. Its inputs must all have left the tie nets and its output
# must drive a load; a spare that a fix wired in only in part would leave logic stuck at a tie.
if {[dict size $used]} {
  say "Used spares: [dict size $used], in clusters [lsort -integer [dict keys $used_clusters]]"
  say [format "  %-20s %-6s %7s  %-28s %5s  %s" cell kind cluster drives loads inputs]
} else {
  say "Used spares: none"
}
set partial {}
foreach name [lsort -dictionary [dict keys $used]] {
  set data [dict get $used $name]
  set inputs [lmap {pin net} [dict get $data inputs] {string cat $pin " " $net}]
  foreach pin [dict get $data open] {
    lappend inputs "$pin open"
  }
  set drives [expr {[dict get $data output] eq "" ? "no net" : [dict get $data output]}]
  say [format "  %-20s %-6s %7d  %-28s %5d  %s" $name [dict get $data kind] [dict get $data cluster] \
    $drives [dict get $data loads] [join $inputs ", "]]
  foreach fault [dict get $data faults] {
    lappend partial "$name $fault"
  }
}
foreach item $partial {
  fail "used spare $item"
}
say ""

# Check each cluster whole, and complete when none of its spares is used
set numbers [lsort -integer [dict keys $clusters]]
set whole {}
set complete {}
set incomplete {}
set broken {}
set centers {}
foreach cluster $numbers {
  set have {}
  set x0 {}
  foreach member [dict get $clusters $cluster] {
    lassign $member kind index inst
    dict lappend have $kind $index
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set missing {}
  dict for {kind number} $expected {
    set indices [expr {[dict exists $have $kind] ? [lsort -integer [dict get $have $kind]] : {}}]
    set wanted {}
    for {set index 0} {$index < $number} {incr index} {
      lappend wanted $index
    }
    if {$indices ne $wanted} {
      lappend missing "$kind [llength $indices] of $number"
    }
  }
  dict set centers $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  if {[llength $missing]} {
    lappend broken $cluster
    fail "cluster $cluster misses cells: [join $missing {, }]"
    continue
  }
  lappend whole $cluster
  if {[dict exists $used_clusters $cluster]} {
    lappend incomplete $cluster
  } else {
    lappend complete $cluster
  }
}
set gaps [expr {[lindex $numbers end] + 1 - [llength $numbers]}]
if {$gaps} {
  fail "$gaps cluster numbers between 0 and [lindex $numbers end] have no cell"
}
say "Clusters: [llength $numbers], [llength $complete] complete, [llength $incomplete] incomplete\
  (with used spares), [llength $broken] missing cells"
say [format "  %-7s %-5s %9s %9s" cluster cells "x (um)" "y (um)"]
foreach cluster $numbers {
  lassign [dict get $centers $cluster] x y
  set note ""
  if {$cluster in $broken} {
    set note "  missing cells"
  } elseif {$cluster in $incomplete} {
    set note "  incomplete, [llength [dict get $used_clusters $cluster]] used"
  }
  say [format "  %-7d %-5d %9.2f %9.2f%s" $cluster [llength [dict get $clusters $cluster]] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $note]
}
say ""

# Trace a net back through buffers and inverters to what drives it: {port NAME INVERTED},
# {pin ITERM INVERTED} or {none}
proc spare_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} {
      return [list pin $driver $inverted]
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Tell whether a spare flop's scan pin is on a chain: its scan input driven by a scan flop or a
# scan_in port, its scan enable by scan_en in its own polarity
proc spare_scan_pin_on_chain {iterm} {
  lassign [spare_source [$iterm getNet]] kind source inverted
  if {[[$iterm getMTerm] getName] eq "SE"} {
    return [expr {$kind eq "port" && $source eq "scan_en" && !$inverted}]
  }
  if {$kind eq "port"} {
    return [string match scan_in* $source]
  }
  return [expr {$kind eq "pin" && [[[$source getInst] getMaster] findMTerm SI] ne "NULL"}]
}

# Check every spare pin
# Inputs of an unused spare sit on their own cluster's tie nets and its outputs drive nothing.
# Clock pins of every spare are on a net that carries a clock, and no tie net reaches a cell
# outside its cluster. The pins of a used spare were checked with the list above. Where the
# spare flops are on the chains (revision C), a flop's scan input and scan enable are on the
# chain and scan_en instead.
set floating {}
set wrong_tie {}
set unclocked {}
set shared {}
set scan_pins {}
set tie_nets {}
set clock_nets {}
set pin_count 0
dict for {name data} $spares {
  lassign $data cluster kind inst
  set in_use [dict exists $used $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin in {SI SE} && $kind ne "icg"} {
      if {!$spares_on_chains || $net eq "NULL" || ![spare_scan_pin_on_chain $iterm]} {
        lappend scan_pins $name/$pin
      }
      if {$spares_on_chains} {
        continue
      }
    }
    if {[$iterm isInputSignal]} {
      if {$pin in $spare_clock_pins} {
        if {$net eq "NULL"} {
          lappend floating $name/$pin
        } elseif {![llength [get_property [get_pins $name/$pin] clocks]]} {
          lappend unclocked "$name/$pin on [$net getName]"
        } else {
          dict set clock_nets [$net getName] 1
        }
      } elseif {$in_use} {
        if {$net ne "NULL" && [regexp "^${spare_prefix}_c\\d+_(lo|hi)\$" [$net getName]]} {
          dict set tie_nets [$net getName] 1
        }
      } elseif {$net eq "NULL"} {
        lappend floating $name/$pin
      } else {
        set tie [expr {$pin in $spare_high_pins ? "hi" : "lo"}]
        if {[$net getName] ne "${spare_prefix}_c${cluster}_$tie"} {
          lappend wrong_tie "$name/$pin on [$net getName]"
        }
        dict set tie_nets [$net getName] 1
      }
    } elseif {[$iterm isOutputSignal] && $kind in {tielo tiehi}} {
      set tie [expr {$kind eq "tielo" ? "lo" : "hi"}]
      if {$net eq "NULL" || [$net getName] ne "${spare_prefix}_c${cluster}_$tie"} {
        lappend wrong_tie "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      } else {
        dict set tie_nets [$net getName] 1
      }
    }
  }
}
dict for {net_name -} $tie_nets {
  if {![regexp "^${spare_prefix}_c(\\d+)_(lo|hi)\$" $net_name -> cluster]} {
    continue
  }
  set net [$block findNet $net_name]
  if {[llength [$net getBTerms]]} {
    lappend shared "$net_name reaches a port"
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![dict exists $spares $owner] || [lindex [dict get $spares $owner] 0] != $cluster} {
      lappend shared "$net_name reaches $owner/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    lappend shared "$net_name has $drivers drivers"
  }
}
foreach {list message} [list \
  floating "spare inputs floating" \
  wrong_tie "spare pins off their cluster's tie net" \
  unclocked "spare clock pins without a clock" \
  shared "spare tie nets reaching a cell outside their cluster" \
  scan_pins [expr {$spares_on_chains ? "spare scan pins off the chains" : "spare scan pins"}] \
] {
  set items [set $list]
  if {[llength $items]} {
    fail "$message: [llength $items], such as [lindex $items 0]"
  }
}
say "Connections: $pin_count signal pins of [dict size $spares] spares, [dict size $used] of them used"
say [format "  %-52s %6d" "inputs of unused spares floating" [llength $floating]]
say [format "  %-52s %6d" "pins of unused spares off their cluster's tie net" [llength $wrong_tie]]
say [format "  %-52s %6d" "used spares wired in only in part" [llength [lsort -unique [lmap item $partial {lindex $item 0}]]]]
say [format "  %-52s %6d" "clock pins without a clock" [llength $unclocked]]
say [format "  %-52s %6d" "tie nets reaching a cell outside the cluster" [llength $shared]]
say [format "  %-52s %6d" [expr {$spares_on_chains ? "flop scan pins off the chains" : "scan pins (none on a chain)"}] \
  [llength $scan_pins]]
say [format "  %-52s %6d" "clock nets that spare clock pins share" [dict size $clock_nets]]
say ""

# Check the hold state
# A fix has to lift dont_touch to rewire a spare, and may leave it off, so only the unused
# spares must still carry it. Every spare stays FIRM, since no fix moves a cell.
set loose {}
set unfixed {}
set used_held 0
dict for {name data} $spares {
  if {![dict exists $held_cells $name]} {
    lappend loose "$name is not in the database"
    continue
  }
  lassign [dict get $held_cells $name] dont_touch status
  if {[dict exists $used $name]} {
    incr used_held $dont_touch
  } elseif {!$dont_touch} {
    lappend loose $name
  }
  if {$status ne "FIRM"} {
    lappend unfixed "$name is $status"
  }
}
set loose_nets {}
dict for {net_name dont_touch} $held_nets {
  if {!$dont_touch} {
    lappend loose_nets $net_name
  }
}
if {[dict size $held_nets] != 2 * [llength $numbers]} {
  fail "the database holds [dict size $held_nets] spare tie nets, not [expr {2 * [llength $numbers]}]"
}
if {[llength $loose]} {
  fail "[llength $loose] unused spares lack dont_touch, such as [lindex $loose 0]"
}
if {[llength $loose_nets]} {
  fail "[llength $loose_nets] spare tie nets lack dont_touch, such as [lindex $loose_nets 0]"
}
if {[llength $unfixed]} {
  fail "[llength $unfixed] spares are not FIRM, such as [lindex $unfixed 0]"
}
set unused_count [expr {[dict size $spares] - [dict size $used]}]
say "Hold state: [expr {$unused_count - [llength $loose]}] of $unused_count unused spares with dont_touch,\
  $used_held of [dict size $used] used ones, [expr {[dict size $spares] - [llength $unfixed]}] of [dict size $spares] FIRM,\
  [expr {[dict size $held_nets] - [llength $loose_nets]}] of [dict size $held_nets] tie nets with dont_touch"
say ""

# Sort the clusters by their tiles
# A split tile is a quarter of a base tile; row points in a split tile count to the split group.
set rows [spare_row_boxes]
set core [$block getCoreArea]
set split_boxes {}
set split_clusters 0
set missing_tiles {}
foreach cluster $numbers {
  if {![dict exists $cluster_tiles $cluster]} {
    lappend missing_tiles $cluster
    continue
  }
  lassign [dict get $cluster_tiles $cluster] kind x0 y0 x1 y1
  if {$kind eq "split"} {
    lappend split_boxes [list $x0 $y0 $x1 $y1]
    incr split_clusters
  } elseif {$kind ne "base"} {
    fail "cluster $cluster has a tile of unknown kind '$kind'"
  }
}
set tiles_known [expr {[llength $missing_tiles] == 0}]
if {$tiles_known} {
  say "Tiles: base tiles of $spare_tile um, the dense ones split in four;\
    $split_clusters clusters in quarters of split tiles, [expr {[llength $numbers] - $split_clusters}] in base tiles"
} else {
  fail "[llength $missing_tiles] clusters have no tile noted in the database, such as cluster [lindex $missing_tiles 0]"
}
say ""

# Find the row point farthest from its nearest target, over all rows and by kind of tile
# Points are taken every sample step along the middle of each row, and the distance is the
# Manhattan one, as a wire would run.
proc farthest_point {rows targets split_boxes step} {
  set worst {all {0 {} {}} split {0 {} {}} base {0 {} {}}}
  set points {all 0 split 0 base 0}
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    set by_height [lsort -real -index 0 [lmap target $targets {
      lassign $target cx cy
      list [expr {abs($cy - $y)}] $cx $cy
    }]]
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      set best ""
      foreach target $by_height {
        lassign $target dy cx cy
        if {$best ne "" && $dy >= $best} {
          break
        }
        set distance [expr {$dy + abs($cx - $x)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest [list $cx $cy]
        }
      }
      set area base
      foreach box $split_boxes {
        lassign $box u0 v0 u1 v1
        if {$x >= $u0 && $x < $u1 && $y >= $v0 && $y < $v1} {
          set area split
          break
        }
      }
      foreach group [list all $area] {
        dict incr points $group
        if {$best > [lindex [dict get $worst $group] 0]} {
          dict set worst $group [list $best [list $x $y] $nearest]
        }
      }
    }
  }
  return [list $worst $points]
}

# Measure the distance from the rows to the nearest cluster
# The bound holds the placement of the base layers, so it applies to every placed cluster. After
# a fix, the distance to the nearest complete cluster tells how far the next fix may have to reach.
set step [expr {round($sample_step * $dbu)}]
set measured {}
foreach {scope members} [list placed $whole complete $complete] {
  if {![llength $members]} {
    fail "no $scope cluster to measure the distance to"
    continue
  }
  set targets [lmap cluster $members {dict get $centers $cluster}]
  set result [farthest_point $rows $targets $split_boxes $step]
  dict set measured $scope $result
  if {[dict get [lindex $result 1] all] == 0} {
    fail "no row point to measure the distance from"
  }
}
say "Distance from the rows to the nearest cluster's center (Manhattan, rows sampled every $sample_step um)"
say [format "  %-9s %-6s %8s %14s %22s %22s" clusters tiles points "largest (um)" "at (um)" "cluster center (um)"]
dict for {scope result} $measured {
  lassign $result worst points
  foreach group [expr {$tiles_known ? {all split base} : {all}}] {
    lassign [dict get $worst $group] distance at nearest
    if {[dict get $points $group] == 0} {
      say [format "  %-9s %-6s %8d %14s" $scope $group 0 -]
      continue
    }
    say [format "  %-9s %-6s %8d %14.2f %22s %22s" $scope $group [dict get $points $group] \
      [expr {double($distance) / $dbu}] [format "(%.1f, %.1f)" {*}[lmap v $at {expr {double($v) / $dbu}}]] \
      [format "(%.1f, %.1f)" {*}[lmap v $nearest {expr {double($v) / $dbu}}]]]
  }
}
set largest {}
dict for {scope result} $measured {
  dict set largest $scope [expr {double([lindex [dict get [lindex $result 0] all] 0]) / $dbu}]
}
if {[dict exists $largest placed]} {
  say [format "  Bound %.1f um on the placed clusters (%s), largest %.2f um" $max_distance $bound_basis \
    [dict get $largest placed]]
  if {[dict get $largest placed] > $max_distance} {
    fail [format "a row point lies %.2f um from the nearest cluster, over the bound of %.1f um" \
      [dict get $largest placed] $max_distance]
  }
}
if {[dict exists $largest complete]} {
  say [format "  Largest to a complete cluster: %.2f um, with %d of %d clusters complete" \
    [dict get $largest complete] [llength $complete] [llength $numbers]]
}
say ""

# Measure area and leakage
# Leakage is OpenSTA's estimate at the typical corner from the Liberty's state tables, with the
# tied inputs at their constants and the rest at the default activity.
set spare_area 0.0
set spare_leakage 0.0
set scene [sta::cmd_scene]
dict for {name data} $spares {
  set master [[lindex $data 2] getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power [sta::find_instance $name] $scene] 2]}]
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
say "Cost of the spares"
say [format "  %-44s %12s" "spare cells" [dict size $spares]]
say [format "  %-44s %12d" "standard cells (no fillers, taps)" $standard_cells]
say [format "  %-44s %11.2f%%" "share of standard cells" [expr {100.0 * [dict size $spares] / $standard_cells}]]
say [format "  %-44s %12.2f" "area (um2)" $spare_area]
say [format "  %-44s %12.2f" "core area (um2)" $core_area]
say [format "  %-44s %11.2f%%" "share of core area" [expr {100.0 * $spare_area / $core_area}]]
say [format "  %-44s %12.3f" "leakage at TT, estimate (uW)" [expr {$spare_leakage * 1e6}]]
say ""

# Write the report and the verdict
foreach failure $failures {
  say "Spare report: FAIL $failure"
}
if {![llength $failures]} {
  say "Spare report: PASS"
}
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $report \n]
close $handle
puts "Spare report: written to $output"
if {[llength $failures]} {
  exit 1
}
