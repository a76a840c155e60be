# Equivalence job for eqcheck

lassign $argv folder netlist stages budget threads
set libraries [lrange $argv 5 end]
if {$folder eq "" || $netlist eq "" || ![llength $libraries]} {
    puts stderr "usage: tclsh tools/eq_job.tcl FOLDER NETLIST STAGES BUDGET_S THREADS LIBERTY..."
    exit 2
}
set top descan_resampler

# Refuse a folder behind a link, which eqcheck refuses too
file mkdir $folder/in
if {[file normalize $folder] ne $folder || [file type $folder] eq "link"} {
    puts stderr "eq_job: $folder is not an absolute path without links"
    exit 2
}

# Copy the netlist with scan_out turned into an inner net, since the reference no longer
# has it. Its drivers and readers stay connected.
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+\S+\s*\([^;]*\);} $text header]} {
    puts stderr "eq_job: no module header in $netlist"
    exit 1
}
set ports [string range $text {*}$header]
if {![regsub -all {,\s*scan_out\M|\mscan_out\s*,} $ports "" ports]} {
    puts stderr "eq_job: $netlist has no port scan_out"
    exit 1
}
set text [string replace $text {*}$header $ports]
if {![regsub {\moutput(\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;)} $text {wire\1} text]} {
    puts stderr "eq_job: no output declaration of scan_out in $netlist"
    exit 1
}
set channel [open $folder/in/netlist.v w]
puts -nonewline $channel $text
close $channel
puts "eq_job: netlist without the port scan_out in $folder/in/netlist.v"

# Copy the synthesis stages, which guide the search for this netlist
set hints {}
if {$stages ne "" && [file isdirectory $stages]} {
    file delete -force $folder/in/stages
    file copy $stages $folder/in/stages
    set hints "\nhints: \['in/stages'\]"
}

# Write the job. Two asynchronous clocks need control_rule off, and scan shift is held off.
# Both resets are named, so that a netlist without synthesis hints starts from the RTL's state.
set quoted [join [lmap library $libraries { format '%s' [file normalize $library] }] ", "]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/netlist.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$quoted\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['clk', 'pclk'\]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 8$hints
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: eqcheck.log"
close $channel
puts "eq_job: wrote $folder/job.yaml"
