#!/bin/sh
# ---------------------------------------------------------------
# run.sh  Random packet order check of rxe_staging
# ---------------------------------------------------------------
# Usage: tests/staging/run.sh [STAND_IN.sv ...]
# A stand-in replaces the RTL file of the same name.

root=$(cd "$(dirname "$0")/../.." && pwd) || exit 2
cd "$root" || exit 2
work=build/tb/staging
rm -rf "$work"
mkdir -p "$work" || exit 2

fail() {
  echo "STAGING FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v timeout >/dev/null || fail "timeout not found"
for stand_in in "$@"; do
  [ -f "$stand_in" ] || fail "no stand-in $stand_in"
done

# Sources, package first
sources=""
for file in rtl/common/rxe_pkg.sv rtl/common/rxe_clock_gate.sv \
            rtl/common/rxe_sram_256x256.sv rtl/models/fakeram7_256x256.sv \
            rtl/top/rxe_staging.sv tests/staging/rxe_staging_tb.sv; do
  name=$(basename "$file")
  for stand_in in "$@"; do
    [ "$(basename "$stand_in")" = "$name" ] && file=$stand_in
  done
  [ -f "$file" ] || fail "$file missing"
  sources="$sources $file"
done

# Build
timeout 100 verilator --binary --timing --timescale 1ns/1ps --assert \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 4 \
  --top-module rxe_staging_tb -Mdir "$work/obj" -o rxe_staging_tb \
  $sources > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 20 "%Error" "$work/build.log"
  [ $status -eq 124 ] && fail "build timed out after 100 s"
  fail "verilator exited with $status (see $work/build.log)"
fi
[ -x "$work/obj/rxe_staging_tb" ] || fail "no bench binary in $work/obj"

# Seeds
# The error limit keeps the run going past an RTL assertion, so the
# bench still prints its own verdict. Any assertion fails the seed.
seeds="1 2 3 4 5 6 7 8"
cycles=50000
failed=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  timeout 20 "$work/obj/rxe_staging_tb" +seed=$seed +cycles=$cycles \
    +verilator+seed+$seed +verilator+rand+reset+2 +verilator+error+limit+1000 \
    > "$log" 2>&1
  status=$?
  grep -m 1 "STAGING FAIL" "$log"
  grep -m 1 "%Error" "$log"
  if [ $status -eq 124 ]; then
    echo "STAGING FAIL: seed $seed timed out after 20 s"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || grep -q "STAGING FAIL\|%Error\|%Fatal" "$log" \
       || ! grep -q "^STAGING PASS" "$log"; then
    echo "STAGING FAIL: seed $seed, status $status (see $log)"
    failed=$((failed + 1))
  else
    grep "^STAGING PASS" "$log"
  fi
done

[ $failed -eq 0 ] || fail "$failed of $(echo $seeds | wc -w) seeds failed"
echo "STAGING PASS"
exit 0
