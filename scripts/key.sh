#!/bin/bash
# Usage: key.sh KEY FILE... [-- SETTING...]
# Writes KEY with the hash of the files' contents and the settings, and touches it only when
# that hash changes, so that make redoes a stage only for a change of content.
set -euo pipefail
key=$1
shift
files=()
settings=()
while [[ $# -gt 0 ]]; do
    if [[ $1 == -- ]]; then
        shift
        settings=("$@")
        break
    fi
    files+=("$1")
    shift
done
hash=$(
    for file in "${files[@]}"; do
        if [[ ! -f $file ]]; then
            echo "key.sh: missing input $file" >&2
            exit 1
        fi
        printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
    done
    printf '%s\n' "${settings[@]}"
)
new=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)
if [[ ! -f $key || $(cat "$key") != "$new" ]]; then
    mkdir -p "$(dirname "$key")"
    echo "$new" > "$key"
fi
