# Spare cells in use

# Count the loads of a net that are not scan inputs or scan outputs, through the buffers and
# inverters that repair puts on a chain
proc non_scan_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    if {[regexp {^(BUF|HB|INV)} $master] && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
      incr loads [non_scan_loads $out]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      incr loads
    }
  }
  return $loads
}

# Sort the spares of a block into used and unused ones
# A spare is used when its output drives a load or one of its inputs, the clock pin aside, is on
# a net other than a spare tie net. A used spare is a functional cell, so every input must be on a
# design net and its output must drive a load. The set and reset pins of a used flop may stay on
# their cluster's high tie, since that is their inactive level. Where the spare flops are on the
# chains (revision C), their scan pins and the chain that their output drives do not count as
# use. The result holds, for each cell by name, its cluster, kind, use, input nets, output net and
# loads, and the faults of a used one.
proc spare_usage {block} {
  global spare_prefix spare_clock_pins spare_high_pins spares_on_chains
  set usage {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^${spare_prefix}_c(\\d+)_(\[a-z0-9\]+)_\\d+\$" $name -> cluster kind]} {
      continue
    }
    set inputs {}
    set tied {}
    set open {}
    set design 0
    set output ""
    set output_pin ""
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set scan_flop [expr {$spares_on_chains && [[$inst getMaster] findMTerm SI] ne "NULL"}]
      if {[$iterm isInputSignal]} {
        if {$pin in $spare_clock_pins || ($scan_flop && $pin in {SI SE})} {
          continue
        }
        if {$net eq "NULL"} {
          lappend open $pin
          continue
        }
        set net_name [$net getName]
        lappend inputs $pin $net_name
        if {[regexp "^${spare_prefix}_c\\d+_(lo|hi)\$" $net_name]} {
          if {!($pin in $spare_high_pins && $net_name eq "${spare_prefix}_c${cluster}_hi")} {
            lappend tied $pin $net_name
          }
        } else {
          set design 1
        }
      } elseif {[$iterm isOutputSignal]} {
        set output_pin $pin
        if {$net ne "NULL"} {
          set output [$net getName]
          if {$scan_flop} {
            set loads [non_scan_loads $net]
          } else {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          }
        }
      }
    }
    set used [expr {$design || $loads > 0}]
    set faults {}
    if {$used} {
      foreach {pin net_name} $tied {
        lappend faults "input $pin still on tie net $net_name"
      }
      foreach pin $open {
        lappend faults "input $pin open"
      }
      if {$loads == 0} {
        lappend faults "output $output_pin drives no load"
      }
    }
    dict set usage $name [dict create cluster $cluster kind $kind used $used inputs $inputs open $open \
      output $output output_pin $output_pin loads $loads faults $faults]
  }
  return $usage
}

# Tell whether a cell is a spare that no fix uses: a tie cell, or a spare gate or flop left unused
proc unused_spare {usage name} {
  global spare_prefix
  if {![string match ${spare_prefix}_c* $name]} {
    return 0
  }
  return [expr {![dict exists $usage $name] || ![dict get $usage $name used]}]
}
