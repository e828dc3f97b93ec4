#!/bin/sh
# Every check fails on its bad input, passes on its good one and cannot run without its input

cd "$(dirname "$0")/.." || exit 2
cases=tests/cases/checks
work=build/checks/selftest
mkdir -p "$work" || exit 2
passed=0
failed=0

# expect CODE COMMAND..., and with $wanted_line set the output must hold that text too
wanted_line=
expect() {
  wanted=$1
  shift
  "$@" > "$work/run.log" 2>&1
  code=$?
  verdict=$(tail -n 1 "$work/run.log")
  if [ "$code" -ne "$wanted" ]; then
    failed=$((failed + 1))
    echo "WRONG  exit $code, wanted $wanted: $*"
    tail -n 5 "$work/run.log"
  elif [ -n "$wanted_line" ] && ! grep -qF -- "$wanted_line" "$work/run.log"; then
    failed=$((failed + 1))
    echo "WRONG  no line holds '$wanted_line': $*"
    tail -n 5 "$work/run.log"
  else
    passed=$((passed + 1))
    echo "ok     exit $code  $verdict"
  fi
}

expect_line() {
  wanted_line=$1
  shift
  expect "$@"
  wanted_line=
}

# floorplan and scan targets
python3 "$cases/floorplan_good_def.py" > "$work/floorplan_good.def" || exit 2
expect 1 python3 checks/floorplan_targets.py "$cases/floorplan_bad.def" "$cases/floorplan_bad_config.mk"
expect 0 python3 checks/floorplan_targets.py "$work/floorplan_good.def" "$cases/floorplan_good_config.mk"
expect 2 python3 checks/floorplan_targets.py "$work/missing.def" "$cases/floorplan_good_config.mk"
expect 1 python3 checks/floorplan_targets.py "$work/floorplan_good.def" "$cases/floorplan_good_config.mk" --pending "$cases/pending_met"

# a grade's settings that start from another file's
expect_line "routing        M2 to M9" 1 \
  python3 checks/floorplan_targets.py "$work/floorplan_good.def" "$cases/floorplan_grade_bad_config.mk"
expect 0 python3 checks/floorplan_targets.py "$work/floorplan_good.def" "$cases/floorplan_grade_good_config.mk"

# a level's own outline targets: the compact outline of release 1.5, its halos counted as occupied
python3 "$cases/floorplan_good_def.py" --compact > "$work/floorplan_compact.def" || exit 2
python3 "$cases/floorplan_good_def.py" --compact --datapath-density 0.75 > "$work/floorplan_compact_dense.def" || exit 2
expect_line "band 48.0-95%  64.5% of the area free of macros and halos (at most 68%)" 0 \
  python3 checks/floorplan_targets.py "$work/floorplan_compact.def" "$cases/floorplan_compact_config.mk"
expect_line "band 48.0-95%  74.1% of the area free of macros and halos (at most 68%), 74.1% with macros   FAIL" 1 \
  python3 checks/floorplan_targets.py "$work/floorplan_compact_dense.def" "$cases/floorplan_compact_config.mk"
expect_line "east-west to north-south 3.599 (4 within 5%)   FAIL" 1 \
  python3 checks/floorplan_targets.py "$work/floorplan_compact.def" "$cases/floorplan_good_config.mk"
expect_line "has no HALO in the DEF" 2 \
  python3 checks/floorplan_targets.py "$work/floorplan_good.def" "$cases/floorplan_compact_config.mk"
expect_line "is not a rising list of percentages" 2 \
  python3 checks/floorplan_targets.py "$work/floorplan_compact.def" "$cases/floorplan_compact_config.mk" \
  --band-edges 0 50 40 100

# spare flops: unused ones are left out, a used one is chained, a flop in no chain still fails
for variant in "spares" "spares_used --used" "spares_missed --loose-flop" "spares_hung --hung-spare-flop" \
    "spares_no_xor2 --drop spare_g01_xor2_0" "spares_misnamed --rename spare_g02_nand2_3 spare_g2_nand2_3"; do
  set -- $variant
  name=$1
  shift
  python3 "$cases/floorplan_good_def.py" --spare-groups 3 "$@" > "$work/floorplan_$name.def" || exit 2
