# Scan chain list from a netlist
#
# tclsh chains.tcl NETLIST OUT_DIR PCLK_CHAINS MODEL_FILE...
# SPARE_PREFIX, if set, names the spare cells. An unused spare flop must stay off the chains, and
# a used one, being a functional register, must be on one. With SPARES_ON_CHAINS=1 (revision C)
# every spare flop must be on a chain.

lassign $argv netlist out_dir pclk_chains
set model_files [lrange $argv 3 end]
set chain_count 16
set errors {}

proc fail {message} {
  global errors
  lappend errors $message
  puts "chains: ERROR $message"
}

# Read the pins of every cell model, and tell buffers from inverters by their function
set inputs {}
set outputs {}
set kinds {}
foreach file $model_files {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
      set ins {}
      set outs {}
      set inverting 0
      set stateful 0
    } elseif {[regexp {^\s*(input|output)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)} $line -> direction name]} {
      lappend [expr {$direction eq "input" ? "ins" : "outs"}] $name
    } elseif {[regexp {^\s*endmodule} $line]} {
      dict set inputs $module $ins
      dict set outputs $module $outs
      if {[llength $ins] == 1 && [llength $outs] == 1 && !$stateful} {
        dict set kinds $module [expr {$inverting ? "inverter" : "buffer"}]
      }
    } else {
      if {[string first ~ $line] >= 0} {
        set inverting 1
      }
      if {[regexp {\m(always|reg)\M} $line]} {
        set stateful 1
      }
    }
  }
  close $handle
}
puts "chains: [dict size $inputs] cell models"

# Read the netlist: ports, and the nets on every instance pin
if {[catch {open $netlist} handle]} {
  puts "chains: ERROR cannot read $netlist"
  exit 2
}
set text [read $handle]
close $handle
if {![regexp {\mmodule\s+(\w+)} $text -> top]} {
  puts "chains: ERROR no module in $netlist"
  exit 2
}

set driver {}
set loads {}
set sinks {}
set pins {}
set types {}
set used {}
set with_pins {}
set ports {}
set statement ""
foreach line [split $text \n] {
  append statement " " [string trim $line]
  if {![string match {*;} $statement]} {
    continue
  }
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+);$} $statement -> direction high low names]} {
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)\s*;$} $statement -> left right]} {
    dict set driver $left [list assign $right]
    dict incr loads $right
  } elseif {[regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;$} $statement -> type name connections]
            && $type ni {module wire reg}} {
    set name [string trimleft $name \\]
    dict set types $name $type
    dict incr used $type
    set connected {}
    foreach {- pin nets} [regexp -all -inline {\.(\w+)\s*\(\s*((?:\{[^\}]*\})|[^()]*?)\s*\)} $connections] {
      set nets [lmap net [split [string trim $nets "{}"] ,] {string trim $net}]
      if {[dict exists $outputs $type] && $pin in [dict get $outputs $type]} {
        foreach net $nets {
          if {$net ne ""} {
            dict set driver $net [list $name $pin]
          }
        }
      } elseif {[dict exists $inputs $type] && $pin in [dict get $inputs $type]} {
        foreach net $nets {
          if {$net ne ""} {
            dict lappend sinks $net [list $name $pin]
            if {$pin ne "SI"} {
              dict incr loads $net
            }
          }
        }
      }
      dict set connected $pin [lindex $nets 0]
    }
    dict set pins $name $connected
    if {[dict size $connected]} {
      dict set with_pins $type 1
    }
  }
  set statement ""
}
unset text
puts "chains: $top, [dict size $types] instances, [dict size $ports] ports"

# Models still missing: tap and fill cells have no pins and need only an empty module
set missing {}
set handle [open [file join $out_dir pinless.v] w]
dict for {type count} $used {
  if {[dict exists $inputs $type]} {
    continue
  }
  if {[dict exists $with_pins $type]} {
    lappend missing $type
  } else {
    puts $handle "module $type;\nendmodule"
  }
}
close $handle
if {[llength $missing]} {
  puts "chains: ERROR no model for [join $missing {, }]"
  exit 2
}

