# Descan resampler, scan shift mode, four-lane derivative

# Made by scripts/l4_sdc.tcl from constraints/revb/shift.sdc, with revision C's clock and port budgets and
# revision D's clock transition limit. Edit revision A's constraints, never this copy.

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree exists. Sourcing this file again re-creates them as ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because it has a typical timing view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Hold test mode and scan shift on: the reset synchronizers are bypassed, every clock gate
# is open and every scan flop loads from its chain
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers. The stream and APB
# ports keep their functional delays here, although shifting leaves them nothing to capture.
source /opt/signoff/sdc.tcl

# clk: input stream
set clk_outside [at_mean_arrival clk]
set stream_in [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$clk_outside -max 385 $stream_in
set_input_delay {*}$clk_outside -min 0 $stream_in
set_output_delay {*}$clk_outside -max 296 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

# clk: output stream
set stream_out [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$clk_outside -max 370 $stream_out
set_output_delay {*}$clk_outside -min 0 $stream_out
set_input_delay {*}$clk_outside -max 296 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# pclk: APB
set pclk_outside [at_mean_arrival pclk]
set apb_in [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_outside -max 2250 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 2250 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# Scan ports: chain 15 shifts on pclk, the others on clk, with 40% of the period outside
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# rst_n is asynchronous. With the synchronizer bypassed it reaches the reset of every clk
# register, so bound it to one shift period and drop the hold check, which has no
# meaning for an asynchronous edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous. With the synchronizer bypassed it reaches the reset of every
# pclk register, so bound it to one shift period and drop the hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# First stages of the synchronizers on clk
set clk_sync_inputs [get_pins {u_apb.u_enable_sync.stage1*/D u_apb.u_handshake.u_req_sync.stage1*/D}]

# The enable level and the handshake request enter two-flop synchronizers on clk.
# Bound the wire to one shift period and drop the hold check, which has no meaning
# between clocks that are not timed together in function.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to $clk_sync_inputs
set_false_path -hold -from [get_clocks pclk] -to $clk_sync_inputs

# First stages of the synchronizers on pclk
set pclk_sync_inputs [get_pins {
    u_apb.u_no_sof_sync.stage1*/D u_apb.u_long_frame_sync.stage1*/D u_apb.u_short_frame_sync.stage1*/D
    u_apb.u_tlast_missing_sync.stage1*/D u_apb.u_tlast_early_sync.stage1*/D u_apb.u_map_rejected_sync.stage1*/D
    u_apb.u_clk_reset_sync.stage1*/D u_apb.u_handshake.u_ack_sync.stage1*/D
}]

# The sticky status bits, the clk reset and the handshake acknowledge enter two-flop
# synchronizers on pclk. Bound the wire to one shift period and drop the hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $pclk_sync_inputs
set_false_path -hold -from [get_clocks clk] -to $pclk_sync_inputs

# The handshake word is held from before the request until after the acknowledge, and
# clk logic reads it only once the synchronized request arrives. Bound it to one shift
# period and drop the hold check.
set request_word [get_cells {u_apb.u_handshake.word[*]*}]
set_max_delay 10000 -ignore_clock_latency -from $request_word -to [get_clocks clk]
set_false_path -hold -from $request_word -to [get_clocks clk]

# The counter snapshot is held from its load until the next request, and pclk logic
# loads it only after the synchronized acknowledge. Bound it to one shift period and
# drop the hold check.
set reply_word [get_cells {u_apb.snapshot[*]*}]
set_max_delay 10000 -ignore_clock_latency -from $reply_word -to [get_clocks pclk]
set_false_path -hold -from $reply_word -to [get_clocks pclk]

# Clock paths: transition at most 60 ps at every pin of the trees, SRAM clock pins included
set_max_transition -clock_path 60 [all_clocks]
