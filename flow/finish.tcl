# Fill and final layout

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set ::clock_tree_built 1
load_stage route

# Fill the rows
# Fillers only, because decap cells placed after routing can break spacing to the wires. Each
# threshold voltage has its own, which the placer matches to the cells beside the gap.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement
if {![design_is_routed -verbose]} {
  error "the design is not fully routed"
}

# Write the final database and DEF before any extraction, which drops the router's patches
save_stage final

# Merge the cells' layouts into the GDS
# The technology file names the LEF files relative to the DEF's folder, or the merge loses its vias.
set final_dir $build_dir/final
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$macro_master.lef
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $final_dir/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $final_dir >@ stdout 2>@ stderr
set gds_files {}
foreach vt $vt_tags {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# The SRAM model ships no layout, so its cell stays empty in the GDS
set ::env(GDS_ALLOW_EMPTY) "$macro_master.*"
exec klayout -zz -rd design_name=$design -rd in_def=$final_dir/$design.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd out_file=$final_dir/$design.gds -rd tech_file=$final_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Saved $final_dir/$design.gds"
