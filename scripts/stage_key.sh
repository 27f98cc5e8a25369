#!/bin/bash
# Writes the hash of a stage's inputs to KEY only when it changes, so a stage reruns on content, not dates.
set -euo pipefail
key=$1
shift
new=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$new" ]; then
    mkdir -p "$(dirname "$key")"
    echo "$new" > "$key"
fi
