#!/bin/sh
# usage: tests/slice/run.sh [case ...], with RANK_COMPARATORS and BENCH_ARGS from the environment
set -u
cd "$(dirname "$0")/../.."

comparators=${RANK_COMPARATORS:-96}
build=build/slice/n$comparators
result=PASS

# the clock gate cell is simulated from the kit's own model, read in place
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module blt_slice_tb \
    -GRANK_COMPARATORS=$comparators --Mdir "$build/obj" -o blt_slice_tb \
    rtl/blt_*.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv "$cells" \
    tests/slice/blt_slice_tb.sv > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi

cases=${*:-tests/cases/slice_workload.case}
for case in $cases; do
  name=$(basename "$case" .case)
  folder=$build/$name
  mkdir -p "$folder"
  if ! python3 -m model "$case" --expand > "$folder/stimulus.txt" || ! python3 -m model "$case" > "$folder/expected.txt"; then
    echo "$name: model failed"
    result=FAIL
    continue
  fi
  timeout 1200 "$build/obj/blt_slice_tb" +stimulus="$folder/stimulus.txt" +expected="$folder/expected.txt" \
    ${BENCH_ARGS:-} > "$folder/run.log" 2>&1
  echo "$name: $(grep "^BENCH" "$folder/run.log")"
  grep "^- [a-z]" "$folder/run.log"
  if [ "$(grep "^BENCH" "$folder/run.log")" != "BENCH PASS" ]; then
    result=FAIL
    grep FAIL "$folder/run.log" | head -n 10
  fi
done

echo "BENCH $result"
[ "$result" = PASS ]
