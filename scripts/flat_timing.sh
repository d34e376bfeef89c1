#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export WORK=${WORK:-build/checks/flat_timing}
work=$WORK
jobs=${JOBS:-2}
rm -rf "$work"
mkdir -p "$work"

# SESSIONS
# One session for each mode and corner, with the figures each must give.
declare -A expected=(
  [func:SS]="setup hold insertion skew"
  [func:FF]="hold"
  [shift:SS]="setup hold"
  [shift:FF]="hold"
)
sessions=(func:SS func:FF shift:SS shift:FF)

session() {
  local mode=${1%:*} corner=${1#*:}
  local start=$SECONDS
  MODE=$mode CORNER=$corner timeout 3600 sta -no_splash -no_init -threads 1 -exit scripts/flat_timing.tcl \
    >"$work/${mode}_$corner.log" 2>&1
  echo $? >"$work/${mode}_$corner.rc"
  echo $((SECONDS - start)) >"$work/${mode}_$corner.time"
}

running=0
for name in "${sessions[@]}"; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  session "$name" &
  running=$((running + 1))
done
wait

# TABLE
# A session that stopped early, or left out a figure, fails here as well.
table=$work/table.txt
printf '%-5s %-2s  %-14s %9s %9s  %-4s  %s\n' mode "" check "value ps" "limit ps" "" note >"$table"
for name in "${sessions[@]}"; do
  mode=${name%:*} corner=${name#*:}
  log=$work/${mode}_$corner.log
  rc=$(cat "$work/${mode}_$corner.rc" 2>/dev/null || echo none)
  grep -E "^$mode +$corner " "$log" >>"$table"
  if [ "$rc" != 0 ] && ! grep -qE "^$mode +$corner .* FAIL( |$)" "$log"; then
    reason=$(grep -m1 -E '^Error' "$log" || true)
    printf '%-5s %-2s  %-14s %9s %9s  %-4s  %s\n' "$mode" "$corner" session - - FAIL \
      "exit code $rc${reason:+, $reason}" >>"$table"
  fi
  for check in ${expected[$name]}; do
    if ! grep -qE "^$mode +$corner +$check " "$log"; then
      printf '%-5s %-2s  %-14s %9s %9s  %-4s  %s\n' "$mode" "$corner" "$check" - - FAIL "no figure" >>"$table"
    fi
  done
  echo "$mode $corner: $(cat "$work/${mode}_$corner.time") s, log $log" >>"$work/sessions.txt"
done
cat "$table"

if grep -qE '  FAIL( |$)' "$table"; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
