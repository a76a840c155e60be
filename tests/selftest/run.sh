#!/bin/bash
# Self-test of the project's checks: each check runs on a copy of the build
# with one deliberate fault and must fail with the message that names it.
# A check that passes, or fails without that message (a crash, say), is a
# miss.
#
# PNR is the layout tool's command (it runs the Tcl checks), OPENROAD the
# command that runs the floorplan check, SCAN_SIM, FOUR_STATE_SIM and
# BENCH_SIM the simulator commands of tests/scan, tests/reset_x and
# tests/lanes (BENCH_SIM also of tests/slot_claims and tests/counters_sim);
# tests/discard and tests/counters run the open formal tools. BUILD_DIR
# holds the routed build, OUT_DIR the faulty copies, HANDOFF_DIR revision A's
# hand-off views. CASES selects cases by name. The cases on a copy of the RTL
# need no layout. The cases named revc_* take revision C's build as BUILD_DIR
# and are left out of the default list. They also run on revision D's build
# with FLOW_REVISION=d and RESPIN_SDC_DIR naming its constraints, with the
# revd_* cases, which need a clock-path transition limit in those constraints.
# The l4_* cases take the four-lane derivative's build, with FLOW_REVISION=l4
# and its outline in FROZEN_OUTLINE and FROZEN_CORE_ORIGIN.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/selftest
respin=${FLOW_REVISION:-c}
respin_sdc=${RESPIN_SDC_DIR:-$root/constraints/revb}
build=$(cd "${BUILD_DIR:-$root/build}" && pwd)
out=${OUT_DIR:-$build/selftest}
handoff=${HANDOFF_DIR:-$build/handoff/rev_a}
# The hand-off check of revision A, on the hand-off views with one view replaced
check_views() {
  python3 "$root/scripts/check_views.py" --rev a --build "$build" --handoff "$handoff" \
    --sdc-dir "$root/constraints" --work "$out/check_views" "$@"
}
design=descan_resampler
cases=${CASES:-"slack_setup slack_router targets_slvt targets_gate clocks_skew clocks_insertion floorplan_outline floorplan_utilization floorplan_spare_scan scan_enable scan_crossed reset_x lanes reset_gate discard slot_claim conflict_full commands options ports views_pin_moved views_pin_missing views_pin_layer views_lib_port views_lib_c2o views_shift_c2o spares_input_open targets_spare_gate scan_spare_chained counters_wrap lane_path_missing masks_rectangle gds_byte fix_paths_tight spares_used_tied spares_used_open targets_spare_used_gate floorplan_spare_used scan_spare_used"}
rtl_cases=" releases_check reset_x lanes reset_gate discard slot_claim conflict_full commands options counters_wrap revd_sdc_new_budget "
passed=0
failed=0

for variable in PNR OPENROAD SCAN_SIM FOUR_STATE_SIM BENCH_SIM; do
  if [ -z "${!variable:-}" ]; then
    echo "selftest: $variable is not set"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
# The view cases need the routed layout alone, the other layout cases every stage
needed=""
for case in $cases; do
  if [[ $case == views_* ]]; then
    needed="$needed final/$design.def final/$design.v"
  elif [[ $case == lane_* || $case == fix_paths_* ]]; then
    needed="$needed final/$design.def final/$design.spef"
  elif [[ $case == masks_* || $case == gds_* ]]; then
    needed="$needed final/$design.gds"
  elif [[ $rtl_cases != *" $case "* ]]; then
    needed="$needed final/$design.def final/$design.v floorplan/$design.def place/$design.def logs/route.log logs/place.log"
  fi
done
for file in $(echo $needed | tr ' ' '\n' | sort -u); do
  if [ ! -s "$build/$file" ]; then
    echo "selftest: $build/$file is missing"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# fault KIND INPUT OUTPUT: write the faulty copy, or count a miss
fault() {
  python3 "$here/faults.py" "$@" >> "$out/faults.log" 2>&1
}

