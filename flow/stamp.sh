#!/bin/sh
# Rewrite a stage's input record only when its content changes
# Usage: flow/stamp.sh RECORD FILE... [-- SETTING...]
set -eu

record=$1
shift
mkdir -p "$(dirname "$record")"
fresh="$record.new"
: > "$fresh"

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp.sh: input $1 is missing" >&2
        rm -f "$fresh"
        exit 1
    fi
    sha256sum "$1" >> "$fresh"
    shift
done

if [ $# -gt 0 ]; then
    shift
fi
for setting in "$@"; do
    printf 'setting %s\n' "$setting" >> "$fresh"
done

# The record keeps its old date when nothing changed, so make leaves the stage alone.
if cmp -s "$fresh" "$record"; then
    rm -f "$fresh"
else
    mv "$fresh" "$record"
fi
