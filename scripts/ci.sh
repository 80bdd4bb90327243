#!/usr/bin/env bash
# continuous integration: each level's function checks and the flow lane side by side, then one
# closing count
set -u
cd "$(dirname "$0")/.."

results=build/ci
rm -rf "$results"
mkdir -p "$results"

# Steps overlap, so each writes its verdict and summary to files of its own, and the summaries are
# printed in a fixed order at the end.
step() {
  local name=$1
  shift
  local started=$SECONDS
  local summary="$results/$name.summary"
  if "$@" > "$results/$name.log" 2>&1; then
    echo "pass" > "$results/$name.result"
    echo "PASS $name ($((SECONDS - started)) s)" > "$summary"
  else
    echo "fail" > "$results/$name.result"
    {
      echo "FAIL $name ($((SECONDS - started)) s), last lines of $results/$name.log:"
      tail -n 40 "$results/$name.log"
    } > "$summary"
  fi
  grep -E "^(PASS|FAIL|OPEN) |^SIGNOFF " "$results/$name.log" | sed "s/^/    $name: /" >> "$summary"
}

# The machine's 15 cores: 3 for each level's function checks, 8 for the partition's placement (7
# for the top's synthesis after it), and one for the early or floorplan check beside them.
function_top() {
  step top-function signoff run signoff/rtx_top.toml --only lock,design,bench,coverage,mutants -j 3 --out "$results/top-function"
}

function_group() {
  step group-function signoff run signoff/rtx_link_group.toml --only lock,design,bench,coverage,mutants -j 3 --out "$results/group-function"
}

# the partition through global placement and its early check; then through detailed placement
# for its views, on which the top is synthesised, and for the floorplan check, which needs legal
# placement to judge macro halos
flow_lane() {
  local group=build/rtx_link_group/base
  step group-global-place make -f flow/flow.mk group-gp

  # detailed placement leaves the globally placed database as it is
  step group-early signoff run signoff/rtx_link_group.toml --early "$group/results/3_3_place_gp.odb" --out "$results/group-early" &
  local early=$!
  step group-views make -f flow/flow.mk group-views

  step group-floorplan python3 scripts/check_floorplan.py rtx_link_group "$group" "$group/results/3_place.odb" &
  local floorplan=$!
  step top-synthesis make -f flow/flow.mk top-synth
  step top-early signoff run signoff/rtx_top.toml --early build/rtx_top/base/results/1_2_yosys.v --out "$results/top-early"
  wait "$early" "$floorplan"
}

# the proof that stands in for the sign-off RTL comparison's one unpaired point in the partition,
# the proof that link 2's surviving busy NACK FIFO mutant is equivalent, and each proof on a broken
# copy, which must fail
step formal make tx-seq-link-copy tx-seq-link-copy-broken rx-check-busy-clear rx-check-busy-clear-broken

function_top &
top_pid=$!
function_group &
group_pid=$!
flow_lane &
flow_pid=$!
wait "$top_pid" "$group_pid" "$flow_pid"

# a step that left no verdict counts as failed
steps="formal top-function group-function group-global-place group-early group-views group-floorplan top-synthesis top-early"
passed=0
failed=0
for name in $steps; do
  if [ -f "$results/$name.summary" ]; then
    cat "$results/$name.summary"
  else
    echo "FAIL $name: no verdict"
  fi
  if [ "$(cat "$results/$name.result" 2>/dev/null)" = "pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
