#!/usr/bin/env bash
# List the nets that a routing session left open, from its log, once the session has ended.
#
# usage: flow/open_nets.sh LOG CONNECTIVITY OUT
#
# The router's post-processing names each open net in a line "Error: checkConnectivity break, net NAME"
# and then stops on DRT-0206; the session (flow/drt_steps.tcl, route_step_end) keeps the wires and writes
# "clean" or "open" to CONNECTIVITY. This writes the names to OUT, one a line, and fails where the two
# disagree: "open" with no name in the log, names with "clean", or any other word.
set -euo pipefail
log=$1
connectivity=$2
out=$3
for file in "$log" "$connectivity"; do
    if [ ! -s "$file" ]; then
        echo "open_nets: $file is missing or empty" >&2
        exit 1
    fi
done
state=$(tr -d '[:space:]' < "$connectivity")
grep -E '^Error: checkConnectivity break, net ' "$log" | sed -E 's/^Error: checkConnectivity break, net //' | sort -u > "$out.tmp" || true
count=$(grep -c . "$out.tmp" || true)
case "$state" in
    clean)
        if [ "$count" -ne 0 ]; then
            echo "open_nets: $connectivity says clean, but $log names $count open nets" >&2
            exit 1
        fi
        ;;
    open)
        if [ "$count" -eq 0 ]; then
            echo "open_nets: $connectivity says open, but $log names no open net" >&2
            exit 1
        fi
        ;;
    *)
        echo "open_nets: $connectivity holds '$state', not clean or open" >&2
        exit 1
        ;;
esac
mv "$out.tmp" "$out"
echo "open_nets: $count nets left open by the router ($out)"
