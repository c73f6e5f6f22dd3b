#!/usr/bin/env bash
# ==============================================================
# ci_steps.sh  The steps of make ci, in lanes side by side
# ==============================================================
# Usage: ci_steps.sh LOG_DIR PREPARE LANE...
#   PREPARE  make targets built first, one after another, that more than
#            one lane reads (the macro views, the patched sources)
#   LANE     a quoted list of make targets run in order; the lanes run
#            side by side, each step's output in LOG_DIR/STEP.log
# Within a lane the first step that fails ends the lane, and the steps
# after it are reported as not run. Each step's output is printed whole
# once every lane has ended, in the order the lanes and steps are given,
# with a line 'CI step NAME: passed in N s', 'FAILED in N s' or 'FAILED,
# not run'. The exit status is 0 only if every step passed.
set -u -o pipefail

log_dir=$1
prepare=$2
shift 2
make_cmd=${MAKE:-make}
mkdir -p "$log_dir"
rm -f "$log_dir"/*.log "$log_dir"/*.result
start=$(date +%s)

if ! $make_cmd --no-print-directory $prepare > "$log_dir/prepare.log" 2>&1; then
  cat "$log_dir/prepare.log"
  echo "CI step prepare: FAILED in $(( $(date +%s) - start )) s"
  echo "CI steps: 0 passed, 1 failed"
  exit 1
fi
echo "CI step prepare: passed in $(( $(date +%s) - start )) s"

lane() {
  local stopped=0 step began
  for step in $1; do
    if [ "$stopped" -eq 1 ]; then
      echo "CI step $step: FAILED, not run, as a step before it in its lane failed" > "$log_dir/$step.result"
      continue
    fi
    began=$(date +%s)
    if $make_cmd --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
      echo "CI step $step: passed in $(( $(date +%s) - began )) s" > "$log_dir/$step.result"
    else
      echo "CI step $step: FAILED in $(( $(date +%s) - began )) s" > "$log_dir/$step.result"
      stopped=1
    fi
  done
}

pids=()
for steps in "$@"; do
  lane "$steps" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

passed=1
failed=0
for steps in "$@"; do
  for step in $steps; do
    [ -f "$log_dir/$step.log" ] && cat "$log_dir/$step.log"
    if [ -f "$log_dir/$step.result" ]; then
      cat "$log_dir/$step.result"
    else
      echo "CI step $step: FAILED, no result written"
    fi
    if grep -q ': passed in' "$log_dir/$step.result" 2>/dev/null; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done
echo "CI steps: $passed passed, $failed failed, in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
