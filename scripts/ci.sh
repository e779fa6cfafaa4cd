#!/usr/bin/env bash
# Landing checks: function at both levels, tile placement, top floorplan, early sign-off, floorplan and grid rules
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

# Each step writes its verdict to a result file, so that steps can run side by side.
step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
    tail -n 30 "$log"
  fi
}

# A verdict line is the only proof that signoff judged anything.
signoff_step() {
  local name="$1"
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

step lock signoff lock

# Function at both levels, four benches at a time each, beside the flow. The
# two sets of benches meet only the tile's synthesis, which takes one thread.
signoff_step tile_function signoff/bc7e_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/tile_function &
signoff_step top_function signoff/bc7e.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/top_function &
step top_bist_fault scripts/bench_fault.sh &

# The top is synthesized and floorplanned on views of the floorplanned tile
# while the tile is placed, in a folder of its own.
top="TOP_BUILD=$PWD/build/ci/top TILE_VIEW_DIR=$PWD/build/bc7e_tile/floorplan_views"
(
  step tile_floorplan make tile-floorplan
  (
    step tile_floorplan_views make tile-floorplan-views
    step top_synth make top-synth $top
    signoff_step top_early signoff/bc7e.toml --early build/ci/top/synth.v --out build/ci/top_early &
    step top_floorplan make top-floorplan $top
    step top_grid make top-grid $top
    wait
  ) &
  step tile_place make tile-place
  signoff_step tile_early signoff/bc7e_tile.toml --early build/bc7e_tile/results/3_3_place_gp.odb --out build/ci/tile_early &
  step floorplan make tile-report tile-check &
  step tile_grid make tile-grid &
  wait
) &
wait

echo
expected="lock tile_function top_function top_bist_fault tile_floorplan tile_floorplan_views top_synth top_early
  top_floorplan top_grid tile_place tile_early floorplan tile_grid"
passed=0
failed=0
failures=""
for name in $expected; do
  if grep -q "^PASS" "build/ci/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
done
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
