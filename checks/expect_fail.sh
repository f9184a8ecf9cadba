#!/bin/bash
# ---------------------------------------------------------------
# expect_fail.sh  Runs a check that must reject its input
# ---------------------------------------------------------------

set -uo pipefail

log=$1
shift
patterns=()
while [[ $# -gt 0 && $1 != -- ]]; do
    patterns+=("$1")
    shift
done
shift

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?

missing=()
for pattern in "${patterns[@]}"; do
    grep -Eq -- "$pattern" "$log" || missing+=("'$pattern'")
done

name=$(basename "$log" .log)
if [[ $status -ne 0 && ${#missing[@]} -eq 0 ]]; then
    echo "SELFTEST $name PASS (exit $status, ${#patterns[@]} messages seen)"
    exit 0
fi
echo "SELFTEST $name FAIL (exit $status${missing:+, not seen: ${missing[*]}})"
exit 1
