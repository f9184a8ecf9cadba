#!/bin/bash
# ---------------------------------------------------------------
# fake_pass.sh  Stand-in hold pass for the self-test of hold_loop.sh
# ---------------------------------------------------------------
# Writes the files that a hold pass writes (flow/common/top_closure.tcl,
# Hold loop), with the extracted hold of pass N taken from the Nth word of
# FAKE_HOLDS. FAKE_STATUS=none writes no status file, FAKE_STATUS=nomet
# one without its met line. The target is 7.0 ps.

set -euo pipefail
read -r -a holds <<< "$FAKE_HOLDS"
hold=${holds[$((HOLD_PASS - 1))]}
[[ $HOLD_PASS == 1 || -f $HOLD_PREVIOUS ]] || { echo "fake_pass.sh: no previous status" >&2; exit 1; }
[[ -f $HOLD_IN_ODB && -f $HOLD_IN_SPEF ]] || { echo "fake_pass.sh: missing input" >&2; exit 1; }
echo "database of pass $HOLD_PASS" > "$HOLD_OUT.odb"
echo "extraction of pass $HOLD_PASS" > "$HOLD_OUT.spef"
case ${FAKE_STATUS:-full} in
    none) exit 0 ;;
    nomet) printf 'pass %s\nextracted_hold %s\n' "$HOLD_PASS" "$hold" > "$HOLD_OUT.status"; exit 0 ;;
esac
met=$(awk -v h="$hold" 'BEGIN { print (h >= 7.0) ? 1 : 0 }')
printf 'pass %s\nsession_hold 10.00\nextracted_hold %s\nextracted_setup -10.00\ntarget 7.0\nmet %s\n' \
    "$HOLD_PASS" "$hold" "$met" > "$HOLD_OUT.status"