done
expect_line "483 SDFH, 480 in chains, 3 unused spares left out" 0 \
  python3 checks/floorplan_targets.py "$work/floorplan_spares.def" "$cases/floorplan_good_config.mk"
expect_line "483 SDFH, 481 in chains, 2 unused spares left out" 0 \
  python3 checks/floorplan_targets.py "$work/floorplan_spares_used.def" "$cases/floorplan_good_config.mk"
expect_line "1 not chained, first u_datapath.missed_reg   FAIL" 1 \
  python3 checks/floorplan_targets.py "$work/floorplan_spares_missed.def" "$cases/floorplan_good_config.mk"
expect_line "1 not chained, first spare_g00_sdfh_0   FAIL" 1 \
  python3 checks/floorplan_targets.py "$work/floorplan_spares_hung.def" "$cases/floorplan_good_config.mk"

# spare list for the hand-off
expect_line "3 groups, 51 spares, 2 used" 0 \
  python3 flow/spare_list.py "$work/floorplan_spares_used.def" "$work/spares.csv"
expect_line "group g01 has 0 xor2, the plan 1" 1 \
  python3 flow/spare_list.py "$work/floorplan_spares_no_xor2.def" "$work/spares.csv"
expect_line "spare_g2_nand2_3 is not spare_<group>_<kind>_<index>" 1 \
  python3 flow/spare_list.py "$work/floorplan_spares_misnamed.def" "$work/spares.csv"
expect_line "holds no spare cell" 1 python3 flow/spare_list.py "$work/floorplan_good.def" "$work/spares.csv"
expect 2 python3 flow/spare_list.py "$work/missing.def" "$work/spares.csv"

# hold buffers and threshold voltages
expect 1 python3 checks/hold_buffers.py "$cases/hold_buffers_bad.def"
expect 0 python3 checks/hold_buffers.py "$cases/hold_buffers_good.def"
expect 2 python3 checks/hold_buffers.py "$work/missing.def"
expect 1 python3 checks/vt_share.py "$cases/vt_share_bad.v"
expect 0 python3 checks/vt_share.py "$cases/vt_share_good.v"
expect 2 python3 checks/vt_share.py "$work/missing.v"
expect_line "51 cells (spare_*), 5.38 um2, left out of the hold buffers" 0 \
  python3 checks/hold_buffers.py "$work/floorplan_spares.def"
expect_line "51 (spare_*, 51 _R) are counted as cells" 0 python3 checks/vt_share.py "$work/floorplan_spares.def"

# sample outputs straight from flops
expect 1 python3 checks/output_flops.py "$cases/output_flops_bad.v"
expect 0 python3 checks/output_flops.py "$cases/output_flops_good.v"
expect 2 python3 checks/output_flops.py "$work/missing.v"

# clock tree and trap loop in timing sessions
timing="$cases/timing.spef --func-sdc $cases/timing_func.sdc --shift-sdc $cases/timing_shift.sdc"
expect 1 python3 checks/clock_tree.py "$cases/timing_bad.v" $timing --offsets "$cases/clock_offsets_bad.csv"
expect 0 python3 checks/clock_tree.py "$cases/timing_good.v" $timing --offsets "$cases/clock_offsets_good.csv"
expect 2 python3 checks/clock_tree.py "$cases/timing_good.v" $timing --offsets "$work/missing.csv"
expect_line "scan_clk misses 1 scan flops, first r4" 1 \
  python3 checks/clock_tree.py "$cases/timing_spares_bad.v" $timing --offsets "$cases/clock_offsets_good.csv"
expect_line "1 unused spare flops left out" 0 \
  python3 checks/clock_tree.py "$cases/timing_spares_good.v" $timing --offsets "$cases/clock_offsets_good.csv"
expect 1 python3 flow/compare_offsets.py "$cases/offsets_committed_stale.csv" "$cases/offsets_generated.csv"
expect 0 python3 flow/compare_offsets.py "$cases/offsets_generated.csv" "$cases/offsets_generated.csv"
expect 2 python3 flow/compare_offsets.py "$work/missing.csv" "$cases/offsets_generated.csv"
expect 1 python3 checks/trap_loop.py "$cases/timing_good.v" "$cases/timing.spef" --sdc "$cases/trap_loop_bad.sdc"
expect 0 python3 checks/trap_loop.py "$cases/timing_good.v" "$cases/timing.spef" --sdc "$cases/timing_func.sdc"
expect 0 python3 checks/trap_loop.py "$cases/timing_spares_good.v" "$cases/timing.spef" --sdc "$cases/timing_func.sdc"
expect 2 python3 checks/trap_loop.py "$cases/timing_good.v" "$cases/timing.spef" --sdc "$cases/timing_func.sdc" \
  --registers "*no_such_register*"

