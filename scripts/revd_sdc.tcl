# Revision D constraints

# Take revision A's mode constraints and change only what the 1.5 GHz speed grade changes: the
# clk period and every bound of one clk period, the stream and scan port budgets at their share
# of the new period, and a transition limit on the clock paths. Each line below must be found as
# often as it is listed, or the copy stops, so that the revisions cannot drift apart.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/revd_sdc.tcl SOURCE.sdc TARGET.sdc"
  exit 2
}
lassign $argv source_file target_file

# Period of clk in ps: 0.6666 ns, the specification's revision D clock
set period 666.6

# Lines to replace: old text, new text, times found in the functional and in the shift constraints
set changes [list \
  {create_clock -name clk -period 740.7 [get_ports clk]} \
  "create_clock -name clk -period $period \[get_ports clk\]" {1 0} \
  {set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n]} \
  "set_max_delay $period -ignore_clock_latency -from \[get_ports rst_n\]" {1 0} \
  {set_max_delay 740.7 -ignore_clock_latency -from [get_clocks pclk] -to $clk_sync_inputs} \
  "set_max_delay $period -ignore_clock_latency -from \[get_clocks pclk\] -to \$clk_sync_inputs" {1 0} \
  {set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to $pclk_sync_inputs} \
  "set_max_delay $period -ignore_clock_latency -from \[get_clocks clk\] -to \$pclk_sync_inputs" {1 0} \
  {set_max_delay 740.7 -ignore_clock_latency -from $request_word -to [get_clocks clk]} \
  "set_max_delay $period -ignore_clock_latency -from \$request_word -to \[get_clocks clk\]" {1 0} \
  {set_max_delay 740.7 -ignore_clock_latency -from $reply_word -to [get_clocks pclk]} \
  "set_max_delay $period -ignore_clock_latency -from \$reply_word -to \[get_clocks pclk\]" {1 0} \
  {set_input_delay {*}$clk_outside -max 296 $stream_in} \
  {set_input_delay {*}$clk_outside -max 347 $stream_in} {1 1} \
  {set_output_delay {*}$clk_outside -max 296 [get_ports s_axis_tready]} \
  {set_output_delay {*}$clk_outside -max 267 [get_ports s_axis_tready]} {1 1} \
  {set_output_delay {*}$clk_outside -max 296 $stream_out} \
  {set_output_delay {*}$clk_outside -max 334 $stream_out} {1 1} \
  {set_input_delay {*}$clk_outside -max 296 [get_ports m_axis_tready]} \
  {set_input_delay {*}$clk_outside -max 267 [get_ports m_axis_tready]} {1 1} \
  {set_input_delay {*}$clk_outside -max 296 $clk_scan_in} \
  {set_input_delay {*}$clk_outside -max 267 $clk_scan_in} {1 0} \
  {set_output_delay {*}$clk_outside -max 296 $clk_scan_out} \
  {set_output_delay {*}$clk_outside -max 267 $clk_scan_out} {1 0} \
]

# Transition limit on every clock path, in ps, at every corner: the tree is built to it at SS,
# and the project's clock report reads it back at every pin of the trees
set clock_slew_limit 60
set limit_lines [list "" \
  "# Clock paths: transition at most $clock_slew_limit ps at every pin of the trees, SRAM clock pins included" \
  "set_max_transition -clock_path $clock_slew_limit \[all_clocks\]"]

# Read revision A's constraints, functional or shift
set file [open $source_file]
set lines [split [read -nonewline $file] "\n"]
close $file
set column [expr {[string match *shift* [file tail $source_file]] ? 1 : 0}]

foreach {old new counts} $changes {
  set expected [lindex $counts $column]
  set found [lsearch -all -exact $lines $old]
  if {[llength $found] != $expected} {
    puts stderr "revd_sdc: $source_file holds '$old' [llength $found] times, expected $expected"
    exit 1
  }
  foreach index $found {
    set lines [lreplace $lines $index $index $new]
  }
}
set left [lsearch -all -glob $lines {*740.7*}]
if {[llength $left]} {
  puts stderr "revd_sdc: $source_file still holds 740.7 at line [expr {[lindex $left 0] + 1}]"
  exit 1
}
# In the functional constraints every setup budget of a port against clk must have its revision D
# share in the list above (the shift mode's clk stays at 10 ns), and in both no line may keep
# revision A's 296 ps budget (40% of 740.7): a line added to revision A's constraints would
# otherwise reach revision D with the slower clock's figure
set new_lines {}
foreach {old new counts} $changes {
  lappend new_lines $new
}
set index 0
foreach line $lines {
  incr index
  if {$line in $new_lines} {
    continue
  }
  if {($column == 0 && [regexp {\$clk_outside\M.*-max\s} $line]) || [regexp {(^|[^\d.])296([^\d.]|$)} $line]} {
    puts stderr "revd_sdc: $source_file line $index holds a clk budget with no revision D share: $line"
    exit 1
  }
}

# Title the copy and name its source
set title [lindex $lines 0]
if {![string match "# *" $title]} {
  puts stderr "revd_sdc: $source_file does not begin with a title"
  exit 1
}
set lines [lreplace $lines 0 0 "$title, revision D" "" \
  "# Made by scripts/revd_sdc.tcl from $source_file, with revision D's clock, port budgets and" \
  "# clock transition limit. Edit the source, never this copy."]
lappend lines {*}$limit_lines

# Write the revision D copy, and leave an equal one untouched so that make sees no change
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
puts "revd_sdc: wrote $target_file"
