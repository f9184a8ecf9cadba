#!/usr/bin/env bash
# ---------------------------------------------------------------
# ci_step.sh  Run one landing step and record its verdict
# ---------------------------------------------------------------
# Usage: ci_step.sh NAME COMMAND...
# The step's output goes to build/ci/NAME.log. Its verdict is appended to
# build/ci/verdicts, which the summary reads.
set -uo pipefail

name=$1
shift
mkdir -p build/ci
log=build/ci/$name.log
start=$(date +%s)

"$@" > "$log" 2>&1
status=$?

seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
    verdict=PASS
else
    verdict=FAIL
fi
printf '%-4s %-22s %5d s  %s\n' "$verdict" "$name" "$seconds" "$log" | tee -a build/ci/verdicts
if [ $status -ne 0 ]; then
    tail -n 25 "$log"
fi
exit 0
