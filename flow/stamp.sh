#!/bin/sh
# Content stamp

# Rewrite STAMP only when the hash of the named files, their names included, changes, so that
# make redoes a stage for new content and never for a new date alone.
# The settings file counts only by the settings of the arrays that the stage's own Tcl files read,
# so that a new clock tree setting, say, does not redo synthesis.
set -eu
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done

# Find the settings arrays that the stage reads
arrays=""
for file in "$@"; do
    case $file in
        *settings.tcl) ;;
        *.tcl) arrays="$arrays $(grep -ohE '\$(::)?[a-z_]+\(' "$file" | tr -d '$:(' | sort -u | tr '\n' ' ')" ;;
    esac
done
pattern=$(echo "$arrays" | tr ' ' '\n' | sort -u | grep -v '^$' | paste -sd'|' -)

# Hash every input, settings by their read arrays
hash=$(for file in "$@"; do
    case $file in
        *settings.tcl)
            echo "$file"
            grep -E "^set ($pattern)\(" "$file" || true ;;
        *)
            sha256sum -- "$file" ;;
    esac
done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
    echo "stamp: $(basename "$stamp") changed"
fi
