#!/bin/sh
# the checks of every landing; each step's log is in build/ci/
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "ci: $verdict $name ($(( $(date +%s) - start )) s)"
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|BENCH|ci:)|passed|failed" "$logs/$name.log" | tail -n 12 | sed 's/^/    /'
}

step model python3 -m pytest -q tests/model
step unit-flow python3 -m pytest -q tests/flow
step unit-top sh tests/top/run.sh
step unit-quantile sh tests/quantile/run.sh
step unit-slice env RANK_COMPARATORS=64 sh tests/slice/run.sh tests/cases/slice_workload.case \
  tests/cases/slice_flush.case tests/cases/slice_reset.case tests/cases/framing.case
step unit-slice-last-reset sh -c 'for held in 0 5; do RANK_COMPARATORS=64 BENCH_ARGS=+last_reset=$held sh tests/slice/run.sh tests/cases/slice_last_reset.case || exit 1; done'
step unit-slice-rate-64 env RANK_COMPARATORS=64 BENCH_ARGS=+min_rate=1.0 sh tests/slice/run.sh tests/cases/slice_workload.case
step unit-slice-rate-128 env RANK_COMPARATORS=128 BENCH_ARGS=+min_rate=1.0 sh tests/slice/run.sh tests/cases/slice_workload.case
step signoff-blt_slice signoff run signoff/blt_slice.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_blt_slice -j "$threads"
step signoff-zouk_blt signoff run signoff/zouk_blt.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_zouk_blt -j "$threads"
step flow env THREADS="$threads" sh scripts/ci_flow.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
