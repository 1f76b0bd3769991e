#!/bin/sh
# the slice through global placement, its flow checks, and the early sign-off
# runs of both levels
set -e
threads=${THREADS:-8}
make global-blt_slice synth-zouk_blt THREADS="$threads"

status=0
for mode in func shift; do
  log=build/blt_slice/reports/ci_$mode.log
  if ! LEVEL=blt_slice STAGE=global MODE=$mode THREADS="$threads" \
      openroad -exit -no_init -threads "$threads" scripts/ci_checks.tcl > "$log" 2>&1; then
    status=1
  fi
  # a constraint that matches nothing shows as a warning while the SDC is read
  if sed -n '/^ci: sdc begin/,/^ci: sdc end/p' "$log" | grep -E 'WARNING|ERROR|Error'; then
    echo "ci: FAIL $mode constraints warn while read"
    status=1
  fi
  # unconstrained endpoints other than the inputs of unstitched scan chains,
  # in func; shift is judged by signoff --early below
  if [ "$mode" = func ]; then
    floating=$(sed -n '/^ci: endpoints begin/,/^ci: endpoints end/p' "$log" | grep '^  ' | grep -v '/SI$' || true)
    if [ -n "$floating" ]; then
      echo "$floating" | head -20
      echo "ci: FAIL $mode has unconstrained endpoints"
      status=1
    fi
    if sed -n '/^ci: clocks begin/,/^ci: clocks end/p' "$log" | grep -v '^ci:'; then
      echo "ci: FAIL $mode has unclocked registers, loops or generated clocks"
      status=1
    fi
  fi
  grep '^ci:' "$log" | grep -v 'begin$\|end$'
done

LEVEL=blt_slice STAGE=global THREADS="$threads" \
  openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl || status=1

signoff run signoff/blt_slice.toml --early build/blt_slice/global.odb \
  --out build/signoff/blt_slice.early -j "$threads" || status=1
signoff run signoff/zouk_blt.toml --early build/zouk_blt/synth.v \
  --out build/signoff/zouk_blt.early -j "$threads" || status=1

exit $status
