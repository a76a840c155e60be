# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Write one view a session: a corner's timing model (ss, tt or ff), or the abstract with the
# netlist, parasitics and constraints. A session holds one corner alone, because with several
# loaded every timing model takes the slow corner's clock-to-output.
if {![info exists ::env(VIEW)] || $::env(VIEW) ni {ss tt ff abstract}} {
  error "VIEW must be one of ss, tt, ff or abstract"
}
set view $::env(VIEW)
set final_dir $build_dir/final

# Read the libraries of one corner, the typical one for the abstract
set tag [dict get {ss SS tt TT ff FF abstract TT} $view]
foreach vt $vt_tags {
  set flavor [dict get {L LVT SL SLVT R RVT} $vt]
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group]
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_db $final_dir/$design.odb

# Read the constraints without their port drivers
# A driving cell on the clock port would count into every arc of the model.
if {![info exists ::env(SDC_FILE)]} {
  error "SDC_FILE names no constraints"
}
set file [open $::env(SDC_FILE)]
set lines [split [read $file] "\n"]
close $file
file mkdir $final_dir/views
set view_sdc $final_dir/views/$design.$view.sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] "\n"]
close $file
set ::clock_tree_built 1
read_sdc $view_sdc

# Extract the routed wires for the timer
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/views/$design.$view.spef
read_spef $final_dir/views/$design.$view.spef

if {$view eq "abstract"} {
  # Write the abstract, the netlist without fillers, the parasitics and the constraints
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
  write_verilog -remove_cells {FILLER*} $final_dir/$design.v
  file copy -force $final_dir/views/$design.$view.spef $final_dir/$design.spef
  write_sdc $final_dir/$design.sdc
  puts "Saved $final_dir/$design.lef, .v, .spef and .sdc"
} else {
  # Write the corner's timing model
  report_clock_latency -clock clk
  write_timing_model -library_name ${design}_$view $final_dir/${design}_$view.lib
  puts "Saved $final_dir/${design}_$view.lib"
}
