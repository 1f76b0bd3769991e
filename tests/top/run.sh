#!/bin/bash
# unit testbenches of the top level's own RTL
set -u
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$repo/build/top}
rtl=$repo/rtl
mkdir -p "$build"
status=0

# the clock gate cell is simulated from the kit's own model, read in place
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

run() {
  name=$1
  shift
  rm -rf "$build/$name"
  if ! verilator --binary --timing -j 2 --threads 1 -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
      -I"$rtl" --top-module "$name" --Mdir "$build/$name" -o tb "$@" > "$build/$name.build.log" 2>&1; then
    echo "$name: BENCH FAIL (build, see $build/$name.build.log)"
    status=1
    return
  fi
  # random initial flop values, random stimulus seed
  "$build/$name/tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} > "$build/$name.log" 2>&1
  result=$(grep -E "^BENCH (PASS|FAIL)" "$build/$name.log" | tail -1)
  echo "$name: ${result:-BENCH FAIL (no result)}"
  grep -q "^BENCH PASS" "$build/$name.log" || status=1
}

run blt_reg_slice_tb "$repo/tests/top/blt_reg_slice_tb.sv" "$rtl/blt_reg_slice.sv" "$rtl/blt_clock_gate.sv" "$cells"
run zouk_ahb_regs_tb "$repo/tests/top/zouk_ahb_regs_tb.sv" "$rtl/zouk_ahb_regs.sv" \
  "$rtl/zouk_xfer_tx.sv" "$rtl/zouk_xfer_rx.sv" "$rtl/blt_sync.sv"
run zouk_crossing_tb "$repo/tests/top/zouk_crossing_tb.sv" "$rtl/zouk_ahb_regs.sv" "$rtl/zouk_sample_regs.sv" \
  "$rtl/zouk_status.sv" "$rtl/zouk_xfer_tx.sv" "$rtl/zouk_xfer_rx.sv" "$rtl/blt_sync.sv" "$rtl/blt_reset_sync.sv"
exit $status
