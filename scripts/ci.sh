#!/usr/bin/env bash
# Run the CI steps and count them
set -u

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result
start=$(date +%s)

# Run one step through make, recording its outcome
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  echo "ci: start $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - begin ))s" | tee "$log_dir/$name.result"
  else
    echo "FAIL $name $(( $(date +%s) - begin ))s" | tee "$log_dir/$name.result"
    tail -25 "$log_dir/$name.log" | sed "s/^/  $name: /"
  fi
}

# Run the function checks beside the layout flow
(
  step model make model-test
  step cases make check-cases
  step function make function
  step sram_bench make sram-bench
  step sram_bench_bad make sram-bench-bad
) &
function_group=$!

(
  step synth make synth
  step place make place
  step floorplan make check-floorplan
  step floorplan_bad make check-floorplan-bad
  step spares make check-spares
  step spares_bad make check-spares-bad
  step early make early
  step equiv make equiv
) &
layout_group=$!

wait $function_group
wait $layout_group

passed=$(cat "$log_dir"/*.result | grep -c '^PASS')
failed=$(cat "$log_dir"/*.result | grep -c '^FAIL')
echo "ci: $(( $(date +%s) - start ))s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
