#!/bin/bash
# ---------------------------------------------------------------
# input_hash.sh  Stage stamp from the content of its inputs
# ---------------------------------------------------------------

set -euo pipefail

stamp=$1
shift

# An item is a file, or a setting written as =TEXT.
digest=$(
    for item in "$@"; do
        if [[ $item == =* ]]; then
            printf 'text %s\n' "${item#=}"
        else
            [[ -f $item ]] || { echo "input_hash.sh: missing input $item" >&2; exit 1; }
            printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
        fi
    done | sha256sum | cut -d' ' -f1
)

# The stamp is rewritten only when the hash changes, so make sees a new date
# only when an input changed in content.
mkdir -p "$(dirname "$stamp")"
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
    echo "$digest" > "$stamp"
fi
