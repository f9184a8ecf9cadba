#!/bin/bash
# ---------------------------------------------------------------
# hold_loop.sh  Hold stage passes until the extraction meets the target
# ---------------------------------------------------------------
# usage: hold_loop.sh PASSES IN_ODB IN_SPEF OUT LOG STAMP COMMAND...
#
# Runs COMMAND (an OpenROAD session of a hold stage) once a pass, each pass
# starting from the database and extraction of the one before, until a
# pass's status file says that its extracted hold meets the target
# (flow/common/top_closure.tcl, Hold loop). The passing pass's files are
# then OUT.odb, OUT.spef and OUT.status. It fails when no pass meets the
# target, when a pass fails, or when a status file is missing or unread.
#
# STAMP is the stage's input hash (flow/common/input_hash.sh). A pass
# that ends writes OUT_pN.stamp with that hash and its number, and a
# later run of the loop with the same hash takes the pass's files as they
# are instead of running it again, since a pass reads nothing but the
# stage's inputs and the pass before. A pass that runs removes the stamps
# of the passes after it.

set -euo pipefail

passes=$1 in_odb=$2 in_spef=$3 out=$4 log=$5 stamp=$6
shift 6

[[ -f $stamp ]] || { echo "hold_loop.sh: no stage hash $stamp" >&2; exit 1; }
summary=$out.loop
: > "$summary"
previous=
reuse=1
for ((pass = 1; pass <= passes; pass++)); do
    status=${out}_p$pass.status
    key="$(cat "$stamp") pass $pass"
    if [[ $reuse == 1 && -f ${out}_p$pass.stamp && $(cat "${out}_p$pass.stamp") == "$key" &&
          -f ${out}_p$pass.odb && -f ${out}_p$pass.spef && -f $status ]]; then
        echo "pass $pass: files of an earlier run of the same inputs taken" | tee -a "$summary"
    else
        reuse=0
        for ((later = pass; later <= passes; later++)); do
            rm -f "${out}_p$later.stamp"
        done
        rm -f "$status"
        HOLD_PASS=$pass HOLD_IN_ODB=$in_odb HOLD_IN_SPEF=$in_spef HOLD_OUT=${out}_p$pass HOLD_PREVIOUS=$previous \
            "$@" 2>&1 | tee "${log%.log}_p$pass.log"
        [[ -f $status ]] || { echo "hold_loop.sh: pass $pass wrote no status file $status" >&2; exit 1; }
    fi
    met=$(awk '$1 == "met" { print $2 }' "$status")
    hold=$(awk '$1 == "extracted_hold" { print $2 }' "$status")
    [[ $met == 0 || $met == 1 ]] || { echo "hold_loop.sh: no met line read in $status" >&2; exit 1; }
    [[ $reuse == 1 ]] || echo "$key" > "${out}_p$pass.stamp"
    echo "pass $pass: extracted hold $hold ps, target met $met" | tee -a "$summary"
    if [[ $met == 1 ]]; then
        cp -f "${out}_p$pass.odb" "$out.odb.part"
        cp -f "${out}_p$pass.spef" "$out.spef"
        cp -f "$status" "$out.status"
        mv -f "$out.odb.part" "$out.odb"
        exit 0
    fi
    in_odb=${out}_p$pass.odb in_spef=${out}_p$pass.spef previous=$status
done
echo "hold_loop.sh: extracted hold $hold ps is under the target after $passes passes" | tee -a "$summary" >&2
exit 1
