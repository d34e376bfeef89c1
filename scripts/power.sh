#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "POWER FAIL $*"
  echo "POWER RATIOS FAIL"
  exit 1
}

activity=
parasitics=1
reports=
jobs=2
while [ $# -gt 0 ]; do
  case $1 in
    --activity) activity=$2; shift 2 ;;
    --no-parasitics) parasitics=0; shift ;;
    --reports) reports=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
runs=(idle partial sustained)
declare -A sim_seconds sta_seconds

if [ -z "$reports" ]; then
  # INPUTS
  # The sign-off's final netlists and typical parasitics by default.
  export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
  top_netlist=${TOP_NETLIST:-build/signoff/sch_top/layout/final.v}
  tile_netlist=${TILE_NETLIST:-build/signoff/sch_tile/layout/final.v}
  top_spef=${TOP_SPEF:-build/signoff/sch_top/parasitics/TT.spef}
  tile_spef=${TILE_SPEF:-build/signoff/sch_tile/parasitics/TT.spef}
  for file in "$top_netlist" "$tile_netlist" ${activity:+"$activity"}; do
    [ -f "$file" ] || fail "missing $file"
  done
  if [ "$parasitics" = 1 ]; then
    for file in "$top_spef" "$tile_spef"; do
      [ -f "$file" ] || fail "missing $file (--no-parasitics runs without it, and then fails)"
    done
  else
    top_spef=
    tile_spef=
  fi
  tiles=$(awk '$1 == "sch_tile" { print $2 }' "$top_netlist")
  [ "$(wc -w <<<"$tiles")" -eq 8 ] || fail "$top_netlist does not hold eight sch_tile instances"

  work=${WORK:-build/checks/power}
  rm -rf "$work"
  mkdir -p "$work"
  reports=$work

  # WINDOW
  # The bench's schedule starts 13 cycles after time zero with a set every 900 cycles, so
  # the window from cycle 913 holds the second and third set. Both ends lie a quarter period
  # after a falling edge, where no input changes.
  period_ps=1111
  window_start_cycle=${WINDOW_START_CYCLE:-913}
  window_cycles=${WINDOW_CYCLES:-1800}

  if [ -z "$activity" ]; then
    # SRAM MODELS
    # The kit models OR a write into the old word, so the write is made a plain one, as in
    # the benches' models. Their specify blocks are dropped.
    kit=$FLOW_HOME/platforms/asap7/verilog
    for ram in fakeram_256x64 fakeram7_256x32; do
      [ -f "$kit/$ram.v" ] || fail "missing $kit/$ram.v"
      sed -e '/^ *specify/,/endspecify/d' \
          -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$kit/$ram.v" >"$work/$ram.v"
      grep -q 'mem\[addr_in\] <= wd_in;' "$work/$ram.v" || fail "write of $ram not found"
    done

    # CELL MODELS
    # Yosys builds them from the kit's Liberty at TT. The clock gate's model is our own.
    liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
    reads=
    for group in AO INVBUF OA SIMPLE SEQ; do
      for flavour in LVT RVT SLVT; do
        file=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$file" ] || fail "no $group $flavour Liberty in $liberty"
        reads+="read_liberty -ignore_miss_func $file; "
      done
    done
    yosys -q -p "$reads write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 \
      || { tail -5 "$work/cells.log"; fail "could not build cell models"; }

    # BUILD
    # One model serves the three runs. The tile is built once as a library of its own and
    # placed eight times. Built flat, every copy gets trace code of its own, which made the
    # build several times longer.
    start=$SECONDS
    timeout 3600 verilator --cc --exe --build -j "$jobs" --hierarchical --timing --timescale 1ns/1ps \
      --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
      --top-module sch_top_tb --prefix Vpower -o Vpower --Mdir "$work/obj" tb/power_hier.vlt \
      "$top_netlist" "$tile_netlist" "$work/cells.v" scripts/icg_model.v \
      "$work/fakeram_256x64.v" "$work/fakeram7_256x32.v" tb/sch_ref_pkg.sv tb/sch_top_tb.sv \
      "$PWD/tb/power_main.cpp" >"$work/build.log" 2>&1 \
      || { tail -20 "$work/build.log"; fail "verilator could not build the model"; }
    echo "model built in $((SECONDS - start)) s"

    # SIMULATION
    for run in "${runs[@]}"; do
      start=$SECONDS
      status=0
      timeout 1800 "$work/obj/Vpower" +test="$run" +vcd="$work/$run.vcd" \
        +window_start_ps=$((window_start_cycle * period_ps + period_ps / 4)) \
        +window_ps=$((window_cycles * period_ps)) >"$work/$run.sim.log" 2>&1 || status=$?
      sim_seconds[$run]=$((SECONDS - start))
      grep -E '^(ERROR|FIGURE|BENCH)' "$work/$run.sim.log" | sed "s/^/$run: /" || true
      [ "$status" -eq 0 ] || { tail -3 "$work/$run.sim.log"; fail "the $run run ended with status $status"; }
      grep -q '^BENCH PASS' "$work/$run.sim.log" || fail "the $run run did not pass its bench"
      [ -s "$work/$run.vcd" ] || fail "the $run run wrote no activity"
    done
  fi

  # POWER
  for run in "${runs[@]}"; do
    start=$SECONDS
    status=0
    RUN=$run VCD=${activity:-$work/$run.vcd} REPORT="$work/$run.power.txt" \
      WINDOW="$window_start_cycle $window_cycles" \
      TOP_NETLIST=$top_netlist TILE_NETLIST=$tile_netlist TILES="$tiles" \
      TOP_SPEF=$top_spef TILE_SPEF=$tile_spef \
      timeout 1800 sta -no_splash -exit scripts/power.tcl >"$work/$run.sta.log" 2>&1 || status=$?
    sta_seconds[$run]=$((SECONDS - start))
    [ "$status" -eq 0 ] || { tail -5 "$work/$run.sta.log"; fail "sta ended with status $status on the $run run"; }
  done
