# Four-lane derivative constraints

# Take revision C's mode constraints, whose clock and port budgets the derivative keeps, and add
# revision D's transition limit on the clock paths. The budgets below must each be found once, or
# the copy stops, so that a change of revision C's budgets cannot reach the derivative unseen.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/l4_sdc.tcl SOURCE.sdc TARGET.sdc"
  exit 2
}
lassign $argv source_file target_file

set kept {
  {create_clock -name clk -period 740.7 [get_ports clk]}
  {set_input_delay {*}$clk_outside -max 385 $stream_in}
  {set_output_delay {*}$clk_outside -max 296 [get_ports s_axis_tready]}
  {set_output_delay {*}$clk_outside -max 370 $stream_out}
  {set_input_delay {*}$clk_outside -max 296 [get_ports m_axis_tready]}
}

# Transition limit on every clock path, in ps, as in revision D
set clock_slew_limit 60
set limit_lines [list "" \
  "# Clock paths: transition at most $clock_slew_limit ps at every pin of the trees, SRAM clock pins included" \
  "set_max_transition -clock_path $clock_slew_limit \[all_clocks\]"]

# Read revision C's constraints, functional or shift
set file [open $source_file]
set lines [split [read -nonewline $file] "\n"]
close $file
set shift [string match *shift* [file tail $source_file]]

foreach line $kept {
  set expected [expr {$shift && [string match create_clock* $line] ? 0 : 1}]
  set found [llength [lsearch -all -exact $lines $line]]
  if {$found != $expected} {
    puts stderr "l4_sdc: $source_file holds '$line' $found times, expected $expected"
    exit 1
  }
}
if {[lsearch -glob $lines {*set_max_transition -clock_path*}] >= 0} {
  puts stderr "l4_sdc: $source_file already limits the clock paths' transition"
  exit 1
}

# Title the copy and name its source
set title [lindex $lines 0]
if {![regexp {^# (.*), revision B$} $title -> base_title]} {
  puts stderr "l4_sdc: $source_file does not begin with revision B's title"
  exit 1
}
set start [lsearch -exact $lines "# source, never this copy."]
if {$start < 0} {
  puts stderr "l4_sdc: $source_file has no note of its own source"
  exit 1
}
set lines [concat [list "# $base_title, four-lane derivative" "" \
  "# Made by scripts/l4_sdc.tcl from $source_file, with revision C's clock and port budgets and" \
  "# revision D's clock transition limit. Edit revision A's constraints, never this copy."] \
  [lrange $lines [expr {$start + 1}] end] $limit_lines]

# Write the copy, and leave an equal one untouched so that make sees no change
set text "[join $lines "\n"]\n"
if {[file exists $target_file]} {
  set file [open $target_file]
  set same [expr {[read $file] eq $text}]
  close $file
  if {$same} {
    exit 0
  }
}
file mkdir [file dirname $target_file]
set file [open $target_file.tmp w]
puts -nonewline $file $text
close $file
file rename -force $target_file.tmp $target_file
puts "l4_sdc: wrote $target_file"
