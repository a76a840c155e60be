# Layout pictures

source [file join [file dirname [file normalize [info script]]] config.tcl]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$macro_master.lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$stage/$design.def

# List what the floorplan picture draws, for the drawing script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set picture_file $build_dir/$stage/${design}_picture.txt
set out [open $picture_file w]
foreach lef $lef_files {
  puts $out "lef $lef"
}

proc microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Write the die, the SRAMs, the logic cells, the spare cells and the signal pins
puts $out "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    BLOCK {
      puts $out "macro [$inst getName] [microns [$inst getBBox]]"
    }
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      puts $out "cell [microns [$inst getBBox]]"
      if {[regexp "^${spare_prefix}_c(\\d+)_" [$inst getName] -> cluster]} {
        puts $out "spare $cluster [microns [$inst getBBox]]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [microns $box]"
    }
  }
}

# Sort the clock nets
# Each tree is walked from its port through the cells whose outputs are clock nets. A net that
# feeds such a cell is a tree net, and a net that feeds only registers and SRAMs is a leaf net.
# The trunk is taken by name, because the clock tree step creates it with the signal type.
if {[$block findNet clk_trunk] eq "NULL"} {
  error "no net clk_trunk in $build_dir/$stage/$design.def"
}
set reached [dict create]
foreach port {clk pclk} {
  set nets [list [[$block findBTerm $port] getNet]]
  set counts [dict create trunk 0 tree 0 leaf 0]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $reached [$net getName]]} {
        continue
      }
      dict set reached [$net getName] $port
      set kind leaf
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          set output_net [$output getNet]
          if {[$output isOutputSignal] && $output_net ne "NULL" &&
              ([$output_net getSigType] eq "CLOCK" || [string match clk_trunk* [$output_net getName]])} {
            set kind tree
            lappend next $output_net
          }
        }
      }
      if {[string match clk_trunk* [$net getName]]} {
        set kind trunk
      }
      dict incr counts $kind
      puts $out "clock $port $kind [$net getName]"
    }
    set nets $next
  }
  puts "Picture: $port has [dict get $counts trunk] trunk, [dict get $counts tree] tree and [dict get $counts leaf] leaf nets"
}

# Stop on a clock net that neither tree reaches, which the picture would leave out
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $reached [$net getName]]} {
    error "clock net [$net getName] is reached from neither clk nor pclk"
  }
}
close $out
puts "Saved $picture_file"

# Draw the routing by layer, without the power grid, which would hide it
# The layer colours are set here because the run records name them.
set routing_image $build_dir/$stage/$design.png
gui::show {
  foreach {layer color} {M1 #a0a0a0 M2 #1f77b4 M3 #2ca02c M4 #17becf M5 #d62728 M6 #9467bd M7 #e6ab02} {
    gui::set_display_controls Layers/$layer color $color
  }
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  save_image -resolution 0.16 $routing_image
} false
puts "Saved $routing_image"
