#!/bin/sh
# Content stamp of a stage's inputs
set -eu
stamp=$1
shift
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "stamp: missing input $input" >&2
        exit 1
    fi
done
hash=$( {
    yosys -V
    openroad -version
    for input in "$@"; do
        echo "$input"
        cat "$input"
    done
} | sha256sum | cut -d' ' -f1)
# Rewritten only when the hash changes, so a fresh checkout with new file
# dates reruns nothing whose inputs are the same
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
