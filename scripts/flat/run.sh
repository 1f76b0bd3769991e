#!/bin/sh
# usage: scripts/flat/run.sh SLICE_NETLIST TOP_NETLIST SLICE_SPEF_FOLDER TOP_SPEF_FOLDER
#        scripts/flat/run.sh --no-spef SLICE_NETLIST TOP_NETLIST   (placed netlists, before routing)
#        OUT names the report folder, REVISION_SDC a revision's constraints, read last
set -u
parasitics=1
if [ "${1:-}" = "--no-spef" ]; then
  parasitics=0
  shift
fi
if [ $# -ne $((2 + 2 * parasitics)) ]; then
  sed -n '2,4s/^# //p' "$0"
  exit 2
fi

absolute() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}
slice_netlist=$(absolute "$1")
top_netlist=$(absolute "$2")
slice_spef=$(absolute "${3:-none}")
top_spef=$(absolute "${4:-none}")

cd "$(dirname "$0")/../.."
out=$(absolute "${OUT:-build/flat}")
threads=${THREADS:-2}
mkdir -p "$out"

run() {
  corner=$1
  mode=$2
  FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_PARASITICS=$parasitics FLAT_LOG_DIR="$out" \
    FLAT_SLICE_NETLIST="$slice_netlist" FLAT_TOP_NETLIST="$top_netlist" \
    FLAT_SLICE_SPEF="$slice_spef" FLAT_TOP_SPEF="$top_spef" FLAT_REVISION_SDC="${REVISION_SDC:-}" \
    sta -no_init -no_splash -threads 1 -exit scripts/flat/flat_timing.tcl > "$out/${corner}_$mode.log" 2>&1
  echo $? > "$out/${corner}_$mode.status"
}

# one single-thread session per corner and mode, at most $threads at once
for mode in func shift; do
  for corner in SS FF; do
    run $corner $mode &
    if [ "$threads" -lt 2 ]; then
      wait
    fi
  done
  wait
done

status=0
for mode in func shift; do
  for corner in SS FF; do
    log=$out/${corner}_$mode.log
    expected=$([ $mode = func ] && echo 2 || echo 1)
    verdicts=$(grep -E "^(flat|skew) [A-Z]+.*: (PASS|FAIL)" "$log")
    echo "$verdicts" | grep -v "^$"
    if [ "$(echo "$verdicts" | grep -c ": PASS")" -ne $expected ] || [ "$(cat "$out/${corner}_$mode.status")" -ne 0 ]; then
      if ! echo "$verdicts" | grep -q ": FAIL"; then
        echo "flat $corner $mode: FAIL incomplete run (exit $(cat "$out/${corner}_$mode.status")), see $log"
        tail -n 3 "$log"
      fi
      status=1
    fi
  done
done
verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
if [ $parasitics -eq 1 ]; then
  echo "FLAT $verdict"
else
  echo "FLAT $verdict without parasitics, not a sign-off result"
fi
exit $status