# expect CASE MESSAGE COMMAND...: the command must exit non-zero and print MESSAGE
expect() {
  local name=$1 message=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$message" "$log"; then
    echo "selftest: $name caught (exit $status): $(grep -m1 -- "$message" "$log")"
    passed=$((passed + 1))
  else
    echo "selftest: $name MISSED (exit $status, no line with '$message'), log in $log"
    failed=$((failed + 1))
  fi
}

# miss CASE WHY: the fault could not be made
miss() {
  echo "selftest: $1 MISSED, $2; see $out/faults.log"
  failed=$((failed + 1))
}

for case in $cases; do
  case $case in
    slack_setup)
      fault setup_slack "$build/logs/route.log" "$out/setup.log" || { miss $case "no faulty log"; continue; }
      expect $case "FAIL, ss setup slack -3.0 ps" "$root/scripts/check_slack.sh" "$out/setup.log" "$root/signoff/pending" ;;
    slack_router)
      fault router_drc "$build/logs/route.log" "$out/router.log" || { miss $case "no faulty log"; continue; }
      expect $case "FAIL, 7 router violations" "$root/scripts/check_slack.sh" "$out/router.log" "$root/signoff/pending" ;;
    targets_slvt)
      fault slvt "$build/final/$design.def" "$out/slvt.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL SLVT share" env BUILD_DIR="$build" TARGETS_DEF="$out/slvt.def" $PNR "$root/scripts/design_targets.tcl" ;;
    targets_gate)
      fault gate_se "$build/final/$design.def" "$out/gate_se.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "SE is not on scan_en" env BUILD_DIR="$build" TARGETS_DEF="$out/gate_se.def" $PNR "$root/scripts/design_targets.tcl" ;;
    clocks_skew)
      fault weak_leaf "$build/final/$design.def" "$out/weak_leaf.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL clk skew" env BUILD_DIR="$build" CLOCK_REPORT_DEF="$out/weak_leaf.def" \
        CLOCK_REPORT_MODE=func CLOCK_REPORT_CORNER=ss $PNR "$root/scripts/clock_report.tcl" ;;
    clocks_insertion)
      fault weak_root "$build/final/$design.def" "$out/weak_root.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL clk insertion" env BUILD_DIR="$build" CLOCK_REPORT_DEF="$out/weak_root.def" \
        CLOCK_REPORT_MODE=func CLOCK_REPORT_CORNER=ss $PNR "$root/scripts/clock_report.tcl" ;;
    floorplan_outline)
      expect $case "FAIL  core 259.416 x 162.000 um, fixed at RTL freeze as 259.200" \
        env BUILD_DIR="$build" FROZEN_OUTLINE="266.112 166.320 259.200 162.000" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    floorplan_utilization)
      mkdir -p "$out/big_flops/floorplan"
      ln -sfn "$build/place" "$out/big_flops/place"
      fault big_flops "$build/floorplan/$design.def" "$out/big_flops/floorplan/$design.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL  starting utilization" env BUILD_DIR="$out/big_flops" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    floorplan_spare_scan)
      mkdir -p "$out/spare_scan/place"
      ln -sfn "$build/floorplan" "$out/spare_scan/floorplan"
      fault spare_scan "$build/place/$design.def" "$out/spare_scan/place/$design.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "spare flops, counted apart, none a scan flop spare_c0_dff_0" env BUILD_DIR="$out/spare_scan" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    scan_enable)
      fault scan_se "$build/final/$design.v" "$out/scan_se.v" || { miss $case "no faulty netlist"; continue; }
      expect $case "FAILED" env SCAN_SIM="$SCAN_SIM" NETLIST="$out/scan_se.v" OUT_DIR="$out/scan_se" "$root/tests/scan/run.sh" ;;
    scan_crossed)
      fault scan_si "$build/final/$design.v" "$out/scan_si.v" || { miss $case "no faulty netlist"; continue; }
      expect $case "differ from the stitching log" env SCAN_SIM="$SCAN_SIM" NETLIST="$out/scan_si.v" OUT_DIR="$out/scan_si" \
        STITCH_LOG="$build/logs/place.log" "$root/tests/scan/run.sh" ;;
    reset_x)
      mkdir -p "$out/rtl_reset"
      cp "$root"/rtl/*.v "$out/rtl_reset/"
      fault no_valid_reset "$root/rtl/out_buffer.v" "$out/rtl_reset/out_buffer.v" || { miss $case "no faulty RTL"; continue; }
      expect $case "unknown at" env FOUR_STATE_SIM="$FOUR_STATE_SIM" RTL_DIR="$out/rtl_reset" OUT_DIR="$out/reset_x" \
        "$root/tests/reset_x/run.sh" ;;
    lanes)
      mkdir -p "$out/rtl_round"
      cp "$root"/rtl/*.v "$out/rtl_round/"
      fault no_rounding "$root/rtl/bilinear_lane.v" "$out/rtl_round/bilinear_lane.v" || { miss $case "no faulty RTL"; continue; }
      expect $case "workload FAILED" env BENCH_SIM="$BENCH_SIM" RTL_DIR="$out/rtl_round" OUT_DIR="$out/lanes" \
        LANES_LIST=6 RUNS=workload "$root/tests/lanes/run.sh" ;;
    options)
      mkdir -p "$out/options"
      fault foreign_option "$root/flow/route.tcl" "$out/options/route.tcl" || { miss $case "no faulty script"; continue; }
      expect $case "not an option of OpenROAD's command: route.tcl:[0-9]* detailed_route -all_layers" \
        env CHECK_COMMANDS_FILES="$out/options/route.tcl $root/flow/setup.tcl" $OPENROAD "$root/scripts/check_commands.tcl" ;;
    ports)
      mkdir -p "$out/ports"
      fault late_output "$root/constraints/func.sdc" "$out/ports/func.sdc" || { miss $case "no faulty constraints"; continue; }
      expect $case "FAIL in func mode: m_axis data out misses" \
        env BUILD_DIR="$build" SDC_FILE="$out/ports/func.sdc" $PNR "$root/scripts/port_report.tcl" ;;
    commands)
      mkdir -p "$out/commands"
      fault foreign_command "$root/flow/cts.tcl" "$out/commands/cts.tcl" || { miss $case "no faulty script"; continue; }
      expect $case "not an OpenROAD command: cts.tcl:[0-9]* report_trunk_skew" \
        env CHECK_COMMANDS_FILES="$out/commands/cts.tcl $root/flow/setup.tcl" $OPENROAD "$root/scripts/check_commands.tcl" ;;
    reset_gate)
      mkdir -p "$out/rtl_gate"
      cp "$root"/rtl/*.v "$out/rtl_gate/"
      fault pixel_gate_reset "$root/rtl/out_buffer.v" "$out/rtl_gate/out_buffer.v" || { miss $case "no faulty RTL"; continue; }
      expect $case "closed in reset" env FOUR_STATE_SIM="$FOUR_STATE_SIM" RTL_DIR="$out/rtl_gate" OUT_DIR="$out/reset_gate" \
        "$root/tests/reset_x/run.sh" ;;
    discard)
      mkdir -p "$out/rtl_dead"
      cp "$root"/rtl/*.v "$out/rtl_dead/"
      fault dead_word "$root/rtl/row_writer.v" "$out/rtl_dead/row_writer.v" || { miss $case "no faulty RTL"; continue; }
      expect $case "discard: prove FAILED" env RTL_DIR="$out/rtl_dead" OUT_DIR="$out/discard" "$root/tests/discard/run.sh" ;;
    slot_claim)
      mkdir -p "$out/rtl_claim"
      cp "$root"/rtl/*.v "$out/rtl_claim/"
      fault claim_owned "$root/rtl/row_writer.v" "$out/rtl_claim/row_writer.v" || { miss $case "no faulty RTL"; continue; }
      expect $case "claimed its slot again" env BENCH_SIM="$BENCH_SIM" RTL_DIR="$out/rtl_claim" OUT_DIR="$out/slot_claims" \
        RUNS=test=framing "$root/tests/slot_claims/run.sh" ;;
    conflict_full)
      # Give the mutant to both proofs of the check, so that every failed assertion comes from it
      mkdir -p "$out/rtl_full"
      cp "$root"/rtl/*.v "$out/rtl_full/"
      fault conflict_full_bit "$root/rtl/apb_regs.v" "$out/rtl_full/apb_regs.v" || { miss $case "no faulty RTL"; continue; }
      mutant=$(cd "$out/rtl_full" && pwd)/apb_regs.v
      expect $case "Assert failed in apb_regs_counters: conflict.held_full" env RTL_DIR="$out/rtl_full" \
        WRAPPING_REGS="$mutant" OUT_DIR="$out/counters_full" "$root/tests/counters/run.sh" ;;
    counters_wrap)
      mkdir -p "$out/rtl_wrap"
      cp "$root"/rtl/*.v "$out/rtl_wrap/"
      cp "$root/rtl/release_1_1/apb_regs.v" "$out/rtl_wrap/" || { miss $case "no release 1.1 register file"; continue; }
      expect $case "STALL_COUNT wrapped" env BENCH_SIM="$BENCH_SIM" RTL_DIR="$out/rtl_wrap" OUT_DIR="$out/counters" \
        "$root/tests/counters_sim/run.sh" ;;
    views_pin_moved)
      fault pin_moved "$handoff/$design.lef" "$out/pin_moved.lef" || { miss $case "no faulty LEF"; continue; }
      expect $case "FAIL pin m_axis_tvalid (output_stream) is on the west side" check_views --no-timing --lef "$out/pin_moved.lef" ;;
    views_pin_missing)
      fault pin_missing "$handoff/$design.lef" "$out/pin_missing.lef" || { miss $case "no faulty LEF"; continue; }
      expect $case "FAIL port clk has no pin in the LEF" check_views --no-timing --lef "$out/pin_missing.lef" ;;
    views_pin_layer)
      fault pin_layer "$handoff/$design.lef" "$out/pin_layer.lef" || { miss $case "no faulty LEF"; continue; }
      expect $case "FAIL pin scan_en (test) is on layer M4" check_views --no-timing --lef "$out/pin_layer.lef" ;;
    views_lib_port)
      fault lib_port "$handoff/${design}_tt.lib" "$out/lib_port.lib" || { miss $case "no faulty model"; continue; }
      expect $case "FAIL tt: port m_axis_tlast of the netlist is missing from the model" \
        check_views --no-timing --modes func --corners tt --lib "tt=$out/lib_port.lib" ;;
    views_lib_c2o)
      fault lib_c2o "$handoff/${design}_ss.lib" "$out/lib_c2o.lib" || { miss $case "no faulty model"; continue; }
      expect $case "FAIL ss: clock-to-output m_axis_tvalid (late, rise, from clk)" \
        check_views --modes func --corners ss --lib "ss=$out/lib_c2o.lib" ;;
    views_shift_c2o)
      fault shift_c2o "$handoff/${design}_shift_ss.lib" "$out/shift_c2o.lib" || { miss $case "no faulty model"; continue; }
      expect $case "FAIL shift_ss: clock-to-output scan_out\[0\] (late, rise, from clk)" \
        check_views --modes shift --corners ss --lib "shift_ss=$out/shift_c2o.lib" ;;
    spares_input_open)
      fault spare_input_open "$build/final/$design.def" "$out/spare_open.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL spare inputs floating: 1, such as spare_c[0-9]*_nand2_0/B" \
        env BUILD_DIR="$build" SPARE_REPORT_DEF="$out/spare_open.def" SPARE_REPORT="$out/spare_open.txt" \
        $PNR "$root/scripts/spare_report.tcl" ;;
    targets_spare_gate)
      fault spare_gate_clocks "$build/final/$design.def" "$out/spare_gate.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL gate spare_c[0-9]*_icg_0: ENA is tied or open" \
        env BUILD_DIR="$build" TARGETS_DEF="$out/spare_gate.def" $PNR "$root/scripts/design_targets.tcl" ;;
    scan_spare_chained)
      fault spare_on_chain "$build/final/$design.v" "$out/spare_chain.v" || { miss $case "no faulty netlist"; continue; }
      expect $case "ERROR spare flop spare_c[0-9]*_dff_0 is on chain" env SCAN_SIM="$SCAN_SIM" NETLIST="$out/spare_chain.v" \
        OUT_DIR="$out/spare_chain" STITCH_LOG="$build/logs/place.log" "$root/tests/scan/run.sh" ;;
    lane_path_missing)
      expect $case "FAIL no register g_lane\[7\].u_lane.vertical_rows\[65\] in the layout" \
        env BUILD_DIR="$build" LANE_PATH_FROM="g_lane[7].u_lane.vertical_rows[65]" LANE_PATHS_REPORT="$out/lane_paths.txt" \
        $PNR "$root/scripts/lane_paths.tcl" ;;
    masks_rectangle)
      mkdir -p "$out/masks"
      fault gds_rectangle "$build/final/$design.gds" "$out/masks/$design.gds" || { miss $case "no faulty GDS"; continue; }
      expect $case "FAIL M5 drawing changed, outside the allowed layers" python3 "$root/scripts/mask_diff.py" \
        "$build/final/$design.gds" "$out/masks/$design.gds" --layers M4,M5,M6 --allowed M4,M6 --metal-only
      rm -f "$out/masks/$design.gds" ;;
    gds_byte)
      fault gds_byte "$build/final/$design.gds" "$out/gds_byte.gds" || { miss $case "no faulty GDS"; continue; }
      expect $case "FAIL record [0-9,]* differs" python3 "$root/scripts/gds_same.py" "$build/final/$design.gds" "$out/gds_byte.gds"
      rm -f "$out/gds_byte.gds" ;;
    fix_paths_tight)
      sed 's/^create_clock -name clk -period 740.7 /create_clock -name clk -period 250 /' "$root/constraints/func.sdc" > "$out/fix_paths.sdc"
      expect $case "FAIL 2 paths miss" env BUILD_DIR="$build" FIX_PATHS_SDC="$out/fix_paths.sdc" FIX_PATHS_LABEL=fault \
        $PNR "$root/scripts/fix_paths.tcl" ;;
    spares_used_tied)
      fault spare_used_tied "$build/final/$design.def" "$out/spare_tied.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL used spare spare_c[0-9]*_nand2_0 input B still on tie net" \
        env BUILD_DIR="$build" SPARE_REPORT_DEF="$out/spare_tied.def" SPARE_REPORT="$out/spare_tied.txt" \
        $PNR "$root/scripts/spare_report.tcl" ;;
    spares_used_open)
      fault spare_used_open "$build/final/$design.def" "$out/spare_used_open.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL used spare spare_c[0-9]*_nand2_0 output Y drives no load" \
        env BUILD_DIR="$build" SPARE_REPORT_DEF="$out/spare_used_open.def" SPARE_REPORT="$out/spare_used_open.txt" \
        $PNR "$root/scripts/spare_report.tcl" ;;
    targets_spare_used_gate)
      fault spare_gate_used "$build/final/$design.def" "$out/spare_gate_used.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL gate spare_c[0-9]*_icg_0: SE is not on scan_en" \
        env BUILD_DIR="$build" TARGETS_DEF="$out/spare_gate_used.def" $PNR "$root/scripts/design_targets.tcl" ;;
    floorplan_spare_used)
      mkdir -p "$out/spare_used/place"
      ln -sfn "$build/floorplan" "$out/spare_used/floorplan"
      fault spare_flop_used "$build/place/$design.def" "$out/spare_used/place/$design.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL  every flop but the reset synchronizers, used spares included (1), is a scan flop spare_c0_dff_0" \
        env BUILD_DIR="$out/spare_used" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    scan_spare_used)
      fault spare_flop_used_netlist "$build/final/$design.v" "$out/spare_used.v" || { miss $case "no faulty netlist"; continue; }
      expect $case "ERROR used spare flop spare_c[0-9]*_dff_0 is on no chain" env SCAN_SIM="$SCAN_SIM" NETLIST="$out/spare_used.v" \
        OUT_DIR="$out/spare_used_scan" STITCH_LOG="$build/logs/place.log" "$root/tests/scan/run.sh" ;;
    revc_scan_spare_off_chain)
      fault spare_off_chain_netlist "$build/final/$design.v" "$out/spare_off_chain.v" || { miss $case "no faulty netlist"; continue; }
      expect $case "ERROR unused spare flop spare_c[0-9]*_dff_[0-9]* is on no chain" env FLOW_REVISION=$respin SCAN_SIM="$SCAN_SIM" \
        NETLIST="$out/spare_off_chain.v" OUT_DIR="$out/spare_off_chain_scan" STITCH_LOG="$build/logs/place.log" "$root/tests/scan/run.sh" ;;
    revc_floorplan_spare_off_chain)
      mkdir -p "$out/spare_off_chain/place"
      ln -sfn "$build/floorplan" "$out/spare_off_chain/floorplan"
      fault spare_off_chain "$build/place/$design.def" "$out/spare_off_chain/place/$design.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL  every unused spare flop is on a chain" \
        env FLOW_REVISION=$respin BUILD_DIR="$out/spare_off_chain" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    revc_spares_off_chain)
      fault spare_off_chain "$build/final/$design.def" "$out/spare_off_chain.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL spare scan pins off the chains: 1, such as spare_c[0-9]*_dff_[0-9]*/SI" \
        env FLOW_REVISION=$respin BUILD_DIR="$build" SPARE_REPORT_DEF="$out/spare_off_chain.def" SPARE_REPORT="$out/spare_off_chain.txt" \
        SPARE_REPORT_SDC="$respin_sdc/func.sdc" $PNR "$root/scripts/spare_report.tcl" ;;
    revc_targets_spare_off_chain)
      fault spare_off_chain "$build/final/$design.def" "$out/spare_off_chain_targets.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL spare flop spare_c[0-9]*_dff_[0-9]*: SI is not on a chain" \
        env FLOW_REVISION=$respin BUILD_DIR="$build" TARGETS_DEF="$out/spare_off_chain_targets.def" \
        TARGETS_SDC="$respin_sdc/func.sdc" $PNR "$root/scripts/design_targets.tcl" ;;
    revc_targets_macro_clock)
      fault macro_clock_buffer "$build/final/$design.def" "$out/macro_clock.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL the clock pin of g_bank.0..u_bank.u_macro is not driven by a clock gate" \
        env FLOW_REVISION=$respin BUILD_DIR="$build" TARGETS_DEF="$out/macro_clock.def" \
        TARGETS_SDC="$respin_sdc/func.sdc" $PNR "$root/scripts/design_targets.tcl" ;;
    revc_floorplan_pin_moved)
      mkdir -p "$out/pin_shifted/place"
      ln -sfn "$build/floorplan" "$out/pin_shifted/floorplan"
      fault pin_shifted "$build/place/$design.def" "$out/pin_shifted/place/$design.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL  all [0-9]* signal pins have the shapes of b1_pins.def m_axis_tvalid" \
        env FLOW_REVISION=$respin BUILD_DIR="$out/pin_shifted" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    l4_floorplan_pin_order)
      mkdir -p "$out/pins_swapped/place"
      ln -sfn "$build/floorplan" "$out/pins_swapped/floorplan"
      fault pins_swapped "$build/place/$design.def" "$out/pins_swapped/place/$design.def" || { miss $case "no faulty DEF"; continue; }
      expect $case "FAIL  every signal pin on fix B1's edge and in its order along it .* west" \
        env FLOW_REVISION=l4 BUILD_DIR="$out/pins_swapped" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    l4_floorplan_origin)
      expect $case "FAIL  core from (2.754, 2.160) um, fixed as (2.808, 2.160)" \
        env FLOW_REVISION=l4 BUILD_DIR="$build" FROZEN_CORE_ORIGIN="2.808 2.160" $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    l4_floorplan_outline)
      expect $case "FAIL  die 252.288 x 157.680 um, fixed at RTL freeze as 266.112 x 166.320" \
        env FLOW_REVISION=l4 BUILD_DIR="$build" FROZEN_OUTLINE="266.112 166.320 259.416 162.000" \
        $OPENROAD "$root/scripts/check_floorplan.tcl" ;;
    releases_check)
      awk '!/^#/ && !done { $1 = "0000000000000000000000000000000000000000000000000000000000000000"; done = 1 } { print }' \
        "$root/runs/releases_c_d.sha256" > "$out/releases_c_d.sha256"
      expect $case "releases-check: FAIL" make -s -C "$root" releases-check RELEASE_SUMS="$out/releases_c_d.sha256" ;;
    revc_lef_pins)
      fault pin_moved "$build/final/$design.lef" "$out/pin_moved_revc.lef" || { miss $case "no faulty LEF"; continue; }
      expect $case "lef-pins: FAIL" python3 "$root/scripts/lef_pins.py" "$build/final/$design.lef" "$out/pin_moved_revc.lef" ;;
    revc_pin_view)
      fault pin_shifted "$root/signoff/revc/b1_pins.def" "$out/b1_pins.def" || { miss $case "no faulty pin view"; continue; }
      expect $case "revc-check-pin-view: FAIL" make -s -C "$root" revc-check-pin-view REVC_PIN_VIEW="$out/b1_pins.def" \
        ${REVC_PIN_SOURCE:+REVC_PIN_SOURCE="$REVC_PIN_SOURCE"} ;;
    revd_clocks_slew)
      mkdir -p "$out/slew_sdc"
      for mode in func shift; do
        sed 's/-clock_path 60 /-clock_path 20 /' "$respin_sdc/$mode.sdc" > "$out/slew_sdc/$mode.sdc"
      done
      expect $case "FAIL clk slew over 20" env BUILD_DIR="$build" CLOCK_REPORT_SDC_DIR="$out/slew_sdc" \
        CLOCK_REPORT_SLEW_LIMIT=required CLOCK_REPORT_MODE=func CLOCK_REPORT_CORNER=ss $PNR "$root/scripts/clock_report.tcl" ;;
    revd_clocks_no_limit)
      mkdir -p "$out/no_limit_sdc"
      for mode in func shift; do
        grep -v -- '-clock_path' "$respin_sdc/$mode.sdc" > "$out/no_limit_sdc/$mode.sdc"
      done
      expect $case "FAIL clk has no clock-path transition limit" env BUILD_DIR="$build" CLOCK_REPORT_SDC_DIR="$out/no_limit_sdc" \
        CLOCK_REPORT_SLEW_LIMIT=required CLOCK_REPORT_MODE=shift CLOCK_REPORT_CORNER=ff $PNR "$root/scripts/clock_report.tcl" ;;
    revd_sdc_new_budget)
      # A port budget added to revision A's functional constraints at the old clock's 296 ps
      mkdir -p "$out/sdc_budget"
      { cat "$root/constraints/func.sdc"
        echo 'set_output_delay {*}$clk_outside -max 296 [get_ports m_axis_tlast]'; } > "$out/sdc_budget/func.sdc"
      expect $case "holds a clk budget with no revision D share" \
        tclsh "$root/scripts/revd_sdc.tcl" "$out/sdc_budget/func.sdc" "$out/sdc_budget/revd_func.sdc" ;;
    *)
      echo "selftest: unknown case $case"
      failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
