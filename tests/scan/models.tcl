# Cell models from Liberty
#
# tclsh models.tcl OUTPUT LIBERTY...

set output [lindex $argv 0]
set cells {}

# Turn a Liberty function into a Verilog expression, or fail on anything unusual
proc expression {function} {
  set function [string trim $function]
  if {$function eq "0" || $function eq "1"} {
    return "1'b$function"
  }
  if {![regexp {^[A-Za-z0-9_ ()!*+^]+$} $function]} {
    error "function '$function'"
  }
  return [string map {! ~ * & + |} $function]
}

# Collect pins, functions and flops of every cell
foreach file [lrange $argv 1 end] {
  set pattern {^\s*(cell|pin|direction|function|ff|latch|statetable|clocked_on|next_state|clear|preset)\s*[(:]}
  set handle [open "|gzip -dcf [list $file] | grep -E [list $pattern]"]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([\w]+)"?\s*\)} $line -> cell]} {
      dict set cells $cell {pins {} flop {} unsupported {}}
      set pin ""
      set in_flop 0
    } elseif {$cell eq ""} {
      continue
    } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
      dict set cells $cell pins $pin {direction input function {}}
      set in_flop 0
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
      dict set cells $cell pins $pin direction $direction
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] && $pin ne ""} {
      dict set cells $cell pins $pin function $function
    } elseif {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state inverse]} {
      dict set cells $cell flop [dict create state $state inverse $inverse]
      set in_flop 1
    } elseif {[regexp {^\s*(clocked_on|next_state|clear|preset)\s*:\s*"([^"]*)"} $line -> key value] && $in_flop} {
      dict set cells $cell flop $key $value
    } elseif {[regexp {^\s*(latch|statetable|clear|preset)\M} $line -> kind]} {
      dict set cells $cell unsupported $kind
    }
  }
  if {[catch {close $handle} message]} {
    puts "models: ERROR cannot read $file: $message"
    exit 1
  }
}

# Turn an asynchronous control into its edge and its active condition, for a single pin only
proc control {function} {
  if {[regexp {^\s*!\s*(\w+)\s*$} $function -> name]} {
    return [list "negedge $name" "!$name"]
  }
  if {[regexp {^\s*(\w+)\s*$} $function -> name]} {
    return [list "posedge $name" $name]
  }
  error "control '$function'"
}

# Write one module a cell. Cells with latches or state tables are left out, so that
# a netlist that uses one fails to build. Clear wins over preset where both are
# active, as the kit's flops with both give the state low then.
set handle [open $output w]
set written 0
set skipped 0
dict for {cell data} $cells {
  if {[dict get $data unsupported] ne ""} {
    incr skipped
    continue
  }
  if {[catch {
    set pins [dict get $data pins]
    set body {}
    set flop [dict get $data flop]
    if {[dict size $flop]} {
      set state [dict get $flop state]
      set inverse [dict get $flop inverse]
      set clock [dict get $flop clocked_on]
      if {[regexp {^!\s*(\w+)$} $clock -> name]} {
        set edge "negedge $name"
      } elseif {[regexp {^\w+$} $clock]} {
        set edge "posedge $clock"
      } else {
        error "clock '$clock'"
      }
      lappend body "  reg $state;" "  wire $inverse = ~$state;"
      set next "$state <= [expression [dict get $flop next_state]];"
      set edges [list $edge]
      set branches {}
      foreach {key value} {clear 1'b0 preset 1'b1} {
        if {[dict exists $flop $key]} {
          lassign [control [dict get $flop $key]] control_edge condition
          lappend edges $control_edge
          lappend branches "if ($condition) $state <= $value;"
        }
      }
      if {[llength $branches]} {
        lappend body "  always @([join $edges { or }])" "    [join [concat $branches [list $next]] "\n    else "]"
      } else {
        lappend body "  always @($edge) $next"
      }
    }
    set declarations {}
    dict for {pin attributes} $pins {
      lappend declarations "  [dict get $attributes direction] $pin;"
      if {[dict get $attributes direction] eq "output"} {
        if {[dict get $attributes function] eq ""} {
          error "output $pin without a function"
        }
        lappend body "  assign $pin = [expression [dict get $attributes function]];"
      }
    }
    set module "module $cell ([join [dict keys $pins] {, }]);\n[join $declarations \n]\n[join $body \n]\nendmodule\n"
  } message]} {
    incr skipped
    continue
  }
  puts $handle $module
  incr written
}
close $handle
puts "models: $written cell models, $skipped cells left out"
