#!/bin/bash
# Usage: tests/clock/root_buffer_trial.sh [WORK_DIR]
# Builds the core tree with an sg13g2_buf_8 root in a copy of the committed sources,
# in two ways, and runs the routed requirement 8 check on each and on release 1.0.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/analyses/root_buffer}
release=$root/build/ssu
helper=$root/tests/clock/root_buffer.py
cell=sg13g2_buf_8
methods="option swap"
corners="slow fast"
offsets="0.011 1.830 3.648 5.466 7.284 9.102 10.920 12.738"
contract_delays="0.5 1.0 3.0"
sweep_delays=$(seq -f %.2f 0 0.05 2.0)
jobs=4

fail() {
  echo "root buffer trial: FAIL, $1"
  exit 1
}

outcome() {
  echo "OUTCOME $*" | tee -a "$work/outcome.txt"
}

# FOLDERS
# The trial never writes into the release build, whichever folder it is given.
work=$(realpath -m "$work")
release_real=$(realpath -e "$release") || fail "no release build $release"
case "$work/" in
  "$release_real/"*) fail "$work lies inside the release build" ;;
esac
case "$release_real/" in
  "$work/"*) fail "$work holds the release build" ;;
esac
for file in final/ssu.v placed.def handoff/ssu_slow.spef handoff/ssu_fast.spef reports/cts.rpt; do
  [ -s "$release/$file" ] || fail "no $release/$file"
done
mkdir -p "$work"
rm -rf "$work/source" "$work/release" "$work/bench" "$work/outcome.txt"
for method in $methods; do
  rm -rf "${work:?}/$method"
done
mkdir -p "$work/source" "$work/release" "$work/bench"
started=$(date +%s)

# COMMITTED SOURCES
# The committed build link points at the release build, so it is left out of the copy.
commit=$(git -C "$root" rev-parse --verify HEAD) || fail "no commit in $root"
git -C "$root" archive --format=tar HEAD | tar -x -C "$work/source" --exclude=build \
  || fail "copy of $commit failed"
[ ! -e "$work/source/build" ] || fail "the copy holds a build folder"
outcome "sources: commit $commit"

python3 "$helper" bench "$work/source/tests/clock/tb_rate_switch.sv" "$work/bench/tb_rate_switch.sv" \
  >"$work/bench/bench.log" || { cat "$work/bench/bench.log"; fail "no testbench variant"; }

# SIMULATION STEPS
# A run counts as run when its testbench reached its end or its own time-out.
finished() {
  local log
  for log in "$@"; do
    grep -qE '^(rate switch at offset|CHECK timeout FAIL)' "$log" || return 1
  done
}

# The check as committed, on a netlist and its parasitics.
committed_check() {
  local netlist=$1 spef=$2 corner=$3 folder=$4
  local status=0
  "$work/source/tests/clock/rate_switch.sh" "$netlist" "$folder" "$spef" "$corner" >"$folder.txt" 2>&1 || status=$?
  grep -q '^SDF: written' "$folder/sdf.log" && finished "$folder"/run_*.log \
    || { tail -5 "$folder.txt"; fail "the committed check did not run on $netlist at $corner, see $folder.txt"; }
  sed "s|^$work/source/tests/clock/tb_rate_switch.sv\$|$work/bench/tb_rate_switch.sv|" \
    "$folder/files.f" >"$folder/files_variant.f"
  grep -qx "$work/bench/tb_rate_switch.sv" "$folder/files_variant.f" || fail "no testbench line in $folder/files.f"
  return $status
}

# The testbench variant at every start offset.
variant_runs() {
  local source=$1 folder=$2
  shift 2
  local run=0 offset
  mkdir -p "$folder"
  for offset in $offsets; do
    "$work/source/tools/sim_netlist.sh" sdf "$source/files_variant.f" tb_rate_switch "$folder/run_$run.log" \
      "+SDF=$source/ssu.sdf" "+LR_OFFSET=$offset" "$@" &
    run=$((run + 1))
    throttle
  done
  wait || true
  finished "$folder"/run_*.log || fail "a run in $folder did not finish"
  python3 "$work/source/tests/clock/summarize.py" "$folder" $offsets >"$folder/summary.txt" || true
}

# At most $jobs simulations at a time
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
}

# The committed stimulus at other drive delays, at the first start offset.
sweep_runs() {
  local source=$1 folder=$2
  local offset delay
  offset=$(echo "$offsets" | cut -d' ' -f1)
  mkdir -p "$folder"
  for delay in $sweep_delays; do
    "$work/source/tools/sim_netlist.sh" sdf "$source/files_variant.f" tb_rate_switch "$folder/delay_$delay.log" \
      "+SDF=$source/ssu.sdf" "+LR_OFFSET=$offset" "+DRIVE_DELAY=$delay" &
    throttle
  done
  wait || true
  finished "$folder"/delay_*.log || fail "a run in $folder did not finish"
}

