#!/usr/bin/env bash
# Fetlar-QFP: the patch's detailed route in attempts
#
# Runs flow/route_patch_route.tcl until an attempt ends. An attempt that stops on a pin without an
# access point (DRT-1231) ends with status 3; its router line goes into the list of stops, whose
# pins' nets the next attempt routes again from scratch. The Tcl session's last attempt
# (patch(route_attempts) in flow/settings.tcl) routes the whole block and never ends with 3.
# Any other end, or a stop that names no new line, fails the stage.
#
# Usage: [PATCH_STAGE=patch|repatch] flow/route_patch_route.sh ROUTE_FOLDER OPENROAD_COMMAND...
set -uo pipefail
folder=$1
shift
stage=${PATCH_STAGE:-patch}
stops=$folder/${stage}_route_stops.txt
: > "$stops"
attempt=1
while :; do
    log=$folder/${stage}_route_$attempt.log
    echo "== route: flow/route_patch_route.tcl, attempt $attempt"
    PATCH_STAGE=$stage PATCH_ATTEMPT=$attempt PATCH_STOPS=$stops "$@" flow/route_patch_route.tcl > "$log" 2>&1
    status=$?
    grep -hE '^route[_a-z]*:' "$log"
    if [ $status -eq 0 ]; then
        cp "$log" "$folder/${stage}_route.log"
        exit 0
    fi
    if [ $status -ne 3 ]; then
        tail -20 "$log"
        echo "== route failed, see $log"
        exit 1
    fi
    line=$(grep -E 'DRT-1231' "$log" | grep -v '^route' | tail -1)
    if [ -z "$line" ] || grep -qxF -- "$line" "$stops"; then
        echo "== route: attempt $attempt stopped on DRT-1231 without a new router line, see $log"
        exit 1
    fi
    echo "$line" >> "$stops"
    echo "== route: attempt $attempt stopped: $line"
    attempt=$((attempt + 1))
    if [ $attempt -gt 20 ]; then
        echo "== route: more than 20 attempts"
        exit 1
    fi
done
