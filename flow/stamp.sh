#!/bin/sh
# Content stamp

# Rewrite STAMP only when the hash of the named files, their names included, changes, so that
# make redoes a stage for new content and never for a new date alone.
set -eu
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
hash=$(sha256sum -- "$@" | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