# Follow a net back through buffers and inverters to the pin that drives it
proc source_of {net} {
  global driver kinds types pins
  set inverted 0
  set path {}
  while {1} {
    if {[lsearch -exact $path $net] >= 0} {
      return [list loop $net $inverted]
    }
    lappend path $net
    if {![dict exists $driver $net]} {
      return [list none $net $inverted]
    }
    lassign [dict get $driver $net] name pin
    if {$name eq "assign"} {
      set net $pin
      continue
    }
    set type [dict get $types $name]
    if {![dict exists $kinds $type]} {
      return [list cell $name $pin $inverted]
    }
    if {[dict get $kinds $type] eq "inverter"} {
      set inverted [expr {!$inverted}]
    }
    set net [lindex [dict values [dict remove [dict get $pins $name] $pin]] 0]
  }
}

# Find the clock port of a flop, through the clock tree and its gates
proc clock_of {name} {
  global types clock_cache
  set net [dict get $::pins $name CLK]
  set inverted 0
  while {1} {
    if {[info exists clock_cache($net)]} {
      return $clock_cache($net)
    }
    set source [source_of $net]
    switch [lindex $source 0] {
      none {
        set clock [expr {[dict exists $::ports [lindex $source 1]] ? [lindex $source 1] : "none"}]
        set inverted [expr {$inverted ^ [lindex $source 2]}]
        break
      }
      cell {
        lassign $source - gate pin flip
        set inverted [expr {$inverted ^ $flip}]
        if {$pin ne "GCLK"} {
          set clock "[dict get $types $gate]/$pin"
          break
        }
        set net [dict get $::pins $gate CLK]
      }
      default {
        set clock none
        break
      }
    }
  }
  set clock_cache([dict get $::pins $name CLK]) [expr {$inverted ? "~$clock" : $clock}]
  return $clock_cache([dict get $::pins $name CLK])
}

# Scan flops are the instances with a scan input
set scan_flops {}
dict for {name connected} $pins {
  if {[dict exists $connected SI]} {
    dict set scan_flops $name 1
  }
}
puts "chains: [dict size $scan_flops] scan flops"