# hold paths of the shift mode behind a clock gate
expect 1 python3 checks/shift_timing.py "$cases/shift_timing.v" --sdc "$cases/shift_timing_bad.sdc"
expect 0 python3 checks/shift_timing.py "$cases/shift_timing.v" --sdc "$cases/shift_timing_good.sdc"
expect 2 python3 checks/shift_timing.py "$work/missing.v" --sdc "$cases/shift_timing_good.sdc"

# simulations
expect 1 python3 checks/scan_shift.py "$cases/scan_shift_bad.v" "$cases/scan_chains.csv"
expect 0 python3 checks/scan_shift.py "$cases/scan_shift_good.v" "$cases/scan_chains.csv"
expect 2 python3 checks/scan_shift.py "$cases/scan_shift_good.v" "$work/missing.csv"
expect_line "1 unused spare flops (spare_*, clock tied) are in no chain" 0 \
  python3 checks/scan_shift.py "$cases/scan_shift_spares.v" "$cases/scan_chains_spares.csv"
expect_line "shifts through 3 flops, inverted; the report gives 2 flops   FAIL" 1 \
  python3 checks/scan_shift.py "$cases/scan_shift_spares.v" "$cases/scan_chains.csv"
expect 1 sh checks/four_state.sh "$cases/four_state_bad.sv"
expect 0 sh checks/four_state.sh "$cases/four_state_good.sv"
expect 2 sh checks/four_state.sh "$work/missing.sv"
expect 1 sh checks/four_state.sh --netlist "$cases/four_state_netlist_bad.v" sim/fakeregfile_64x64.sv
expect 0 sh checks/four_state.sh --netlist "$cases/four_state_netlist_good.v" sim/fakeregfile_64x64.sv
expect 2 sh checks/four_state.sh --netlist "$work/missing.v" sim/fakeregfile_64x64.sv

# bench runs that must see both clears of every reset synchronizer
expect 1 sh checks/bench_run.sh --patch tests/cases/bench/pins_between_edges.patch +test=handshake_reset
expect 0 sh checks/bench_run.sh +test=handshake_reset
expect 2 sh checks/bench_run.sh --patch "$work/missing.patch" +test=handshake_reset

# the bench's scan shift run with the design's assertions fails on the sources of releases 1.0, 1.1,
# 1.2.1 and 1.4 with the shift mode's assertion mend taken back, and cannot run without its design
expect_line "bench_run: FAIL +test=scan_shift +seed=1" 1 \
  sh checks/bench_run.sh --unpatch eco/shift_assertions_rtl.patch +test=scan_shift +seed=1
expect_line "bench_run: FAIL +test=scan_shift +seed=1" 1 \
  sh checks/bench_run.sh --design eco/design.json --unpatch eco/shift_assertions_trap_decay_rtl.patch \
  +test=scan_shift +seed=1
expect_line "bench_run: FAIL +test=scan_shift +seed=1" 1 \
  sh checks/bench_run.sh --design eco/trap_readback_design.json \
  --unpatch eco/shift_assertions_trap_readback_rtl.patch +test=scan_shift +seed=1
expect_line "bench_run: FAIL +test=scan_shift +seed=1" 1 \
  sh checks/bench_run.sh --design eco/gated_tables_design.json \
  --unpatch eco/shift_assertions_trap_readback_rtl.patch +test=scan_shift +seed=1
expect 2 sh checks/bench_run.sh --design "$work/missing.json" +test=scan_shift +seed=1

# the bench's clk_dpd at exactly the period asked: a period off the 1 ps grid is refused, the old
# generation (toggles every period_ns / 2, 834 ps at 0.833 ns) fails the edge check, and with the edge
# check off it fails the period measured over the run
expect_line "bench: clk_dpd period 0.833500 ns is not a whole number of ps of at least 2" 1 \
  sh checks/bench_run.sh +test=workload +period_ns=0.8335
