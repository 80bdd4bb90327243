#!/usr/bin/env bash
# both levels to GDS, the top's ECO revision on the routed base, sign-off of each, the hand-off
# views, then the project's own checks; every step runs, and the closing count fails on any failure
set -u
cd "$(dirname "$0")/.."

results=build/signoff-steps
rm -rf "$results"
mkdir -p "$results"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$results/$name.log" 2>&1; then
    echo "pass" > "$results/$name.result"
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    echo "fail" > "$results/$name.result"
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $results/$name.log:"
    tail -n 20 "$results/$name.log"
  fi
  grep -E "^SIGNOFF " "$results/$name.log" | sed "s/^/    $name: /"
}

# partition, its ECO on the routed database, its final views, and its sign-off
step group-flow make group-final
step group-eco make group-eco
# three more passes, as run p23 was built: sizing at 20 ps of margin, then at 40, then delay
# buffers at the capture registers of what still misses, with sizing at 20
step group-eco-sizing-20 make group-eco-sizing GROUP_ECO_SETUP_MARGIN=20
step group-eco-sizing-40 make group-eco-sizing GROUP_ECO_SETUP_MARGIN=40
step group-eco-skew make group-eco-sizing GROUP_ECO_SETUP_MARGIN=20 GROUP_ECO_USEFUL_SKEW=1
step group-views make group-views GROUP_VIEW_STAGE=6_final
step group-signoff signoff run signoff/rtx_link_group.toml -j 8 --out build/signoff/rtx_link_group

# top on those views
step top-flow make top-final
# two ECO passes, as run t14 was built: the first mends the route's misses, the second the few
# that the first pass's new routes leave
step top-eco make top-eco
step top-eco-2 make top-eco
step bump-sources make bump-sources
step top-signoff signoff run signoff/rtx_top.toml -j 8 --out build/signoff/rtx_top

# the top's ECO revision on a copy of the routed base, and its sign-off
step eco-flow make eco
step eco-signoff signoff run signoff/rtx_top_eco.toml -j 8 --out build/signoff/rtx_top_eco

# hand-off views of the partition and both revisions
step handoff make handoff

# own checks on the routed levels
step scan-shift make scan-shift SCAN_CHECKS_STAGE=6_final
step reset-xcheck make reset-xcheck
step flat-timing make flat-timing
step clock-tree make clock-tree-check
step utilisation make utilisation-check
step vt-mix make vt-mix-check

# the ECO's exit checks against the base
step eco-disturbance make eco-disturbance
step eco-clock-change make eco-clock-change
step eco-flat-timing make eco-flat-timing

passed=$(grep -l '^pass$' "$results"/*.result | wc -l)
failed=$(grep -l '^fail$' "$results"/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
