#!/bin/bash
# closure rounds of eco/eco.tcl on a routed slice, then a gated leaf's
# driver moved (eco/leaf_driver.tcl); outside make and CI
# usage: eco/slice_trial.sh ROUTED_ODB OUT_DIR ROUNDS THREADS [DRIVER]
set -u
start_db=$1
out=$2
rounds=$3
threads=$4
driver=${5:-}
cd "$(dirname "$0")/.."
openroad="openroad -exit -no_init -threads $threads"

route() {
  local dir=$1 route_db=$2 status
  for attempt in 1 2 3 4 5; do
    LEVEL=blt_slice THREADS=$threads ECO_OUT=$dir ECO_ROUTE_START=$route_db ECO_RETRY_DB=$dir/eco_retry_$attempt.odb \
      ECO_MODE=closure $openroad eco/route.tcl > "$dir/route_$attempt.log" 2>&1
    status=$?
    cp "$dir/route_$attempt.log" "$dir/route.log"
    [ $status -eq 3 ] || break
    route_db=$dir/eco_retry_$attempt.odb
  done
  [ $status -eq 0 ] || { tail -20 "$dir/route.log"; exit 1; }
}

origin=
for round in $(seq 1 "$rounds"); do
  dir=$out/round$round
  mkdir -p "$dir"
  LEVEL=blt_slice THREADS=$threads DATABASE=$start_db SPEF=$dir/start.spef \
    $openroad eco/extract.tcl > "$dir/extract.log" 2>&1 || { tail -20 "$dir/extract.log"; exit 1; }
  LEVEL=blt_slice THREADS=$threads ECO_START=$start_db ECO_SPEF=$dir/start.spef ECO_OUT=$dir ECO_ROUND=$round \
    ECO_ORIGIN_CELLS=$origin ECO_MODE=closure $openroad eco/eco.tcl > "$dir/eco.log" 2>&1 || { tail -20 "$dir/eco.log"; exit 1; }
  route "$dir" "$dir/eco_placed.odb"
  echo "round $round: $(grep -h '^eco: [0-9]* cells added' "$dir/eco.log")"
  grep -h "^eco_start\|^eco_final\|router violations" "$dir/eco.log" "$dir/route.log"
  start_db=$dir/final.odb
  origin=$out/round1/start_cells.txt
done

if [ -n "$driver" ]; then
  dir=$out/leaf_driver
  mkdir -p "$dir"
  LEVEL=blt_slice THREADS=$threads ECO_START=$start_db ECO_OUT=$dir DRIVER=$driver \
    $openroad eco/leaf_driver.tcl > "$dir/move.log" 2>&1 || { tail -20 "$dir/move.log"; exit 1; }
  route "$dir" "$dir/eco_placed.odb"
  grep -h "^leaf_driver\|^eco_final\|router violations" "$dir/move.log" "$dir/route.log"
fi
