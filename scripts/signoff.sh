#!/usr/bin/env bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff-summary
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "signoff: start $name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: FAIL $name (log $out/$name.log)"
    tail -n 20 "$out/$name.log"
  fi
}

# verdict line of a sign-off run, which passes only on SIGNOFF PASS
verdict() {
  local config=$1
  local log=$2
  signoff run "$config" -j "$threads" >"$log" 2>&1
  local verdict_line
  verdict_line=$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' "$log" | tail -n 1)
  echo "${verdict_line:-no verdict line}"
  [[ "$verdict_line" == "SIGNOFF PASS"* ]]
}

# Build the tile, its views and the top, each stage only when its inputs changed
step tile-build make tile-final THREADS="$threads"
step tile-views make tile-views
step top-build make top-final TOP_THREADS="$threads"

# Sign off the tile first, since the top's levels check reads its verdict
step tile-signoff verdict signoff/dre_tile.toml "$out/tile-signoff-run.log"
step top-signoff verdict signoff/kuching_dre.toml "$out/top-signoff-run.log"

# Run the project's own checks on the final databases and netlists, then each on its bad input
step own-checks make own-checks
step own-checks-test make own-checks-test

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
