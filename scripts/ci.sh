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
  step fft_timing make fft-timing
  step fft_timing_bad make fft-timing-bad
  step gray_check make gray-check
  step gray_check_bad make gray-check-bad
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

# Count each step by its own result; a step without one failed, so that a
# run whose results were lost or never written cannot pass
steps="model cases function sram_bench sram_bench_bad fft_timing fft_timing_bad gray_check gray_check_bad
  synth place floorplan floorplan_bad spares spares_bad early equiv"
passed=0
failed=0
for name in $steps; do
  if grep -qs '^PASS ' "$log_dir/$name.result"; then
    passed=$(( passed + 1 ))
  else
    grep -qs '^FAIL ' "$log_dir/$name.result" || echo "FAIL $name: no result"
    failed=$(( failed + 1 ))
  fi
done
for result in "$log_dir"/*.result; do
  [ -e "$result" ] || continue
  name=$(basename "$result" .result)
  case " $(echo $steps) " in
    *" $name "*) ;;
    *) echo "FAIL $name: a step that the count leaves out"; failed=$(( failed + 1 )) ;;
  esac
done
echo "ci: $(( $(date +%s) - start ))s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$(echo $steps | wc -w)" ]
