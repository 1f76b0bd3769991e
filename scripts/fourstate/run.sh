#!/bin/sh
# usage: scripts/fourstate/run.sh LEVEL [NETLIST ...]
# LEVEL is blt_slice or zouk_blt; the top needs the slice netlist too
set -u
level=${1:-}
[ $# -gt 0 ] && shift
case $level in
  blt_slice) defaults="build/blt_slice/synth.v" ;;
  zouk_blt) defaults="build/zouk_blt/synth.v build/blt_slice/synth.v" ;;
  *)
    sed -n '2,3s/^# //p' "$0"
    exit 2
    ;;
esac

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
netlists=""
for netlist in "$@"; do
  netlists="$netlists $(absolute "$netlist")"
done

cd "$(dirname "$0")/../.."
netlists=${netlists:-$defaults}
out=build/fourstate/$level
mkdir -p "$out"
rm -f "$out"/*.v "$out/tb.vvp"

fail() {
  echo "FOURSTATE FAIL $level: $1"
  exit 1
}

# Icarus 13 cannot elaborate the RTL (a packed array localparam in the
# swapper, variable indices into multi-dimensional packed arrays in the
# working set), so the synthesised netlists are simulated. The kit models
# only its RVT cells, and the L and SL flavours share their function, so
# copies of the netlists name every cell as RVT.
# each copy is numbered: both levels' sign-off netlists are layout/final.v
copies=""
index=0
for netlist in $netlists; do
  [ -r "$netlist" ] || fail "missing $netlist"
  index=$((index + 1))
  copy=$out/${index}_$(basename "$(dirname "$netlist")")_$(basename "$netlist")
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$copy"
  copies="$copies $copy"
done

models=$FLOW_HOME/platforms/asap7/verilog/stdcell
if ! iverilog -g2012 -o "$out/tb.vvp" -s "${level}_fourstate_tb" "tests/fourstate/${level}_fourstate_tb.sv" \
    $copies tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv $models/asap7sc7p5t_*.v > "$out/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -n 10
  fail "compile, see $out/compile.log"
fi

timeout 1200 vvp -n "$out/tb.vvp" > "$out/sim.log" 2>&1
grep "^unknown:" "$out/sim.log" | head -n 20
verdict=$(grep -E "^FOURSTATE (PASS|FAIL) $level:" "$out/sim.log")
[ -n "$verdict" ] || fail "no verdict, see $out/sim.log"
echo "$verdict"
case $verdict in
  "FOURSTATE PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
