#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

out=build/checks/four_state
patch_file=
time_limit=600

usage() {
  echo "usage: tests/four_state/run.sh [--patch FILE] [--out DIR] [--timeout SECONDS]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    *) usage ;;
  esac
done

say() {
  echo "four_state: $*"
}

# A check that cannot run fails with exit 2, a failed check with exit 1
stop() {
  say "error: $*"
  say "FAIL (the check could not run)"
  exit 2
}

started=$(date +%s)
cd "$(dirname "$0")/../.."

# Find the tools and the clock-gate cell
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
cell_file=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_file" ] || stop "missing $cell_file"
grep -q "^module ICGx1_ASAP7_75t_R " "$cell_file" || stop "$cell_file has no ICGx1_ASAP7_75t_R"
say "using $(command -v iverilog) ($(iverilog -V 2>&1 | head -1))"

# Take the RTL list of the design description
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/match_resolve.json"))["files"]))') \
  || stop "cannot read designs/match_resolve.json"
[ ${#rtl_files[@]} -gt 0 ] || stop "designs/match_resolve.json lists no files"
models=(models/fakeram_256x128.sv models/vt_monitor.sv)
for file in "${rtl_files[@]}" "${models[@]}" tests/four_state/four_state_tb.sv tests/four_state/clock_gate_closed_on_unknown.v; do
  [ -f "$file" ] || stop "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# Apply a fault to a copy of the RTL
sources=("${rtl_files[@]}")
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || stop "missing $patch_file"
  mkdir -p "$out/rtl_copy"
  for file in "${rtl_files[@]}"; do
    mkdir -p "$out/rtl_copy/$(dirname "$file")"
    cp "$file" "$out/rtl_copy/$file"
  done
  patch --batch --forward -p1 -d "$out/rtl_copy" < "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; stop "$patch_file does not apply to the RTL"; }
  cat "$out/patch.log"
  sources=("${rtl_files[@]/#/$out/rtl_copy/}")
  say "simulating the RTL with $patch_file applied"
fi

# Compile and simulate with one model of the clock gate
simulate() {
  local name=$1 gate=$2 log=$out/$1
  say "compiling ${#sources[@]} RTL files with $gate"
  iverilog -g2012 -s four_state_tb -o "$log.vvp" \
    "${sources[@]}" "${models[@]}" "$gate" tests/four_state/four_state_tb.sv > "$log.compile.log" 2>&1
  local status=$?

  # Only the kit file's note on its specify blocks is expected
  local unexpected
  unexpected=$(grep -v -E "asap7sc7p5t_SEQ_RVT_TT_[0-9]+\.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.$" "$log.compile.log")
  if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    echo "$unexpected" | head -20
    stop "iverilog stopped or warned (exit $status), see $log.compile.log"
  fi

  say "simulating with the $name clock gate, at most $time_limit s"
  : > "$log.log"
  timeout "$time_limit" vvp -n "$log.vvp" > "$log.log" 2>&1 &
  local simulation=$!
  tail -n +1 -f "$log.log" --pid=$simulation | grep --line-buffered "^four_state:"
  wait $simulation
  status=$?
  [ $status -eq 124 ] && stop "simulation took more than $time_limit s"

  local verdict
  verdict=$(grep "^four_state: \(PASS\|FAIL\)$" "$log.log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "four_state: PASS" ]; then
    return 0
  fi
  if [ "$verdict" = "four_state: FAIL" ]; then
    return 1
  fi
  grep -v "^four_state:" "$log.log" | tail -5
  stop "vvp ended with exit $status and no verdict, see $log.log"
}

# Run with the kit's gate, then with one that an unknown enable keeps closed
simulate kit "$cell_file"
kit_status=$?
simulate closed-on-unknown tests/four_state/clock_gate_closed_on_unknown.v
closed_status=$?

elapsed=$(( $(date +%s) - started ))
say "kit clock gate $([ $kit_status -eq 0 ] && echo passed || echo failed), closed-on-unknown clock gate $([ $closed_status -eq 0 ] && echo passed || echo failed)"
if [ $kit_status -eq 0 ] && [ $closed_status -eq 0 ]; then
  say "PASS ($elapsed s)"
  exit 0
fi
say "FAIL ($elapsed s)"
exit 1
