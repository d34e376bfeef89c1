#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN SHIFT FAIL $*"
  exit 1
}

level=sch_tile
stage=3_place
edit=
simulator=icarus
jobs=4
while [ $# -gt 0 ]; do
  case $1 in
    --level) level=$2; shift 2 ;;
    --stage) stage=$2; shift 2 ;;
    --edit) edit=$(realpath "$2"); shift 2 ;;
    --simulator) simulator=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
case $level in
  sch_tile) chains=4 ;;
  sch_top) chains=8 ;;
  *) fail "unknown level $level" ;;
esac
[ -z "$edit" ] || [ -f "$edit" ] || fail "missing $edit"

flow_home=${FLOW_HOME:-/opt/orfs/flow}
results() {
  echo "build/flow/$1/results/asap7/$1/base"
}
work=build/checks/scan_shift_$level${edit:+_$(basename "$edit" .tcl)}_$simulator
rm -rf "$work"
mkdir -p "$work"

# NETLISTS
# The top's netlist is simulated with the tile's, so its chains run through all eight tiles.
# An edit script, if given, changes the level's database before its netlist is written.
write_netlist() {
  local name=$1 script=$2
  local database
  database=$(results "$name")/$stage.odb
  [ -f "$database" ] || fail "missing $database"
  cat >"$work/write_$name.tcl" <<EOF
read_db $database
$( [ -n "$script" ] && echo "source $script" )
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/$name.v
EOF
  timeout 600 openroad -no_splash -exit "$work/write_$name.tcl" >"$work/write_$name.log" 2>&1 \
    || { tail -5 "$work/write_$name.log"; fail "could not write the netlist of $name"; }
}
write_netlist "$level" "$edit"
netlists=("$work/$level.v")
if [ "$level" = sch_top ]; then
  write_netlist sch_tile ""
  netlists+=("$work/sch_tile.v")
fi

# SRAM MODELS
# The kit's models without their specify blocks, which Icarus cannot parse. Shifting never
# uses their contents.
if [ "$level" = sch_top ]; then
  for ram in fakeram_256x64 fakeram7_256x32; do
    model=$flow_home/platforms/asap7/verilog/$ram.v
    [ -f "$model" ] || fail "missing $model"
    sed '/^ *specify/,/endspecify/d' "$model" >"$work/$ram.v"
    netlists+=("$work/$ram.v")
  done
fi

# CELL MODELS
# Yosys builds the models from the kit's Liberty at TT. It leaves out the clock gate, whose
# model is our own.
liberty=$flow_home/platforms/asap7/lib/NLDM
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

# SCAN FLOPS
count() {
  grep -cE '^\s*SDFH[A-Za-z0-9_]+\s' "$1" || true
}
flops=$(count "$work/$level.v")
if [ "$level" = sch_top ]; then
  tiles=$(grep -cE '^\s*sch_tile\s' "$work/sch_top.v" || true)
  flops=$((flops + tiles * $(count "$work/sch_tile.v")))
fi
[ "$flops" -gt 0 ] || fail "no scan flops in the netlist"

# BUILD AND RUN
# The flow cuts chains into equal parts, so a quarter above the mean bounds every chain.
# Verilator has no unknown state, so an open link reads 0 there, and the pattern is still lost.
defines=(-DDUT="$level" -DCHAINS="$chains")
[ "$level" = sch_top ] && defines+=(-DTOP_LEVEL)
sources=("${netlists[@]}" "$work/cells.v" scripts/icg_model.v scripts/scan_shift_tb.sv)
case $simulator in
  icarus)
    iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb "${defines[@]}" "${sources[@]}" \
      >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "iverilog could not build the run"; }
    run=(vvp -n "$work/sim.vvp")
    ;;
  verilator)
    timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
      --top-module scan_shift_tb --Mdir "$work/obj" "${defines[@]}" "${sources[@]}" \
      >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "verilator could not build the run"; }
    run=("$work/obj/Vscan_shift_tb")
    ;;
  *) fail "unknown simulator $simulator" ;;
esac

status=0
timeout 3600 "${run[@]}" +limit=$((flops * 5 / 4 / chains + 128)) +flops="$flops" >"$work/run.log" 2>&1 \
  || status=$?
grep -E '^(chain|FAIL|SCAN SHIFT)' "$work/run.log" || true
[ "$status" -eq 0 ] || fail "$simulator ended with status $status"
grep -q '^SCAN SHIFT FAIL' "$work/run.log" && exit 1
grep -q '^SCAN SHIFT PASS' "$work/run.log" || fail "no verdict in $work/run.log"
