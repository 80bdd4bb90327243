#!/usr/bin/env bash
# both levels to GDS, the top's ECO revision on the routed base, sign-off of each, the hand-off
# views, then the project's own checks; every step runs, and the closing count fails on any failure
set -u
cd "$(dirname "$0")/.."

results=build/signoff-steps

# The whole run takes longer than a working session. With SIGNOFF_RESUME=1 a step that passed in an
# earlier run is kept, not run again, while its command and its inputs' content are unchanged and
# no step that builds a database ahead of it has run again. No build step reads the documents,
# the sign-off configurations in signoff/ or the testbench, models and proofs, so the build keys
# leave them out. The key of the base levels' steps also leaves out the ECO revision's own files
# and the own checks in scripts/, which no base step reads, and the key of the partition's build
# steps holds only its own inputs; the key of the revision's steps and of the own checks leaves
# out only the documents, signoff/ and the testbench. A check step's key adds signoff/, the
# pending list included, and the testbench, models and proofs. This script is not in
# the key: each step adds its own command instead, so a step added to the list leaves the steps
# ahead of it kept.
SIGNOFF_RESUME=${SIGNOFF_RESUME:-0}
if [ "$SIGNOFF_RESUME" != 1 ]; then
  rm -rf "$results"
fi
mkdir -p "$results"

content_key() {
  git ls-files -s -- . ':!README.md' ':!doc' ':!runs' ':!.ci' ':!signoff' ':!tb' ':!model' ':!formal' "$@" \
    | sha1sum | cut -c1-16
}
# The partition's SLVT step (flow/group_eco_slvt.mk and its script) is read by that step and
# no other, so every other key leaves it out and it has a key of its own.
slvt_files=(flow/group_eco_slvt.mk flow/scripts/group_eco_slvt.tcl)
not_slvt=(':!flow/group_eco_slvt.mk' ':!flow/scripts/group_eco_slvt.tcl')
key_base=$(content_key ':!eco' ':!scripts' ':!constraints/rtx_top_eco.sdc' "${not_slvt[@]}")
# The partition's build reads only the flow outside the top's folder, its constraints, its design
# description and the RTL files that this lists, so its build steps take a key of those alone,
# and a change to the top alone keeps them. Its sign-off step runs the top's testbench and takes
# the base key.
key_group=$(git ls-files -s -- flow ':!flow/rtx_top' "${not_slvt[@]}" Makefile designs/rtx_link_group.json \
  constraints/rtx_link_group.sdc $(python3 flow/design_files.py designs/rtx_link_group.json) \
  | sha1sum | cut -c1-16)
key_group_slvt=$key_group-$(git ls-files -s -- "${slvt_files[@]}" | sha1sum | cut -c1-8)
# The partition's flow step reads none of the ECO stage's scripts, so its key leaves them out.
key_group_flow=$(git ls-files -s -- flow ':!flow/rtx_top' ':!flow/scripts/group_eco.tcl' \
  ':!flow/scripts/group_route_open.tcl' "${not_slvt[@]}" Makefile designs/rtx_link_group.json \
  constraints/rtx_link_group.sdc $(python3 flow/design_files.py designs/rtx_link_group.json) \
  | sha1sum | cut -c1-16)
key_all=$(content_key)
key_signoff=$(git ls-files -s -- signoff tb model formal | sha1sum | cut -c1-16)
# a key is only a key of committed content
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "uncommitted changes: every step runs"
  SIGNOFF_RESUME=0
fi
chain_kept=1

# step KIND[@LEVEL] NAME COMMAND...: KIND is group-flow, group, base or all (which key), with -check for a
# step that builds no database that a later step reads. A step that changes LEVEL's base build in
# place first keeps a copy of it, so that a run stopped inside the step starts it again from the
# same database.
step() {
  local kind=${1%@*} level= name=$2
  [[ $1 == *@* ]] && level=${1#*@}
  shift 2
  local key builds=1
  case $kind in
    group) key=$key_group ;;
    group-flow) key=$key_group_flow ;;
    group-slvt) key=$key_group_slvt ;;
    base) key=$key_base ;;
    all) key=$key_all ;;
    base-check) key=$key_base-$key_signoff; builds=0 ;;
    all-check) key=$key_all-$key_signoff; builds=0 ;;
  esac
  key=$key-$(printf '%s\n' "$@" | sha1sum | cut -c1-8)
  if [ "$SIGNOFF_RESUME" = 1 ] && [ "$chain_kept" = 1 ] \
      && [ "$(cat "$results/$name.result" 2>/dev/null)" = pass ] \
      && [ "$(cat "$results/$name.key" 2>/dev/null)" = "$key" ]; then
    echo "PASS $name (kept from an earlier run on the same inputs, $(cat "$results/$name.when"))"
    echo 1 > "$results/$name.kept"
    grep -E "^SIGNOFF " "$results/$name.log" | sed "s/^/    $name: /"
    return
  fi
  if [ "$builds" = 1 ]; then
    chain_kept=0
  fi
  if [ -n "$level" ]; then
    local snap=$results/snap/$level-$name
    if [ "$SIGNOFF_RESUME" = 1 ] && [ -f "$snap.done" ] && [ "$(cat "$snap.done")" = "$key" ]; then
      echo "     $name: the $level build is restored from its copy at the step's start"
      rm -rf "build/$level/base"
      cp -a "$snap" "build/$level/base"
    else
      rm -rf "$snap" "$snap.done"
      mkdir -p "$results/snap"
      cp -a "build/$level/base" "$snap"
      echo "$key" > "$snap.done"
    fi
  fi
  local started=$SECONDS
  rm -f "$results/$name.result" "$results/$name.key"
  echo 0 > "$results/$name.kept"
  if "$@" > "$results/$name.log" 2>&1; then
    echo "pass" > "$results/$name.result"
    echo "PASS $name ($((SECONDS - started)) s)"
    [ -n "$level" ] && rm -rf "$snap" "$snap.done"
  else
    echo "fail" > "$results/$name.result"
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $results/$name.log:"
    tail -n 20 "$results/$name.log"
  fi
  echo "$key" > "$results/$name.key"
  echo "$(git rev-parse --short HEAD), $(date -u +%Y-%m-%dT%H:%MZ)" > "$results/$name.when"
  grep -E "^SIGNOFF " "$results/$name.log" | sed "s/^/    $name: /"
}