# Trace each chain back from its scan output
set chained {}
set lengths {}
set parities {}
set list [open [file join $out_dir chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected_clock [expr {$chain in $pclk_chains ? "pclk" : "clk"}]
  set order {}
  set inverted 0
  set net "scan_out\[$chain\]"
  set broken ""
  if {![dict exists $ports $net]} {
    set broken "no port $net"
  }
  while {$broken eq ""} {
    set source [source_of $net]
    set inverted [expr {$inverted ^ [lindex $source end]}]
    switch [lindex $source 0] {
      loop {
        set broken "loop at net [lindex $source 1]"
      }
      none {
        set port [lindex $source 1]
        if {$port ne "scan_in\[$chain\]"} {
          set broken [expr {[dict exists $ports $port] ? "reaches $port" : "net $port has no driver"}]
        }
        break
      }
      cell {
        lassign $source - name pin
        if {![dict exists $scan_flops $name] || $pin ni {Q QN}} {
          set broken "net $net is driven by [dict get $types $name] $name/$pin"
        } elseif {[dict exists $chained $name]} {
          set broken "$name is already on chain [dict get $chained $name]"
        } else {
          dict set chained $name $chain
          lappend order $name
          if {$pin eq "QN"} {
            set inverted [expr {!$inverted}]
          }
          set net [dict get $pins $name SI]
        }
      }
    }
  }
  set order [lreverse $order]

  # Every flop of a chain on the chain's own clock, rising edge
  set clocks {}
  foreach name $order {
    dict incr clocks [clock_of $name]
  }
  if {$broken ne ""} {
    fail "chain $chain is broken after [llength $order] flops from scan_out: $broken"
  }
  if {[dict keys $clocks] ne [list $expected_clock] && [llength $order]} {
    fail "chain $chain should shift on $expected_clock, its flops are on [dict keys $clocks]"
  }
  dict set lengths $chain [llength $order]
  dict set parities $chain $inverted
  puts [format "chains: chain %2d  %5d flops  %-5s %s" $chain [llength $order] [join [dict keys $clocks] ,] \
      [expr {$inverted ? "inverting" : "non-inverting"}]]
  puts $list "chain $chain length [llength $order] clock [join [dict keys $clocks] ,] inverted $inverted"
  foreach name $order {
    puts $list "  $name"
  }
}
close $list

# Every scan flop on exactly one chain
set loose {}
dict for {name -} $scan_flops {
  if {![dict exists $chained $name]} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  fail "[llength $loose] scan flops are on no chain: [lrange $loose 0 4]"
}

# Spare flops: unused ones counted apart, off the chains and without a scan input, used ones on a
# chain as every functional register. A spare flop is used when an input other than its clock and
# scan pins has left the spare tie nets, or its output drives a load other than a scan input or
# scan output; a flop that only the chain reaches is still a spare.
# Tell whether a net reaches a load other than a scan input, through the buffers and inverters
# that repair puts on a chain
proc functional_load {net} {
  global sinks types kinds pins
  if {![dict exists $sinks $net]} {
    return 0
  }
  foreach sink [dict get $sinks $net] {
    lassign $sink name pin
    if {$pin eq "SI"} {
      continue
    }
    set type [dict get $types $name]
    if {![dict exists $kinds $type]} {
      return 1
    }
    set out [lindex [dict values [dict remove [dict get $pins $name] $pin]] 0]
    if {[dict exists $::ports $out] && ![string match scan_out* $out]} {
      return 1
    }
    if {[functional_load $out]} {
      return 1
    }
  }
  return 0
}

set on_chains [expr {[info exists ::env(SPARES_ON_CHAINS)] && $::env(SPARES_ON_CHAINS) eq "1"}]
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
  set prefix $::env(SPARE_PREFIX)
  set spare_flops {}
  set used_flops {}
  dict for {name connected} $pins {
    set type [dict get $types $name]
    if {![regexp "^${prefix}_c\\d+_\[a-z0-9\]+_\\d+\$" $name] || ![dict exists $connected CLK]
        || ([dict exists $outputs $type] && "GCLK" in [dict get $outputs $type])} {
      continue
    }
    set used 0
    dict for {pin net} $connected {
      if {$pin in {CLK SI SE} || $net eq ""} {
        continue
      }
      if {$pin in [dict get $outputs $type]} {
        if {[functional_load $net] || ([dict exists $ports $net] && ![string match scan_out* $net])} {
          set used 1
        }
      } elseif {![regexp "^${prefix}_c\\d+_(lo|hi)\$" $net]} {
        set used 1
      }
    }
    dict incr spare_flops $type
    if {$used} {
      lappend used_flops $name
      if {![dict exists $chained $name]} {
        fail "used spare flop $name is on no chain"
      }
    } elseif {$on_chains} {
      if {![dict exists $chained $name]} {
        fail "unused spare flop $name is on no chain"
      }
    } elseif {[dict exists $chained $name]} {
      fail "spare flop $name is on chain [dict get $chained $name]"
    } elseif {[dict exists $scan_flops $name]} {
      fail "spare flop $name has a scan input"
    }
  }
  set spare_count [tcl::mathop::+ 0 {*}[dict values $spare_flops]]
  set spare_types [join [lmap {type count} $spare_flops {list $count $type}] {, }]
  set spare_chained [llength [lsearch -all -regexp [dict keys $chained] "^${prefix}_c\\d+_"]]
  puts "chains: $spare_count spare flops[expr {$spare_count ? " ($spare_types)" : ""}],\
    [llength $used_flops] of them used, $spare_chained on a chain"
}

# Expectation for the testbench
set handle [open [file join $out_dir chains.svh] w]
puts $handle "localparam int LONGEST_CHAIN = [tcl::mathfunc::max 1 {*}[dict values $lengths]];\n"
foreach {function values} [list chain_length $lengths chain_inverted $parities] {
  puts $handle "function automatic int ${function}(input int chain);"
  puts $handle "  case (chain)"
  dict for {chain value} $values {
    puts $handle "    $chain: return $value;"
  }
  puts $handle "    default: return 0;"
  puts $handle "  endcase"
  puts $handle "endfunction\n"
}
close $handle

if {[llength $errors]} {
  puts "chains: [llength $errors] structural errors"
  exit 1
}
puts "chains: $chain_count chains, every scan flop on one of them"
