# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Write one view a session:
#   spef      the parasitics, run by openroad, as the sign-off command extracts them
#   abstract  the LEF abstract, the netlist without fillers and the func mode's SDC
#   shift     the shift mode's SDC
#   ss tt ff  that corner's timing model of the func mode
#   shift_ss shift_tt shift_ff  that corner's timing model of the shift mode
# A session holds one corner alone, because with several loaded every timing model takes the
# slow corner's clock-to-output.
set models {ss tt ff shift_ss shift_tt shift_ff}
set views [list spef abstract shift {*}$models]
if {![info exists ::env(VIEW)] || $::env(VIEW) ni $views} {
  error "VIEW must be one of [join $views {, }]"
}
set view $::env(VIEW)
set final_dir $build_dir/final
set spef $final_dir/$design.spef
file mkdir $final_dir/views

# The parasitics: one extraction serves every corner
# The kit has a single rules file, so the sign-off command extracts once and times SS, TT and FF
# on that one result. Neither the rules nor the LEF give the cuts a resistance: take V1 to V8 from
# the platform's RC settings, which are in kilohm. The block draws no V9.
if {$view eq "spef"} {
  set cut_ohms {}
  set file [open $platform_dir/setRC.tcl]
  foreach {match layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $file]] {
    dict set cut_ohms $layer [expr {$kilohms * 1000.0}]
  }
  close $file
  if {[dict size $cut_ohms] != 8} {
    error "found [dict size $cut_ohms] cut resistances in the platform's RC settings, not 8"
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$macro_master.lef
  read_def $final_dir/$design.def
  dict for {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.new
  file rename -force $spef.new $spef
  puts "Saved $spef"
  exit 0
}

# Read the libraries of one corner, the typical one for the abstract and the SDC
set tag [dict get {ss SS tt TT ff FF abstract TT shift TT} [regsub {^shift_} $view {}]]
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
if {![file readable $spef]} {
  error "no parasitics in $spef: write the spef view first"
}
read_spef $spef

# Read the mode's constraints
# SDC_DIR holds func.sdc and shift.sdc. The timing models are made without the port drivers,
# since a driving cell on the clock port would count into every arc of the model. The SDC
# files that are handed over keep them, as sign-off uses them.
if {![info exists ::env(SDC_DIR)]} {
  error "SDC_DIR names no constraints"
}
set mode [expr {[string match shift* $view] ? "shift" : "func"}]
set file [open $::env(SDC_DIR)/$mode.sdc]
set lines [split [read $file] "\n"]
close $file
set view_sdc $final_dir/views/$design.$view.sdc
set file [open $view_sdc w]
if {$view in $models} {
  set lines [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
}
puts $file [join $lines "\n"]
close $file
set ::clock_tree_built 1
read_sdc $view_sdc

# The layout tool's write_timing_model leaves set_timing_derate out: its clock-to-output arcs are the
# underated delays, about 5% below what sign-off times (23 ps at SS). Every cell and net of such
# a path, the clock tree included, takes the constraints' one late or early factor, so the late
# arcs (the timing groups without an sdf_cond) are scaled by the late factor and the early ones
# by the early factor. The SRAM's own derate is not applied: no port arc passes through an SRAM,
# which make check-views would show as an arc off its routed timing. Setup and hold arcs are
# differences of derated delays and are left as written; make check-views holds them too.
proc derate_clock_to_output {source target sdc_lines} {
  set factors {}
  foreach line $sdc_lines {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value kind]} {
      dict lappend factors $side $value
    }
  }
  foreach side {early late} {
    if {![dict exists $factors $side] || [llength [lsort -unique -real [dict get $factors $side]]] != 1} {
      error "the constraints give no single $side derate for cells and nets: [expr {[dict exists $factors $side] ? [dict get $factors $side] : {none}}]"
    }
    set factor($side) [lindex [dict get $factors $side] 0]
  }
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set scaled 0
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth == 0} {
      lappend out $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    # A whole timing group: scale its delay tables if it is a clock-to-output arc
    set text [join $group "\n"]
    if {[regexp {timing_type\s*:\s*rising_edge\s*;} $text]} {
      set f $factor([expr {[regexp {sdf_cond\s*:} $text] ? "early" : "late"}])
      set table ""
      set values 0
      foreach inner $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $inner -> table]} {
        }
        if {$table in {cell_rise cell_fall} && [string match *values(* $inner]} {
          set values 1
        }
        if {$values} {
          set pieces [regexp -all -inline -indices {[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?} $inner]
          foreach range [lreverse $pieces] {
            lassign $range from to
            set number [string range $inner $from $to]
            set inner [string replace $inner $from $to [format %.2f [expr {$number * $f}]]]
          }
          incr scaled [llength $pieces]
          if {[string match *)* $inner]} {
            set values 0
          }
        }
        lappend out $inner
      }
    } else {
      lappend out {*}$group
    }
    set group {}
  }
  if {$scaled == 0} {
    error "no clock-to-output arc found in $source"
  }
  set file [open $target w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "Derated the clock-to-output arcs: $scaled delays, late by $factor(late) and early by $factor(early)"
}

if {$view eq "abstract"} {
  # The abstract, the netlist and the func constraints, their port delays fixed to this layout
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
  write_verilog -remove_cells {FILLER*} $final_dir/$design.v
  write_sdc $final_dir/$design.func.sdc
  puts "Saved $final_dir/$design.lef, .v and .func.sdc"
} elseif {$view eq "shift"} {
  write_sdc $final_dir/$design.shift.sdc
  puts "Saved $final_dir/$design.shift.sdc"
} else {
  # The corner's timing model of the mode
  report_clock_latency -clock clk
  write_timing_model -library_name ${design}_$view $final_dir/${design}_$view.lib.raw
  derate_clock_to_output $final_dir/${design}_$view.lib.raw $final_dir/${design}_$view.lib $lines
  file delete $final_dir/${design}_$view.lib.raw
  puts "Saved $final_dir/${design}_$view.lib"
}