# Figures of one netlist: the committed check, the waveform of its first failing
# run, the contract stimulus and the drive delay sweep.
measure() {
  local label=$1 netlist=$2 spefs=$3 folder=$4
  local corner status first until run vcd delay
  for corner in $corners; do
    mkdir -p "$folder/check_$corner"
    status=0
    committed_check "$netlist" "$spefs/ssu_$corner.spef" "$corner" "$folder/check_$corner" || status=$?
    outcome "$label, committed check, $corner: $(grep -E '^[0-9]+ passed' "$folder/check_$corner.txt" | tail -1)," \
      "$(grep -E '^(FIGURE shortest_phase_ns|rate switch: FAIL)' "$folder/check_$corner.txt" | tr '\n' ' ')"
    if [ "$status" -ne 0 ]; then
      for run in "$folder/check_$corner"/run_*.log; do
        grep -qE '(FAIL|timing check)' "$run" && break
      done
      first=$(python3 "$helper" first "$run") || fail "$first"
      echo "$first" | grep '^FIRST' | while read -r line; do
        outcome "$label, $corner, $(basename "$run" .log): ${line#FIRST }"
      done
      grep -m3 'timing check' "$run" | sed 's/^.*timing check/timing check/' | while read -r line; do
        outcome "$label, $corner, $(basename "$run" .log): $line"
      done
      outcome "$label, $corner: $(grep -h 'timing check \$width' "$folder/check_$corner"/run_*.log | grep -c 'u_clk_gate') width checks fired in the engine clock gates"

      # WAVEFORM
      # The failing run again, with the top level dumped until shortly after the first unknown level.
      until=$(echo "$first" | awk '$1 == "UNTIL" { print $2 }')
      [ -n "$until" ] || fail "no waveform end for $run"
      vcd=$folder/waveform_$corner.vcd
      run=${run##*/run_}
      run=${run%.log}
      "$work/source/tools/sim_netlist.sh" sdf "$folder/check_$corner/files_variant.f" tb_rate_switch \
        "$folder/waveform_$corner.log" "+SDF=$folder/check_$corner/ssu.sdf" \
        "+LR_OFFSET=$(echo "$offsets" | cut -d' ' -f$((run + 1)))" "+VCD=$vcd" "+VCD_UNTIL=$until" || true
      [ -s "$vcd" ] || fail "no waveform $vcd"
      python3 "$helper" trace "$vcd" 150 12 >"$folder/trace_$corner.txt" || fail "no trace of $vcd"
      while read -r line; do
        outcome "$label, $corner, waveform: ${line#TRACE }"
      done <"$folder/trace_$corner.txt"
    fi

    # PORT CONTRACT
    # Inputs change a fixed delay after the clock edge at packet_valid_q, inside the
    # input delays of the packet ports (0 to 0.45 of the core period).
    for delay in $contract_delays; do
      variant_runs "$folder/check_$corner" "$folder/contract_${corner}_$delay" +DRIVE_AT_PORT "+DRIVE_DELAY=$delay"
      python3 "$helper" figures "$folder/contract_${corner}_$delay" | while read -r line; do
        outcome "$label, $corner, contract stimulus $delay ns after the port clock: $line"
      done
    done

    # DRIVE DELAY SWEEP
    sweep_runs "$folder/check_$corner" "$folder/sweep_$corner"
    python3 "$helper" sweep "$folder/sweep_$corner" | while read -r line; do
      outcome "$label, $corner, committed stimulus at other delays after the scan mux output: $line"
    done
  done
}

# RELEASE 1.0
release_root=$(python3 "$helper" root "$release/final/ssu.v") || fail "$release_root"
outcome "release 1.0 core root: ${release_root#ROOT }"
outcome "release 1.0 tree roots: $(grep -oE '^ sg13g2_\w+ clkbuf_0_' "$release/final/ssu.v" | awk '{print $1}' | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}')"
outcome "release 1.0 tree cells: $(sed -n '/^Buffers used:/,$p' "$release/reports/cts.rpt" | tail -n +2 | awk '{printf "%s %s ", $1, $2}')"
measure "release 1.0" "$release/final/ssu.v" "$release/handoff" "$work/release"

# TRIALS
# option: the builder is given -root_buf sg13g2_buf_8, which sets the root cell of
# every tree it builds and changes the cells below. swap: the builder's own trees,
# with only the cell on the core scan mux output replaced. The swap is made in the
# route stage after the global route's overflow check and before its repairs, since
# made in the clock tree stage it left one track of overflow, on which that check stops.
for method in $methods; do
  source_dir=$work/$method/source
  build=$work/$method/build
  mkdir -p "$work/$method"
  cp -a "$work/source" "$source_dir"
  case $method in
    option)
      anchor='    -buf_list $cts_cells'
      [ "$(grep -cxF "$anchor" "$source_dir/flow/cts.tcl")" -eq 1 ] || fail "flow/cts.tcl has no single line '$anchor'"
      sed -i "s|^    -buf_list \$cts_cells\$|& -root_buf $cell|" "$source_dir/flow/cts.tcl"
      grep -qx "    -buf_list \$cts_cells -root_buf $cell" "$source_dir/flow/cts.tcl" || fail "no root buffer option in flow/cts.tcl"
      ;;
    swap)
      cat >"$source_dir/flow/root_buffer.tcl" <<TCL
