# Flow settings

# Revision
# FLOW_REVISION=c builds revision C, the full-layer respin on fix B1's pins and outline, with
# the settings at the end of this file, and FLOW_REVISION=d revision D, the 1.5 GHz respin on the
# same pins, with revision C's settings and its own after them. FLOW_REVISION=l4 builds the
# four-lane derivative, with revision C's and D's settings on an outline of its own. Every other
# build leaves it unset.
set revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "a"}]
if {$revision ni {a c d l4}} {
  error "FLOW_REVISION is $revision, not c, d or l4"
}
# Revisions C and D and the derivative take revision C's SRAM clock gates and spare scan flops,
# and revisions C and D alone fix B1's outline and pins
set respin [expr {$revision in {c d l4}}]
set b1_outline [expr {$revision in {c d}}]

# Platform
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set place_site asap7sc7p5t
set vt_tags {L SL R}
set macro_master fakeram_256x64
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* ICG*}

# Floorplan
set core_utilization 56.0
set die_aspect 1.6
set core_margin 2.16
set bank_pattern {bank\W*(\d+)}
set coef_pattern {u_coef_table}
set bank_channel 15.0
set min_row_gap 14.0
set macro_halo {0.216 0.54}
set tap_distance 25.0

# Pins
set pin_layer_hor M4
set pin_layer_ver M5
set pin_pitch 0.432
set output_pin_pitch 0.288
set output_edge east

# Power grid
set rail_width 0.018
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 10.8}
set strap_m7 {0.544 10.8}
set m67_cut_pitch 0.08
set top_m8_pitch 21.6

# Placement and routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.50

# Scan
set scan_chains 16
set scan_clock_chains {pclk 15}
set scan_exclude {u_reset_clk u_reset_pclk}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_bin 10.0

# Spare cells
set spare_prefix spare
set spare_tile 27.0
set spare_split_cells 1600
set spare_min_row_share 0.25
set spare_mix {
  inv   INVx2_ASAP7_75t_L       2
  buf   BUFx4_ASAP7_75t_L       2
  nand2 NAND2x1_ASAP7_75t_L     2
  nor2  NOR2x1_ASAP7_75t_L      2
  aoi22 AOI22x1_ASAP7_75t_L     1
  oai22 OAI22x1_ASAP7_75t_L     1
  xor2  XOR2x1_ASAP7_75t_L      1
  ao22  AO22x1_ASAP7_75t_L      1
  dff   DFFHQNx1_ASAP7_75t_L    2
  dffr  DFFASRHQNx1_ASAP7_75t_L 1
  icg   ICGx2_ASAP7_75t_SL      1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_clock_pins {CLK}
set spare_high_pins {SETN RESETN}
set spares_on_chains 0

# Revision C
# The outline and every pin come from fix B1's pin view. Each SRAM's own clock gate drives the
# macro's 25 fF clock pin alone; an ICGx2 gave that pin 68 ps of slew at TT, so the gate is an
# ICGx4, whose clock input loads the tree no more. The spare flops are scan flops on the chains,
# so that a metal-only fix can add a register without breaking full scan. ASAP7 has no scan flop
# with an asynchronous set or reset, so a third SDFHx1 takes the place of DFFASRHQNx1.
set b1_pin_view [file join [file dirname [file dirname [file normalize [info script]]]] signoff revc b1_pins.def]
if {$b1_outline} {
  set pin_view $b1_pin_view
}
if {$respin} {
  set output_edge north
  set macro_gate_cell ICGx4_ASAP7_75t_SL
  set spares_on_chains 1
  set spare_mix {
    inv   INVx2_ASAP7_75t_L       2
    buf   BUFx4_ASAP7_75t_L       2
    nand2 NAND2x1_ASAP7_75t_L     2
    nor2  NOR2x1_ASAP7_75t_L      2
    aoi22 AOI22x1_ASAP7_75t_L     1
    oai22 OAI22x1_ASAP7_75t_L     1
    xor2  XOR2x1_ASAP7_75t_L      1
    ao22  AO22x1_ASAP7_75t_L      1
    dff   SDFHx1_ASAP7_75t_L      3
    icg   ICGx2_ASAP7_75t_SL      1
  }
}

# Revision D
# At the 0.6666 ns clock every pin of the trees keeps to a 60 ps transition at SS. An ICGx4 gave
# the SRAM clock pin 71 ps there, so each SRAM's gate is an ICGx8DC, whose clock input adds
# 3.7 fF to the tree.
if {$revision in {d l4}} {
  set macro_gate_cell ICGx8DC_ASAP7_75t_SL
}

# Revision D scan order
# Each chain strip is stitched flop to nearest flop, and a change of clock gate counts as 20 um of
# extra distance. A link between flops under different gates shares little of the clock path, so
# on-chip variation on the rest costs it its hold margin, and such links took about half of
# revision C's hold buffers.
set scan_order_by_gate 0
if {$revision in {d l4}} {
  set scan_order_by_gate 1
  set scan_gate_change_cost 20.0
}

# Four-lane derivative
# The outline is sized by the specification's rule (scripts/outline.tcl) from the derivative's first
# synthesis with scan flops, 8,554.5 um2 of cells and 12,640.3 um2 of macros, and fixed here so that
# later changes of the logic do not move it. The pins keep fix B1's edges and order. A tree net
# whose loads see more than tree_slew_target (ps, SS, placement estimate) is split in two below the
# gates; the estimate read 67 ps where the routed layout gave 63 ps. A clock gate more than
# gate_move_distance (um) from the centroid of its registers is moved there before the trees are built.
if {$revision eq "l4"} {
  set tree_slew_target 55.0
  set gate_move_distance 20.0
  set fixed_outline {
    die  {252.288 157.680}
    core {2.754 2.160 249.534 155.520}
  }
}
