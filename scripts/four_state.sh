#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FOUR-STATE FAIL $*"
  exit 1
}

reset_cycles=8
original=
replacement=
while [ $# -gt 0 ]; do
  case $1 in
    --reset-cycles) reset_cycles=$2; shift 2 ;;
    --replace) original=$2; replacement=$3; shift 3 ;;
    *) fail "unknown argument $1" ;;
  esac
done

kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
work=build/checks/four_state_reset$reset_cycles${replacement:+_$(basename "$replacement" .sv)}
rm -rf "$work"
mkdir -p "$work"

# SOURCES
sources=()
for file in $(ls rtl/common/*.sv rtl/tile/*.sv rtl/top/*.sv | sort); do
  if [ "$file" = "$original" ]; then
    [ -f "$replacement" ] || fail "missing $replacement"
    sources+=("$replacement")
    replaced=1
  else
    sources+=("$file")
  fi
done
if [ -n "$original" ] && [ -z "${replaced:-}" ]; then
  fail "no RTL file $original"
fi

# SRAM MODELS
# Icarus cannot parse the kit models' specify blocks, so they are dropped. The kit models
# also OR a write into the old word, which keeps an unknown word unknown after it is written,
# so the write is made a plain one.
for ram in fakeram_256x64 fakeram7_256x32; do
  [ -f "$kit/$ram.v" ] || fail "missing $kit/$ram.v"
  sed -e '/^ *specify/,/endspecify/d' \
      -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$kit/$ram.v" > "$work/$ram.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$work/$ram.v" || fail "write of $ram not found"
done

# BUILD AND RUN
iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb "${sources[@]}" \
  "$work/fakeram_256x64.v" "$work/fakeram7_256x32.v" scripts/icg_model.v scripts/four_state_tb.sv \
  >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "iverilog could not build the run"; }

status=0
timeout 900 vvp -n "$work/sim.vvp" +reset_cycles="$reset_cycles" >"$work/run.log" 2>&1 || status=$?
grep -E '^(FAIL|four_state|FOUR-STATE)' "$work/run.log" || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -q '^FOUR-STATE FAIL' "$work/run.log" && exit 1
grep -q '^FOUR-STATE PASS$' "$work/run.log" || fail "no verdict in $work/run.log"
