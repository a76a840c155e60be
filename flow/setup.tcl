# Design setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Read the libraries, slow corner for setup and fast corner for hold
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt $vt_tags {
    set flavor [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${flavor}_${tag}_nldm] $group]
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/$macro_master.lib
}

proc load_netlist {} {
  global platform_dir vt_tags macro_master design
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  if {![info exists ::env(SYNTH_NETLIST_FILES)]} {
    error "SYNTH_NETLIST_FILES names no netlist"
  }
  foreach file $::env(SYNTH_NETLIST_FILES) {
    read_verilog $file
  }
  link_design $design
}

proc load_stage {stage} {
  global build_dir design
  read_db $build_dir/$stage/$design.odb
  read_constraints
}

proc read_constraints {} {
  global platform_dir dont_use_cells
  if {![info exists ::env(SDC_FILE)]} {
    error "SDC_FILE names no constraints"
  }
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

proc save_stage {stage} {
  global build_dir design
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  write_def $build_dir/$stage/$design.def
  puts "Saved $build_dir/$stage/$design.odb and .def"
}

# Name of a port's buffer, with the bus index as a suffix (m_axis_tdata[5] gives portbuf_m_axis_tdata_5)
proc port_buffer_name {port} {
  return "portbuf_[string map {[ _ ] {}} $port]"
}

# Find the clock gate that drives each SRAM's clock pin straight, as a dict of macro to gate. A
# macro whose clock comes from anything else is an error.
proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    dict set gates $inst [$driver getInst]
  }
  return $gates
}

# Source a hook that the tool settings name, and fail where none is named
proc source_hook {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable names no readable hook"
  }
  uplevel 1 [list source $::env($variable)]
}

# Read the layout tool's own options, which the tool settings keep apart
source_hook TOOL_OPTIONS_HOOK
