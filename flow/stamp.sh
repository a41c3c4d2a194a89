#!/bin/sh
# Rewrites STAMP only when the hash of the listed files and NAME=VALUE words changes, so make
# redoes a stage on a change of content and never on a file date alone.
set -eu
stamp=$1
shift
hash=$(for item in "$@"; do
    if [ -f "$item" ]; then
        printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
    else
        printf '%s\n' "$item"
    fi
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
fi