set core_root_net [get_nets -of_objects [get_pins u_scan_mux_core.u_drive/Y]]
set core_root_pins [get_pins -of_objects \$core_root_net -filter "direction == input"]
if {[llength \$core_root_pins] != 1} {
    error "root buffer: [llength \$core_root_pins] loads on the core root net, where one was expected"
}
set core_root [get_cells -of_objects \$core_root_pins]
set builder_cell [get_property \$core_root ref_name]
if {![replace_cell \$core_root $cell]} {
    error "root buffer: [get_full_name \$core_root] not changed to $cell"
}
puts "ROOT BUFFER [get_full_name \$core_root] from \$builder_cell to [get_property \$core_root ref_name]"
TCL
      anchor='# REPAIR AT GLOBAL ROUTE'
      [ "$(grep -cxF "$anchor" "$source_dir/flow/route.tcl")" -eq 1 ] || fail "flow/route.tcl has no single line '$anchor'"
      sed -i "s|^# REPAIR AT GLOBAL ROUTE\$|source flow/root_buffer.tcl\n&|" "$source_dir/flow/route.tcl"
      grep -qx 'source flow/root_buffer.tcl' "$source_dir/flow/route.tcl" || fail "the swap did not go into flow/route.tcl"
      ;;
  esac
  diff -r "$work/source" "$source_dir" >"$work/$method/change.diff" || true
  outcome "$method: changed files $(grep -c '^diff \|^Only in' "$work/$method/change.diff")," \
    "$(grep -E '^[<>]' "$work/$method/change.diff" | wc -l) lines"

  # LAYOUT
  # Placement is rebuilt in the copy, and the later stages run as make runs them.
  make -C "$source_dir" --no-print-directory BUILD="$build" place >"$work/$method/place.log" 2>&1 \
    || { tail -20 "$work/$method/place.log"; fail "placement of the $method copy failed, see $work/$method/place.log"; }
  if cmp -s "$build/placed.def" "$release/placed.def"; then
    outcome "$method: placed layout is the same DEF as release 1.0's"
  else
    outcome "$method: placed layout differs from release 1.0's DEF"
  fi
  make -C "$source_dir" --no-print-directory BUILD="$build" final >"$work/$method/layout.log" 2>&1 \
    || { tail -20 "$work/$method/layout.log"; fail "clock tree, route, ECO or finish failed, see $work/$method/layout.log"; }
  if [ "$method" = swap ]; then
    grep -h '^ROOT BUFFER' "$build/route.log" || fail "no swap in $build/route.log"
  fi
  outcome "$method: global route $(grep -m1 -E '^overflow [0-9]+ tracks' "$build/route.log" || echo 'overflow not reported')," \
    "detailed route $(grep -h 'Number of violations' "$build/route.log" | tail -1 | sed 's/.*= \([0-9]*\).*/\1/') violations"

  # EXTRACTION
  # The hand-off's parasitics view, run as its make rule runs it, without the manifest.
  layout_run=$(make -s -C "$source_dir" --no-print-directory -f tools/tools.mk \
    --eval 'layout-run: ; @echo $(LAYOUT_RUN)' layout-run) || fail "no layout command in tools/tools.mk"
  for corner in $corners; do
    (cd "$source_dir" && SSU_BUILD=$build SSU_THREADS=4 SSU_VIEW=parasitics SSU_CORNER=$corner \
      $layout_run flow/views.tcl >"$work/$method/extraction_$corner.log" 2>&1) \
      && [ -s "$build/handoff/ssu_$corner.spef" ] \
      || { tail -20 "$work/$method/extraction_$corner.log"; fail "extraction at $corner failed for $method"; }
  done

  trial_root=$(python3 "$helper" root "$build/final/ssu.v") || fail "$trial_root"
  [ "$(echo "$trial_root" | cut -d' ' -f3)" = "$cell" ] || fail "the routed $method netlist has no $cell at the core root"
  outcome "$method core root: ${trial_root#ROOT }"
  outcome "$method tree roots: $(grep -oE '^ sg13g2_\w+ clkbuf_0_' "$build/final/ssu.v" | awk '{print $1}' | sort | uniq -c | awk '{printf "%s %s, ", $2, $1}')"
  outcome "$method tree cells: $(sed -n '/^Buffers used:/,$p' "$build/reports/cts.rpt" | tail -n +2 | awk '{printf "%s %s ", $1, $2}')"
  outcome "$method layout done after $(($(date +%s) - started)) s"

  measure "$method" "$build/final/ssu.v" "$build/handoff" "$work/$method"
done

outcome "run time: $(($(date +%s) - started)) s"
