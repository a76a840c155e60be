# Layout picture

source [file join [file dirname [file normalize [info script]]] config.tcl]
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "descan_resampler"}]
set build_dir [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]]
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $build_dir/$stage/$design.def

# Draw cells, macros and pins without the power grid, which would hide them
save_image -resolution 0.16 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$stage/$design.png
puts "Saved $build_dir/$stage/$design.png"
