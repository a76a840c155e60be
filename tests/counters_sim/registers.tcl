# Counter flops of a netlist
#
# tclsh registers.tcl NETLIST CELL_MODELS OUTPUT

lassign $argv netlist models output

# Find the 32 flops of each counter by their register name
set flops {}
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\w+)\s+(\\u_apb\.(stall|conflict)_count\[(\d+)\]\S*)\s} $line -> cell name counter bit]} {
    if {[dict exists $flops $counter $bit]} {
      puts "registers: ERROR two flops for $counter bit $bit: [dict get $flops $counter $bit name] and $name"
      exit 1
    }
    dict set flops $counter $bit [dict create cell $cell name $name]
  }
}
close $handle

foreach counter {stall conflict} {
  for {set bit 0} {$bit < 32} {incr bit} {
    if {![dict exists $flops $counter $bit]} {
      puts "registers: ERROR no flop for u_apb.${counter}_count\[$bit\] in $netlist"
      exit 1
    }
  }
}

# Read the state variable of each flop's cell model
set states {}
set handle [open $models]
set module ""
while {[gets $handle line] >= 0} {
  if {[regexp {^module\s+(\w+)} $line -> module]} {
    continue
  }
  if {$module ne "" && [regexp {^\s*reg\s+(\w+)\s*;} $line -> state]} {
    dict lappend states $module $state
  }
  if {[regexp {^endmodule} $line]} {
    set module ""
  }
}
close $handle

set cells {}
dict for {counter bits} $flops {
  dict for {bit flop} $bits {
    set cell [dict get $flop cell]
    if {![dict exists $states $cell] || [llength [dict get $states $cell]] != 1} {
      puts "registers: ERROR cell $cell of u_apb.${counter}_count\[$bit\] has no single state variable in $models"
      exit 1
    }
    dict set flops $counter $bit state [dict get $states $cell]
    dict incr cells $cell
  }
}

# Write the access functions that the testbench includes
set handle [open $output w]
puts $handle "// Counter flops of $netlist, found by registers.tcl"
puts $handle ""
puts $handle "localparam string COUNTER_PLACE = \"netlist, the 32 flops of u_apb.stall_count and of u_apb.conflict_count\";"
foreach {kind body} {
  read  "function automatic logic \[31:0\] stored_count(input bit conflict);\n  logic \[31:0\] state;"
  write "task automatic store_count(input bit conflict, input logic \[31:0\] state);"
} {
  puts $handle ""
  puts $handle $body
  foreach counter {stall conflict} test {"if (!conflict) begin" "end else begin"} {
    puts $handle "  $test"
    for {set bit 0} {$bit < 32} {incr bit} {
      set flop [dict get $flops $counter $bit]
      set target "dut.[dict get $flop name] .[dict get $flop state]"
      if {$kind eq "read"} {
        puts $handle "    state\[$bit\] = $target;"
      } else {
        puts $handle "    $target = state\[$bit\];"
      }
    }
  }
  puts $handle "  end"
  if {$kind eq "read"} {
    puts $handle "  return state;\nendfunction"
  } else {
    puts $handle "endtask"
  }
}
close $handle

set kinds {}
dict for {cell count} $cells {
  lappend kinds "$count $cell"
}
puts "registers: 64 counter flops found: [join $kinds {, }]"
