#!/bin/sh
# usage: tests/quantile/run.sh [rtl file [build folder]]
set -u
cd "$(dirname "$0")/../.."

rtl=${1:-rtl/blt_quantile.sv}
build=${2:-build/quantile}
result=PASS

for comparators in 64 96 128; do
  folder=$build/n$comparators
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module quantile_tb \
      -GRANK_COMPARATORS=$comparators --Mdir "$folder" -o quantile_tb \
      "$rtl" tests/quantile/quantile_tb.sv > "$folder/build.log" 2>&1; then
    echo "RANK_COMPARATORS $comparators: build failed, see $folder/build.log"
    result=FAIL
    continue
  fi
  timeout 300 "$folder/quantile_tb" +seed=$comparators > "$folder/run.log" 2>&1
  grep -v '^- ' "$folder/run.log" | grep -v 'BENCH' || true
  if [ "$(grep -v '^- ' "$folder/run.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "RANK_COMPARATORS $comparators: failed, see $folder/run.log"
    result=FAIL
  fi
done

echo "BENCH $result"
[ "$result" = PASS ]