fi

# FIGURES
# Standard-cell power is the total less the macros, which are the SRAMs. The annotation
# summary gives the unannotated pins as all pins less the annotated ones, in unsigned
# arithmetic, so a count that has wrapped around is refused.
declare -A total macro cells annotated window
verdict=PASS
for run in "${runs[@]}"; do
  report=$reports/$run.power.txt
  [ -f "$report" ] || fail "missing $report"
  annotated[$run]=$(awk '
    /^Unannotated pins:/ { exit }
    $1 == "vcd" && NF == 2 { annotated = $2 }
    $1 == "unannotated" && NF == 2 { missing = $2; seen = 1 }
    END {
      if (!seen || annotated + missing == 0 || missing > 1e12) exit 1
      printf "%.2f", 100 * annotated / (annotated + missing)
    }' "$report") || fail "no activity annotation in $report"
  total[$run]=$(awk '$1 == "Total" && NF == 6 { printf "%.4f", $5 * 1000 }' "$report")
  macro[$run]=$(awk '$1 == "Macro" && NF == 6 { printf "%.4f", $5 * 1000 }' "$report")
  [ -n "${total[$run]}" ] && [ -n "${macro[$run]}" ] || fail "could not read total and macro power in $report"
  cells[$run]=$(awk -v total="${total[$run]}" -v macro="${macro[$run]}" 'BEGIN { printf "%.4f", total - macro }')
  window[$run]=$(awk '$1 == "window" { print $2, $3 }' "$report")

  # Provenance
  if [ "$(awk '$1 == "run" { print $2 }' "$report")" != "$run" ]; then
    echo "FAIL $report is not of the $run run"
    verdict=FAIL
  fi
  if [ "$(awk '$1 == "activity" { count = split($2, parts, "/"); print parts[count] }' "$report")" != "$run.vcd" ]; then
    echo "FAIL the $run report takes its activity from another file"
    verdict=FAIL
  fi

  # Parasitics
  # Every driver with a load must be annotated. Drivers without a load are only counted.
  if grep -q '^parasitics none' "$report"; then
    echo "FAIL the $run report was made without parasitics"
    verdict=FAIL
  elif ! missing=$(awk '
      $1 == "drivers" && NF == 2 { drivers = $2 }
      /^Found [0-9]+ (partially )?unannotated drivers/ { missing += $2; seen++ }
      END { if (seen != 2 || drivers == 0) exit 1; printf "%.2f", 100 * missing / drivers }' "$report"); then
    echo "FAIL the $run report gives no parasitic annotation"
    verdict=FAIL
  elif ! loaded=$(awk '/^loaded drivers without parasitics [0-9]+/ { print $5; seen = 1 }
      END { exit !seen }' "$report"); then
    echo "FAIL the $run report does not count its loaded drivers without parasitics"
    verdict=FAIL
  elif [ "$loaded" -ne 0 ]; then
    echo "FAIL the $run report has no parasitics on $loaded drivers with loads, such as $(awk '/^loaded drivers without parasitics/ { print $6 }' "$report")"
    verdict=FAIL
  else
    echo "the $run report has no parasitics on $missing% of drivers, none of them with a load"
  fi
done
if [ "${window[idle]}" != "${window[sustained]}" ] || [ "${window[partial]}" != "${window[sustained]}" ]; then
  echo "FAIL the runs' windows differ: ${window[idle]:-none}, ${window[partial]:-none}, ${window[sustained]:-none}"
  verdict=FAIL
fi

printf '\n%-10s %10s %10s %10s %10s %8s %8s\n' run "total mW" "macro mW" "cells mW" annotated "sim s" "sta s"
for run in "${runs[@]}"; do
  printf '%-10s %10s %10s %10s %9s%% %8s %8s\n' "$run" "${total[$run]}" "${macro[$run]}" "${cells[$run]}" \
    "${annotated[$run]}" "${sim_seconds[$run]:--}" "${sta_seconds[$run]:--}"
done
for run in "${runs[@]}"; do
  if awk -v value="${annotated[$run]}" 'BEGIN { exit !(value < 95) }'; then
    echo "FAIL the $run run annotates ${annotated[$run]}% of pins, under 95%"
    verdict=FAIL
  fi
done
awk -v full="${cells[sustained]}" 'BEGIN { exit !(full > 0) }' \
  || fail "the sustained run has no standard-cell power"

printf '\n%-20s %8s %8s %8s\n' ratio value limit verdict
for entry in idle:15 partial:35; do
  run=${entry%%:*}
  limit=${entry##*:}
  ratio=$(awk -v part="${cells[$run]}" -v full="${cells[sustained]}" 'BEGIN { printf "%.2f", 100 * part / full }')
  result=PASS
  awk -v value="$ratio" -v limit="$limit" 'BEGIN { exit !(value > limit) }' && result=FAIL
  [ "$result" = PASS ] || verdict=FAIL
  printf '%-20s %7s%% %7s%% %8s\n' "$run / sustained" "$ratio" "$limit" "$result"
done
echo
echo "POWER RATIOS $verdict"
[ "$verdict" = PASS ]