expect_line "bench: clk_dpd rising edge 0 at 417 ps, 416 ps expected" 1 \
  sh checks/bench_run.sh --patch tests/cases/bench/old_clock_generation.patch +test=commit +period_ns=0.833
expect_line "bench: clk_dpd ran 7515174 ps over 9011 cycles, 7506163 ps expected" 1 \
  sh checks/bench_run.sh --patch tests/cases/bench/old_clock_without_edge_check.patch +test=workload +period_ns=0.833
expect_line "bench_run: PASS +test=commit +period_ns=0.833" 0 sh checks/bench_run.sh +test=commit +period_ns=0.833

# the output unit's rounding edges next to both saturation limits, which the bench's runs do not all
# reach; the bad inputs move each limit by 16
expect 0 sh checks/round_saturate.sh
expect_line "ERROR I lane: sum 33537536 gave 32767, 32752 expected" 1 \
  sh checks/round_saturate.sh --patch tests/cases/round_saturate/threshold_32751.patch
expect_line "ERROR I lane: sum -33539072 gave -32768, -32753 expected" 1 \
  sh checks/round_saturate.sh --patch tests/cases/round_saturate/threshold_minus_32752.patch
expect 2 sh checks/round_saturate.sh --patch "$work/missing.patch"

# gated table clocks: edge counts on the workload, a compare stuck at "differs", a read gate without the valid
expect_line "GATED EDGES PASS rtl passes" 0 sh checks/gated_edges.sh
expect_line "FAIL (b) branch 0 lane 0: 2517 rclk edges in the traffic phase, its own valids and addresses give 2170" 1 \
  sh checks/gated_edges.sh --patch tests/cases/gated_tables/compare_always_differs.patch
expect_line "FAIL (a) branch 3 lane 1: 5400 rclk edges in the load phase, none allowed" 1 \
  sh checks/gated_edges.sh --patch tests/cases/gated_tables/valid_gate_removed.patch
# the two control mutants of the sign-off that the bench cannot see, read_last stuck at 0
expect_line "FAIL (b) branch 2 lane 1: 2517 rclk edges in the traffic phase, its own valids and addresses give 2184" 1 \
  sh checks/gated_edges.sh --patch tests/cases/gated_tables/read_last_stuck_low.patch
expect 2 sh checks/gated_edges.sh --netlist "$work/missing.v"
expect 2 sh checks/gated_edges.sh --source "$work/missing_sources"

# release 1.4 in lockstep with release 1.2.1, and a read gate that compares across a gap
expect 0 sh checks/gated_lockstep.sh
expect_line "GATED LOCKSTEP FAIL short form, seed 1 2 3: MISMATCH at" 1 \
  sh checks/gated_lockstep.sh --patch tests/cases/gated_tables/compare_across_gap.patch
expect 2 sh checks/gated_lockstep.sh "$work/missing"

# timing ECO that changed nothing
eco_cases=tests/cases/eco
python3 "$eco_cases/layouts.py" "$work/eco" || exit 2
expect 0 python3 checks/eco_unchanged.py "$eco_cases/summary_unchanged.txt" "$work/eco/start" "$work/eco/same"
expect 1 python3 checks/eco_unchanged.py "$eco_cases/summary_unchanged.txt" "$work/eco/start" "$work/eco/moved"
expect 1 python3 checks/eco_unchanged.py "$eco_cases/summary_unchanged.txt" "$work/eco/start" "$work/eco/shape"
expect 0 python3 checks/eco_unchanged.py "$eco_cases/summary_unchanged.txt" "$work/eco/start" "$work/eco/renumbered"
expect 1 python3 checks/eco_unchanged.py "$eco_cases/summary_unchanged.txt" "$work/eco/start" "$work/eco/parasitic"
expect 0 python3 checks/eco_unchanged.py "$eco_cases/summary_changed.txt" "$work/eco/start" "$work/eco/moved"
expect 1 python3 checks/eco_unchanged.py --no-change "$eco_cases/summary_changed.txt" "$work/eco/start" "$work/eco/moved"
expect 0 python3 checks/eco_unchanged.py --no-change "$eco_cases/summary_unchanged.txt" "$work/eco/start" "$work/eco/same"
expect 2 python3 checks/eco_unchanged.py "$eco_cases/summary_incomplete.txt" "$work/eco/start" "$work/eco/same"
expect 2 python3 checks/eco_unchanged.py "$eco_cases/summary_unchanged.txt" "$work/eco/start" "$work/missing"

