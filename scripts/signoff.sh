#!/bin/sh
# the whole sign-off: the command on each level of each revision, then the
# project's own checks of the targets that it does not measure; logs in
# build/signoff/logs. The engineering and the production revisions are
# signed off side by side, each level after the slice that it reads
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
logs=build/signoff/logs
mkdir -p "$logs"
rm -f "$logs"/*.verdicts
rmdir "$logs/top.lock" 2> /dev/null || true

# each step's verdict goes to its chain's file; a step's output to its log
step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    verdict=pass
  else
    verdict=FAIL
  fi
  {
    echo "signoff: $verdict $name ($(( $(date +%s) - start )) s)"
    grep -E "PASS|FAIL|SIGNOFF" "$logs/$name.log" | tail -n 8 | sed 's/^/    /'
  } >> "$logs/$chain.verdicts"
}

# one top-level run at a time: the two chains' top runs at 8 jobs each,
# beside other runs, took the machine's 48 GB and the kernel ended them
top_step() {
  until mkdir "$logs/top.lock" 2> /dev/null; do
    sleep 20
  done
  step "$@"
  rmdir "$logs/top.lock"
}

openroad_check() {
  DATABASE=$1 openroad -exit -no_init -threads 1 "$2"
}

engineering() {
  chain=engineering
  # the command, slice first: the top reads its run; each run's figures are
  # recorded in runs/signoff.csv
  step run-blt_slice signoff run signoff/blt_slice.toml --record --out build/signoff/blt_slice -j "$threads"
  top_step run-zouk_blt signoff run signoff/zouk_blt.toml --record --out build/signoff/zouk_blt -j "$threads"

  # targets of each level's layout
  for level in blt_slice zouk_blt; do
    step slvt-$level openroad_check build/$level/final.odb scripts/checks/slvt_share.tcl
    step hold-buffers-$level openroad_check build/$level/final.odb scripts/checks/hold_buffers.tcl
  done
  # clock pins at SS against the production stepping's 90 ps, which its ECO
  # may not repair
  for level in blt_slice zouk_blt; do
    step clock-slew-$level env LEVEL=$level THREADS=1 DATABASE=build/$level/final.odb \
      SPEF=build/signoff/$level/parasitics/SS.spef openroad -exit -no_init -threads 1 scripts/checks/clock_slew.tcl
  done
  # the slice's utilisation is judged as placed, and printed as routed beside it
  step slice-outline env ROUTED=build/blt_slice/final.odb DATABASE=build/blt_slice/global.odb \
    openroad -exit -no_init -threads 1 scripts/checks/slice_outline.tcl
  step top-channels openroad_check build/zouk_blt/final.odb scripts/checks/top_channels.tcl
  step ir-split python3 scripts/checks/ir_split.py build/signoff/blt_slice/report.json build/signoff/zouk_blt/report.json build/zouk_blt/final.odb blt_slice

  # the final netlists as the command wrote them, and its parasitics
  slice=build/signoff/blt_slice
  top=build/signoff/zouk_blt
  step flat-timing sh scripts/flat/run.sh $slice/layout/final.v $top/layout/final.v $slice/parasitics $top/parasitics
  step fourstate-blt_slice sh scripts/fourstate/run.sh blt_slice $slice/layout/final.v
  step fourstate-zouk_blt sh scripts/fourstate/run.sh zouk_blt $top/layout/final.v $slice/layout/final.v
  step scan-shift-blt_slice sh scripts/scan_shift.sh $slice/layout/final.v blt_slice build/blt_slice/reports/scan_chains.txt
  step scan-shift-zouk_blt sh scripts/scan_shift.sh $top/layout/final.v zouk_blt build/zouk_blt/reports/scan_chains.txt \
    $slice/layout/final.v build/blt_slice/reports/scan_chains.txt
  echo "chain done" >> "$logs/$chain.verdicts"
}

production() {
  chain=production
  # the production stepping: the command on each level's ECO, the base limits
  # that it does not measure, and what the ECO may touch against the routed
  # engineering database
  step run-blt_slice_prod signoff run signoff/blt_slice_prod.toml --record --out build/signoff/blt_slice_prod -j "$threads"
  top_step run-zouk_blt_prod signoff run signoff/zouk_blt_prod.toml --record --out build/signoff/zouk_blt_prod -j "$threads"
  for level in blt_slice zouk_blt; do
    step slvt-${level}_prod openroad_check build/${level}_prod/final.odb scripts/checks/slvt_share.tcl
    step hold-buffers-${level}_prod openroad_check build/${level}_prod/final.odb scripts/checks/hold_buffers.tcl
    step eco-touch-$level env START=build/$level/final.odb DATABASE=build/${level}_prod/final.odb \
      openroad -exit -no_init -threads 1 scripts/checks/eco_touch.tcl
    step eco-frozen-$level env START=build/$level/final.odb DATABASE=build/${level}_prod/final.odb \
      openroad -exit -no_init -threads 1 scripts/checks/eco_frozen.tcl
  done
  step ir-split-prod python3 scripts/checks/ir_split.py build/signoff/blt_slice_prod/report.json \
    build/signoff/zouk_blt_prod/report.json build/zouk_blt_prod/final.odb blt_slice
  # flat timing and the skew across the hierarchy under the production
  # constraints
  slice=build/signoff/blt_slice_prod
  top=build/signoff/zouk_blt_prod
  step flat-timing-prod env OUT=build/flat_prod REVISION_SDC=constraints/zouk_blt_prod.sdc \
    sh scripts/flat/run.sh $slice/layout/final.v $top/layout/final.v $slice/parasitics $top/parasitics
  echo "chain done" >> "$logs/$chain.verdicts"
}

engineering &
production &
wait
passed=0
failed=0
for chain in engineering production; do
  touch "$logs/$chain.verdicts"
  grep -v "^chain done" "$logs/$chain.verdicts"
  passed=$((passed + $(grep -c "^signoff: pass" "$logs/$chain.verdicts")))
  failed=$((failed + $(grep -c "^signoff: FAIL" "$logs/$chain.verdicts")))
done
# a chain that stopped before its end counts as a failure
for chain in engineering production; do
  if ! grep -q "^chain done" "$logs/$chain.verdicts"; then
    echo "signoff: the $chain chain did not finish"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
