#!/usr/bin/env bash
# Fetlar-QFP: keep the better of the two repeater rounds
#
# The second round (remend) chooses its repeaters on the placement estimate, as the first does, and
# its route can give back what the estimate gained. Its database is kept if it has no more pins
# over the slew or capacitance limit than the first round's and a better setup WNS on extracted
# wires (or the same WNS and a better TNS); otherwise the first round's database and SPEF are copied
# over it, so that route/remended.odb is the better of the two. Either round's figures come from
# the last lines of its route log (route_mend: and route_remend:, flow/route_patch_route.tcl); a
# missing or unparsed line fails the stage.
#
# Usage: flow/mend_keep.sh ROUTE_FOLDER
set -euo pipefail
folder=$1

figures() {
    local stage=$1 log=$folder/${1}_route.log
    [ -f "$log" ] || { echo "== mend_keep: no $log" >&2; return 1; }
    local timing electrical
    timing=$(grep -E "^route_$stage: setup WNS" "$log" | tail -1)
    electrical=$(grep -E "^route_$stage: [0-9]+ pins over the slew limit" "$log" | tail -1)
    if ! [[ $timing =~ setup\ WNS\ (-?[0-9.]+)\ ps,\ TNS\ (-?[0-9.]+)\ ps ]]; then
        echo "== mend_keep: no timing line of route_$stage in $log" >&2; return 1
    fi
    local wns=${BASH_REMATCH[1]} tns=${BASH_REMATCH[2]}
    if ! [[ $electrical =~ ([0-9]+)\ pins\ over\ the\ slew\ limit,\ ([0-9]+)\ over\ the\ capacitance\ limit ]]; then
        echo "== mend_keep: no slew line of route_$stage in $log" >&2; return 1
    fi
    echo "$wns $tns ${BASH_REMATCH[1]} ${BASH_REMATCH[2]}"
}

first=$(figures mend)
second=$(figures remend)
read -r wns1 tns1 slew1 cap1 <<< "$first"
read -r wns2 tns2 slew2 cap2 <<< "$second"
better=$(awk -v w1="$wns1" -v t1="$tns1" -v s1="$slew1" -v c1="$cap1" \
             -v w2="$wns2" -v t2="$tns2" -v s2="$slew2" -v c2="$cap2" \
    'BEGIN { print (s2 <= s1 && c2 <= c1 && (w2 > w1 || (w2 == w1 && t2 >= t1))) ? 1 : 0 }')
if [ "$better" = 1 ]; then
    echo "route_keep: the second round kept: WNS $wns2 ps, TNS $tns2 ps, $slew2 slew and $cap2 capacitance pins (first round: WNS $wns1 ps, TNS $tns1 ps, $slew1 and $cap1)"
else
    for suffix in odb spef; do
        [ -f "$folder/mended.$suffix" ] || { echo "== mend_keep: no $folder/mended.$suffix" >&2; exit 1; }
        cp "$folder/mended.$suffix" "$folder/remended.$suffix"
    done
    echo "route_keep: the first round kept, copied over the second: WNS $wns1 ps, TNS $tns1 ps, $slew1 slew and $cap1 capacitance pins (second round: WNS $wns2 ps, TNS $tns2 ps, $slew2 and $cap2)"
fi
