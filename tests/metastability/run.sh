#!/usr/bin/env bash
# Metastability simulation

set -uo pipefail

out=build/checks/metastability
patch_file=
tests="workload fields ranges access core_reset apb_reset sensor_reset sensor errors test_mode slow_core stress slow_apb_reset"
seeds="101 102 103 104"
model=tests/metastability/synchronizer.sv
ideal=0
jobs=2
time_limit=300
build_jobs=${BENCH_JOBS:-2}

usage() {
  echo "usage: tests/metastability/run.sh [--patch FILE] [--out DIR] [--tests LIST] [--seeds LIST|bench]"
  echo "         [--ideal] [--jobs N] [--timeout SECONDS]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --tests) tests=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    --ideal) ideal=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    *) usage ;;
  esac
done

name=metastability
[ $ideal -eq 1 ] && name="metastability (ideal)"

say() {
  echo "$name: $*"
}

# A check that cannot run fails with exit 2, a failed check with exit 1
stop() {
  say "error: $*"
  say "FAIL (the check could not run)"
  exit 2
}

# Read the CPU time of finished children, in seconds
children_cpu() {
  awk -v ticks="$(getconf CLK_TCK)" '{ printf "%.1f", ($16 + $17) / ticks }' /proc/$$/stat
}

started=$(date +%s)
cd "$(dirname "$0")/../.."

for tool in verilator make timeout patch sha1sum; do
  command -v "$tool" > /dev/null || stop "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
[ "$jobs" -ge 1 ] 2> /dev/null || stop "--jobs takes a number"

# Take the sources, flags and run arguments of tb/bench.mk.
# The parent make's flags are dropped, because its jobserver is not passed on.
bench_value() {
  env -u MAKEFLAGS -u MFLAGS make -s --no-print-directory -f tb/bench.mk BENCH_JOBS="$build_jobs" \
    --eval "show-value: ; @echo \$($1)" show-value
}

bench_rtl=$(bench_value BENCH_RTL) || stop "cannot read tb/bench.mk"
bench_models=$(bench_value BENCH_MODELS)
bench_files=$(bench_value BENCH_FILES)
bench_cells=$(bench_value BENCH_CELLS)
bench_flags=$(bench_value BENCH_FLAGS)
bench_top=$(bench_value BENCH_TOP)
[ -n "$bench_rtl" ] && [ -n "$bench_top" ] || stop "tb/bench.mk gives no sources or top"
declare -A bench_args
for test in $tests; do
  bench_args[$test]=$(bench_value "BENCH_ARGS_$test")
  [ -n "${bench_args[$test]}" ] || stop "tb/bench.mk has no BENCH_ARGS_$test"
done

# Options that the bench rules give every run. With the model in place the bench
# allows each synchronizer its third edge.
run_options="+period_ns=0.889 +verilator+error+limit+50"
[ $ideal -eq 0 ] && run_options="$run_options +metastable"

mkdir -p "$out/logs"
rm -f "$out"/logs/*

# Apply a fault to a copy of the RTL
sources=()
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || stop "missing $patch_file"
  rm -rf "$out/rtl_copy"
  for file in $bench_rtl; do
    mkdir -p "$out/rtl_copy/$(dirname "$file")"
    cp "$file" "$out/rtl_copy/$file" || stop "cannot copy $file"
  done
  patch --batch --forward -p1 -d "$out/rtl_copy" < "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; stop "$patch_file does not apply to the RTL"; }
  cat "$out/patch.log"
  for file in $bench_rtl; do
    sources+=("$out/rtl_copy/$file")
  done
  say "simulating the RTL with $patch_file applied"
else
  sources=($bench_rtl)
fi

# Swap in the synchronizer model
if [ $ideal -eq 0 ]; then
  swapped=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = synchronizer.sv ]; then
      sources[$index]=$model
      swapped=1
    fi
  done
  [ $swapped -eq 1 ] || stop "the bench sources have no synchronizer.sv to replace"
  say "synchronizers resolve at random, from $model"
else
  say "synchronizers of the RTL, with their exact latency"
fi

# Build the bench, unless its sources and flags are unchanged
object=$out/obj
binary=$object/V$bench_top
stamp=$(cat "${sources[@]}" $bench_models $bench_files $bench_cells | sha1sum | cut -d' ' -f1)
stamp="$stamp $(echo "$bench_flags $bench_top" | sha1sum | cut -d' ' -f1)"
if [ -x "$binary" ] && [ "$(cat "$out/build.stamp" 2> /dev/null)" = "$stamp" ]; then
  say "bench is up to date in $object"
else
  say "building the bench in $object"
  rm -rf "$object" "$out/build.stamp"
  verilator $bench_flags --top-module "$bench_top" --Mdir "$object" $bench_cells "${sources[@]}" \
    $bench_models $bench_files > "$out/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -x "$binary" ]; then
    tail -20 "$out/build.log"
    say "error: the bench did not build (exit $status), see $out/build.log"
    say "FAIL (the check could not run)"
    exit 2
  fi
  echo "$stamp" > "$out/build.stamp"
fi
build_cpu=$(children_cpu)

# Run one test on one seed.
# A run passes only with exit 0 and BENCH PASS as its last verdict line.
run_one() {
  local test=$1 seed=$2
  local log=$out/logs/${test}_$seed.log
  local args status verdict result
  args=$(echo "${bench_args[$test]}" | sed -E "s/\+seed=[0-9]+/+seed=$seed/")
  timeout "$time_limit" "$binary" $args $run_options > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    result=PASS
  elif [ $status -eq 124 ]; then
    result="FAIL (timed out after $time_limit s)"
  elif [ -z "$verdict" ]; then
    result="FAIL (exit $status, no verdict)"
  else
    result="FAIL ($verdict, exit $status)"
  fi
  echo "$result" > "$out/logs/${test}_$seed.result"

  # Show the first errors of a failed run
  local errors=
  if [ "$result" != PASS ]; then
    errors=$(grep -E "%Error|BENCH FAIL" "$log" | head -3 \
      | sed -E -e "s/.*Assertion failed in [^:]*: //" -e "s/^/$name:   /")
  fi
  printf "%s\n" "$name: $test seed $seed: $result" ${errors:+"$errors"}
}

# Run every test on every seed, a few at a time
runs=0
sim_started=$(date +%s)
for test in $tests; do
  test_seeds=$seeds
  if [ "$seeds" = bench ]; then
    test_seeds=$(echo "${bench_args[$test]}" | sed -n -E "s/.*\+seed=([0-9]+).*/\1/p")
    [ -n "$test_seeds" ] || test_seeds=1
  fi
  for seed in $test_seeds; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_one "$test" "$seed" &
    runs=$((runs + 1))
  done
done
wait

# Count the verdicts
passed=$(cat "$out"/logs/*.result 2> /dev/null | grep -c "^PASS$")
failed=$((runs - passed))

sim_cpu=$(awk -v total="$(children_cpu)" -v build="$build_cpu" 'BEGIN { printf "%.0f", total - build }')
say "$runs runs in $(( $(date +%s) - sim_started )) s, $sim_cpu s of simulation CPU time ($(( $(date +%s) - started )) s in all)"
if [ $failed -eq 0 ]; then
  say "PASS"
  exit 0
fi
say "FAIL ($failed of $runs runs failed)"
exit 1