# A sign-off run reads its level's finished build, which no later step changes, so it runs beside
# the steps that follow (at 8 threads, beside a flow at 7 or 8). The own checks read the sign-off
# runs' parasitics and wait for them.
declare -A background
step_beside() {
  step "$@" &
  background[$2]=$!
}
wait_for() {
  local name
  for name in "$@"; do
    if [ -n "${background[$name]:-}" ]; then
      wait "${background[$name]}"
      unset "background[$name]"
    fi
  done
}

# The partition, and the views of its routed database, copied as the partition variant
# "routed". The top's flow starts on them beside the partition's ECO stage (7 and 8 threads); the
# top's ECO passes, its GDS and its sign-off read the final views. The ECO stage leaves the
# partition's pins and its clock tree, built in the tree stage, as they are.
step group-flow group-flow bash -c 'rm -rf build/rtx_link_group/base && make group-final'
step group group-views-routed bash -c 'make group-views GROUP_VIEW_STAGE=6_final \
  && rm -rf build/rtx_link_group/routed && mkdir -p build/rtx_link_group/routed/results \
  && cp -a build/rtx_link_group/base/views build/rtx_link_group/routed/ \
  && cp build/rtx_link_group/base/results/6_final.gds build/rtx_link_group/routed/results/'
step_beside base top-flow bash -c 'rm -rf build/rtx_top/base && make top-final RTX_GROUP_VARIANT=routed'

# the partition's ECO on its routed database, its final views, and its sign-off
step group@rtx_link_group group-eco make group-eco
# A third pass that only resizes, with a setup margin of 60 ps: on run r3 the second pass
# estimated +20.2 ps before its route and signoff then read -24.3 ps (clock-gate enables of the
# crossbar queue's entries) and eight pins of one rerouted net over the slew limit.
step group@rtx_link_group group-eco-sizing make group-eco-sizing GROUP_ECO_SETUP_MARGIN=60
# A last pass that changes threshold voltages alone, so no net is routed anew: on run r3 the
# sizing pass left -0.7 ps at one crossbar-queue clock-gate enable, which 19 swaps took to
# +13.4 ps with the extracted wires.
step group@rtx_link_group group-eco-vt make group-eco-vt
# Then threshold voltages up to SLVT, which the earlier passes do not read, and a second driver
# for a net whose loads still read over the slew bound: on run r7 the Vt pass above left nine
# endpoints up to 18.3 ps short, on cells that were LVT already, and nine pins of one net of 131
# loads 3.3 ps over the slew limit. The final views read the SLVT Liberty too.
step group-slvt@rtx_link_group group-eco-slvt make -f flow/group_eco_slvt.mk group-eco-slvt
step group-slvt group-views make -f flow/group_eco_slvt.mk group-views-slvt
step_beside base-check group-signoff signoff run signoff/rtx_link_group.toml -j 8 --out build/signoff/rtx_link_group

# The top's two ECO passes on the partition's final views, as run t14 was built: the first mends
# the route's misses and routes every signal net anew from its guides, the second mends the few
# that the first pass's new routes leave and routes only the nets that it changes. They run beside
# the partition's sign-off, at 7 threads. A top flow that ran again makes every later build step
# run again.
wait_for top-flow
if [ "$(cat "$results/top-flow.kept" 2>/dev/null)" != 1 ]; then
  chain_kept=0
fi
step base@rtx_top top-eco make top-eco
step base@rtx_top top-eco-2 make top-eco TOP_ECO_REROUTE_ALL=0
step all-check bump-sources make bump-sources
step_beside base-check top-signoff signoff run signoff/rtx_top.toml -j 8 --out build/signoff/rtx_top

# the top's ECO revision on a copy of the routed base, and its sign-off
step all eco-flow bash -c 'make eco-clean && make eco ECO_CORES=7'
step_beside all-check eco-signoff signoff run signoff/rtx_top_eco.toml -j 8 --out build/signoff/rtx_top_eco

# hand-off views of the partition and both revisions
step all handoff make handoff ASAP7_USE_VT="RVT LVT SLVT"

# own checks on the routed levels
wait_for group-signoff top-signoff
step all-check scan-shift make scan-shift SCAN_CHECKS_STAGE=6_final
step all-check reset-xcheck make reset-xcheck
step all-check flat-timing make flat-timing
step all-check clock-tree make clock-tree-check
step all-check utilisation make utilisation-check
step all-check vt-mix make vt-mix-check

# the ECO's exit checks against the base
wait_for eco-signoff
step all-check eco-disturbance make eco-disturbance
step all-check eco-clock-change make eco-clock-change
step all-check eco-flat-timing make eco-flat-timing

wait
passed=$(grep -l '^pass$' "$results"/*.result | wc -l)
failed=$(grep -l '^fail$' "$results"/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
