# Revision B constraints

# Take revision A's mode constraints and change only the stream budgets, so that the two
# revisions cannot drift apart. Each line below must be found exactly once, or the copy stops.
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh eco/revb_sdc.tcl SOURCE.sdc TARGET.sdc"
  exit 2
}
lassign $argv source_file target_file

set budgets {
  {set_input_delay {*}$clk_outside -max 296 $stream_in}
  {set_input_delay {*}$clk_outside -max 385 $stream_in}
  {set_output_delay {*}$clk_outside -max 296 $stream_out}
  {set_output_delay {*}$clk_outside -max 370 $stream_out}
}

# Read revision A's constraints
set file [open $source_file]
set lines [split [read -nonewline $file] "\n"]
close $file

# Replace the stream budgets
foreach {old new} $budgets {
  set found [lsearch -all -exact $lines $old]
  if {[llength $found] != 1} {
    puts stderr "revb_sdc: $source_file holds '$old' [llength $found] times, expected once"
    exit 1
  }
  set lines [lreplace $lines $found $found $new]
}

# Title the copy and name its source
set title [lindex $lines 0]
if {![string match "# *" $title]} {
  puts stderr "revb_sdc: $source_file does not begin with a title"
  exit 1
}
set lines [lreplace $lines 0 0 "$title, revision B" "" \
  "# Made by eco/revb_sdc.tcl from $source_file, with the stream budgets of revision B. Edit the" \
  "# source, never this copy."]

# Write the revision B copy, and leave an equal one untouched so that make sees no change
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
puts "revb_sdc: wrote $target_file"
