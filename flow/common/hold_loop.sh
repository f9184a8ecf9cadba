#!/bin/bash
# ---------------------------------------------------------------
# hold_loop.sh  Hold stage passes until the extraction meets the target
# ---------------------------------------------------------------
# usage: hold_loop.sh PASSES IN_ODB IN_SPEF OUT LOG COMMAND...
#
# Runs COMMAND (an OpenROAD session of a hold stage) once a pass, each pass
# starting from the database and extraction of the one before, until a
# pass's status file says that its extracted hold meets the target
# (flow/common/top_closure.tcl, Hold loop). The passing pass's files are
# then OUT.odb, OUT.spef and OUT.status. It fails when no pass meets the
# target, when a pass fails, or when a status file is missing or unread.

set -euo pipefail

passes=$1 in_odb=$2 in_spef=$3 out=$4 log=$5
shift 5

summary=$out.loop
: > "$summary"
previous=
for ((pass = 1; pass <= passes; pass++)); do
    status=${out}_p$pass.status
    rm -f "$status"
    HOLD_PASS=$pass HOLD_IN_ODB=$in_odb HOLD_IN_SPEF=$in_spef HOLD_OUT=${out}_p$pass HOLD_PREVIOUS=$previous \
        "$@" 2>&1 | tee "${log%.log}_p$pass.log"
    [[ -f $status ]] || { echo "hold_loop.sh: pass $pass wrote no status file $status" >&2; exit 1; }
    met=$(awk '$1 == "met" { print $2 }' "$status")
    hold=$(awk '$1 == "extracted_hold" { print $2 }' "$status")
    [[ $met == 0 || $met == 1 ]] || { echo "hold_loop.sh: no met line read in $status" >&2; exit 1; }
    echo "pass $pass: extracted hold $hold ps, target met $met" | tee -a "$summary"
    if [[ $met == 1 ]]; then
        mv -f "${out}_p$pass.odb" "$out.odb.part"
        cp -f "${out}_p$pass.spef" "$out.spef"
        cp -f "$status" "$out.status"
        mv -f "$out.odb.part" "$out.odb"
        exit 0
    fi
    in_odb=${out}_p$pass.odb in_spef=${out}_p$pass.spef previous=$status
done
echo "hold_loop.sh: extracted hold $hold ps is under the target after $passes passes" | tee -a "$summary" >&2
exit 1