# abstract of a grade against the released one
lefs=tests/cases/drop_in
expect_line "obstructions   not compared" 0 python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/good.lef"
expect_line "pin apb_paddr[3] moved: M4 (0 31.968 0.084 31.992) -> M4 (0 32.160 0.084 32.184)" 1 \
  python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/pin_moved.lef"
expect_line "pin apb_paddr[3] is missing" 1 python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/pin_renamed.lef"
expect_line "pin apb_addr[3] is extra" 1 python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/pin_renamed.lef"
expect_line "SIZE 232.200 BY 58.050 -> 232.200 BY 60.480" 1 \
  python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/size_changed.lef"
expect_line "VSS changed: M9 (4.280 0 5.880 58.050) -> M9 (4.320 0 5.920 58.050)" 1 \
  python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/vss_moved.lef"
expect_line "pin dac_valid DIRECTION OUTPUT -> INOUT" 1 \
  python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/pin_direction.lef"
expect 2 python3 checks/drop_in.py "$lefs/reference.lef" "$work/missing.lef"
expect 2 python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/unparsed.lef"
expect 2 python3 checks/drop_in.py "$lefs/unparsed.lef" "$lefs/reference.lef"
expect 2 python3 checks/drop_in.py "$lefs/reference.lef" "$lefs/no_macro.lef"

# routing demand through the macro columns, where the crowded guides put 500 nets on M4 across the first
# column against its 468
columns=$work/columns
python3 tests/cases/columns/make_case.py "$columns" || exit 2
expect_line "column 1       M2 100 of 504, M4 100 of 468, M6 100 of 735" 0 \
  python3 checks/column_demand.py "$columns/layout.def" "$columns/route.guide" tests/cases/columns/config.mk
expect_line "column 1       M2 100 of 504, M4 500 of 468, M6 100 of 735" 1 \
  python3 checks/column_demand.py "$columns/layout.def" "$columns/crowded.guide" tests/cases/columns/config.mk
expect 2 python3 checks/column_demand.py "$columns/layout.def" "$columns/unparsed.guide" tests/cases/columns/config.mk
expect 2 python3 checks/column_demand.py "$columns/layout.def" "$columns/missing.guide" tests/cases/columns/config.mk

# a shorter outline against the released one: rows, site grid, pins, and the east pins on the new edge
abutment=$work/abutment
python3 tests/cases/abutment/make_case.py "$abutment" || exit 2
expect 0 python3 checks/abutment.py "$abutment/reference.lef" "$abutment/reference.def" \
  "$abutment/reference.lef" "$abutment/reference.def"
expect_line "2 east pins moved by -23.274 um" 0 python3 checks/abutment.py \
  "$abutment/reference.lef" "$abutment/reference.def" "$abutment/compact.lef" "$abutment/compact.def"
expect_line "pin apb_paddr[3] (west) wants M4 (0 31.968 0.084 31.992), has M4 (0 32.160 0.084 32.184)" 1 \
  python3 checks/abutment.py "$abutment/reference.lef" "$abutment/reference.def" "$abutment/pin_moved.lef" \
  "$abutment/compact.def"
expect_line "a row at y 56.970 that the reference does not have" 1 python3 checks/abutment.py \
  "$abutment/reference.lef" "$abutment/reference.def" "$abutment/taller.lef" "$abutment/taller.def"
expect_line "pin dac_valid (east) wants M4 (208.842 30.144 208.926 30.168)" 1 python3 checks/abutment.py \
  "$abutment/reference.lef" "$abutment/reference.def" "$abutment/east_stayed.lef" "$abutment/compact.def"
expect_line "candidate: pin apb_pslverr on the north edge" 1 python3 checks/abutment.py \
  "$abutment/reference.lef" "$abutment/reference.def" "$abutment/north_pin.lef" "$abutment/compact.def"
expect 2 python3 checks/abutment.py "$abutment/reference.lef" "$abutment/reference.def" \
  "$abutment/compact.lef" "$abutment/missing.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
