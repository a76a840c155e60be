# Synthesis of the descan resampler

# Take the settings as key and value pairs from the command line
set settings [dict create lanes 8 threads 4 {*}$argv]
foreach key {top platform sdc out rtl} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: no value for $key"
    }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
# A derivative gives its lane count as a define, which the top reads, and no parameter
set defines [expr {[dict exists $settings defines] ? [dict get $settings defines] : {}}]
if {[llength $defines]} {
    set lane_options [concat {*}[lmap define $defines {list -define $define}]]
    puts "synth: $top, defines $defines, into $out"
} else {
    set lane_options [list -parameter LANES=[dict get $settings lanes]]
    puts "synth: $top, LANES=[dict get $settings lanes], into $out"
}

# Read the slow corner, LVT ahead of SLVT. The SRAM comes last because its library
# is in ns and pF, and the first library sets the units.
set lib_dir [dict get $settings platform]/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

# Bar every flop but DFFHQNx1 to x3, whose scan twins SDFHx1 to x3 the layout swaps in.
# Also bar latches, scan cells, and the fractional sizes that the layout flow bars for
# pin access.
set_dont_use {
    DFFHQx4* DFFLQx4* DFFLQNx* DFFASRHQNx1* DHLx* DLLx* SDFHx* SDFLx*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Keep every register of the RTL under its own name and polarity, so that the
# equivalence checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer no clock gates: the RTL places its own
set_clock_gating -off
set_thread_count [dict get $settings threads]

# Read the design
read_rtl -top $top {*}$lane_options {*}[dict get $settings rtl]
link_design $top
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Keep every clock gate of the RTL, also those that are always open. Each stands in a
# clock_gate wrapper as u_icg.
set gates [get_cells {*.u_icg}]
puts "synth: keeping [llength $gates] clock gates"
set_dont_touch $gates

# Build the netlist, with the inner stages that guide the equivalence check
synthesize -stages $out/stages

# Report timing at the slow corner, by group
report_wns
report_tns
foreach {group from to} {
    clk             clk          clk
    pclk            pclk         pclk
    pclk_to_clk     pclk         clk
    clk_to_pclk     clk          pclk
} {
    puts "synth: worst paths of $group"
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_count 5 -format end
}
puts "synth: worst paths from inputs"
report_checks -from [all_inputs] -path_count 5 -format end
puts "synth: worst paths to outputs"
report_checks -to [all_outputs] -path_count 5 -format end
puts "synth: worst path"
report_checks -path_count 1

# Write the flat netlist
write_netlist -flat $out/$top.v
puts "synth: wrote $out/$top.v"
