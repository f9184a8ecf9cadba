#!/bin/sh
# ---------------------------------------------------------------
# run.sh  Four-state reset check of rxe_top under Icarus
# ---------------------------------------------------------------
# Usage: tests/xcheck/run.sh [STAND_IN.sv ...]
# A stand-in replaces the RTL file of the same name.

root=$(cd "$(dirname "$0")/../.." && pwd) || exit 2
cd "$root" || exit 2
work=build/tb/xcheck
mkdir -p "$work" || exit 2

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
for stand_in in "$@"; do
  [ -f "$stand_in" ] || fail "no stand-in $stand_in"
done

# Sources, package first
printf '`timescale 1ns/1ps\n' > "$work/timescale.sv"
list="$work/files.txt"
echo "$work/timescale.sv" > "$list"
[ -f rtl/common/rxe_pkg.sv ] || fail "rtl/common/rxe_pkg.sv missing"
echo rtl/common/rxe_pkg.sv >> "$list"
for folder in rtl/common rtl/models rtl/engine rtl/top; do
  found=0
  for file in "$folder"/*.sv "$folder"/*.v; do
    [ -f "$file" ] || continue
    found=1
    [ "$file" = rtl/common/rxe_pkg.sv ] && continue
    name=$(basename "$file")
    for stand_in in "$@"; do
      [ "$(basename "$stand_in")" = "$name" ] && file=$stand_in
    done
    echo "$file" >> "$list"
  done
  [ $found = 1 ] || fail "no RTL in $folder"
done
[ -f rtl/top/rxe_top.sv ] || fail "rtl/top/rxe_top.sv missing"
echo tb/rxe_xcheck_tb.sv >> "$list"

# Compile
iverilog -g2012 -o "$work/xcheck.vvp" -s rxe_xcheck_tb \
  -I rtl/common -I rtl/engine -I rtl/top -c "$list" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 20 -i "error\|sorry" "$work/compile.log"
  fail "iverilog exited with $status (see $work/compile.log)"
fi

# Simulate
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "XCHECK FAIL" "$work/run.log" && exit 1
[ "$(grep -v '\$finish called' "$work/run.log" | tail -n 1)" = "XCHECK PASS" ] || fail "no verdict in $work/run.log"
exit 0
