#!/usr/bin/env bash
# Continuous integration
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=()
failed=()

# Run one step with its output indented, and keep going after a failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name"
  if "$@" 2>&1 | tee "$out/$name.log" | sed 's/^/  /'; then
    passed+=("$name")
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Sign-off of the RTL and the bench at both levels
step signoff-tile signoff run signoff/rxeq_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/so_tile"
step signoff-top signoff run signoff/rxeq.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/so_top"

# Tile through global placement, with its checks and its equivalence
step tile-flow make --no-print-directory LEVEL=rxeq_tile ci-flow
step tile-floorplan make --no-print-directory LEVEL=rxeq_tile CHECK_AT=gplace check-floorplan

# Early sign-off of the constraints, on the tile's global placement and the top's netlist
step early-tile signoff run signoff/rxeq_tile.toml --early build/rxeq_tile/gplace.def -j 4 --out "$out/early_tile"
step top-synth make --no-print-directory LEVEL=rxeq synth
step early-top signoff run signoff/rxeq.toml --early build/rxeq/synth/rxeq.v -j 4 --out "$out/early_top"

# RTL lint at every TAPS
step lint make --no-print-directory lint

echo "ci: passed: ${passed[*]:-none}"
echo "ci: failed: ${failed[*]:-none}"
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
